// Traversal step after the box test, in three stages. Stage 0 reads the slot's
// stack and trail rows and its slot fields, so that the box tester carries only
// the slot and tmax. Stage 1 reads the trail at the node's level and decides
// between entering a child, popping the short stack, restarting at the root and
// ending, and lines up the leaf hits. Stage 2 writes the slot, the stack and
// trail rows and the leaf queue. Leaf requests that do not fit the queue or the
// slot's leaf count are stashed in the slot's stack rows instead, and the stack
// is given up, so the ray goes on from its trail. A slot's rows are read long
// after its previous step wrote them, because the node request, the cache and
// the box test lie between.
module rtu_slice_step
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LINE_W-1:0] root_line,

  // box test result
  input  logic box_valid,
  input  logic [3:0] box_leaf_hits,
  input  logic [2:0] box_interior_count,
  input  logic [7:0] box_interior_order,
  input  logic [4*ADDR_W-1:0] box_child_ref,

  // slot and tmax carried through the box tester
  input  logic [SLOT_W-1:0] box_slot,
  input  logic [31:0] box_tmax,

  // slot fields
  output logic [SLOT_W-1:0] field_slot,
  input  logic [RAY_ID_W-1:0] field_ray_id,
  input  logic [LEVEL_W-1:0] field_level,
  input  logic [LEVEL_W-1:0] field_target,
  input  logic [1:0] field_stack_pointer,
  input  logic [2:0] field_stack_depth,
  input  logic field_fresh,
  input  logic [5:0] field_count,

  // slot update
  output logic step_valid,
  output logic step_stash,
  output logic step_end,
  output logic [SLOT_W-1:0] step_slot,
  output logic [LINE_W-1:0] step_line,
  output logic [LEVEL_W-1:0] step_level,
  output logic [LEVEL_W-1:0] step_target,
  output logic [1:0] step_stack_pointer,
  output logic [2:0] step_stack_depth,
  output logic [2:0] step_leaves,

  // stack and trail rows
  output logic row_read,
  output logic [SLOT_W-1:0] row_read_addr,
  input  logic [63:0] stack_row0,
  input  logic [63:0] stack_row1,
  // The trail uses the low 54 bits of its row.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] trail_row,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLOT_W-1:0] row_addr,
  output logic stack_write0,
  output logic [63:0] stack_wdata0,
  output logic [63:0] stack_wmask0,
  output logic stack_write1,
  output logic [63:0] stack_wdata1,
  output logic [63:0] stack_wmask1,
  output logic trail_write,
  output logic [63:0] trail_wdata,

  // leaf queue
  input  logic [3:0] leaf_free,
  input  logic leaf_blocked,
  output logic leaf_enqueue,
  output logic [2:0] leaf_count,
  output logic [RAY_ID_W-1:0] leaf_ray_id,
  output logic [31:0] leaf_tmax,
  output logic [4*ADDR_W-1:0] leaf_addr,

  // events
  output logic visit_event,
  output logic depth_error
);

  localparam int TRAIL_W = 3 * TRAIL_LEVELS;

  // stage 0 register
  logic s0_valid;
  logic [SLOT_W-1:0] s0_slot;
  logic [31:0] s0_tmax;
  logic [3:0] s0_leaf_hits;
  logic [2:0] s0_interior_count;
  logic [7:0] s0_interior_order;
  logic [4*ADDR_W-1:0] s0_child_ref;
  logic [RAY_ID_W-1:0] s0_ray_id;
  logic [LEVEL_W-1:0] s0_level;
  logic [LEVEL_W-1:0] s0_target;
  logic [1:0] s0_stack_pointer;
  logic [2:0] s0_stack_depth;
  logic s0_fresh;
  logic [5:0] s0_count;
  logic s0_clk;

  // rows for stage 1
  logic [TRAIL_W-1:0] row_trail;
  logic [1:0] top_index;
  logic [31:0] top_entry;

  // first stage
  logic [2:0] value_here;
  logic [2:0] count_here;
  logic redescent;
  logic at_limit;
  logic first_arrival;
  logic enter_first;
  logic enter_again;
  logic [1:0] enter_index;
  logic finish;
  logic [LEVEL_W-1:0] restart_level;
  logic restart_found;
  logic [1:0] push_count;
  logic [LEVEL_W-1:0] pop_level;
  logic [2:0] pop_value;
  logic [2:0] parent_value;
  logic [2:0] enter_value;
  logic [7:0] far_children;
  logic [2:0] hit_count;
  logic [7:0] hit_children;
  logic [6:0] count_sum;

  // first-stage register
  logic s1_valid;
  logic [SLOT_W-1:0] s1_slot;
  logic [RAY_ID_W-1:0] s1_ray_id;
  logic [31:0] s1_tmax;
  logic [4*ADDR_W-1:0] s1_child_ref;
  logic [LEVEL_W-1:0] s1_level;
  logic [LEVEL_W-1:0] s1_target;
  logic [1:0] s1_stack_pointer;
  logic [2:0] s1_stack_depth;
  logic [TRAIL_W-1:0] s1_trail;
  logic s1_enter;
  logic s1_enter_first;
  logic s1_pop;
  logic s1_restart;
  logic [1:0] s1_enter_child;
  logic [1:0] s1_push_count;
  logic [7:0] s1_push_child;
  logic [2:0] s1_enter_value;
  logic [LINE_W-1:0] s1_pop_line;
  logic [LEVEL_W-1:0] s1_pop_level;
  logic s1_pop_last;
  logic [LEVEL_W-1:0] s1_restart_level;
  logic [2:0] s1_leaf_count;
  logic [7:0] s1_leaf_child;
  logic s1_count_ok;
  logic s1_depth_error;
  logic s1_clk;

  // second stage
  logic stash;
  logic [1:0] slot_offset [4];
  logic [3:0] stack_word_write;
  logic [31:0] stack_word [4];
  logic [TRAIL_W-1:0] next_trail;

  function automatic logic [2:0] trail_value(input logic [TRAIL_W-1:0] trail, input logic [LEVEL_W-1:0] level);
    trail_value = 3'd0;
    for (int j = 0; j < TRAIL_LEVELS; j++) begin
      if (level == LEVEL_W'(j)) begin
        trail_value = trail[3*j +: 3];
      end
    end
  endfunction

  // children taken: 0 to 4 in the plain form, value - 4 in the done form
  function automatic logic [2:0] taken(input logic [2:0] value);
    if (value[2] && value != 3'd4) begin
      taken = {1'b0, value[1:0]};
    end else begin
      taken = value;
    end
  endfunction

  // trail value after one more child
  function automatic logic [2:0] advanced(input logic [2:0] count, input logic done);
    logic [2:0] next;
    next = count + 3'd1;
    if (next == 3'd4) begin
      advanced = 3'd4;
    end else if (done) begin
      advanced = {1'b1, next[1:0]};
    end else begin
      advanced = next;
    end
  endfunction

  // stage 0: rows and slot fields
  assign row_read = box_valid;
  assign row_read_addr = box_slot;
  assign field_slot = box_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      visit_event <= 1'b0;
    end else begin
      s0_valid <= box_valid;
      visit_event <= box_valid;
    end
  end

  rtu_clock_gate u_s0_gate (
    .clk(clk),
    .enable(box_valid),
    .scan_en(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_slot <= box_slot;
    s0_tmax <= box_tmax;
    s0_leaf_hits <= box_leaf_hits;
    s0_interior_count <= box_interior_count;
    s0_interior_order <= box_interior_order;
    s0_child_ref <= box_child_ref;
    s0_ray_id <= field_ray_id;
    s0_level <= field_level;
    s0_target <= field_target;
    s0_stack_pointer <= field_stack_pointer;
    s0_stack_depth <= field_stack_depth;
    s0_fresh <= field_fresh;
    s0_count <= field_count;
  end

  // A new ray's trail row still holds its previous owner's trail until the first
  // step rewrites it, so it reads as zero.
  assign row_trail = s0_fresh ? '0 : trail_row[TRAIL_W-1:0];
  assign top_index = s0_stack_pointer - 2'd1;

  always_comb begin
    case (top_index)
      2'd0: top_entry = stack_row0[31:0];
      2'd1: top_entry = stack_row0[63:32];
      2'd2: top_entry = stack_row1[31:0];
      default: top_entry = stack_row1[63:32];
    endcase
  end

  // trail at the node's level
  // A level-18 node has no trail entry and reads as a first arrival, so its leaf
  // hits are requested and its interior hits are not entered.
  assign value_here = trail_value(row_trail, s0_level);
  assign count_here = taken(value_here);
  assign redescent = s0_level < s0_target;
  assign at_limit = s0_level == LEVEL_W'(TRAIL_LEVELS);
  assign first_arrival = !redescent && value_here == 3'd0;

  // enter, or finish the node
  assign enter_first = !redescent && !at_limit && count_here < s0_interior_count;
  assign enter_again = redescent && count_here != 3'd0 && count_here <= s0_interior_count;
  assign enter_index = redescent ? count_here[1:0] - 2'd1 : count_here[1:0];
  assign finish = !enter_first && !enter_again;
  assign push_count = enter_first ? 2'(s0_interior_count - count_here - 3'd1) : 2'd0;
  assign enter_value = advanced(count_here, count_here + 3'd1 == s0_interior_count);

  // interior hits from the far end of the order
  for (genvar m = 0; m < 4; m++) begin : g_far
    logic [1:0] far_index;
    assign far_index = 2'(s0_interior_count - 3'(m + 1));
    assign far_children[2*m +: 2] = s0_interior_order[2*far_index +: 2];
  end

  // pop
  assign pop_level = top_entry[30:26];

  // deepest unfinished level above the node, for a restart
  always_comb begin
    restart_level = '0;
    restart_found = 1'b0;
    for (int j = 0; j < TRAIL_LEVELS; j++) begin
      if (LEVEL_W'(j) < s0_level && row_trail[3*j +: 3] != 3'd0 && !row_trail[3*j+2]) begin
        restart_level = LEVEL_W'(j);
        restart_found = 1'b1;
      end
    end
  end

  // leaf hits, lined up
  // Count and order come from the registered hits, and the trail decides only
  // at the end whether they are requested.
  // A child's place in the line is the number of hits below it.
  logic [2:0] hits_below [4];

  always_comb begin
    hits_below[0] = 3'd0;
    for (int i = 1; i < 4; i++) begin
      hits_below[i] = hits_below[i-1] + 3'(s0_leaf_hits[i-1]);
    end
  end

  assign hit_count = hits_below[3] + 3'(s0_leaf_hits[3]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_children[2*k +: 2] = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if (s0_leaf_hits[i] && hits_below[i] == 3'(k)) begin
          hit_children[2*k +: 2] = 2'(i);
        end
      end
    end
  end

  assign count_sum = 7'(s0_count) + 7'(hit_count);

  // first-stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  rtu_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_slot <= s0_slot;
    s1_ray_id <= s0_ray_id;
    s1_tmax <= s0_tmax;
    s1_child_ref <= s0_child_ref;
    s1_level <= s0_level;
    s1_target <= s0_target;
    s1_stack_pointer <= s0_stack_pointer;
    s1_stack_depth <= s0_stack_depth;
    s1_trail <= row_trail;
    s1_enter <= !finish;
    s1_enter_first <= enter_first;
    s1_pop <= finish && s0_stack_depth != 3'd0;
    s1_restart <= finish && s0_stack_depth == 3'd0 && restart_found;
    s1_enter_child <= s0_interior_order[2*enter_index +: 2];
    s1_push_count <= push_count;
    s1_push_child <= far_children;
    s1_enter_value <= enter_value;
    s1_pop_line <= top_entry[LINE_W-1:0];
    s1_pop_level <= pop_level;
    s1_pop_last <= top_entry[31];
    s1_restart_level <= restart_level;
    s1_leaf_count <= first_arrival ? hit_count : 3'd0;
    s1_leaf_child <= hit_children;
    s1_count_ok <= !first_arrival || count_sum <= 7'd63;
    s1_depth_error <= at_limit && s0_interior_count != 3'd0;
  end

  // stash when the leaf requests do not fit
  assign stash = s1_leaf_count != 3'd0 && (!s1_count_ok || 4'(s1_leaf_count) > leaf_free || leaf_blocked);

  // slot update
  assign step_valid = s1_valid;
  assign step_stash = stash;
  assign step_end = !s1_enter && !s1_pop && !s1_restart;
  assign step_slot = s1_slot;
  assign step_leaves = s1_leaf_count;
  assign step_target = s1_restart ? s1_restart_level : s1_target;

  always_comb begin
    if (s1_enter) begin
      step_line = s1_child_ref[ADDR_W*s1_enter_child + 6 +: LINE_W];
      step_level = s1_level + LEVEL_W'(1);
      step_stack_pointer = s1_stack_pointer + s1_push_count;
      step_stack_depth = (s1_stack_depth + 3'(s1_push_count) > 3'd4) ? 3'd4 : s1_stack_depth + 3'(s1_push_count);
      if (stash) begin
        step_stack_depth = 3'd0;
      end
    end else if (s1_pop) begin
      step_line = s1_pop_line;
      step_level = s1_pop_level;
      step_stack_pointer = s1_stack_pointer - 2'd1;
      step_stack_depth = stash ? 3'd0 : s1_stack_depth - 3'd1;
    end else begin
      step_line = root_line;
      step_level = '0;
      step_stack_pointer = s1_stack_pointer;
      step_stack_depth = stash ? 3'd0 : s1_stack_depth;
    end
  end

  // stack pushes, farthest first so that the nearest is on top
  // Push m goes to word stack_pointer + m and holds the child m places from the
  // far end of the order; the first push is marked last of its parent.
  for (genvar w = 0; w < 4; w++) begin : g_word
    assign slot_offset[w] = 2'(w) - s1_stack_pointer;
    assign stack_word_write[w] = s1_enter_first && slot_offset[w] < s1_push_count;
    assign stack_word[w] = {slot_offset[w] == 2'd0,
                            s1_level + LEVEL_W'(1),
                            s1_child_ref[ADDR_W*s1_push_child[2*slot_offset[w] +: 2] + 6 +: LINE_W]};
  end

  // A stash writes the four leaf addresses over both rows.
  assign row_addr = s1_slot;
  assign stack_write0 = s1_valid && (stash || stack_word_write[0] || stack_word_write[1]);
  assign stack_wdata0 = stash ? leaf_addr[63:0] : {stack_word[1], stack_word[0]};
  assign stack_wmask0 = stash ? '1 : {{32{stack_word_write[1]}}, {32{stack_word_write[0]}}};
  assign stack_write1 = s1_valid && (stash || stack_word_write[2] || stack_word_write[3]);
  assign stack_wdata1 = stash ? leaf_addr[127:64] : {stack_word[3], stack_word[2]};
  assign stack_wmask1 = stash ? '1 : {{32{stack_word_write[3]}}, {32{stack_word_write[2]}}};

  // trail row
  // The parent of a popped node gets one more child taken, in the done form
  // when the node was its last interior hit.
  always_comb begin
    parent_value = 3'd0;
    for (int j = 0; j < TRAIL_LEVELS; j++) begin
      if (LEVEL_W'(j + 1) == s1_pop_level) begin
        parent_value = s1_trail[3*j +: 3];
      end
    end
  end

  assign pop_value = advanced(taken(parent_value), s1_pop_last);

  always_comb begin
    for (int j = 0; j < TRAIL_LEVELS; j++) begin
      if ((s1_pop && LEVEL_W'(j) >= s1_pop_level) || (s1_restart && LEVEL_W'(j) > s1_restart_level)) begin
        next_trail[3*j +: 3] = 3'd0;
      end else if (s1_pop && LEVEL_W'(j + 1) == s1_pop_level) begin
        next_trail[3*j +: 3] = pop_value;
      end else if (s1_enter_first && LEVEL_W'(j) == s1_level) begin
        next_trail[3*j +: 3] = s1_enter_value;
      end else begin
        next_trail[3*j +: 3] = s1_trail[3*j +: 3];
      end
    end
  end

  assign trail_write = s1_valid && !step_end;
  assign trail_wdata = {(64 - TRAIL_W)'(0), next_trail};

  // leaf requests
  assign leaf_enqueue = s1_valid && s1_leaf_count != 3'd0 && !stash;
  assign leaf_count = s1_leaf_count;
  assign leaf_ray_id = s1_ray_id;
  assign leaf_tmax = s1_tmax;

  for (genvar m = 0; m < 4; m++) begin : g_leaf
    assign leaf_addr[ADDR_W*m +: ADDR_W] = s1_child_ref[ADDR_W*s1_leaf_child[2*m +: 2] +: ADDR_W];
  end

  // depth limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_error <= 1'b0;
    end else begin
      depth_error <= s1_valid && s1_depth_error;
    end
  end

endmodule
