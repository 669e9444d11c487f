`timescale 1ns / 1ps
// MMU top-level testbench
module mmu_tb #(
  // entries of each micro-TLB, as the top's default gives them
  parameter int MICRO_TLB_DEPTH = 10
);

  import mmu_pkg::*;
  import mmu_tb_pkg::*;

  localparam int PORT_COUNT = 16;
  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int STALL_EDGES = 3000;

  // run options
  string       test_name = "workload";
  string       then_name;
  int unsigned seed = 1;
  real         period_ns = 9.615;
  real         reg_period_ns = 25.0;

  // random sources, one per process
  random_source test_random = new(64'd1);
  random_source port_random = new(64'd2);
  random_source memory_random = new(64'd3);

  // clocks, resets and test pins
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  // request and response pins
  logic        request_valid [PORT_COUNT];
  logic        request_ready [PORT_COUNT];
  logic [39:0] request_ipa [PORT_COUNT];
  logic [1:0]  request_partition [PORT_COUNT];
  logic [5:0]  request_stream [PORT_COUNT];
  logic        request_write [PORT_COUNT];
  logic        response_valid [PORT_COUNT];
  logic        response_ready [PORT_COUNT];
  logic [39:0] response_pa [PORT_COUNT];
  logic [2:0]  response_perm [PORT_COUNT];
  logic        response_fault [PORT_COUNT];
  logic [2:0]  response_fault_kind [PORT_COUNT];
  logic [1:0]  response_fault_level [PORT_COUNT];

  // AXI read pins
  logic        axi_arvalid;
  logic        axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [1:0]  axi_arid;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rid = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;

  // register pins
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [3:0]  irq;

  mmu dut (
    .p0_req_valid       (request_valid[0]),
    .p0_req_ready       (request_ready[0]),
    .p0_req_ipa         (request_ipa[0]),
    .p0_req_partition   (request_partition[0]),
    .p0_req_stream      (request_stream[0]),
    .p0_req_write       (request_write[0]),
    .p0_rsp_valid       (response_valid[0]),
    .p0_rsp_ready       (response_ready[0]),
    .p0_rsp_pa          (response_pa[0]),
    .p0_rsp_perm        (response_perm[0]),
    .p0_rsp_fault       (response_fault[0]),
    .p0_rsp_fault_kind  (response_fault_kind[0]),
    .p0_rsp_fault_level (response_fault_level[0]),
    .p1_req_valid       (request_valid[1]),
    .p1_req_ready       (request_ready[1]),
    .p1_req_ipa         (request_ipa[1]),
    .p1_req_partition   (request_partition[1]),
    .p1_req_stream      (request_stream[1]),
    .p1_req_write       (request_write[1]),
    .p1_rsp_valid       (response_valid[1]),
    .p1_rsp_ready       (response_ready[1]),
    .p1_rsp_pa          (response_pa[1]),
    .p1_rsp_perm        (response_perm[1]),
    .p1_rsp_fault       (response_fault[1]),
    .p1_rsp_fault_kind  (response_fault_kind[1]),
    .p1_rsp_fault_level (response_fault_level[1]),
    .p2_req_valid       (request_valid[2]),
    .p2_req_ready       (request_ready[2]),
    .p2_req_ipa         (request_ipa[2]),
    .p2_req_partition   (request_partition[2]),
    .p2_req_stream      (request_stream[2]),
    .p2_req_write       (request_write[2]),
    .p2_rsp_valid       (response_valid[2]),
    .p2_rsp_ready       (response_ready[2]),
    .p2_rsp_pa          (response_pa[2]),
    .p2_rsp_perm        (response_perm[2]),
    .p2_rsp_fault       (response_fault[2]),
    .p2_rsp_fault_kind  (response_fault_kind[2]),
    .p2_rsp_fault_level (response_fault_level[2]),
    .p3_req_valid       (request_valid[3]),
    .p3_req_ready       (request_ready[3]),
    .p3_req_ipa         (request_ipa[3]),
    .p3_req_partition   (request_partition[3]),
    .p3_req_stream      (request_stream[3]),
    .p3_req_write       (request_write[3]),
    .p3_rsp_valid       (response_valid[3]),
    .p3_rsp_ready       (response_ready[3]),
    .p3_rsp_pa          (response_pa[3]),
    .p3_rsp_perm        (response_perm[3]),
    .p3_rsp_fault       (response_fault[3]),
    .p3_rsp_fault_kind  (response_fault_kind[3]),
    .p3_rsp_fault_level (response_fault_level[3]),
    .p4_req_valid       (request_valid[4]),
    .p4_req_ready       (request_ready[4]),
    .p4_req_ipa         (request_ipa[4]),
    .p4_req_partition   (request_partition[4]),
    .p4_req_stream      (request_stream[4]),
    .p4_req_write       (request_write[4]),
    .p4_rsp_valid       (response_valid[4]),
    .p4_rsp_ready       (response_ready[4]),
    .p4_rsp_pa          (response_pa[4]),
    .p4_rsp_perm        (response_perm[4]),
    .p4_rsp_fault       (response_fault[4]),
    .p4_rsp_fault_kind  (response_fault_kind[4]),
    .p4_rsp_fault_level (response_fault_level[4]),
    .p5_req_valid       (request_valid[5]),
    .p5_req_ready       (request_ready[5]),
    .p5_req_ipa         (request_ipa[5]),
    .p5_req_partition   (request_partition[5]),
    .p5_req_stream      (request_stream[5]),
    .p5_req_write       (request_write[5]),
    .p5_rsp_valid       (response_valid[5]),
    .p5_rsp_ready       (response_ready[5]),
    .p5_rsp_pa          (response_pa[5]),
    .p5_rsp_perm        (response_perm[5]),
    .p5_rsp_fault       (response_fault[5]),
    .p5_rsp_fault_kind  (response_fault_kind[5]),
    .p5_rsp_fault_level (response_fault_level[5]),
    .p6_req_valid       (request_valid[6]),
    .p6_req_ready       (request_ready[6]),
    .p6_req_ipa         (request_ipa[6]),
    .p6_req_partition   (request_partition[6]),
    .p6_req_stream      (request_stream[6]),
    .p6_req_write       (request_write[6]),
    .p6_rsp_valid       (response_valid[6]),
    .p6_rsp_ready       (response_ready[6]),
    .p6_rsp_pa          (response_pa[6]),
    .p6_rsp_perm        (response_perm[6]),
    .p6_rsp_fault       (response_fault[6]),
    .p6_rsp_fault_kind  (response_fault_kind[6]),
    .p6_rsp_fault_level (response_fault_level[6]),
    .p7_req_valid       (request_valid[7]),
    .p7_req_ready       (request_ready[7]),
    .p7_req_ipa         (request_ipa[7]),
    .p7_req_partition   (request_partition[7]),
    .p7_req_stream      (request_stream[7]),
    .p7_req_write       (request_write[7]),
    .p7_rsp_valid       (response_valid[7]),
    .p7_rsp_ready       (response_ready[7]),
    .p7_rsp_pa          (response_pa[7]),
    .p7_rsp_perm        (response_perm[7]),
    .p7_rsp_fault       (response_fault[7]),
    .p7_rsp_fault_kind  (response_fault_kind[7]),
    .p7_rsp_fault_level (response_fault_level[7]),
    .p8_req_valid       (request_valid[8]),
    .p8_req_ready       (request_ready[8]),
    .p8_req_ipa         (request_ipa[8]),
    .p8_req_partition   (request_partition[8]),
    .p8_req_stream      (request_stream[8]),
    .p8_req_write       (request_write[8]),
    .p8_rsp_valid       (response_valid[8]),
    .p8_rsp_ready       (response_ready[8]),
    .p8_rsp_pa          (response_pa[8]),
    .p8_rsp_perm        (response_perm[8]),
    .p8_rsp_fault       (response_fault[8]),
    .p8_rsp_fault_kind  (response_fault_kind[8]),
    .p8_rsp_fault_level (response_fault_level[8]),
    .p9_req_valid       (request_valid[9]),
    .p9_req_ready       (request_ready[9]),
    .p9_req_ipa         (request_ipa[9]),
    .p9_req_partition   (request_partition[9]),
    .p9_req_stream      (request_stream[9]),
    .p9_req_write       (request_write[9]),
    .p9_rsp_valid       (response_valid[9]),
    .p9_rsp_ready       (response_ready[9]),
    .p9_rsp_pa          (response_pa[9]),
    .p9_rsp_perm        (response_perm[9]),
    .p9_rsp_fault       (response_fault[9]),
    .p9_rsp_fault_kind  (response_fault_kind[9]),
    .p9_rsp_fault_level (response_fault_level[9]),
    .p10_req_valid       (request_valid[10]),
    .p10_req_ready       (request_ready[10]),
    .p10_req_ipa         (request_ipa[10]),
    .p10_req_partition   (request_partition[10]),
    .p10_req_stream      (request_stream[10]),
    .p10_req_write       (request_write[10]),
    .p10_rsp_valid       (response_valid[10]),
    .p10_rsp_ready       (response_ready[10]),
    .p10_rsp_pa          (response_pa[10]),
    .p10_rsp_perm        (response_perm[10]),
    .p10_rsp_fault       (response_fault[10]),
    .p10_rsp_fault_kind  (response_fault_kind[10]),
    .p10_rsp_fault_level (response_fault_level[10]),
    .p11_req_valid       (request_valid[11]),
    .p11_req_ready       (request_ready[11]),
    .p11_req_ipa         (request_ipa[11]),
    .p11_req_partition   (request_partition[11]),
    .p11_req_stream      (request_stream[11]),
    .p11_req_write       (request_write[11]),
    .p11_rsp_valid       (response_valid[11]),
    .p11_rsp_ready       (response_ready[11]),
    .p11_rsp_pa          (response_pa[11]),
    .p11_rsp_perm        (response_perm[11]),
    .p11_rsp_fault       (response_fault[11]),
    .p11_rsp_fault_kind  (response_fault_kind[11]),
    .p11_rsp_fault_level (response_fault_level[11]),
    .p12_req_valid       (request_valid[12]),
    .p12_req_ready       (request_ready[12]),
    .p12_req_ipa         (request_ipa[12]),
    .p12_req_partition   (request_partition[12]),
    .p12_req_stream      (request_stream[12]),
    .p12_req_write       (request_write[12]),
    .p12_rsp_valid       (response_valid[12]),
    .p12_rsp_ready       (response_ready[12]),
    .p12_rsp_pa          (response_pa[12]),
    .p12_rsp_perm        (response_perm[12]),
    .p12_rsp_fault       (response_fault[12]),
    .p12_rsp_fault_kind  (response_fault_kind[12]),
    .p12_rsp_fault_level (response_fault_level[12]),
    .p13_req_valid       (request_valid[13]),
    .p13_req_ready       (request_ready[13]),
    .p13_req_ipa         (request_ipa[13]),
    .p13_req_partition   (request_partition[13]),
    .p13_req_stream      (request_stream[13]),
    .p13_req_write       (request_write[13]),
    .p13_rsp_valid       (response_valid[13]),
    .p13_rsp_ready       (response_ready[13]),
    .p13_rsp_pa          (response_pa[13]),
    .p13_rsp_perm        (response_perm[13]),
    .p13_rsp_fault       (response_fault[13]),
    .p13_rsp_fault_kind  (response_fault_kind[13]),
    .p13_rsp_fault_level (response_fault_level[13]),
    .p14_req_valid       (request_valid[14]),
    .p14_req_ready       (request_ready[14]),
    .p14_req_ipa         (request_ipa[14]),
    .p14_req_partition   (request_partition[14]),
    .p14_req_stream      (request_stream[14]),
    .p14_req_write       (request_write[14]),
    .p14_rsp_valid       (response_valid[14]),
    .p14_rsp_ready       (response_ready[14]),
    .p14_rsp_pa          (response_pa[14]),
    .p14_rsp_perm        (response_perm[14]),
    .p14_rsp_fault       (response_fault[14]),
    .p14_rsp_fault_kind  (response_fault_kind[14]),
    .p14_rsp_fault_level (response_fault_level[14]),
    .p15_req_valid       (request_valid[15]),
    .p15_req_ready       (request_ready[15]),
    .p15_req_ipa         (request_ipa[15]),
    .p15_req_partition   (request_partition[15]),
    .p15_req_stream      (request_stream[15]),
    .p15_req_write       (request_write[15]),
    .p15_rsp_valid       (response_valid[15]),
    .p15_rsp_ready       (response_ready[15]),
    .p15_rsp_pa          (response_pa[15]),
    .p15_rsp_perm        (response_perm[15]),
    .p15_rsp_fault       (response_fault[15]),
    .p15_rsp_fault_kind  (response_fault_kind[15]),
    .p15_rsp_fault_level (response_fault_level[15]),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_arid              (axi_arid),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rid               (axi_rid),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .reg_req               (reg_req),
    .reg_ack               (reg_ack),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .irq                   (irq),
    .clk                   (clk),
    .reg_clk               (reg_clk),
    .rst_n                 (rst_n),
    .reg_rst_n             (reg_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // bench state
  bit          verbose = 1'b0;
  int unsigned edge_count = 0;
  bit          checks_on = 1'b0;
  int          errors = 0;
  int unsigned last_progress_edge = 0;

  // error report
  function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0.1f ns, edge %0d: %s", $realtime, edge_count, message);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic string answer_text(mmu_ref::answer_t answer);
    if (answer.fault)
      return $sformatf("fault kind %0d level %0d (pa %h perm %b)", answer.kind, answer.level, answer.pa, answer.perm);
    return $sformatf("pa %h perm %b (kind %0d level %0d)", answer.pa, answer.perm, answer.kind, answer.level);
  endfunction

  // master settings, one entry per port
  bit          generate_on [PORT_COUNT];
  int          idle_percent [PORT_COUNT];
  int          ready_percent [PORT_COUNT];
  int          write_percent [PORT_COUNT];
  int          requests_left [PORT_COUNT];
  bit          serial [PORT_COUNT];
  bit          in_order [PORT_COUNT];
  int unsigned pool_index [PORT_COUNT];
  page_t       pool [PORT_COUNT][$];
  request_t    directed [PORT_COUNT][$];

  // master state
  bit          presenting [PORT_COUNT];
  bit          ready_next [PORT_COUNT];
  request_t    presented [PORT_COUNT];
  pending_t    expected [PORT_COUNT][$];
  int unsigned accepted [PORT_COUNT];
  int unsigned answered [PORT_COUNT];
  int unsigned last_accept_edge [PORT_COUNT];
  int unsigned last_latency [PORT_COUNT];
  int unsigned slow_answers [PORT_COUNT];
  bit          response_seen [PORT_COUNT];
  int unsigned response_first_edge [PORT_COUNT];
  int unsigned old_answers = 0;
  int unsigned partition_reads [4];
  int unsigned fair_reads = 0;
  int unsigned most_waited_reads = 0;
  int unsigned fault_answers = 0;
  int unsigned longest_wait [PORT_COUNT];
  int unsigned last_answer_edge [PORT_COUNT];
  bit          count_window = 1'b0;
  int unsigned slow_latency = 2;
  bit          record_faults = 1'b0;
  logic [63:0] fault_log [4][$];

  initial begin
    for (int n = 0; n < PORT_COUNT; n++) begin
      generate_on[n] = 1'b0;
      idle_percent[n] = 0;
      ready_percent[n] = 100;
      write_percent[n] = 0;
      requests_left[n] = -1;
      serial[n] = 1'b0;
      in_order[n] = 1'b0;
      pool_index[n] = 0;
      presenting[n] = 1'b0;
      ready_next[n] = 1'b0;
      presented[n] = '0;
      accepted[n] = 0;
      answered[n] = 0;
      last_accept_edge[n] = 0;
      last_latency[n] = 0;
      slow_answers[n] = 0;
      response_seen[n] = 1'b0;
      response_first_edge[n] = 0;
      longest_wait[n] = 0;
      last_answer_edge[n] = 0;
      request_valid[n] = 1'b0;
      request_ipa[n] = '0;
      request_partition[n] = '0;
      request_stream[n] = '0;
      request_write[n] = 1'b0;
      response_ready[n] = 1'b0;
    end
  end

  // pick a request from a port's pool
  function automatic request_t pick_request(int n);
    request_t request;
    page_t page;
    if (in_order[n]) begin
      page = pool[n][pool_index[n] % pool[n].size()];
      pool_index[n]++;
    end else begin
      page = pool[n][port_random.below(pool[n].size())];
    end
    request.partition = page.partition;
    request.ipa = page.ipa | ({port_random.next(), port_random.next()} & page.offset_mask);
    request.stream = 6'(port_random.next());
    request.write = port_random.chance(write_percent[n]);
    return request;
  endfunction

  // compare one answer, every field
  function automatic bit answer_matches(mmu_ref::answer_t got, mmu_ref::answer_t want);
    return got === want;
  endfunction

  // check a response against the oldest request of its port
  function automatic void check_response(int n);
    pending_t head;
    mmu_ref::answer_t got;
    mmu_ref::answer_t want;
    mmu_ref::answer_t old;
    int unsigned latency;
    got.fault = response_fault[n];
    got.kind = response_fault_kind[n];
    got.level = response_fault_level[n];
    got.pa = response_pa[n];
    got.perm = response_perm[n];
    if (expected[n].size() == 0) begin
      report_error($sformatf("port %0d: response with no request outstanding (%s)", n, answer_text(got)));
      return;
    end
    head = expected[n].pop_front();
    answered[n]++;
    last_progress_edge = edge_count;

    // count latency from the acceptance edge to the edge at which rsp_valid rose (1 for a micro-TLB hit)
    latency = response_first_edge[n] - 1 - head.accept_edge;
    last_latency[n] = latency;
    last_answer_edge[n] = edge_count;
    if (latency > longest_wait[n])
      longest_wait[n] = latency;
    if (fair_reads > 0 && partition_reads[head.request.partition] - head.partition_reads > fair_reads)
      report_error($sformatf("port %0d ipa %h partition %0d waited through %0d descriptor reads of its partition",
                             n, head.request.ipa, head.request.partition,
                             partition_reads[head.request.partition] - head.partition_reads));
    if (partition_reads[head.request.partition] - head.partition_reads > most_waited_reads)
      most_waited_reads = partition_reads[head.request.partition] - head.partition_reads;
    if (count_window && latency > slow_latency)
      slow_answers[n]++;
    // take the old translation only while a change set is open, that is until INV_CMD reads idle
    want = mmu_ref::translate(head.request.partition, head.request.ipa, head.request.write, 1'b0);
    if (verbose)
      $display("edge %0d: port %0d response for ipa %h partition %0d accepted at %0d: %s", edge_count, n,
               head.request.ipa, head.request.partition, head.accept_edge, answer_text(got));
    if (!answer_matches(got, want)) begin
      old = mmu_ref::translate(head.request.partition, head.request.ipa, head.request.write, 1'b1);
      if (mmu_ref::change_open && answer_matches(got, old))
        old_answers++;
      else
        report_error($sformatf("port %0d ipa %h partition %0d %s stream %0d accepted at edge %0d: expected %s, got %s",
                               n, head.request.ipa, head.request.partition, head.request.write ? "write" : "read",
                               head.request.stream, head.accept_edge, answer_text(want), answer_text(got)));
    end
    if (got.fault === 1'b1) begin
      fault_answers++;
      if (record_faults)
        fault_log[head.request.partition].push_back(
          mmu_ref::fault_record(got, head.request.ipa, head.request.stream, 4'(n), head.request.write));
    end
  endfunction

  // masters and scoreboard
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int n = 0; n < PORT_COUNT; n++) begin
      if (checks_on && !rst_n) begin
        if (request_ready[n] !== 1'b0)
          report_error($sformatf("port %0d: req_ready not low while rst_n is low", n));
        if (response_valid[n] !== 1'b0)
          report_error($sformatf("port %0d: rsp_valid not low while rst_n is low", n));
      end
      if (!rst_n) begin
        expected[n].delete();
        response_seen[n] = 1'b0;
      end else if (checks_on) begin
        if (request_valid[n] && request_ready[n] === 1'b1) begin
          expected[n].push_back('{request: presented[n], accept_edge: edge_count,
                                  partition_reads: partition_reads[presented[n].partition]});
          if (verbose)
            $display("edge %0d: port %0d accepted ipa %h partition %0d %s", edge_count, n, presented[n].ipa,
                     presented[n].partition, presented[n].write ? "write" : "read");
          accepted[n]++;
          last_accept_edge[n] = edge_count;
          presenting[n] = 1'b0;
        end
        if (response_valid[n] === 1'b1) begin
          if (!response_seen[n]) begin
            response_seen[n] = 1'b1;
            response_first_edge[n] = edge_count;
          end
          if (response_ready[n]) begin
            check_response(n);
            response_seen[n] = 1'b0;
          end
        end else if (response_valid[n] !== 1'b0) begin
          report_error($sformatf("port %0d: rsp_valid unknown out of reset", n));
        end
      end
      if (!presenting[n] && !(serial[n] && expected[n].size() > 0)) begin
        if (directed[n].size() > 0) begin
          presented[n] = directed[n].pop_front();
          presenting[n] = 1'b1;
        end else if (generate_on[n] && requests_left[n] != 0 && pool[n].size() > 0 &&
                     !port_random.chance(idle_percent[n])) begin
          presented[n] = pick_request(n);
          presenting[n] = 1'b1;
          if (requests_left[n] > 0)
            requests_left[n]--;
        end
      end
      ready_next[n] = ready_percent[n] >= 100 ? 1'b1 : port_random.chance(ready_percent[n]);
    end
  end

  // drive the pins at the falling edge, clear of every register's sampling edge
  always @(negedge clk) begin
    for (int n = 0; n < PORT_COUNT; n++) begin
      request_valid[n] = presenting[n];
      request_ipa[n] = presented[n].ipa;
      request_partition[n] = presented[n].partition;
      request_stream[n] = presented[n].stream;
      request_write[n] = presented[n].write;
      response_ready[n] = ready_next[n];
    end
  end

  // progress watchdog
  always @(posedge clk) begin
    bit waiting;
    waiting = 1'b0;
    for (int n = 0; n < PORT_COUNT; n++)
      if (expected[n].size() > 0)
        waiting = 1'b1;
    if (!waiting || !rst_n)
      last_progress_edge = edge_count;
    else if (edge_count - last_progress_edge > STALL_EDGES) begin
      for (int n = 0; n < PORT_COUNT; n++)
        if (expected[n].size() > 0)
          $display("STALL port %0d: %0d outstanding, oldest ipa %h partition %0d %s accepted at edge %0d, expected %s",
                   n, expected[n].size(), expected[n][0].request.ipa, expected[n][0].request.partition,
                   expected[n][0].request.write ? "write" : "read", expected[n][0].accept_edge,
                   answer_text(mmu_ref::translate(expected[n][0].request.partition, expected[n][0].request.ipa,
                                                  expected[n][0].request.write, 1'b0)));
      report_error($sformatf("no response for %0d cycles", STALL_EDGES));
      finish_run();
    end
  end

  // memory model settings
  int          ar_stall_percent = 0;
  int          ar_stall_limit = 3;
  int          r_latency_low = 4;
  int          r_latency_high = 4;
  int          stray_requests = 0;
  logic [1:0]  stray_id = '0;
  int unsigned strays_sent = 0;
  int unsigned reads_accepted = 0;
  logic [3:0]  reads_forbidden = '0;
  int unsigned leaf_reads [logic [36:0]];

  // memory model state
  read_t       reads [$];
  bit          outstanding [4];
  int unsigned idle_since [4];
  bit          stray_in_flight = 1'b0;
  int          ar_block = 0;
  logic        r_valid_next = 1'b0;
  logic [1:0]  r_id_next = '0;
  logic [63:0] r_data_next = '0;
  logic [1:0]  r_resp_next = '0;
  logic        r_last_next = 1'b0;
  logic        ar_ready_next = 1'b0;
  int          ar_stall_run = 0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      outstanding[i] = 1'b0;
      idle_since[i] = 0;
    end
  end

  // AXI memory, reset with rst_n
  // A read returns the descriptor as it was when its AR was taken, so that a
  // walk can still bring back an old table after the tables change.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      for (int i = 0; i < 4; i++)
        outstanding[i] = 1'b0;
      stray_in_flight = 1'b0;
      ar_block = 0;
      ar_stall_run = 0;
      r_valid_next = 1'b0;
      r_last_next = 1'b0;
      ar_ready_next = 1'b0;
      axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
      axi_arready = 1'b0;
    end else begin
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (verbose)
          $display("edge %0d: R id %0d resp %0d data %h%s", edge_count, axi_rid, axi_rresp, axi_rdata,
                   stray_in_flight ? " (stray)" : "");
        if (stray_in_flight) begin
          stray_in_flight = 1'b0;
          strays_sent++;
        end else begin
          outstanding[axi_rid] = 1'b0;
        end
        idle_since[axi_rid] = edge_count;
      end
      if (checks_on && axi_arvalid === 1'b1 && axi_arready) begin
        reads_accepted++;
        partition_reads[axi_arid]++;
        if (leaf_reads.exists(axi_araddr[39:3]))
          leaf_reads[axi_araddr[39:3]]++;
        if (reads_forbidden[axi_arid])
          report_error($sformatf("AR of partition %0d at %h while every page asked for should hit the main TLB",
                                 axi_arid, axi_araddr));
        if (axi_araddr[2:0] !== 3'd0 || axi_arlen !== 8'd0 || axi_arsize !== 3'd3 || axi_arburst !== 2'd1)
          report_error($sformatf("AR address %h len %0d size %0d burst %0d is not one aligned 8-byte beat",
                                 axi_araddr, axi_arlen, axi_arsize, axi_arburst));
        if (outstanding[axi_arid])
          report_error($sformatf("AR with ID %0d while a read with that ID is outstanding (address %h)",
                                 axi_arid, axi_araddr));
        outstanding[axi_arid] = 1'b1;
        if (verbose)
          $display("edge %0d: AR id %0d address %h", edge_count, axi_arid, axi_araddr);
        reads.push_back('{id: axi_arid, address: axi_araddr, aborts: mmu_ref::aborts(axi_araddr),
                          data: mmu_ref::read_word(axi_araddr, 1'b0),
                          due: edge_count + memory_random.range(r_latency_low, r_latency_high)});
      end
      if (!axi_rvalid || axi_rready === 1'b1) begin
        int chosen;
        chosen = -1;
        for (int i = 0; i < reads.size(); i++)
          if (chosen < 0 && reads[i].due <= edge_count)
            chosen = i;
        if (stray_requests > 0 && !outstanding[stray_id] && edge_count - idle_since[stray_id] > 4 &&
            ar_block > 0 && !axi_arready) begin
          r_valid_next = 1'b1;
          r_id_next = stray_id;
          r_data_next = {memory_random.next(), memory_random.next()};
          r_resp_next = 2'd0;
          r_last_next = 1'b1;
          stray_in_flight = 1'b1;
          stray_requests--;
        end else if (chosen >= 0) begin
          read_t read;
          read = reads[chosen];
          reads.delete(chosen);
          r_valid_next = 1'b1;
          r_id_next = read.id;
          r_last_next = 1'b1;
          if (read.aborts) begin
            r_data_next = {memory_random.next(), memory_random.next()};
            r_resp_next = read.address[3] ? 2'd3 : 2'd2;
          end else begin
            r_data_next = read.data;
            r_resp_next = 2'd0;
          end
        end else begin
          r_valid_next = 1'b0;
          r_last_next = 1'b0;
        end
      end
      if (stray_requests > 0 || stray_in_flight)
        ar_block = 3;
      else if (ar_block > 0)
        ar_block--;
      if (ar_block > 0) begin
        ar_ready_next = 1'b0;
      end else if (ar_stall_run < ar_stall_limit && memory_random.chance(ar_stall_percent)) begin
        ar_ready_next = 1'b0;
        ar_stall_run++;
      end else begin
        ar_ready_next = 1'b1;
        ar_stall_run = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      axi_rvalid = r_valid_next;
      axi_rid = r_id_next;
      axi_rdata = r_data_next;
      axi_rresp = r_resp_next;
      axi_rlast = r_last_next;
      axi_arready = ar_ready_next;
    end
  end

  // AXI and register reset checks
  int unsigned edges_since_reset = 0;

  always @(posedge clk) begin
    if (!rst_n)
      edges_since_reset = 0;
    else
      edges_since_reset++;
    if (checks_on && !rst_n && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || irq !== 4'd0))
      report_error("arvalid, rready or irq not low while rst_n is low");
    if (checks_on && rst_n && edges_since_reset > 4 && axi_rready !== 1'b1)
      report_error("rready not high out of reset");
  end

  always @(posedge reg_clk) begin
    if (checks_on && !reg_rst_n && reg_ack !== 1'b0)
      report_error("reg_ack not low while reg_rst_n is low");
  end

  // wheel phase candidates and lost slot count
  // The wheel's phase is not visible at the pins, so every phase that fits all AR loads seen since
  // the last wheel change is kept; a load that fits none is an error.
  bit          wheel_check_on = 1'b0;
  int          wheel_hold = 0;
  bit          wheel_candidate [4096];
  int          wheel_length = 64;
  int          wheel_candidates = 0;
  int unsigned wheel_loads = 0;
  bit          lost_count_on = 1'b0;
  bit          lost_ambiguous = 1'b0;
  int unsigned lost_expected [4];
  logic        ar_previous_valid = 1'b0;
  logic        ar_previous_taken = 1'b0;

  function automatic void wheel_restart();
    wheel_length = 16 * mmu_ref::slot_length();
    for (int i = 0; i < 4096; i++)
      wheel_candidate[i] = i < wheel_length;
    wheel_candidates = wheel_length;
    wheel_loads = 0;
  endfunction

  function automatic int wheel_position(int unsigned at_edge, int phase);
    return int'((64'(at_edge) + 64'(wheel_length) - 64'(phase)) % 64'(wheel_length));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_previous_valid = 1'b0;
      ar_previous_taken = 1'b0;
    end else begin
      if (checks_on && wheel_check_on && wheel_hold == 0 && axi_arvalid === 1'b1 &&
          !(ar_previous_valid && !ar_previous_taken)) begin
        int length;
        length = mmu_ref::slot_length();
        wheel_loads++;
        for (int phase = 0; phase < wheel_length; phase++)
          if (wheel_candidate[phase]) begin
            int position;
            position = wheel_position(edge_count - 1, phase);
            if (position % length != 0 || mmu_ref::slot_owner(position / length) != axi_arid) begin
              wheel_candidate[phase] = 1'b0;
              wheel_candidates--;
            end
          end
        if (wheel_candidates == 0) begin
          report_error($sformatf("AR of partition %0d (address %h) loaded at a cycle that fits no slot of its partition after %0d loads",
                                 axi_arid, axi_araddr, wheel_loads));
          wheel_restart();
        end
      end
      if (checks_on && lost_count_on && wheel_hold == 0) begin
        int length;
        int first_start;
        int first_owner;
        bit held;
        length = mmu_ref::slot_length();
        first_start = -1;
        first_owner = -1;
        held = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
        for (int phase = 0; phase < wheel_length; phase++)
          if (wheel_candidate[phase]) begin
            int position;
            int start;
            int owner;
            position = wheel_position(edge_count, phase);
            start = position % length == 0;
            owner = mmu_ref::slot_owner(position / length);
            if (first_start < 0) begin
              first_start = start;
              first_owner = owner;
            end else if (start != first_start || (start && owner != first_owner)) begin
              lost_ambiguous = 1'b1;
            end
          end
        if (first_start == 1 && held && axi_arid != first_owner)
          lost_expected[first_owner]++;
      end
      ar_previous_valid = axi_arvalid === 1'b1;
      ar_previous_taken = axi_arvalid === 1'b1 && axi_arready === 1'b1;
    end
  end

  // register driver, four-phase on reg_clk
  bit          register_busy = 1'b0;
  bit          close_on_idle = 1'b0;
  int unsigned register_accesses = 0;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int guard;
    bit wheel_write;
    bit core_reset_seen;
    while (register_busy)
      @(posedge reg_clk);
    register_busy = 1'b1;
    wheel_write = write && (address[11:2] == REG_SLOT_TABLE[11:2] || address[11:2] == REG_SLOT_CYCLES[11:2]);
    if (wheel_write)
      wheel_hold++;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : test_random.next();
    if (verbose)
      $display("edge %0d: register %s %h %h", edge_count, write ? "write" : "read", address, data);
    guard = 0;
    core_reset_seen = !rst_n;
    do begin
      @(posedge reg_clk);
      guard++;
      if (!rst_n)
        core_reset_seen = 1'b1;
    end while (reg_ack !== 1'b1 && guard < 4000);
    if (guard >= 4000)
      report_error($sformatf("register %s of %h got no reg_ack", write ? "write" : "read", address));
    else if (guard > 17 && !core_reset_seen && !(write && address[11:2] == REG_INV_CMD[11:2]))
      report_error($sformatf("register %s of %h took %0d reg_clk cycles to reg_ack", write ? "write" : "read",
                             address, guard));
    read_data = reg_rdata;
    if (verbose)
      $display("edge %0d: reg_ack, read data %h", edge_count, read_data);
    if (!write && address[11:2] == REG_INV_CMD[11:2] && read_data[0] === 1'b0 && close_on_idle) begin
      mmu_ref::close_change();
      close_on_idle = 1'b0;
    end
    if (write)
      mmu_ref::register_write(address, data);
    @(negedge reg_clk);
    reg_req = 1'b0;
    guard = 0;
    do begin
      @(posedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 4000);
    if (guard >= 4000)
      report_error($sformatf("reg_ack did not fall after the access to %h", address));
    if (wheel_write) begin
      @(posedge clk);
      wheel_restart();
      wheel_hold--;
    end
    register_busy = 1'b0;
    register_accesses++;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== want)
      report_error($sformatf("register %h (%s) read %h, expected %h", address, what, data, want));
  endtask

  function automatic logic [11:0] partition_register(int p, logic [5:0] offset);
    return REG_PARTITION_BASE + 12'(p) * REG_PARTITION_STRIDE + {6'd0, offset};
  endfunction

  // page table builder
  logic [39:0] table_allocator = 40'h00_0200_0000;
  page_t       partition_pages [5][$];
  page_t       fresh_pages [5][$];
  int          fresh_counter [5];

  function automatic logic [39:0] root_address(int root);
    return root >= 4 ? 40'd0 : 40'h00_0100_0000 + 40'(root) * 40'h2000;
  endfunction

  function automatic logic [39:0] page_ipa(int top, int region, int level2, int level3);
    return {1'(top), 9'(region), 9'(level2), 9'(level3), 12'd0};
  endfunction

  function automatic logic [39:0] random_pa();
    return {4'hA, 24'(test_random.next()), 12'd0};
  endfunction

  function automatic logic [63:0] table_descriptor(logic [39:0] address);
    logic [63:0] descriptor;
    descriptor = {test_random.next(), test_random.next()};
    descriptor[0] = 1'b1;
    descriptor[1] = 1'b1;
    descriptor[39:12] = address[39:12];
    return descriptor;
  endfunction

  function automatic logic [63:0] leaf_descriptor(int level, logic [39:0] pa, bit r, bit w, bit x);
    logic [63:0] descriptor;
    descriptor = {test_random.next(), test_random.next()};
    descriptor[0] = 1'b1;
    descriptor[1] = level == 3;
    descriptor[6] = r;
    descriptor[7] = w;
    descriptor[39:12] = pa[39:12];
    descriptor[54] = !x;
    return descriptor;
  endfunction

  function automatic logic [63:0] invalid_descriptor();
    logic [63:0] descriptor;
    descriptor = {test_random.next(), test_random.next()};
    descriptor[0] = 1'b0;
    return descriptor;
  endfunction

  // find or make the table of a level on the path of an IPA
  function automatic logic [39:0] table_on_path(int root, int level, logic [39:0] ipa);
    logic [39:0] table_address;
    logic [39:0] address;
    logic [63:0] descriptor;
    table_address = root_address(root);
    for (int l = 1; l < level; l++) begin
      address = mmu_ref::descriptor_address(table_address, l, ipa);
      descriptor = mmu_ref::read_word(address, 1'b0);
      if (!(descriptor[0] && descriptor[1])) begin
        descriptor = table_descriptor(table_allocator);
        table_allocator += 40'h1000;
        mmu_ref::write_word(address, descriptor);
      end
      table_address = {descriptor[39:12], 12'd0};
    end
    return table_address;
  endfunction

  function automatic logic [39:0] leaf_address(int root, int level, logic [39:0] ipa);
    return mmu_ref::descriptor_address(table_on_path(root, level, ipa), level, ipa);
  endfunction

  function automatic void set_leaf(int root, int level, logic [39:0] ipa, logic [63:0] descriptor);
    mmu_ref::write_word(leaf_address(root, level, ipa), descriptor);
  endfunction

  function automatic page_t new_page(int root, logic [39:0] ipa, int level, logic [39:0] offset_mask);
    page_t page;
    page.root = 3'(root);
    page.partition = 2'(root);
    page.ipa = ipa;
    page.level = 2'(level);
    page.offset_mask = offset_mask;
    return page;
  endfunction

  // add one random page, block or fault to a root
  function automatic void make_page(int root, int fault_percent, int block_percent);
    int choice;
    int top;
    logic [39:0] ipa;
    page_t page;
    choice = test_random.below(100);
    top = test_random.chance(30);
    if (choice < fault_percent) begin
      case (test_random.below(6))
        0: begin
          ipa = page_ipa(top, 9'h100 + test_random.below(256), test_random.below(512), test_random.below(512));
          page = new_page(root, ipa, 0, 40'hFFF);
        end
        1: begin
          ipa = page_ipa(0, 1, 9'h100 + test_random.below(256), test_random.below(512));
          void'(table_on_path(root, 2, ipa));
          page = new_page(root, ipa, 0, 40'hFFF);
        end
        2: begin
          ipa = page_ipa(0, 1 + test_random.below(2), test_random.below(4), 9'h180 + test_random.below(128));
          void'(table_on_path(root, 3, ipa));
          page = new_page(root, ipa, 0, 40'hFFF);
        end
        3: begin
          ipa = page_ipa(0, 1 + test_random.below(2), test_random.below(4), 9'h100 + test_random.below(128));
          set_leaf(root, 3, ipa, leaf_descriptor(2, random_pa(), 1'b1, 1'b1, 1'b1));
          page = new_page(root, ipa, 0, 40'hFFF);
        end
        4: begin
          ipa = page_ipa(0, 3, test_random.below(4), test_random.below(256));
          set_leaf(root, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b0, test_random.chance(50)));
          page = new_page(root, ipa, 3, 40'hFFF);
        end
        default: begin
          ipa = page_ipa(0, 3, test_random.below(4), 9'h100 + test_random.below(256));
          set_leaf(root, 3, ipa, leaf_descriptor(3, random_pa(), 1'b0, 1'b1, test_random.chance(50)));
          page = new_page(root, ipa, 3, 40'hFFF);
        end
      endcase
      partition_pages[root].push_back(page);
    end else if (choice < fault_percent + block_percent) begin
      if (test_random.below(3) == 0) begin
        ipa = page_ipa(top, 9'h80 + test_random.below(2), test_random.below(512), test_random.below(512));
        set_leaf(root, 1, ipa, leaf_descriptor(1, random_pa(), 1'b1, test_random.chance(70), test_random.chance(50)));
        partition_pages[root].push_back(new_page(root, ipa, 1, 40'h7FFF));
      end else begin
        ipa = page_ipa(top, 9'h40 + test_random.below(4), test_random.below(512), test_random.below(512));
        set_leaf(root, 2, ipa, leaf_descriptor(2, random_pa(), 1'b1, test_random.chance(70), test_random.chance(50)));
        partition_pages[root].push_back(new_page(root, ipa, 2, 40'h7FFF));
      end
    end else begin
      ipa = page_ipa(top, 1 + test_random.below(2), test_random.below(4), test_random.below(256));
      set_leaf(root, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, test_random.chance(70), test_random.chance(50)));
      partition_pages[root].push_back(new_page(root, ipa, 3, 40'hFFF));
      if (test_random.chance(30)) begin
        ipa[39] = !ipa[39];
        set_leaf(root, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, test_random.chance(70), test_random.chance(50)));
        partition_pages[root].push_back(new_page(root, ipa, 3, 40'hFFF));
      end
    end
  endfunction

  // add a page whose walk reads an address that answers with an error
  function automatic void make_abort_page(int root, int level);
    logic [39:0] ipa;
    case (level)
      1: begin
        ipa = page_ipa(0, 9'h20 + test_random.below(4), test_random.below(512), test_random.below(512));
        mmu_ref::set_abort(mmu_ref::descriptor_address(root_address(root), 1, ipa), 1'b1);
      end
      2: begin
        ipa = page_ipa(0, 9'h24 + test_random.below(2), test_random.below(512), test_random.below(512));
        mmu_ref::set_abort(leaf_address(root, 2, ipa), 1'b1);
      end
      default: begin
        ipa = page_ipa(0, 9'h26 + test_random.below(2), test_random.below(4), test_random.below(512));
        set_leaf(root, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
        mmu_ref::set_abort(leaf_address(root, 3, ipa), 1'b1);
      end
    endcase
    partition_pages[root].push_back(new_page(root, ipa, 0, 40'hFFF));
  endfunction

  // add pages that no request has touched yet, in one level-3 table per root
  function automatic void make_fresh(int root, int count, bit r, bit w);
    logic [39:0] ipa;
    for (int i = 0; i < count; i++) begin
      ipa = page_ipa(0, 5, fresh_counter[root] / 512, (fresh_counter[root] * 37) % 512);
      fresh_counter[root]++;
      set_leaf(root, 3, ipa, leaf_descriptor(3, random_pa(), r, w, 1'b1));
      fresh_pages[root].push_back(new_page(root, ipa, 3, 40'hFFF));
    end
  endfunction

  function automatic page_t take_fresh(int root);
    page_t page;
    if (fresh_pages[root].size() == 0)
      make_fresh(root, 16, 1'b1, 1'b1);
    page = fresh_pages[root][0];
    fresh_pages[root].delete(0);
    return page;
  endfunction

  // rewrite the leaf of a page, for a change set
  function automatic void change_page(page_t page, bit make_invalid);
    if (page.level == 0)
      return;
    if (make_invalid)
      set_leaf(page.root, page.level, page.ipa, invalid_descriptor());
    else
      set_leaf(page.root, page.level, page.ipa,
               leaf_descriptor(page.level, random_pa(), 1'b1, test_random.chance(50), test_random.chance(50)));
  endfunction

  function automatic page_t random_leaf(int root);
    page_t page;
    for (int i = 0; i < 200; i++) begin
      page = partition_pages[root][test_random.below(partition_pages[root].size())];
      if (page.level != 0)
        return page;
    end
    return page;
  endfunction

  // traffic control
  function automatic void fill_pool(int n, int root, int count, int partition);
    page_t page;
    pool[n].delete();
    for (int i = 0; i < count && partition_pages[root].size() > 0; i++) begin
      page = partition_pages[root][test_random.below(partition_pages[root].size())];
      if (partition >= 0)
        page.partition = 2'(partition);
      pool[n].push_back(page);
    end
  endfunction

  function automatic void traffic(int n, int idle, int ready, int write, int count);
    idle_percent[n] = idle;
    ready_percent[n] = ready;
    write_percent[n] = write;
    requests_left[n] = count;
    generate_on[n] = 1'b1;
  endfunction

  function automatic void stop_traffic();
    for (int n = 0; n < PORT_COUNT; n++)
      generate_on[n] = 1'b0;
  endfunction

  function automatic bit traffic_idle();
    for (int n = 0; n < PORT_COUNT; n++)
      if (presenting[n] || directed[n].size() > 0 || expected[n].size() > 0 ||
          (generate_on[n] && requests_left[n] != 0))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int unsigned start;
    start = edge_count;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (edge_count - start > limit) begin
        report_error($sformatf("traffic did not drain in %0d cycles", limit));
        for (int n = 0; n < PORT_COUNT; n++)
          if (expected[n].size() > 0 || presenting[n])
            $display("  port %0d: %0d outstanding, presenting %0d, ready %0d", n, expected[n].size(),
                     presenting[n], request_ready[n]);
        return;
      end
    end
    wait_edges(2);
  endtask

  function automatic request_t make_request(int partition, logic [39:0] ipa, bit write);
    request_t request;
    request.ipa = ipa;
    request.partition = 2'(partition);
    request.stream = 6'(test_random.next());
    request.write = write;
    return request;
  endfunction

  task automatic issue(int n, int partition, logic [39:0] ipa, bit write);
    directed[n].push_back(make_request(partition, ipa, write));
  endtask

  task automatic issue_and_wait(int n, int partition, logic [39:0] ipa, bit write);
    int unsigned answered_before;
    int unsigned start;
    answered_before = answered[n];
    start = edge_count;
    issue(n, partition, ipa, write);
    while (answered[n] == answered_before && edge_count - start < STALL_EDGES)
      @(posedge clk);
  endtask

  // configuration
  task automatic configure();
    register_write(REG_SLOT_TABLE, 32'hE4E4_E4E4);
    register_write(REG_SLOT_CYCLES, 32'd4);
    for (int p = 0; p < 4; p++) begin
      register_write(partition_register(p, REG_TABLE_BASE_LO), root_address(p)[31:0]);
      register_write(partition_register(p, REG_TABLE_BASE_HI), {24'd0, root_address(p)[39:32]});
    end
    if (traffic_idle() && !close_on_idle)
      mmu_ref::close_change();
  endtask

  task automatic set_wheel(logic [31:0] slot_table, logic [7:0] slot_cycles);
    register_write(REG_SLOT_TABLE, slot_table);
    register_write(REG_SLOT_CYCLES, {24'd0, slot_cycles});
  endtask

  task automatic memory_timing(int stall_percent, int stall_limit, int latency_low, int latency_high);
    ar_stall_percent = stall_percent;
    ar_stall_limit = stall_limit;
    r_latency_low = latency_low;
    r_latency_high = latency_high;
  endtask

  // invalidation with an optional change set; returns once INV_CMD reads idle
  task automatic invalidate(int scope, int partition, logic [39:0] ipa);
    logic [31:0] data;
    int polls;
    if (scope == SCOPE_PAGE)
      register_write(REG_INV_PAGE, {4'd0, ipa[39:12]});
    close_on_idle = mmu_ref::change_open;
    register_write(REG_INV_CMD, {26'd0, 2'(partition), 2'd0, 2'(scope)});
    polls = 0;
    do begin
      register_read(REG_INV_CMD, data);
      polls++;
      if (data[31:1] !== 31'd0)
        report_error($sformatf("INV_CMD read %h, reserved bits not 0", data));
    end while (data[0] !== 1'b0 && polls < 400);
    if (polls >= 400)
      report_error($sformatf("invalidation scope %0d partition %0d did not complete", scope, partition));
    close_on_idle = 1'b0;
  endtask

  // change set: rewrite some leaves, then invalidate to match
  task automatic change_and_invalidate(int scope, int partition);
    page_t page;
    mmu_ref::open_change();
    case (scope)
      SCOPE_PAGE: begin
        for (int i = 0; i < 100; i++) begin
          page = random_leaf(partition);
          if (page.level == 3)
            break;
        end
        if (page.level == 3)
          change_page(page, test_random.chance(30));
      end
      SCOPE_PARTITION: begin
        for (int i = 0; i < 4; i++)
          change_page(random_leaf(partition), test_random.chance(30));
      end
      default: begin
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < 2; i++)
            change_page(random_leaf(p), test_random.chance(30));
      end
    endcase
    invalidate(scope, partition, page.ipa);
    if (mmu_ref::change_open) begin
      report_error("change set still open after the invalidation");
      mmu_ref::close_change();
    end
  endtask

  // fault queue read-out against the faults the ports saw
  task automatic check_fault_queue(int p);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] record;
    int count;
    int want;
    bit found;
    register_read(partition_register(p, REG_FAULT_STATUS), status);
    count = int'(status[6:0]);
    want = mmu_ref::queue_records(p, fault_log[p].size());
    $display("fault queue %0d: %0d records, %0d faults answered", p, count, fault_log[p].size());
    if (status[31:7] !== mmu_ref::fault_status(p, 0)[31:7])
      report_error($sformatf("FAULT_STATUS of partition %0d read %h, expected %h", p, status, mmu_ref::fault_status(p, want)));
    if (count != want)
      report_error($sformatf("fault queue %0d holds %0d records, expected %0d", p, count, want));
    if (irq[p] !== mmu_ref::irq_expected(p, count))
      report_error($sformatf("irq[%0d] is %b with %0d records and enable %0d", p, irq[p], count, mmu_ref::irq_enable[p]));
    for (int i = 0; i < count; i++) begin
      if (i >= 4 && i < count - 1) begin
        register_write(partition_register(p, REG_FAULT_POP), test_random.next());
        continue;
      end
      register_read(partition_register(p, REG_FAULT_LO), low);
      register_read(partition_register(p, REG_FAULT_HI), high);
      record = {high, low};
      found = 1'b0;
      for (int j = 0; j < fault_log[p].size() && !found; j++)
        if (fault_log[p][j] === record) begin
          fault_log[p].delete(j);
          found = 1'b1;
        end
      if (!found) begin
        report_error($sformatf("fault queue %0d record %h matches no fault answer", p, record));
        for (int j = 0; j < fault_log[p].size(); j++)
          if (fault_log[p][j][45:40] == record[45:40])
            $display("  answer with the same stream: %h", fault_log[p][j]);
      end
      register_write(partition_register(p, REG_FAULT_POP), test_random.next());
    end
    register_expect(partition_register(p, REG_FAULT_STATUS), mmu_ref::fault_status(p, 0), "FAULT_STATUS after popping");
    register_expect(partition_register(p, REG_FAULT_LO), 32'd0, "FAULT_LO of an empty queue");
    register_expect(partition_register(p, REG_FAULT_HI), 32'd0, "FAULT_HI of an empty queue");
    register_write(partition_register(p, REG_FAULT_POP), 32'd1);
    register_expect(partition_register(p, REG_FAULT_STATUS), mmu_ref::fault_status(p, 0),
                    "FAULT_STATUS after popping an empty queue");
    wait_edges(4);
    if (irq[p] !== mmu_ref::irq_expected(p, 0))
      report_error($sformatf("irq[%0d] is %b with an empty queue", p, irq[p]));
    fault_log[p].delete();
  endtask

  // workload: warm-up, hit window, then main-TLB hits one at a time
  task automatic test_workload();
    real throughput;
    real lowest;
    int unsigned start_accepted [PORT_COUNT];
    int unsigned window_start;
    int unsigned window_slow;
    int worst;
    int partner;
    logic [39:0] ipa;
    memory_timing(0, 0, 8, 8);
    configure();
    // one page for every micro-TLB entry, so that the hit window uses them all
    for (int n = 0; n < PORT_COUNT; n++) begin
      pool[n].delete();
      for (int k = 0; k < MICRO_TLB_DEPTH; k++) begin
        ipa = page_ipa(0, 1, 0, (n / 4) * 32 + k);
        set_leaf(n % 4, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
        pool[n].push_back(new_page(n % 4, ipa, 3, 40'hFFF));
      end
    end

    $display("workload: warming %0d pages", PORT_COUNT * MICRO_TLB_DEPTH);
    for (int n = 0; n < PORT_COUNT; n++)
      for (int k = 0; k < MICRO_TLB_DEPTH; k++)
        issue(n, n % 4, pool[n][k].ipa | 40'(test_random.below(4096)), 1'b0);
    wait_idle(8000);

    $display("workload: hit window");
    for (int n = 0; n < PORT_COUNT; n++)
      traffic(n, 0, 100, 25, -1);
    wait_edges(64);
    for (int n = 0; n < PORT_COUNT; n++) begin
      start_accepted[n] = accepted[n];
      slow_answers[n] = 0;
    end
    count_window = 1'b1;
    window_start = edge_count;
    $display("FIGURE hit_window_start_ns %0d", int'($realtime));
    wait_edges(1024);
    lowest = 2.0;
    for (int n = 0; n < PORT_COUNT; n++) begin
      throughput = real'(accepted[n] - start_accepted[n]) / real'(edge_count - window_start);
      if (throughput < lowest)
        lowest = throughput;
    end
    $display("FIGURE hit_window_end_ns %0d", int'($realtime));
    count_window = 1'b0;
    window_slow = 0;
    for (int n = 0; n < PORT_COUNT; n++)
      window_slow += slow_answers[n];
    stop_traffic();
    wait_idle(4000);
    if (window_slow != 0)
      report_error($sformatf("%0d requests missed their micro-TLB in the hit window", window_slow));
    $display("FIGURE hit_throughput %.3f", lowest);
    if (lowest < 0.99)
      report_error($sformatf("hit throughput %.3f is below one request per cycle", lowest));

    $display("workload: main-TLB hits one at a time");
    worst = 0;
    for (int n = 0; n < PORT_COUNT; n++) begin
      partner = (n + 4) % PORT_COUNT;
      issue_and_wait(n, n % 4, pool[partner][test_random.below(MICRO_TLB_DEPTH)].ipa | 40'(test_random.below(4096)), 1'b0);
      if (int'(last_latency[n]) > worst)
        worst = int'(last_latency[n]);
      $display("workload: port %0d main-TLB hit in %0d cycles", n, last_latency[n]);
      if (last_latency[n] < 3)
        report_error($sformatf("port %0d answered a micro-TLB miss in %0d cycles", n, last_latency[n]));
      wait_edges(8);
    end
    $display("FIGURE main_hit_latency_cycles %0d", worst);
    if (worst > 8)
      report_error($sformatf("main-TLB hit latency %0d exceeds 8 cycles", worst));

    // Two misses of one partition alone in a cycle take both grants, so
    // both answer as uncontended hits.
    $display("workload: main-TLB hits two at a time");
    for (int n = 0; n < PORT_COUNT / 2; n++) begin
      partner = n + PORT_COUNT / 2;
      issue(n, n % 4, pool[(n + 12) % PORT_COUNT][test_random.below(MICRO_TLB_DEPTH)].ipa, 1'b0);
      issue(partner, n % 4, pool[(n + 4) % PORT_COUNT][test_random.below(MICRO_TLB_DEPTH)].ipa, 1'b0);
      wait_idle(4000);
      if (last_accept_edge[n] != last_accept_edge[partner])
        $display("workload: ports %0d and %0d were accepted in different cycles", n, partner);
      else if (last_latency[n] != 8 || last_latency[partner] != 8)
        report_error($sformatf("ports %0d and %0d answered main-TLB hits taken together in %0d and %0d cycles",
                               n, partner, last_latency[n], last_latency[partner]));
    end

    for (int p = 0; p < 4; p++)
      register_expect(partition_register(p, REG_LOST_SLOTS), 32'd0, "LOST_SLOTS with arready always high");
    register_expect(REG_STRAY_R, 32'd0, "STRAY_R");
  endtask

  // misses and walks over random pages with random stalls
  task automatic test_walks();
    memory_timing(25, 3, 2, 24);
    configure();
    set_wheel(32'hE4E4_E4E4, 8'd2);
    register_write(partition_register(0, REG_WAY_MASK), 32'h3);
    register_write(partition_register(1, REG_WAY_MASK), 32'h4);
    register_write(partition_register(2, REG_WAY_MASK), 32'hA);
    register_write(partition_register(3, REG_WAY_MASK), 32'h0);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 36; i++)
        make_page(p, 8, 20);
    for (int n = 0; n < PORT_COUNT; n++) begin
      fill_pool(n, n % 4, 16, -1);
      for (int i = 0; i < 8; i++) begin
        page_t page;
        page = partition_pages[(n + 1) % 4][test_random.below(partition_pages[(n + 1) % 4].size())];
        pool[n].push_back(page);
      end
      traffic(n, 30, 70, 30, 70);
    end
    $display("walks: %0d ports running", PORT_COUNT);
    wait_idle(40000);
    $display("walks: %0d reads, %0d faults answered", reads_accepted, fault_answers);

    // walk a block and an invalid descriptor at levels 1 and 2 in every partition
    $display("walks: blocks and invalid descriptors above level 3 in every partition");
    memory_timing(0, 0, 2, 2);
    for (int p = 0; p < 4; p++) begin
      logic [39:0] ipa;
      ipa = page_ipa(0, 9'h0C0 + 9'(p), test_random.below(512), test_random.below(512));
      set_leaf(p, 1, ipa, leaf_descriptor(1, random_pa(), 1'b1, 1'b1, 1'b1));
      issue_and_wait(p, p, ipa, 1'b0);
      ipa = page_ipa(0, 9'h0C4 + 9'(p), 9'h55, test_random.below(512));
      set_leaf(p, 2, ipa, leaf_descriptor(2, random_pa(), 1'b1, 1'b1, 1'b1));
      issue_and_wait(p, p, ipa, 1'b0);
      ipa = page_ipa(0, 9'h0C4 + 9'(p), 9'h56, test_random.below(512));
      set_leaf(p, 2, ipa, invalid_descriptor());
      issue_and_wait(p, p, ipa, 1'b0);
      ipa = page_ipa(0, 9'h0C8 + 9'(p), test_random.below(512), test_random.below(512));
      set_leaf(p, 1, ipa, invalid_descriptor());
      issue_and_wait(p, p, ipa, 1'b0);
    end

    // For each index bit of the level-2 pointer cache, walk a page, then one
    // whose entry differs in that bit, then one with the index and low tag
    // bits of the first and the upper tag bits of the second. Only a pointer
    // stored whole keeps the third off the first page's table.
    $display("walks: level-2 pointer cache entries one index bit apart");
    for (int index_bit = 0; index_bit < 5; index_bit++) begin
      int partition;
      logic [9:0] level3;
      logic [39:0] first;
      logic [39:0] second;
      logic [39:0] third;
      partition = index_bit % 3;
      level3 = 10'(test_random.below(512));
      first = {10'h0D0 + 10'(2 * index_bit), 4'h3, 5'd10, level3[8:0], 12'd0};
      second = {10'h0D1 + 10'(2 * index_bit), 4'h9, 5'd10 ^ 5'(1 << index_bit), level3[8:0], 12'd0};
      third = {10'h0D1 + 10'(2 * index_bit), 4'h3, 5'd10, level3[8:0], 12'd0};
      set_leaf(partition, 3, first, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
      set_leaf(partition, 3, second, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
      set_leaf(partition, 3, third, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
      issue_and_wait(index_bit, partition, first, 1'b0);
      issue_and_wait(index_bit, partition, second, 1'b0);
      issue_and_wait(index_bit, partition, third, 1'b0);
    end
  endtask

  bit          queued_written = 1'b0;
  localparam int STREAM_PAGES = 6;
  localparam int STREAM_REQUESTS = 600;
  int unsigned stream_base [PORT_COUNT];
  int unsigned stream_span [PORT_COUNT];
  int unsigned stream_end_edge [PORT_COUNT];
  int unsigned commands_done_edge;

  // invalidations with table changes in mid-traffic, then directed cases
  task automatic test_invalidation();
    int scope;
    int partition;
    page_t page;
    page_t held;
    page_t queued;
    int unsigned mark;
    logic [31:0] data;
    memory_timing(20, 3, 2, 16);
    configure();
    register_write(partition_register(1, REG_WAY_MASK), 32'h6);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 30; i++)
        make_page(p, 5, 20);
    make_fresh(1, 40, 1'b1, 1'b1);
    for (int n = 0; n < PORT_COUNT; n++) begin
      fill_pool(n, n % 4, 14, -1);
      traffic(n, 40, 80, 30, -1);
    end

    for (int round = 0; round < 7; round++) begin
      wait_edges(test_random.range(60, 200));
      scope = round < 3 ? round + 1 : test_random.range(1, 3);
      partition = test_random.below(4);
      $display("invalidation: round %0d scope %0d partition %0d", round, scope, partition);
      change_and_invalidate(scope, partition);
    end
    stop_traffic();
    wait_idle(20000);

    $display("invalidation: command one to three cycles after a fill");
    memory_timing(0, 0, 10, 10);
    set_wheel(32'h5555_5555, 8'd1);
    for (int offset = 12; offset < 28; offset++) begin
      page = take_fresh(1);
      issue(1, 1, page.ipa, 1'b0);
      mark = accepted[1];
      while (accepted[1] == mark)
        @(posedge clk);
      mmu_ref::open_change();
      change_page(page, 1'b0);
      pool[2].delete();
      pool[2].push_back(page);
      pool[3].delete();
      pool[3].push_back(page);
      traffic(2, 0, 100, 0, -1);
      traffic(3, 50, 100, 0, -1);
      wait_edges(offset);
      invalidate(SCOPE_PARTITION, 1, page.ipa);
      wait_edges(30);
      stop_traffic();
      wait_idle(4000);
    end

    $display("invalidation: response held across the command");
    held = take_fresh(1);
    issue_and_wait(9, 1, held.ipa, 1'b0);
    ready_percent[5] = 0;
    issue(5, 1, held.ipa, 1'b0);
    wait_edges(40);
    mmu_ref::open_change();
    change_page(held, 1'b0);
    close_on_idle = 1'b1;
    register_write(REG_INV_CMD, {26'd0, 2'd1, 2'd0, 2'(SCOPE_PARTITION)});
    for (int i = 0; i < 6; i++) begin
      register_read(REG_INV_CMD, data);
      if (data[0] !== 1'b1)
        report_error("INV_CMD went idle while port 5 held a response from before the command");
    end
    ready_percent[5] = 100;
    invalidate(SCOPE_NONE, 0, 40'd0);
    close_on_idle = 1'b0;
    if (mmu_ref::change_open) begin
      report_error("invalidation with a held response did not complete");
      mmu_ref::close_change();
    end
    issue(5, 1, held.ipa, 1'b0);
    issue(10, 1, held.ipa, 1'b0);
    wait_idle(4000);
    set_wheel(32'hE4E4_E4E4, 8'd4);

    // The second write must not be acknowledged while port 5 keeps the first
    // command in its drain round, and must still clear partition 2 after it.
    $display("invalidation: command written while another runs");
    held = take_fresh(1);
    queued = take_fresh(2);
    issue_and_wait(9, 1, held.ipa, 1'b0);
    issue_and_wait(6, 2, queued.ipa, 1'b0);
    ready_percent[5] = 0;
    issue(5, 1, held.ipa, 1'b0);
    wait_edges(40);
    mmu_ref::open_change();
    change_page(held, 1'b0);
    change_page(queued, 1'b0);
    close_on_idle = 1'b1;
    register_write(REG_INV_CMD, {26'd0, 2'd1, 2'd0, 2'(SCOPE_PARTITION)});
    queued_written = 1'b0;
    fork
      begin
        register_write(REG_INV_CMD, {26'd0, 2'd2, 2'd0, 2'(SCOPE_PARTITION)});
        queued_written = 1'b1;
      end
    join_none
    wait_edges(300);
    if (queued_written)
      report_error("INV_CMD written during a running command was acknowledged before that command completed");
    ready_percent[5] = 100;
    wait (queued_written);
    invalidate(SCOPE_NONE, 0, 40'd0);
    close_on_idle = 1'b0;
    if (mmu_ref::change_open) begin
      report_error("a command written during another did not complete");
      mmu_ref::close_change();
    end
    issue(5, 1, held.ipa, 1'b0);
    issue(6, 2, queued.ipa, 1'b0);
    issue(10, 2, queued.ipa, 1'b0);
    wait_idle(4000);

    // Commands for partitions 0 to 2 must not delay the micro-TLB hits of
    // partition 3, so every hit answers at A+1 and each port takes one
    // request a cycle.
    $display("invalidation: hit streams of partition 3 while commands pass");
    memory_timing(0, 0, 4, 4);
    for (int n = 0; n < PORT_COUNT; n++) begin
      pool[n].delete();
      for (int k = 0; k < STREAM_PAGES; k++)
        pool[n].push_back(take_fresh(3));
      for (int k = 0; k < STREAM_PAGES; k++)
        issue(n, 3, pool[n][k].ipa | 40'(test_random.below(4096)), 1'b0);
    end
    wait_idle(8000);
    for (int n = 0; n < PORT_COUNT; n++) begin
      in_order[n] = 1'b1;
      pool_index[n] = 0;
      slow_answers[n] = 0;
      stream_base[n] = accepted[n];
      stream_span[n] = 0;
    end
    slow_latency = 1;
    count_window = 1'b1;
    for (int n = 0; n < PORT_COUNT; n++)
      traffic(n, 0, 100, 0, STREAM_REQUESTS);
    fork
      measure_streams();
    join_none
    wait_edges(50);
    for (int i = 0; i < 6; i++) begin
      partition = i % 3;
      if (i % 2 == 0) begin
        invalidate(SCOPE_PARTITION, partition, 40'd0);
      end else begin
        page = partition_pages[partition][test_random.below(partition_pages[partition].size())];
        invalidate(SCOPE_PAGE, partition, page.ipa);
      end
    end
    commands_done_edge = edge_count;
    wait_idle(4000);
    count_window = 1'b0;
    slow_latency = 2;
    report_streams(commands_done_edge);
    for (int n = 0; n < PORT_COUNT; n++)
      in_order[n] = 1'b0;
  endtask

  // Count the cycles from each port's first request of a stream to its last
  task automatic measure_streams();
    bit finished [PORT_COUNT];
    int left;
    left = PORT_COUNT;
    for (int n = 0; n < PORT_COUNT; n++)
      finished[n] = 1'b0;
    while (left > 0) begin
      @(posedge clk);
      for (int n = 0; n < PORT_COUNT; n++)
        if (!finished[n] && accepted[n] > stream_base[n]) begin
          stream_span[n]++;
          if (accepted[n] - stream_base[n] >= STREAM_REQUESTS) begin
            finished[n] = 1'b1;
            stream_end_edge[n] = edge_count;
            left--;
          end
        end
    end
  endtask

  // Judge the streams: every hit at A+1 and one request a cycle
  function automatic void report_streams(int unsigned commands_edge);
    int unsigned late;
    int unsigned longest;
    late = 0;
    longest = 0;
    for (int n = 0; n < PORT_COUNT; n++) begin
      late += slow_answers[n];
      if (stream_span[n] > longest)
        longest = stream_span[n];
      if (stream_end_edge[n] < commands_edge)
        report_error($sformatf("port %0d ended its stream before the last command completed", n));
      if (stream_span[n] != STREAM_REQUESTS)
        report_error($sformatf("port %0d took %0d cycles for %0d requests", n, stream_span[n], STREAM_REQUESTS));
    end
    $display("invalidation: %0d of %0d hits answered after A+1, longest stream %0d cycles for %0d requests",
             late, PORT_COUNT * STREAM_REQUESTS, longest, STREAM_REQUESTS);
    if (late != 0)
      report_error($sformatf("%0d micro-TLB hits answered after A+1 while commands passed", late));
  endfunction

  // translation, permission and external faults, a full queue, records and irq
  task automatic test_faults();
    int count;
    memory_timing(10, 3, 2, 6);
    configure();
    set_wheel(32'hE4E4_E4E4, 8'd1);
    register_write(partition_register(0, REG_CTRL), 32'h1);
    register_write(partition_register(1, REG_CTRL), 32'h3);
    register_write(partition_register(2, REG_CTRL), 32'h1);
    register_write(partition_register(3, REG_CTRL), 32'h0);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 24; i++)
        make_page(p, 50, 10);

      // fill queue 2 quickly with faults found at level 1
      if (p == 2)
        for (int i = 0; i < 40; i++)
          partition_pages[p].push_back(new_page(p, page_ipa(test_random.below(2), 9'h100 + i, test_random.below(512),
                                                             test_random.below(512)), 0, 40'hFFF));
      for (int level = 1; level <= 3; level++)
        make_abort_page(p, level);
    end
    record_faults = 1'b1;
    for (int n = 0; n < PORT_COUNT; n++) begin
      fill_pool(n, n % 4, 20, -1);
      if (n % 4 == 2)
        for (int i = 0; i < 20; i++)
          pool[n][i] = partition_pages[2][partition_pages[2].size() - 1 - test_random.below(40)];
      count = n % 4 == 2 ? 18 : 2;
      traffic(n, 20, 80, 40, count);
    end
    $display("faults: traffic");
    wait_idle(30000);
    wait_edges(20);
    for (int p = 0; p < 4; p++)
      check_fault_queue(p);

    $display("faults: queue refill after overflow");
    for (int n = 2; n < PORT_COUNT; n += 4)
      traffic(n, 20, 80, 40, 2);
    wait_idle(20000);
    wait_edges(20);
    check_fault_queue(2);
    record_faults = 1'b0;
  endtask

  // time wheel, lost slots and budgets
  task automatic test_budgets();
    logic [31:0] data;
    int unsigned window_start;
    int lookups;
    int walks;
    int periods;
    memory_timing(0, 0, 6, 10);
    configure();
    for (int p = 0; p < 4; p++)
      make_fresh(p, 60, 1'b1, 1'b1);

    $display("budgets: wheel phase from walks of every partition");
    for (int n = 0; n < PORT_COUNT; n++) begin
      pool[n].delete();
      for (int i = 0; i < 12; i++)
        pool[n].push_back(take_fresh(n % 4));
      traffic(n, 60, 100, 20, -1);
    end
    wait_edges(300);
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_LOST_SLOTS), 32'd0);
    for (int p = 0; p < 4; p++)
      lost_expected[p] = 0;
    lost_ambiguous = 1'b0;
    lost_count_on = 1'b1;
    memory_timing(60, 14, 6, 10);
    $display("budgets: arready stalls");
    wait_edges(500);

    // stall on until every partition has lost a slot, so that each
    // partition's counter counts
    for (int extra = 0; extra < 20 && (lost_expected[0] == 0 || lost_expected[1] == 0 ||
                                        lost_expected[2] == 0 || lost_expected[3] == 0); extra++)
      wait_edges(100);
    memory_timing(0, 0, 6, 10);
    wait_edges(40);
    lost_count_on = 1'b0;
    stop_traffic();
    wait_idle(10000);
    $display("budgets: %0d wheel phases left after %0d loads, lost slots %0d %0d %0d %0d", wheel_candidates,
             wheel_loads, lost_expected[0], lost_expected[1], lost_expected[2], lost_expected[3]);
    if (lost_ambiguous || wheel_candidates > 16 * mmu_ref::slot_length() / 4)
      report_error("the wheel phase could not be found from the AR timing");
    for (int p = 0; p < 4; p++)
      if (lost_expected[p] == 0)
        report_error($sformatf("partition %0d lost no slot under arready stalls", p));
    for (int p = 0; p < 4; p++) begin
      register_expect(partition_register(p, REG_LOST_SLOTS), 32'(lost_expected[p]), "LOST_SLOTS after arready stalls");
      register_write(partition_register(p, REG_LOST_SLOTS), 32'hFFFF);
      register_expect(partition_register(p, REG_LOST_SLOTS), 32'd0, "LOST_SLOTS after a clearing write");
    end

    $display("budgets: slot table with partitions 0 and 1 only");
    set_wheel(32'h5555_5500, 8'd2);
    for (int n = 0; n < PORT_COUNT; n++) begin
      if (n % 4 > 1)
        continue;
      pool[n].delete();
      for (int i = 0; i < 4; i++)
        pool[n].push_back(take_fresh(n % 4));
      traffic(n, 60, 100, 20, 12);
    end
    wait_idle(10000);

    $display("budgets: warming partition 0");
    set_wheel(32'h0000_0000, 8'd1);
    memory_timing(0, 0, 3, 3);
    for (int n = 0; n < 8; n += 4) begin
      pool[n].delete();
      for (int i = 0; i < 20; i++) begin
        logic [39:0] ipa;
        ipa = page_ipa(0, 6, 0, n * 8 + i);
        set_leaf(0, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
        pool[n].push_back(new_page(0, ipa, 3, 40'hFFF));
        issue(n, 0, ipa, 1'b0);
      end
    end
    wait_idle(10000);

    $display("budgets: partition 1 walking against partition 0 lookups");
    set_wheel(32'h5555_5555, 8'd1);
    register_write(partition_register(0, REG_BUDGET), 32'd4);
    register_write(partition_register(1, REG_BUDGET), 32'd3);
    register_write(partition_register(2, REG_BUDGET), 32'd255);
    register_write(partition_register(3, REG_BUDGET), 32'd255);
    register_write(REG_BUDGET_PERIOD, 32'd64);
    make_fresh(1, 80, 1'b1, 1'b1);
    for (int n = 1; n < 8; n += 4)
      for (int i = 0; i < 40; i++) begin
        page_t page;
        page = take_fresh(1);
        directed[n].push_back(make_request(1, page.ipa, test_random.chance(30)));
      end
    for (int n = 0; n < 8; n++)
      serial[n] = 1'b1;
    in_order[0] = 1'b1;
    in_order[4] = 1'b1;
    traffic(0, 0, 100, 20, -1);
    traffic(4, 0, 100, 20, -1);
    wait_edges(150);
    for (int n = 0; n < PORT_COUNT; n++)
      slow_answers[n] = 0;
    count_window = 1'b1;
    periods = 16;
    wait_edges(periods * 64);
    count_window = 1'b0;
    lookups = int'(slow_answers[0] + slow_answers[4]);
    walks = int'(slow_answers[1] + slow_answers[5]);
    $display("budgets: %0d partition 0 lookups and %0d partition 1 walks in %0d periods", lookups, walks, periods);
    if (lookups < (periods - 1) * 4 - 4 || lookups > (periods + 1) * 4 + 4)
      report_error($sformatf("partition 0 had %0d main-TLB lookups in %0d periods of budget 4", lookups, periods));
    if (walks < 1 || 2 * walks > (periods + 1) * 3 + 4)
      report_error($sformatf("partition 1 finished %0d walks in %0d periods of budget 3 (two grants a walk)", walks, periods));
    stop_traffic();
    for (int n = 1; n < 8; n += 4)
      directed[n].delete();
    for (int n = 0; n < 8; n++) begin
      serial[n] = 1'b0;
      in_order[n] = 1'b0;
    end
    register_write(REG_BUDGET_PERIOD, 32'd0);
    wait_idle(20000);

    // Four ports of each partition miss their micro-TLBs on every request,
    // and every lookup hits the main TLB, so each one is a single grant.
    $display("budgets: grants per period in every partition");
    set_wheel(32'hE4E4_E4E4, 8'd1);
    memory_timing(0, 0, 3, 3);
    for (int p = 0; p < 4; p++) begin
      pool[p].delete();
      for (int i = 0; i < MICRO_TLB_DEPTH + 2; i++)
        pool[p].push_back(take_fresh(p));
      foreach (pool[p][i])
        issue(p, p, pool[p][i].ipa, 1'b0);
    end
    wait_idle(10000);
    for (int n = 4; n < PORT_COUNT; n++) begin
      pool[n].delete();
      for (int i = 0; i < pool[n % 4].size(); i++)
        pool[n].push_back(pool[n % 4][(i + 3 * (n / 4)) % pool[n % 4].size()]);
    end
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_BUDGET), 32'(3 + p));

    // All partitions together, then each alone so that it takes both
    // grants of a cycle, then all with the period off.
    for (int round = 0; round < 6; round++) begin
      bit limited;
      limited = round < 5;
      register_write(REG_BUDGET_PERIOD, limited ? 32'd32 : 32'd0);
      for (int n = 0; n < PORT_COUNT; n++) begin
        in_order[n] = 1'b1;
        if (round == 0 || round == 5 || n % 4 == round - 1)
          traffic(n, 0, 100, 0, -1);
      end
      wait_edges(96);
      for (int n = 0; n < PORT_COUNT; n++)
        slow_answers[n] = 0;
      count_window = 1'b1;
      periods = 6;
      wait_edges(periods * 32);
      count_window = 1'b0;
      stop_traffic();
      wait_idle(4000);
      for (int p = 0; p < 4; p++) begin
        if (round != 0 && round != 5 && p != round - 1)
          continue;
        lookups = 0;
        for (int n = p; n < PORT_COUNT; n += 4)
          lookups += int'(slow_answers[n]);
        $display("budgets: partition %0d had %0d lookups in %0d cycles, budget %0d, period %0d", p, lookups,
                 periods * 32, 3 + p, limited ? 32 : 0);
        if (limited && (lookups > (periods + 1) * (3 + p) || lookups < (periods - 1) * (3 + p)))
          report_error($sformatf("partition %0d had %0d lookups in %0d periods of budget %0d", p, lookups, periods, 3 + p));
        if (!limited && lookups <= (periods + 1) * (3 + p))
          report_error($sformatf("partition %0d had only %0d lookups in %0d cycles with budgets off", p, lookups,
                                 periods * 32));
      end
    end
    for (int n = 0; n < PORT_COUNT; n++)
      in_order[n] = 1'b0;
    set_wheel(32'hE4E4_E4E4, 8'd4);
  endtask

  // register map: reset values, read and write behaviour, reserved bits
  logic [11:0] register_list [$];

  task automatic test_registers();
    int unsigned reads_before;
    logic [31:0] data;
    logic [31:0] saved;
    logic [11:0] address;
    mmu_ref::register_kind_e kind;
    for (int a = 0; a < 'h40; a += 4)
      if (a <= 'h20 || test_random.chance(30))
        register_list.push_back(12'(a));
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 'h40; a += 4)
        if (a <= 'h28 || test_random.chance(20))
          register_list.push_back(partition_register(p, 6'(a)));
    register_list.push_back(12'h0FC);
    register_list.push_back(12'h200);
    register_list.push_back(12'h7F0);
    register_list.push_back(12'hFFC);

    $display("registers: reset values");
    foreach (register_list[i]) begin
      address = register_list[i];
      register_expect(address, mmu_ref::register_value(address), "reset value");
    end

    $display("registers: writes and read-back");
    configure();
    for (int p = 0; p < 4; p++)
      make_fresh(p, 4, 1'b1, 1'b1);
    for (int n = 0; n < 4; n++) begin
      pool[n].delete();
      for (int i = 0; i < 4; i++)
        pool[n].push_back(take_fresh(n));
      for (int i = 0; i < 4; i++)
        issue(n, n, pool[n][i].ipa, 1'b0);
    end
    wait_idle(4000);
    for (int n = 0; n < 4; n++)
      traffic(n, 50, 90, 0, -1);
    foreach (register_list[i]) begin
      address = register_list[i];
      kind = mmu_ref::register_kind(address);
      if (address == REG_INV_CMD || address == REG_ID)
        continue;
      saved = mmu_ref::register_value(address);
      if (kind == mmu_ref::REGISTER_CONFIG) begin
        register_write(address, 32'hFFFF_FFFF);
        register_expect(address, mmu_ref::register_value(address), "all ones written");
        if (i % 3 == 0) begin
          data = test_random.next();
          register_write(address | 12'(test_random.below(4)), data);
          register_expect(address | 12'(test_random.below(4)), mmu_ref::register_value(address), "pattern written");
        end
        register_write(address, saved);
      end else if (kind == mmu_ref::REGISTER_STATUS && (address < REG_PARTITION_BASE || address[7:6] == 2'd3)) begin
        register_read(address, saved);
        register_write(address, test_random.next());
        if (address == REG_STRAY_R || address[5:0] == REG_LOST_SLOTS)
          register_expect(address, 32'd0, "counter after a clearing write");
        else
          register_expect(address, saved, "read-only register after a write");
      end else if (kind != mmu_ref::REGISTER_STATUS && test_random.chance(address < REG_PARTITION_BASE ? 50 : 15)) begin
        register_write(address, kind == mmu_ref::REGISTER_WRITE_ONLY ? 32'd0 : test_random.next());
        register_expect(address, 32'd0, kind == mmu_ref::REGISTER_UNLISTED ? "unlisted address" : "write-only register");
      end
    end
    foreach (register_list[i])
      if (mmu_ref::register_kind(register_list[i]) == mmu_ref::REGISTER_CONFIG && register_list[i][7:6] != 2'd2 &&
          register_list[i][7:6] != 2'd1)
        register_expect(register_list[i], mmu_ref::register_value(register_list[i]), "restored");
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, ID_VALUE, "ID after a write");
    register_write(partition_register(2, REG_CTRL), 32'h3);
    register_expect(partition_register(2, REG_CTRL), mmu_ref::register_value(partition_register(2, REG_CTRL)),
                    "CTRL with bit 1 written");
    register_write(partition_register(2, REG_CTRL), 32'h0);

    $display("registers: invalidation commands");
    register_write(REG_INV_CMD, 32'h30);
    register_expect(REG_INV_CMD, 32'd0, "INV_CMD after a command of scope none");
    invalidate(SCOPE_ALL, 0, 40'd0);
    invalidate(SCOPE_PARTITION, 2, 40'd0);
    invalidate(SCOPE_PAGE, 1, pool[1][0].ipa);

    $display("registers: back-to-back reads under traffic");
    for (int i = 0; i < 8; i++) begin
      address = register_list[test_random.below(register_list.size())];
      kind = mmu_ref::register_kind(address);
      if (kind == mmu_ref::REGISTER_CONFIG || kind == mmu_ref::REGISTER_UNLISTED)
        register_expect(address, mmu_ref::register_value(address), "read under traffic");
    end
    stop_traffic();
    wait_idle(4000);

    // A SLOT_TABLE write may take effect at the edge at which the AR register
    // loads. Pages with no level-1 descriptor fault on their first read, so
    // every walker reads on and on while the table changes.
    $display("registers: slot table rewritten under walks");
    memory_timing(0, 0, 2, 6);
    reads_before = reads_accepted;
    set_wheel(test_random.next(), 8'(test_random.range(1, 2)));
    for (int n = 0; n < PORT_COUNT; n++) begin
      pool[n].delete();
      for (int k = 0; k < 4; k++)
        pool[n].push_back(new_page(n % 4, page_ipa(0, 9'h100 + 4 * n + k, test_random.below(512), 0), 0, 40'hFFF));
      traffic(n, 0, 100, 0, -1);
    end
    for (int i = 0; i < 400; i++) begin
      if (i % 7 == 6)
        register_write(REG_SLOT_CYCLES, 32'(test_random.range(1, 2)));
      register_write(REG_SLOT_TABLE, test_random.next());
    end
    set_wheel(32'hE4E4_E4E4, 8'd4);
    $display("registers: %0d descriptor reads under 400 slot table writes", reads_accepted - reads_before);
    stop_traffic();
    wait_idle(8000);
  endtask

  // AXI error responses and stray R beats
  task automatic test_axi_errors();
    int sent;
    memory_timing(20, 3, 2, 20);
    configure();
    set_wheel(32'hE4E4_E4E4, 8'd2);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 20; i++)
        make_page(p, 10, 15);
      for (int i = 0; i < 3; i++)
        for (int level = 1; level <= 3; level++)
          make_abort_page(p, level);
    end
    for (int n = 0; n < PORT_COUNT; n++) begin
      fill_pool(n, n % 4, 18, -1);
      traffic(n, 30, 80, 30, 30);
    end
    sent = 0;
    for (int i = 0; i < 6; i++) begin
      wait_edges(test_random.range(60, 200));
      stray_id = 2'(test_random.below(4));
      stray_requests = 1;
      sent++;
      while (stray_requests > 0 || stray_in_flight)
        @(posedge clk);
    end
    wait_idle(30000);
    $display("AXI errors: %0d faults answered, %0d stray beats sent", fault_answers, strays_sent);
    if (strays_sent != sent)
      report_error("the memory model sent fewer stray beats than asked");
    register_expect(REG_STRAY_R, 32'(strays_sent), "STRAY_R");
    register_write(REG_STRAY_R, 32'hFFFF_FFFF);
    register_expect(REG_STRAY_R, 32'd0, "STRAY_R after a clearing write");
    stray_id = 2'd3;
    stray_requests = 1;
    while (stray_requests > 0 || stray_in_flight)
      @(posedge clk);
    wait_edges(10);
    register_expect(REG_STRAY_R, 32'd1, "STRAY_R after one more stray beat");
  endtask

  // rst_n alone in mid-traffic, with an access in the first cycle after it
  task automatic test_core_reset();
    int unsigned release_edge;
    int unsigned accepted_before [PORT_COUNT];
    bit waiting [PORT_COUNT];
    logic [31:0] data;
    memory_timing(20, 3, 2, 16);
    configure();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 30; i++)
        make_page(p, 5, 15);
    for (int i = 0; i < 40; i++)
      make_page(4, 5, 15);
    for (int n = 0; n < PORT_COUNT; n++) begin
      fill_pool(n, n % 4, 10, -1);
      for (int i = 0; i < 6; i++) begin
        page_t page;
        page = partition_pages[4][test_random.below(partition_pages[4].size())];
        page.partition = 2'(test_random.below(4));
        pool[n].push_back(page);
      end
      traffic(n, 30, 80, 30, -1);
    end

    for (int round = 0; round < 3; round++) begin
      wait_edges(test_random.range(250, 450));
      $display("core reset: round %0d", round);
      #(period_ns * test_random.range(10, 90) / 100.0);
      rst_n = 1'b0;
      wheel_check_on = 1'b0;
      mmu_ref::reset_registers();
      fork
        register_write(REG_SLOT_CYCLES, 32'd4 + 32'(round));
      join_none
      wait_edges(test_random.range(4, 12));
      for (int n = 0; n < PORT_COUNT; n++) begin
        if (!presenting[n])
          issue(n, test_random.below(4), pool[n][0].ipa, 1'b0);
      end
      wait_edges(2);
      #(period_ns * test_random.range(10, 90) / 100.0);
      rst_n = 1'b1;
      release_edge = edge_count;
      for (int n = 0; n < PORT_COUNT; n++) begin
        accepted_before[n] = accepted[n];
        waiting[n] = presenting[n];
      end
      wait_edges(16);
      for (int n = 0; n < PORT_COUNT; n++)
        if (waiting[n] && accepted[n] == accepted_before[n])
          report_error($sformatf("port %0d took no request within 16 cycles of the reset's end", n));
      wait (!register_busy);
      register_expect(REG_SLOT_CYCLES, 32'd4 + 32'(round), "SLOT_CYCLES written while rst_n was low");
      wheel_restart();
      wheel_check_on = 1'b1;
      if (round == 1) begin
        stop_traffic();
        wait_idle(20000);
        configure();
        invalidate(SCOPE_ALL, 0, 40'd0);
        for (int n = 0; n < PORT_COUNT; n++)
          traffic(n, 30, 80, 30, -1);
      end
    end
    wait_edges(300);
    stop_traffic();
    wait_idle(20000);
  endtask

  // reg_rst_n alone in mid-access, swept across the crossing
  task automatic test_register_reset();
    logic [31:0] current;
    logic [31:0] interrupted;
    logic [31:0] following;
    logic [31:0] data;
    page_t held;
    page_t kept;
    memory_timing(20, 3, 2, 16);
    configure();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 20; i++)
        make_page(p, 5, 15);
    for (int n = 0; n < PORT_COUNT; n++) begin
      fill_pool(n, n % 4, 12, -1);
      traffic(n, 40, 80, 30, -1);
    end
    current = 32'(test_random.next() & 32'h0FFF_FFFF);
    register_write(REG_INV_PAGE, current);
    for (int step = 0; step < 24; step++) begin
      interrupted = 32'(test_random.next() & 32'h0FFF_FFFF);
      following = 32'(test_random.next() & 32'h0FFF_FFFF);
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = REG_INV_PAGE;
      reg_wdata = interrupted;
      #(1.0 + step * 5.3);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      repeat (2 + step % 2) @(posedge reg_clk);

      // release half a nanosecond before the falling edge, where the next access is raised
      #(reg_period_ns / 2.0 - 0.5);
      reg_rst_n = 1'b1;
      if (step % 2 == 0) begin
        register_read(REG_INV_PAGE, data);
        if (data !== current && data !== interrupted)
          report_error($sformatf("INV_PAGE read %h after a write of %h was cut by reg_rst_n (old %h)", data, interrupted, current));
        current = data;
      end else begin
        register_write(REG_INV_PAGE, following);
        register_expect(REG_INV_PAGE, following, "write in the first cycle after reg_rst_n");
        current = following;
      end
      wait_edges(test_random.range(2, 20));
      register_expect(REG_INV_PAGE, current, "INV_PAGE settled after reg_rst_n");
      register_expect(REG_ID, ID_VALUE, "ID after reg_rst_n");
    end
    mmu_ref::inv_page = current[27:0];
    stop_traffic();
    wait_idle(20000);

    // The second command waits in the register file while port 5 keeps the
    // first one in its drain round. Cutting it with reg_rst_n must leave the
    // port free for the next access, and the command may run only with the
    // page it was written with, so page 0x2222 must stay cached.
    $display("register reset: INV_CMD write held behind a running command");
    held = take_fresh(1);
    kept = new_page(2, page_ipa(0, 0, 9'h011, 9'h022), 3, 40'hFFF);
    set_leaf(2, 3, kept.ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    issue_and_wait(9, 1, held.ipa, 1'b0);
    issue_and_wait(6, 2, kept.ipa, 1'b0);
    ready_percent[5] = 0;
    issue(5, 1, held.ipa, 1'b0);
    wait_edges(40);
    register_write(REG_INV_PAGE, 32'h0000_1111);
    register_write(REG_INV_CMD, {26'd0, 2'd1, 2'd0, 2'(SCOPE_PARTITION)});

    // present the second command and hold it
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_INV_CMD;
    reg_wdata = {26'd0, 2'd2, 2'd0, 2'(SCOPE_PAGE)};
    repeat (30) @(posedge reg_clk);
    if (reg_ack !== 1'b0)
      report_error("INV_CMD written during a running command was acknowledged before that command completed");

    // cut it with reg_rst_n for three cycles
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Release port 5 late, so that a register port still tied to the held
    // command shows as a slow acknowledge rather than a missing one.
    fork
      begin
        wait_edges(300);
        ready_percent[5] = 100;
      end
    join_none
    register_write(REG_INV_PAGE, 32'h0000_2222);
    register_expect(REG_INV_PAGE, 32'h0000_2222, "INV_PAGE written after a held INV_CMD was cut by reg_rst_n");
    wait (ready_percent[5] == 100);
    invalidate(SCOPE_NONE, 0, 40'd0);

    // look the kept page up from a port that never held it
    reads_forbidden[2] = 1'b1;
    issue_and_wait(10, 2, kept.ipa, 1'b0);
    wait_idle(4000);
    reads_forbidden[2] = 1'b0;
  endtask

  // review cases: lookups around a fill, permission upgrade, cancelled walk with a waiter, same page twice
  task automatic test_review();
    page_t page;
    page_t upgraded;
    page_t others [3];
    int unsigned mark;
    logic [39:0] ipa;
    memory_timing(0, 0, 12, 12);
    configure();
    register_write(partition_register(1, REG_WAY_MASK), 32'hF);
    set_wheel(32'h5555_5555, 8'd1);
    make_fresh(1, 120, 1'b1, 1'b1);

    // Cached pages one bit away are looked up beside the page, two to a
    // cycle so that one takes pipe B: two of the same set whose tags differ
    // in one bit, then one in each neighbouring set with the same tag.
    $display("review: lookups landing around a fill");
    memory_timing(0, 0, 2, 2);
    for (int delay = 0; delay < 25; delay++) begin
      logic [39:0] near [4];
      page = new_page(1, page_ipa(0, 9'h60 + 9'(delay), 0, (7 + 41 * delay) % 512), 3, 40'hFFF);
      set_leaf(1, 3, page.ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
      near[0] = page.ipa ^ (40'h1 << (21 + delay % 9));
      near[1] = page.ipa ^ (40'h1 << (21 + (delay + 4) % 9));
      near[2] = page.ipa ^ 40'h2000;
      near[3] = page.ipa ^ 40'h1000;
      foreach (near[i]) begin
        set_leaf(1, 3, near[i], leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
        issue_and_wait(14 + i % 2, 1, near[i], 1'b0);
      end
      leaf_reads[leaf_address(1, 3, page.ipa)[39:3]] = 0;
      issue(1, 1, page.ipa, 1'b0);
      mark = accepted[1];
      while (accepted[1] == mark)
        @(posedge clk);
      wait_edges(delay);
      issue(12, 1, near[0] | 40'h8, 1'b0);
      issue(13, 1, near[1] | 40'h10, delay % 2 == 0);
      wait_edges(1);
      issue(2, 1, page.ipa | 40'h123, 1'b0);
      issue(10, 1, near[2] | 40'h18, 1'b0);
      wait_edges(1);
      issue(3, 1, page.ipa | 40'h456, delay % 2 == 1);
      issue(11, 1, near[3] | 40'h20, 1'b0);
      wait_idle(4000);
      if (leaf_reads[leaf_address(1, 3, page.ipa)[39:3]] != 1)
        report_error($sformatf("page %h was walked %0d times for lookups %0d cycles apart", page.ipa,
                               leaf_reads[leaf_address(1, 3, page.ipa)[39:3]], delay));
      leaf_reads.delete();
      issue(4 + delay % 6, 1, page.ipa, 1'b0);
    end
    memory_timing(0, 0, 12, 12);

    $display("review: permission upgrade after a read");
    set_wheel(32'hE4E4_E4E4, 8'd4);
    upgraded = new_page(0, page_ipa(0, 7, 0, 77), 3, 40'hFFF);
    set_leaf(0, 3, upgraded.ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b0, 1'b1));
    register_write(partition_register(0, REG_WAY_MASK), 32'h2);
    issue_and_wait(2, 0, upgraded.ipa, 1'b0);
    register_write(partition_register(0, REG_WAY_MASK), 32'h3);
    mmu_ref::open_change();
    set_leaf(0, 3, upgraded.ipa, leaf_descriptor(3, {mmu_ref::read_word(leaf_address(0, 3, upgraded.ipa), 1'b0)[39:12], 12'd0},
                                                 1'b1, 1'b1, 1'b1));
    issue_and_wait(2, 0, upgraded.ipa | 40'h8, 1'b1);
    mmu_ref::close_change();
    issue_and_wait(2, 0, upgraded.ipa, 1'b0);
    for (int i = 0; i < 3; i++) begin
      others[i] = new_page(0, page_ipa(0, 7, 1 + i, 77), 3, 40'hFFF);
      set_leaf(0, 3, others[i].ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    end
    for (int i = 0; i < 6; i++) begin
      issue_and_wait(8 + i, 0, upgraded.ipa, 1'b0);
      issue_and_wait(12 - (i % 3), 0, others[i % 3].ipa, 1'b0);
      issue_and_wait(14 - i, 0, upgraded.ipa, i % 2 == 0);
    end

    // The leaf is read before the tables change and returns after the
    // clear, so a walk that is not cancelled would cache the old page.
    $display("review: walk cancelled by an invalidation while a second port waits");
    set_wheel(32'hE4E4_E4E4, 8'd1);
    memory_timing(0, 0, 60, 60);
    for (int p = 0; p < 4; p++)
      if (p != 1)
        register_write(partition_register(p, REG_WAY_MASK), 32'hF);
    for (int round = 0; round < 8; round++) begin
      int partition;
      partition = (round + 1) % 4;

      // cache the table pointers, so that the walk reads only the leaf
      memory_timing(0, 0, 2, 2);
      issue_and_wait(6, partition, take_fresh(partition).ipa, 1'b0);
      memory_timing(0, 0, 60, 60);
      page = take_fresh(partition);
      issue(6, partition, page.ipa, 1'b0);
      mark = accepted[6];
      while (accepted[6] == mark)
        @(posedge clk);
      wait_edges(14 + (round / 4) * 6);
      issue(7, partition, page.ipa | 40'h10, round % 2 == 1);
      wait_edges(4);
      if (round != 1) begin
        mmu_ref::open_change();
        change_page(page, round % 4 == 3);
      end
      invalidate(round == 1 ? SCOPE_ALL : round == 5 ? SCOPE_PAGE : SCOPE_PARTITION, partition, page.ipa);
      wait_idle(6000);
      issue_and_wait(10, partition, page.ipa, 1'b0);
    end

    $display("review: two ports on one page in one cycle");
    set_wheel(32'hE4E4_E4E4, 8'd4);
    memory_timing(0, 0, 12, 12);
    for (int round = 0; round < 6; round++) begin
      int first;
      int second;
      page = take_fresh(1);
      first = test_random.below(8);
      second = 8 + test_random.below(8);
      wait_idle(4000);
      issue(first, 1, page.ipa, 1'b0);
      issue(second, 1, page.ipa | 40'hFF8, round % 2 == 1);
      wait_idle(4000);
      if (last_accept_edge[first] != last_accept_edge[second])
        $display("review: ports %0d and %0d were accepted in different cycles", first, second);
      ipa = page.ipa;
      ipa[39] = 1'b1;
      set_leaf(1, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b0));
      issue(first, 1, ipa, 1'b0);
      issue(second, 2, page.ipa, 1'b0);
      wait_idle(4000);
    end
    set_wheel(32'hE4E4_E4E4, 8'd4);
  endtask

  // main TLB over every set, way and owner
  page_t       micro_pages [PORT_COUNT][$];
  bit          sweep_faults [4][SETS];

  function automatic logic [39:0] sweep_ipa(int set);
    return page_ipa(0, 9, set % 32, set);
  endfunction

  function automatic void sweep_new_leaf(int partition, int set);
    set_leaf(partition, 3, sweep_ipa(set), leaf_descriptor(3, random_pa(), 1'b1, test_random.chance(80), 1'b1));
  endfunction

  task automatic sweep_lookup(int n, int partition, int set, bit write);
    issue(n, partition, sweep_ipa(set) | 40'(test_random.below(4096)), write);
  endtask

  // Way of each partition in the first quarter of the sets. It turns by one
  // way a quarter, so that partition p fills way (sweep_way[p] + k) % 4 in
  // quarter k under sweep_masks.
  int          sweep_way [4];

  // each partition's way mask to its one way in a quarter of the sets
  task automatic sweep_masks(int quarter);
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_WAY_MASK), 32'(1) << ((sweep_way[p] + quarter) % 4));
  endtask

  // walk a page whose fill is dropped for an empty way mask, so that the
  // fill unit holds that partition when a clear comes
  task automatic sweep_drop_fill(int n, int partition);
    register_write(partition_register(partition, REG_WAY_MASK), 32'h0);
    issue_and_wait(n, partition, page_ipa(0, 10, partition, 0), 1'b0);
    register_write(partition_register(partition, REG_WAY_MASK), 32'hF);
  endtask

  // invalidate partitions back to back, after new tables for them
  task automatic sweep_clear(logic [3:0] cleared);
    $display("sets: partitions %b invalidated", cleared);
    mmu_ref::open_change();
    for (int s = 0; s < SETS; s++)
      for (int p = 0; p < 4; p++)
        if (cleared[p])
          sweep_new_leaf(p, s);
    for (int n = 0; n < PORT_COUNT; n++)
      foreach (micro_pages[n][i])
        if (cleared[micro_pages[n][i].partition])
          set_leaf(micro_pages[n][i].partition, 3, micro_pages[n][i].ipa, invalid_descriptor());
    close_on_idle = 1'b1;
    for (int p = 0; p < 4; p++)
      if (cleared[p])
        register_write(REG_INV_CMD, {26'd0, 2'(p), 2'd0, 2'(SCOPE_PARTITION)});
    invalidate(SCOPE_NONE, 0, 40'd0);
    if (mmu_ref::change_open) begin
      report_error($sformatf("invalidation of partitions %b did not complete", cleared));
      mmu_ref::close_change();
    end
  endtask

  // Walk every page of the cleared partitions again, while every entry of
  // the others must still hit. An entry whose owner reads wrongly is either
  // kept, and its old page comes back, or cleared, and read again. Only the
  // ports whose micro-TLBs hold pages of the cleared partitions are used, so
  // that the others keep theirs for the next round. With masked set, the
  // refill goes a quarter of the sets at a time, each partition into its one
  // way of sweep_way; otherwise fills take the lowest free way. A page that
  // faults is not filled, and its way stays empty from then on.
  task automatic sweep_recheck(logic [3:0] cleared, bit masked);
    logic [3:0] kept;
    int ports [$];
    kept = ~cleared;
    for (int n = 0; n < PORT_COUNT; n++)
      if (cleared[(n / 4 + 1) % 4])
        ports.push_back(n);
    reads_forbidden = kept;

    // pages a micro-TLB held now fault, so no refill hides a stale entry
    foreach (ports[j])
      foreach (micro_pages[ports[j]][i]) begin
        issue(ports[j], micro_pages[ports[j]][i].partition, micro_pages[ports[j]][i].ipa, 1'b0);
        sweep_faults[micro_pages[ports[j]][i].partition][micro_pages[ports[j]][i].ipa[20:12]] = 1'b1;
      end

    wait_idle(4000);
    for (int k = 0; k < 4; k++) begin
      if (masked)
        sweep_masks(k);
      for (int s = SETS / 4 * k; s < SETS / 4 * (k + 1); s++)
        for (int q = 0; q < 4; q++)
          if (!(kept[q] && sweep_faults[q][s]))
            sweep_lookup(ports[(s + 3 * q) % ports.size()], q, s, 1'b0);
      wait_idle(10000);
    end
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_WAY_MASK), 32'hF);
    reads_forbidden = '0;
  endtask

  task automatic test_sets();
    int cleared_set [4];
    int unsigned start;
    memory_timing(0, 0, 1, 1);
    configure();
    set_wheel(32'hE4E4_E4E4, 8'd1);
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_WAY_MASK), 32'hF);

    // give every partition its own translation of the same IPA in each set
    for (int s = 0; s < SETS; s++)
      for (int p = 0; p < 4; p++)
        set_leaf(p, 3, sweep_ipa(s), leaf_descriptor(3, random_pa(), 1'b1, 1'b1, test_random.chance(50)));
    for (int p = 0; p < 4; p++)
      set_leaf(p, 3, page_ipa(0, 10, p, 0), leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));

    // Fill every entry, a quarter of the sets at a time. Every partition
    // fills the same quarter with its own four ports, which rotate through the
    // partitions. Each partition's way mask holds one way, which turns from
    // quarter to quarter, so the owner of each way changes from quarter to
    // quarter and the bench knows every entry's owner.
    $display("sets: filling %0d entries", SETS * 4);
    start = edge_count;
    fair_reads = 48;
    for (int p = 0; p < 4; p++)
      sweep_way[p] = p;
    for (int k = 0; k < 4; k++) begin
      sweep_masks(k);
      for (int n = 0; n < PORT_COUNT; n++)
        for (int i = 0; i < SETS / 16; i++)
          sweep_lookup(n, (n / 4 + k) % 4, SETS / 4 * k + 4 * i + n % 4, 1'b0);
      wait_idle(10000);
    end
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_WAY_MASK), 32'hF);
    fair_reads = 0;
    $display("sets: filled in %0d cycles, %0d reads, longest wait %0d reads of a partition", edge_count - start,
             reads_accepted, most_waited_reads);

    // page scope on four sets, one partition each, written back to back
    $display("sets: page invalidations back to back");
    mmu_ref::open_change();
    for (int p = 0; p < 4; p++) begin
      cleared_set[p] = 4 * test_random.below(SETS / 4) + p;
      set_leaf(p, 3, sweep_ipa(cleared_set[p]), leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    end
    close_on_idle = 1'b1;
    for (int p = 0; p < 4; p++) begin
      register_write(REG_INV_PAGE, {4'd0, sweep_ipa(cleared_set[p])[39:12]});
      register_write(REG_INV_CMD, {26'd0, 2'(p), 2'd0, 2'(SCOPE_PAGE)});
    end
    invalidate(SCOPE_NONE, 0, 40'd0);
    if (mmu_ref::change_open) begin
      report_error("page invalidations did not complete");
      mmu_ref::close_change();
    end

    // the other partitions keep their entries in those sets
    reads_forbidden = 4'hF;
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        if (q != p)
          sweep_lookup(4 * q + p, q, cleared_set[p], 1'b0);
    wait_idle(4000);
    reads_forbidden = '0;
    for (int p = 0; p < 4; p++)
      sweep_lookup(4 * p + 3, p, cleared_set[p], 1'b0);
    wait_idle(4000);

    // The lookups below make no fill, so the fill unit still holds partition
    // 1 at the next clear. An entry whose owner follows the fill unit is then
    // cleared with the wrong pair.
    sweep_drop_fill(15, 1);

    // look up every entry from ports whose micro-TLBs never held it
    $display("sets: every entry hits without a walk");
    start = edge_count;
    reads_forbidden = 4'hF;
    for (int n = 0; n < PORT_COUNT; n++) begin
      micro_pages[n].delete();
      for (int k = n % 4; k < SETS; k += 4) begin
        sweep_lookup(n, (n / 4 + 1) % 4, k, test_random.chance(30));
        micro_pages[n].push_back(new_page((n / 4 + 1) % 4, sweep_ipa(k), 3, 40'hFFF));
        if (micro_pages[n].size() > MICRO_TLB_DEPTH)
          micro_pages[n].delete(0);
      end
    end
    wait_idle(20000);
    reads_forbidden = '0;
    $display("sets: checked in %0d cycles", edge_count - start);

    // Four rounds of partition clears. An owner flop that holds a wrong
    // value shows at a clear that takes the entry's partition and not the
    // one read, or the reverse: the entry is then kept with its old page, or
    // cleared under a partition that must still hit. Between the rounds the
    // masked refills move the partitions between ways (0 and 3 trade ways,
    // then 1 and 2), so that every entry holds both values of each owner
    // bit, and a nonzero owner, at such a clear. This holds for every
    // single owner bit stuck at either value and for an owner flop that a
    // fill does not write, in every entry whose pages do not fault.
    start = edge_count;
    sweep_clear(4'b0001);
    sweep_recheck(4'b0001, 1'b1);
    sweep_drop_fill(0, 1);
    sweep_clear(4'b1001);
    sweep_way[0] = 3;
    sweep_way[3] = 0;
    sweep_recheck(4'b1001, 1'b1);
    sweep_drop_fill(0, 0);
    sweep_clear(4'b1110);
    sweep_way[1] = 2;
    sweep_way[2] = 1;
    sweep_recheck(4'b1110, 1'b1);
    sweep_drop_fill(0, 0);
    sweep_clear(4'b0110);
    sweep_recheck(4'b0110, 1'b0);
    $display("sets: rechecked in %0d cycles, %0d reads in all", edge_count - start, reads_accepted);
  endtask

  // walker contention: waits behind other ports, a replace way out of the
  // mask, and a permission upgrade through a second port
  int unsigned wait_bound = 0;
  int          contention_pages = 0;

  // cycle counts of section Wait bound in the specification
  localparam int START_CYCLES = 8;
  localparam int WALK_CYCLES = 12;
  localparam int FILL_CYCLES = 6;
  localparam int RESTART_CYCLES = 9;
  localparam int ANSWER_CYCLES = 1;

  // longest distance in cycles between two slot starts of a partition
  function automatic int slot_gap(int partition);
    int first;
    int previous;
    int gap;
    first = -1;
    previous = -1;
    gap = 0;
    for (int slot = 0; slot < 16; slot++)
      if (mmu_ref::slot_owner(slot) == partition) begin
        if (first < 0)
          first = slot;
        else if (slot - previous > gap)
          gap = slot - previous;
        previous = slot;
      end
    if (first < 0)
      return 0;
    if (first + 16 - previous > gap)
      gap = first + 16 - previous;
    return gap * mmu_ref::slot_length();
  endfunction

  // The bound of section Wait bound, for walks that read only their leaf:
  // the start of the walk in flight at the decision, one turn of the walker
  // for it and one for each other port, then the port's own walk. Each
  // RETRY that another partition's walk start gives a miss whose walker is
  // free costs one more replay to the decision.
  function automatic int unsigned contention_bound(int partition, int others, int retries = 0);
    int walk;
    int turn;
    walk = WALK_CYCLES + slot_gap(partition) + r_latency_high;
    turn = walk + FILL_CYCLES + RESTART_CYCLES + 2 * others;
    return START_CYCLES + others + (others + 1) * turn + walk + ANSWER_CYCLES + retries * (START_CYCLES + others);
  endfunction

  // new page of partition 1, all in one level-3 table
  function automatic logic [39:0] contention_page();
    logic [39:0] ipa;
    ipa = page_ipa(0, 13, contention_pages / 512, contention_pages % 512);
    contention_pages++;
    set_leaf(1, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    return ipa;
  endfunction

  task automatic check_waits(string what, int ports [$], int partition, int others, int retries = 0,
                             string test = "contention");
    int unsigned bound;
    bound = wait_bound > 0 ? wait_bound : contention_bound(partition, others, retries);
    foreach (ports[i]) begin
      $display("%s: %s, port %0d longest wait %0d cycles, bound %0d", test, what, ports[i],
               longest_wait[ports[i]], bound);
      if (longest_wait[ports[i]] > bound)
        report_error($sformatf("port %0d waited %0d cycles on walker %0d (%s), over the bound of %0d",
                               ports[i], longest_wait[ports[i]], partition, what, bound));
    end
  endtask

  // every port streams new pages of partition 1, one request at a time
  task automatic contention_stream(string what, int ports [$], int requests);
    foreach (ports[i]) begin
      serial[ports[i]] = 1'b1;
      longest_wait[ports[i]] = 0;
      for (int k = 0; k < requests; k++)
        issue(ports[i], 1, contention_page(), 1'b0);
    end
    fair_reads = ports.size() + 2;
    wait_idle(40000);
    fair_reads = 0;
    foreach (ports[i])
      serial[ports[i]] = 1'b0;
    check_waits(what, ports, 1, ports.size() - 1);
  endtask

  task automatic test_contention();
    int ports [$];
    int unsigned mark;
    page_t upgraded;
    page_t others [9];
    page_t moved;
    page_t waiter;
    logic [39:0] moved_leaf;
    memory_timing(0, 0, 12, 12);
    configure();
    set_wheel(32'hE4E4_E4E4, 8'd4);
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_WAY_MASK), 32'hF);

    // Port 3 holds eight pages, then the read-only page, so that a second
    // copy of it would take the last free entry and the next fill would
    // push out the first page.
    $display("contention: permission upgrade through a second port");
    upgraded = new_page(0, page_ipa(0, 12, 0, 3), 3, 40'hFFF);
    set_leaf(0, 3, upgraded.ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b0, 1'b1));
    for (int i = 0; i < 9; i++) begin
      others[i] = new_page(0, page_ipa(0, 12, 1, 20 + i), 3, 40'hFFF);
      set_leaf(0, 3, others[i].ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    end
    for (int i = 0; i < 8; i++)
      issue_and_wait(3, 0, others[i].ipa, 1'b0);
    issue_and_wait(3, 0, upgraded.ipa, 1'b0);
    mmu_ref::open_change();
    set_leaf(0, 3, upgraded.ipa, leaf_descriptor(3, {mmu_ref::read_word(leaf_address(0, 3, upgraded.ipa), 1'b0)[39:12], 12'd0},
                                                 1'b1, 1'b1, 1'b1));
    issue_and_wait(7, 0, upgraded.ipa | 40'h40, 1'b1);
    issue_and_wait(3, 0, upgraded.ipa | 40'h80, 1'b1);
    if (last_latency[3] <= 1)
      report_error("port 3 wrote a read-only page without a main-TLB lookup");
    mmu_ref::close_change();
    issue_and_wait(3, 0, others[8].ipa, 1'b0);
    for (int i = 0; i < 9; i++) begin
      issue_and_wait(3, 0, others[i].ipa | 40'h8, 1'b0);
      if (last_latency[3] != 1)
        report_error($sformatf("page %h left port 3's micro-TLB after a permission upgrade (%0d cycles)",
                               others[i].ipa, last_latency[3]));
    end
    issue_and_wait(3, 0, upgraded.ipa, 1'b1);
    if (last_latency[3] != 1)
      report_error("the upgraded page missed port 3's micro-TLB");

    // cache the level-2 pointer of the pages below, so that every walk reads its leaf alone
    contention_pages = 511;
    issue_and_wait(1, 1, contention_page(), 1'b0);
    contention_pages = 0;

    $display("contention: ports 0 and 5 on walker 1");
    ports = '{0, 5};
    contention_stream("two ports", ports, 40);

    $display("contention: four ports on walker 1");
    ports = '{0, 5, 10, 15};
    contention_stream("four ports", ports, 30);

    // Port 0 streams new pages while each request of port 5 is presented
    // one cycle later than the one before, relative to port 0's acceptance,
    // so that port 5 meets every point of the walk, the fill and its release.
    $display("contention: port 5 at every offset from port 0's walks");
    for (int k = 0; k < 200; k++)
      issue(0, 1, contention_page(), 1'b0);
    serial[0] = 1'b1;
    longest_wait[5] = 0;
    fair_reads = 4;
    for (int offset = 0; offset < 64; offset++) begin
      mark = accepted[0];
      while (accepted[0] == mark)
        @(posedge clk);
      wait_edges(offset);
      issue_and_wait(5, 1, contention_page(), 1'b0);
    end
    directed[0].delete();
    wait_idle(4000);
    fair_reads = 0;
    serial[0] = 1'b0;
    ports = '{5};
    check_waits("every offset", ports, 1, 1);

    // The write misses on permission in way 2, which then leaves the mask,
    // so its fill clears the entry. Port 6 waits on the walk meanwhile.
    $display("contention: replace way that has left the mask");
    moved = new_page(2, page_ipa(0, 12, 2, 9), 3, 40'hFFF);
    waiter = new_page(2, page_ipa(0, 12, 2, 10), 3, 40'hFFF);
    set_leaf(2, 3, moved.ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b0, 1'b1));
    set_leaf(2, 3, waiter.ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    moved_leaf = leaf_address(2, 3, moved.ipa);
    register_write(partition_register(2, REG_WAY_MASK), 32'h4);
    issue_and_wait(2, 2, moved.ipa, 1'b0);
    register_write(partition_register(2, REG_WAY_MASK), 32'h3);
    mmu_ref::open_change();
    set_leaf(2, 3, moved.ipa, leaf_descriptor(3, {mmu_ref::read_word(moved_leaf, 1'b0)[39:12], 12'd0}, 1'b1, 1'b1, 1'b1));
    memory_timing(0, 0, 40, 40);
    leaf_reads[moved_leaf[39:3]] = 0;
    issue(2, 2, moved.ipa | 40'h10, 1'b1);
    mark = accepted[2];
    while (accepted[2] == mark)
      @(posedge clk);
    wait_edges(12);
    longest_wait[6] = 0;
    issue(6, 2, waiter.ipa, 1'b0);
    wait_idle(4000);
    mmu_ref::close_change();
    if (leaf_reads[moved_leaf[39:3]] != 1)
      report_error($sformatf("the permission miss in way 2 read the leaf %0d times", leaf_reads[moved_leaf[39:3]]));
    if (last_answer_edge[6] <= last_answer_edge[2])
      report_error("port 6 was answered before the walk that it waited on");
    ports = '{6};
    check_waits("replace way out of the mask", ports, 2, 1);

    // the cleared entry must not hit, and the walk after it fills a mask way
    memory_timing(0, 0, 12, 12);
    issue_and_wait(9, 2, moved.ipa, 1'b0);
    if (leaf_reads[moved_leaf[39:3]] != 2)
      report_error("page in a way that left the mask still hit after its fill cleared the entry");
    reads_forbidden[2] = 1'b1;
    issue_and_wait(14, 2, moved.ipa | 40'h20, 1'b1);
    issue_and_wait(13, 2, waiter.ipa, 1'b0);
    wait_idle(4000);
    reads_forbidden[2] = 1'b0;
    leaf_reads.delete();
  endtask

  // walk starts taken by other partitions from a miss whose walker is free
  localparam int RETRY_REGION = 14;
  localparam int RETRY_FAULT_PAGES = 400;
  localparam int RETRY_REQUESTS = 60;

  int retry_pages_used [4];

  // next faulting page of a partition
  function automatic logic [39:0] retry_fault_page(int partition);
    retry_pages_used[partition]++;
    if (retry_pages_used[partition] > RETRY_FAULT_PAGES)
      report_error($sformatf("partition %0d has no faulting page left", partition));
    return page_ipa(0, RETRY_REGION, 0, retry_pages_used[partition]);
  endfunction

  // Port 14's main-TLB hit moves the arbiter's turn past partition 0, so
  // that port 15's miss goes on pipe B next to port 1's miss on pipe A.
  // Ports 2 to 13 and 1 then ask for a faulting page of partitions 2, 3
  // and 1 in turn, one every 8 cycles from cycle 9 + offset.
  task automatic retry_stream(int offset, logic [39:0] hit_ipa, logic [39:0] own_ipa);
    int port;
    int partition;
    @(negedge clk);
    issue(14, 0, hit_ipa, 1'b0);
    @(negedge clk);
    issue(15, 0, own_ipa, 1'b0);
    issue(1, 1, retry_fault_page(1), 1'b0);
    repeat (8 + offset) @(negedge clk);
    for (int i = 0; i < RETRY_REQUESTS; i++) begin
      port = i % 13 < 12 ? 2 + i % 13 : 1;
      partition = 1 + (i + 1) % 3;
      issue(port, partition, retry_fault_page(partition), 1'b0);
      repeat (8) @(negedge clk);
    end
    wait_idle(20000);
    wait_edges(20);
  endtask

  task automatic test_retries();
    int ports [$];
    logic [39:0] hit_ipa;
    logic [39:0] own_ipa;
    memory_timing(0, 0, 1, 1);
    configure();
    register_write(REG_BUDGET_PERIOD, 32'd0);
    set_wheel(32'hE4E4_E4E4, 8'd1);

    // cache the pointers of each partition's region
    $display("retries: tables, %0d faulting pages in partitions 1 to 3", RETRY_FAULT_PAGES);
    for (int p = 0; p < 4; p++) begin
      retry_pages_used[p] = 0;
      set_leaf(p, 3, page_ipa(0, RETRY_REGION, 0, 0), leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
      issue_and_wait(0, p, page_ipa(0, RETRY_REGION, 0, 0), 1'b0);
    end

    // Make the faulting leaves. Partitions 1 to 3 fault more than 64 times,
    // so their fault queues fill and drop records, which this run never reads.
    for (int p = 1; p < 4; p++)
      for (int n = 1; n <= RETRY_FAULT_PAGES; n++)
        set_leaf(p, 3, page_ipa(0, RETRY_REGION, 0, n), invalid_descriptor());

    // Start each stream one cycle later than the one before. Only one phase
    // of the stream meets every replay of port 15, and eight cover them all.
    // Port 15 may get RETRY from another partition's walk start at most
    // 3 (K + 1) times, which is 3 with K = 0.
    ports = '{15};
    hit_ipa = page_ipa(0, RETRY_REGION, 0, 0);
    for (int offset = -3; offset <= 4; offset++) begin
      own_ipa = page_ipa(0, RETRY_REGION, 0, offset + 4);
      set_leaf(0, 3, own_ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
      longest_wait[15] = 0;
      retry_stream(offset, hit_ipa, own_ipa);
      if (last_latency[14] > START_CYCLES)
        report_error($sformatf("port 14 read %h in %0d cycles, not as a main-TLB hit", hit_ipa, last_latency[14]));
      check_waits($sformatf("%0d faulting walks from cycle %0d", RETRY_REQUESTS, 9 + offset), ports, 0, 0, 3,
                  "retries");
      hit_ipa = own_ipa;
    end
  endtask

  // fills of partitions 0 and 1 while partition 3's fill waits for budget
  localparam int HELD_REGION = 15;
  localparam int HELD_PERIOD = 2000;

  // port of partition 0 and of partition 1
  int held_ports [2] = '{15, 5};
  int held_pages [4];

  // next new page of a partition, all in one level-3 table
  function automatic logic [39:0] held_page(int partition);
    logic [39:0] ipa;
    ipa = page_ipa(0, HELD_REGION, 0, held_pages[partition]);
    held_pages[partition]++;
    set_leaf(partition, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    return ipa;
  endfunction

  // request of a port not answered yet
  function automatic bit port_waiting(int n);
    return presenting[n] || directed[n].size() > 0 || expected[n].size() > 0;
  endfunction

  function automatic int unsigned held_bound(int partition);
    return wait_bound > 0 ? wait_bound : contention_bound(partition, 0);
  endfunction

  // wait until the ports have their answers or the limit has passed
  task automatic held_wait(int ports [$], int limit);
    int unsigned start;
    bit waiting;
    start = edge_count;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      foreach (ports[i])
        if (port_waiting(ports[i]))
          waiting = 1'b1;
    end while (waiting && edge_count - start < limit);
  endtask

  // one new-page read on each of ports 15 and 5
  task automatic held_reads(string what, int limit, output bit answered_all);
    int unsigned start;
    int ports [$];
    start = edge_count;
    for (int p = 0; p < 2; p++) begin
      issue(held_ports[p], p, held_page(p), 1'b0);
      ports.push_back(held_ports[p]);
    end
    held_wait(ports, limit);
    answered_all = 1'b1;
    for (int p = 0; p < 2; p++)
      if (port_waiting(held_ports[p])) begin
        answered_all = 1'b0;
        report_error($sformatf("port %0d had no answer %0d cycles after its read on walker %0d (%s), over the bound of %0d",
                               held_ports[p], edge_count - start, p, what, held_bound(p)));
      end
  endtask

  // waits of ports 15 and 5 against the bound
  task automatic held_check(string what);
    int ports [$];
    for (int p = 0; p < 2; p++) begin
      ports = '{held_ports[p]};
      check_waits(what, ports, p, 0, 0, "held_fills");
    end
  endtask

  // Port 3's fill waits for partition 3's budget while ports 15 and 5 walk
  // for partitions 0 and 1. With hold set, partition 3's BUDGET is 0 from
  // port 3's answer until the walks of the others are done.
  task automatic held_round(bit hold);
    string held_by;
    logic [39:0] hit_ipa;
    logic [39:0] held_ipa;
    int unsigned answer_edge;
    int unsigned restore_edge;
    int reads;
    bit answered_all;
    int ports [$];
    held_by = hold ? "partition 3's fill held by BUDGET 0" : "partition 3's fill waiting for the wrap";

    // budgets off, pointers cached, and a main-TLB entry of partition 3
    register_write(REG_BUDGET_PERIOD, 32'd0);
    for (int p = 0; p < 4; p++)
      issue_and_wait(0, p, held_page(p), 1'b0);
    hit_ipa = held_page(3);
    issue_and_wait(2, 3, hit_ipa, 1'b0);

    // Write BUDGET before BUDGET_PERIOD and wait past the first wrap, since
    // the remaining budgets are not specified until it.
    for (int p = 0; p < 3; p++)
      register_write(partition_register(p, REG_BUDGET), 32'd255);
    register_write(partition_register(3, REG_BUDGET), 32'd1);
    register_write(REG_BUDGET_PERIOD, 32'(HELD_PERIOD));
    wait_edges(HELD_PERIOD + 100);

    // Port 4's main-TLB hit spends partition 3's one unit, so port 3's
    // lookup waits for the next wrap and its fill for the one after.
    $display("held_fills: port 4 hits on partition 3's budget, port 3 misses behind it");
    held_ipa = held_page(3);
    @(negedge clk);
    issue(4, 3, hit_ipa, 1'b0);
    @(negedge clk);
    issue(3, 3, held_ipa, 1'b0);
    ports = '{4, 3};
    held_wait(ports, HELD_PERIOD + 200);
    if (port_waiting(3)) begin
      report_error($sformatf("port 3 had no answer to %h of partition 3 within a budget period", held_ipa));
      return;
    end
    if (last_latency[4] > START_CYCLES)
      report_error($sformatf("port 4 read %h in %0d cycles, not as a main-TLB hit", hit_ipa, last_latency[4]));
    answer_edge = last_answer_edge[3];
    $display("held_fills: port 3 answered %0d cycles after acceptance, its fill waits for budget", last_latency[3]);
    if (hold)
      fork
        register_write(partition_register(3, REG_BUDGET), 32'd0);
      join_none
    wait_edges(10);

    // walkers 0 and 1 idle
    for (int p = 0; p < 2; p++)
      longest_wait[held_ports[p]] = 0;
    held_reads($sformatf("first walk, %s", held_by), HELD_PERIOD, answered_all);
    held_check($sformatf("first walk, %s", held_by));
    wait_edges(10);

    // The second walks wait only for the fills of the first. With BUDGET 0
    // give up after half a period, so that BUDGET written back at once
    // still loads at the next wrap and the reads drain in the run.
    for (int p = 0; p < 2; p++)
      longest_wait[held_ports[p]] = 0;
    held_reads($sformatf("second walk, %s", held_by), hold ? HELD_PERIOD / 2 : HELD_PERIOD + 500, answered_all);
    if (answered_all)
      held_check($sformatf("second walk, %s", held_by));

    // walks past the wrap that loads partition 3's BUDGET of 0
    if (hold && answered_all) begin
      reads = 0;
      for (int p = 0; p < 2; p++)
        longest_wait[held_ports[p]] = 0;
      while (answered_all && edge_count < answer_edge + HELD_PERIOD + 100) begin
        held_reads($sformatf("walks past the wrap, %s", held_by), HELD_PERIOD / 2, answered_all);
        reads++;
      end
      $display("held_fills: %0d reads on each of ports 15 and 5 through the wrap", reads);
      if (answered_all)
        held_check($sformatf("%0d walks past the wrap, %s", reads, held_by));
    end

    if (hold) begin
      $display("held_fills: BUDGET of partition 3 back to 1");
      register_write(partition_register(3, REG_BUDGET), 32'd1);
      restore_edge = edge_count;
      ports = '{held_ports[0], held_ports[1]};
      held_wait(ports, HELD_PERIOD + 500);

      // The held fill goes at the next wrap, so port 7 then reads its page
      // from the main TLB, in the period after.
      while (edge_count < restore_edge + HELD_PERIOD + 100)
        @(posedge clk);
      reads_forbidden[3] = 1'b1;
      issue(7, 3, held_ipa, 1'b0);
      ports = '{7};
      held_wait(ports, HELD_PERIOD + 200);
      reads_forbidden[3] = 1'b0;
      if (port_waiting(7))
        report_error($sformatf("port 7 had no answer to %h of partition 3 %0d cycles after BUDGET went back to 1",
                               held_ipa, edge_count - restore_edge));
      else
        $display("held_fills: port 7 read the held fill's page from the main TLB after %0d cycles", last_latency[7]);
    end
    wait_idle(2 * HELD_PERIOD);
  endtask

  task automatic test_held_fills();
    // wheel at its reset values (G = 16), L = 1
    memory_timing(0, 0, 1, 1);
    configure();
    $display("held_fills: G %0d, L %0d, W %0d, bound %0d cycles for a port alone on its partition", slot_gap(0),
             r_latency_high, WALK_CYCLES + slot_gap(0) + r_latency_high, held_bound(0));

    // masters take every response at once
    for (int n = 0; n < PORT_COUNT; n++)
      ready_percent[n] = 100;

    $display("held_fills: partition 3's fill waits for the wrap after its budget is spent");
    held_round(1'b0);
    $display("held_fills: partition 3's fill held by BUDGET 0");
    held_round(1'b1);
  endtask

  // turn across partitions when three fills wait for one wrap
  localparam int TURN_REGION = 16;
  localparam int TURN_PERIOD = 200;
  localparam int TURN_SPREAD = 3;
  localparam int TURN_HIT_CYCLES = 8;
  localparam int TURN_LIMIT = 9;
  localparam int TURN_PROBES = 4;

  // ports of partitions 3, 0 and 1, whose fills wait for the wrap
  int          turn_fill_ports [3] = '{3, 6, 9};
  int          turn_fill_partitions [3] = '{3, 0, 1};
  int          turn_pages [4];
  logic [39:0] turn_hits [$];
  int          turn_next_hit = 0;

  // next new page of a partition, all in one level-3 table
  function automatic logic [39:0] turn_page(int partition);
    logic [39:0] ipa;
    ipa = page_ipa(0, TURN_REGION, 0, turn_pages[partition]);
    turn_pages[partition]++;
    set_leaf(partition, 3, ipa, leaf_descriptor(3, random_pa(), 1'b1, 1'b1, 1'b1));
    return ipa;
  endfunction

  // Partition 2's main-TLB pages are read in turn. There are more of them
  // than a micro-TLB holds, so each read misses port 15's micro-TLB.
  function automatic logic [39:0] turn_hit();
    logic [39:0] ipa;
    ipa = turn_hits[turn_next_hit % turn_hits.size()];
    turn_next_hit++;
    return ipa;
  endfunction

  // A read queued at the falling edge before edge E - 1 is presented at the
  // next falling edge and accepted at edge E.
  task automatic turn_present(int n, int partition, logic [39:0] ipa, int unsigned at_edge, string what);
    int unsigned accepted_before;
    do
      @(negedge clk);
    while (edge_count < at_edge - 1);
    if (edge_count != at_edge - 1) begin
      report_error($sformatf("port %0d could not present %s for edge %0d, already at edge %0d", n, what, at_edge,
                             edge_count));
      return;
    end
    accepted_before = accepted[n];
    issue(n, partition, ipa, 1'b0);
    while (accepted[n] == accepted_before && edge_count < at_edge + 20)
      @(negedge clk);
    if (accepted[n] == accepted_before || last_accept_edge[n] != at_edge)
      report_error($sformatf("port %0d accepted %s at edge %0d, not at edge %0d", n, what, last_accept_edge[n],
                             at_edge));
  endtask

  // wait for the answers of the ports until the given edge
  task automatic turn_wait(int ports [$], int unsigned until_edge, string what);
    if (until_edge > edge_count)
      held_wait(ports, int'(until_edge - edge_count));
    foreach (ports[i])
      if (port_waiting(ports[i]))
        report_error($sformatf("port %0d had no answer to %s by edge %0d", ports[i], what, until_edge));
  endtask

  // Port 4 reads partition 3's main-TLB pages one at a time until a read
  // waits for the budget. That read is decided in the cycle after the wrap
  // and answers TURN_HIT_CYCLES - 2 cycles after its decision.
  task automatic turn_find_wrap(logic [39:0] probes [$], int unsigned written_edge, output int unsigned wrap);
    int unsigned answer_edge;
    foreach (probes[i]) begin
      issue_and_wait(4, 3, probes[i], 1'b0);
      $display("fill_turns: port 4 read partition 3's page %h at A+%0d", probes[i], last_latency[4]);
      if (last_latency[4] > TURN_LIMIT) begin
        answer_edge = last_accept_edge[4] + last_latency[4];
        wrap = answer_edge - (TURN_HIT_CYCLES - 1);
        $display("fill_turns: wrap at edge %0d, %0d periods and %0d cycles after the write of BUDGET_PERIOD returned",
                 wrap, (wrap - written_edge) / TURN_PERIOD, (wrap - written_edge) % TURN_PERIOD);
        return;
      end
    end
    report_error($sformatf("no read of partition 3 waited for its budget in %0d reads", probes.size()));
    wrap = edge_count;
  endtask

  // One round: ports 3, 6 and 9 spend the budgets of partitions 3, 0 and 1
  // on walks after the wrap, so that their fills come due together at the
  // next one. Decision cycle D is the first after that wrap.
  task automatic turn_round(int unsigned wrap, int offset, output int unsigned latency);
    int unsigned decision;
    int unsigned hit_edge;
    int unsigned read_edge;
    int ports [$];
    decision = wrap + TURN_PERIOD + 1;
    latency = 0;
    $display("fill_turns: offset %0d, wrap at edge %0d, D at edge %0d", offset, wrap, decision);

    // walks of partitions 3, 0 and 1
    for (int i = 0; i < 3; i++)
      turn_present(turn_fill_ports[i], turn_fill_partitions[i], turn_page(turn_fill_partitions[i]), wrap + 1 + 5 * i,
                   $sformatf("a new page of partition %0d", turn_fill_partitions[i]));
    ports = '{turn_fill_ports[0], turn_fill_ports[1], turn_fill_ports[2]};
    turn_wait(ports, wrap + TURN_PERIOD / 2 - 2, "a walk whose fill waits for the wrap");
    foreach (ports[i])
      if (last_latency[ports[i]] <= TURN_HIT_CYCLES)
        report_error($sformatf("port %0d read its new page in %0d cycles, without a walk", ports[i],
                               last_latency[ports[i]]));

    // partition 2's hit moves the turn to partition 3
    hit_edge = wrap + TURN_PERIOD / 2;
    turn_present(15, 2, turn_hit(), hit_edge, "a main-TLB page of partition 2");
    ports = '{15};
    turn_wait(ports, hit_edge + 40, "a main-TLB page of partition 2");
    if (last_latency[15] != TURN_HIT_CYCLES)
      report_error($sformatf("port 15 read partition 2's page at A+%0d, not as an uncontended main-TLB hit",
                             last_latency[15]));

    // Partition 2's miss against the three fills. Partition 2 is in budget
    // with a requester eligible in D, so it is granted in D or D+1, and the
    // read answers by A+9 at every offset.
    read_edge = decision - 2 + offset;
    turn_present(15, 2, turn_hit(), read_edge, "a main-TLB page of partition 2");
    turn_wait(ports, read_edge + 40, "a main-TLB page of partition 2");
    latency = last_latency[15];
    $display("fill_turns: offset %0d, port 15 accepted at D%s%0d, answered at A+%0d", offset, offset < 2 ? "-" : "+",
             offset < 2 ? 2 - offset : offset - 2, latency);
    if (latency < TURN_HIT_CYCLES)
      report_error($sformatf("port 15 read partition 2's page at A+%0d, from its micro-TLB", latency));
    else if (latency > TURN_LIMIT)
      report_error($sformatf("port 15 read partition 2's page, accepted at edge %0d with D at %0d, at A+%0d, over A+%0d",
                             read_edge, decision, latency, TURN_LIMIT));
  endtask

  task automatic test_fill_turns();
    logic [39:0] ipa;
    logic [39:0] probes [$];
    int unsigned written_edge;
    int unsigned wrap;
    int unsigned latencies [2 * TURN_SPREAD + 1];
    string summary;

    // wheel at its reset values, every AR taken at once, R beat 1 cycle later
    memory_timing(0, 0, 1, 1);
    configure();
    for (int n = 0; n < PORT_COUNT; n++) begin
      ready_percent[n] = 100;
      serial[n] = 1'b0;
      generate_on[n] = 1'b0;
    end
    for (int p = 0; p < 4; p++)
      turn_pages[p] = 0;
    $display("fill_turns: %0d micro-TLB entries, period %0d, offsets %0d to %0d", MICRO_TLB_DEPTH, TURN_PERIOD,
             -TURN_SPREAD, TURN_SPREAD);

    // pointers cached in every partition
    register_write(REG_BUDGET_PERIOD, 32'd0);
    for (int p = 0; p < 4; p++)
      issue_and_wait(0, p, turn_page(p), 1'b0);

    // main-TLB pages of partitions 2 and 3
    $display("fill_turns: port 14 walks %0d pages of partition 2", MICRO_TLB_DEPTH + 2);
    turn_hits.delete();
    turn_next_hit = 0;
    for (int i = 0; i < MICRO_TLB_DEPTH + 2; i++) begin
      ipa = turn_page(2);
      issue_and_wait(14, 2, ipa, 1'b0);
      turn_hits.push_back(ipa);
    end
    for (int i = 0; i < TURN_PROBES; i++) begin
      ipa = turn_page(3);
      issue_and_wait(2, 3, ipa, 1'b0);
      probes.push_back(ipa);
    end
    wait_idle(1000);

    // Write BUDGET before BUDGET_PERIOD and wait past the first wrap, since
    // the remaining budgets are not specified until it.
    register_write(partition_register(2, REG_BUDGET), 32'd255);
    for (int i = 0; i < 3; i++)
      register_write(partition_register(turn_fill_partitions[i], REG_BUDGET), 32'd1);
    register_write(REG_BUDGET_PERIOD, 32'(TURN_PERIOD));
    written_edge = edge_count;
    wait_edges(2 * TURN_PERIOD + 10);
    turn_find_wrap(probes, written_edge, wrap);

    // The held read spent partition 3's unit of the period that the wrap
    // began, so the rounds start at the next wrap, two periods apart.
    reads_forbidden[2] = 1'b1;
    for (int offset = -TURN_SPREAD; offset <= TURN_SPREAD; offset++)
      turn_round(wrap + TURN_PERIOD * (1 + 2 * (offset + TURN_SPREAD)), offset, latencies[offset + TURN_SPREAD]);
    reads_forbidden[2] = 1'b0;
    summary = "";
    foreach (latencies[i])
      summary = {summary, i == 0 ? "" : ", ", $sformatf("%0d", latencies[i])};
    $display("fill_turns: port 15 accepted at D-%0d to D+%0d, answered at A+%s", TURN_SPREAD + 2, TURN_SPREAD - 2,
             summary);

    register_write(REG_BUDGET_PERIOD, 32'd0);
    wait_idle(2000);
  endtask

`ifdef ECO_RECLAIM
  `include "mmu_tb_reclaim.svh"
`endif
`ifdef ECO_OVERFLOW
  `include "mmu_tb_overflow.svh"
`endif

  // end of run
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "walks": test_walks();
      "invalidation": test_invalidation();
      "faults": test_faults();
      "budgets": test_budgets();
      "registers": test_registers();
      "axi_errors": test_axi_errors();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "review": test_review();
      "sets": test_sets();
      "contention": test_contention();
      "retries": test_retries();
      "held_fills": test_held_fills();
      "fill_turns": test_fill_turns();
`ifdef ECO_RECLAIM
      "reclaim": test_reclaim();
`endif
`ifdef ECO_OVERFLOW
      "overflow": test_overflow();
`endif
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Reset both domains between two tests of one run
  // A revision's own test and a base test share a run, since the bench
  // takes twelve runs and the base fills them.
  task automatic reset_between();
    wait (!register_busy);
    wait_idle(20000);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wheel_check_on = 1'b0;
    mmu_ref::reset_registers();
    for (int p = 0; p < 4; p++) begin
      lost_expected[p] = 0;
      partition_reads[p] = 0;
    end
    wait_edges(6);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    wheel_restart();
    wheel_check_on = 1'b1;
  endtask

  task automatic finish_run();
    int unsigned total_accepted;
    int unsigned total_answered;
    total_accepted = 0;
    total_answered = 0;
    for (int n = 0; n < PORT_COUNT; n++) begin
      total_accepted += accepted[n];
      total_answered += answered[n];
    end
    $display("mmu_tb: %0d requests, %0d responses, %0d reads, %0d register accesses, %0d old translations within change sets",
             total_accepted, total_answered, reads_accepted, register_accesses, old_answers);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("wait_bound=%d", wait_bound));
    verbose = $test$plusargs("verbose");
    test_random = new(64'(seed) * 64'd7919 + 64'd1);
    port_random = new(64'(seed) * 64'd104729 + 64'd2);
    memory_random = new(64'(seed) * 64'd1299709 + 64'd3);
    mmu_ref::reset_registers();
    for (int p = 0; p < 4; p++) begin
      lost_expected[p] = 0;
      partition_reads[p] = 0;
    end
    for (int r = 0; r < 5; r++)
      fresh_counter[r] = 0;
    wheel_restart();
    $display("mmu_tb: test %s seed %0d clk period %.3f ns", test_name, seed, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      begin
        #(1_000_000.0);
        report_error("watchdog: the run did not end within 1 ms");
        finish_run();
      end
    join_none

    // reset both domains before the first clock edge
    // test_mode bypasses the reset synchronizers here, so that the synchronized resets fall with
    // the pins; a two-state start leaves them low without an edge, and gated registers never reset.
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    checks_on = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    wheel_check_on = 1'b1;

    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      $display("mmu_tb: then test %s", then_name);
      reset_between();
      run_test(then_name);
    end
    finish_run();
  end

endmodule
