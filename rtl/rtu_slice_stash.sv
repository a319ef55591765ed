// Stashed leaf requests. A step whose leaf requests do not fit the leaf queue or
// the slot's leaf count is written all the same, and its requests wait in the
// slot's two stack rows. Stashed slots are picked in turn, and once the queue has
// room for the picked slot's requests and the step leaves the rows' read port
// free, the rows are read and the requests enter the queue at the next edge.
module rtu_slice_stash
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // slots whose requests may go
  input  logic [SLOTS-1:0] stash_ready,
  output logic [SLOT_W-1:0] pick_slot,
  input  logic [2:0] pick_count,

  // row read, taken only when the step does not read
  input  logic box_valid,
  output logic row_read,

  // leaf queue
  input  logic [3:0] leaf_free,
  output logic flush_valid,
  output logic [SLOT_W-1:0] flush_slot,
  output logic leaf_blocked
);

  logic pick_valid;
  logic [SLOTS-1:0] above;
  logic [SLOTS-1:0] ready_above;
  logic [SLOT_W-1:0] first_above;
  logic [SLOT_W-1:0] first_any;
  logic pick;
  logic go;

  // round robin from the slot after the last one sent
  assign ready_above = stash_ready & above;

  rtu_slice_first #(
    .WIDTH(SLOTS)
  ) u_first_above (
    .bits(ready_above),
    .index(first_above)
  );

  rtu_slice_first #(
    .WIDTH(SLOTS)
  ) u_first_any (
    .bits(stash_ready),
    .index(first_any)
  );

  // The slot being sent is still stashed at the flush edge, so no pick is made
  // until then.
  assign pick = !pick_valid && !flush_valid && |stash_ready;
  assign go = pick_valid && !box_valid && 4'(pick_count) <= leaf_free;
  assign row_read = go;

  // While a stash waits or is sent, every step with leaf requests stashes as
  // well, so that the queue's room goes to the stash and the two never write it
  // at the same edge.
  assign leaf_blocked = pick_valid || flush_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      flush_valid <= 1'b0;
      above <= '1;
    end else begin
      pick_valid <= pick || (pick_valid && !go);
      flush_valid <= go;
      if (go) begin
        above <= ~((SLOTS'(1) << pick_slot << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_slot <= |ready_above ? first_above : first_any;
    end
    if (go) begin
      flush_slot <= pick_slot;
    end
  end

endmodule
