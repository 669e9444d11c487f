// Walk unit
module mmu_walk_unit
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // walk starts and fills, with the lookup core
  input  logic [3:0]           walk_start,
  input  walk_start_t          walk_start_data,
  output logic [3:0]           fill_request,
  output fill_request_t [3:0]  fill_request_data,
  input  logic [3:0]           fill_done,
  output logic [3:0]           walk_end_nofill,
  output logic [3:0]           walk_active,
  input  logic                 walker_inval,
  // Page scope clears the whole partition here, so the page is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  inval_command_t       walker_inval_command,
  /* verilator lint_on UNUSEDSIGNAL */
  // answers to the ports
  output result_t              lane_w,
  // AXI4 read master pins
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [39:0]          axi_araddr,
  output logic [1:0]           axi_arid,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [63:0]          axi_rdata,
  input  logic [1:0]           axi_rid,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  // configuration and status, register file
  input  logic [3:0][39:13]    table_base,
  input  logic [31:0]          slot_table,
  input  logic [7:0]           slot_cycles,
  input  logic [3:0]           irq_enable,
  input  logic [3:0]           fault_pop,
  output logic [3:0][6:0]      fault_count,
  output fault_record_t [3:0]  fault_head,
  output logic [3:0][15:0]     lost_slots,
  input  logic [3:0]           lost_slots_clear,
  output logic [15:0]          stray_r,
  input  logic                 stray_r_clear,
  output logic [3:0]           irq
);

  logic [3:0]              inval;

  logic [3:0]              cache_lookup;
  logic [3:0]              cache_level2;
  logic [3:0][39:21]       cache_ipa;
  logic [3:0]              cache_grant;
  logic [3:0]              cache_result;
  logic                    cache_hit;
  logic [39:12]            cache_pointer;
  logic [3:0]              cache_write;
  logic [3:0]              cache_write_level2;

  logic [3:0]              read_request;
  logic [3:0][39:3]        read_address;
  logic [3:0]              read_grant;
  logic [3:0]              beat;
  logic [63:0]             beat_data;
  logic                    beat_error;

  walk_start_t [3:0]       request;
  logic [3:0]              end_valid;
  logic [3:0]              end_fault;
  fault_kind_e [3:0]       end_kind;
  logic [3:0][1:0]         end_level;
  logic [3:0][39:12]       end_pa;
  logic [3:0][2:0]         end_perm;
  logic [3:0]              end_cacheable;

  logic                    fault_write;
  logic [1:0]              fault_partition;
  fault_record_t           fault_record;

  // Reads are single beats, so rlast carries nothing the walkers need.
  logic                    unused_rlast;
  assign unused_rlast = axi_rlast;

  // decode the partitions an invalidation affects
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      case (walker_inval_command.scope)
        SCOPE_ALL: inval[p] = walker_inval;
        SCOPE_PARTITION, SCOPE_PAGE: inval[p] = walker_inval && walker_inval_command.partition == 2'(p);
        default: inval[p] = 1'b0;
      endcase
    end
  end

  // walkers
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_walker
    mmu_walker #(.PARTITION(2'(p))) u_walker (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .start              (walk_start[p]),
      .start_data         (walk_start_data),
      .fill_request       (fill_request[p]),
      .fill_request_data  (fill_request_data[p]),
      .fill_done          (fill_done[p]),
      .end_nofill         (walk_end_nofill[p]),
      .active             (walk_active[p]),
      .inval              (inval[p]),
      .table_base         (table_base[p]),
      .cache_lookup       (cache_lookup[p]),
      .cache_level2       (cache_level2[p]),
      .cache_grant        (cache_grant[p]),
      .cache_result       (cache_result[p]),
      .cache_hit          (cache_hit),
      .cache_pointer      (cache_pointer),
      .cache_write        (cache_write[p]),
      .cache_write_level2 (cache_write_level2[p]),
      .read_request       (read_request[p]),
      .read_address       (read_address[p]),
      .read_grant         (read_grant[p]),
      .beat               (beat[p]),
      .beat_data          (beat_data),
      .beat_error         (beat_error),
      .request            (request[p]),
      .end_valid          (end_valid[p]),
      .end_fault          (end_fault[p]),
      .end_kind           (end_kind[p]),
      .end_level          (end_level[p]),
      .end_pa             (end_pa[p]),
      .end_perm           (end_perm[p]),
      .end_cacheable      (end_cacheable[p])
    );

    assign cache_ipa[p] = request[p].ipa[39:21];
  end

  // walk cache
  mmu_walk_cache u_walk_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_request (cache_lookup),
    .lookup_level2  (cache_level2),
    .lookup_ipa     (cache_ipa),
    .lookup_grant   (cache_grant),
    .result_valid   (cache_result),
    .result_hit     (cache_hit),
    .result_pointer (cache_pointer),
    .write_request  (cache_write),
    .write_level2   (cache_write_level2),
    .write_ipa      (cache_ipa),
    .write_pointer  (beat_data[39:12]),
    .inval          (inval)
  );

  // AXI read master
  mmu_axi_master u_axi_master (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .beat             (beat),
    .beat_data        (beat_data),
    .beat_error       (beat_error),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .slot_table       (slot_table),
    .slot_cycles      (slot_cycles),
    .lost_slots       (lost_slots),
    .lost_slots_clear (lost_slots_clear),
    .stray_r          (stray_r),
    .stray_r_clear    (stray_r_clear)
  );

  // answers and fault records
  mmu_walk_return u_walk_return (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .end_valid       (end_valid),
    .end_request     (request),
    .end_fault       (end_fault),
    .end_kind        (end_kind),
    .end_level       (end_level),
    .end_pa          (end_pa),
    .end_perm        (end_perm),
    .end_cacheable   (end_cacheable),
    .lane_w          (lane_w),
    .fault_write     (fault_write),
    .fault_partition (fault_partition),
    .fault_record    (fault_record)
  );

  // fault queues
  mmu_fault_queues u_fault_queues (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write           (fault_write),
    .write_partition (fault_partition),
    .write_record    (fault_record),
    .pop             (fault_pop),
    .irq_enable      (irq_enable),
    .count           (fault_count),
    .head            (fault_head),
    .irq             (irq)
  );

endmodule
