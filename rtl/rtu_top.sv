module rtu_top
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  // Chains 21 and 20 are the top's own, stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0] scan_out,

  // west: ray intake
  input  logic ray_in_valid,
  output logic ray_in_ready,
  input  logic [9:0] ray_in_id,
  input  logic [255:0] ray_in_data,

  // east: leaf requests, two lanes
  output logic [1:0] leaf_valid,
  input  logic [1:0] leaf_ready,
  output logic [19:0] leaf_ray_id,
  output logic [63:0] leaf_addr,
  output logic [63:0] leaf_tmax,

  // east: tmax updates, two lanes
  input  logic [1:0] tmax_valid,
  output logic [1:0] tmax_ready,
  input  logic [19:0] tmax_ray_id,
  input  logic [1:0] tmax_hit,
  input  logic [63:0] tmax_value,

  // east: completions
  output logic done_valid,
  input  logic done_ready,
  output logic [9:0] done_ray_id,

  // north: misses and fills
  output logic miss_valid,
  input  logic miss_ready,
  output logic [25:0] miss_line,
  input  logic fill_valid,
  input  logic [25:0] fill_line,
  input  logic [511:0] fill_data,

  // south: register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata
);

  localparam int LEAF_W = RAY_ID_W + ADDR_W + 32;
  localparam int UPDATE_W = RAY_ID_W + 1 + 32;

  // ray intake
  logic [SLICES-1:0] dispatch;
  logic [RAY_ID_W-1:0] intake_ray_id;
  logic [RAY_W-1:0] intake_ray_data;
  logic [SLICES-1:0] ray_valid;
  logic [SLICES-1:0][RAY_ID_W-1:0] ray_id;
  logic [SLICES-1:0][RAY_W-1:0] ray_data;
  logic [SLICES-1:0] ray_credit;
  logic [SLICES-1:0] returned_credit;

  // node requests and answers
  logic [SLICES-1:0] node_req_valid;
  logic [SLICES*SLOT_W-1:0] node_req_slot;
  logic [SLICES*LINE_W-1:0] node_req_line;
  logic [SLICES-1:0] node_req_credit;
  logic [SLICES-1:0] node_rsp_valid;
  logic [SLICES*2-1:0] node_rsp_status;
  logic [SLICES*SLOT_W-1:0] node_rsp_slot;
  logic [SLICES*ENTRY_W-1:0] node_rsp_entry;
  logic [SLICES-1:0] node_rsp_gen;
  logic [SLICES-1:0] node_rsp_drop;
  logic [SLICES*NODE_W-1:0] node_rsp_data;
  logic wake_valid;
  logic [ENTRY_W-1:0] wake_entry;
  logic wake_gen;

  // leaf requests
  logic [SLICES-1:0] slice_leaf_valid;
  logic [SLICES-1:0][LEAF_W-1:0] slice_leaf;
  logic [SLICES-1:0] leaf_credit;
  logic [SLICES-1:0] spine_leaf_valid;
  logic [SLICES-1:0][LEAF_W-1:0] spine_leaf;
  logic [1:0][LEAF_W-1:0] lane_leaf;

  // tmax updates
  logic [1:0] accepted_valid;
  logic [2*RAY_ID_W-1:0] accepted_ray_id;
  logic [1:0] accepted_hit;
  logic [63:0] accepted_tmax;
  logic [1:0][1:0] update_valid;
  logic [1:0][1:0][UPDATE_W-1:0] update;
  logic [1:0][2*RAY_ID_W-1:0] update_ray_id;
  logic [1:0][1:0] update_hit;
  logic [1:0][63:0] update_tmax;
  logic [SLICES-1:0] update_room;

  // completions
  logic [SLICES-1:0] slice_done_valid;
  logic [SLICES-1:0][RAY_ID_W-1:0] slice_done_ray_id;
  logic [SLICES-1:0] done_credit;
  logic [SLICES-1:0] spine_done_valid;
  logic [SLICES-1:0][RAY_ID_W-1:0] spine_done_ray_id;
  logic done_taken;

  // misses and fills
  logic cache_miss_valid;
  logic [LINE_W-1:0] cache_miss_line;
  logic miss_credit;
  logic fill_valid_q;
  logic [LINE_W-1:0] fill_line_q;
  logic [NODE_W-1:0] fill_data_q;

  // registers and events
  logic request;
  logic request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] read_data;
  logic core_up;
  logic invalidate;
  logic [LINE_W-1:0] root_line;
  logic [SLICES-1:0] visit_event;
  logic [SLICES-1:0] depth_error;
  logic miss_event;

  // Core reset, registered at the same edge for each partition and strip, so
  // that all of them leave reset together one cycle after rst_n. The copies
  // are separate instances because synthesis would merge equal registers,
  // and one register cannot reach every corner of the die in a cycle.
  logic [SLICES-1:0] slice_rst_n;
  logic cache_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic south_rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    rtu_top_reset u_reset (
      .clk(clk),
      .rst_n(rst_n),
      .core_rst_n(slice_rst_n[s])
    );
  end

  rtu_top_reset u_cache_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(cache_rst_n)
  );

  rtu_top_reset u_west_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(west_rst_n)
  );

  rtu_top_reset u_east_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(east_rst_n)
  );

  rtu_top_reset u_south_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(south_rst_n)
  );

  // west strip: ray intake
  rtu_top_intake u_intake (
    .clk(clk),
    .rst_n(west_rst_n),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_id(ray_in_id),
    .ray_in_data(ray_in_data),
    .slot_credit(returned_credit),
    .dispatch(dispatch),
    .ray_id(intake_ray_id),
    .ray_data(intake_ray_data)
  );

  // Per slice: ray register toward the slice, and the leaf and completion
  // spine registers on the way east. Slices 2 and 3 take their rays and give
  // back their slot credits across the whole die, about 570 um from the west
  // pins, so each of them has a second ray register beside its ray pins and a
  // register on its credit, halfway along.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic staged_valid;
    logic [RAY_ID_W+RAY_W-1:0] staged_ray;

    rtu_top_stage #(
      .WIDTH(RAY_ID_W + RAY_W)
    ) u_ray_stage (
      .clk(clk),
      .rst_n(slice_rst_n[s]),
      .scan_en(scan_en),
      .in_valid(dispatch[s]),
      .in_data({intake_ray_id, intake_ray_data}),
      .out_valid(staged_valid),
      .out_data(staged_ray)
    );

    if (s >= 2) begin : g_far
      logic credit_q;

      rtu_top_stage #(
        .WIDTH(RAY_ID_W + RAY_W)
      ) u_ray_relay (
        .clk(clk),
        .rst_n(slice_rst_n[s]),
        .scan_en(scan_en),
        .in_valid(staged_valid),
        .in_data(staged_ray),
        .out_valid(ray_valid[s]),
        .out_data({ray_id[s], ray_data[s]})
      );

      always_ff @(posedge clk) begin
        if (!slice_rst_n[s]) begin
          credit_q <= 1'b0;
        end else begin
          credit_q <= ray_credit[s];
        end
      end

      assign returned_credit[s] = credit_q;
    end else begin : g_near
      assign ray_valid[s] = staged_valid;
      assign {ray_id[s], ray_data[s]} = staged_ray;
      assign returned_credit[s] = ray_credit[s];
    end

    rtu_top_stage #(
      .WIDTH(LEAF_W)
    ) u_leaf_spine (
      .clk(clk),
      .rst_n(slice_rst_n[s]),
      .scan_en(scan_en),
      .in_valid(slice_leaf_valid[s]),
      .in_data(slice_leaf[s]),
      .out_valid(spine_leaf_valid[s]),
      .out_data(spine_leaf[s])
    );

    rtu_top_stage #(
      .WIDTH(RAY_ID_W)
    ) u_done_spine (
      .clk(clk),
      .rst_n(slice_rst_n[s]),
      .scan_en(scan_en),
      .in_valid(slice_done_valid[s]),
      .in_data(slice_done_ray_id[s]),
      .out_valid(spine_done_valid[s]),
      .out_data(spine_done_ray_id[s])
    );
  end

  // east strip: leaf lanes, lane 0 for slices 0 and 1, lane 1 for slices 2 and 3
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    rtu_top_merge #(
      .SOURCES(2),
      .WIDTH(LEAF_W),
      .CREDITS(4)
    ) u_leaf_lane (
      .clk(clk),
      .rst_n(east_rst_n),
      .scan_en(scan_en),
      .in_valid(spine_leaf_valid[2*lane +: 2]),
      .in_data(spine_leaf[2*lane +: 2]),
      .in_credit(leaf_credit[2*lane +: 2]),
      .out_valid(leaf_valid[lane]),
      .out_ready(leaf_ready[lane]),
      .out_data(lane_leaf[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .out_taken()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign leaf_ray_id[lane*RAY_ID_W +: RAY_ID_W] = lane_leaf[lane][LEAF_W-1 -: RAY_ID_W];
    assign leaf_addr[lane*ADDR_W +: ADDR_W] = lane_leaf[lane][63:32];
    assign leaf_tmax[lane*32 +: 32] = lane_leaf[lane][31:0];
  end

  // east strip: completions
  rtu_top_merge #(
    .SOURCES(SLICES),
    .WIDTH(RAY_ID_W),
    .CREDITS(2)
  ) u_done_merge (
    .clk(clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .in_valid(spine_done_valid),
    .in_data(spine_done_ray_id),
    .in_credit(done_credit),
    .out_valid(done_valid),
    .out_ready(done_ready),
    .out_data(done_ray_id),
    .out_taken(done_taken)
  );

  // east strip: tmax updates, then one copy for each pair of slices
  rtu_top_updates u_updates (
    .clk(clk),
    .rst_n(east_rst_n),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_ray_id(tmax_ray_id),
    .tmax_hit(tmax_hit),
    .tmax_value(tmax_value),
    .update_room(update_room),
    .update_valid(accepted_valid),
    .update_ray_id(accepted_ray_id),
    .update_hit(accepted_hit),
    .update_tmax(accepted_tmax)
  );

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar lane = 0; lane < 2; lane++) begin : g_update
      rtu_top_stage #(
        .WIDTH(UPDATE_W)
      ) u_update_stage (
        .clk(clk),
        .rst_n(east_rst_n),
        .scan_en(scan_en),
        .in_valid(accepted_valid[lane]),
        .in_data({accepted_ray_id[lane*RAY_ID_W +: RAY_ID_W], accepted_hit[lane], accepted_tmax[lane*32 +: 32]}),
        .out_valid(update_valid[pair][lane]),
        .out_data(update[pair][lane])
      );

      assign update_ray_id[pair][lane*RAY_ID_W +: RAY_ID_W] = update[pair][lane][UPDATE_W-1 -: RAY_ID_W];
      assign update_hit[pair][lane] = update[pair][lane][32];
      assign update_tmax[pair][lane*32 +: 32] = update[pair][lane][31:0];
    end
  end

  // north strip: misses toward the L1, reset with the cache
  rtu_top_merge #(
    .SOURCES(1),
    .WIDTH(LINE_W),
    .CREDITS(2)
  ) u_miss_merge (
    .clk(clk),
    .rst_n(cache_rst_n),
    .scan_en(scan_en),
    .in_valid(cache_miss_valid),
    .in_data(cache_miss_line),
    .in_credit(miss_credit),
    .out_valid(miss_valid),
    .out_ready(miss_ready),
    .out_data(miss_line),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_taken()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // north strip: fill registers, without back-pressure
  always_ff @(posedge clk) begin
    fill_valid_q <= fill_valid;
    fill_line_q <= fill_line;
    fill_data_q <= fill_data;
  end

  // south strip: register port
  rtu_reg_front u_reg_front (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .core_up(core_up)
  );

  rtu_reg_block u_reg_block (
    .clk(clk),
    .rst_n(south_rst_n),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .core_up(core_up),
    .done_taken(done_taken),
    .visit_event(visit_event),
    .depth_error(depth_error),
    .miss_event(miss_event),
    .invalidate(invalidate),
    .root_line(root_line)
  );

  // top chains
  assign scan_out[21:20] = 2'b00;

  // partition chains
  // Both ends are held at 0 while scan enable is low. The partitions'
  // timing views check a scan input without its enable, so functional mode
  // timed the south scan pins into the north slices (-108.2 ps at the top's
  // global route) and slice 2's chain end to scan_out[11] (-88.3 ps).
  logic [19:0] chain_in;
  logic [19:0] chain_out;

  assign chain_in = scan_in[19:0] & {20{scan_en}};
  assign scan_out[19:0] = chain_out & {20{scan_en}};

  // partitions
  rtu_node_cache u_node_cache (
    .clk(clk),
    .rst_n(cache_rst_n),
    .scan_en(scan_en),
    .scan_in(chain_in[19:16]),
    .scan_out(chain_out[19:16]),
    .req_valid(node_req_valid),
    .req_slot(node_req_slot),
    .req_line(node_req_line),
    .req_credit(node_req_credit),
    .rsp_valid(node_rsp_valid),
    .rsp_status(node_rsp_status),
    .rsp_slot(node_rsp_slot),
    .rsp_entry(node_rsp_entry),
    .rsp_gen(node_rsp_gen),
    .rsp_data(node_rsp_data),
    .rsp_drop(node_rsp_drop),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_gen(wake_gen),
    .miss_valid(cache_miss_valid),
    .miss_line(cache_miss_line),
    .miss_credit(miss_credit),
    .fill_valid(fill_valid_q),
    .fill_line(fill_line_q),
    .fill_data(fill_data_q),
    .invalidate(invalidate),
    .miss_event(miss_event)
  );

  rtu_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(chain_in[3:0]),
    .scan_out(chain_out[3:0]),
    .ray_valid(ray_valid[0]),
    .ray_id(ray_id[0]),
    .ray_data(ray_data[0]),
    .ray_credit(ray_credit[0]),
    .root_line(root_line),
    .node_req_valid(node_req_valid[0]),
    .node_req_slot(node_req_slot[0*SLOT_W +: SLOT_W]),
    .node_req_line(node_req_line[0*LINE_W +: LINE_W]),
    .node_req_credit(node_req_credit[0]),
    .node_rsp_valid(node_rsp_valid[0]),
    .node_rsp_status(node_rsp_status[0*2 +: 2]),
    .node_rsp_slot(node_rsp_slot[0*SLOT_W +: SLOT_W]),
    .node_rsp_entry(node_rsp_entry[0*ENTRY_W +: ENTRY_W]),
    .node_rsp_gen(node_rsp_gen[0]),
    .node_rsp_data(node_rsp_data[0*NODE_W +: NODE_W]),
    .node_rsp_drop(node_rsp_drop[0]),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_gen(wake_gen),
    .leaf_valid(slice_leaf_valid[0]),
    .leaf_ray_id(slice_leaf[0][LEAF_W-1 -: RAY_ID_W]),
    .leaf_addr(slice_leaf[0][63:32]),
    .leaf_tmax(slice_leaf[0][31:0]),
    .leaf_credit(leaf_credit[0]),
    .update_valid(update_valid[0]),
    .update_ray_id(update_ray_id[0]),
    .update_hit(update_hit[0]),
    .update_tmax(update_tmax[0]),
    .update_room(update_room[0]),
    .done_valid(slice_done_valid[0]),
    .done_ray_id(slice_done_ray_id[0]),
    .done_credit(done_credit[0]),
    .visit_event(visit_event[0]),
    .depth_error(depth_error[0])
  );

  rtu_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(chain_in[7:4]),
    .scan_out(chain_out[7:4]),
    .ray_valid(ray_valid[1]),
    .ray_id(ray_id[1]),
    .ray_data(ray_data[1]),
    .ray_credit(ray_credit[1]),
    .root_line(root_line),
    .node_req_valid(node_req_valid[1]),
    .node_req_slot(node_req_slot[1*SLOT_W +: SLOT_W]),
    .node_req_line(node_req_line[1*LINE_W +: LINE_W]),
    .node_req_credit(node_req_credit[1]),
    .node_rsp_valid(node_rsp_valid[1]),
    .node_rsp_status(node_rsp_status[1*2 +: 2]),
    .node_rsp_slot(node_rsp_slot[1*SLOT_W +: SLOT_W]),
    .node_rsp_entry(node_rsp_entry[1*ENTRY_W +: ENTRY_W]),
    .node_rsp_gen(node_rsp_gen[1]),
    .node_rsp_data(node_rsp_data[1*NODE_W +: NODE_W]),
    .node_rsp_drop(node_rsp_drop[1]),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_gen(wake_gen),
    .leaf_valid(slice_leaf_valid[1]),
    .leaf_ray_id(slice_leaf[1][LEAF_W-1 -: RAY_ID_W]),
    .leaf_addr(slice_leaf[1][63:32]),
    .leaf_tmax(slice_leaf[1][31:0]),
    .leaf_credit(leaf_credit[1]),
    .update_valid(update_valid[0]),
    .update_ray_id(update_ray_id[0]),
    .update_hit(update_hit[0]),
    .update_tmax(update_tmax[0]),
    .update_room(update_room[1]),
    .done_valid(slice_done_valid[1]),
    .done_ray_id(slice_done_ray_id[1]),
    .done_credit(done_credit[1]),
    .visit_event(visit_event[1]),
    .depth_error(depth_error[1])
  );

  rtu_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(chain_in[11:8]),
    .scan_out(chain_out[11:8]),
    .ray_valid(ray_valid[2]),
    .ray_id(ray_id[2]),
    .ray_data(ray_data[2]),
    .ray_credit(ray_credit[2]),
    .root_line(root_line),
    .node_req_valid(node_req_valid[2]),
    .node_req_slot(node_req_slot[2*SLOT_W +: SLOT_W]),
    .node_req_line(node_req_line[2*LINE_W +: LINE_W]),
    .node_req_credit(node_req_credit[2]),
    .node_rsp_valid(node_rsp_valid[2]),
    .node_rsp_status(node_rsp_status[2*2 +: 2]),
    .node_rsp_slot(node_rsp_slot[2*SLOT_W +: SLOT_W]),
    .node_rsp_entry(node_rsp_entry[2*ENTRY_W +: ENTRY_W]),
    .node_rsp_gen(node_rsp_gen[2]),
    .node_rsp_data(node_rsp_data[2*NODE_W +: NODE_W]),
    .node_rsp_drop(node_rsp_drop[2]),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_gen(wake_gen),
    .leaf_valid(slice_leaf_valid[2]),
    .leaf_ray_id(slice_leaf[2][LEAF_W-1 -: RAY_ID_W]),
    .leaf_addr(slice_leaf[2][63:32]),
    .leaf_tmax(slice_leaf[2][31:0]),
    .leaf_credit(leaf_credit[2]),
    .update_valid(update_valid[1]),
    .update_ray_id(update_ray_id[1]),
    .update_hit(update_hit[1]),
    .update_tmax(update_tmax[1]),
    .update_room(update_room[2]),
    .done_valid(slice_done_valid[2]),
    .done_ray_id(slice_done_ray_id[2]),
    .done_credit(done_credit[2]),
    .visit_event(visit_event[2]),
    .depth_error(depth_error[2])
  );

  rtu_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(chain_in[15:12]),
    .scan_out(chain_out[15:12]),
    .ray_valid(ray_valid[3]),
    .ray_id(ray_id[3]),
    .ray_data(ray_data[3]),
    .ray_credit(ray_credit[3]),
    .root_line(root_line),
    .node_req_valid(node_req_valid[3]),
    .node_req_slot(node_req_slot[3*SLOT_W +: SLOT_W]),
    .node_req_line(node_req_line[3*LINE_W +: LINE_W]),
    .node_req_credit(node_req_credit[3]),
    .node_rsp_valid(node_rsp_valid[3]),
    .node_rsp_status(node_rsp_status[3*2 +: 2]),
    .node_rsp_slot(node_rsp_slot[3*SLOT_W +: SLOT_W]),
    .node_rsp_entry(node_rsp_entry[3*ENTRY_W +: ENTRY_W]),
    .node_rsp_gen(node_rsp_gen[3]),
    .node_rsp_data(node_rsp_data[3*NODE_W +: NODE_W]),
    .node_rsp_drop(node_rsp_drop[3]),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_gen(wake_gen),
    .leaf_valid(slice_leaf_valid[3]),
    .leaf_ray_id(slice_leaf[3][LEAF_W-1 -: RAY_ID_W]),
    .leaf_addr(slice_leaf[3][63:32]),
    .leaf_tmax(slice_leaf[3][31:0]),
    .leaf_credit(leaf_credit[3]),
    .update_valid(update_valid[1]),
    .update_ray_id(update_ray_id[1]),
    .update_hit(update_hit[1]),
    .update_tmax(update_tmax[1]),
    .update_room(update_room[3]),
    .done_valid(slice_done_valid[3]),
    .done_ray_id(slice_done_ray_id[3]),
    .done_credit(done_credit[3]),
    .visit_event(visit_event[3]),
    .depth_error(depth_error[3])
  );

endmodule
