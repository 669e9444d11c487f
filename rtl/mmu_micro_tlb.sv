// Port micro-TLB
module mmu_micro_tlb
  import mmu_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup of the port's head request
  input  logic [1:0]   lookup_partition,
  input  logic [39:12] lookup_page,
  input  logic         lookup_write,
  output logic         lookup_hit,
  output logic [39:12] lookup_pa,
  output logic [2:0]   lookup_perm,

  // fill with the lookup key
  input  logic         fill,
  input  logic [39:12] fill_pa,
  input  logic [2:0]   fill_perm,

  // invalidation broadcast
  input  logic         inval,
  input  inval_scope_e inval_scope,
  input  logic [1:0]   inval_partition,
  input  logic [39:12] inval_page
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][1:0]  partition;
  logic [ENTRIES-1:0][39:12] page;
  logic [ENTRIES-1:0][39:12] pa;
  logic [ENTRIES-1:0][2:0]  perm;

  logic [ENTRIES-1:0] same;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] permitted;
  logic [ENTRIES-1:0] partition_match;
  logic [ENTRIES-1:0] page_match;
  logic [ENTRIES-1:0] clear;
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] valid_next;
  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] pointer_next;

  // fill target, prepared a cycle ahead
  logic [ENTRIES-1:0] next_match;
  logic [ENTRIES-1:0] next_first_invalid;
  logic [ENTRIES-1:0] next_round_robin;
  logic [ENTRIES-1:0] next_target;
  logic [ENTRIES-1:0] target;
  logic               next_victim;
  logic               victim;

  // Compare every entry with the lookup key, and apart from it with the
  // invalidation's partition and page, so that a lookup completes in an
  // invalidation cycle too.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same[i] = partition[i] == lookup_partition && page[i] == lookup_page;
      match[i] = valid[i] && same[i];
      permitted[i] = lookup_write ? perm[i][PERM_WRITE] : perm[i][PERM_READ];
      partition_match[i] = partition[i] == inval_partition;
      page_match[i] = valid[i] && partition_match[i] && page[i] == inval_page;
    end
  end

  assign lookup_hit = |(match & permitted);

  // read out the matching entry
  always_comb begin
    lookup_pa = '0;
    lookup_perm = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_pa = lookup_pa | (pa[i] & {28{match[i]}});
      lookup_perm = lookup_perm | (perm[i] & {3{match[i]}});
    end
  end

  // select the entries that the invalidation clears
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      unique case (inval_scope)
        SCOPE_ALL:       clear[i] = inval;
        SCOPE_PARTITION: clear[i] = inval && partition_match[i];
        SCOPE_PAGE:      clear[i] = inval && page_match[i];
        default:         clear[i] = 1'b0;
      endcase
    end
  end

  // The clock-gate enables must settle before the gates' early clock, so the
  // fill target is registered and the enables are only target AND fill. The
  // target is built from next-cycle state. That is exact for a fill, because
  // the port holds its request from the miss to the fill and nothing else
  // writes an entry in that time.
  assign load = target & {ENTRIES{fill}};
  assign valid_next = (valid & ~clear) | load;

  assign next_match = valid_next & same;
  assign next_first_invalid = ~valid_next & (valid_next + 1'b1);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_round_robin[i] = pointer_next == INDEX_BITS'(i);
    end
  end

  // A matching entry still holds the page with too little permission, so the
  // fill replaces it. Otherwise take the lowest invalid entry, else round robin.
  always_comb begin
    next_victim = 1'b0;
    if (|next_match) begin
      next_target = next_match;
    end else if (!(&valid_next)) begin
      next_target = next_first_invalid;
    end else begin
      next_target = next_round_robin;
      next_victim = 1'b1;
    end
  end

  // advance the victim pointer
  always_comb begin
    pointer_next = pointer;
    if (fill && victim) begin
      if (pointer == INDEX_BITS'(ENTRIES - 1)) begin
        pointer_next = '0;
      end else begin
        pointer_next = pointer + 1'b1;
      end
    end
  end

  // update valid bits, pointer and fill target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      pointer <= '0;
      target <= '0;
      victim <= 1'b0;
    end else begin
      valid <= valid_next;
      pointer <= pointer_next;
      target <= next_target;
      victim <= next_victim;
    end
  end

  // store each entry behind its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [1:0]   entry_partition;
    logic [39:12] entry_page;
    logic [39:12] entry_pa;
    logic [2:0]   entry_perm;

    mmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_partition <= lookup_partition;
      entry_page <= lookup_page;
      entry_pa <= fill_pa;
      entry_perm <= fill_perm;
    end

    assign partition[i] = entry_partition;
    assign page[i] = entry_page;
    assign pa[i] = entry_pa;
    assign perm[i] = entry_perm;
  end

endmodule
