// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 48;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) reg_clk = !reg_clk;

  // Hold every functional input at 0
  mmu dut (
    .clk (clk), .reg_clk (reg_clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
`define MMU_PORT(n) \
    .p``n``_req_valid (1'b0), .p``n``_req_ready (), .p``n``_req_ipa (40'd0), \
    .p``n``_req_partition (2'd0), .p``n``_req_stream (6'd0), .p``n``_req_write (1'b0), \
    .p``n``_rsp_valid (), .p``n``_rsp_ready (1'b0), .p``n``_rsp_pa (), .p``n``_rsp_perm (), \
    .p``n``_rsp_fault (), .p``n``_rsp_fault_kind (), .p``n``_rsp_fault_level (),
    `MMU_PORT(0) `MMU_PORT(1) `MMU_PORT(2) `MMU_PORT(3) `MMU_PORT(4) `MMU_PORT(5)
    `MMU_PORT(6) `MMU_PORT(7) `MMU_PORT(8) `MMU_PORT(9) `MMU_PORT(10) `MMU_PORT(11)
    `MMU_PORT(12) `MMU_PORT(13) `MMU_PORT(14) `MMU_PORT(15)
`undef MMU_PORT
    .axi_arvalid (), .axi_arready (1'b0), .axi_araddr (), .axi_arid (), .axi_arlen (),
    .axi_arsize (), .axi_arburst (), .axi_rvalid (1'b0), .axi_rready (), .axi_rdata (64'd0),
    .axi_rid (2'd0), .axi_rresp (2'd0), .axi_rlast (1'b0),
    .reg_req (1'b0), .reg_ack (), .reg_write (1'b0), .reg_addr (12'd0), .reg_wdata (32'd0),
    .reg_rdata (), .irq ()
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  bit stream [CHAINS][$];

  initial begin
    string table_file;
    int file, index, chain_length, chain_inverted, longest, phase_length, total, seed;
    int failed;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "scan: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    file = $fopen(table_file, "r");
    if (file == 0) $fatal(1, "scan: cannot open %s", table_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) != 3 || index != chain)
        $fatal(1, "scan: chain table %s has no line for chain %0d", table_file, chain);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length < 1) $fatal(1, "scan: chain %0d is empty", chain);
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;

    // Build the stream of every chain: random, then ones, then zeros
    phase_length = longest + 16;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < phase_length; bit_index++) stream[chain].push_back($urandom() & 1);
      for (int bit_index = 0; bit_index < phase_length; bit_index++) stream[chain].push_back(1'b1);
      for (int bit_index = 0; bit_index < phase_length; bit_index++) stream[chain].push_back(1'b0);
    end
    total = 3 * phase_length;
    $display("scan: %0d chains, longest %0d, shifting %0d bits per chain at %0.0f ns", CHAINS, longest,
             total, PERIOD);

    // Shift: apply bit k before rising edge k+1, and expect it at scan_out after edge k+length
    for (int edge_count = 0; edge_count < total + longest; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edge_count - length[chain];
        if (position >= 0 && position < total) begin
          logic expected;
          expected = stream[chain][position] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan: chain %0d bit %0d after edge %0d: scan_out %b, expected %b", chain, position,
                       edge_count, scan_out[chain], expected);
          end
          if (position == total - 1)
            $display("scan: chain %2d length %4d %s (%0d bits compared, %0d wrong)", chain, length[chain],
                     errors[chain] ? "FAIL" : "pass", compared[chain], errors[chain]);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (edge_count < total) ? stream[chain][edge_count] : 1'b0;
      if (edge_count == phase_length) $display("scan: random pattern in, flushing ones");
      if (edge_count == 2 * phase_length) $display("scan: flushing zeros");
    end

    failed = 0;
    foreach (errors[chain]) if (errors[chain] || compared[chain] != total) failed++;
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
