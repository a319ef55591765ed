// Self-checking top-level testbench of rtu_top
module rtu_tb;
  import rtu_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RAY_IDS = 1 << RAY_ID_W;
  localparam int MAX_RAYS = 16384;
  localparam int MAX_ENTRIES = 65536;
  localparam int NODE_LINES = 4096;
  localparam logic [31:0] NODE_BASE = 32'h4000_0000;
  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int CORE_RESET_CYCLES = 512;
  localparam int REG_RESET_CYCLES = 4;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int ERROR_LIMIT = 30;
  localparam int STRAY_ID = RAY_IDS - 1;
  localparam int LEAF_LIMIT = 63;
  localparam int STEP_LEAVES = 4;
  localparam logic [31:0] LEAF_BASE = 32'h8000_0000;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ROOT = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_RAYS_DONE = 16'h0010;
  localparam logic [15:0] REG_NODE_VISITS = 16'h0014;
  localparam logic [15:0] REG_CACHE_MISSES = 16'h0018;

  // clocks and resets
  real period_ns;
  real reg_phase_ns;
  logic clk;
  logic step;
  logic sample;
  logic reg_clk;
  logic reg_step;
  logic reg_sample;
  logic rst_n;
  logic reg_rst_n;
  bit core_reset_request;
  bit reg_reset_request;
  real core_reset_edge_ns;
  real core_release_edge_ns;
  logic [63:0] cycle;

  // design ports
  logic [21:0] scan_out;
  logic ray_in_valid;
  logic ray_in_ready;
  logic [RAY_ID_W-1:0] ray_in_id;
  logic [RAY_W-1:0] ray_in_data;
  logic [1:0] leaf_valid;
  logic [1:0] leaf_ready;
  logic [2*RAY_ID_W-1:0] leaf_ray_id;
  logic [63:0] leaf_addr;
  logic [63:0] leaf_tmax;
  logic [1:0] tmax_valid;
  logic [1:0] tmax_ready;
  logic [2*RAY_ID_W-1:0] tmax_ray_id;
  logic [1:0] tmax_hit;
  logic [63:0] tmax_value;
  logic done_valid;
  logic done_ready;
  logic [RAY_ID_W-1:0] done_ray_id;
  logic miss_valid;
  logic miss_ready;
  logic [LINE_W-1:0] miss_line;
  logic fill_valid;
  logic [LINE_W-1:0] fill_line;
  logic [NODE_W-1:0] fill_data;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // case tables
  string case_root;
  string case_name;
  logic [31:0] meta [0:7];
  logic [RAY_W-1:0] ray_word [0:MAX_RAYS-1];
  logic [31:0] ray_leaves [0:MAX_RAYS-1];
  logic [127:0] leaf_entry [0:MAX_ENTRIES-1];
  logic [31:0] ray_visits [0:MAX_RAYS-1];
  int ray_count;
  int entry_count;
  logic [31:0] root_address;
  // Case files list each ray's leaves in the order of the reference traversal.
  bit entries_ordered;

  // rays in flight, by ray ID
  bit busy [RAY_IDS];
  int ray_of [RAY_IDS];
  int forms_of [RAY_IDS];
  int order_of [RAY_IDS];
  int leaves_of [RAY_IDS];
  int updates_of [RAY_IDS];
  int lane_of [RAY_IDS];
  bit done_shown [RAY_IDS];
  bit exact_of [RAY_IDS];
  logic [31:0] tmax_now [RAY_IDS];
  logic [31:0] tmax_last_leaf [RAY_IDS];
  logic [31:0] tmax_seen [RAY_IDS][$];
  bit requested [longint];
  int in_flight;

  // west intake
  bit dispatch_enable;
  int rays_left;
  int in_flight_limit;
  // When set, a ray is offered in a cycle with probability 1 / intake_one_in instead.
  int intake_one_in;
  int id_limit;
  bit reuse_at_once;
  int intake_percent;
  bit ray_random;
  int ray_first;
  int ray_window;
  int ray_cursor;
  int ray_list [$];
  int forms_new;
  int free_ids [$];
  bit presenting;
  int presented_ray;
  bit ray_taken;

  // east answers and completions
  bit answers_miss;
  int done_ready_percent;
  bit done_ready_low;
  bit done_ready_high;

  // observation
  logic [1:0] rst_history;
  bit reset_acted;
  bit reset_seen;
  bit reset_entered;
  logic [1:0] leaf_valid_before;
  logic [1:0] leaf_ready_before;
  logic [73:0] leaf_payload_before [2];
  logic done_valid_before;
  logic done_ready_before;
  logic [RAY_ID_W-1:0] done_id_before;
  longint last_accept_edge;
  longint last_leaf_edge;
  longint last_leaf_transfer;
  longint last_done_edge;
  longint last_update_edge;
  longint stray_edge;
  int lane_leaves [2];
  int reused_id;
  bit first_cycle_access;

  // leaf requests of a bank conflict run
  bit conflict_log;
  longint conflict_edge [$];
  int conflict_order [$];
  int conflict_lane [$];

  // totals
  int errors;
  int dispatched;
  int completions;
  int completions_since_reset;
  int lost_to_reset;
  int leaf_requests;
  int leaf_hits;
  int updates;
  string test_name;
  int seed;

  rtu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_id(ray_in_id),
    .ray_in_data(ray_in_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_ray_id(leaf_ray_id),
    .leaf_addr(leaf_addr),
    .leaf_tmax(leaf_tmax),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_ray_id(tmax_ray_id),
    .tmax_hit(tmax_hit),
    .tmax_value(tmax_value),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_ray_id(done_ray_id),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_data(fill_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  rtu_tb_l1 u_l1 (
    .clk(clk),
    .sample(sample),
    .rst_n(rst_n),
    .cycle(cycle),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_data(fill_data)
  );

  rtu_tb_triangle u_triangle (
    .clk(clk),
    .sample(sample),
    .rst_n(rst_n),
    .cycle(cycle),
    .leaf_ready(leaf_ready),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_ray_id(tmax_ray_id),
    .tmax_hit(tmax_hit),
    .tmax_value(tmax_value)
  );

  rtu_tb_regs u_regs (
    .reg_clk(reg_clk),
    .reg_sample(reg_sample),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Each clock cycle has three bench phases: sequences act a quarter period after the
  // rising edge, drivers change inputs at the falling edge, and monitors sample at three
  // quarters. Nothing in the bench then races the design or another bench process.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    step = 0;
    sample = 0;
    #(period_ns * 0.75);
    forever begin
      sample = 1;
      #(period_ns / 4.0);
      sample = 0;
      clk = 1;
      #(period_ns / 4.0);
      step = 1;
      #(period_ns / 4.0);
      step = 0;
      clk = 0;
      #(period_ns / 4.0);
    end
  end

  // reg_clk keeps its edges off the quarter points of clk for every phase choice
  initial begin
    int choice;
    choice = 0;
    void'($value$plusargs("seed=%d", choice));
    if ($test$plusargs("test=reset")) begin
      choice = choice + 2;
    end
    case (choice % 5)
      0: reg_phase_ns = 1.337;
      1: reg_phase_ns = 2.937;
      2: reg_phase_ns = 4.137;
      3: reg_phase_ns = 5.537;
      default: reg_phase_ns = 3.737;
    endcase
    reg_clk = 0;
    reg_step = 0;
    reg_sample = 0;
    #(reg_phase_ns - REG_PERIOD_NS / 4.0);
    forever begin
      reg_sample = 1;
      #(REG_PERIOD_NS / 4.0);
      reg_sample = 0;
      reg_clk = 1;
      #(REG_PERIOD_NS / 4.0);
      reg_step = 1;
      #(REG_PERIOD_NS / 4.0);
      reg_step = 0;
      reg_clk = 0;
      #(REG_PERIOD_NS / 4.0);
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset drivers
  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    core_reset_request = 1;
    reg_reset_request = 1;
    core_reset_edge_ns = 0.0;
    core_release_edge_ns = 0.0;
  end

  // The core registers rst_n once, so it enters and leaves reset one edge after the edge that
  // samples the change. These two times are those later edges.
  always @(negedge clk) begin
    if (core_reset_request && rst_n) begin
      core_reset_edge_ns = $realtime + 1.5 * period_ns;
    end
    if (!core_reset_request && !rst_n) begin
      core_release_edge_ns = $realtime + 1.5 * period_ns;
    end
    rst_n = !core_reset_request;
  end

  always @(negedge reg_clk) begin
    reg_rst_n = !reg_reset_request;
  end

  // failures
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %s)", message, cycle, test_name);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic real real_of(logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'h00) begin
      return 0.0;
    end
    if (bits[30:23] == 8'hff) begin
      wide = {bits[31], 11'h7ff, bits[22:0], 29'd0};
    end else begin
      wide = {bits[31], 11'(int'(bits[30:23]) + 896), bits[22:0], 29'd0};
    end
    return $bitstoreal(wide);
  endfunction

  function automatic longint pair_key(int id, int entry);
    return (longint'(id) << 32) | longint'(entry);
  endfunction

  // case loading
  task automatic load_case(input string name);
    string folder;
    int handle;
    string case_files [4] = '{"meta.hex", "rays.hex", "rayleaf.hex", "visits.hex"};
    bit used [logic [31:0]];
    logic [31:0] mask;
    bit listed;
    folder = {case_root, "/", name};
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
      ray_visits[i] = '0;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      leaf_entry[i] = '0;
    end

    foreach (case_files[i]) begin
      handle = $fopen({folder, "/", case_files[i]}, "r");
      if (handle == 0) begin
        fail({"case file missing: ", folder, "/", case_files[i]});
        finish_run();
      end
      $fclose(handle);
    end
    $readmemh({folder, "/meta.hex"}, meta);
    root_address = meta[0];
    ray_count = int'(meta[2]);
    entry_count = int'(meta[3]);

    // A node base of 0 marks a case whose lines.hex gives the line address of each node.
    listed = meta[4] == 0;
    if (listed) begin
      handle = $fopen({folder, "/lines.hex"}, "r");
      if (handle == 0) begin
        fail({"case file missing: ", folder, "/lines.hex"});
        finish_run();
      end
      $fclose(handle);
    end
    if ((!listed && meta[4] != NODE_BASE) || ray_count < 1 || ray_count > MAX_RAYS || entry_count > MAX_ENTRIES
        || meta[1] > NODE_LINES
        || (!listed && (root_address < NODE_BASE || root_address >= NODE_BASE + 64 * NODE_LINES))) begin
      fail($sformatf("case %s: meta %h %h %h %h %h out of the bench's range", name, meta[0], meta[1], meta[2], meta[3], meta[4]));
      finish_run();
    end
    $readmemh({folder, "/rays.hex"}, ray_word);
    $readmemh({folder, "/rayleaf.hex"}, ray_leaves);
    $readmemh({folder, "/visits.hex"}, ray_visits);
    if (entry_count > 0) begin
      $readmemh({folder, "/leaves.hex"}, leaf_entry);
    end
    if (listed) begin
      u_l1.load_listed({folder, "/lines.hex"}, {folder, "/nodes.hex"}, int'(meta[1]));
      if (!u_l1.line_known(LINE_W'(root_address >> 6))) begin
        fail($sformatf("case %s: root 0x%08h is not among the listed lines", name, root_address));
        finish_run();
      end
    end else begin
      u_l1.load({folder, "/nodes.hex"});
    end
    u_l1.root_index = int'((root_address - NODE_BASE) >> 6);

    for (int ray = 0; ray < ray_count; ray++) begin
      int first = int'(ray_leaves[ray][31:16]);
      int count = int'(ray_leaves[ray][15:0]);
      if (first + count > entry_count) begin
        fail($sformatf("case %s: ray %0d names entries past the end", name, ray));
      end
      for (int entry = first; entry < first + count; entry++) begin
        if (leaf_entry[entry][127:96] != ray) begin
          fail($sformatf("case %s: entry %0d does not belong to ray %0d", name, entry, ray));
        end
        used[leaf_entry[entry][95:64]] = 1;
      end
    end

    // second memory image: one address bit of every leaf reference inverted
    mask = 32'h8000_0000;
    forever begin
      bit clash = 0;
      foreach (used[address]) begin
        if (used.exists(address ^ mask)) begin
          clash = 1;
        end
      end
      if (!clash || mask == 32'h0000_1000) begin
        break;
      end
      mask = mask >> 1;
    end
    u_l1.flip_mask = mask;
    u_l1.flip_leaves = 0;
    case_name = name;
    entries_ordered = 1;
    $display("case %s: %0d nodes, %0d rays, %0d leaf entries, root 0x%08h", name, meta[1], ray_count, entry_count, root_address);
  endtask

  // west intake driver
  // A ray stays offered across a core reset until ray_in_ready takes it.
  always @(negedge clk) begin
    int id;
    if (ray_taken) begin
      ray_taken = 0;
      presenting = 0;
      ray_in_valid = 0;
    end
    if (!presenting && dispatch_enable && rays_left > 0 && in_flight < in_flight_limit
        && free_ids.size() > 0 && ((intake_one_in == 0 && $urandom_range(99) < intake_percent)
                                   || (intake_one_in > 0 && $urandom_range(intake_one_in - 1) == 0))) begin
      id = free_ids.pop_front();
      if (ray_list.size() > 0 && ray_random) begin
        presented_ray = ray_list[$urandom_range(ray_list.size() - 1)];
      end else if (ray_list.size() > 0) begin
        presented_ray = ray_list[ray_cursor % ray_list.size()];
        ray_cursor++;
      end else if (ray_random) begin
        presented_ray = ray_first + $urandom_range(ray_window - 1);
      end else begin
        presented_ray = ray_first + ray_cursor % ray_window;
        ray_cursor++;
      end
      ray_in_valid = 1;
      ray_in_id = RAY_ID_W'(id);
      ray_in_data = ray_word[presented_ray];
      presenting = 1;
      rays_left--;
    end
    done_ready = done_ready_high || (!done_ready_low && $urandom_range(99) < done_ready_percent);
  end

  // scoreboard
  function automatic void start_ray(int id, int ray);
    if (busy[id]) begin
      fail($sformatf("bench sent ray ID %0d twice", id));
    end
    busy[id] = 1;
    ray_of[id] = ray;
    forms_of[id] = forms_new;
    exact_of[id] = answers_miss;
    tmax_now[id] = ray_word[ray][255:224];
    tmax_last_leaf[id] = ray_word[ray][255:224];
    order_of[id] = dispatched;
    leaves_of[id] = 0;
    updates_of[id] = 0;
    lane_of[id] = -1;
    done_shown[id] = 0;
    tmax_seen[id].delete();
    in_flight++;
    dispatched++;
  endfunction

  function automatic void forget_ray(int id);
    int ray = ray_of[id];
    int first = int'(ray_leaves[ray][31:16]);
    int count = int'(ray_leaves[ray][15:0]);
    for (int entry = first; entry < first + count; entry++) begin
      if (requested.exists(pair_key(id, entry))) begin
        requested.delete(pair_key(id, entry));
      end
    end
    tmax_seen[id].delete();
    busy[id] = 0;
    in_flight--;
  endfunction

  function automatic void finish_ray(int id);
    int ray = ray_of[id];
    int first = int'(ray_leaves[ray][31:16]);
    int count = int'(ray_leaves[ray][15:0]);
    if (updates_of[id] != leaves_of[id]) begin
      fail($sformatf("ray ID %0d completed with %0d of %0d leaf answers", id, updates_of[id], leaves_of[id]));
    end
    for (int entry = first; entry < first + count; entry++) begin
      if (leaf_entry[entry][33] && !requested.exists(pair_key(id, entry))) begin
        fail($sformatf("ray ID %0d (ray %0d) completed without its must-leaf 0x%08h", id, ray, leaf_entry[entry][95:64]));
      end else if (exact_of[id] && forms_of[id] != 3 && !requested.exists(pair_key(id, entry))) begin
        fail($sformatf("ray ID %0d (ray %0d) answered without hits completed without its allowed leaf 0x%08h", id, ray,
                       leaf_entry[entry][95:64]));
      end
    end
    forget_ray(id);
    completions++;
    completions_since_reset++;
    if (reuse_at_once) begin
      free_ids.push_front(id);
    end else begin
      free_ids.push_back(id);
    end
  endfunction

  function automatic void take_leaf(int lane, int id, logic [31:0] address, logic [31:0] tmax);
    int ray;
    int first;
    int count;
    int entry;
    int next;
    logic [31:0] expected;
    bit twice;
    bit known_tmax;
    bit hit;
    logic [127:0] word;
    leaf_requests++;
    lane_leaves[lane]++;
    if (conflict_log) begin
      conflict_edge.push_back(cycle + 1);
      conflict_order.push_back(busy[id] ? order_of[id] : -1);
      conflict_lane.push_back(lane);
    end
    if (!busy[id]) begin
      fail($sformatf("leaf request for ray ID %0d, which is not in flight", id));
      u_triangle.push(lane, id, 0, 32'h0);
      return;
    end
    if (done_shown[id]) begin
      fail($sformatf("leaf request for ray ID %0d after its completion was shown", id));
    end

    // A ray stays in its slice, and each lane serves one pair of slices.
    if (lane_of[id] < 0) begin
      lane_of[id] = lane;
    end else if (lane_of[id] != lane) begin
      fail($sformatf("ray ID %0d sent leaf requests on both lanes", id));
    end

    // The pins see at most the slot's own count of unanswered leaves.
    if (leaves_of[id] - updates_of[id] >= LEAF_LIMIT) begin
      fail($sformatf("ray ID %0d has %0d unanswered leaf requests, more than %0d", id,
                     leaves_of[id] - updates_of[id] + 1, LEAF_LIMIT));
    end
    ray = ray_of[id];
    first = int'(ray_leaves[ray][31:16]);
    count = int'(ray_leaves[ray][15:0]);
    entry = -1;
    twice = 0;
    for (int index = first; index < first + count; index++) begin
      word = leaf_entry[index];
      if (((forms_of[id] & 1) != 0 && word[95:64] == address)
          || ((forms_of[id] & 2) != 0 && (word[95:64] ^ u_l1.flip_mask) == address)) begin
        if (requested.exists(pair_key(id, index))) begin
          twice = 1;
        end else begin
          entry = index;
          break;
        end
      end
    end
    // With every answer a miss, a ray's requests must follow the reference traversal one by one:
    // its nodes in visit order and the leaves of one node in child order.
    if (entries_ordered && exact_of[id] && forms_of[id] != 3) begin
      next = first + leaves_of[id];
      expected = leaf_entry[next][95:64] ^ ((forms_of[id] == 2) ? u_l1.flip_mask : 32'h0);
      if (leaves_of[id] >= count) begin
        fail($sformatf("ray ID %0d (ray %0d) leaf request %0d (0x%08h) is one more than the reference traversal's %0d",
                       id, ray, leaves_of[id] + 1, address, count));
      end else if (address != expected) begin
        fail($sformatf("ray ID %0d (ray %0d) leaf request %0d is 0x%08h, the reference traversal's is 0x%08h", id, ray,
                       leaves_of[id] + 1, address, expected));
      end
    end

    if (entry < 0) begin
      if (twice) begin
        fail($sformatf("ray ID %0d (ray %0d) requested leaf 0x%08h twice", id, ray, address));
      end else begin
        fail($sformatf("ray ID %0d (ray %0d) requested leaf 0x%08h outside its allowed set", id, ray, address));
      end
    end else begin
      requested[pair_key(id, entry)] = 1;
    end

    known_tmax = (tmax == ray_word[ray][255:224]);
    foreach (tmax_seen[id][i]) begin
      if (tmax_seen[id][i] == tmax) begin
        known_tmax = 1;
      end
    end
    if (!known_tmax) begin
      fail($sformatf("ray ID %0d leaf request carries tmax 0x%08h, a value the ray never had", id, tmax));
    end else if (real_of(tmax) > real_of(tmax_last_leaf[id])) begin
      fail($sformatf("ray ID %0d leaf request carries tmax 0x%08h, above the 0x%08h of its earlier request", id, tmax,
                     tmax_last_leaf[id]));
    end
    tmax_last_leaf[id] = tmax;

    leaves_of[id]++;
    hit = 0;
    if (entry >= 0) begin
      word = leaf_entry[entry];
      hit = !answers_miss && word[32] && real_of(word[31:0]) >= real_of(ray_word[ray][223:192]) && real_of(word[31:0]) < real_of(tmax);
    end
    leaf_hits += int'(hit);
    u_triangle.push(lane, id, hit, hit ? word[31:0] : 32'h0);
  endfunction

  function automatic void reset_scoreboard();
    int again [$];
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id]) begin
        forget_ray(id);
        lost_to_reset++;
        again.push_back(id);
      end
    end
    in_flight = 0;
    completions_since_reset = 0;
    // IDs of rays lost to the reset are handed out first
    free_ids = again;
    reused_id = (again.size() > 0) ? again[0] : -1;
    for (int id = 0; id < id_limit; id++) begin
      if (!(id inside {again}) && !(presenting && id == int'(ray_in_id))) begin
        free_ids.push_back(id);
      end
    end
  endfunction

  always @(posedge sample) begin
    logic shown_again;
    logic [73:0] payload;
    int id;

    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, test_name);
      $finish;
    end

    // The ports show the reset state when rst_n was sampled low two edges ago. Until then they work
    // as usual, and what they transfer is lost when the core enters reset.
    if (!rst_history[1]) begin
      if (!reset_entered) begin
        reset_entered = 1;
        reset_acted = 1;
        reset_scoreboard();
      end
      reset_seen = 1;
      if (ray_in_ready !== 1'b0 || tmax_ready !== 2'b00 || leaf_valid !== 2'b00 || done_valid !== 1'b0 || miss_valid !== 1'b0) begin
        fail("a port is active while the core is in reset");
      end
      if (rst_n && first_cycle_access) begin
        if (ray_in_valid && tmax_valid[0] && fill_valid && leaf_ready == 2'b11 && done_ready && miss_ready) begin
          $display("cycle %0d: cycle %0d after the end of rst_n with every input port active", cycle + 1,
                   rst_history[0] ? 2 : 1);
        end else begin
          fail("bench: an input port idle in a first cycle after the core reset");
        end
      end
      leaf_valid_before = '0;
      done_valid_before = 0;
    end else if (reset_acted) begin
      reset_entered = 0;
      if (reset_seen && ($isunknown(ray_in_ready) || $isunknown(leaf_valid) || $isunknown(done_valid)
                         || $isunknown(miss_valid) || $isunknown(tmax_ready))) begin
        fail("control output unknown after reset");
      end

      // completions
      shown_again = done_valid_before && !done_ready_before;
      if (shown_again && (!done_valid || done_ray_id != done_id_before)) begin
        fail("completion changed or withdrawn before it was taken");
      end
      if (done_valid) begin
        id = int'(done_ray_id);
        if (!shown_again) begin
          last_done_edge = cycle;
          if (!busy[id]) begin
            fail($sformatf("completion for ray ID %0d, which is not in flight", id));
          end else if (done_shown[id]) begin
            fail($sformatf("second completion for ray ID %0d", id));
          end else begin
            done_shown[id] = 1;
            if (updates_of[id] != leaves_of[id]) begin
              fail($sformatf("ray ID %0d shows completion with %0d of %0d leaf answers", id, updates_of[id], leaves_of[id]));
            end
          end
        end
        if (done_ready && busy[id]) begin
          finish_ray(id);
        end
      end

      // tmax updates
      for (int lane = 0; lane < 2; lane++) begin
        if (tmax_valid[lane] && tmax_ready[lane]) begin
          id = int'(tmax_ray_id[lane * RAY_ID_W +: RAY_ID_W]);
          last_update_edge = cycle + 1;
          if (busy[id]) begin
            updates++;
            updates_of[id]++;
            // The ray's tmax after each update is the smaller of the two.
            if (tmax_hit[lane] && real_of(tmax_value[lane * 32 +: 32]) < real_of(tmax_now[id])) begin
              tmax_now[id] = tmax_value[lane * 32 +: 32];
              tmax_seen[id].push_back(tmax_now[id]);
            end
          end
        end
      end

      // leaf requests
      for (int lane = 0; lane < 2; lane++) begin
        payload = {leaf_ray_id[lane * RAY_ID_W +: RAY_ID_W], leaf_addr[lane * 32 +: 32], leaf_tmax[lane * 32 +: 32]};
        shown_again = leaf_valid_before[lane] && !leaf_ready_before[lane];
        if (shown_again && (!leaf_valid[lane] || payload != leaf_payload_before[lane])) begin
          fail($sformatf("leaf request on lane %0d changed or withdrawn before it was taken", lane));
        end
        if (leaf_valid[lane] && !shown_again) begin
          last_leaf_edge = cycle;
        end
        if (leaf_valid[lane] && leaf_ready[lane]) begin
          last_leaf_transfer = cycle + 1;
          take_leaf(lane, int'(payload[73:64]), payload[63:32], payload[31:0]);
        end
        leaf_payload_before[lane] = payload;
      end

      // intake
      if (ray_in_valid && ray_in_ready) begin
        if (int'(ray_in_id) == reused_id) begin
          $display("cycle %0d: ray ID %0d, lost to the core reset, taken again", cycle + 1, reused_id);
          reused_id = -1;
        end
        start_ray(int'(ray_in_id), presented_ray);
        ray_taken = 1;
        last_accept_edge = cycle + 1;
      end

      leaf_valid_before = leaf_valid;
      leaf_ready_before = leaf_ready;
      done_valid_before = done_valid;
      done_ready_before = done_ready;
      done_id_before = done_ray_id;
    end
    rst_history = {rst_history[0], rst_n};
  end

  // sequence steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge step);
  endtask

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    bit completed;
    bit invalidate;
    invalidate = write && address == REG_CONTROL && data[0];
    if (invalidate) begin
      u_l1.invalidate_begin();
    end
    u_regs.access(write, address, data, value, completed);
    if (invalidate) begin
      u_l1.invalidate_end();
    end
    if (!completed) begin
      fail($sformatf("register access to 0x%04h not completed", address));
    end
  endtask

  task automatic reg_write32(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read32(input logic [15:0] address, output logic [31:0] value);
    reg_access(0, address, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
    end
  endtask

  task automatic set_root(input logic [31:0] address);
    reg_write32(REG_ROOT, address);
    reg_expect(REG_ROOT, address & 32'hffff_ffc0, "ROOT");
  endtask

  // ROOT on the case's tree or on its copy in the second memory image
  task automatic use_image(input int number);
    if (number == 2) begin
      set_root(root_address + u_l1.second_offset);
      forms_new = 2;
    end else begin
      set_root(root_address);
      forms_new = 1;
    end
  endtask

  task automatic send_rays(input int count);
    rays_left += count;
    dispatch_enable = 1;
  endtask

  task automatic use_ids(input int count, input bit at_once);
    id_limit = count;
    reuse_at_once = at_once;
    free_ids.delete();
    for (int id = 0; id < count; id++) begin
      if (!busy[id]) begin
        free_ids.push_back(id);
      end
    end
  endtask

  task automatic use_rays(input int first, input int window, input bit random_order);
    ray_first = first;
    ray_window = window;
    ray_random = random_order;
    ray_cursor = 0;
  endtask

  // rays that request at least one leaf, so that they stay in flight while their answers are held
  task automatic use_rays_with_leaves();
    ray_list.delete();
    for (int ray = 0; ray < ray_count; ray++) begin
      if (ray_leaves[ray][15:0] != 0) begin
        ray_list.push_back(ray);
      end
    end
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (rays_left > 0 || presenting || in_flight > 0 || u_triangle.outstanding() > 0 || u_l1.outstanding() > 0) begin
      @(posedge step);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d rays to send, %0d in flight, %0d answers, %0d fills",
                       limit, rays_left, in_flight, u_triangle.outstanding(), u_l1.outstanding()));
        finish_run();
      end
    end
    wait_cycles(24);
    if (leaf_valid != 0 || done_valid || miss_valid) begin
      fail("output valid after every ray completed");
    end
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (rays_left > 0 || presenting) begin
      wait_cycles(1);
      waited++;
      if (waited > 30000) begin
        fail($sformatf("%0d rays not taken after %0d cycles", rays_left + int'(presenting), waited));
        finish_run();
      end
    end
  endtask

  task automatic wait_in_flight(input int most);
    int waited = 0;
    while (in_flight > most) begin
      wait_cycles(1);
      waited++;
      if (waited > 30000) begin
        fail($sformatf("%0d rays still in flight after %0d cycles, expected at most %0d", in_flight, waited, most));
        finish_run();
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_RAYS_DONE, 32'(completions_since_reset), "RAYS_DONE");
    reg_expect(REG_CACHE_MISSES, 32'(u_l1.misses_since_reset), "CACHE_MISSES");
    reg_read32(REG_NODE_VISITS, value);
    if (value < 32'(completions_since_reset)) begin
      fail($sformatf("NODE_VISITS %0d below RAYS_DONE %0d", value, completions_since_reset));
    end
    reg_expect(16'h0020, 32'h0, "unlisted address 0x0020");
    reg_expect(16'hfffc, 32'h0, "unlisted address 0xfffc");
  endtask

  task automatic settle_ports();
    u_l1.ready_percent = 100;
    u_triangle.ready_percent[0] = 100;
    u_triangle.ready_percent[1] = 100;
    done_ready_percent = 100;
  endtask

  // A fill for no pending miss must be dropped. Its node sends every ray to leaves that no case holds.
  function automatic logic [NODE_W-1:0] stray_node();
    logic [NODE_W-1:0] word;
    word = '0;
    word[95:0] = {3{32'hc974_2400}};
    word[119:96] = {3{8'd141}};
    for (int child = 0; child < 4; child++) begin
      word[128 + 48 * child +: 48] = 48'hffff_ff00_0000;
      word[320 + 32 * child +: 32] = 32'hdead_0000 + 32'(64 * child);
      word[448 + 2 * child +: 2] = CHILD_LEAF;
    end
    return word;
  endfunction

  // Core reset of a given length, with an access on every input port in the first cycle after rst_n
  // and in the first cycle after the core's own reset. The second stray fill meets a core out of reset.
  task automatic core_reset(input int length, input bit every_port);
    logic [LINE_W-1:0] root_line;
    core_reset_request = 1;
    wait_cycles(length);
    first_cycle_access = every_port;
    root_line = LINE_W'(root_address >> 6);
    if (every_port) begin
      u_l1.send_stray(root_line, stray_node());
      stray_edge = cycle + 1;
      u_triangle.send_stray(STRAY_ID);
      u_triangle.ready_high = 1;
      u_l1.ready_high = 1;
      done_ready_high = 1;
      intake_percent = 100;
    end
    core_reset_request = 0;
    wait_cycles(1);
    if (every_port) begin
      u_l1.send_stray(root_line, stray_node());
    end
    wait_cycles(1);
    first_cycle_access = 0;
    u_triangle.ready_high = 0;
    u_l1.ready_high = 0;
    done_ready_high = 0;
  endtask

  task automatic reg_reset(input int length);
    @(posedge reg_step);
    reg_reset_request = 1;
    repeat (length) @(posedge reg_step);
    reg_reset_request = 0;
  endtask

  task automatic start_up();
    core_reset_request = 1;
    reg_reset_request = 1;
    wait_cycles(CORE_RESET_CYCLES);
    reg_reset_request = 0;
    core_reset_request = 0;
    wait_cycles(8);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_ROOT, 32'h0, "ROOT after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_RAYS_DONE, 32'h0, "RAYS_DONE after reset");
    reg_expect(REG_NODE_VISITS, 32'h0, "NODE_VISITS after reset");
    reg_expect(REG_CACHE_MISSES, 32'h0, "CACHE_MISSES after reset");
  endtask

  // Misses on every answer keep tmax at its start, so the rays touch every node that any timing can reach.
  task automatic warm_up(input int count);
    answers_miss = 1;
    use_rays(0, count, 0);
    send_rays(count);
    drain(30000);
    answers_miss = 0;
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] visits_start;
    logic [31:0] visits_end;
    longint cycle_start;
    longint cycle_end;
    int misses_start;
    int window;
    real rate;
    load_case("workload");
    set_root(root_address);
    u_l1.set_latency(20, 40);
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    warm_up(ray_count < 512 ? ray_count : 512);

    use_rays(0, ray_count < 512 ? ray_count : 512, 0);
    in_flight_limit = 256;
    send_rays(1 << 30);
    wait_cycles(1000);
    if (in_flight < 250) begin
      fail($sformatf("only %0d rays in flight before the measurement", in_flight));
    end
    misses_start = u_l1.misses;
    window = 6000;
    void'($value$plusargs("window=%d", window));
    reg_read32(REG_NODE_VISITS, visits_start);
    cycle_start = cycle;
    wait_cycles(window);
    reg_read32(REG_NODE_VISITS, visits_end);
    cycle_end = cycle;
    rays_left = 0;
    drain(30000);

    rate = real'(visits_end - visits_start) / real'(cycle_end - cycle_start);
    $display("workload window: %0d visits in %0d cycles, %0.3f visits per cycle, peak %0d", visits_end - visits_start,
             cycle_end - cycle_start, rate, BOX_LANES);
    $display("FIGURE visit_rate_pct %0.1f", 100.0 * rate / real'(BOX_LANES));
    if (u_l1.misses != misses_start) begin
      fail($sformatf("%0d cache misses in the all-hit window", u_l1.misses - misses_start));
    end
    if (100.0 * rate / real'(BOX_LANES) < 75.0) begin
      fail("sustained visit rate below 75% of peak");
    end
    check_counters();
  endtask

  task automatic run_random_ready();
    load_case("misses");
    set_root(root_address);
    u_l1.set_latency(10, 200);
    u_l1.ready_percent = 50;
    u_triangle.latency_min = 1;
    u_triangle.latency_max = 120;
    u_triangle.reorder = 1;
    u_triangle.ready_percent[0] = 50;
    u_triangle.ready_percent[1] = 40;
    done_ready_percent = 50;
    intake_percent = 70;
    use_rays(0, ray_count, 1);
    in_flight_limit = 256;
    send_rays(90);
    drain(30000);

    // the copy of the tree, whose lines share sets with the tree's own, without hits
    use_image(2);
    answers_miss = 1;
    send_rays(48);
    drain(30000);
    answers_miss = 0;
    use_image(1);

    // many leaf requests per visit
    reg_write32(REG_CONTROL, 32'h1);
    load_case("parallel");
    set_root(root_address);
    use_rays(0, ray_count, 1);
    send_rays(30);
    drain(30000);
    settle_ports();
    check_counters();
  endtask

  task automatic east_stalls();
    wait_cycles(300);
    u_triangle.ready_low = 2'b11;
    wait_cycles(1000);
    u_triangle.ready_low = 2'b00;
    wait_cycles(400);
    u_triangle.ready_low = 2'b01;
    done_ready_low = 1;
    wait_cycles(500);
    done_ready_low = 0;
    wait_cycles(200);
    u_triangle.ready_low = 2'b00;
  endtask

  task automatic run_backpressure();
    load_case("workload");
    set_root(root_address);
    u_l1.set_latency(20, 40);
    warm_up(ray_count < 256 ? ray_count : 256);
    use_rays(0, ray_count, 1);
    u_triangle.latency_min = 2;
    u_triangle.latency_max = 30;
    u_triangle.reorder = 1;
    in_flight_limit = 256;
    send_rays(400);
    east_stalls();
    drain(30000);
    check_counters();

    // The parallel case makes about 1.4 leaf requests per visit, so the leaf queues fill during a stall.
    reg_write32(REG_CONTROL, 32'h1);
    load_case("parallel");
    set_root(root_address);
    warm_up(ray_count);
    use_rays(0, ray_count, 1);
    send_rays(80);
    east_stalls();
    drain(30000);
    check_counters();
  endtask

  task automatic run_id_reuse();
    load_case("workload");
    set_root(root_address);
    u_l1.set_latency(20, 40);
    warm_up(ray_count < 256 ? ray_count : 256);
    use_ids(16, 1);
    use_rays(0, ray_count, 1);
    u_triangle.latency_min = 20;
    u_triangle.latency_max = 350;
    u_triangle.reorder = 1;
    in_flight_limit = 16;
    send_rays(240);
    drain(30000);
    check_counters();

    // The copy of the tree replaces the tree in the cache set by set and is then replaced by it.
    // A wrong tag shows as a leaf of the other image or as a miss for a line the cache holds.
    use_ids(RAY_IDS, 0);
    in_flight_limit = 256;
    use_image(2);
    answers_miss = 1;
    send_rays(256);
    drain(30000);
    answers_miss = 0;
    send_rays(128);
    drain(30000);
    use_image(1);
    send_rays(256);
    drain(30000);

    // both images at once, in one bank
    halves_phase();
    check_counters();
  endtask

  // Rays taken in turn by an empty unit go to the slices in turn, so the lanes of their leaf
  // requests repeat every four rays, two on one lane and then two on the other.
  function automatic void check_turns(int start);
    bit fits [SLICES];
    int lane;
    foreach (fits[first]) begin
      fits[first] = 1;
    end
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && order_of[id] >= start && lane_of[id] >= 0) begin
        foreach (fits[first]) begin
          lane = ((first + order_of[id] - start) % SLICES) / 2;
          if (lane_of[id] != lane) begin
            fits[first] = 0;
          end
        end
      end
    end
    if (!(fits[0] || fits[1] || fits[2] || fits[3])) begin
      fail("rays taken by an empty unit did not go to the slices in turn");
    end
  endfunction

  // The root and the four nodes below it hold four nodes each, and those sixteen hold four leaves
  // each, so a ray through it requests 64 leaves, four in each step. Leaf addresses need no
  // alignment, and their low six bits take every value in every child position.
  function automatic logic [31:0] bushy_leaf(int leaf);
    return LEAF_BASE + 32'(64 * leaf + (13 * (leaf / 4) + 7 * (leaf % 4)) % 64);
  endfunction

  task automatic bushy_tree(input int root_index);
    logic [NODE_W-1:0] word;
    for (int node = 0; node < 21; node++) begin
      word = '0;
      word[119:96] = {3{8'd127}};
      for (int child = 0; child < 4; child++) begin
        word[128 + 48 * child +: 48] = 48'hffff_ff00_0000;
        if (node < 5) begin
          word[320 + 32 * child +: 32] = NODE_BASE + 32'(64 * (root_index + 1 + 4 * node + child));
          word[448 + 2 * child +: 2] = CHILD_INTERIOR;
        end else begin
          word[320 + 32 * child +: 32] = bushy_leaf(4 * (node - 5) + child);
          word[448 + 2 * child +: 2] = CHILD_LEAF;
        end
      end
      u_l1.image[root_index + node] = word;
    end
  endtask

  // Every slot holds a ray with 64 leaves to request and no answer comes back, so each slot stops
  // at the last step that keeps its leaf count within 63.
  task automatic leaf_limit_phase();
    int start;
    int first_leaf;
    int waited;
    int unanswered;
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end
    ray_word[0] = {32'h447a_0000, 32'h0, {2{32'h7f80_0000}}, 32'h3f80_0000, {2{32'h42c8_0000}}, 32'hbf80_0000};
    ray_leaves[0] = {16'd0, 16'd64};
    for (int leaf = 0; leaf < 64; leaf++) begin
      leaf_entry[leaf] = {32'd0, bushy_leaf(leaf), 32'h2, 32'h0};
    end
    ray_count = 1;
    entry_count = 64;
    case_name = "bushy";
    entries_ordered = 0;
    bushy_tree(3000);
    set_root(NODE_BASE + 64 * 3000);
    u_l1.set_latency(20, 40);
    u_triangle.latency_min = 2;
    u_triangle.latency_max = 6;
    u_triangle.hold_new = 1;
    use_rays(0, 1, 0);
    answers_miss = 1;
    in_flight_limit = SLICES * SLOTS;
    start = dispatched;
    first_leaf = leaf_requests;
    send_rays(SLICES * SLOTS);
    wait_sent();
    waited = 0;
    while (leaf_requests - first_leaf < SLICES * SLOTS * (LEAF_LIMIT - STEP_LEAVES + 1) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(300);
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id]) begin
        unanswered = leaves_of[id] - updates_of[id];
        if (unanswered < LEAF_LIMIT - STEP_LEAVES + 1 || unanswered > LEAF_LIMIT) begin
          fail($sformatf("ray ID %0d stopped with %0d unanswered leaf requests, expected %0d to %0d", id, unanswered,
                         LEAF_LIMIT - STEP_LEAVES + 1, LEAF_LIMIT));
        end
      end
    end
    if (in_flight != SLICES * SLOTS) begin
      fail($sformatf("%0d rays in flight, expected every slot busy", in_flight));
    end
    check_turns(start);

    // A core reset clears the full unit, which is quicker than answering 15,000 leaf requests.
    core_reset(CORE_RESET_CYCLES, 0);
    u_triangle.hold_new = 0;
    answers_miss = 0;
    dispatch_enable = 0;
    check_counters();
  endtask

  // A slice is freed below by the lane of its rays' leaf requests, so the held
  // phase lasts until every ray in flight has sent one. A ray that sends its first
  // late, after 300 quiet cycles, would leave its slice's lane unknown.
  localparam int INTAKE_HELD_LIMIT = 20000;

  function automatic bit every_ray_has_lane();
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && lane_of[id] < 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic run_intake_burst();
    longint burst_start;
    longint held_start;
    int start;
    int lane_start [2];
    int released;
    int freed_lane;
    leaf_limit_phase();
    load_case("workload");
    set_root(root_address);
    u_l1.set_latency(20, 40);
    warm_up(ray_count < 256 ? ray_count : 256);
    use_rays(0, ray_count, 1);
    u_triangle.latency_min = 2;
    u_triangle.latency_max = 6;

    // every slot busy, no ray able to finish
    use_rays_with_leaves();
    u_triangle.hold_new = 1;
    in_flight_limit = SLICES * SLOTS;
    start = dispatched;
    send_rays(SLICES * SLOTS);
    wait_sent();
    held_start = cycle;
    while (cycle < last_leaf_transfer + 300 || !every_ray_has_lane()) begin
      if (cycle - held_start > INTAKE_HELD_LIMIT) begin
        fail($sformatf("a ray in flight sent no leaf request within %0d cycles", INTAKE_HELD_LIMIT));
        break;
      end
      wait_cycles(1);
    end
    if (in_flight != SLICES * SLOTS) begin
      fail($sformatf("%0d rays in flight, expected every slot busy", in_flight));
    end
    if (ray_in_ready !== 1'b0) begin
      fail("ray_in_ready high with every slot busy");
    end
    check_turns(start);

    // Rays taken in turn by an empty unit sit in the slices in turn,
    // so freeing every fourth ray frees one slice.
    u_triangle.hold_new = 0;
    dispatch_enable = 0;
    released = 0;
    freed_lane = -1;
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && (order_of[id] - start) % SLICES == 0) begin
        u_triangle.release_id(id);
        released++;
        freed_lane = lane_of[id];
      end
    end
    wait_in_flight(SLICES * SLOTS - released);
    wait_cycles(20);

    // back-to-back intake into the freed slice while its answers stream
    ray_list.delete();
    lane_start = lane_leaves;
    intake_percent = 100;
    burst_start = cycle;
    send_rays(SLOTS);
    wait_sent();
    $display("burst of %0d rays taken in %0d cycles", SLOTS, last_accept_edge - burst_start);
    wait_in_flight(SLICES * SLOTS - released);
    $display("burst of %0d rays: leaf requests on lane 0: %0d, lane 1: %0d", SLOTS,
             lane_leaves[0] - lane_start[0], lane_leaves[1] - lane_start[1]);

    // only the freed slice has slot credits, so the whole burst went there
    if (freed_lane < 0) begin
      fail("no leaf request seen from the rays of the freed slice");
    end else if (lane_leaves[1 - freed_lane] != lane_start[1 - freed_lane]) begin
      fail($sformatf("burst into the slice freed on lane %0d made leaf requests on lane %0d", freed_lane,
                     1 - freed_lane));
    end
    u_triangle.release_all();
    drain(30000);

    // full-rate intake with answers flowing
    in_flight_limit = SLICES * SLOTS;
    send_rays(600);
    drain(30000);
    check_counters();
  endtask

  task automatic run_misses_invalidate();
    logic [LINE_W-1:0] stale_lines [$];
    longint waited;
    load_case("misses");
    u_l1.alias_root = 1;
    set_root(root_address);
    u_l1.set_latency(20, 120);
    u_triangle.latency_min = 2;
    u_triangle.latency_max = 40;
    u_triangle.reorder = 1;
    use_rays(0, ray_count, 1);
    in_flight_limit = 64;
    answers_miss = 1;
    send_rays(60);
    drain(30000);
    answers_miss = 0;

    // invalidate between a miss and its fill, then a changed node memory
    u_l1.hold = 1;
    send_rays(16);
    waited = 0;
    while (u_l1.held.size() == 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(100);
    dispatch_enable = 0;
    rays_left = 0;
    if (u_l1.held.size() == 0) begin
      fail("no miss to hold across the invalidate");
    end else begin
      u_l1.flip_leaves = 1;
      for (int id = 0; id < RAY_IDS; id++) begin
        if (busy[id]) begin
          forms_of[id] = 3;
        end
      end
      forms_new = 2;

      // Every fill held before the invalidate is stale. Its rays wake, read again and must miss again.
      stale_lines.delete();
      foreach (u_l1.held[i]) begin
        stale_lines.push_back(u_l1.held[i].line);
      end
      reg_write32(REG_CONTROL, 32'h1);
      u_l1.hold = 0;
      u_l1.release_held();
      $display("invalidate with %0d misses pending", stale_lines.size());
      wait_cycles(600);
      foreach (stale_lines[i]) begin
        if (!u_l1.stale_fill_edge.exists(int'(stale_lines[i]))) begin
          fail($sformatf("bench: no stale fill recorded for line 0x%07h", stale_lines[i]));
        end else if (u_l1.miss_after(stale_lines[i], u_l1.stale_fill_edge[int'(stale_lines[i])]) == 0) begin
          fail($sformatf("line 0x%07h, filled after an invalidate, was used without a new miss", stale_lines[i]));
        end
      end
    end
    u_l1.hold = 0;
    u_l1.release_held();
    dispatch_enable = 1;
    send_rays(80);
    drain(30000);
    check_counters();

    // core reset between misses and their fills, then the first memory image again
    u_l1.hold = 1;
    send_rays(32);
    waited = 0;
    while (u_l1.held.size() < 3 && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    u_l1.hold = 0;
    if (u_l1.held.size() == 0) begin
      fail("no miss to hold across the core reset");
    end
    dispatch_enable = 0;
    rays_left = 0;
    core_reset_request = 1;
    wait_cycles(2);
    u_l1.flip_leaves = 0;
    forms_new = 1;
    wait_cycles(CORE_RESET_CYCLES - 2);
    core_reset_request = 0;
    wait_cycles(4);
    if (u_l1.outstanding() != 0) begin
      fail("bench: fills still outstanding after the core reset");
    end
    set_root(root_address);
    send_rays(80);
    drain(30000);
    check_counters();

    // a place held for the rays that its fill woke, then one shared place with the L1 at 6 cycles
    place_hold_phase();
    load_case("one_place");
    place_phase(6);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    load_case("misses");
    u_l1.alias_root = 1;
    set_root(root_address);
    u_l1.set_latency(20, 200);
    u_l1.ready_percent = 80;
    u_triangle.latency_min = 5;
    u_triangle.latency_max = 60;
    u_triangle.reorder = 1;
    u_triangle.ready_percent[0] = 80;
    u_triangle.ready_percent[1] = 80;
    done_ready_percent = 80;
    use_ids(RAY_IDS - 24, 0);
    use_rays(0, ray_count, 1);
    in_flight_limit = 128;
    send_rays(1 << 30);
    wait_cycles(800);

    // register write and read while the core is in reset
    fork
      core_reset(CORE_RESET_CYCLES, 1);
      begin
        wait_cycles(200);
        reg_write32(REG_ROOT, root_address);
        if (u_regs.ack_rise_ns < core_release_edge_ns || core_reset_request) begin
          fail("register write acknowledged while the core was in reset");
        end
        reg_expect(REG_ID, ID_VALUE, "ID read across a core reset");
      end
    join
    reg_expect(REG_ROOT, root_address, "ROOT written during a core reset");
    wait_cycles(800);

    // register access in the first register cycle after the reset
    core_reset(CORE_RESET_CYCLES, 1);
    @(posedge sample);
    reg_expect(REG_ROOT, 32'h0, "ROOT in the first register cycle after a core reset");
    set_root(root_address);
    wait_cycles(600);
    rays_left = 0;
    drain(30000);
    if (u_l1.miss_after(LINE_W'(root_address >> 6), stray_edge) == 0) begin
      fail("root line used after a core reset without a miss, so a fill for no pending miss was kept");
    end
    settle_ports();
    check_counters();
  endtask

  task automatic run_reset_reg();
    logic [31:0] previous;
    logic [31:0] target;
    logic [31:0] value;
    logic [31:0] after;
    bit completed;
    bit completed_after;
    bit write;
    real start_ns;
    int span;
    load_case("misses");
    u_l1.alias_root = 1;
    set_root(root_address);
    u_l1.set_latency(20, 100);
    u_triangle.latency_min = 3;
    u_triangle.latency_max = 30;
    use_rays(0, ray_count, 1);
    in_flight_limit = 64;
    send_rays(1 << 30);
    wait_cycles(300);

    start_ns = $realtime;
    reg_read32(REG_ROOT, previous);
    span = int'(($realtime - start_ns) / REG_PERIOD_NS) + 2;
    $display("register transfer: %0d register cycles including the return to idle", span - 2);

    for (int offset = 0; offset <= span; offset++) begin
      write = (offset % 3 != 2);
      target = (previous == 32'h0) ? root_address : 32'h0;
      fork
        u_regs.access(write, write ? REG_ROOT : REG_ID, target, value, completed);
        begin
          @(posedge reg_step);
          while (!reg_req) begin
            @(posedge reg_step);
          end
          repeat (offset) @(posedge reg_step);
          reg_reset_request = 1;
          repeat (REG_RESET_CYCLES) @(posedge reg_step);
          reg_reset_request = 0;
          u_regs.access(0, REG_ROOT, 32'h0, after, completed_after);
        end
      join
      if (!completed_after) begin
        fail($sformatf("read in the first cycle after a register reset (offset %0d) not completed", offset));
      end
      if (!write && completed && value != ID_VALUE) begin
        fail($sformatf("ID reads 0x%08h before a register reset at offset %0d", value, offset));
      end
      if (write && completed && after != target) begin
        fail($sformatf("acknowledged write lost to a register reset at offset %0d: ROOT 0x%08h", offset, after));
      end
      if (after != previous && !(write && after == target)) begin
        fail($sformatf("ROOT reads 0x%08h after a register reset at offset %0d, expected 0x%08h%s", after, offset, previous,
                       write ? " or the write" : ""));
      end
      previous = after;
      wait_cycles(40);
    end
    set_root(root_address);
    wait_cycles(300);
    rays_left = 0;
    drain(30000);
    check_counters();
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    logic [31:0] readback;
    bit completed;
    int offset;
    int span;
    real start_ns;
    real ack_edge_ns;
    logic [31:0] written;
    int reset_before = 0;
    int reset_during = 0;
    int reset_after = 0;
    load_case("misses");
    u_l1.alias_root = 1;
    set_root(root_address);
    u_l1.set_latency(10, 120);
    u_l1.ready_percent = 60;
    u_triangle.latency_min = 1;
    u_triangle.latency_max = 100;
    u_triangle.reorder = 1;
    u_triangle.ready_percent[0] = 60;
    u_triangle.ready_percent[1] = 60;
    done_ready_percent = 60;
    intake_percent = 80;
    use_ids(RAY_IDS - 24, 1);
    use_rays(0, ray_count, 1);
    in_flight_limit = 48;
    send_rays(1 << 30);
    wait_cycles(200 + $urandom_range(800));

    // both resets at their minimum lengths from a random state
    offset = $urandom_range(400);
    fork
      core_reset(CORE_RESET_CYCLES, 1);
      begin
        wait_cycles(offset);
        reg_reset(REG_RESET_CYCLES);
        u_regs.access(0, REG_ID, 32'h0, value, completed);
        if (!completed || value != ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after both resets: 0x%08h", value));
        end
        if (u_regs.ack_rise_ns < core_release_edge_ns) begin
          fail("register read acknowledged while the core was in reset");
        end
      end
    join
    set_root(root_address);
    wait_cycles(300);
    rays_left = 0;
    drain(30000);
    settle_ports();
    check_counters();

    $display("cycle %0d: write sweep", cycle);

    // Core reset in each cycle of a register write, odd offsets with an even seed and even offsets with
    // an odd one. Every write has its own value, so a lost, repeated or stale write shows in ROOT.
    start_ns = $realtime;
    reg_write32(REG_ROOT, 32'h0);
    span = int'(($realtime - start_ns) / period_ns) + 4;
    $display("register write: %0d clock cycles including the return to idle", span - 4);
    for (offset = (seed + 1) % 2; offset <= span; offset += 2) begin
      written = NODE_BASE + 32'(64 * (offset + 1));
      fork
        begin
          u_regs.access(1, REG_ROOT, written, value, completed);
          ack_edge_ns = u_regs.ack_rise_ns - 0.75 * REG_PERIOD_NS;
          if (!completed) begin
            fail($sformatf("write with a core reset at offset %0d not acknowledged", offset));
          end
        end
        begin
          @(posedge step);
          while (!reg_req) begin
            @(posedge step);
          end
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES, 0);
        end
      join
      // An acknowledge for a write done just before the reset still crosses two synchronizer flops and the
      // front-end flop, so within six register cycles before the acknowledge either outcome is allowed.
      reg_read32(REG_ROOT, readback);
      if (core_reset_edge_ns > ack_edge_ns) begin
        reset_after++;
        if (readback != 32'h0) begin
          fail($sformatf("ROOT 0x%08h after a core reset that followed the acknowledge (offset %0d)", readback, offset));
        end
      end else if (core_reset_edge_ns < ack_edge_ns - 6.0 * REG_PERIOD_NS) begin
        reset_before++;
        if (readback != written) begin
          fail($sformatf("ROOT 0x%08h, expected 0x%08h: write with a core reset at offset %0d, before its acknowledge",
                         readback, written, offset));
        end
      end else begin
        reset_during++;
        if (readback != 32'h0 && readback != written) begin
          fail($sformatf("ROOT 0x%08h after a write and a core reset at offset %0d", readback, offset));
        end
      end
    end
    $display("write sweep: core reset before the acknowledge %0d, just before it %0d, after it %0d", reset_before,
             reset_during, reset_after);

    $display("cycle %0d: read sweep", cycle);

    // core reset in every fourth cycle of a register read, half of them with each seed
    for (offset = 4 * (seed % 2); offset <= span; offset += 8) begin
      fork
        begin
          u_regs.access(0, REG_ID, 32'h0, value, completed);
          if (!completed || value != ID_VALUE) begin
            fail($sformatf("ID reads 0x%08h with a core reset at offset %0d", value, offset));
          end
        end
        begin
          @(posedge step);
          while (!reg_req) begin
            @(posedge step);
          end
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES, 0);
        end
      join
    end

    set_root(root_address);
    send_rays(24);
    drain(30000);
    check_counters();
  endtask

  task automatic run_deep_parallel();
    logic [31:0] status;
    load_case("parallel");
    set_root(root_address);
    u_l1.set_latency(10, 60);
    visits_phase(0, ray_count, SLICES * SLOTS);
    send_rays(ray_count);
    drain(30000);
    reg_read32(REG_STATUS, status);
    $display("STATUS after the parallel case: 0x%08h", status);
    reg_write32(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing 1");
    check_counters();

    reg_write32(REG_CONTROL, 32'h1);
    load_case("deep");
    set_root(root_address);
    visits_phase(0, ray_count, SLICES * SLOTS);
    visits_phase(16, 2, 2);
    send_rays(ray_count);
    drain(30000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the deep case");
    reg_write32(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing 0");
    reg_write32(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing 1");
    check_counters();

    // rays on the hit boundary of a leaf box, then a few alone for their exact visit counts
    reg_write32(REG_CONTROL, 32'h1);
    load_case("grazing");
    set_root(root_address);
    visits_phase(0, ray_count, SLICES * SLOTS);
    visits_phase(0, ray_count < 20 ? ray_count : 20, 2);
    check_counters();

    // ties, exact bounds and saturated keys of the box test on a tree of the model's own, each ray
    // four times in a row so that every slice takes it
    reg_write32(REG_CONTROL, 32'h1);
    load_case("boxes");
    set_root(root_address);
    visits_phase(0, ray_count, SLICES * SLOTS);
    check_counters();
  endtask

  // Node visits of rays sent once each, in order, with every answer a miss, against the reference
  // traversal. A dropped step counts again, so the figure is exact only with at most two rays in
  // flight, which the leaf queue and the leaf count always hold without a drop.
  task automatic visits_phase(input int first, input int count, input int limit);
    logic [31:0] visits_start;
    logic [31:0] visits_end;
    int expected;
    int seen;
    int saved_limit;
    expected = 0;
    for (int ray = first; ray < first + count; ray++) begin
      expected += int'(ray_visits[ray]);
    end
    saved_limit = in_flight_limit;
    in_flight_limit = limit;
    reg_read32(REG_NODE_VISITS, visits_start);
    use_rays(first, count, 0);
    answers_miss = 1;
    send_rays(count);
    drain(60000);
    answers_miss = 0;
    reg_read32(REG_NODE_VISITS, visits_end);
    in_flight_limit = saved_limit;
    seen = int'(visits_end - visits_start);
    $display("case %s: %0d rays, %0d node visits, %0d by the reference traversal, %0d in flight at most", case_name,
             count, seen, expected, limit);
    if (limit <= 2 && seen != expected) begin
      fail($sformatf("case %s: %0d node visits with at most %0d rays in flight, expected exactly %0d", case_name, seen,
                     limit, expected));
    end else if (seen < expected) begin
      fail($sformatf("case %s: %0d node visits, fewer than the %0d of the reference traversal", case_name, seen,
                     expected));
    end
  endtask

  // single rays in an idle unit on small trees of the bench's own
  task automatic latency_node(input int index, input bit leaf_child);
    logic [NODE_W-1:0] word;
    word = '0;
    if (leaf_child) begin
      word[95:0] = {3{32'hc47a_0000}};
      word[119:96] = {3{8'd130}};
      word[128 +: 48] = 48'hffff_ff00_0000;
      word[320 +: 32] = 32'h7000_0040;
      word[448 +: 2] = CHILD_LEAF;
    end
    u_l1.image[index] = word;
  endtask

  task automatic one_ray(input int ray, output int visits);
    logic [31:0] previous;
    logic [31:0] after;
    reg_read32(REG_NODE_VISITS, previous);
    use_rays(ray, 1, 0);
    send_rays(1);
    drain(5000);
    reg_read32(REG_NODE_VISITS, after);
    visits = int'(after - previous);
    if (visits != 1) begin
      fail($sformatf("one-node ray counted as %0d node visits", visits));
    end
  endtask

  // Latency figures by index. Rays reach slices 2 and 3 one cycle later than slices 0 and 1, so
  // the figures that start at the west pins are kept per side. The others leave the slice by paths
  // that are the same for every slice.
  localparam int RAY_TO_MISS = 0;
  localparam int FILL_TO_DONE = 1;
  localparam int RAY_TO_DONE = 2;
  localparam int FILL_TO_LEAF = 3;
  localparam int UPDATE_TO_DONE = 4;
  localparam int RAY_TO_LEAF = 5;
  localparam int SECOND_ROOT_MISS = 6;
  localparam int LATENCY_FIGURES = 7;

  function automatic bit ray_path(int index);
    return index == RAY_TO_MISS || index == RAY_TO_DONE || index == RAY_TO_LEAF;
  endfunction

  // The intake gives successive rays to slices 0, 1, 2 and 3 in turn while every slice has a free
  // slot, starting at slice 0 after a core reset. One ray at a time is drained before the next, so
  // the next ray's slice is the count of completions since the reset, modulo four. A leaf request
  // shows the side at the pins as well (lane 0 for slices 0 and 1, lane 1 for 2 and 3).
  task automatic latency_ray(input int ray, input bit with_leaf, output int slice);
    int visits;
    int lane_before [2];
    slice = completions_since_reset % SLICES;
    lane_before = lane_leaves;
    one_ray(ray, visits);
    if (with_leaf && (lane_leaves[slice / 2] - lane_before[slice / 2] != 1
                      || lane_leaves[1 - slice / 2] != lane_before[1 - slice / 2])) begin
      fail($sformatf("ray for slice %0d sent %0d leaf requests on lane 0 and %0d on lane 1, expected one on lane %0d",
                     slice, lane_leaves[0] - lane_before[0], lane_leaves[1] - lane_before[1], slice / 2));
    end
  endtask

  task automatic run_latency();
    int slice;
    int figure [2][LATENCY_FIGURES][SLICES];
    int near;
    int far;
    string names [LATENCY_FIGURES];
    names = '{"latency_ray_to_miss", "latency_fill_to_done", "latency_ray_to_done", "latency_fill_to_leaf",
              "latency_update_to_done", "latency_ray_to_leaf", "latency_ray_to_miss on the second root"};
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end
    ray_word[0] = {32'h42c8_0000, 32'h0, {3{32'h3f80_0000}}, {3{32'h0}}};
    ray_word[1] = ray_word[0];
    ray_leaves[0] = {16'd0, 16'd0};
    ray_leaves[1] = {16'd0, 16'd1};
    leaf_entry[0] = {32'd1, 32'h7000_0040, 32'h3, 32'h40a0_0000};
    ray_count = 2;
    entry_count = 1;
    for (int i = 0; i < NODE_LINES; i++) begin
      u_l1.image[i] = '0;
    end
    latency_node(4000, 0);
    latency_node(4001, 1);
    case_name = "latency";
    entries_ordered = 0;
    u_l1.set_latency(30, 30);
    u_triangle.latency_min = 5;
    u_triangle.latency_max = 5;

    // Each kind of ray is sent four times in a row, once to each slice. A cold root is
    // invalidated before each of its rays so that every one of them misses.
    for (int pass = 0; pass < 2; pass++) begin
      set_root(NODE_BASE + 64 * 4000);
      repeat (SLICES) begin
        reg_write32(REG_CONTROL, 32'h1);
        latency_ray(0, 0, slice);
        figure[pass][RAY_TO_MISS][slice] = int'(u_l1.last_miss_shown - last_accept_edge);
        figure[pass][FILL_TO_DONE][slice] = int'(last_done_edge - u_l1.last_fill_edge);
      end
      repeat (SLICES) begin
        latency_ray(0, 0, slice);
        figure[pass][RAY_TO_DONE][slice] = int'(last_done_edge - last_accept_edge);
      end

      set_root(NODE_BASE + 64 * 4001);
      repeat (SLICES) begin
        reg_write32(REG_CONTROL, 32'h1);
        latency_ray(1, 1, slice);
        figure[pass][SECOND_ROOT_MISS][slice] = int'(u_l1.last_miss_shown - last_accept_edge);
        figure[pass][FILL_TO_LEAF][slice] = int'(last_leaf_edge - u_l1.last_fill_edge);
        figure[pass][UPDATE_TO_DONE][slice] = int'(last_done_edge - last_update_edge);
      end
      repeat (SLICES) begin
        latency_ray(1, 1, slice);
        figure[pass][RAY_TO_LEAF][slice] = int'(last_leaf_edge - last_accept_edge);
      end
    end

    // stable and bounded
    for (int i = 0; i < LATENCY_FIGURES; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (figure[0][i][s] != figure[1][i][s]) begin
          fail($sformatf("%s of slice %0d not stable: %0d then %0d cycles", names[i], s, figure[0][i][s],
                         figure[1][i][s]));
        end
        if (figure[0][i][s] < 1 || figure[0][i][s] > 60) begin
          fail($sformatf("%s of slice %0d: %0d cycles, out of range", names[i], s, figure[0][i][s]));
        end
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      if (figure[0][SECOND_ROOT_MISS][s] != figure[0][RAY_TO_MISS][s]) begin
        fail($sformatf("ray-to-miss latency of slice %0d differs between two roots: %0d and %0d cycles", s,
                       figure[0][RAY_TO_MISS][s], figure[0][SECOND_ROOT_MISS][s]));
      end
    end

    // one cycle more to slices 2 and 3
    for (int i = 0; i < LATENCY_FIGURES; i++) begin
      if (i == SECOND_ROOT_MISS) begin
        continue;
      end
      if (ray_path(i)) begin
        near = figure[0][i][0];
        far = figure[0][i][2];
        if (figure[0][i][1] != near || figure[0][i][3] != far) begin
          fail($sformatf("%s differs within a side: %0d and %0d cycles to slices 0 and 1, %0d and %0d to 2 and 3",
                         names[i], figure[0][i][0], figure[0][i][1], figure[0][i][2], figure[0][i][3]));
        end
        if (far != near + 1) begin
          fail($sformatf("%s is %0d cycles to slices 0 and 1 and %0d to slices 2 and 3, expected one more", names[i],
                         near, far));
        end
        $display("FIGURE %s_near %0d", names[i], near);
        $display("FIGURE %s_far %0d", names[i], far);
      end else begin
        for (int s = 1; s < SLICES; s++) begin
          if (figure[0][i][s] != figure[0][i][0]) begin
            fail($sformatf("%s differs between slices: %0d cycles for slice 0, %0d for slice %0d", names[i],
                           figure[0][i][0], figure[0][i][s], s));
          end
        end
        $display("FIGURE %s %0d", names[i], figure[0][i][0]);
      end
    end

    // box planes, scheduling and miss entries
    planes_phase();
    crowd_phase();
    line_tree_phase();
    one_bank_phase();
    check_counters();
  endtask

  // Box planes: one node of each byte pattern in each bank, each the root of its own share of rays.
  // Four copies of a ray go out in a row while every slice has free slots, so each slice tests every
  // node, and a box byte read wrong on any path from a bank to a slice changes a leaf request.
  task automatic planes_phase();
    longint start;
    int roots;
    int share;
    int expected;
    logic [31:0] visits_start;
    logic [31:0] visits_end;
    start = cycle;
    reg_write32(REG_CONTROL, 32'h1);
    load_case("planes");
    roots = int'(meta[5]);
    share = ray_count / roots;
    expected = 0;
    for (int ray = 0; ray < ray_count; ray++) begin
      expected += SLICES * int'(ray_visits[ray]);
    end
    u_l1.set_latency(10, 30);
    u_triangle.latency_min = 2;
    u_triangle.latency_max = 8;
    answers_miss = 1;
    in_flight_limit = SLOTS - SLICES;
    reg_read32(REG_NODE_VISITS, visits_start);
    for (int root = 0; root < roots; root++) begin
      set_root(root_address + 32'(64 * root));
      ray_list.delete();
      for (int ray = root * share; ray < (root + 1) * share; ray++) begin
        repeat (SLICES) ray_list.push_back(ray);
      end
      ray_cursor = 0;
      ray_random = 0;
      send_rays(SLICES * share);
      drain(20000);
    end
    reg_read32(REG_NODE_VISITS, visits_end);
    ray_list.delete();
    answers_miss = 0;
    in_flight_limit = SLICES * SLOTS;
    $display("case planes: %0d roots, %0d rays to each slice, %0d node visits, %0d by the reference traversal, %0d cycles",
             roots, ray_count, visits_end - visits_start, expected, cycle - start);
    if (int'(visits_end - visits_start) < expected) begin
      fail($sformatf("case planes: %0d node visits, fewer than the %0d of the reference traversal",
                     visits_end - visits_start, expected));
    end
  endtask

  // Crowd tree: a root over two inner nodes, each over four empty target nodes, with target t in
  // bank 3 - t % 4. The root and inner nodes sit in banks 0, 1 and 2. Every line has line[3:2] at
  // zero, so the banks stay the same under the late change. A ray to a target ends at its node,
  // and the warm-up ray visits the root and both inner nodes but no target.
  localparam int CROWD_ROOT = 3072;
  localparam int CROWD_TARGETS = 8;
  localparam int CROWD_RAYS = 160;
  localparam int WARM_RAY = CROWD_TARGETS;

  function automatic int crowd_line(int target);
    return CROWD_ROOT + 16 * (1 + target / BANKS) + BANKS - 1 - target % BANKS;
  endfunction

  function automatic int crowd_origin(int target);
    return (target < BANKS) ? 16 * target : 192 + 16 * (target - BANKS);
  endfunction

  task automatic crowd_tree();
    logic [NODE_W-1:0] word;
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end
    word = x_node(0);
    word = x_child(word, 0, CHILD_INTERIOR, 0, 126, NODE_BASE + 32'(64 * (CROWD_ROOT + 1)));
    u_l1.image[CROWD_ROOT] = x_child(word, 1, CHILD_INTERIOR, 128, 254, NODE_BASE + 32'(64 * (CROWD_ROOT + 2)));
    for (int half = 0; half < 2; half++) begin
      word = x_node(128 * half);
      for (int j = 0; j < BANKS; j++) begin
        word = x_child(word, j, CHILD_INTERIOR, 64 * half + 16 * j, 64 * half + 16 * j + 14,
                       NODE_BASE + 32'(64 * crowd_line(BANKS * half + j)));
      end
      u_l1.image[CROWD_ROOT + 1 + half] = word;
    end
    for (int target = 0; target < CROWD_TARGETS; target++) begin
      u_l1.image[crowd_line(target)] = x_node(crowd_origin(target));
      ray_word[target] = x_ray(4 * crowd_origin(target) + 2, 4);
    end
    ray_word[WARM_RAY] = x_ray(4 * 100, 4 * 40);
    ray_count = WARM_RAY + 1;
    entry_count = 0;
    case_name = "crowd";
    entries_ordered = 0;
  endtask

  task automatic send_one(input int ray, input int count);
    ray_list.delete();
    ray_list.push_back(ray);
    ray_cursor = 0;
    send_rays(count);
  endtask

  task automatic wait_held(input int count);
    int waited = 0;
    while (u_l1.held.size() < count && waited < 500) begin
      wait_cycles(1);
      waited++;
    end
    if (u_l1.held.size() != count) begin
      fail($sformatf("%s: %0d misses outstanding, expected %0d", case_name, u_l1.held.size(), count));
    end
  endtask

  // Crowd: 160 rays parked on one miss entry, and over the rounds on each of the eight. Round k
  // holds the misses of targets 0 to k - 1, which take the banks in turn from bank 3 down, and then
  // sends the crowd back to back to target k, so that its miss comes behind k held ones. In the
  // unit as built that gives the crowd a different entry in every round. Its fill is held until
  // every ray of the crowd has made its two visits on the way, and then every ray must complete.
  // An entry whose count of parked rays went wrong stays held, which the line tree's check of
  // eight misses outstanding then finds.
  task automatic crowd_phase();
    logic [31:0] visits_start;
    logic [31:0] visits;
    longint crowd_miss;
    longint gathered;
    int waited;
    core_reset(CORE_RESET_CYCLES, 0);
    crowd_tree();
    set_root(NODE_BASE + 32'(64 * CROWD_ROOT));
    u_l1.set_latency(20, 40);
    in_flight_limit = SLICES * SLOTS;
    for (int target = 0; target < CROWD_TARGETS; target++) begin
      u_l1.hold_line[int'(NODE_BASE >> 6) + crowd_line(target)] = 1;
    end

    for (int round = 0; round < CROWD_TARGETS; round++) begin
      reg_write32(REG_CONTROL, 32'h1);
      send_one(WARM_RAY, 1);
      drain(2000);
      reg_read32(REG_NODE_VISITS, visits_start);
      for (int target = 0; target < round; target++) begin
        send_one(target, 1);
        wait_held(target + 1);
      end

      // crowd, with the held misses answered once its miss is out
      send_one(round, CROWD_RAYS);
      wait_held(round + 1);
      crowd_miss = u_l1.last_miss_shown;
      repeat (round) u_l1.release_first();
      wait_sent();
      waited = 0;
      visits = visits_start;
      while (int'(visits - visits_start) < 3 * round + 2 * CROWD_RAYS && waited < 100) begin
        reg_read32(REG_NODE_VISITS, visits);
        waited++;
      end
      if (int'(visits - visits_start) < 3 * round + 2 * CROWD_RAYS) begin
        fail($sformatf("crowd round %0d: %0d node visits before the crowd's fill, expected %0d", round,
                       visits - visits_start, 3 * round + 2 * CROWD_RAYS));
      end
      wait_cycles(20);
      gathered = cycle;
      u_l1.release_held();
      drain(5000);
      $display("crowd round %0d: %0d rays parked behind %0d held misses, fill held %0d cycles, completed %0d cycles later",
               round, CROWD_RAYS, round, gathered - crowd_miss, cycle - gathered);
    end
    u_l1.hold_line.delete();
    ray_list.delete();
  endtask

  // Line tree: rays are bounded on x alone (infinite inverse y and z). The root splits x into four
  // ranges of 64 steps. Three of them split into four ranges of 16, each of those into three nodes of
  // 3 steps and a leaf, and the fourth range is one node. Nodes at the bottom have no children. The
  // 53 lines sit in one block, so each keeps its own place in the cache.
  localparam int TREE_ROOT = 3584;
  localparam int TREE_SECOND = TREE_ROOT + 1;
  localparam int TREE_PARKING = TREE_ROOT + 4;
  localparam int TREE_THIRD = TREE_ROOT + 5;
  localparam int TREE_FOURTH = TREE_ROOT + 17;
  localparam int THIRD_NODES = 12;
  localparam int FOURTH_NODES = 36;
  localparam int EMPTY_RAY = THIRD_NODES + FOURTH_NODES;
  localparam int PARKING_RAY = EMPTY_RAY + 1;
  localparam logic [31:0] TREE_LEAF = LEAF_BASE + 32'h0010_0000;

  // IEEE single of a non-negative number of quarter steps
  function automatic logic [31:0] quarters_bits(int quarters);
    int top;
    if (quarters == 0) begin
      return 32'h0;
    end
    top = 0;
    while ((quarters >> (top + 1)) != 0) begin
      top++;
    end
    return {1'b0, 8'(125 + top), 23'(quarters << (23 - top))};
  endfunction

  function automatic logic [NODE_W-1:0] x_node(int origin);
    logic [NODE_W-1:0] word;
    word = '0;
    word[31:0] = quarters_bits(4 * origin);
    word[119:96] = {3{8'd127}};
    return word;
  endfunction

  function automatic logic [NODE_W-1:0] x_child(logic [NODE_W-1:0] word, int child, logic [1:0] kind, int low, int high,
                                                logic [31:0] reference);
    word[128 + 48 * child +: 48] = {16'hffff, 8'(high), 16'h0000, 8'(low)};
    word[320 + 32 * child +: 32] = reference;
    word[448 + 2 * child +: 2] = kind;
    return word;
  endfunction

  function automatic logic [RAY_W-1:0] x_ray(int origin_quarters, int length_quarters);
    return {quarters_bits(length_quarters), 32'h0, {2{32'h7f80_0000}}, 32'h3f80_0000, 64'h0,
            quarters_bits(origin_quarters)};
  endfunction

  function automatic int fourth_origin(int node);
    return 64 * (node / 12) + 16 * ((node / 3) % 4) + 3 * (node % 3);
  endfunction

  // Rays 0 to 11 stop at a third-level node and request its leaf, rays 12 to 47 end at a
  // fourth-level node, ray 48 hits nothing at the root and ray 49 ends at the parking node.
  task automatic line_tree();
    logic [NODE_W-1:0] word;
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end

    word = x_node(0);
    for (int k = 0; k < 3; k++) begin
      word = x_child(word, k, CHILD_INTERIOR, 64 * k, 64 * k + 62, NODE_BASE + 32'(64 * (TREE_SECOND + k)));
    end
    u_l1.image[TREE_ROOT] = x_child(word, 3, CHILD_INTERIOR, 192, 254, NODE_BASE + 32'(64 * TREE_PARKING));
    u_l1.image[TREE_PARKING] = x_node(192);
    for (int k = 0; k < 3; k++) begin
      word = x_node(64 * k);
      for (int j = 0; j < 4; j++) begin
        word = x_child(word, j, CHILD_INTERIOR, 16 * j, 16 * j + 14, NODE_BASE + 32'(64 * (TREE_THIRD + 4 * k + j)));
      end
      u_l1.image[TREE_SECOND + k] = word;
    end
    for (int node = 0; node < THIRD_NODES; node++) begin
      word = x_node(16 * node);
      for (int i = 0; i < 3; i++) begin
        word = x_child(word, i, CHILD_INTERIOR, 3 * i, 3 * i + 2, NODE_BASE + 32'(64 * (TREE_FOURTH + 3 * node + i)));
      end
      u_l1.image[TREE_THIRD + node] = x_child(word, 3, CHILD_LEAF, 12, 14, TREE_LEAF + 32'(64 * node));
      ray_word[node] = x_ray(4 * (16 * node + 12) + 2, 4);
      ray_leaves[node] = {16'(node), 16'd1};
      leaf_entry[node] = {32'(node), TREE_LEAF + 32'(64 * node), 32'h2, 32'h0};
    end
    for (int node = 0; node < FOURTH_NODES; node++) begin
      u_l1.image[TREE_FOURTH + node] = x_node(fourth_origin(node));
      ray_word[THIRD_NODES + node] = x_ray(4 * fourth_origin(node) + 2, 4);
    end
    ray_word[EMPTY_RAY] = x_ray(4 * 63 + 1, 2);
    ray_word[PARKING_RAY] = x_ray(4 * 200 + 2, 4);
    ray_count = PARKING_RAY + 1;
    entry_count = THIRD_NODES;
    case_name = "line tree";
  endtask

  task automatic line_tree_phase();
    int misses_start;
    longint march_start;
    int parked;
    int quiet;
    int seen;
    reg_write32(REG_CONTROL, 32'h1);
    line_tree();
    set_root(NODE_BASE + 32'(64 * TREE_ROOT));
    u_l1.set_latency(20, 40);
    u_triangle.latency_min = 2;
    u_triangle.latency_max = 4;
    answers_miss = 1;
    in_flight_limit = SLICES * SLOTS;

    // the first three levels into the cache, each line once, but not the parking node
    misses_start = u_l1.misses;
    use_rays(0, THIRD_NODES, 0);
    send_rays(THIRD_NODES);
    drain(5000);
    if (u_l1.misses - misses_start != 1 + 3 + THIRD_NODES) begin
      fail($sformatf("line tree: %0d misses for the %0d lines of the first three levels", u_l1.misses - misses_start,
                     1 + 3 + THIRD_NODES));
    end

    // A lone runner in each slot of each slice. Every round parks one more ray per slice on the held
    // fill of the parking node, and the intake as built takes the lowest free slot, so the runner
    // moves up one slot a round. The slot just below it held a ray that hit nothing at the root and
    // has completed. The runner's second and third requests are then the only ones of its slice, so
    // round robin wraps to it.
    u_l1.hold = 1;
    parked = 0;
    march_start = cycle;
    for (int position = 1; position < SLOTS; position++) begin
      ray_list.delete();
      repeat (SLICES) ray_list.push_back(EMPTY_RAY);
      repeat (SLICES) ray_list.push_back(0);
      ray_cursor = 0;
      send_rays(2 * SLICES);
      wait_sent();
      wait_in_flight(parked);
      if (position < SLOTS - 1) begin
        ray_list.delete();
        repeat (SLICES) ray_list.push_back(PARKING_RAY);
        ray_cursor = 0;
        send_rays(SLICES);
        wait_sent();
        parked += SLICES;
        wait_cycles(50);
      end
    end
    ray_list.delete();
    $display("line tree: lone runner in slots 1 to %0d of every slice in %0d cycles", SLOTS - 1, cycle - march_start);
    if (u_l1.held.size() != 1) begin
      fail($sformatf("line tree: %0d fills held for the parked rays, expected 1", u_l1.held.size()));
    end
    u_l1.hold = 0;
    u_l1.release_held();
    drain(30000);

    // Every fourth-level line is wanted at once and no fill comes back. Each bank keeps one free entry
    // in reserve for its own next miss, and every bank has more lines to fetch than there are
    // entries, so all eight entries fill and the rest is retried. The second pass starts from an
    // empty cache after the first has filled every entry. An entry whose count of parked rays went
    // wrong can be freed early and only stays held after its next fill.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        reg_write32(REG_CONTROL, 32'h1);
        use_rays(0, THIRD_NODES, 0);
        send_rays(THIRD_NODES);
        drain(5000);
      end
      misses_start = u_l1.misses;
      u_l1.hold = 1;
      use_rays(THIRD_NODES, FOURTH_NODES, 0);
      send_rays(FOURTH_NODES);
      wait_sent();
      quiet = 0;
      seen = u_l1.misses;
      while (quiet < 200) begin
        wait_cycles(1);
        quiet++;
        if (u_l1.misses != seen) begin
          seen = u_l1.misses;
          quiet = 0;
        end
      end
      $display("line tree: %0d misses outstanding with %0d lines wanted and every fill held", u_l1.held.size(),
               FOURTH_NODES);
      if (u_l1.held.size() != MISS_ENTRIES) begin
        fail($sformatf("line tree: %0d misses outstanding while every bank has lines to fetch, expected %0d",
                       u_l1.held.size(), MISS_ENTRIES));
      end
      u_l1.hold = 0;
      u_l1.release_held();
      drain(30000);
      if (u_l1.misses - misses_start != FOURTH_NODES) begin
        fail($sformatf("line tree: %0d misses for %0d fourth-level lines", u_l1.misses - misses_start, FOURTH_NODES));
      end
    end
    answers_miss = 0;
  endtask

  // Place hold: lines X and Y share place 5 in bank 1. One ray misses X and HOLD_RAYS more ask for
  // it while its fill is held back, and a ray for Y misses too. Then X fills and Y one cycle later.
  // Every ray that asked for X meanwhile waits for that fill, so X keeps its place until they have
  // all read it, the fill of Y goes north again and X is not missed again. Every fourth ray after
  // the first ends at the root, so that the first ray's slice holds no other ray for X.
  localparam int HOLD_ROOT = 3328;
  localparam int HOLD_X = HOLD_ROOT + 5;
  localparam int HOLD_Y = HOLD_X - 256;
  localparam int HOLD_RAYS = 72;

  task automatic hold_tree();
    logic [NODE_W-1:0] word;
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end
    word = x_child(x_node(0), 0, CHILD_INTERIOR, 0, 62, NODE_BASE + 32'(64 * HOLD_X));
    u_l1.image[HOLD_ROOT] = x_child(word, 1, CHILD_INTERIOR, 64, 126, NODE_BASE + 32'(64 * HOLD_Y));
    u_l1.image[HOLD_X] = x_node(0);
    u_l1.image[HOLD_Y] = x_node(64);
    ray_word[0] = x_ray(4 * 30 + 2, 4);
    ray_word[1] = x_ray(4 * 90 + 2, 4);
    ray_word[2] = x_ray(4 * 200 + 2, 4);
    ray_count = 3;
    entry_count = 0;
    case_name = "place hold";
    entries_ordered = 0;
  endtask

  task automatic place_hold_phase();
    logic [LINE_W-1:0] line_x;
    logic [31:0] visits_start;
    logic [31:0] visits;
    longint x_miss;
    int resent_start;
    int waited;
    core_reset(CORE_RESET_CYCLES, 0);
    hold_tree();
    set_root(NODE_BASE + 32'(64 * HOLD_ROOT));
    line_x = LINE_W'((NODE_BASE >> 6) + HOLD_X);
    u_l1.set_latency(20, 20);
    in_flight_limit = SLICES * SLOTS;
    u_l1.hold_line[int'(line_x)] = 1;
    u_l1.hold_line[int'((NODE_BASE >> 6) + HOLD_Y)] = 1;

    // one miss for X, then the other rays for X ask for it after their root visits
    send_one(0, 1);
    wait_held(1);
    reg_read32(REG_NODE_VISITS, visits_start);
    ray_list.delete();
    repeat (HOLD_RAYS / 3) begin
      repeat (3) ray_list.push_back(0);
      ray_list.push_back(2);
    end
    ray_cursor = 0;
    send_rays(ray_list.size());
    wait_sent();
    waited = 0;
    visits = visits_start;
    while (int'(visits - visits_start) < ray_list.size() && waited < 100) begin
      reg_read32(REG_NODE_VISITS, visits);
      waited++;
    end
    wait_cycles(40);
    send_one(1, 1);
    wait_held(2);
    x_miss = u_l1.miss_edge[int'(line_x)];
    resent_start = u_l1.resent;

    // X fills, then Y at the next edge
    u_l1.hold_line.delete();
    u_l1.release_held();
    drain(5000);
    ray_list.delete();
    $display("place hold: %0d rays on the fill of X, the fill of Y sent again %0d times", HOLD_RAYS + 1,
             u_l1.resent - resent_start);
    if (u_l1.miss_edge[int'(line_x)] != x_miss) begin
      fail($sformatf("place hold: line 0x%07h missed again at cycle %0d, while rays that waited for its fill had still to read it",
                     line_x, u_l1.miss_edge[int'(line_x)]));
    end
    if (u_l1.resent == resent_start) begin
      fail("place hold: the fill of Y for the place that X holds was not sent again");
    end
  endtask

  // Both halves of the address space in one bank: a chain of HALF_NODES nodes, each with one child
  // over the whole range, alternately in the node memory and in its copy at second_line. Every node
  // is in bank 0 and in a place of its own. References in the copy are stored less second_offset,
  // since the L1 adds it back. With every line in the cache the rays' requests queue up in every
  // slice, and a line address bit lost on the way shows as a miss.
  localparam int HALF_BASE = 3584;
  localparam int HALF_NODES = 12;
  localparam int HALF_RAYS = 64;

  function automatic logic [31:0] half_address(int node);
    return NODE_BASE + 32'(64 * (HALF_BASE + 16 * node)) + ((node % 2 == 1) ? u_l1.second_offset : 32'h0);
  endfunction

  task automatic halves_tree();
    logic [NODE_W-1:0] word;
    logic [31:0] reference;
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end
    for (int node = 0; node < HALF_NODES; node++) begin
      word = x_node(0);
      if (node < HALF_NODES - 1) begin
        reference = half_address(node + 1) - ((node % 2 == 1) ? u_l1.second_offset : 32'h0);
        word = x_child(word, 0, CHILD_INTERIOR, 0, 254, reference);
      end
      u_l1.image[HALF_BASE + 16 * node] = word;
    end
    ray_word[0] = x_ray(4 * 100 + 2, 4);
    ray_count = 1;
    entry_count = 0;
    case_name = "two halves";
    entries_ordered = 0;
  endtask

  task automatic halves_phase();
    logic [31:0] visits_start;
    logic [31:0] visits_end;
    int misses_start;
    reg_write32(REG_CONTROL, 32'h1);
    halves_tree();
    set_root(half_address(0));
    u_l1.set_latency(20, 40);
    in_flight_limit = SLICES * SLOTS;
    send_one(0, 1);
    drain(2000);

    misses_start = u_l1.misses;
    reg_read32(REG_NODE_VISITS, visits_start);
    send_one(0, HALF_RAYS);
    drain(10000);
    reg_read32(REG_NODE_VISITS, visits_end);
    ray_list.delete();
    $display("two halves: %0d rays, %0d node visits, %0d misses", HALF_RAYS, visits_end - visits_start,
             u_l1.misses - misses_start);
    if (u_l1.misses != misses_start) begin
      fail($sformatf("two halves: %0d misses with every line in the cache", u_l1.misses - misses_start));
    end
    if (int'(visits_end - visits_start) != HALF_RAYS * HALF_NODES) begin
      fail($sformatf("two halves: %0d node visits, expected %0d", visits_end - visits_start, HALF_RAYS * HALF_NODES));
    end
  endtask

  // One bank crowded: eight rays miss eight lines of bank 0 at once, every fill held back. The
  // root is in bank 1 and the inner nodes in banks 2 and 3. The three other banks keep their
  // reserve entries, so exactly five misses go out. The wanted lines are 16 apart, so that their
  // low four bits are zero and they stay in bank 0 where bank selection folds in index bits too.
  localparam int CROWDED_ROOT = 3841;
  localparam int CROWDED_LINES = 3856;

  task automatic one_bank_tree();
    logic [NODE_W-1:0] word;
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end
    word = x_node(0);
    word = x_child(word, 0, CHILD_INTERIOR, 0, 126, NODE_BASE + 32'(64 * (CROWDED_ROOT + 1)));
    u_l1.image[CROWDED_ROOT] = x_child(word, 1, CHILD_INTERIOR, 128, 254, NODE_BASE + 32'(64 * (CROWDED_ROOT + 2)));
    for (int half = 0; half < 2; half++) begin
      word = x_node(128 * half);
      for (int j = 0; j < BANKS; j++) begin
        word = x_child(word, j, CHILD_INTERIOR, 64 * half + 16 * j, 64 * half + 16 * j + 14,
                       NODE_BASE + 32'(64 * (CROWDED_LINES + 16 * (BANKS * half + j))));
      end
      u_l1.image[CROWDED_ROOT + 1 + half] = word;
    end
    for (int target = 0; target < CROWD_TARGETS; target++) begin
      u_l1.image[CROWDED_LINES + 16 * target] = x_node(crowd_origin(target));
      ray_word[target] = x_ray(4 * crowd_origin(target) + 2, 4);
    end
    ray_word[WARM_RAY] = x_ray(4 * 100, 4 * 40);
    ray_count = WARM_RAY + 1;
    entry_count = 0;
    case_name = "one bank";
    entries_ordered = 0;
  endtask

  task automatic one_bank_phase();
    int quiet;
    int seen;
    reg_write32(REG_CONTROL, 32'h1);
    one_bank_tree();
    set_root(NODE_BASE + 32'(64 * CROWDED_ROOT));
    u_l1.set_latency(20, 40);
    in_flight_limit = SLICES * SLOTS;
    send_one(WARM_RAY, 1);
    drain(2000);
    ray_list.delete();

    u_l1.hold = 1;
    use_rays(0, CROWD_TARGETS, 0);
    send_rays(CROWD_TARGETS);
    wait_sent();
    quiet = 0;
    seen = u_l1.misses;
    while (quiet < 200) begin
      wait_cycles(1);
      quiet++;
      if (u_l1.misses != seen) begin
        seen = u_l1.misses;
        quiet = 0;
      end
    end
    $display("one bank: %0d misses outstanding with %0d lines of bank 0 wanted and every fill held", u_l1.held.size(),
             CROWD_TARGETS);
    if (u_l1.held.size() != MISS_ENTRIES - (BANKS - 1)) begin
      fail($sformatf("one bank: %0d misses outstanding while three banks keep their reserves, expected %0d",
                     u_l1.held.size(), MISS_ENTRIES - (BANKS - 1)));
    end
    u_l1.hold = 0;
    u_l1.release_held();
    drain(5000);
  endtask

  // Bank conflict trees: a root with one leaf over two chains of six nodes, each node with one leaf,
  // so that a ray makes 13 visits and 13 leaf requests without a restart. Ray 0 goes east and takes
  // chain 0 first, ray 1 goes west and takes chain 1 first. Lines sit 16 apart, so line[3:2] is zero
  // and every node keeps its bank under the late change's XOR as well.
  localparam int CONFLICT_NODES = 13;
  localparam int CHAIN_NODES = 6;
  localparam int SECOND_ROOT = 256;

  // A slice with visits left is granted at least every 33 cycles: a granted slot asks again 25
  // cycles later, and the allocator puts each slice first for each bank for two cycles in every
  // eight. A leaf request can wait up to 16 cycles longer than the one before it, behind the seven
  // others of its queue on a lane shared with one other slice.
  localparam int GRANT_GAP = 33;
  localparam int LEAF_WAIT = 16;

  // With two banks the chains alternate between banks 1 and 2 in opposite phase, so the two rays
  // always ask for different banks, and the nodes at one depth share an index. An answer read from
  // the wrong bank then finds a valid line with the right tag but another node.
  function automatic int conflict_line(int banks, int node);
    int chain;
    int position;
    if (banks == 1) begin
      return 16 * node;
    end
    if (node == 0) begin
      return 1025;
    end
    chain = (node - 1) / CHAIN_NODES;
    position = (node - 1) % CHAIN_NODES;
    return 1024 + 16 * (position + 1) + ((chain == 0) ? 1 + position % 2 : 2 - position % 2);
  endfunction

  function automatic logic [31:0] conflict_leaf(int banks, int node);
    return LEAF_BASE + 32'(4096 * banks + 64 * node);
  endfunction

  function automatic logic [NODE_W-1:0] conflict_node(int banks, int node);
    logic [NODE_W-1:0] word;
    word = '0;
    word[119:96] = {3{8'd127}};
    if (node == 0) begin
      word[128 +: 48] = 48'hffff_7f00_0000;
      word[320 +: 32] = NODE_BASE + 32'(64 * conflict_line(banks, 1));
      word[448 +: 2] = CHILD_INTERIOR;
      word[176 +: 48] = 48'hffff_ff00_0080;
      word[352 +: 32] = NODE_BASE + 32'(64 * conflict_line(banks, 1 + CHAIN_NODES));
      word[450 +: 2] = CHILD_INTERIOR;
      word[272 +: 48] = 48'hffff_ff00_0000;
      word[416 +: 32] = conflict_leaf(banks, node);
      word[454 +: 2] = CHILD_LEAF;
    end else begin
      if (node % CHAIN_NODES != 0) begin
        word[128 +: 48] = 48'hffff_ff00_0000;
        word[320 +: 32] = NODE_BASE + 32'(64 * conflict_line(banks, node + 1));
        word[448 +: 2] = CHILD_INTERIOR;
      end
      word[176 +: 48] = 48'hffff_ff00_0000;
      word[352 +: 32] = conflict_leaf(banks, node);
      word[450 +: 2] = CHILD_LEAF;
    end
    return word;
  endfunction

  // Every slot of every slice parks on one miss for a cold root, and its fill wakes them together.
  // From then on every request hits a line of the given banks, and every grant shows as one leaf
  // request of its slice.
  task automatic conflict_phase(input int banks);
    logic [31:0] visits_start;
    logic [31:0] visits_end;
    int misses_start;
    int start;
    int rays;
    int offset;
    int slice;
    int gap;
    int first_done;
    int count [SLICES];
    int count_at_first [SLICES];
    int largest_gap [SLICES];
    longint previous [SLICES];
    longint fill_edge;
    longint first_edge;
    longint last_edge;
    longint span;
    bit fits;

    // tree, second root and rays
    for (int node = 0; node < CONFLICT_NODES; node++) begin
      u_l1.image[conflict_line(banks, node)] = conflict_node(banks, node);
      leaf_entry[node] = {32'd0, conflict_leaf(banks, node), 32'h2, 32'h0};
      leaf_entry[CONFLICT_NODES + node] = {32'd1, conflict_leaf(banks, node), 32'h2, 32'h0};
    end
    u_l1.image[conflict_line(banks, 0) + SECOND_ROOT] = conflict_node(banks, 0);
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end
    ray_word[0] = {32'h447a_0000, 32'h0, {2{32'h7f80_0000}}, 32'h3f80_0000, {2{32'h42c8_0000}}, 32'hbf80_0000};
    ray_word[1] = {32'h447a_0000, 32'h0, {2{32'h7f80_0000}}, 32'hbf80_0000, {2{32'h42c8_0000}}, 32'h4396_0000};
    ray_leaves[0] = {16'd0, 16'(CONFLICT_NODES)};
    ray_leaves[1] = {16'(CONFLICT_NODES), 16'(CONFLICT_NODES)};
    ray_count = 2;
    entry_count = 2 * CONFLICT_NODES;
    case_name = (banks == 1) ? "one bank" : "two banks";
    entries_ordered = 0;

    // every line of the tree into the cache through the first root
    u_l1.set_latency(20, 40);
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    answers_miss = 1;
    set_root(NODE_BASE + 32'(64 * conflict_line(banks, 0)));
    use_rays(0, 2, 0);
    send_rays(4);
    drain(5000);

    // every slot parked on the second root's miss
    set_root(NODE_BASE + 32'(64 * (conflict_line(banks, 0) + SECOND_ROOT)));
    u_l1.hold = 1;
    misses_start = u_l1.misses;

    // each slice takes the two rays in turn
    ray_list.delete();
    for (int i = 0; i < 2 * SLICES; i++) begin
      ray_list.push_back(i / SLICES);
    end
    ray_cursor = 0;
    start = dispatched;
    rays = SLICES * SLOTS;
    in_flight_limit = rays;
    send_rays(rays);
    wait_sent();
    wait_cycles(100);
    if (in_flight != rays || u_l1.held.size() != 1 || u_l1.misses != misses_start + 1) begin
      fail($sformatf("%s: %0d rays in flight, %0d fills held, %0d misses, expected %0d, 1 and 1", case_name,
                     in_flight, u_l1.held.size(), u_l1.misses - misses_start, rays));
    end
    reg_read32(REG_NODE_VISITS, visits_start);

    // one fill wakes every slot
    conflict_edge.delete();
    conflict_order.delete();
    conflict_lane.delete();
    conflict_log = 1;
    u_l1.hold = 0;
    u_l1.release_held();
    wait_cycles(2);
    fill_edge = u_l1.last_fill_edge;
    drain(30000);
    conflict_log = 0;
    answers_miss = 0;
    ray_list.delete();
    reg_read32(REG_NODE_VISITS, visits_end);

    // Every answer is a hit and no step is dropped, so each ray makes exactly its 13 visits.
    if (visits_end - visits_start != 32'(rays * CONFLICT_NODES)) begin
      fail($sformatf("%s: %0d node visits for %0d rays of %0d nodes", case_name, visits_end - visits_start, rays,
                     CONFLICT_NODES));
    end
    if (u_l1.misses != misses_start + 1) begin
      fail($sformatf("%s: %0d misses after the tree was in the cache", case_name, u_l1.misses - misses_start - 1));
    end
    if (conflict_edge.size() == 0) begin
      fail($sformatf("%s: no leaf request after the fill", case_name));
      return;
    end

    // the slice of each ray, from the lanes of rays taken in turn by an empty unit
    offset = -1;
    for (int first = 0; first < SLICES; first++) begin
      fits = 1;
      foreach (conflict_order[i]) begin
        if (conflict_order[i] < start || conflict_lane[i] != ((first + conflict_order[i] - start) % SLICES) / 2) begin
          fits = 0;
        end
      end
      if (fits) begin
        offset = first;
      end
    end
    if (offset < 0) begin
      fail($sformatf("%s: rays taken by an empty unit did not go to the slices in turn", case_name));
      return;
    end

    // leaf requests and longest pause per slice
    first_edge = conflict_edge[0];
    last_edge = first_edge;
    foreach (count[s]) begin
      count[s] = 0;
      largest_gap[s] = 0;
      previous[s] = first_edge;
    end
    foreach (conflict_edge[i]) begin
      slice = (offset + conflict_order[i] - start) % SLICES;
      gap = int'(conflict_edge[i] - previous[slice]);
      if (gap > largest_gap[slice]) begin
        largest_gap[slice] = gap;
      end
      previous[slice] = conflict_edge[i];
      count[slice]++;
      if (conflict_edge[i] > last_edge) begin
        last_edge = conflict_edge[i];
      end
    end
    first_done = 0;
    foreach (previous[s]) begin
      if (previous[s] < previous[first_done]) begin
        first_done = s;
      end
    end
    foreach (count_at_first[s]) begin
      count_at_first[s] = 0;
    end
    foreach (conflict_edge[i]) begin
      if (conflict_edge[i] <= previous[first_done]) begin
        count_at_first[(offset + conflict_order[i] - start) % SLICES]++;
      end
    end
    span = last_edge - first_edge;
    $display("%s: %0d visits from %0d cycles after the fill, in %0d cycles, %0.3f per cycle", case_name,
             rays * CONFLICT_NODES, first_edge - fill_edge, span, real'(rays * CONFLICT_NODES) / real'(span));
    $display("%s: leaf requests per slice %0d %0d %0d %0d, largest gaps %0d %0d %0d %0d cycles (limit %0d)", case_name,
             count[0], count[1], count[2], count[3], largest_gap[0], largest_gap[1], largest_gap[2], largest_gap[3],
             GRANT_GAP + LEAF_WAIT);
    $display("%s: slice %0d done first, at %0d cycles, the slices then at %0d %0d %0d %0d leaf requests", case_name,
             first_done, previous[first_done] - first_edge, count_at_first[0], count_at_first[1], count_at_first[2],
             count_at_first[3]);

    foreach (count[s]) begin
      if (count[s] != SLOTS * CONFLICT_NODES) begin
        fail($sformatf("%s: slice %0d made %0d leaf requests, expected %0d", case_name, s, count[s],
                       SLOTS * CONFLICT_NODES));
      end
      if (largest_gap[s] > GRANT_GAP + LEAF_WAIT) begin
        fail($sformatf("%s: slice %0d made no leaf request for %0d cycles, more than %0d", case_name, s,
                       largest_gap[s], GRANT_GAP + LEAF_WAIT));
      end
    end

    // A bank grants at most one request per cycle.
    if (span < longint'(rays * CONFLICT_NODES / banks - 1 - LEAF_WAIT)) begin
      fail($sformatf("%s: %0d visits in %0d cycles, more than one grant per bank and cycle", case_name,
                     rays * CONFLICT_NODES, span));
    end
  endtask

  task automatic run_bank_conflicts();
    conflict_phase(1);
    conflict_phase(2);
    check_counters();
  endtask

  // Shared places: every node line of a case sits in one cache place, or in sixteen, and the L1
  // answers each miss after a fixed delay. Each phase starts from a core reset, the rays go in
  // back to back, every answer is a miss, and then nothing more comes in. A woken ray that loses
  // its line to the next fill of its place before it reads it again misses and parks again, and
  // with a fixed latency the same order of fills can repeat for ever. Each ray must therefore
  // complete within 1,000 cycles plus 10 per node visit of the reference traversal, counted from
  // the last acceptance. That is about twice the slowest phase of each case, with either bank
  // function, while rays caught in the loop make no leaf request for thousands of cycles.
  localparam int PLACE_LATENCIES [4] = '{2, 6, 12, 16};
  localparam int PLACE_BOUND_BASE = 1000;
  localparam int PLACE_BOUND_VISIT = 10;

  task automatic place_phase(input int latency);
    longint start;
    int misses_start;
    int resent_start;
    int leaves_start;
    int visits;
    int bound;
    core_reset(CORE_RESET_CYCLES, 0);
    set_root(root_address);
    u_l1.set_latency(latency, latency);
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    answers_miss = 1;
    intake_percent = 100;
    in_flight_limit = SLICES * SLOTS;
    use_rays(0, ray_count, 0);
    visits = 0;
    for (int ray = 0; ray < ray_count; ray++) begin
      visits += int'(ray_visits[ray]);
    end
    bound = PLACE_BOUND_BASE + PLACE_BOUND_VISIT * visits;
    misses_start = u_l1.misses;
    resent_start = u_l1.resent;
    leaves_start = leaf_requests;
    send_rays(ray_count);
    wait_sent();
    start = last_accept_edge;
    while (in_flight > 0 && cycle < start + bound) begin
      wait_cycles(1);
    end

    if (in_flight > 0) begin
      fail($sformatf("case %s, L1 at %0d cycles: %0d of %0d rays not completed %0d cycles after the last was taken, %0d misses (%0d resent), the last leaf request %0d cycles after it",
                     case_name, latency, in_flight, ray_count, bound, u_l1.misses - misses_start,
                     u_l1.resent - resent_start, last_leaf_transfer - start));
    end else begin
      $display("case %s, L1 at %0d cycles: %0d rays (%0d visits) completed %0d cycles after the last was taken, %0d leaf requests, %0d misses (%0d resent)",
               case_name, latency, ray_count, visits, last_done_edge + 1 - start, leaf_requests - leaves_start,
               u_l1.misses - misses_start, u_l1.resent - resent_start);
      drain(1000);
      check_counters();
    end
    answers_miss = 0;
  endtask

  task automatic run_shared_places(input string name);
    load_case(name);
    foreach (PLACE_LATENCIES[i]) begin
      place_phase(PLACE_LATENCIES[i]);
    end
  endtask

  // Held place: lines A, B and C of the held_place case share one place under the root. Ray 0
  // needs B, and after it rays for A and C come in turn, one in HELD_ONE_IN cycles on average.
  // The L1 answers the root, A and C after a fixed latency, but B only one cycle after the next
  // fill of A or C, and at most HELD_LIMIT cycles after B's miss. A fill of B that only ever
  // lands in the hold of A or C would keep ray B parked for as long as their rays come.
  //
  // Each miss of B is answered within HELD_LIMIT cycles plus one per fill queued ahead, and a
  // refused fill's miss goes north again a few cycles later, so one round of miss, fill and
  // resent miss fits in 400 cycles, the L1's limit. Ray B is turned away at most for the hold
  // that it meets first and for the other lines of its place that were turned away before it
  // (A and C), and is then stored by its next fill. With one round for the root and one for
  // B's first fill that makes five rounds, so ray B must complete within HELD_BOUND cycles of
  // its transfer. Rays for A and C go on coming until HELD_FLOW, past the bound, since the
  // holds end once they stop. Then every ray must complete.
  localparam int HELD_LIMIT = 370;
  localparam int HELD_BOUND = 5 * 400;
  localparam int HELD_FLOW = HELD_BOUND + 200;
  localparam int HELD_PHASES = 3;
  localparam int HELD_ONE_IN [HELD_PHASES] = '{8, 32, 32};
  localparam int HELD_LATENCY [HELD_PHASES] = '{20, 6, 40};

  // lines of A, B and C from the node base, as in the case
  localparam logic [LINE_W-1:0] HELD_LINE_A = 'h100;
  localparam logic [LINE_W-1:0] HELD_LINE_B = 'h200;
  localparam logic [LINE_W-1:0] HELD_LINE_C = 'h300;

  task automatic held_phase(input int one_in, input int latency);
    logic [LINE_W-1:0] base;
    longint start;
    longint finished;
    longint late;
    int held_id;
    int misses_start;
    int resent_start;
    int fills_start;
    int completions_start;
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      reg_reset(REG_RESET_CYCLES);
    join
    set_root(root_address);
    base = LINE_W'(NODE_BASE >> 6);

    // The L1 model counts its latency from the edge after the miss transfer.
    u_l1.set_latency(latency - 1, latency - 1);
    u_l1.set_follow(base + HELD_LINE_B, HELD_LIMIT);
    u_l1.lead_line[int'(base + HELD_LINE_A)] = 1;
    u_l1.lead_line[int'(base + HELD_LINE_C)] = 1;
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    answers_miss = 1;
    in_flight_limit = SLICES * SLOTS;
    misses_start = u_l1.misses;
    resent_start = u_l1.resent;
    fills_start = u_l1.follow_fills;
    completions_start = completions;

    // ray B first, then A and C in turn
    intake_percent = 100;
    send_one(0, 1);
    wait_sent();
    start = last_accept_edge;
    held_id = -1;
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && ray_of[id] == 0) begin
        held_id = id;
      end
    end
    if (held_id < 0) begin
      fail("held place: ray B not in flight after its transfer");
      finish_run();
    end
    ray_list.delete();
    for (int ray = 1; ray < ray_count; ray++) begin
      ray_list.push_back(ray);
    end
    ray_cursor = 0;
    intake_one_in = one_in;
    send_rays(1 << 30);

    finished = 0;
    while (cycle < start + HELD_FLOW) begin
      wait_cycles(1);
      if (finished == 0 && !busy[held_id]) begin
        finished = cycle;
      end
    end
    rays_left = 0;
    if (last_accept_edge < start + HELD_BOUND) begin
      fail($sformatf("held place: the last ray was taken %0d cycles after ray B, before the bound of %0d",
                     last_accept_edge - start, HELD_BOUND));
    end
    if (finished == 0 || finished > start + HELD_BOUND) begin
      fail($sformatf("held place, rays one in %0d, L1 at %0d cycles: ray B not completed within %0d cycles of its transfer while rays for A and C kept coming, B filled %0d times, %0d misses (%0d resent)",
                     one_in, latency, HELD_BOUND, u_l1.follow_fills - fills_start, u_l1.misses - misses_start,
                     u_l1.resent - resent_start));
    end
    late = 0;
    fork
      drain(HELD_BOUND);
      begin
        while (finished == 0 && busy[held_id]) begin
          wait_cycles(1);
        end
        late = finished == 0 ? cycle : 0;
      end
    join
    if (late != 0) begin
      $display("held place: ray B completed %0d cycles after the rays stopped", late - (start + HELD_FLOW));
    end
    $display("held place, rays one in %0d, L1 at %0d cycles: ray B completed %0d cycles after its transfer (bound %0d), B filled %0d times, %0d rays completed, %0d misses (%0d resent)",
             one_in, latency, (finished != 0 ? finished : late) - start, HELD_BOUND, u_l1.follow_fills - fills_start,
             completions - completions_start, u_l1.misses - misses_start, u_l1.resent - resent_start);
    check_counters();
    intake_one_in = 0;
    answers_miss = 0;
    u_l1.stop_follow();
    ray_list.delete();
  endtask

  // Stale waiting line: as in the held phase, B's first fill lands in a hold of A or C and B
  // waits. Its resent miss is then held at the L1 and an invalidate makes B's entry stale. A stale
  // line is never stored, so it must keep no line of its place waiting: rays for A and C go on
  // coming for STALE_FLOW cycles and every one of them must complete before STALE_HOLD, while
  // B's fill is still held. Then B's fill is let go and ray B must complete as well.
  localparam int STALE_FLOW = 600;
  localparam int STALE_HOLD = 1000;

  task automatic stale_phase();
    logic [LINE_W-1:0] line_b;
    longint waited;
    longint start;
    int held_id;
    int misses_start;
    int resent_start;
    int fills_start;
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      reg_reset(REG_RESET_CYCLES);
    join
    set_root(root_address);
    line_b = LINE_W'(NODE_BASE >> 6) + HELD_LINE_B;
    u_l1.set_latency(19, 19);
    u_l1.set_follow(line_b, HELD_LIMIT);
    u_l1.lead_line[int'(LINE_W'(NODE_BASE >> 6) + HELD_LINE_A)] = 1;
    u_l1.lead_line[int'(LINE_W'(NODE_BASE >> 6) + HELD_LINE_C)] = 1;
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    answers_miss = 1;
    in_flight_limit = SLICES * SLOTS;
    intake_percent = 100;
    fills_start = u_l1.follow_fills;
    send_one(0, 1);
    wait_sent();
    held_id = -1;
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && ray_of[id] == 0) begin
        held_id = id;
      end
    end
    ray_list.delete();
    for (int ray = 1; ray < ray_count; ray++) begin
      ray_list.push_back(ray);
    end
    ray_cursor = 0;
    intake_one_in = 8;
    send_rays(1 << 30);

    // hold B's miss once its first fill has gone
    waited = 0;
    while (u_l1.follow_fills == fills_start && waited < 2 * HELD_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    u_l1.hold_line[int'(line_b)] = 1;
    while (u_l1.held.size() == 0 && waited < 4 * HELD_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (held_id < 0 || u_l1.held.size() == 0) begin
      fail("stale waiting line: B's first fill was not turned away");
      rays_left = 0;
      u_l1.hold_line.delete();
      u_l1.release_held();
    end else begin
      reg_write32(REG_CONTROL, 32'h1);
      start = cycle;
      misses_start = u_l1.misses;
      resent_start = u_l1.resent;
      while (cycle < start + STALE_FLOW) begin
        wait_cycles(1);
      end
      rays_left = 0;
      while (in_flight > 1 && cycle < start + STALE_HOLD) begin
        wait_cycles(1);
      end
      if (in_flight > 1 || !busy[held_id]) begin
        fail($sformatf("stale waiting line: %0d rays for A and C not completed %0d cycles after the invalidate while B's fill was held, %0d misses (%0d resent)",
                       in_flight - int'(busy[held_id]), STALE_HOLD, u_l1.misses - misses_start, u_l1.resent - resent_start));
      end else begin
        $display("stale waiting line: rays for A and C completed %0d cycles after the invalidate while B's fill was held, %0d misses (%0d resent)",
                 last_done_edge + 1 - start, u_l1.misses - misses_start, u_l1.resent - resent_start);
      end
      u_l1.hold_line.delete();
      u_l1.release_held();
    end
    drain(HELD_BOUND);
    check_counters();
    intake_one_in = 0;
    answers_miss = 0;
    u_l1.stop_follow();
    ray_list.delete();
  endtask

  // Churn: the 16 nodes of the one_place case share one place. Rays of the case come in random
  // order, one in CHURN_ONE_IN cycles on average with at most CHURN_RAYS in flight, and the L1
  // answers every miss after 1 to CHURN_LATENCY cycles. Many lines of the place then wait at once,
  // and their miss entries are freed and taken again while others still wait. An entry reused
  // with an old age can leave two waiting lines each giving way to the other, and their rays
  // never complete. Every ray must complete within CHURN_BOUND cycles of its transfer, over
  // twice the slowest ray seen (1,830 cycles with seed 1).
  localparam int CHURN_FLOW = 2000;
  localparam int CHURN_ONE_IN = 4;
  localparam int CHURN_RAYS = 16;
  localparam int CHURN_LATENCY = 60;
  localparam int CHURN_BOUND = 5000;

  task automatic churn_phase();
    longint since [RAY_IDS];
    longint slowest;
    longint start;
    int misses_start;
    int resent_start;
    int completions_start;
    bit reported;
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      reg_reset(REG_RESET_CYCLES);
    join
    set_root(root_address);
    u_l1.set_latency(1, CHURN_LATENCY);
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    answers_miss = 0;
    in_flight_limit = CHURN_RAYS;
    misses_start = u_l1.misses;
    resent_start = u_l1.resent;
    completions_start = completions;
    foreach (since[id]) begin
      since[id] = 0;
    end

    // rays in random order for the flow, each watched from its transfer
    ray_list.delete();
    use_rays(0, ray_count, 1);
    intake_one_in = CHURN_ONE_IN;
    send_rays(1 << 30);
    start = cycle;
    slowest = 0;
    reported = 0;
    while (cycle < start + CHURN_FLOW || in_flight > 0) begin
      wait_cycles(1);
      if (cycle >= start + CHURN_FLOW) begin
        rays_left = 0;
      end
      for (int id = 0; id < RAY_IDS; id++) begin
        if (!busy[id]) begin
          since[id] = 0;
        end else if (since[id] == 0) begin
          since[id] = cycle;
        end else if (cycle - since[id] > slowest) begin
          slowest = cycle - since[id];
        end
      end
      if (slowest > CHURN_BOUND) begin
        fail($sformatf("churn on one place, L1 at 1 to %0d cycles: a ray not completed within %0d cycles of its transfer, %0d in flight, %0d misses (%0d resent)",
                       CHURN_LATENCY, CHURN_BOUND, in_flight, u_l1.misses - misses_start, u_l1.resent - resent_start));
        reported = 1;
        break;
      end
    end
    rays_left = 0;
    if (!reported) begin
      $display("churn on one place, L1 at 1 to %0d cycles: %0d rays completed, the slowest in %0d cycles (bound %0d), %0d misses (%0d resent)",
               CHURN_LATENCY, completions - completions_start, slowest, CHURN_BOUND, u_l1.misses - misses_start,
               u_l1.resent - resent_start);
      drain(CHURN_BOUND);
      check_counters();
    end
    intake_one_in = 0;
    in_flight_limit = SLICES * SLOTS;
    ray_list.delete();
  endtask

  // Waiting order: a root over three inner nodes, each over four empty nodes. Lines P0 to P7,
  // below the first two inner nodes, share place 0x03, and lines Q0 to Q3, below the third,
  // share place 0x01. The root and inner nodes have places of their own in bank 3, P0 to P7 sit
  // in bank 3 and Q0 to Q3 in bank 1 with either bank function. Each phase starts from a core
  // reset and a warm-up ray through two inner nodes. The unit as built then hands bank 3's misses
  // entries 4, 3, 5, 6 and 7 in that order while none is freed, bank 1's first miss takes entry 1,
  // and a freed entry goes out again before any higher one. The L1 holds every fill of the
  // twelve lines until the phase lets it go, so the bench chooses which fill meets a hold and in
  // which order lines are turned away. A line counts as turned away when its miss comes again
  // within ORDER_TURN cycles of the release, and as stored when its ray completes within
  // ORDER_DONE.
  localparam int ORDER_ROOT = 'h013;
  localparam int ORDER_INNER = 'h023;
  localparam int ORDER_LINES = 12;
  localparam int ORDER_LATENCY = 10;
  localparam int ORDER_TURN = 60;
  localparam int ORDER_DONE = 200;

  function automatic int order_index(int line);
    return (line < 8) ? 'h100 * (line + 1) + 'h03 : 'h100 * (line - 7) + 'h01;
  endfunction

  function automatic int order_origin(int line);
    return 64 * (line / 4) + 16 * (line % 4);
  endfunction

  function automatic logic [LINE_W-1:0] order_line(int line);
    return LINE_W'(NODE_BASE >> 6) + LINE_W'(order_index(line));
  endfunction

  function automatic string order_name(int line);
    return (line < 8) ? $sformatf("P%0d", line) : $sformatf("Q%0d", line - 8);
  endfunction

  function automatic bit ray_busy(int ray);
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && ray_of[id] == ray) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Ray n ends at line n (P0 to P7, then Q0 to Q3), and rays 12 to 14 pass between the children
  // of an inner node.
  task automatic order_tree();
    logic [NODE_W-1:0] word;
    for (int i = 0; i < NODE_LINES; i++) begin
      u_l1.image[i] = '0;
    end
    for (int i = 0; i < MAX_RAYS; i++) begin
      ray_word[i] = '0;
      ray_leaves[i] = '0;
    end

    word = x_node(0);
    for (int inner = 0; inner < 3; inner++) begin
      word = x_child(word, inner, CHILD_INTERIOR, 64 * inner, 64 * inner + 62,
                     NODE_BASE + 32'(64 * (ORDER_INNER + 16 * inner)));
    end
    u_l1.image[ORDER_ROOT] = word;
    for (int inner = 0; inner < 3; inner++) begin
      word = x_node(64 * inner);
      for (int k = 0; k < 4; k++) begin
        word = x_child(word, k, CHILD_INTERIOR, 16 * k, 16 * k + 14, NODE_BASE + 32'(64 * order_index(4 * inner + k)));
      end
      u_l1.image[ORDER_INNER + 16 * inner] = word;
      ray_word[ORDER_LINES + inner] = x_ray(4 * (64 * inner + 15) + 1, 2);
    end
    for (int line = 0; line < ORDER_LINES; line++) begin
      u_l1.image[order_index(line)] = x_node(order_origin(line));
      ray_word[line] = x_ray(4 * order_origin(line) + 2, 4);
    end
    ray_count = ORDER_LINES + 3;
    entry_count = 0;
    entries_ordered = 0;
    root_address = NODE_BASE + 32'(64 * ORDER_ROOT);
    case_name = "waiting order";
  endtask

  task automatic order_start(input int second_inner);
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      reg_reset(REG_RESET_CYCLES);
    join
    order_tree();
    set_root(root_address);
    u_l1.set_latency(ORDER_LATENCY, ORDER_LATENCY);
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    answers_miss = 0;
    intake_percent = 100;
    intake_one_in = 0;
    in_flight_limit = SLICES * SLOTS;
    send_one(ORDER_LINES, 1);
    drain(1000);
    send_one(ORDER_LINES + second_inner, 1);
    drain(1000);
    for (int line = 0; line < ORDER_LINES; line++) begin
      u_l1.hold_line[int'(order_line(line))] = 1;
    end
  endtask

  // one ray to a line, and its miss
  task automatic order_send(input int line);
    longint since;
    since = cycle;
    send_one(line, 1);
    wait_sent();
    while (u_l1.miss_after(order_line(line), since) == 0 && cycle < since + ORDER_DONE) begin
      wait_cycles(1);
    end
    if (u_l1.miss_after(order_line(line), since) == 0) begin
      fail($sformatf("waiting order: no miss for %s within %0d cycles of its ray", order_name(line), ORDER_DONE));
    end
  endtask

  task automatic order_release(input int line);
    if (!u_l1.release_line(order_line(line))) begin
      fail($sformatf("waiting order: no fill of %s held at the L1", order_name(line)));
    end
  endtask

  task automatic order_turned(input int line, input longint since, input string reason);
    while (u_l1.miss_after(order_line(line), since) == 0 && cycle < since + ORDER_TURN) begin
      wait_cycles(1);
    end
    if (u_l1.miss_after(order_line(line), since) == 0) begin
      fail($sformatf("waiting order: the fill of %s was not turned away, although %s", order_name(line), reason));
    end
  endtask

  task automatic order_stored(input int line, input longint since, input string reason);
    while (ray_busy(line) && cycle < since + ORDER_DONE) begin
      wait_cycles(1);
    end
    if (ray_busy(line)) begin
      fail($sformatf("waiting order: the ray to %s not completed %0d cycles after its fill, although %s",
                     order_name(line), ORDER_DONE, reason));
    end
  endtask

  // The held fills go one by one, so that the L1 checks each one against its latency limit.
  task automatic order_end(input string name, input longint start);
    u_l1.hold_line.delete();
    for (int line = 0; line < ORDER_LINES; line++) begin
      void'(u_l1.release_line(order_line(line)));
    end
    drain(2000);
    $display("waiting order, %s: %0d cycles from the warm-up to the last completion", name, last_done_edge + 1 - start);
    check_counters();
  endtask

  // A line turned away twice keeps its place. P2 is stored and P3 meets its hold, then P0 (entry
  // 4) and P1 (entry 3) wait behind P3 in that order. P0's next fill meets P3 ahead of it and is
  // turned away again. Once P3 is stored and its hold has ended, P1 must still give way to P0.
  task automatic order_again_phase();
    longint start;
    longint since;
    order_start(1);
    start = cycle;
    for (int line = 0; line < 4; line++) begin
      order_send(line);
    end

    since = cycle;
    order_release(2);
    order_release(3);
    order_turned(3, since, "P2 was stored a cycle before");
    order_stored(2, since, "its place was free");
    since = cycle;
    order_release(0);
    order_turned(0, since, "P3 waits");
    since = cycle;
    order_release(1);
    order_turned(1, since, "P3 and P0 wait");
    since = cycle;
    order_release(0);
    order_turned(0, since, "P3 waits ahead of it");
    since = cycle;
    order_release(3);
    order_stored(3, since, "it waits first and the hold of P2 has ended");

    since = cycle;
    order_release(1);
    order_turned(1, since, "P0 was turned away first and still waits");
    since = cycle;
    order_release(0);
    order_stored(0, since, "it waits first");
    since = cycle;
    order_release(1);
    order_stored(1, since, "every line ahead of it is stored");
    order_end("a line turned away twice", start);
  endtask

  // An entry used again starts at the back. P1 (entry 3) meets the hold of P0, and Q0 (entry 1)
  // meets the hold of Q1 while P1 waits. P1 is stored and its entry freed, and after one more miss
  // in bank 1 (Q2, whose fill stays held) Q3 takes entry 3. Q3 is turned away behind Q0, and Q0,
  // first in the order of its place, must be stored by its next fill.
  task automatic order_reuse_phase();
    longint start;
    longint since;
    order_start(2);
    start = cycle;
    order_send(0);
    order_send(1);
    since = cycle;
    order_release(0);
    order_release(1);
    order_turned(1, since, "P0 was stored a cycle before");
    order_stored(0, since, "its place was free");

    order_send(8);
    order_send(9);
    since = cycle;
    order_release(9);
    order_release(8);
    order_turned(8, since, "Q1 was stored a cycle before");
    order_stored(9, since, "its place was free");
    since = cycle;
    order_release(1);
    order_stored(1, since, "it waits first and the hold of P0 has ended");

    order_send(10);
    order_send(11);
    since = cycle;
    order_release(11);
    order_turned(11, since, "Q0 waits");
    since = cycle;
    order_release(8);
    order_stored(8, since, "it waits first and the hold of Q1 has ended");
    order_end("an entry used again", start);
  endtask

  // Stale waiting line in the last entry. Five misses hold entries 3 to 7, and P4, in entry 7,
  // meets the hold of P2 and waits. P2's entry is freed, an INVALIDATE makes every busy entry
  // stale, and P0's stale fill sends its ray back for a new miss, which takes P2's old entry 5.
  // That fill must be stored while P4's fill is still held.
  task automatic order_stale_phase();
    longint start;
    longint since;
    order_start(1);
    start = cycle;
    for (int line = 0; line < 5; line++) begin
      order_send(line);
    end

    since = cycle;
    order_release(2);
    order_release(4);
    order_turned(4, since, "P2 was stored a cycle before");
    order_stored(2, since, "its place was free");
    reg_write32(REG_CONTROL, 32'h1);
    u_l1.hold_line.delete(int'(order_line(0)));
    since = cycle;
    order_release(0);
    order_stored(0, since, "the line that waits in its place is stale");
    order_end("a stale waiting line", start);
  endtask

  task automatic run_held_place();
    load_case("held_place");
    for (int phase = 0; phase < HELD_PHASES; phase++) begin
      held_phase(HELD_ONE_IN[phase], HELD_LATENCY[phase]);
    end
    stale_phase();
    load_case("one_place");
    churn_phase();
    order_again_phase();
    order_reuse_phase();
    order_stale_phase();
  endtask

  // Dropped reread: the dropped_reread case has four pairs of lines A and B, pair k in place
  // 0x04 + k, so its lines lie in bank k before the late change and in bank k XOR 1 after it.
  // Each slice is set up once with 256 fillers. The answers of the 192 in the other three slices
  // are withheld, so they keep every slot there, and every later ray goes to the slice under
  // test. For pair k the bench first sends four copies of ray Qk, which reads Ak, and the L1
  // holds the fill of their miss, so they stay parked on Ak's entry and take no turn at the
  // slice's scheduler. Ray Rk then misses Bk. The held fill of Ak goes out a cycle after the first
  // fill of Bk and meets Bk's hold, and from then on Ak is missed and filled again every few
  // cycles until that hold ends. At each fill of Bk the bench also offers a burst of rays that
  // miss the root box, one per edge, and their intake writes take the slice's ray-record port
  // when Rk's reread of Bk comes back. The slice drops that answer and Rk asks again. If Bk's
  // hold ended with the dropped answer, the next fill of Ak is stored over Bk and Rk misses Bk
  // again. R0 to R3 go one after the other, so that the run drops rereads in all sixteen pairs
  // of slice and bank.
  //
  // Rk's miss of Bk follows its visits of the root and of B's group node (a miss for R0 only),
  // within 100 cycles of its transfer. Bk's first fill finds its place empty, because the fill of
  // Ak is still held, so Bk is stored by that fill, at most 13 cycles after the miss. Nothing
  // evicts Bk before Rk has read it, so Bk is filled DROPPED_FILLS times, and Ak at least twice
  // while Rk waits. The stored fill wakes Rk, which must read Bk at the next request that its
  // slice takes. A burst holds the port for at most 16 edges, and a dropped answer is asked for
  // again within one 26-cycle loop, so Rk reads Bk within 60 cycles of the fill. Its leaf request,
  // the triangle unit's 4 cycles and the update to the completion add 60 more, which makes 233
  // cycles. Ray Rk must complete within DROPPED_BOUND cycles of its transfer while bursts stay
  // armed. Once Rk has read Bk nothing asks for Bk again, so the bursts end with its completion,
  // or at DROPPED_FLOW when it is late. After the four pairs the withheld answers go out and
  // every ray must complete.
  localparam int DROPPED_SETTLE = 1500;
  localparam int DROPPED_BOUND = 700;
  localparam int DROPPED_FLOW = DROPPED_BOUND + 200;
  localparam int DROPPED_FILLS = 1;
  localparam int DROPPED_READERS = 4;
  localparam int DROPPED_PARK = 40;
  localparam int DROPPED_REST = 200;
  localparam int DROPPED_LATENCY = 5;
  localparam int DROPPED_PAIRS = 4;
  localparam int DROPPED_VARIANTS = 4;
  localparam int DROPPED_BURST [DROPPED_VARIANTS] = '{12, 16, 12, 16};
  localparam int DROPPED_DELAY [DROPPED_VARIANTS] = '{4, 5, 1, 1};
  localparam int DROPPED_LATENCY_A [DROPPED_VARIANTS] = '{2, 1, 1, 2};
  localparam int DROPPED_LATENCY_B [DROPPED_VARIANTS] = '{8, 13, 3, 8};

  // timing variant by slice (row) and pair (column), each variant once in every row and column
  localparam int DROPPED_VARIANT [SLICES][DROPPED_PAIRS] = '{'{1, 0, 2, 3}, '{3, 2, 0, 1}, '{2, 3, 1, 0}, '{0, 1, 3, 2}};

  // rays and lines of the case
  localparam int DROPPED_RAY_Q = 0;
  localparam int DROPPED_RAY_FILLER = 4;
  localparam int DROPPED_RAY_R = 5;
  localparam int DROPPED_RAY_BURST = 9;
  localparam logic [LINE_W-1:0] DROPPED_LINE_A = 'h30004;
  localparam logic [LINE_W-1:0] DROPPED_LINE_B = 'h31004;

  int dropped_first;
  int dropped_withheld;

  // 256 fillers, and the answers of every slice but one withheld
  task automatic dropped_setup(input int slice);
    longint start;
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      reg_reset(REG_RESET_CYCLES);
    join
    set_root(root_address);

    // The L1 model counts its latency from the edge after the miss transfer.
    u_l1.set_latency(DROPPED_LATENCY - 1, DROPPED_LATENCY - 1);
    u_l1.line_latency.delete();
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    answers_miss = 1;
    intake_percent = 100;
    intake_one_in = 0;
    ray_random = 0;
    in_flight_limit = SLICES * SLOTS;

    // Intake deals rays to the slices in turn from slice 0 after a core reset, so ray n of
    // the setup goes to slice n mod 4.
    dropped_first = dispatched;
    start = cycle;
    send_one(DROPPED_RAY_FILLER, SLICES * SLOTS);
    while (cycle < start + DROPPED_SETTLE) begin
      wait_cycles(1);
      for (int id = 0; id < RAY_IDS; id++) begin
        if (busy[id] && order_of[id] - dropped_first < SLICES * SLOTS && (order_of[id] - dropped_first) % SLICES != slice) begin
          u_triangle.hold_id[id] = 1;
        end
      end
    end
    dropped_withheld = u_triangle.hold_id.size();
    if (dropped_withheld != (SLICES - 1) * SLOTS || in_flight != dropped_withheld) begin
      fail($sformatf("dropped reread, slice %0d: %0d cycles after the first ray, %0d rays in flight and %0d withheld, expected the %0d fillers of the other slices",
                     slice, DROPPED_SETTLE, in_flight, dropped_withheld, (SLICES - 1) * SLOTS));
    end
  endtask

  // ray Rk on line Bk, with a burst at each fill of Bk while the slice has room for it
  task automatic dropped_pair(input int slice, input int pair);
    int variant;
    int burst;
    int delay;
    logic [LINE_W-1:0] line_a;
    logic [LINE_W-1:0] line_b;
    longint start;
    longint finished;
    longint burst_at;
    longint since;
    longint first_miss;
    int r_order;
    int r_id;
    int fills_a;
    int fills_b;
    int bursts;
    int misses_start;
    int resent_start;
    int completions_start;
    string name;
    variant = DROPPED_VARIANT[slice][pair];
    burst = DROPPED_BURST[variant];

    // Intake writes reach slices 0 and 1 a cycle sooner than slices 2 and 3, so their bursts
    // start a cycle later to take the port at the same edges around the reread.
    delay = DROPPED_DELAY[variant] + (slice < 2 ? 1 : 0);
    line_a = DROPPED_LINE_A + LINE_W'(pair);
    line_b = DROPPED_LINE_B + LINE_W'(pair);
    name = $sformatf("dropped reread, slice %0d, pair %0d (place 0x%02h), bursts of %0d rays %0d cycles after each fill of B, A at %0d and B at %0d cycles",
                     slice, pair, line_b[7:0], burst, delay, DROPPED_LATENCY_A[variant], DROPPED_LATENCY_B[variant]);
    misses_start = u_l1.misses;
    resent_start = u_l1.resent;
    completions_start = completions;

    // A and B on their own latencies
    u_l1.set_line_latency(line_a, DROPPED_LATENCY_A[variant] - 1);
    u_l1.set_line_latency(line_b, DROPPED_LATENCY_B[variant] - 1);

    // readers of A, parked on its miss while the L1 holds the fill
    u_l1.hold_line[int'(line_a)] = 1;
    since = cycle;
    send_one(DROPPED_RAY_Q + pair, DROPPED_READERS);
    wait_sent();
    while (u_l1.miss_after(line_a, since) == 0 && cycle < since + DROPPED_BOUND) begin
      wait_cycles(1);
    end
    if (u_l1.miss_after(line_a, since) == 0) begin
      fail($sformatf("%s: no miss of A within %0d cycles of its readers", name, DROPPED_BOUND));
    end
    wait_cycles(DROPPED_PARK);

    // ray R
    r_order = dispatched;
    send_one(DROPPED_RAY_R + pair, 1);
    wait_sent();
    start = last_accept_edge;
    r_id = -1;
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && order_of[id] == r_order) begin
        r_id = id;
      end
    end
    if (r_id < 0) begin
      fail($sformatf("%s: ray R not in flight after its transfer", name));
      finish_run();
    end

    finished = 0;
    burst_at = -1;
    fills_a = 0;
    fills_b = 0;
    bursts = 0;
    first_miss = 0;
    while (finished == 0 && cycle < start + DROPPED_FLOW) begin
      wait_cycles(1);
      if (first_miss == 0) begin
        first_miss = u_l1.miss_after(line_b, start);
      end
      if (fill_valid && fill_line == line_a) begin
        fills_a++;
      end
      if (fill_valid && fill_line == line_b) begin
        fills_b++;
        if (fills_b == 1) begin
          u_l1.hold_line.delete(int'(line_a));
          if (!u_l1.release_line(line_a)) begin
            fail($sformatf("%s: no fill of A held at the L1 at the first fill of B", name));
          end
        end
        if (SLOTS - (in_flight - dropped_withheld) >= burst) begin
          burst_at = cycle + delay;
        end
      end
      if (cycle == burst_at) begin
        send_one(DROPPED_RAY_BURST, burst);
        bursts++;
      end
      if (!busy[r_id]) begin
        finished = cycle;
      end
    end
    rays_left = 0;
    if (bursts == 0) begin
      fail($sformatf("%s: no burst came at a fill of B", name));
    end
    if (fills_a < 2) begin
      fail($sformatf("%s: A filled %0d times while ray R waited, so its fill never met the hold of B", name, fills_a));
    end
    if (finished == 0 || finished > start + DROPPED_BOUND) begin
      fail($sformatf("%s: ray R not completed within %0d cycles of its transfer, B filled %0d times, %0d bursts, %0d rays completed, %0d misses (%0d resent)",
                     name, DROPPED_BOUND, fills_b, bursts, completions - completions_start, u_l1.misses - misses_start,
                     u_l1.resent - resent_start));
    end else if (fills_b > DROPPED_FILLS) begin
      fail($sformatf("%s: B filled %0d times before ray R completed, more than %0d", name, fills_b, DROPPED_FILLS));
    end

    // fill of A still held when B never came
    if (u_l1.hold_line.exists(int'(line_a))) begin
      u_l1.hold_line.delete(int'(line_a));
      void'(u_l1.release_line(line_a));
    end

    // a late ray without bursts
    while (busy[r_id] && cycle < start + 2 * DROPPED_FLOW) begin
      wait_cycles(1);
    end
    if (finished == 0 && !busy[r_id]) begin
      $display("%s: ray R completed %0d cycles after the bursts stopped", name, cycle - (start + DROPPED_FLOW));
    end else if (finished == 0) begin
      fail($sformatf("%s: ray R not completed %0d cycles after the bursts stopped", name, DROPPED_FLOW));
    end
    if (lane_of[r_id] != slice / 2) begin
      fail($sformatf("%s: ray R sent its leaf request on lane %0d, not on the lane of slice %0d", name, lane_of[r_id], slice));
    end
    $display("%s: ray R completed %0d cycles after its transfer (bound %0d), its first miss of B at %0d, A filled %0d times, B %0d times, %0d bursts, %0d rays completed, %0d misses (%0d resent)",
             name, (finished != 0 ? finished : cycle) - start, DROPPED_BOUND, first_miss != 0 ? first_miss - start : -1, fills_a, fills_b, bursts,
             completions - completions_start, u_l1.misses - misses_start, u_l1.resent - resent_start);
    wait_cycles(DROPPED_REST);
  endtask

  task automatic run_dropped_reread();
    load_case("dropped_reread");
    for (int slice = 0; slice < SLICES; slice++) begin
      dropped_setup(slice);
      for (int pair = 0; pair < DROPPED_PAIRS; pair++) begin
        dropped_pair(slice, pair);
      end

      // withheld answers out, then every ray
      u_triangle.release_all();
      drain(DROPPED_FLOW);
      check_counters();
      u_l1.line_latency.delete();
      answers_miss = 0;
      ray_list.delete();
    end
  endtask

  // Bank reserve: the three grids of a bank_reserve case fill banks 0 to 2, and N1 and N2, read
  // by ray R alone, sit alone in bank 3. Grid rays are offered at every edge, so their misses take
  // the entries of banks 0 to 2 as fast as fills free them. R comes among them RESERVE_START
  // cycles into the phase. Its miss of N1 takes bank 3's reserve, and its miss of N2 is then
  // answered retry until a spare entry refills that reserve. A refill that serves the lower banks
  // first keeps R parked for as long as the grid rays come.
  //
  // Under this load R sends its miss of N1 within 400 cycles of its transfer. A round of miss,
  // fill, wake and the woken ray's next request takes at most the L1's 100 cycles, 8 for the
  // misses queued ahead and about 200 for the wake and the reread in a crowded slice, so 300
  // cycles. Bank 3 lacks its reserve from R's miss of N1 on and, with spare entries dealt in
  // turn, gets one at the latest at the fourth dealt after that. Grid misses take a spare entry
  // every dozen cycles or so, which adds about 50 cycles before R's request for N2 takes the
  // reserve. N2's round, the leaf request, the triangle unit's 4 cycles and the completion add
  // one more round, which makes about 1,050 cycles. R must complete within RESERVE_BOUND cycles
  // of its transfer, a quarter more for queueing that this leaves out. The grid rays go on until
  // RESERVE_FLOW, then every ray must complete.
  localparam int RESERVE_START = 3000;
  localparam int RESERVE_BOUND = 1300;
  localparam int RESERVE_FLOW = RESERVE_BOUND + 300;
  localparam int RESERVE_DRAIN = 8000;
  localparam int RESERVE_PHASES = 3;

  // case and L1 latency of each phase
  localparam string RESERVE_CASE [RESERVE_PHASES] = '{"sixteen_places", "eight_places", "thirty_two_places"};
  localparam int RESERVE_LATENCY_MIN [RESERVE_PHASES] = '{60, 40, 20};
  localparam int RESERVE_LATENCY_MAX [RESERVE_PHASES] = '{60, 40, 100};
  localparam logic [LINE_W-1:0] RESERVE_LINE_N1 = 'h30003;
  localparam logic [LINE_W-1:0] RESERVE_LINE_N2 = 'h30013;

  task automatic reserve_phase(input int phase);
    string name;
    longint start;
    longint finished;
    longint late;
    longint miss_n1;
    longint miss_n2;
    int waited;
    int r_ray;
    int r_id;
    int misses_start;
    int completions_start;
    int completions_flow;
    int misses_flow;
    load_case({"bank_reserve/", RESERVE_CASE[phase]});
    name = $sformatf("bank reserve, %s, L1 at %0d to %0d cycles", RESERVE_CASE[phase], RESERVE_LATENCY_MIN[phase],
                     RESERVE_LATENCY_MAX[phase]);
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      reg_reset(REG_RESET_CYCLES);
    join
    set_root(root_address);

    // The L1 model counts its latency from the edge after the miss transfer.
    u_l1.set_latency(RESERVE_LATENCY_MIN[phase] - 1, RESERVE_LATENCY_MAX[phase] - 1);
    u_l1.line_latency.delete();
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    settle_ports();
    answers_miss = 1;
    intake_percent = 100;
    intake_one_in = 0;
    in_flight_limit = SLICES * SLOTS;
    misses_start = u_l1.misses;
    completions_start = completions;

    // grid rays at every edge, the last ray of the case is R
    r_ray = ray_count - 1;
    ray_list.delete();
    use_rays(0, r_ray, 1);
    send_rays(1 << 30);
    wait_cycles(RESERVE_START);

    // R offered once among them
    ray_list.push_back(r_ray);
    ray_cursor = 0;
    r_id = -1;
    waited = 0;
    while (r_id < 0 || !busy[r_id]) begin
      wait_cycles(1);
      waited++;
      if (r_id < 0 && presenting && presented_ray == r_ray) begin
        r_id = int'(ray_in_id);
        ray_list.delete();
      end
      if (waited > 30000) begin
        fail($sformatf("%s: ray R not taken after %0d cycles", name, waited));
        finish_run();
      end
    end
    start = last_accept_edge;

    finished = 0;
    miss_n1 = 0;
    miss_n2 = 0;
    while (cycle < start + RESERVE_FLOW) begin
      wait_cycles(1);
      if (miss_n1 == 0) begin
        miss_n1 = u_l1.miss_after(RESERVE_LINE_N1, start);
      end
      if (miss_n2 == 0) begin
        miss_n2 = u_l1.miss_after(RESERVE_LINE_N2, start);
      end
      if (finished == 0 && !busy[r_id]) begin
        finished = cycle;
      end
    end
    rays_left = 0;
    completions_flow = completions - completions_start;
    misses_flow = u_l1.misses - misses_start;
    if (last_accept_edge < start + RESERVE_BOUND) begin
      fail($sformatf("%s: the last grid ray was taken %0d cycles after ray R, before the bound of %0d", name,
                     last_accept_edge - start, RESERVE_BOUND));
    end
    if (finished == 0 || finished > start + RESERVE_BOUND) begin
      fail($sformatf("%s: ray R not completed within %0d cycles of its transfer while grid rays kept coming, its miss of N1 at %0d cycles and of N2 at %0d (0: none), %0d rays completed, %0d misses",
                     name, RESERVE_BOUND, miss_n1 != 0 ? miss_n1 - start : 0, miss_n2 != 0 ? miss_n2 - start : 0,
                     completions_flow, misses_flow));
    end

    // every ray out, and a late R shown
    late = 0;
    fork
      drain(RESERVE_DRAIN);
      begin
        while (finished == 0 && busy[r_id]) begin
          wait_cycles(1);
          if (miss_n2 == 0) begin
            miss_n2 = u_l1.miss_after(RESERVE_LINE_N2, start);
          end
        end
        late = finished == 0 ? cycle : 0;
      end
    join
    if (late != 0) begin
      $display("%s: ray R completed %0d cycles after the grid rays stopped, its miss of N2 at %0d cycles", name,
               late - (start + RESERVE_FLOW), miss_n2 != 0 ? miss_n2 - start : 0);
    end
    $display("%s: ray R completed %0d cycles after its transfer (bound %0d), its miss of N1 at %0d cycles and of N2 at %0d, %0d rays completed and %0d misses until the grid rays stopped",
             name, (finished != 0 ? finished : late) - start, RESERVE_BOUND, miss_n1 != 0 ? miss_n1 - start : 0,
             miss_n2 != 0 ? miss_n2 - start : 0, completions_flow, misses_flow);
    check_counters();
    answers_miss = 0;
  endtask

  task automatic run_bank_reserve();
    for (int phase = 0; phase < RESERVE_PHASES; phase++) begin
      reserve_phase(phase);
    end
  endtask

  // Dropped step: in the dropped_step case lines A and B share place 0x00, in bank 0 with either
  // bank function, beside S, whose 15 nodes hold 60 leaves. Ray Q and 191 fillers take every slot
  // of slices 0 to 2 with their answers withheld. Q reaches A with 60 leaf requests unanswered, and
  // a slice that drops its step on A has it ask for A again and again. Every later ray goes to
  // slice 3, whose leaf requests leave on lane 1. Ray R needs B, and lane 1 is held low from each
  // fill of B to the next miss of B, or for DROPPED_STEP_LOW cycles. When R's reread of B comes
  // back, the leaf queue then lacks room for R's four leaf requests. A slice that drops that step
  // makes R ask for B again after B's hold has ended, a fill of A evicts B first, and the same
  // order comes back at every fill of B, so R stays parked. The first two phases run this with
  // eight S rays and three fillers kept in flight and lane 1 low from the fill, and with twelve S
  // rays and lane 1 low from four cycles after the fill.
  //
  // R misses B within 100 cycles of its transfer, and B is answered in 20 cycles. As in the dropped
  // reread, its fill is stored by the third fill at the latest, one round of miss, fill and resent
  // miss taking at most 50 cycles, and R reads B within 60 cycles of the stored fill. Lane 1 is
  // then low for at most DROPPED_STEP_LOW cycles. R's four requests wait behind at most the eight
  // entries of the leaf queue and four requests of each of the 12 or fewer other rays in the slice,
  // 56 cycles at one request per cycle, and its answers and the completion take 60 more. That makes
  // 100 + 150 + 60 + 80 + 56 + 60 = 506 cycles, and R must complete within DROPPED_STEP_BOUND
  // cycles of its transfer while the pattern goes on.
  localparam int DROPPED_STEP_SETTLE = 1500;
  localparam int DROPPED_STEP_LATENCY = 5;
  localparam int DROPPED_STEP_LATENCY_A = 2;
  localparam int DROPPED_STEP_LATENCY_B = 20;
  localparam int DROPPED_STEP_OFFER_R = 300;
  localparam int DROPPED_STEP_LOW = 80;
  localparam int DROPPED_STEP_BOUND = 600;
  localparam int DROPPED_STEP_LATE = 2000;

  // The third phase drops the step for its leaf count instead. Ray T runs through S and then B,
  // and its answers are withheld, so it reads B with 61 requests unanswered and its four leaves of
  // B would pass 63. Lane 1 stays open, and slice 3 holds no other ray than T and one ray P at a
  // time, whose four requests leave room for T's four in the queue. P rays keep asking for A.
  // DROPPED_STEP_HOLD cycles after T's last request before B, B's misses are answered after
  // DROPPED_STEP_SLOW_B cycles, and T's answers go out at the next miss transfer of B, or
  // DROPPED_STEP_WAIT cycles later if none comes. A slice that has taken T's step on B needs no
  // node for T after that. The 61 answers leave lane 1 one per cycle from 4 cycles after the
  // release, with at most 12 answers of P rays among them, T's four requests are answered 4 cycles
  // after they leave, and the update path and the completion add 30 cycles. That makes 4 + 61 +
  // 12 + 8 + 30 = 115, and T must complete within DROPPED_STEP_COUNT_BOUND cycles of the release.
  // A slice that dropped the step has T parked on a miss of B at the release, and the fill comes
  // DROPPED_STEP_SLOW_B cycles later, past the bound.
  localparam int DROPPED_STEP_HOLD = 400;
  localparam int DROPPED_STEP_SLOW_B = 240;
  localparam int DROPPED_STEP_WAIT = 300;
  localparam int DROPPED_STEP_COUNT_BOUND = 160;

  // rays and lines of the case
  localparam int DROPPED_STEP_RAY_Q = 0;
  localparam int DROPPED_STEP_RAY_FILLER = 1;
  localparam int DROPPED_STEP_RAY_S = 2;
  localparam int DROPPED_STEP_RAY_R = 3;
  localparam int DROPPED_STEP_RAY_T = 4;
  localparam int DROPPED_STEP_RAY_P = 5;
  localparam int DROPPED_STEP_Q_LEAVES = 60;
  localparam logic [LINE_W-1:0] DROPPED_STEP_LINE_A = 'h30000;
  localparam logic [LINE_W-1:0] DROPPED_STEP_LINE_B = 'h31000;

  int dropped_step_withheld;

  // rays of one case ray in flight in slice 3, with the one on offer
  function automatic int dropped_step_rays(int ray);
    int count;
    count = int'(presenting && !ray_taken && presented_ray == ray);
    for (int id = 0; id < RAY_IDS; id++) begin
      count += int'(busy[id] && ray_of[id] == ray && !u_triangle.hold_id.exists(id));
    end
    return count;
  endfunction

  // one more ray when fewer are in flight and the intake is free
  function automatic bit dropped_step_keep(int ray, int count);
    if (rays_left > 0 || (presenting && !ray_taken) || dropped_step_rays(ray) >= count) begin
      return 0;
    end
    ray_list.delete();
    ray_list.push_back(ray);
    ray_cursor = 0;
    rays_left = 1;
    dispatch_enable = 1;
    return 1;
  endfunction

  function automatic int dropped_step_find(int ray);
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && ray_of[id] == ray && !u_triangle.hold_id.exists(id)) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Q and 255 fillers back to back, with the answers of slices 0 to 2 withheld
  task automatic dropped_step_setup();
    longint start;
    int q_id;
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      reg_reset(REG_RESET_CYCLES);
    join
    set_root(root_address);

    // The L1 model counts its latency from the edge after the miss transfer.
    u_l1.set_latency(DROPPED_STEP_LATENCY - 1, DROPPED_STEP_LATENCY - 1);
    u_l1.line_latency.delete();
    u_triangle.latency_min = 4;
    u_triangle.latency_max = 4;
    u_triangle.hold_id.delete();
    answers_miss = 1;
    intake_percent = 100;
    intake_one_in = 0;
    ray_random = 0;
    in_flight_limit = SLICES * SLOTS;

    // Intake deals rays to the slices in turn from slice 0 after a core reset.
    ray_list.delete();
    ray_list.push_back(DROPPED_STEP_RAY_Q);
    for (int order = 1; order < SLICES * SLOTS; order++) begin
      ray_list.push_back(DROPPED_STEP_RAY_FILLER);
    end
    ray_cursor = 0;
    dropped_first = dispatched;
    start = cycle;
    send_rays(SLICES * SLOTS);
    while (cycle < start + DROPPED_STEP_SETTLE) begin
      wait_cycles(1);
      for (int id = 0; id < RAY_IDS; id++) begin
        if (busy[id] && order_of[id] - dropped_first < SLICES * SLOTS && (order_of[id] - dropped_first) % SLICES != SLICES - 1) begin
          u_triangle.hold_id[id] = 1;
        end
      end
    end
    dropped_step_withheld = u_triangle.hold_id.size();

    q_id = -1;
    for (int id = 0; id < RAY_IDS; id++) begin
      if (busy[id] && ray_of[id] == DROPPED_STEP_RAY_Q) begin
        q_id = id;
      end
    end
    if (dropped_step_withheld != (SLICES - 1) * SLOTS || in_flight != dropped_step_withheld || q_id < 0
        || leaves_of[q_id] != DROPPED_STEP_Q_LEAVES || updates_of[q_id] != 0) begin
      fail($sformatf("dropped step: %0d cycles after the first ray, %0d rays in flight and %0d withheld, expected Q and 191 fillers in slices 0 to 2 with Q at %0d unanswered leaf requests (%0d)",
                     DROPPED_STEP_SETTLE, in_flight, dropped_step_withheld, DROPPED_STEP_Q_LEAVES,
                     q_id < 0 ? -1 : leaves_of[q_id] - updates_of[q_id]));
      finish_run();
    end
    u_l1.set_line_latency(DROPPED_STEP_LINE_A, DROPPED_STEP_LATENCY_A - 1);
    u_l1.set_line_latency(DROPPED_STEP_LINE_B, DROPPED_STEP_LATENCY_B - 1);
  endtask

  // slice 3 empty again, with the rays of slices 0 to 2 still withheld
  task automatic dropped_step_empty(input string name);
    rays_left = 0;
    u_triangle.ready_low[1] = 0;
    wait_in_flight(dropped_step_withheld);
    if (in_flight != dropped_step_withheld || u_triangle.hold_id.size() != dropped_step_withheld) begin
      fail($sformatf("%s: %0d rays in flight after slice 3 emptied, %0d withheld", name, in_flight,
                     u_triangle.hold_id.size()));
    end
    wait_cycles(DROPPED_REST);
  endtask

  // A slice that takes every step leaves B in its place after R, since Q then asks for A only once.
  // One P ray reads A, so that the next R misses B again.
  task automatic dropped_step_evict();
    while (!dropped_step_keep(DROPPED_STEP_RAY_P, 1)) begin
      wait_cycles(1);
    end
    wait_sent();
    wait_in_flight(dropped_step_withheld);
  endtask

  // S rays and fillers kept in flight, ray R after DROPPED_STEP_OFFER_R cycles, and lane 1 low
  // from delay cycles after each fill of B
  task automatic dropped_step_lanes(input int s_rays, input int fillers, input int delay);
    longint phase_start;
    longint start;
    longint finished;
    longint fill_at;
    longint first_miss;
    bit r_offered;
    bit low;
    int r_id;
    int fills_b;
    int low_cycles;
    int misses_start;
    int resent_start;
    int completions_start;
    string name;
    name = $sformatf("dropped step, %0d S rays and %0d fillers, lane 1 low %0d cycles after each fill of B", s_rays,
                     fillers, delay);
    misses_start = u_l1.misses;
    resent_start = u_l1.resent;
    completions_start = completions;
    phase_start = cycle;
    start = 0;
    finished = 0;
    fill_at = -1;
    first_miss = 0;
    r_offered = 0;
    r_id = -1;
    fills_b = 0;
    low_cycles = 0;
    while (finished == 0 && (r_id < 0 || cycle < start + DROPPED_STEP_BOUND)) begin
      wait_cycles(1);
      if (!r_offered && cycle >= phase_start + DROPPED_STEP_OFFER_R) begin
        r_offered = dropped_step_keep(DROPPED_STEP_RAY_R, 1);
      end else if (!dropped_step_keep(DROPPED_STEP_RAY_S, s_rays)) begin
        void'(dropped_step_keep(DROPPED_STEP_RAY_FILLER, fillers));
      end
      if (r_offered && r_id < 0) begin
        r_id = dropped_step_find(DROPPED_STEP_RAY_R);
        start = cycle;
      end
      if (r_id < 0) begin
        continue;
      end

      // lane 1 from R's transfer on
      if (first_miss == 0) begin
        first_miss = u_l1.miss_after(DROPPED_STEP_LINE_B, start);
      end
      if (fill_valid && fill_line == DROPPED_STEP_LINE_B) begin
        fill_at = cycle;
        fills_b++;
      end
      low = fill_at >= 0 && cycle >= fill_at + delay && cycle < fill_at + DROPPED_STEP_LOW
            && u_l1.miss_after(DROPPED_STEP_LINE_B, fill_at) == 0;
      u_triangle.ready_low[1] = low;
      low_cycles += int'(low);
      if (!busy[r_id]) begin
        finished = cycle;
      end
    end
    u_triangle.ready_low[1] = 0;
    rays_left = 0;
    if (finished == 0) begin
      fail($sformatf("%s: ray R not completed within %0d cycles of its transfer, B filled %0d times, lane 1 low for %0d cycles, %0d other rays completed, %0d misses (%0d resent)",
                     name, DROPPED_STEP_BOUND, fills_b, low_cycles, completions - completions_start,
                     u_l1.misses - misses_start, u_l1.resent - resent_start));
      while (busy[r_id] && cycle < start + DROPPED_STEP_BOUND + DROPPED_STEP_LATE) begin
        wait_cycles(1);
      end
      if (busy[r_id]) begin
        fail($sformatf("%s: ray R not completed %0d cycles after the pattern stopped", name, DROPPED_STEP_LATE));
        finish_run();
      end
      $display("%s: ray R completed %0d cycles after the pattern stopped", name, cycle - (start + DROPPED_STEP_BOUND));
    end else if (lane_of[r_id] != 1) begin
      fail($sformatf("%s: ray R sent its leaf requests on lane %0d, not on lane 1", name, lane_of[r_id]));
    end
    if (fills_b == 0) begin
      fail($sformatf("%s: no fill of B after ray R's transfer, so lane 1 was never held", name));
    end
    $display("%s: ray R completed %0d cycles after its transfer (bound %0d), its first miss of B at %0d, B filled %0d times, lane 1 low for %0d cycles, %0d rays completed, %0d misses (%0d resent)",
             name, (finished != 0 ? finished : cycle) - start, DROPPED_STEP_BOUND, first_miss != 0 ? first_miss - start : -1,
             fills_b, low_cycles, completions - completions_start, u_l1.misses - misses_start, u_l1.resent - resent_start);
    dropped_step_empty(name);
  endtask

  // ray T with its answers withheld until after its reads of B, and P rays throughout
  task automatic dropped_step_count();
    longint start;
    longint asked_at;
    longint window_at;
    longint released;
    longint finished;
    bit by_miss;
    int t_id;
    int before_b;
    int fills_b;
    int others;
    int p_start;
    int completions_start;
    int misses_start;
    string name;
    string trigger;
    name = "dropped step, ray T's step on B past 63 unanswered leaf requests";
    misses_start = u_l1.misses;
    completions_start = completions;
    before_b = int'(ray_leaves[DROPPED_STEP_RAY_T][15:0]) - STEP_LEAVES;
    if (before_b + STEP_LEAVES <= LEAF_LIMIT) begin
      fail($sformatf("%s: ray T has %0d leaf requests before B, too few to pass %0d", name, before_b, LEAF_LIMIT));
    end

    // T, withheld from its transfer
    start = cycle;
    t_id = -1;
    while (t_id < 0) begin
      wait_cycles(1);
      void'(dropped_step_keep(DROPPED_STEP_RAY_T, 1));
      t_id = dropped_step_find(DROPPED_STEP_RAY_T);
      if (cycle > start + DROPPED_STEP_LATE) begin
        fail($sformatf("%s: ray T not taken", name));
        finish_run();
      end
    end
    u_triangle.hold_id[t_id] = 1;
    start = cycle;
    if (leaves_of[t_id] != 0) begin
      fail($sformatf("%s: ray T made a leaf request before its answers were withheld", name));
    end

    // Each fill of B meets T with every earlier request of its own out of the slice and at most
    // one P ray's four in the queue, so only the count keeps T's step from being taken.
    asked_at = 0;
    window_at = 0;
    released = 0;
    by_miss = 0;
    fills_b = 0;
    p_start = completions;
    while (released == 0) begin
      wait_cycles(1);
      void'(dropped_step_keep(DROPPED_STEP_RAY_P, 1));
      if (asked_at == 0 && leaves_of[t_id] >= before_b) begin
        asked_at = cycle;
      end
      if (fill_valid && fill_line == DROPPED_STEP_LINE_B) begin
        fills_b++;
        others = in_flight - dropped_step_withheld - 1;
        if (leaves_of[t_id] < before_b || leaves_of[t_id] - updates_of[t_id] + STEP_LEAVES <= LEAF_LIMIT || others > 1) begin
          fail($sformatf("%s: at fill %0d of B ray T has made %0d of its %0d requests before B and has %0d unanswered, with %0d other rays in slice 3",
                         name, fills_b, leaves_of[t_id], before_b, leaves_of[t_id] - updates_of[t_id], others));
        end else if (fills_b == 1) begin
          $display("%s: fill 1 of B %0d cycles after T's transfer, T at %0d unanswered leaf requests (%0d with B's four), lane 1 open, %0d other rays in slice 3",
                   name, cycle - start, leaves_of[t_id] - updates_of[t_id], leaves_of[t_id] - updates_of[t_id] + STEP_LEAVES,
                   others);
        end
      end
      if (asked_at != 0 && window_at == 0 && cycle >= asked_at + DROPPED_STEP_HOLD) begin
        window_at = cycle;
        u_l1.set_line_latency(DROPPED_STEP_LINE_B, DROPPED_STEP_SLOW_B - 1);
      end
      if (window_at != 0 && (u_l1.miss_after(DROPPED_STEP_LINE_B, window_at) != 0 || cycle >= window_at + DROPPED_STEP_WAIT)) begin
        by_miss = u_l1.miss_after(DROPPED_STEP_LINE_B, window_at) != 0;
        u_triangle.hold_id.delete(t_id);
        u_triangle.release_id(t_id);
        released = cycle;
      end
      if (cycle > start + 4 * DROPPED_STEP_LATE) begin
        fail($sformatf("%s: ray T made %0d of its %0d leaf requests before B", name, leaves_of[t_id], before_b));
        finish_run();
      end
    end
    if (fills_b == 0) begin
      fail($sformatf("%s: no fill of B while ray T's answers were withheld", name));
    end
    trigger = by_miss ? "at a miss of B" : "without a miss of B";
    $display("%s: T's answers released %0d cycles after its transfer, %s, B filled %0d times while they were withheld",
             name, released - start, trigger, fills_b);

    // T's answers out, with P rays still asking for A
    finished = 0;
    while (finished == 0 && cycle < released + DROPPED_STEP_COUNT_BOUND) begin
      wait_cycles(1);
      void'(dropped_step_keep(DROPPED_STEP_RAY_P, 1));
      if (!busy[t_id]) begin
        finished = cycle;
      end
    end
    rays_left = 0;
    if (finished == 0) begin
      fail($sformatf("%s: ray T not completed within %0d cycles of its answers' release, %0d P rays completed, %0d misses",
                     name, DROPPED_STEP_COUNT_BOUND, completions - p_start, u_l1.misses - misses_start));
      while (busy[t_id] && cycle < released + DROPPED_STEP_LATE) begin
        wait_cycles(1);
      end
      if (busy[t_id]) begin
        fail($sformatf("%s: ray T not completed %0d cycles after its answers' release", name, DROPPED_STEP_LATE));
        finish_run();
      end
    end else if (lane_of[t_id] != 1) begin
      fail($sformatf("%s: ray T sent its leaf requests on lane %0d, not on lane 1", name, lane_of[t_id]));
    end
    $display("%s: ray T completed %0d cycles after its answers' release (bound %0d), %0d after its transfer, %0d rays completed, %0d misses",
             name, (finished != 0 ? finished : cycle) - released, DROPPED_STEP_COUNT_BOUND,
             (finished != 0 ? finished : cycle) - start, completions - completions_start, u_l1.misses - misses_start);
    dropped_step_empty(name);
  endtask

  task automatic run_dropped_step();
    load_case("dropped_step");
    dropped_step_setup();
    dropped_step_lanes(8, 3, 0);
    dropped_step_evict();
    dropped_step_lanes(12, 0, 4);
    dropped_step_count();

    // withheld answers out, then every ray
    u_triangle.release_all();
    drain(DROPPED_STEP_LATE);
    check_counters();
    u_l1.line_latency.delete();
    answers_miss = 0;
    ray_list.delete();
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_l1.errors + u_regs.errors;
    $display("%s: %0d rays sent, %0d completed, %0d lost to core resets, %0d leaf requests (%0d hits), %0d updates, %0d misses (%0d resent), %0d fills",
             test_name, dispatched, completions, lost_to_reset, leaf_requests, leaf_hits, updates, u_l1.misses, u_l1.resent,
             u_l1.fills);
    if (u_regs.acknowledges != u_regs.requests - u_regs.abandoned) begin
      fail($sformatf("%0d register acknowledges for %0d requests, %0d of them cut by a register reset",
                     u_regs.acknowledges, u_regs.requests, u_regs.abandoned));
      total++;
    end
    if (dispatched != completions + lost_to_reset + in_flight) begin
      fail("ray count does not add up");
      total++;
    end
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;

    // A process runs on after $finish until its next wait, so the caller is held here.
    forever begin
      @(posedge step);
    end
  endtask

  initial begin
    errors = 0;
    dispatched = 0;
    completions = 0;
    completions_since_reset = 0;
    lost_to_reset = 0;
    leaf_requests = 0;
    leaf_hits = 0;
    updates = 0;
    in_flight = 0;
    for (int id = 0; id < RAY_IDS; id++) begin
      busy[id] = 0;
      ray_of[id] = 0;
      forms_of[id] = 1;
      exact_of[id] = 0;
      tmax_now[id] = '0;
      tmax_last_leaf[id] = '0;
      order_of[id] = 0;
      leaves_of[id] = 0;
      updates_of[id] = 0;
      lane_of[id] = -1;
      done_shown[id] = 0;
    end
    dispatch_enable = 0;
    rays_left = 0;
    in_flight_limit = SLICES * SLOTS;
    intake_percent = 100;
    intake_one_in = 0;
    forms_new = 1;
    presenting = 0;
    presented_ray = 0;
    ray_taken = 0;
    ray_first = 0;
    ray_window = 1;
    ray_cursor = 0;
    ray_random = 0;
    answers_miss = 0;
    done_ready_percent = 100;
    done_ready_low = 0;
    done_ready_high = 0;
    rst_history = 2'b11;
    reset_acted = 0;
    reset_seen = 0;
    reset_entered = 0;
    leaf_valid_before = '0;
    leaf_ready_before = '0;
    leaf_payload_before[0] = '0;
    leaf_payload_before[1] = '0;
    done_valid_before = 0;
    done_ready_before = 0;
    done_id_before = '0;
    last_accept_edge = 0;
    last_leaf_edge = 0;
    last_leaf_transfer = 0;
    last_done_edge = 0;
    last_update_edge = 0;
    stray_edge = 0;
    lane_leaves[0] = 0;
    lane_leaves[1] = 0;
    reused_id = -1;
    first_cycle_access = 0;
    conflict_log = 0;
    entries_ordered = 0;
    ray_in_valid = 0;
    ray_in_id = '0;
    ray_in_data = '0;
    done_ready = 0;
    use_ids(RAY_IDS, 0);

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    $display("test %s, seed %0d, clock %0.3f ns, register clock phase %0.3f ns", test_name, seed, period_ns, reg_phase_ns);

    start_up();
    case (test_name)
      "workload": run_workload();
      "random_ready": run_random_ready();
      "backpressure": run_backpressure();
      "id_reuse": run_id_reuse();
      "intake_burst": run_intake_burst();
      "misses_invalidate": run_misses_invalidate();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "deep_parallel": run_deep_parallel();
      "latency": run_latency();
      "bank_conflicts": run_bank_conflicts();
      "one_place": run_shared_places("one_place");
      "sixteen_places": run_shared_places("sixteen_places");
      "held_place": run_held_place();
      "dropped_reread": run_dropped_reread();
      "bank_reserve": run_bank_reserve();
      "dropped_step": run_dropped_step();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
