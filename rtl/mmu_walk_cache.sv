// Walk cache of table pointers
module mmu_walk_cache
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // lookups, one walker per partition
  input  logic [3:0]           lookup_request,
  input  logic [3:0]           lookup_level2,
  input  logic [3:0][39:21]    lookup_ipa,
  output logic [3:0]           lookup_grant,
  output logic [3:0]           result_valid,
  output logic                 result_hit,
  output logic [39:12]         result_pointer,
  // fills from table descriptors
  input  logic [3:0]           write_request,
  input  logic [3:0]           write_level2,
  input  logic [3:0][39:21]    write_ipa,
  input  logic [39:12]         write_pointer,
  // invalidation, one bit per partition
  input  logic [3:0]           inval
);

  // Partition p owns entries 64p to 64p+63: 32 level-2 pointers, indexed by
  // IPA[25:21], and 32 level-1 pointers, indexed by IPA[34:30]. The rest of the
  // key is the tag stored with the pointer.
  localparam int TAG_BITS = 14;

  logic [1:0]              priority_q;
  logic [1:0]              lookup_walker;
  logic                    lookup_any;
  logic                    lookup_level;
  logic [39:21]            lookup_key;
  logic [7:0]              lookup_index;
  logic [TAG_BITS-1:0]     lookup_tag;

  logic                    read_valid_q;
  logic [1:0]              read_walker_q;
  logic [7:0]              read_index_q;
  logic [TAG_BITS-1:0]     read_tag_q;
  logic                    read_clk;

  logic                    sample_valid_q;
  logic [1:0]              sample_walker_q;
  logic [TAG_BITS-1:0]     sample_tag_q;
  logic                    sample_usable_q;

  logic                    capture_valid_q;
  logic [1:0]              capture_walker_q;
  logic [TAG_BITS-1:0]     capture_tag_q;
  logic                    capture_usable_q;
  logic [39:12]            capture_pointer_q;
  logic [TAG_BITS-1:0]     capture_stored_tag_q;
  logic                    capture_clk;

  logic                    write_any;
  logic [1:0]              write_walker;
  logic                    write_level;
  logic [39:21]            write_key;
  logic                    write_valid_q;
  logic [7:0]              write_index_q;
  logic [TAG_BITS-1:0]     write_tag_q;
  logic [39:12]            write_pointer_q;
  logic                    write_clk;

  logic [WALK_CACHE_ENTRIES-1:0] entry_valid_q;
  logic                    collision;

  logic [31:0]             low_din;
  logic [31:0]             high_din;
  logic [31:0]             low_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]             high_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]             low_unused;
  logic [31:0]             high_unused;

  // pick one lookup a cycle, round robin
  always_comb begin
    lookup_grant = '0;
    lookup_walker = priority_q;
    lookup_any = 1'b0;
    for (int i = 0; i < PARTITIONS; i++) begin
      if (!lookup_any && lookup_request[2'(priority_q + 2'(i))]) begin
        lookup_any = 1'b1;
        lookup_walker = 2'(priority_q + 2'(i));
      end
    end
    lookup_grant[lookup_walker] = lookup_any;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (lookup_any) begin
      priority_q <= lookup_walker + 2'd1;
    end
  end

  // form index and tag of the granted lookup
  assign lookup_level = lookup_level2[lookup_walker];
  assign lookup_key = lookup_ipa[lookup_walker];
  assign lookup_index = lookup_level ? {lookup_walker, 1'b1, lookup_key[25:21]} : {lookup_walker, 1'b0, lookup_key[34:30]};
  assign lookup_tag = lookup_level ? lookup_key[39:26] : {9'd0, lookup_key[39:35]};

  // register the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= lookup_any;
    end
  end

  mmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_any),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_walker_q <= lookup_walker;
    read_index_q <= lookup_index;
    read_tag_q <= lookup_tag;
  end

  // sample valid bit while the macro samples the address
  // An entry that the write port stores at this same edge reads as X from the
  // macro, so the lookup is taken as a miss.
  assign collision = write_valid_q && write_index_q == read_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= read_valid_q;
      capture_valid_q <= sample_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sample_walker_q <= read_walker_q;
    sample_tag_q <= read_tag_q;
    sample_usable_q <= read_valid_q && entry_valid_q[read_index_q] && !collision && !inval[read_walker_q];
    capture_walker_q <= sample_walker_q;
    capture_tag_q <= sample_tag_q;
    capture_usable_q <= sample_usable_q && !inval[sample_walker_q];
  end

  // capture read data at the macros
  mmu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (sample_valid_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_pointer_q <= low_dout[27:0];
    capture_stored_tag_q <= {high_dout[9:0], low_dout[31:28]};
  end

  // compare tag
  always_comb begin
    result_valid = '0;
    result_valid[capture_walker_q] = capture_valid_q;
  end

  assign result_hit = capture_usable_q && capture_stored_tag_q == capture_tag_q && !inval[capture_walker_q];
  assign result_pointer = capture_pointer_q;

  // register the fill
  // Table descriptors arrive one R beat a cycle, so at most one walker writes.
  always_comb begin
    write_any = 1'b0;
    write_walker = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (write_request[p]) begin
        write_any = 1'b1;
        write_walker = 2'(p);
      end
    end
  end

  assign write_level = write_level2[write_walker];
  assign write_key = write_ipa[write_walker];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_any && !inval[write_walker];
    end
  end

  mmu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index_q <= write_level ? {write_walker, 1'b1, write_key[25:21]} : {write_walker, 1'b0, write_key[34:30]};
    write_tag_q <= write_level ? write_key[39:26] : {9'd0, write_key[39:35]};
    write_pointer_q <= write_pointer;
  end

  // set valid as the macro writes, clear by partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int e = 0; e < WALK_CACHE_ENTRIES; e++) begin
        if (inval[e / 64]) begin
          entry_valid_q[e] <= 1'b0;
        end else if (write_valid_q && write_index_q == 8'(e)) begin
          entry_valid_q[e] <= 1'b1;
        end
      end
    end
  end

  // store pointer and tag in two macros
  assign low_din = {write_tag_q[3:0], write_pointer_q};
  assign high_din = {22'd0, write_tag_q[13:4]};

  mmu_sram_256x32 u_low (
    .clk    (clk),
    .csb0   (!write_valid_q),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_index_q),
    .din0   (low_din),
    .dout0  (low_unused),
    .csb1   (!read_valid_q),
    .addr1  (read_index_q),
    .dout1  (low_dout)
  );

  mmu_sram_256x32 u_high (
    .clk    (clk),
    .csb0   (!write_valid_q),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_index_q),
    .din0   (high_din),
    .dout0  (high_unused),
    .csb1   (!read_valid_q),
    .addr1  (read_index_q),
    .dout1  (high_dout)
  );

endmodule
