// Hit queue of a slice's update unit must never take an entry while full
module rtu_update_room_check #(
  parameter int ENTRIES = 16,
  parameter int POINTER_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [POINTER_W:0] occupancy,
  input  logic [1:0] enqueue
);

  logic reset_seen = 1'b0;
  logic [POINTER_W+1:0] filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A dequeue at the same edge is not credited. That is stricter than the queue
  // needs, since the head was copied into the engine at its grant.
  assign filled = (POINTER_W+2)'(occupancy) + (POINTER_W+2)'(enqueue[0]) + (POINTER_W+2)'(enqueue[1]);

  always_comb begin
    if (reset_seen) begin
      queue_never_overflows: assert (filled <= (POINTER_W+2)'(ENTRIES));
      queue_fills: cover (occupancy == (POINTER_W+1)'(ENTRIES));
    end
  end

endmodule
