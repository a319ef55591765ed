// Read pipeline of one node-cache bank.
// The granted request drives the bank's SRAM address in the grant cycle, unless a fill
// holds the bank, and is registered as stage A. In the next cycle the tag read from
// the SRAM is compared, the valid bit is looked up, and the line is matched against
// the pending misses, all of which is registered as stage T for the miss logic.
module rtu_cache_lookup
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic invalidate,

  // requests and grant
  input  logic [SLICES-1:0] request,
  input  logic [SLICES-1:0] grant,
  input  logic [SLICES-1:0][LINE_W-1:0] cand_line,
  input  logic [SLICES-1:0][SLOT_W-1:0] cand_slot,

  // fill write
  input  logic fill_held,
  input  logic fill_write,
  input  logic [$clog2(SETS)-1:0] fill_set,

  // SRAM port
  output logic sram_enable,
  output logic sram_write,
  output logic [$clog2(SETS)-1:0] sram_addr,
  input  logic [TAG_W-1:0] sram_tag,
  output logic read_valid,
  output logic [SLICES-1:0] a_slice_out,

  // pending misses
  input  logic [MISS_ENTRIES-1:0] entry_busy,
  input  logic [MISS_ENTRIES-1:0][LINE_W-1:0] entry_line,

  // stage T
  output logic [SLICES-1:0] t_slice,
  output logic [SLOT_W-1:0] t_slot,
  output logic [LINE_W-1:0] t_line,
  output logic t_hit,
  output logic t_unmatched_miss,
  output logic [MISS_ENTRIES-1:0] t_match,
  output logic t_follows
);

  localparam int SET_W = $clog2(SETS);
  localparam int BANK_W = $clog2(BANKS);

  logic [SLICES-1:0] a_slice;
  logic [LINE_W-1:0] a_line;
  logic [SLOT_W-1:0] a_slot;
  logic [LINE_W-1:0] grant_line;
  logic [SLOT_W-1:0] grant_slot;
  logic [SETS-1:0] line_valid;
  logic [SET_W-1:0] a_set;
  logic hit;
  logic [MISS_ENTRIES-1:0] match;

  // granted line
  always_comb begin
    grant_line = '0;
    grant_slot = '0;
    for (int s = 0; s < SLICES; s++) begin
      grant_line = grant_line | ({LINE_W{grant[s]}} & cand_line[s]);
      grant_slot = grant_slot | ({SLOT_W{grant[s]}} & cand_slot[s]);
    end
  end

  // The SRAM is enabled for any request, granted or not, and for a fill, to keep the
  // allocator out of the enable path. A read without a grant is ignored. The allocator
  // keeps off a bank that a fill holds, so the hold selects the address.
  assign sram_enable = (|request) | fill_held;
  assign sram_write = fill_write;
  assign sram_addr = fill_held ? fill_set : grant_line[BANK_W +: SET_W];

  // stage A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_slice <= '0;
    end else begin
      a_slice <= grant;
    end
  end

  always_ff @(posedge clk) begin
    a_line <= grant_line;
    a_slot <= grant_slot;
  end

  assign read_valid = |a_slice;
  assign a_slice_out = a_slice;
  assign a_set = a_line[BANK_W +: SET_W];

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      line_valid <= '0;
    end else if (fill_write) begin
      line_valid[fill_set] <= 1'b1;
    end
  end

  // tag compare and miss match
  assign hit = read_valid && line_valid[a_set] && (sram_tag == a_line[LINE_W-1 -: TAG_W]);

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      match[e] = entry_busy[e] && (entry_line[e] == a_line);
    end
  end

  // stage T
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_slice <= '0;
    end else begin
      t_slice <= a_slice;
    end
  end

  always_ff @(posedge clk) begin
    t_slot <= a_slot;
    t_line <= a_line;
    t_hit <= hit;
    t_unmatched_miss <= read_valid && !hit && !(|match);
    t_match <= {MISS_ENTRIES{read_valid}} & match;
    t_follows <= read_valid && (|t_slice) && (a_line == t_line);
  end

endmodule
