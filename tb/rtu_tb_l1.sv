// L1 model on the north edge: takes miss requests and returns fills
module rtu_tb_l1
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic sample,
  input  logic rst_n,
  input  logic [63:0] cycle,
  input  logic miss_valid,
  output logic miss_ready,
  input  logic [LINE_W-1:0] miss_line,
  output logic fill_valid,
  output logic [LINE_W-1:0] fill_line,
  output logic [NODE_W-1:0] fill_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 4096;
  localparam logic [LINE_W-1:0] BASE_LINE = 26'h100_0000;
  localparam int PLACES = 256;
  localparam int PLACE_DEPTH = MISS_ENTRIES + 1;
  localparam int FILL_SETTLE = 4;
  localparam int LATENCY_LIMIT = 400;

  typedef struct {
    logic [LINE_W-1:0] line;
    longint due;
    bit captured;
    bit stale;
    bit follows;
    logic [NODE_W-1:0] data;
  } fill_t;

  logic [NODE_W-1:0] image [0:LINES-1];

  // A case that lists its line addresses keeps its nodes in image in the order of its list.
  bit listed;
  logic [31:0] listed_line [0:LINES-1];
  int line_index [int];

  // settings
  int latency_min;
  int latency_max;
  int ready_percent;
  // lines answered after their own latency, counted as latency_min
  int line_latency [int];

  // The copy at second_line differs from the image in every tag bit that the image holds constant.
  // Its interior references are moved with it and its leaf references carry flip_mask.
  logic [LINE_W-1:0] second_line;
  logic [31:0] second_offset;
  bit ready_high;
  bit hold;
  bit hold_line [int];
  bit flip_leaves;
  logic [31:0] flip_mask;
  bit alias_root;
  int root_index;

  // Follow mode: a miss of follow_line is answered one cycle after the next fill of a line in
  // lead_line, or follow_limit cycles after the miss transfer if no such fill comes first.
  bit follow;
  logic [LINE_W-1:0] follow_line;
  bit lead_line [int];
  int follow_limit;

  // state
  fill_t waiting [$];
  fill_t held [$];
  bit stray_request;
  logic [LINE_W-1:0] stray_line;
  logic [NODE_W-1:0] stray_data;
  bit in_reset;
  logic [1:0] rst_history;
  bit reset_acted;
  longint fill_edge [int];
  longint miss_edge [int];
  longint stale_fill_edge [int];
  longint shown_edge;
  logic shown_valid;
  logic shown_ready;
  logic [LINE_W-1:0] shown_line;

  // Lines filled into each place (bits [7:0]) since the last core reset, oldest first, with the
  // edge of their fill, or -1 once an INVALIDATE took them out. The last is the line that the
  // bench holds there. A fill for a place whose line still has rays to read it is neither stored
  // nor an eviction, and its miss is sent again, which the bench sees only at that second miss.
  // The lines below the last therefore stay in the list until their own miss. Each of them above
  // the line really stored waits for a resent miss in a miss entry, so a list one longer than the
  // entries loses nothing by dropping its oldest line.
  logic [LINE_W-1:0] place_line [PLACES][$];
  longint place_edge [PLACES][$];
  bit invalidating;

  // counts
  int errors;
  int misses;
  int misses_since_reset;
  int fills;
  int resent;
  int follow_fills;
  longint last_miss_shown;
  longint last_fill_edge;

  initial begin
    for (int i = 0; i < LINES; i++) begin
      image[i] = '0;
    end
    listed = 0;
    latency_min = 20;
    latency_max = 40;
    ready_percent = 100;
    ready_high = 0;
    hold = 0;
    flip_leaves = 0;
    flip_mask = 32'h8000_0000;
    second_line = BASE_LINE ^ 26'h3ff_f000;
    second_offset = 32'(second_line - BASE_LINE) << 6;
    invalidating = 0;
    alias_root = 0;
    root_index = 0;
    follow = 0;
    follow_line = '0;
    follow_limit = 0;
    stray_request = 0;
    stray_line = '0;
    stray_data = '0;
    in_reset = 1;
    rst_history = 2'b11;
    reset_acted = 0;
    shown_edge = 0;
    shown_valid = 0;
    shown_ready = 0;
    shown_line = '0;
    errors = 0;
    misses = 0;
    misses_since_reset = 0;
    fills = 0;
    resent = 0;
    follow_fills = 0;
    last_miss_shown = 0;
    last_fill_edge = 0;
    miss_ready = 0;
    fill_valid = 0;
    fill_line = '0;
    fill_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: north port: %s (cycle %0d)", message, cycle);
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < LINES; i++) begin
      image[i] = '0;
    end
    listed = 0;
    line_index.delete();
    $readmemh(path, image);
  endtask

  task automatic load_listed(input string lines_path, input string nodes_path, input int count);
    load(nodes_path);
    for (int i = 0; i < LINES; i++) begin
      listed_line[i] = '0;
    end
    $readmemh(lines_path, listed_line);
    for (int i = 0; i < count; i++) begin
      line_index[int'(listed_line[i])] = i;
    end
    listed = 1;
  endtask

  function automatic bit line_known(logic [LINE_W-1:0] line);
    if (listed) begin
      return line_index.exists(int'(line));
    end
    if (alias_root && line == '0) begin
      return 1;
    end
    return (line >= BASE_LINE && line < BASE_LINE + LINES) || (line >= second_line && line < second_line + LINES);
  endfunction

  // node contents, with leaf references changed in the second memory image
  function automatic logic [NODE_W-1:0] node_word(logic [LINE_W-1:0] line);
    logic [NODE_W-1:0] word;
    int index;
    bit second;
    if (listed) begin
      return line_index.exists(int'(line)) ? image[line_index[int'(line)]] : '0;
    end
    second = line >= second_line && line < second_line + LINES;
    if (alias_root && line == '0) begin
      index = root_index;
    end else if (second) begin
      index = int'(line - second_line);
    end else begin
      index = int'(line - BASE_LINE);
    end
    word = image[index];
    for (int child = 0; child < 4; child++) begin
      if (second && word[448 + 2 * child +: 2] == CHILD_INTERIOR) begin
        word[320 + 32 * child +: 32] = word[320 + 32 * child +: 32] + second_offset;
      end
      if ((flip_leaves || second) && word[448 + 2 * child +: 2] == CHILD_LEAF) begin
        word[320 + 32 * child +: 32] = word[320 + 32 * child +: 32] ^ flip_mask;
      end
    end
    return word;
  endfunction

  function automatic void set_latency(int low, int high);
    // Queueing behind other fills adds at most one cycle per miss entry.
    if (low < 1 || high < low || high + MISS_ENTRIES > LATENCY_LIMIT) begin
      fail($sformatf("fill latency %0d..%0d outside the integration limit", low, high));
    end
    latency_min = low;
    latency_max = high;
  endfunction

  function automatic void set_line_latency(logic [LINE_W-1:0] line, int latency);
    if (latency < 0 || latency + MISS_ENTRIES > LATENCY_LIMIT) begin
      fail($sformatf("fill latency %0d of line 0x%07h outside the integration limit", latency, line));
    end
    line_latency[int'(line)] = latency;
  endfunction

  function automatic void set_follow(logic [LINE_W-1:0] line, int limit);
    if (limit < 1 || limit + MISS_ENTRIES > LATENCY_LIMIT) begin
      fail($sformatf("follow limit %0d outside the integration limit", limit));
    end
    follow = 1;
    follow_line = line;
    follow_limit = limit;
  endfunction

  function automatic void stop_follow();
    follow = 0;
    lead_line.delete();
  endfunction

  function automatic void forget_resident();
    for (int i = 0; i < PLACES; i++) begin
      place_line[i].delete();
      place_edge[i].delete();
    end
  endfunction

  function automatic void drop_line(int place, logic [LINE_W-1:0] line);
    for (int i = place_line[place].size() - 1; i >= 0; i--) begin
      if (place_line[place][i] == line) begin
        place_line[place].delete(i);
        place_edge[place].delete(i);
      end
    end
  endfunction

  // stored fill, as far as the bench can tell
  function automatic void take_fill(logic [LINE_W-1:0] line, longint landed);
    int place = int'(line[7:0]);
    drop_line(place, line);
    place_line[place].push_back(line);
    place_edge[place].push_back(landed);
    if (place_line[place].size() > PLACE_DEPTH) begin
      void'(place_line[place].pop_front());
      void'(place_edge[place].pop_front());
    end
  endfunction

  // A miss for the line held in its place is legal only as the resent miss of a fill that met
  // another line there. That fill was not stored, so the line below is held again. A miss for a
  // line below the last, or for one that an INVALIDATE took out, only drops it from the list.
  function automatic void take_miss(logic [LINE_W-1:0] line, longint shown);
    int place = int'(line[7:0]);
    int last = place_line[place].size() - 1;
    if (last < 0) begin
      return;
    end
    if (place_line[place][last] != line || place_edge[place][last] < 0) begin
      drop_line(place, line);
    end else if (place_edge[place][last] + FILL_SETTLE < shown) begin
      if (last == 0) begin
        fail($sformatf("miss for line 0x%07h, filled at cycle %0d and held in the cache since", line,
                       place_edge[place][last]));
      end else begin
        void'(place_line[place].pop_back());
        void'(place_edge[place].pop_back());
        resent++;
      end
    end
  endfunction

  // An INVALIDATE leaves the lines of the lists in their places but no longer present, since it
  // ends no hold. A fill for such a place can still be refused and sent again.
  function automatic void take_out_resident();
    for (int i = 0; i < PLACES; i++) begin
      foreach (place_edge[i][j]) begin
        place_edge[i][j] = -1;
      end
    end
  endfunction

  // Fills that land while an invalidate is on its way through the register port may or may not be
  // kept, and fills of misses pending at it are stale, so none of them counts as resident.
  function automatic void invalidate_begin();
    take_out_resident();
    invalidating = 1;
  endfunction

  function automatic void invalidate_end();
    take_out_resident();
    foreach (waiting[i]) begin
      waiting[i].stale = 1;
    end
    foreach (held[i]) begin
      held[i].stale = 1;
    end
    invalidating = 0;
  endfunction

  function automatic void release_held();
    fill_t entry;
    while (held.size() > 0) begin
      entry = held.pop_front();
      entry.due = cycle + 1;
      waiting.push_back(entry);
    end
  endfunction

  function automatic void release_first();
    fill_t entry;
    if (held.size() > 0) begin
      entry = held.pop_front();
      entry.due = cycle + 1;
      waiting.push_back(entry);
    end
  endfunction

  // held fill of one line, sent at the next cycle unless an earlier one is due
  function automatic bit release_line(logic [LINE_W-1:0] line);
    fill_t entry;
    for (int i = 0; i < held.size(); i++) begin
      if (held[i].line == line) begin
        entry = held[i];
        held.delete(i);
        entry.due = cycle + 1;
        waiting.push_back(entry);
        if (entry.due + MISS_ENTRIES > miss_edge[int'(line)] + LATENCY_LIMIT) begin
          fail($sformatf("fill of line 0x%07h held past the integration limit", line));
        end
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void send_stray(logic [LINE_W-1:0] line, logic [NODE_W-1:0] data);
    stray_request = 1;
    stray_line = line;
    stray_data = data;
  endfunction

  function automatic int outstanding();
    return waiting.size() + held.size() + int'(stray_request);
  endfunction

  function automatic int pending_lines();
    int count = 0;
    foreach (fill_edge[line]) begin
      if (fill_edge[line] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // first miss request for a line at or after an edge
  function automatic longint miss_after(logic [LINE_W-1:0] line, longint since);
    if (miss_edge.exists(int'(line)) && miss_edge[int'(line)] > since) begin
      return miss_edge[int'(line)];
    end
    return 0;
  endfunction

  // drive
  always @(negedge clk) begin
    int pick;
    fill_t entry;

    miss_ready = ready_high || ($urandom_range(99) < ready_percent);

    fill_valid = 0;
    pick = -1;
    if (stray_request) begin
      stray_request = 0;
      fill_valid = 1;
      fill_line = stray_line;
      fill_data = stray_data;
    end else begin
      // Every fill of a miss sent before a core reset lands during the reset.
      if (in_reset) begin
        release_held();
      end
      for (int i = 0; i < waiting.size(); i++) begin
        if ((in_reset || waiting[i].due <= cycle) && (pick < 0 || waiting[i].due < waiting[pick].due)) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        entry = waiting[pick];
        waiting.delete(pick);
        fill_valid = 1;
        fill_line = entry.line;
        fill_data = entry.captured ? entry.data : node_word(entry.line);
        fill_edge[int'(entry.line)] = cycle + 1;
        if (!in_reset && !invalidating && !entry.stale) begin
          take_fill(entry.line, cycle + 1);
        end
        if (entry.captured) begin
          stale_fill_edge[int'(entry.line)] = cycle + 1;
        end
        last_fill_edge = cycle + 1;
        fills++;
        if (follow && entry.line == follow_line) begin
          follow_fills++;
        end
        if (follow && lead_line.exists(int'(entry.line))) begin
          foreach (waiting[i]) begin
            if (waiting[i].follows && waiting[i].due > cycle + 1) begin
              waiting[i].due = cycle + 1;
            end
          end
        end
      end
    end
  end

  // observe
  always @(posedge sample) begin
    logic shown_again;
    fill_t entry;

    // A fill driven now lands in the core's reset when rst_n is low at this sample. The miss port
    // still works for two more edges, and a miss taken then is lost with the core's state.
    in_reset = !rst_n;
    if (!rst_n) begin
      forget_resident();
    end
    shown_again = shown_valid && !shown_ready;
    if (!rst_history[1]) begin
      reset_acted = 1;
      misses_since_reset = 0;
    end else if (reset_acted) begin
      if (shown_again && (!miss_valid || miss_line != shown_line)) begin
        fail("miss request changed or withdrawn before it was taken");
      end
      if (miss_valid && !shown_again) begin
        shown_edge = cycle;
        last_miss_shown = cycle;
      end
      if (miss_valid && miss_ready) begin
        misses++;
        misses_since_reset++;
        if (!line_known(miss_line)) begin
          fail($sformatf("miss for line 0x%07h outside node memory", miss_line));
        end else if (fill_edge.exists(int'(miss_line)) && (fill_edge[int'(miss_line)] == 0 || fill_edge[int'(miss_line)] >= shown_edge)) begin
          fail($sformatf("second miss for pending line 0x%07h", miss_line));
        end else begin
          take_miss(miss_line, shown_edge);
        end
        fill_edge[int'(miss_line)] = 0;
        miss_edge[int'(miss_line)] = cycle + 1;
        if (pending_lines() > MISS_ENTRIES) begin
          fail($sformatf("%0d misses outstanding, more than the miss entries", pending_lines()));
        end
        entry.line = miss_line;
        if (line_latency.exists(int'(miss_line))) begin
          entry.due = cycle + 1 + line_latency[int'(miss_line)];
        end else begin
          entry.due = cycle + 1 + latency_min + $urandom_range(latency_max - latency_min);
        end
        entry.captured = hold || hold_line.exists(int'(miss_line));
        entry.stale = 0;
        entry.follows = follow && miss_line == follow_line;
        if (entry.follows) begin
          entry.due = cycle + follow_limit;
        end
        entry.data = line_known(miss_line) ? node_word(miss_line) : '0;
        if (hold || hold_line.exists(int'(miss_line))) begin
          held.push_back(entry);
        end else begin
          waiting.push_back(entry);
        end
      end
    end
    shown_valid = miss_valid && rst_history[1] && reset_acted;
    shown_ready = miss_ready;
    shown_line = miss_line;
    rst_history = {rst_history[0], rst_n};
  end

endmodule
