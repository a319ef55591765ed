// Core clock for the formal runs, one edge every second solver step
module rtu_formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
