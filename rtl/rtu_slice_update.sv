// tmax updates from both lanes. Each lane's ray ID is matched against the busy
// slots, updates without a hit release one leaf of their slot at once, and hits
// wait in a queue for a read-modify-write of the ray record (tmax = min(old,
// new)). A hit releases its leaf only when its write is done, so a zero leaf
// count also means that no write for the slot is pending. Updates that match no
// slot are dropped.
module rtu_slice_update
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // updates, both lanes
  input  logic [1:0] update_valid,
  input  logic [2*RAY_ID_W-1:0] update_ray_id,
  input  logic [1:0] update_hit,
  input  logic [63:0] update_tmax,
  output logic update_room,

  // ray-ID match
  input  logic [SLOTS-1:0] busy_slots,
  input  logic [SLOTS*RAY_ID_W-1:0] slot_ray_ids,

  // leaves released, lane 0, lane 1, read-modify-write
  output logic [2:0] release_valid,
  output logic [3*SLOT_W-1:0] release_slot,

  // read-modify-write on the SRAM port
  output logic read_request,
  output logic write_request,
  output logic [SLOT_W-1:0] access_slot,
  output logic [RAY_W-1:0] access_data,
  input  logic read_grant,
  input  logic write_grant,
  input  logic [RAY_W-1:0] ram_rdata,
  output logic demand
);

  // Room is withdrawn while the queue, with what is already inside the slice and
  // five more cycles of two updates, could overflow. Those five are the edges at
  // which the top can still accept updates that this count has not seen: the one
  // in the top's accept register, and four more while the room flop's value
  // passes the top's room and ready registers.
  localparam int ENTRIES = 16;
  localparam int POINTER_W = 4;
  localparam int HEADROOM = 10;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] COMPARE = 2'd3;
  localparam logic [1:0] WRITE = 2'd2;

  logic [1:0] in_valid;
  logic [2*RAY_ID_W-1:0] in_ray_id;
  logic [1:0] in_hit;
  logic [63:0] in_tmax;
  logic in_clk;
  logic [1:0] matched;
  logic [2*SLOT_W-1:0] match_slot;

  logic [1:0] match_valid;
  logic [2*SLOT_W-1:0] match_slot_q;
  logic [1:0] match_hit;
  logic [63:0] match_tmax;
  logic match_clk;
  logic [1:0] enqueue;

  logic [SLOT_W-1:0] queue_slot [ENTRIES];
  logic [31:0] queue_tmax [ENTRIES];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] occupancy;
  logic [POINTER_W:0] occupancy_next;
  logic [2:0] incoming;
  logic dequeue;

  logic [1:0] engine;
  logic [SLOT_W-1:0] engine_slot;
  logic [31:0] engine_tmax;
  logic [RAY_W-33:0] record;
  logic [31:0] record_tmax;
  logic record_clk;
  logic written;
  logic [SLOT_W-1:0] written_slot;

  // IEEE less-than, false when either side is NaN and between zeros
  function automatic logic less_than(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic zeros;
    a_nan = (&a[30:23]) && (|a[22:0]);
    b_nan = (&b[30:23]) && (|b[22:0]);
    zeros = a[30:0] == 31'd0 && b[30:0] == 31'd0;
    if (a_nan || b_nan || zeros) begin
      less_than = 1'b0;
    end else if (a[31] != b[31]) begin
      less_than = a[31];
    end else if (a[31]) begin
      less_than = a[30:0] > b[30:0];
    end else begin
      less_than = a[30:0] < b[30:0];
    end
  endfunction

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= update_valid;
    end
  end

  rtu_clock_gate u_in_gate (
    .clk(clk),
    .enable(|update_valid),
    .scan_en(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_ray_id <= update_ray_id;
    in_hit <= update_hit;
    in_tmax <= update_tmax;
  end

  // ray-ID match, two ports
  // Busy slots carry distinct ray IDs, so the matching slot numbers are ORed.
  always_comb begin
    matched = '0;
    match_slot = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (busy_slots[s] && slot_ray_ids[s*RAY_ID_W +: RAY_ID_W] == in_ray_id[lane*RAY_ID_W +: RAY_ID_W]) begin
          matched[lane] = 1'b1;
          match_slot[lane*SLOT_W +: SLOT_W] = match_slot[lane*SLOT_W +: SLOT_W] | SLOT_W'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= '0;
    end else begin
      match_valid <= in_valid & matched;
    end
  end

  rtu_clock_gate u_match_gate (
    .clk(clk),
    .enable(|in_valid),
    .scan_en(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_slot_q <= match_slot;
    match_hit <= in_hit;
    match_tmax <= in_tmax;
  end

  assign enqueue = match_valid & match_hit;

  // hit queue, two writes per cycle
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic write0;
    logic write1;
    logic entry_clk;
    logic [SLOT_W-1:0] slot;
    logic [31:0] tmax;

    assign write0 = enqueue[0] && write_pointer == POINTER_W'(e);
    assign write1 = enqueue[1] && (write_pointer + POINTER_W'(enqueue[0])) == POINTER_W'(e);

    rtu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write0 || write1),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write0) begin
        slot <= match_slot_q[0 +: SLOT_W];
        tmax <= match_tmax[31:0];
      end else begin
        slot <= match_slot_q[SLOT_W +: SLOT_W];
        tmax <= match_tmax[63:32];
      end
    end

    assign queue_slot[e] = slot;
    assign queue_tmax[e] = tmax;
  end

  // The head leaves the queue in the cycle after its read, so that the grant,
  // which depends on the answer pins, stays out of the room count.
  assign dequeue = engine == READ;
  assign occupancy_next = occupancy + (POINTER_W+1)'(enqueue[0]) + (POINTER_W+1)'(enqueue[1]) - (POINTER_W+1)'(dequeue);
  assign incoming = 3'(update_valid[0] && update_hit[0]) + 3'(update_valid[1] && update_hit[1])
                  + 3'(in_valid[0] && in_hit[0]) + 3'(in_valid[1] && in_hit[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      update_room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(enqueue[0]) + POINTER_W'(enqueue[1]);
      read_pointer <= read_pointer + POINTER_W'(dequeue);
      occupancy <= occupancy_next;
      update_room <= (6'(occupancy_next) + 6'(incoming)) <= 6'(ENTRIES - HEADROOM);
    end
  end

  // read-modify-write engine
  assign read_request = engine == IDLE && occupancy != '0;
  assign write_request = engine == WRITE;
  assign access_slot = (engine == IDLE) ? queue_slot[read_pointer] : engine_slot;
  assign access_data = {record_tmax, record};
  assign demand = occupancy != '0 || engine != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= IDLE;
      written <= 1'b0;
    end else begin
      written <= write_grant;
      case (engine)
        IDLE: begin
          if (read_grant) begin
            engine <= READ;
          end
        end
        READ: begin
          engine <= COMPARE;
        end
        COMPARE: begin
          engine <= WRITE;
        end
        default: begin
          if (write_grant) begin
            engine <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      engine_slot <= queue_slot[read_pointer];
      engine_tmax <= queue_tmax[read_pointer];
    end
    if (write_grant) begin
      written_slot <= engine_slot;
    end
  end

  rtu_clock_gate u_record_gate (
    .clk(clk),
    .enable(engine == READ),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  // The record is taken as read and its tmax replaced one cycle later, so that
  // the compare sits neither behind the SRAM output nor in front of its input.
  always_ff @(posedge record_clk) begin
    record <= ram_rdata[RAY_W-33:0];
  end

  always_ff @(posedge clk) begin
    if (engine == READ) begin
      record_tmax <= ram_rdata[RAY_W-1:RAY_W-32];
    end else if (engine == COMPARE && less_than(engine_tmax, record_tmax)) begin
      record_tmax <= engine_tmax;
    end
  end

  // leaves released
  assign release_valid = {written, match_valid & ~match_hit};
  assign release_slot = {written_slot, match_slot_q};

endmodule
