// Node-cache partition: four banks of 64 lines, shared by the four slices.
// Each slice's requests are banked on entry and queued, the allocator grants at most one
// request per bank and per slice each cycle, and a hit answer leaves four edges after
// the slice's request register. Misses go north through eight miss entries, and a fill
// writes its bank and wakes the rays parked on its entry. The line then keeps its place
// until each of those rays has read it, and an answer that its slice dropped does not
// count as read.
module rtu_node_cache
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // node requests, one port per slice
  input  logic [SLICES-1:0] req_valid,
  input  logic [SLICES*SLOT_W-1:0] req_slot,
  input  logic [SLICES*LINE_W-1:0] req_line,
  output logic [SLICES-1:0] req_credit,

  // node answers, one port per slice
  output logic [SLICES-1:0] rsp_valid,
  output logic [SLICES*2-1:0] rsp_status,
  output logic [SLICES*SLOT_W-1:0] rsp_slot,
  output logic [SLICES*ENTRY_W-1:0] rsp_entry,
  output logic [SLICES-1:0] rsp_gen,
  output logic [SLICES*NODE_W-1:0] rsp_data,
  input  logic [SLICES-1:0] rsp_drop,

  // miss wakes, to every slice
  output logic wake_valid,
  output logic [ENTRY_W-1:0] wake_entry,
  output logic wake_gen,

  // miss requests to the L1
  output logic miss_valid,
  output logic [LINE_W-1:0] miss_line,
  input  logic miss_credit,

  // fills from the L1
  input  logic fill_valid,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [NODE_W-1:0] fill_data,

  // control
  input  logic invalidate,
  output logic miss_event
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int SET_W = $clog2(SETS);
  localparam int HALF_W = NODE_W / 2;
  localparam int TAG_ROW_W = 28;

  // request queues
  logic [SLICES-1:0][BANK_W-1:0] req_bank;
  logic [SLICES-1:0][BANKS-1:0] cand_valid;
  logic [SLICES-1:0][BANKS-1:0][LINE_W-1:0] cand_line;
  logic [SLICES-1:0][BANKS-1:0][SLOT_W-1:0] cand_slot;
  logic [SLICES-1:0][BANKS-1:0] grant;

  // banks
  logic [BANKS-1:0][SLICES-1:0] bank_request;
  logic [BANKS-1:0][SLICES-1:0] bank_grant;
  logic [BANKS-1:0][SLICES-1:0][LINE_W-1:0] bank_cand_line;
  logic [BANKS-1:0][SLICES-1:0][SLOT_W-1:0] bank_cand_slot;
  logic [BANKS-1:0] sram_enable;
  logic [BANKS-1:0] sram_write;
  logic [BANKS-1:0][SET_W-1:0] sram_addr;
  logic [BANKS-1:0] read_valid;
  logic [BANKS-1:0][HALF_W-1:0] read_data_lo;
  logic [BANKS-1:0][HALF_W-1:0] read_data_hi;
  // Tag rows are 28 bits wide and the upper bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][TAG_ROW_W-1:0] tag_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAG_ROW_W-1:0] tag_write_row;

  // stage T
  logic [BANKS-1:0][SLICES-1:0] a_slice;
  logic [BANKS-1:0][SLICES-1:0] t_slice;
  logic [BANKS-1:0][SLOT_W-1:0] t_slot;
  logic [BANKS-1:0][LINE_W-1:0] t_line;
  logic [BANKS-1:0] t_hit;
  logic [BANKS-1:0] t_unmatched_miss;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] t_match;
  logic [BANKS-1:0] t_follows;

  // fill
  logic [BANK_W-1:0] fill_bank;
  logic [BANKS-1:0] fill_held;
  logic [BANKS-1:0] fill_write;
  logic [MISS_ENTRIES-1:0] fill_free;
  logic [MISS_ENTRIES-1:0] fill_stored;
  logic [MISS_ENTRIES-1:0] fill_resend;
  logic [SET_W-1:0] fill_set;
  logic [TAG_W-1:0] fill_tag;
  logic [HALF_W-1:0] write_data_lo;
  logic [HALF_W-1:0] write_data_hi;

  // miss entries and answers
  logic [MISS_ENTRIES-1:0] entry_busy;
  logic [MISS_ENTRIES-1:0][LINE_W-1:0] entry_line;
  logic [MISS_ENTRIES-1:0] entry_stale;
  logic [MISS_ENTRIES-1:0] entry_held;
  logic [MISS_ENTRIES-1:0] entry_place;
  logic [BANKS-1:0][1:0] answer_status;
  logic [BANKS-1:0][ENTRY_W-1:0] answer_entry;
  logic [BANKS-1:0] answer_gen;
  logic [SLICES-1:0][HALF_W-1:0] rsp_data_lo;
  logic [SLICES-1:0][HALF_W-1:0] rsp_data_hi;

  // Scan chains are stitched into the netlist by the flow.
  assign scan_out = '0;

  // request queues, banked on entry
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rtu_bank_select u_bank_select (
      .line(req_line[s*LINE_W +: LINE_W]),
      .bank(req_bank[s])
    );

    rtu_cache_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(req_valid[s]),
      .in_slot(req_slot[s*SLOT_W +: SLOT_W]),
      .in_line(req_line[s*LINE_W +: LINE_W]),
      .in_bank(req_bank[s]),
      .credit(req_credit[s]),
      .cand_valid(cand_valid[s]),
      .cand_line(cand_line[s]),
      .cand_slot(cand_slot[s]),
      .grant(grant[s])
    );
  end

  // allocation
  rtu_cache_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .request(cand_valid),
    .bank_busy(fill_held),
    .grant(grant)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_transpose
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign bank_request[b][s] = cand_valid[s][b];
      assign bank_grant[b][s] = grant[s][b];
      assign bank_cand_line[b][s] = cand_line[s][b];
      assign bank_cand_slot[b][s] = cand_slot[s][b];
    end
  end

  // bank read pipelines
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rtu_cache_lookup u_lookup (
      .clk(clk),
      .rst_n(rst_n),
      .invalidate(invalidate),
      .request(bank_request[b]),
      .grant(bank_grant[b]),
      .cand_line(bank_cand_line[b]),
      .cand_slot(bank_cand_slot[b]),
      .fill_held(fill_held[b]),
      .fill_write(fill_write[b]),
      .fill_set(fill_set),
      .sram_enable(sram_enable[b]),
      .sram_write(sram_write[b]),
      .sram_addr(sram_addr[b]),
      .sram_tag(tag_row[b][TAG_W-1:0]),
      .read_valid(read_valid[b]),
      .a_slice_out(a_slice[b]),
      .entry_busy(entry_busy),
      .entry_line(entry_line),
      .t_slice(t_slice[b]),
      .t_slot(t_slot[b]),
      .t_line(t_line[b]),
      .t_hit(t_hit[b]),
      .t_unmatched_miss(t_unmatched_miss[b]),
      .t_match(t_match[b]),
      .t_follows(t_follows[b])
    );
  end

  // SRAMs
  assign tag_write_row = {{(TAG_ROW_W - TAG_W){1'b0}}, fill_tag};

  rtu_sram_1rw_64x256 u_bank0_data_lo (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .addr(sram_addr[0]),
    .wdata(write_data_lo),
    .rdata(read_data_lo[0])
  );

  rtu_sram_1rw_64x256 u_bank0_data_hi (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .addr(sram_addr[0]),
    .wdata(write_data_hi),
    .rdata(read_data_hi[0])
  );

  rtu_sram_1rw_64x28 u_bank0_tag (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .addr(sram_addr[0]),
    .wdata(tag_write_row),
    .rdata(tag_row[0])
  );

  rtu_sram_1rw_64x256 u_bank1_data_lo (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .addr(sram_addr[1]),
    .wdata(write_data_lo),
    .rdata(read_data_lo[1])
  );

  rtu_sram_1rw_64x256 u_bank1_data_hi (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .addr(sram_addr[1]),
    .wdata(write_data_hi),
    .rdata(read_data_hi[1])
  );

  rtu_sram_1rw_64x28 u_bank1_tag (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .addr(sram_addr[1]),
    .wdata(tag_write_row),
    .rdata(tag_row[1])
  );

  rtu_sram_1rw_64x256 u_bank2_data_lo (
    .clk(clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .addr(sram_addr[2]),
    .wdata(write_data_lo),
    .rdata(read_data_lo[2])
  );

  rtu_sram_1rw_64x256 u_bank2_data_hi (
    .clk(clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .addr(sram_addr[2]),
    .wdata(write_data_hi),
    .rdata(read_data_hi[2])
  );

  rtu_sram_1rw_64x28 u_bank2_tag (
    .clk(clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .addr(sram_addr[2]),
    .wdata(tag_write_row),
    .rdata(tag_row[2])
  );

  rtu_sram_1rw_64x256 u_bank3_data_lo (
    .clk(clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .addr(sram_addr[3]),
    .wdata(write_data_lo),
    .rdata(read_data_lo[3])
  );

  rtu_sram_1rw_64x256 u_bank3_data_hi (
    .clk(clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .addr(sram_addr[3]),
    .wdata(write_data_hi),
    .rdata(read_data_hi[3])
  );

  rtu_sram_1rw_64x28 u_bank3_tag (
    .clk(clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .addr(sram_addr[3]),
    .wdata(tag_write_row),
    .rdata(tag_row[3])
  );

  // fills
  rtu_bank_select u_fill_bank_select (
    .line(fill_line),
    .bank(fill_bank)
  );

  rtu_cache_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_bank(fill_bank),
    .entry_busy(entry_busy),
    .entry_line(entry_line),
    .entry_stale(entry_stale),
    .entry_place(entry_place),
    .bank_held(fill_held),
    .write(fill_write),
    .free(fill_free),
    .stored(fill_stored),
    .resend(fill_resend),
    .set(fill_set),
    .tag(fill_tag)
  );

  // miss entries
  rtu_cache_miss u_miss (
    .clk(clk),
    .rst_n(rst_n),
    .invalidate(invalidate),
    .t_line(t_line),
    .t_hit(t_hit),
    .t_unmatched_miss(t_unmatched_miss),
    .t_match(t_match),
    .t_follows(t_follows),
    .fill_free(fill_free),
    .fill_resend(fill_resend),
    .entry_held(entry_held),
    .entry_busy(entry_busy),
    .entry_line(entry_line),
    .entry_stale(entry_stale),
    .answer_status(answer_status),
    .answer_entry(answer_entry),
    .answer_gen(answer_gen),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_credit(miss_credit),
    .miss_event(miss_event),
    .wake_valid(wake_valid),
    .wake_entry(wake_entry),
    .wake_gen(wake_gen)
  );

  // lines held for their woken rays
  rtu_cache_hold u_hold (
    .clk(clk),
    .rst_n(rst_n),
    .t_slice(t_slice),
    .t_slot(t_slot),
    .answer_status(answer_status),
    .answer_entry(answer_entry),
    .rsp_drop(rsp_drop),
    .fill_free(fill_free),
    .fill_stored(fill_stored),
    .entry_held(entry_held),
    .entry_place(entry_place)
  );

  // answers
  rtu_cache_response u_response (
    .clk(clk),
    .rst_n(rst_n),
    .t_slice(t_slice),
    .t_slot(t_slot),
    .answer_status(answer_status),
    .answer_entry(answer_entry),
    .answer_gen(answer_gen),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_slot(rsp_slot),
    .rsp_entry(rsp_entry),
    .rsp_gen(rsp_gen)
  );

  // half-line datapaths, low halves in the west column and high halves in the east column
  rtu_cache_half u_half_lo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_data(fill_data[HALF_W-1:0]),
    .write_data(write_data_lo),
    .read_valid(read_valid),
    .read_data(read_data_lo),
    .a_slice(a_slice),
    .t_slice(t_slice),
    .t_hit(t_hit),
    .rsp_data(rsp_data_lo)
  );

  rtu_cache_half u_half_hi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_data(fill_data[NODE_W-1:HALF_W]),
    .write_data(write_data_hi),
    .read_valid(read_valid),
    .read_data(read_data_hi),
    .a_slice(a_slice),
    .t_slice(t_slice),
    .t_hit(t_hit),
    .rsp_data(rsp_data_hi)
  );

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rsp_data[s*NODE_W +: NODE_W] = {rsp_data_hi[s], rsp_data_lo[s]};
    end
  end

endmodule
