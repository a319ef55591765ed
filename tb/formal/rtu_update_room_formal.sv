// Formal harness of the tmax update path from the east pins into the hit queue of slice 0
module rtu_update_room_formal
  import rtu_pkg::*;
(
  input  logic rst_n,

  // east pins
  input  logic [1:0] tmax_valid,
  input  logic [2*RAY_ID_W-1:0] tmax_ray_id,
  input  logic [1:0] tmax_hit,
  input  logic [63:0] tmax_value,

  // slice 0 surroundings
  input  logic [SLOTS-1:0] busy_slots,
  input  logic [SLOTS*RAY_ID_W-1:0] slot_ray_ids,
  input  logic read_grant,
  input  logic write_grant,
  input  logic [RAY_W-1:0] ram_rdata
);

  localparam int UPDATE_W = RAY_ID_W + 1 + 32;
  localparam int RESET_CYCLES = 2;

  logic clk;
  logic scan_en;
  logic east_rst_n;
  logic slice_rst_n;

  logic [1:0] tmax_ready;
  logic [1:0] accepted_valid;
  logic [2*RAY_ID_W-1:0] accepted_ray_id;
  logic [1:0] accepted_hit;
  logic [63:0] accepted_tmax;
  logic [1:0] update_valid;
  logic [1:0][UPDATE_W-1:0] update;
  logic [2*RAY_ID_W-1:0] update_ray_id;
  logic [1:0] update_hit;
  logic [63:0] update_tmax;
  logic update_room;

  logic [2:0] release_valid;
  logic [3*SLOT_W-1:0] release_slot;
  logic read_request;
  logic write_request;
  logic [SLOT_W-1:0] access_slot;
  logic [RAY_W-1:0] access_data;
  logic demand;

  rtu_formal_clock u_clock (
    .clk(clk)
  );

  // functional mode
  assign scan_en = 1'b0;

  // core reset copies
  rtu_top_reset u_east_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(east_rst_n)
  );

  rtu_top_reset u_slice_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(slice_rst_n)
  );

  // east strip
  // Slices 1 to 3 always report room. Any other value can only lower
  // tmax_ready, which the free tmax_valid already covers.
  rtu_top_updates u_updates (
    .clk(clk),
    .rst_n(east_rst_n),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_ray_id(tmax_ray_id),
    .tmax_hit(tmax_hit),
    .tmax_value(tmax_value),
    .update_room({{(SLICES-1){1'b1}}, update_room}),
    .update_valid(accepted_valid),
    .update_ray_id(accepted_ray_id),
    .update_hit(accepted_hit),
    .update_tmax(accepted_tmax)
  );

  // pair 0 stages
  for (genvar lane = 0; lane < 2; lane++) begin : g_update
    rtu_top_stage #(
      .WIDTH(UPDATE_W)
    ) u_update_stage (
      .clk(clk),
      .rst_n(east_rst_n),
      .scan_en(scan_en),
      .in_valid(accepted_valid[lane]),
      .in_data({accepted_ray_id[lane*RAY_ID_W +: RAY_ID_W], accepted_hit[lane], accepted_tmax[lane*32 +: 32]}),
      .out_valid(update_valid[lane]),
      .out_data(update[lane])
    );

    assign update_ray_id[lane*RAY_ID_W +: RAY_ID_W] = update[lane][UPDATE_W-1 -: RAY_ID_W];
    assign update_hit[lane] = update[lane][32];
    assign update_tmax[lane*32 +: 32] = update[lane][31:0];
  end

  // slice 0 update unit
  rtu_slice_update u_update (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_ray_id(update_ray_id),
    .update_hit(update_hit),
    .update_tmax(update_tmax),
    .update_room(update_room),
    .busy_slots(busy_slots),
    .slot_ray_ids(slot_ray_ids),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .read_request(read_request),
    .write_request(write_request),
    .access_slot(access_slot),
    .access_data(access_data),
    .read_grant(read_grant),
    .write_grant(write_grant),
    .ram_rdata(ram_rdata),
    .demand(demand)
  );

  bind rtu_slice_update rtu_update_room_check #(
    .ENTRIES(ENTRIES),
    .POINTER_W(POINTER_W)
  ) u_room_check (
    .clk(clk),
    .rst_n(rst_n),
    .occupancy(occupancy),
    .enqueue(enqueue)
  );

  // initial reset
  // Two cycles clear every register on this path, and a longer reset only
  // holds them there. Later resets are free.
  logic [1:0] reset_count = '0;

  always_ff @(posedge clk) begin
    if (reset_count != 2'(RESET_CYCLES)) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  always_comb begin
    if (reset_count != 2'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // SRAM port grants only what is asked for
  always_comb begin
    assume (!read_grant || read_request);
    assume (!write_grant || write_request);
  end

  // busy slots carry distinct ray IDs
  for (genvar first = 0; first < SLOTS; first++) begin : g_distinct
    for (genvar second = first + 1; second < SLOTS; second++) begin : g_other
      always_comb begin
        if (busy_slots[first] && busy_slots[second]) begin
          assume (slot_ray_ids[first*RAY_ID_W +: RAY_ID_W] != slot_ray_ids[second*RAY_ID_W +: RAY_ID_W]);
        end
      end
    end
  end

endmodule
