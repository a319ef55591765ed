// Core reset register, one copy for each partition and strip
module rtu_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

endmodule
