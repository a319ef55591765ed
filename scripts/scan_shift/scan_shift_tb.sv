// Scan shift through every chain of one level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHECKED = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every input that is not named here is tied low by the simulator.
  `LEVEL u_dut (
    .clk(clk),
`ifdef REGISTER_CLOCK
    .reg_clk(clk),
    .reg_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test clock, 100 MHz
  always #5 clk = ~clk;

  logic [CHAINS-1:0] sent [LONGEST + CHECKED];
  logic [31:0] pattern [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;

  initial begin
    foreach (pattern[c]) begin
      pattern[c] = 32'h9E37_79B9 ^ (c * 32'h0101_0101) ^ 32'h1;
      checked[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
    end

    // A bit driven before edge t leaves a chain of length L after edge t + L - 1.
    for (int t = 0; t < LONGEST + CHECKED; t++) begin
      foreach (pattern[c]) begin
        scan_in[c] = pattern[c][0];
        pattern[c] = {pattern[c][30:0], pattern[c][31] ^ pattern[c][21] ^ pattern[c][1] ^ pattern[c][0]};
      end
      sent[t] = scan_in;
      @(posedge clk);
      #1;
      foreach (scan_out[c]) begin
        if (t >= LENGTH[c] - 1 && t < LENGTH[c] - 1 + CHECKED) begin
          checked[c]++;
          if (scan_out[c] !== (sent[t - LENGTH[c] + 1][c] ^ INVERTED[c])) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = t;
            end
          end
        end
      end
    end

    failed = 0;
    foreach (errors[c]) begin
      if (errors[c] != 0 || checked[c] != CHECKED) begin
        failed++;
        $display("FAIL chain %0d (%0d flops): %0d of %0d bits wrong, the first after edge %0d",
                 c, LENGTH[c], errors[c], checked[c], first_error[c]);
      end else if (INVERTED[c]) begin
        $display("chain %0d: %0d bits out after exactly %0d edges, inverted", c, checked[c], LENGTH[c]);
      end else begin
        $display("chain %0d: %0d bits out after exactly %0d edges", c, checked[c], LENGTH[c]);
      end
    end
    if (failed != 0) begin
      $display("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
