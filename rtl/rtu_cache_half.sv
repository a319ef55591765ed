// Half-line datapath of the node cache, placed beside its column of data SRAMs.
// It holds the fill data for the column, registers each bank's read, and muxes the
// banks' half-lines into the answer register of every slice, so that only the
// selected half-lines leave the column.
// Each group of 64 answer bits takes its bank selects from a register of its own,
// loaded from stage A as the lookup's stage-T slice register is: one register
// with 512 loads across the column took 550 ps of buffers at SS in the routed
// node cache and missed setup by 130 ps on the north banks' answers to slice 3.
module rtu_cache_half
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // fill data
  input  logic fill_valid,
  input  logic [NODE_W/2-1:0] fill_data,
  output logic [NODE_W/2-1:0] write_data,

  // bank reads
  input  logic [BANKS-1:0] read_valid,
  input  logic [BANKS-1:0][NODE_W/2-1:0] read_data,
  input  logic [BANKS-1:0][SLICES-1:0] a_slice,
  input  logic [BANKS-1:0][SLICES-1:0] t_slice,
  input  logic [BANKS-1:0] t_hit,

  // answers
  output logic [SLICES-1:0][NODE_W/2-1:0] rsp_data
);

  localparam int HALF_W = NODE_W / 2;
  localparam int GROUPS = 4;
  localparam int GROUP_W = HALF_W / GROUPS;

  logic fill_clk;
  logic [BANKS-1:0][HALF_W-1:0] bank_data;

  // fill data register
  rtu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    write_data <= fill_data;
  end

  // bank read registers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_clk;
    logic [HALF_W-1:0] data;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid[b]),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data <= read_data[b];
    end

    assign bank_data[b] = data;
  end

  // crossbar and answer registers
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BANKS-1:0] select;
    logic [HALF_W-1:0] selected;
    logic slice_clk;
    logic [HALF_W-1:0] answer;

    for (genvar b = 0; b < BANKS; b++) begin : g_select
      assign select[b] = t_slice[b][s];
    end

    // Banks 0 and 1 stand in the north half of the column and banks 2 and 3
    // in the south half. Each pair is merged in its own half, so that only
    // one half-line per slice crosses the center band. Every group has its own
    // copy of the selects, which synthesis keeps apart.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [BANKS-1:0] group_select;
      logic [GROUP_W-1:0] north_pair;
      logic [GROUP_W-1:0] south_pair;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_select <= '0;
        end else begin
          for (int b = 0; b < BANKS; b++) begin
            group_select[b] <= a_slice[b][s];
          end
        end
      end

      assign north_pair = ({GROUP_W{group_select[0]}} & bank_data[0][g*GROUP_W +: GROUP_W])
        | ({GROUP_W{group_select[1]}} & bank_data[1][g*GROUP_W +: GROUP_W]);
      assign south_pair = ({GROUP_W{group_select[2]}} & bank_data[2][g*GROUP_W +: GROUP_W])
        | ({GROUP_W{group_select[3]}} & bank_data[3][g*GROUP_W +: GROUP_W]);
      assign selected[g*GROUP_W +: GROUP_W] = north_pair | south_pair;
    end

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(|(select & t_hit)),
      .scan_en(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      answer <= selected;
    end

    assign rsp_data[s] = answer;
  end

endmodule
