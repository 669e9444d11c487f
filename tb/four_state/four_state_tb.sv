// Known outputs after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam int PORTS = 16;
  localparam real CLK_PERIOD = 9.615;
  localparam real REG_CLK_PERIOD = 25.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = !reg_clk;

  logic [PORTS-1:0]       req_valid = '0;
  wire  [PORTS-1:0]       req_ready;
  logic [PORTS-1:0][39:0] req_ipa = '0;
  logic [PORTS-1:0][1:0]  req_partition = '0;
  logic [PORTS-1:0][5:0]  req_stream = '0;
  logic [PORTS-1:0]       req_write = '0;
  wire  [PORTS-1:0]       rsp_valid;
  logic [PORTS-1:0]       rsp_ready = '0;
  wire  [PORTS-1:0][39:0] rsp_pa;
  wire  [PORTS-1:0][2:0]  rsp_perm;
  wire  [PORTS-1:0]       rsp_fault;
  wire  [PORTS-1:0][2:0]  rsp_fault_kind;
  wire  [PORTS-1:0][1:0]  rsp_fault_level;

  wire         axi_arvalid;
  logic        axi_arready = 1'b0;
  wire  [39:0] axi_araddr;
  wire  [1:0]  axi_arid;
  wire  [7:0]  axi_arlen;
  wire  [2:0]  axi_arsize;
  wire  [1:0]  axi_arburst;
  logic        axi_rvalid = 1'b0;
  wire         axi_rready;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rid = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;

  logic        reg_req = 1'b0;
  wire         reg_ack;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire  [3:0]  irq;
  wire  [47:0] scan_out;

  mmu dut (
    .clk (clk), .reg_clk (reg_clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (48'd0), .scan_out (scan_out),
`define MMU_PORT(n) \
    .p``n``_req_valid (req_valid[n]), .p``n``_req_ready (req_ready[n]), .p``n``_req_ipa (req_ipa[n]), \
    .p``n``_req_partition (req_partition[n]), .p``n``_req_stream (req_stream[n]), \
    .p``n``_req_write (req_write[n]), .p``n``_rsp_valid (rsp_valid[n]), .p``n``_rsp_ready (rsp_ready[n]), \
    .p``n``_rsp_pa (rsp_pa[n]), .p``n``_rsp_perm (rsp_perm[n]), .p``n``_rsp_fault (rsp_fault[n]), \
    .p``n``_rsp_fault_kind (rsp_fault_kind[n]), .p``n``_rsp_fault_level (rsp_fault_level[n]),
    `MMU_PORT(0) `MMU_PORT(1) `MMU_PORT(2) `MMU_PORT(3) `MMU_PORT(4) `MMU_PORT(5)
    `MMU_PORT(6) `MMU_PORT(7) `MMU_PORT(8) `MMU_PORT(9) `MMU_PORT(10) `MMU_PORT(11)
    `MMU_PORT(12) `MMU_PORT(13) `MMU_PORT(14) `MMU_PORT(15)
`undef MMU_PORT
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr), .axi_arid (axi_arid),
    .axi_arlen (axi_arlen), .axi_arsize (axi_arsize), .axi_arburst (axi_arburst),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rid (axi_rid),
    .axi_rresp (axi_rresp), .axi_rlast (axi_rlast),
    .reg_req (reg_req), .reg_ack (reg_ack), .reg_write (reg_write), .reg_addr (reg_addr),
    .reg_wdata (reg_wdata), .reg_rdata (reg_rdata), .irq (irq)
  );

  int cycles;
  int unknown;
  bit checking;
  int accepted;
  int responses;
  int faults;
  int reads;

  function automatic void report_unknown(string name, string value);
    unknown++;
    if (unknown <= 20) $display("four-state: cycle %0d: %s is %s", cycles, name, value);
  endfunction

  // Check the clk-domain outputs before every rising edge
  always @(negedge clk) if (checking) begin
    cycles++;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(req_ready[port]))
        report_unknown($sformatf("p%0d_req_ready", port), $sformatf("%b", req_ready[port]));
      if ($isunknown(rsp_valid[port]))
        report_unknown($sformatf("p%0d_rsp_valid", port), $sformatf("%b", rsp_valid[port]));
      if (rsp_valid[port] === 1'b1 && $isunknown({rsp_pa[port], rsp_perm[port], rsp_fault[port],
                                                  rsp_fault_kind[port], rsp_fault_level[port]}))
        report_unknown($sformatf("p%0d response", port),
                       $sformatf("pa %h perm %b fault %b kind %b level %b", rsp_pa[port], rsp_perm[port],
                                 rsp_fault[port], rsp_fault_kind[port], rsp_fault_level[port]));
    end
    if ($isunknown(axi_arvalid)) report_unknown("axi_arvalid", $sformatf("%b", axi_arvalid));
    if ($isunknown(axi_rready)) report_unknown("axi_rready", $sformatf("%b", axi_rready));
    if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst}))
      report_unknown("AR payload", $sformatf("addr %h id %b len %h size %b burst %b", axi_araddr, axi_arid,
                                             axi_arlen, axi_arsize, axi_arburst));
    if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
    if (cycles % 100 == 0)
      $display("four-state: cycle %0d, %0d requests accepted, %0d responses (%0d faults), %0d reads, irq %b, %0d unknown",
               cycles, accepted, responses, faults, reads, irq, unknown);
  end

  // Check the register port on reg_clk
  always @(negedge reg_clk) if (checking) begin
    if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack));
    if (reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata))
      report_unknown("reg_rdata", $sformatf("%h", reg_rdata));
  end

  // Count handshakes
  always @(posedge clk) if (checking) begin
    for (int port = 0; port < PORTS; port++) begin
      if (req_valid[port] && req_ready[port] === 1'b1) accepted++;
      if (rsp_valid[port] === 1'b1 && rsp_ready[port]) begin
        responses++;
        if (rsp_fault[port] === 1'b1) faults++;
      end
    end
  end

  // Answer every read with one beat after a fixed latency. Descriptors point to the
  // next table, except at one index in eight, which reads as invalid so that some walks fault.
  logic [39:0] read_address [$];
  logic [1:0]  read_id [$];
  int          read_due [$];
  always @(posedge clk) begin
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_address.push_back(axi_araddr);
      read_id.push_back(axi_arid);
      read_due.push_back(cycles + 4);
      reads++;
    end
    if (axi_rvalid && axi_rready === 1'b1) axi_rvalid <= 1'b0;
    if ((!axi_rvalid || axi_rready === 1'b1) && read_due.size() > 0 && read_due[0] <= cycles) begin
      logic [39:0] address;
      address = read_address.pop_front();
      axi_rid <= read_id.pop_front();
      void'(read_due.pop_front());
      axi_rdata <= (address[5:3] == 3'd7) ? 64'd0 : {24'd0, address[39:12] + 28'd1, 4'b0000, 8'b1100_0011};
      axi_rresp <= 2'd0;
      axi_rlast <= 1'b1;
      axi_rvalid <= 1'b1;
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(posedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) $fatal(1, "four-state: no acknowledge for register %h", address);
    $display("four-state: register %s %h: %h", write ? "write" : "read ", address, write ? data : reg_rdata);
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0 && wait_cycles < 400) begin
      @(posedge reg_clk);
      wait_cycles++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Assert both resets with the clocks running
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: resets released at %0t", $time);

    // Configure through the register port
    register_access(1'b0, 12'h000, '0);
    register_access(1'b1, 12'h00C, 32'd2);
    for (int partition = 0; partition < 4; partition++)
      register_access(1'b1, 12'h110 + 12'(partition * 'h40), 32'd1);
    register_access(1'b0, 12'h008, '0);

    // Send one request on every port
    for (int port = 0; port < PORTS; port++) begin
      req_ipa[port] = {$urandom(), $urandom()};
      req_partition[port] = 2'(port);
      req_stream[port] = 6'(port);
      req_write[port] = port[0];
      req_valid[port] = 1'b1;
    end
    fork
      for (int port = 0; port < PORTS; port++) begin
        fork
          automatic int index = port;
          begin
            do @(posedge clk); while (req_ready[index] !== 1'b1);
            @(negedge clk);
            req_valid[index] = 1'b0;
          end
        join_none
      end
    join_none

    // Take responses with a random ready
    fork
      forever begin
        @(negedge clk);
        rsp_ready = PORTS'($urandom()) | PORTS'($urandom());
        axi_arready = ($urandom() % 4) != 0;
      end
    join_none

    repeat (150) @(posedge clk);
    for (int partition = 0; partition < 4; partition++)
      register_access(1'b0, 12'h114 + 12'(partition * 'h40), '0);
    register_access(1'b0, 12'h118, '0);
    register_access(1'b1, 12'h120, '0);
    repeat (300) @(posedge clk);

    $display("four-state: %0d cycles checked, %0d requests accepted, %0d responses (%0d faults), %0d reads",
             cycles, accepted, responses, faults, reads);
    if (unknown != 0 || accepted != PORTS) begin
      $display("FOUR STATE FAIL: %0d unknown values, %0d of %0d requests accepted", unknown, accepted, PORTS);
      $fatal(1, "four-state check failed");
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
