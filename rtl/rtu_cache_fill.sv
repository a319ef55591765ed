// Fill stage of the node cache.
// A fill is matched against the pending misses as it arrives and registered with its
// bank, and the allocator keeps off that bank in the next cycle. In that cycle the
// matched entry is freed and, unless it has gone stale, the line is written into the
// bank. A fill for a place that another line holds for its woken rays is not taken:
// its entry stays pending, its miss is sent again and its line waits for the place.
// While lines of a place wait, only the one turned away first can be stored there,
// so no other line takes a new hold of the place ahead of it. A fill that matches
// nothing is dropped.
module rtu_cache_fill
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // fill from the L1
  input  logic fill_valid,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [$clog2(BANKS)-1:0] fill_bank,

  // pending misses
  input  logic [MISS_ENTRIES-1:0] entry_busy,
  input  logic [MISS_ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic [MISS_ENTRIES-1:0] entry_stale,
  input  logic [MISS_ENTRIES-1:0] entry_place,

  // registered fill
  output logic [BANKS-1:0] bank_held,
  output logic [BANKS-1:0] write,
  output logic [MISS_ENTRIES-1:0] free,
  output logic [MISS_ENTRIES-1:0] stored,
  output logic [MISS_ENTRIES-1:0] resend,
  output logic [$clog2(SETS)-1:0] set,
  output logic [TAG_W-1:0] tag
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int SET_W = $clog2(SETS);

  localparam int PLACE_W = BANK_W + SET_W;

  logic [MISS_ENTRIES-1:0] match;
  logic [MISS_ENTRIES-1:0] place_taken;
  logic [MISS_ENTRIES-1:0] blocked;
  logic [MISS_ENTRIES-1:0] waiting;
  logic [MISS_ENTRIES-1:0][MISS_ENTRIES-1:0] older;

  // A fill can only match the entry whose miss request it answers, which was busy long
  // before the fill arrived, so the match is taken at the pins to keep the line compare
  // out of the write cycle. The stale bit is read in the write cycle, so that an
  // invalidate on the edge before still counts.
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      match[e] = fill_valid && entry_busy[e] && (entry_line[e] == fill_line);
    end
  end

  // Lines share a place exactly when their low bits are equal, whatever the bank
  // function. A matched entry's line is the fill's, so whether the fill's place is
  // held by another line is known from the entry table before the fill arrives,
  // which keeps a second line compare off the fill pins. The fill written now
  // holds its place from the next edge, so it counts as holding already.
  // A waiting line also gives way to every line of its place that waited before it,
  // and a line that is not waiting gives way to all of them. A stale entry is never
  // stored, so it does not keep others waiting. The order takes a refusal one edge
  // after the resend register, to keep the fill pins off its 64 registers, so a line
  // refused on the last edge counts as waiting and as younger than every other.
  always_comb begin
    place_taken = entry_place | stored;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      logic [MISS_ENTRIES-1:0] other;
      logic [MISS_ENTRIES-1:0] ahead;
      for (int h = 0; h < MISS_ENTRIES; h++) begin
        other[h] = entry_line[h][PLACE_W-1:0] == entry_line[e][PLACE_W-1:0]
                && entry_line[h][LINE_W-1:PLACE_W] != entry_line[e][LINE_W-1:PLACE_W];
        if (waiting[e]) begin
          ahead[h] = waiting[h] && older[e][h];
        end else begin
          ahead[h] = waiting[h] || resend[h];
        end
        ahead[h] = ahead[h] && !entry_stale[h];
      end
      blocked[e] = !entry_stale[e] && |(other & (place_taken | ahead));
    end
  end

  // waiting lines, in order of their first refusal
  // A line that starts to wait is younger than every line waiting now. Its column
  // is cleared as well, since an entry used again must not keep an old age.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting | resend) & ~free;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int h = 0; h < MISS_ENTRIES; h++) begin
        if (resend[e] && !waiting[e]) begin
          older[e][h] <= waiting[h];
        end else if (resend[h] && !waiting[h]) begin
          older[e][h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_held <= '0;
      free <= '0;
      resend <= '0;
    end else begin
      bank_held <= {BANKS{fill_valid}} & (BANKS'(1) << fill_bank);
      free <= match & ~blocked;
      resend <= match & blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      set <= fill_line[BANK_W +: SET_W];
      tag <= fill_line[LINE_W-1 -: TAG_W];
    end
  end

  // A stale entry is freed and wakes its rays, but its line is not written.
  assign stored = free & ~entry_stale;
  assign write = {BANKS{|stored}} & bank_held;

endmodule
