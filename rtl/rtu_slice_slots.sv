// Per-slot state of the rays in a slice. Every event that moves a slot (intake,
// issue, an answer or its drop, a wake, a traversal step, a completion) names
// its slot, and a slot has at most one node in flight, so at most one event
// touches a slot at any edge and the next state is a plain merge. Leaf counts go
// up with each step's leaf requests and down with each leaf's update. A step
// whose leaf requests were stashed leaves its slot stashed until they are sent,
// and only then does the slot ask for its next node or end. A slot whose
// traversal has ended and whose count is zero sends its completion on credit and
// is freed as the completion leaves.
module rtu_slice_slots
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LINE_W-1:0] root_line,

  // intake
  output logic [SLOTS-1:0] free_slots,
  input  logic intake_valid,
  input  logic [SLOT_W-1:0] intake_slot,
  input  logic [RAY_ID_W-1:0] intake_ray_id,

  // issue
  output logic [SLOTS-1:0] ready_slots,
  input  logic grant_valid,
  input  logic [SLOT_W-1:0] grant_slot,
  output logic [LINE_W-1:0] grant_line,

  // miss and retry answers
  input  logic event_valid,
  input  logic event_park,
  input  logic [SLOT_W-1:0] event_slot,
  input  logic [ENTRY_W-1:0] event_entry,
  input  logic event_gen,

  // dropped answers
  input  logic resend_valid,
  input  logic [SLOT_W-1:0] resend_slot,

  // miss wakes
  input  logic wake_valid,
  input  logic [ENTRY_W-1:0] wake_entry,
  input  logic wake_gen,

  // slot read for the traversal step
  input  logic [SLOT_W-1:0] field_slot,
  output logic [RAY_ID_W-1:0] field_ray_id,
  output logic [LEVEL_W-1:0] field_level,
  output logic [LEVEL_W-1:0] field_target,
  output logic [1:0] field_stack_pointer,
  output logic [2:0] field_stack_depth,
  output logic field_fresh,
  output logic [5:0] field_count,

  // traversal step
  input  logic step_valid,
  input  logic step_stash,
  input  logic step_end,
  input  logic [SLOT_W-1:0] step_slot,
  input  logic [LINE_W-1:0] step_line,
  input  logic [LEVEL_W-1:0] step_level,
  input  logic [LEVEL_W-1:0] step_target,
  input  logic [1:0] step_stack_pointer,
  input  logic [2:0] step_stack_depth,
  input  logic [2:0] step_leaves,
  input  logic [31:0] step_tmax,

  // stashed leaf requests
  output logic [SLOTS-1:0] stash_ready,
  input  logic [SLOT_W-1:0] pick_slot,
  output logic [2:0] pick_count,
  input  logic flush_valid,
  input  logic [SLOT_W-1:0] flush_slot,
  output logic [2:0] flush_count,
  output logic [RAY_ID_W-1:0] flush_ray_id,
  output logic [31:0] flush_tmax,

  // leaf updates taken
  input  logic [2:0] release_valid,
  input  logic [3*SLOT_W-1:0] release_slot,

  // ray-ID match
  output logic [SLOTS-1:0] busy_slots,
  output logic [SLOTS*RAY_ID_W-1:0] slot_ray_ids,

  // completions
  output logic done_valid,
  output logic [RAY_ID_W-1:0] done_ray_id,
  input  logic done_credit,
  output logic ray_credit
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] READY = 3'd1;
  localparam logic [2:0] ISSUED = 3'd2;
  localparam logic [2:0] PARKED = 3'd3;
  localparam logic [2:0] ENDED = 3'd4;
  localparam logic [2:0] STASHED = 3'd5;

  logic [5:0] slot_count [SLOTS];
  logic [RAY_ID_W-1:0] slot_ray_id [SLOTS];
  logic [LINE_W-1:0] slot_line [SLOTS];
  logic [LEVEL_W-1:0] slot_level [SLOTS];
  logic [LEVEL_W-1:0] slot_target [SLOTS];
  logic [1:0] slot_stack_pointer [SLOTS];
  logic [2:0] slot_stack_depth [SLOTS];
  logic [SLOTS-1:0] slot_fresh;
  logic [SLOTS-1:0] finished;
  logic [2:0] slot_stashed_count [SLOTS];
  logic [31:0] slot_stashed_tmax [SLOTS];

  logic wake_valid_q;
  logic [ENTRY_W-1:0] wake_entry_q;
  logic wake_gen_q;
  logic [MISS_ENTRIES-1:0] woken_seen;
  logic [MISS_ENTRIES-1:0] woken_gen;
  logic event_woken;

  logic pick;
  logic pick_valid;
  logic [SLOT_W-1:0] done_slot;
  logic [SLOT_W-1:0] first_finished;
  logic any_finished;
  logic [1:0] done_credits;

  // wakes and the last generation woken per miss entry
  // A park answer can arrive after the wake of its own generation, so it is
  // checked against the table and against the wake taken at this same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid_q <= 1'b0;
      woken_seen <= '0;
    end else begin
      wake_valid_q <= wake_valid;
      if (wake_valid_q) begin
        woken_seen[wake_entry_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wake_valid) begin
      wake_entry_q <= wake_entry;
      wake_gen_q <= wake_gen;
    end
    if (wake_valid_q) begin
      woken_gen[wake_entry_q] <= wake_gen_q;
    end
  end

  assign event_woken = (woken_seen[event_entry] && woken_gen[event_entry] == event_gen)
                    || (wake_valid_q && wake_entry_q == event_entry && wake_gen_q == event_gen);

  // slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic intake_hit;
    logic grant_hit;
    logic event_hit;
    logic resend_hit;
    logic step_hit;
    logic wake_hit;
    logic free_hit;
    logic flush_hit;
    logic stash_clk;
    logic [2:0] stashed_count;
    logic [31:0] stashed_tmax;
    logic stashed_end;
    logic [1:0] released;
    logic [2:0] added;
    logic path_write;
    logic path_clk;
    logic id_clk;
    logic [2:0] state;
    logic [5:0] count;
    logic [RAY_ID_W-1:0] ray_id;
    logic [LINE_W-1:0] line;
    logic [LEVEL_W-1:0] level;
    logic [LEVEL_W-1:0] target;
    logic [1:0] stack_pointer;
    logic [2:0] stack_depth;
    logic fresh;
    logic [ENTRY_W-1:0] park_entry;
    logic park_gen;

    assign intake_hit = intake_valid && intake_slot == SLOT_W'(s);
    assign grant_hit = grant_valid && grant_slot == SLOT_W'(s);
    assign event_hit = event_valid && event_slot == SLOT_W'(s);
    assign resend_hit = resend_valid && resend_slot == SLOT_W'(s);
    assign step_hit = step_valid && step_slot == SLOT_W'(s);
    assign wake_hit = wake_valid_q && state == PARKED && park_entry == wake_entry_q && park_gen == wake_gen_q;
    assign free_hit = pick_valid && done_slot == SLOT_W'(s);
    assign flush_hit = flush_valid && flush_slot == SLOT_W'(s);

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= FREE;
      end else if (intake_hit) begin
        state <= READY;
      end else if (grant_hit) begin
        state <= ISSUED;
      end else if (event_hit) begin
        state <= (event_park && !event_woken) ? PARKED : READY;
      end else if (resend_hit) begin
        state <= READY;
      end else if (step_hit) begin
        state <= step_stash ? STASHED : step_end ? ENDED : READY;
      end else if (flush_hit) begin
        state <= stashed_end ? ENDED : READY;
      end else if (wake_hit) begin
        state <= READY;
      end else if (free_hit) begin
        state <= FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (event_hit && event_park) begin
        park_entry <= event_entry;
        park_gen <= event_gen;
      end
    end

    // stashed leaf requests
    rtu_clock_gate u_stash_gate (
      .clk(clk),
      .enable(step_hit && step_stash),
      .scan_en(scan_en),
      .gated_clk(stash_clk)
    );

    always_ff @(posedge stash_clk) begin
      stashed_count <= step_leaves;
      stashed_tmax <= step_tmax;
      stashed_end <= step_end;
    end

    // outstanding leaves
    // Stashed requests count from the edge at which they enter the queue.
    assign added = (step_hit && !step_stash) ? step_leaves : flush_hit ? stashed_count : 3'd0;
    assign released = 2'(release_valid[0] && release_slot[0 +: SLOT_W] == SLOT_W'(s))
                    + 2'(release_valid[1] && release_slot[SLOT_W +: SLOT_W] == SLOT_W'(s))
                    + 2'(release_valid[2] && release_slot[2*SLOT_W +: SLOT_W] == SLOT_W'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 6'(added) - 6'(released);
      end
    end

    // traversal position
    assign path_write = intake_hit || step_hit;

    rtu_clock_gate u_path_gate (
      .clk(clk),
      .enable(path_write),
      .scan_en(scan_en),
      .gated_clk(path_clk)
    );

    always_ff @(posedge path_clk) begin
      if (intake_hit) begin
        line <= root_line;
        level <= '0;
        target <= '0;
        stack_pointer <= '0;
        stack_depth <= '0;
        fresh <= 1'b1;
      end else begin
        line <= step_line;
        level <= step_level;
        target <= step_target;
        stack_pointer <= step_stack_pointer;
        stack_depth <= step_stack_depth;
        fresh <= 1'b0;
      end
    end

    // ray ID
    rtu_clock_gate u_id_gate (
      .clk(clk),
      .enable(intake_hit),
      .scan_en(scan_en),
      .gated_clk(id_clk)
    );

    always_ff @(posedge id_clk) begin
      ray_id <= intake_ray_id;
    end

    assign slot_count[s] = count;
    assign slot_ray_id[s] = ray_id;
    assign slot_line[s] = line;
    assign slot_level[s] = level;
    assign slot_target[s] = target;
    assign slot_stack_pointer[s] = stack_pointer;
    assign slot_stack_depth[s] = stack_depth;
    assign slot_fresh[s] = fresh;
    assign free_slots[s] = state == FREE;
    assign ready_slots[s] = state == READY;
    assign busy_slots[s] = state != FREE;
    assign finished[s] = state == ENDED && count == 6'd0 && !free_hit;
    assign stash_ready[s] = state == STASHED && 7'(count) + 7'(stashed_count) <= 7'd63;
    assign slot_stashed_count[s] = stashed_count;
    assign slot_stashed_tmax[s] = stashed_tmax;
    assign slot_ray_ids[s*RAY_ID_W +: RAY_ID_W] = ray_id;
  end

  // read ports
  assign grant_line = slot_line[grant_slot];
  assign field_ray_id = slot_ray_id[field_slot];
  assign field_level = slot_level[field_slot];
  assign field_target = slot_target[field_slot];
  assign field_stack_pointer = slot_stack_pointer[field_slot];
  assign field_stack_depth = slot_stack_depth[field_slot];
  assign field_fresh = slot_fresh[field_slot];
  assign field_count = slot_count[field_slot];
  assign pick_count = slot_stashed_count[pick_slot];
  assign flush_count = slot_stashed_count[flush_slot];
  assign flush_ray_id = slot_ray_id[flush_slot];
  assign flush_tmax = slot_stashed_tmax[flush_slot];

  // completion pick
  // The picked slot stays ended until its completion leaves at the next edge, so
  // it is masked from the pick meanwhile.
  rtu_slice_first #(
    .WIDTH(SLOTS)
  ) u_first_finished (
    .bits(finished),
    .index(first_finished)
  );

  assign any_finished = |finished;
  assign pick = any_finished && done_credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      done_valid <= 1'b0;
      ray_credit <= 1'b0;
      done_credits <= 2'd2;
    end else begin
      pick_valid <= pick;
      done_valid <= pick_valid;
      ray_credit <= pick_valid;
      done_credits <= done_credits - 2'(pick) + 2'(done_credit);
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (pick) begin
      done_slot <= first_finished;
    end
    if (pick_valid) begin
      done_ray_id <= slot_ray_id[done_slot];
    end
  end

endmodule
