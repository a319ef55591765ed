// Hold of filled lines for the rays that their fills wake.
// Every miss answer is recorded against its slot and counted on its entry, and
// the slot's next answer, which is its reread after the wake, counts it off. A
// reread hit counts off only once its slice has taken it: the slice reports each
// answer that it drops three edges after the answer register, and a dropped
// reread keeps its record, so the slot's next request reads the line again. A fill
// keeps its entry held until that count is zero, so that the entry is not taken
// again meanwhile, and a stored fill also holds its place, so that a fill of
// another line for that place is not stored before every woken ray has read it.
module rtu_cache_hold
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // answers by bank, in their decision cycle
  input  logic [BANKS-1:0][SLICES-1:0] t_slice,
  input  logic [BANKS-1:0][SLOT_W-1:0] t_slot,
  input  logic [BANKS-1:0][1:0] answer_status,
  input  logic [BANKS-1:0][ENTRY_W-1:0] answer_entry,

  // answers that the slices dropped, from their pins
  input  logic [SLICES-1:0] rsp_drop,

  // fills in their write cycle
  input  logic [MISS_ENTRIES-1:0] fill_free,
  input  logic [MISS_ENTRIES-1:0] fill_stored,

  output logic [MISS_ENTRIES-1:0] entry_held,
  output logic [MISS_ENTRIES-1:0] entry_place
);

  localparam int COUNT_W = $clog2(SLICES * SLOTS + 1);

  // A reread is judged at the edge that brings its slice's drop report: the
  // answer register, the slice's wait buffer and drop register, and the drop
  // report register here.
  localparam int REPORT_DELAY = 3;

  logic [BANKS-1:0][SLICES-1:0] answer_slice;
  logic [BANKS-1:0][SLOT_W-1:0] answer_slot;
  logic [BANKS-1:0] answer_miss;
  logic [BANKS-1:0] answer_hit;
  logic [BANKS-1:0][ENTRY_W-1:0] answer_missed_entry;

  logic [SLICES-1:0] slice_valid;
  logic [SLICES-1:0][SLOT_W-1:0] slice_slot;
  logic [SLICES-1:0] slice_miss;
  logic [SLICES-1:0] slice_hit;
  logic [SLICES-1:0][ENTRY_W-1:0] slice_entry;
  logic [SLICES-1:0] old_valid;
  logic [SLICES-1:0][ENTRY_W-1:0] old_entry;
  logic [SLICES-1:0][MISS_ENTRIES-1:0] counted;
  logic [SLICES-1:0][MISS_ENTRIES-1:0] counted_off;
  logic [SLICES-1:0][MISS_ENTRIES-1:0] counted_taken;

  logic [SLICES-1:0] reread_hit;
  logic [SLICES-1:0] drop_report;
  logic [REPORT_DELAY-1:0][SLICES-1:0] pending_valid;
  logic [REPORT_DELAY-1:0][SLICES-1:0][SLOT_W-1:0] pending_slot;
  logic [REPORT_DELAY-1:0][SLICES-1:0][ENTRY_W-1:0] pending_entry;
  logic [SLICES-1:0] taken_valid;
  logic [SLICES-1:0][SLOT_W-1:0] taken_slot;
  logic [SLICES-1:0][ENTRY_W-1:0] taken_entry;

  logic [SLICES-1:0][SLOTS-1:0] record_valid;
  logic [ENTRY_W-1:0] record_entry [SLICES][SLOTS];
  logic [COUNT_W-1:0] count [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] release_entry;

  // answers, registered by bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_slice <= '0;
    end else begin
      answer_slice <= t_slice;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      answer_slot[b] <= t_slot[b];
      answer_miss[b] <= answer_status[b] == STATUS_MISS;
      answer_hit[b] <= answer_status[b] == STATUS_HIT;
      answer_missed_entry[b] <= answer_entry[b];
    end
  end

  // by slice, at most one bank each
  always_comb begin
    slice_valid = '0;
    slice_slot = '0;
    slice_miss = '0;
    slice_hit = '0;
    slice_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_valid[s] = slice_valid[s] | answer_slice[b][s];
        slice_slot[s] = slice_slot[s] | ({SLOT_W{answer_slice[b][s]}} & answer_slot[b]);
        slice_miss[s] = slice_miss[s] | (answer_slice[b][s] & answer_miss[b]);
        slice_hit[s] = slice_hit[s] | (answer_slice[b][s] & answer_hit[b]);
        slice_entry[s] = slice_entry[s] | ({ENTRY_W{answer_slice[b][s]}} & answer_missed_entry[b]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      old_valid[s] = slice_valid[s] && record_valid[s][slice_slot[s]];
      old_entry[s] = record_entry[s][slice_slot[s]];
      reread_hit[s] = old_valid[s] && slice_hit[s];
    end
  end

  // reread hits waiting for their drop reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_report <= '0;
      pending_valid <= '0;
    end else begin
      drop_report <= rsp_drop;
      pending_valid <= {pending_valid[REPORT_DELAY-2:0], reread_hit};
    end
  end

  always_ff @(posedge clk) begin
    pending_slot <= {pending_slot[REPORT_DELAY-2:0], slice_slot};
    pending_entry <= {pending_entry[REPORT_DELAY-2:0], old_entry};
  end

  assign taken_valid = pending_valid[REPORT_DELAY-1] & ~drop_report;
  assign taken_slot = pending_slot[REPORT_DELAY-1];
  assign taken_entry = pending_entry[REPORT_DELAY-1];

  // slot records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (taken_valid[s]) begin
          record_valid[s][taken_slot[s]] <= 1'b0;
        end
        if (slice_valid[s] && !reread_hit[s]) begin
          record_valid[s][slice_slot[s]] <= slice_miss[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_valid[s] && slice_miss[s]) begin
        record_entry[s][slice_slot[s]] <= slice_entry[s];
      end
    end
  end

  // parked rays per entry
  // The count takes the records' changes a cycle later, off the record read. A
  // held entry gets no more answers, and its rays' rereads come long after its
  // fill, so the delay only holds places a cycle longer. A slot's next answer
  // after a reread hit comes long after the drop report, so the record that the
  // report clears is still the reread's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
      counted_off <= '0;
      counted_taken <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < MISS_ENTRIES; e++) begin
          counted[s][e] <= slice_valid[s] && slice_miss[s] && slice_entry[s] == ENTRY_W'(e);
          counted_off[s][e] <= old_valid[s] && !reread_hit[s] && old_entry[s] == ENTRY_W'(e);
          counted_taken[s][e] <= taken_valid[s] && taken_entry[s] == ENTRY_W'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        logic [COUNT_W-1:0] next;
        next = count[e];
        for (int s = 0; s < SLICES; s++) begin
          next = next + COUNT_W'(counted[s][e]) - COUNT_W'(counted_off[s][e]) - COUNT_W'(counted_taken[s][e]);
        end
        count[e] <= next;
      end
    end
  end

  // held entries and places
  // A held entry takes no new miss and no fill, so its count only falls.
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      release_entry[e] = entry_held[e] && count[e] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= '0;
      entry_place <= '0;
    end else begin
      entry_held <= (entry_held & ~release_entry) | fill_free;
      entry_place <= (entry_place & ~release_entry) | fill_stored;
    end
  end

endmodule
