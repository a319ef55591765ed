module rtu_slice
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // ray intake
  input  logic ray_valid,
  input  logic [RAY_ID_W-1:0] ray_id,
  input  logic [RAY_W-1:0] ray_data,
  output logic ray_credit,

  // configuration
  input  logic [LINE_W-1:0] root_line,

  // node requests
  output logic node_req_valid,
  output logic [SLOT_W-1:0] node_req_slot,
  output logic [LINE_W-1:0] node_req_line,
  input  logic node_req_credit,

  // node answers
  input  logic node_rsp_valid,
  input  logic [1:0] node_rsp_status,
  input  logic [SLOT_W-1:0] node_rsp_slot,
  input  logic [ENTRY_W-1:0] node_rsp_entry,
  input  logic node_rsp_gen,
  input  logic [NODE_W-1:0] node_rsp_data,
  output logic node_rsp_drop,

  // miss wakes
  input  logic wake_valid,
  input  logic [ENTRY_W-1:0] wake_entry,
  input  logic wake_gen,

  // leaf requests
  output logic leaf_valid,
  output logic [RAY_ID_W-1:0] leaf_ray_id,
  output logic [ADDR_W-1:0] leaf_addr,
  output logic [31:0] leaf_tmax,
  input  logic leaf_credit,

  // tmax updates, both lanes
  input  logic [1:0] update_valid,
  input  logic [2*RAY_ID_W-1:0] update_ray_id,
  input  logic [1:0] update_hit,
  input  logic [63:0] update_tmax,
  output logic update_room,

  // completions
  output logic done_valid,
  output logic [RAY_ID_W-1:0] done_ray_id,
  input  logic done_credit,

  // events
  output logic visit_event,
  output logic depth_error
);

  // The box tester carries the slot and the tmax read with the ray record.
  localparam int CONTEXT_W = SLOT_W + 32;

  // intake
  logic [SLOTS-1:0] free_slots;
  logic write_valid;
  logic [SLOT_W-1:0] write_slot;
  logic [RAY_ID_W-1:0] write_ray_id;
  logic [RAY_W-1:0] write_data;

  // issue
  logic [SLOTS-1:0] ready_slots;
  logic grant_valid;
  logic [SLOT_W-1:0] grant_slot;
  logic [LINE_W-1:0] grant_line;

  // SRAM port and answers
  logic ram_enable;
  logic ram_write;
  logic [SLOT_W-1:0] ram_addr;
  logic [RAY_W-1:0] ram_wdata;
  logic [RAY_W-1:0] ram_rdata;
  logic event_valid;
  logic event_park;
  logic [SLOT_W-1:0] event_slot;
  logic [ENTRY_W-1:0] event_entry;
  logic event_gen;
  logic resend_valid;
  logic [SLOT_W-1:0] resend_slot;

  // box tester feed
  logic feed_valid;
  logic [SLOT_W-1:0] feed_slot;
  logic [NODE_W-1:0] feed_node;

  // box tester result
  logic box_valid;
  logic [3:0] box_leaf_hits;
  logic [2:0] box_interior_count;
  logic [7:0] box_interior_order;
  logic [4*ADDR_W-1:0] box_child_ref;
  logic [SLOT_W-1:0] box_slot;
  logic [31:0] box_tmax;

  // traversal step
  logic [SLOT_W-1:0] field_slot;
  logic [RAY_ID_W-1:0] field_ray_id;
  logic [LEVEL_W-1:0] field_level;
  logic [LEVEL_W-1:0] field_target;
  logic [1:0] field_stack_pointer;
  logic [2:0] field_stack_depth;
  logic field_fresh;
  logic [5:0] field_count;
  logic row_read;
  logic step_row_read;
  logic [SLOT_W-1:0] row_read_addr;
  logic [SLOT_W-1:0] step_row_addr;
  logic [63:0] stack_row0;
  logic [63:0] stack_row1;
  logic [63:0] trail_row;
  logic step_valid;
  logic step_stash;
  logic step_end;
  logic [SLOT_W-1:0] step_slot;
  logic [LINE_W-1:0] step_line;
  logic [LEVEL_W-1:0] step_level;
  logic [LEVEL_W-1:0] step_target;
  logic [1:0] step_stack_pointer;
  logic [2:0] step_stack_depth;
  logic [2:0] step_leaves;
  logic [SLOT_W-1:0] row_write_addr;
  logic stack_write0;
  logic [63:0] stack_wdata0;
  logic [63:0] stack_wmask0;
  logic stack_write1;
  logic [63:0] stack_wdata1;
  logic [63:0] stack_wmask1;
  logic trail_write;
  logic [63:0] trail_wdata;

  // leaf queue
  logic [3:0] leaf_free;
  logic step_enqueue;
  logic [2:0] step_leaf_count;
  logic [RAY_ID_W-1:0] step_leaf_ray_id;
  logic [31:0] step_leaf_tmax;
  logic [4*ADDR_W-1:0] step_leaf_addr;
  logic leaf_enqueue;
  logic [2:0] leaf_count;
  logic [RAY_ID_W-1:0] leaf_enqueue_ray_id;
  logic [31:0] leaf_enqueue_tmax;
  logic [4*ADDR_W-1:0] leaf_enqueue_addr;

  // stashed leaf requests
  logic [SLOTS-1:0] stash_ready;
  logic [SLOT_W-1:0] pick_slot;
  logic [2:0] pick_count;
  logic stash_row_read;
  logic flush_valid;
  logic [SLOT_W-1:0] flush_slot;
  logic [2:0] flush_count;
  logic [RAY_ID_W-1:0] flush_ray_id;
  logic [31:0] flush_tmax;
  logic leaf_blocked;

  // tmax updates
  logic [SLOTS-1:0] busy_slots;
  logic [SLOTS*RAY_ID_W-1:0] slot_ray_ids;
  logic [2:0] release_valid;
  logic [3*SLOT_W-1:0] release_slot;
  logic update_read_request;
  logic update_write_request;
  logic [SLOT_W-1:0] update_slot;
  logic [RAY_W-1:0] update_data;
  logic update_read_grant;
  logic update_write_grant;
  logic update_demand;

  assign scan_out = '0;

  // intake
  rtu_slice_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_id(ray_id),
    .ray_data(ray_data),
    .free_slots(free_slots),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_ray_id(write_ray_id),
    .write_data(write_data)
  );

  // slot table
  rtu_slice_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .root_line(root_line),
    .free_slots(free_slots),
    .intake_valid(write_valid),
    .intake_slot(write_slot),
    .intake_ray_id(write_ray_id),
    .ready_slots(ready_slots),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .grant_line(grant_line),
    .event_valid(event_valid),
    .event_park(event_park),
    .event_slot(event_slot),
    .event_entry(event_entry),
    .event_gen(event_gen),
    .resend_valid(resend_valid),
    .resend_slot(resend_slot),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_gen(wake_gen),
    .field_slot(field_slot),
    .field_ray_id(field_ray_id),
    .field_level(field_level),
    .field_target(field_target),
    .field_stack_pointer(field_stack_pointer),
    .field_stack_depth(field_stack_depth),
    .field_fresh(field_fresh),
    .field_count(field_count),
    .step_valid(step_valid),
    .step_stash(step_stash),
    .step_end(step_end),
    .step_slot(step_slot),
    .step_line(step_line),
    .step_level(step_level),
    .step_target(step_target),
    .step_stack_pointer(step_stack_pointer),
    .step_stack_depth(step_stack_depth),
    .step_leaves(step_leaves),
    .step_tmax(step_leaf_tmax),
    .stash_ready(stash_ready),
    .pick_slot(pick_slot),
    .pick_count(pick_count),
    .flush_valid(flush_valid),
    .flush_slot(flush_slot),
    .flush_count(flush_count),
    .flush_ray_id(flush_ray_id),
    .flush_tmax(flush_tmax),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .busy_slots(busy_slots),
    .slot_ray_ids(slot_ray_ids),
    .done_valid(done_valid),
    .done_ray_id(done_ray_id),
    .done_credit(done_credit),
    .ray_credit(ray_credit)
  );

  // node requests
  rtu_slice_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .ready_slots(ready_slots),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .grant_line(grant_line),
    .intake_skip(write_valid),
    .update_demand(update_demand),
    .node_req_valid(node_req_valid),
    .node_req_slot(node_req_slot),
    .node_req_line(node_req_line),
    .node_req_credit(node_req_credit)
  );

  // answers and the SRAM port
  rtu_slice_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_status(node_rsp_status),
    .node_rsp_slot(node_rsp_slot),
    .node_rsp_entry(node_rsp_entry),
    .node_rsp_gen(node_rsp_gen),
    .node_rsp_data(node_rsp_data),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_data(write_data),
    .update_read_request(update_read_request),
    .update_write_request(update_write_request),
    .update_slot(update_slot),
    .update_data(update_data),
    .update_read_grant(update_read_grant),
    .update_write_grant(update_write_grant),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .feed_valid(feed_valid),
    .feed_slot(feed_slot),
    .feed_node(feed_node),
    .event_valid(event_valid),
    .event_park(event_park),
    .event_slot(event_slot),
    .event_entry(event_entry),
    .event_gen(event_gen),
    .resend_valid(resend_valid),
    .resend_slot(resend_slot)
  );

  // The cache keeps a woken ray's line until its reread is taken here.
  assign node_rsp_drop = resend_valid;

  // ray records and tmax
  rtu_sram_1rw_64x256 u_ray_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // short stacks, words 0 and 1, then 2 and 3
  rtu_regfile_64x64 u_stack_ram0 (
    .clk(clk),
    .read(row_read),
    .read_addr(row_read_addr),
    .read_data(stack_row0),
    .write(stack_write0),
    .write_addr(row_write_addr),
    .write_data(stack_wdata0),
    .write_mask(stack_wmask0)
  );

  rtu_regfile_64x64 u_stack_ram1 (
    .clk(clk),
    .read(row_read),
    .read_addr(row_read_addr),
    .read_data(stack_row1),
    .write(stack_write1),
    .write_addr(row_write_addr),
    .write_data(stack_wdata1),
    .write_mask(stack_wmask1)
  );

  // trails
  rtu_regfile_64x64 u_trail_ram (
    .clk(clk),
    .read(row_read),
    .read_addr(row_read_addr),
    .read_data(trail_row),
    .write(trail_write),
    .write_addr(row_write_addr),
    .write_data(trail_wdata),
    .write_mask({64{1'b1}})
  );

  // box test

  rtu_box_tester #(
    .CONTEXT_W(CONTEXT_W)
  ) u_box_tester (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(feed_valid),
    .in_ray(ram_rdata),
    .in_node(feed_node),
    .in_context({ram_rdata[RAY_W-1:RAY_W-32], feed_slot}),
    .out_valid(box_valid),
    .out_context({box_tmax, box_slot}),
    .out_leaf_hits(box_leaf_hits),
    .out_interior_count(box_interior_count),
    .out_interior_order(box_interior_order),
    .out_child_ref(box_child_ref)
  );

  // traversal step
  rtu_slice_step u_step (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .root_line(root_line),
    .box_valid(box_valid),
    .box_leaf_hits(box_leaf_hits),
    .box_interior_count(box_interior_count),
    .box_interior_order(box_interior_order),
    .box_child_ref(box_child_ref),
    .box_slot(box_slot),
    .box_tmax(box_tmax),
    .field_slot(field_slot),
    .field_ray_id(field_ray_id),
    .field_level(field_level),
    .field_target(field_target),
    .field_stack_pointer(field_stack_pointer),
    .field_stack_depth(field_stack_depth),
    .field_fresh(field_fresh),
    .field_count(field_count),
    .row_read(step_row_read),
    .row_read_addr(step_row_addr),
    .stack_row0(stack_row0),
    .stack_row1(stack_row1),
    .trail_row(trail_row),
    .step_valid(step_valid),
    .step_stash(step_stash),
    .step_end(step_end),
    .step_slot(step_slot),
    .step_line(step_line),
    .step_level(step_level),
    .step_target(step_target),
    .step_stack_pointer(step_stack_pointer),
    .step_stack_depth(step_stack_depth),
    .step_leaves(step_leaves),
    .row_addr(row_write_addr),
    .stack_write0(stack_write0),
    .stack_wdata0(stack_wdata0),
    .stack_wmask0(stack_wmask0),
    .stack_write1(stack_write1),
    .stack_wdata1(stack_wdata1),
    .stack_wmask1(stack_wmask1),
    .trail_write(trail_write),
    .trail_wdata(trail_wdata),
    .leaf_free(leaf_free),
    .leaf_blocked(leaf_blocked),
    .leaf_enqueue(step_enqueue),
    .leaf_count(step_leaf_count),
    .leaf_ray_id(step_leaf_ray_id),
    .leaf_tmax(step_leaf_tmax),
    .leaf_addr(step_leaf_addr),
    .visit_event(visit_event),
    .depth_error(depth_error)
  );

  // stashed leaf requests, sent when the queue has room
  rtu_slice_stash u_stash (
    .clk(clk),
    .rst_n(rst_n),
    .stash_ready(stash_ready),
    .pick_slot(pick_slot),
    .pick_count(pick_count),
    .box_valid(box_valid),
    .row_read(stash_row_read),
    .leaf_free(leaf_free),
    .flush_valid(flush_valid),
    .flush_slot(flush_slot),
    .leaf_blocked(leaf_blocked)
  );

  // The stash reads the rows only at edges at which the step does not.
  assign row_read = step_row_read || stash_row_read;
  assign row_read_addr = step_row_read ? step_row_addr : pick_slot;

  // leaf requests
  // The step does not enqueue while a stash is sent.
  assign leaf_enqueue = step_enqueue || flush_valid;
  assign leaf_count = flush_valid ? flush_count : step_leaf_count;
  assign leaf_enqueue_ray_id = flush_valid ? flush_ray_id : step_leaf_ray_id;
  assign leaf_enqueue_tmax = flush_valid ? flush_tmax : step_leaf_tmax;
  assign leaf_enqueue_addr = flush_valid ? {stack_row1, stack_row0} : step_leaf_addr;

  rtu_slice_leaf_queue u_leaf_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enqueue_valid(leaf_enqueue),
    .enqueue_count(leaf_count),
    .enqueue_ray_id(leaf_enqueue_ray_id),
    .enqueue_tmax(leaf_enqueue_tmax),
    .enqueue_addr(leaf_enqueue_addr),
    .free_count(leaf_free),
    .leaf_valid(leaf_valid),
    .leaf_ray_id(leaf_ray_id),
    .leaf_addr(leaf_addr),
    .leaf_tmax(leaf_tmax),
    .leaf_credit(leaf_credit)
  );

  // tmax updates
  rtu_slice_update u_update (
    .clk(clk),
    .rst_n(rst_n),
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
    .read_request(update_read_request),
    .write_request(update_write_request),
    .access_slot(update_slot),
    .access_data(update_data),
    .read_grant(update_read_grant),
    .write_grant(update_write_grant),
    .ram_rdata(ram_rdata),
    .demand(update_demand)
  );

endmodule
