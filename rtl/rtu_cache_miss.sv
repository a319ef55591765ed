// Miss entries of the node cache.
// In the cycle after its compare, a request that missed joins the busy entry of its
// line, takes a free entry, or is answered retry, and the decision is written with the
// answer register. A request compared one cycle behind another for the same line joins
// the entry that the other one takes. Each bank holds one free entry in reserve, so a
// miss takes its entry without a search, and the reserve is refilled at the next edge.
// New entries go to the L1 one per cycle against credits, and every entry that a fill
// frees is announced by a wake. A freed entry is held until its woken rays have read
// their line again, and an entry whose fill could not be stored is sent again.
module rtu_cache_miss
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic invalidate,

  // stage T of every bank
  input  logic [BANKS-1:0][LINE_W-1:0] t_line,
  input  logic [BANKS-1:0] t_hit,
  input  logic [BANKS-1:0] t_unmatched_miss,
  input  logic [BANKS-1:0][MISS_ENTRIES-1:0] t_match,
  input  logic [BANKS-1:0] t_follows,

  // entries freed by the fill, sent again, or held for their woken rays
  input  logic [MISS_ENTRIES-1:0] fill_free,
  input  logic [MISS_ENTRIES-1:0] fill_resend,
  input  logic [MISS_ENTRIES-1:0] entry_held,

  // entry table
  output logic [MISS_ENTRIES-1:0] entry_busy,
  output logic [MISS_ENTRIES-1:0][LINE_W-1:0] entry_line,
  output logic [MISS_ENTRIES-1:0] entry_stale,

  // answers by bank
  output logic [BANKS-1:0][1:0] answer_status,
  output logic [BANKS-1:0][ENTRY_W-1:0] answer_entry,
  output logic [BANKS-1:0] answer_gen,

  // miss requests
  output logic miss_valid,
  output logic [LINE_W-1:0] miss_line,
  input  logic miss_credit,
  output logic miss_event,

  // wakes
  output logic wake_valid,
  output logic [ENTRY_W-1:0] wake_entry,
  output logic wake_gen
);

  localparam int CREDITS = 2;

  logic [MISS_ENTRIES-1:0] entry_gen;
  logic [MISS_ENTRIES-1:0] unsent;
  logic [BANKS-1:0] reserve_valid;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] reserve;
  logic [BANKS-1:0] taken;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] taken_entry;
  logic [$clog2(CREDITS+1)-1:0] credits;
  logic [MISS_ENTRIES-1:0] send_mask;

  logic [MISS_ENTRIES-1:0] live;
  logic [BANKS-1:0] follows_new;
  logic [BANKS-1:0] need;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] fresh;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] chosen;
  logic [MISS_ENTRIES-1:0] allocated;
  logic [MISS_ENTRIES-1:0][LINE_W-1:0] fresh_line;
  logic [BANKS*MISS_ENTRIES-1:0] nth_spare;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] refill;
  logic [BANKS-1:0] served;
  logic [$clog2(BANKS)-1:0] refill_first;
  logic [$clog2(BANKS)-1:0] refill_next;
  logic [MISS_ENTRIES-1:0] send_above;
  logic [MISS_ENTRIES-1:0] sent;
  logic [LINE_W-1:0] sent_line;

  function automatic logic [ENTRY_W-1:0] encode(logic [MISS_ENTRIES-1:0] onehot);
    encode = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (onehot[e]) begin
        encode = encode | ENTRY_W'(e);
      end
    end
  endfunction

  function automatic logic [MISS_ENTRIES-1:0] lowest(logic [MISS_ENTRIES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      lowest[e] = bits[e] && !seen;
      seen = seen || bits[e];
    end
  endfunction

  // A request does not join an entry whose fill is written now or was written since
  // its compare. It read the old tag, so it is answered retry and finds the line on
  // its next request. A park answer therefore always leaves before its wake.
  assign live = entry_busy & ~fill_free;

  // new entries from the reserves
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      follows_new[b] = t_follows[b] && taken[b];
      need[b] = t_unmatched_miss[b] && !follows_new[b];
      fresh[b] = {MISS_ENTRIES{need[b] && reserve_valid[b]}} & reserve[b];
    end
  end

  // answers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      chosen[b] = (t_match[b] & live) | fresh[b];
      chosen[b] = chosen[b] | ({MISS_ENTRIES{follows_new[b]}} & taken_entry[b]);
      if (t_hit[b]) begin
        answer_status[b] = STATUS_HIT;
      end else if (|chosen[b]) begin
        answer_status[b] = STATUS_MISS;
      end else begin
        answer_status[b] = STATUS_RETRY;
      end
      answer_entry[b] = encode(chosen[b]);
      answer_gen[b] = |(chosen[b] & entry_gen);
    end
  end

  always_comb begin
    logic [MISS_ENTRIES-1:0] bank_fresh;
    allocated = '0;
    fresh_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_fresh = fresh[b];
      allocated = allocated | bank_fresh;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        fresh_line[e] = fresh_line[e] | ({LINE_W{bank_fresh[e]}} & t_line[b]);
      end
    end
  end

  // spare entries, numbered
  always_comb begin
    logic [MISS_ENTRIES-1:0] spare;
    logic [ENTRY_W:0] below;
    spare = ~entry_busy & ~entry_held;
    for (int b = 0; b < BANKS; b++) begin
      spare = spare & ~({MISS_ENTRIES{reserve_valid[b]}} & reserve[b]);
    end
    nth_spare = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      below = '0;
      for (int f = 0; f < MISS_ENTRIES; f++) begin
        if (f < e) begin
          below = below + (ENTRY_W + 1)'(spare[f]);
        end
      end
      for (int k = 0; k < BANKS; k++) begin
        nth_spare[k*MISS_ENTRIES + e] = spare[e] && (below == (ENTRY_W + 1)'(k));
      end
    end
  end

  // Spare entries go to the banks that lack a reserve in turn, starting after
  // the bank served last. Handed out in bank order, they let banks 0 to 2 keep
  // bank 3 without a reserve for as long as their misses take every entry that
  // frees.
  always_comb begin
    logic [BANKS-1:0] lacking;
    logic [BANKS-1:0][$clog2(BANKS)-1:0] position;
    logic [$clog2(BANKS)-1:0] rank;
    logic [$clog2(BANKS)-1:0] last_position;
    logic [MISS_ENTRIES-1:0] offered;
    for (int b = 0; b < BANKS; b++) begin
      lacking[b] = !reserve_valid[b] || need[b];
      position[b] = $clog2(BANKS)'(b) - refill_first;
    end
    served = '0;
    for (int b = 0; b < BANKS; b++) begin
      rank = '0;
      for (int c = 0; c < BANKS; c++) begin
        if (lacking[c] && position[c] < position[b]) begin
          rank = rank + 1'b1;
        end
      end
      offered = nth_spare[rank*MISS_ENTRIES +: MISS_ENTRIES];
      refill[b] = lacking[b] ? offered : reserve[b];
      served[b] = lacking[b] && |offered;
    end

    refill_next = refill_first;
    last_position = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (served[b] && position[b] >= last_position) begin
        refill_next = $clog2(BANKS)'(b) + 1'b1;
        last_position = position[b];
      end
    end
  end

  // entry table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_gen <= '0;
      entry_stale <= '0;
      unsent <= '0;
      reserve_valid <= '0;
      refill_first <= '0;
      taken <= '0;
    end else begin
      entry_busy <= (entry_busy & ~fill_free) | allocated;
      entry_gen <= entry_gen ^ fill_free;
      entry_stale <= ~allocated & (entry_stale | {MISS_ENTRIES{invalidate}});
      unsent <= (unsent & ~sent) | allocated | fill_resend;
      refill_first <= refill_next;
      for (int b = 0; b < BANKS; b++) begin
        reserve_valid[b] <= |refill[b];
        taken[b] <= |fresh[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    reserve <= refill;
    taken_entry <= fresh;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (allocated[e]) begin
        entry_line[e] <= fresh_line[e];
      end
    end
  end

  // miss requests, round robin over unsent entries
  assign send_above = unsent & send_mask;

  always_comb begin
    if (credits == 0) begin
      sent = '0;
    end else if (|send_above) begin
      sent = lowest(send_above);
    end else begin
      sent = lowest(unsent);
    end
    sent_line = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      sent_line = sent_line | ({LINE_W{sent[e]}} & entry_line[e]);
    end
  end

  // kept, so that synthesis does not merge miss_event's register into it
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      credits <= $clog2(CREDITS+1)'(CREDITS);
      send_mask <= '1;
    end else begin
      miss_valid <= |sent;
      credits <= credits - (|sent) + miss_credit;
      if (|sent) begin
        send_mask <= ~((sent << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|sent) begin
      miss_line <= sent_line;
    end
  end

  // The event output has a register of its own, loaded as miss_valid is. The
  // miss port stands on the north edge and the event pin on the south edge
  // beside the register port, and one register for both left 314 um of wire
  // and 350 ps of budget to the event pin (setup -105.2 ps at SS after the
  // clock tree). Both registers carry a keep attribute, since synthesis
  // merges equal registers otherwise.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_event <= 1'b0;
    end else begin
      miss_event <= |sent;
    end
  end

  // wakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
    end else begin
      wake_valid <= |fill_free;
    end
  end

  always_ff @(posedge clk) begin
    wake_entry <= encode(fill_free);
    wake_gen <= |(fill_free & entry_gen);
  end

endmodule
