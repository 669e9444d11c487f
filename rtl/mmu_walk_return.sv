// Walk answers and fault records
module mmu_walk_return
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // walk ends, at most one a cycle
  input  logic [3:0]           end_valid,
  input  walk_start_t [3:0]    end_request,
  input  logic [3:0]           end_fault,
  input  fault_kind_e [3:0]    end_kind,
  input  logic [3:0][1:0]      end_level,
  input  logic [3:0][39:12]    end_pa,
  input  logic [3:0][2:0]      end_perm,
  input  logic [3:0]           end_cacheable,
  // lane W
  output result_t              lane_w,
  // fault record write
  output logic                 fault_write,
  output logic [1:0]           fault_partition,
  output fault_record_t        fault_record
);

  logic            any_end;
  logic [1:0]      walker;
  /* verilator lint_off UNUSEDSIGNAL */
  walk_start_t     request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            fault;

  logic            valid_q;
  logic            fault_write_q;
  logic            answer_clk;
  logic [1:0]      partition_q;
  logic [3:0]      port_q;
  logic [39:12]    ipa_q;
  logic            write_q;
  logic [5:0]      stream_q;
  logic [39:12]    pa_q;
  logic [2:0]      perm_q;
  logic            cacheable_q;
  logic            fault_q;
  fault_kind_e     kind_q;
  logic [1:0]      level_q;

  // select the ending walker
  always_comb begin
    any_end = 1'b0;
    walker = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (end_valid[p]) begin
        any_end = 1'b1;
        walker = 2'(p);
      end
    end
  end

  assign request = end_request[walker];
  assign fault = end_fault[walker];

  // register the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      fault_write_q <= 1'b0;
    end else begin
      valid_q <= any_end;
      fault_write_q <= any_end && fault;
    end
  end

  mmu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (any_end),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    partition_q <= walker;
    port_q <= request.port;
    ipa_q <= request.ipa;
    write_q <= request.write;
    stream_q <= request.stream;
    pa_q <= fault ? '0 : end_pa[walker];
    perm_q <= fault ? '0 : end_perm[walker];
    cacheable_q <= end_cacheable[walker];
    fault_q <= fault;
    kind_q <= fault ? end_kind[walker] : FAULT_NONE;
    level_q <= fault ? end_level[walker] : 2'd0;
  end

  // drive lane W
  assign lane_w.valid = valid_q;
  assign lane_w.port = port_q;
  assign lane_w.kind = RESULT_ANSWER;
  assign lane_w.pa = pa_q;
  assign lane_w.perm = perm_q;
  assign lane_w.cacheable = cacheable_q;
  assign lane_w.fault = fault_q;
  assign lane_w.fault_kind = kind_q;
  assign lane_w.fault_level = level_q;
  assign lane_w.inval_scope = SCOPE_NONE;
  assign lane_w.inval_partition = '0;
  assign lane_w.inval_page = '0;

  // drive the fault record
  // Requests carry IPA[39:12] only, so the record's page offset reads 0.
  assign fault_write = fault_write_q;
  assign fault_partition = partition_q;
  assign fault_record.reserved = '0;
  assign fault_record.level = level_q;
  assign fault_record.kind = kind_q;
  assign fault_record.write = write_q;
  assign fault_record.port = port_q;
  assign fault_record.stream = stream_q;
  assign fault_record.ipa = {ipa_q, 12'd0};

  // check one end a cycle
  one_end : assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(end_valid)
  );

endmodule
