// Control outputs of rtu_top after resets of minimum length, in four states
`timescale 1ns/1ps

module four_state_tb;

  // Resets of the minimum length in the interface specification, unless a
  // run asks for others with +core_reset=N and +register_reset=N.
  int core_reset_cycles = 512;
  int register_reset_cycles = 4;
  localparam int WATCHED_CYCLES = 300;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic ray_in_valid = 1'b0;
  logic [1:0] leaf_ready = 2'b11;
  logic [1:0] tmax_valid = 2'b00;
  logic done_ready = 1'b1;
  logic miss_ready = 1'b1;
  logic fill_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;

  logic ray_in_ready;
  logic [1:0] leaf_valid;
  logic [1:0] tmax_ready;
  logic done_valid;
  logic miss_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;

  rtu_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(22'd0),
    .scan_out(),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_id(10'd0),
    .ray_in_data(256'd0),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_ray_id(),
    .leaf_addr(),
    .leaf_tmax(),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_ray_id(20'd0),
    .tmax_hit(2'd0),
    .tmax_value(64'd0),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_ray_id(),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(),
    .fill_valid(fill_valid),
    .fill_line(26'd0),
    .fill_data(512'd0),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // clocks, reg_clk offset so that the edges never meet
  always #0.5 clk = ~clk;
  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // control outputs, checked on every falling edge once the resets are over
  int errors = 0;
  bit core_watch = 1'b0;
  bit register_watch = 1'b0;

  always @(negedge clk) begin
    if (core_watch && (^{ray_in_ready, leaf_valid, tmax_ready, done_valid, miss_valid}) === 1'bx) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL at %0t: ray_in_ready %b leaf_valid %b tmax_ready %b done_valid %b miss_valid %b",
                 $time, ray_in_ready, leaf_valid, tmax_ready, done_valid, miss_valid);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_watch && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL at %0t: reg_ack %b", $time, reg_ack);
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("register_reset=%d", register_reset_cycles));
    $display("resets: rst_n %0d clk cycles, reg_rst_n %0d reg_clk cycles", core_reset_cycles, register_reset_cycles);

    // both resets from time zero, released after a rising edge of their clock
    fork
      begin
        repeat (register_reset_cycles) @(posedge reg_clk);
        #0.2 reg_rst_n = 1'b1;
        @(negedge reg_clk);
        register_watch = 1'b1;
      end
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #0.2 rst_n = 1'b1;
        @(negedge clk);
        core_watch = 1'b1;
      end
    join

    // An ID read crosses both ways between the clocks while the outputs are watched.
    @(posedge reg_clk);
    #0.2 reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    if (reg_rdata !== 32'h5254_0001) begin
      errors++;
      $display("FAIL ID read returned %h", reg_rdata);
    end
    @(posedge reg_clk);
    #0.2 reg_req = 1'b0;
    wait (reg_ack === 1'b0);

    repeat (WATCHED_CYCLES) @(posedge clk);
    if (errors != 0) begin
      $display("four-state: %0d unknown control outputs after reset", errors);
      $fatal(1);
    end
    $display("four-state: every control output known for %0d clk cycles after reset", WATCHED_CYCLES);
    $finish;
  end

  // A read that never completes ends the run.
  initial begin
    #20000;
    $display("FAIL time-out at %0t, reg_ack %b", $time, reg_ack);
    $fatal(1);
  end

endmodule
