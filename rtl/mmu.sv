// MMU top level
module mmu
  import mmu_pkg::*;
#(
  parameter int MICRO_TLB_ENTRIES = 10
) (
  // clocks, resets and test
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out,

  // port 0
  input  logic        p0_req_valid,
  output logic        p0_req_ready,
  input  logic [39:0] p0_req_ipa,
  input  logic [1:0]  p0_req_partition,
  input  logic [5:0]  p0_req_stream,
  input  logic        p0_req_write,
  output logic        p0_rsp_valid,
  input  logic        p0_rsp_ready,
  output logic [39:0] p0_rsp_pa,
  output logic [2:0]  p0_rsp_perm,
  output logic        p0_rsp_fault,
  output logic [2:0]  p0_rsp_fault_kind,
  output logic [1:0]  p0_rsp_fault_level,

  // port 1
  input  logic        p1_req_valid,
  output logic        p1_req_ready,
  input  logic [39:0] p1_req_ipa,
  input  logic [1:0]  p1_req_partition,
  input  logic [5:0]  p1_req_stream,
  input  logic        p1_req_write,
  output logic        p1_rsp_valid,
  input  logic        p1_rsp_ready,
  output logic [39:0] p1_rsp_pa,
  output logic [2:0]  p1_rsp_perm,
  output logic        p1_rsp_fault,
  output logic [2:0]  p1_rsp_fault_kind,
  output logic [1:0]  p1_rsp_fault_level,

  // port 2
  input  logic        p2_req_valid,
  output logic        p2_req_ready,
  input  logic [39:0] p2_req_ipa,
  input  logic [1:0]  p2_req_partition,
  input  logic [5:0]  p2_req_stream,
  input  logic        p2_req_write,
  output logic        p2_rsp_valid,
  input  logic        p2_rsp_ready,
  output logic [39:0] p2_rsp_pa,
  output logic [2:0]  p2_rsp_perm,
  output logic        p2_rsp_fault,
  output logic [2:0]  p2_rsp_fault_kind,
  output logic [1:0]  p2_rsp_fault_level,

  // port 3
  input  logic        p3_req_valid,
  output logic        p3_req_ready,
  input  logic [39:0] p3_req_ipa,
  input  logic [1:0]  p3_req_partition,
  input  logic [5:0]  p3_req_stream,
  input  logic        p3_req_write,
  output logic        p3_rsp_valid,
  input  logic        p3_rsp_ready,
  output logic [39:0] p3_rsp_pa,
  output logic [2:0]  p3_rsp_perm,
  output logic        p3_rsp_fault,
  output logic [2:0]  p3_rsp_fault_kind,
  output logic [1:0]  p3_rsp_fault_level,

  // port 4
  input  logic        p4_req_valid,
  output logic        p4_req_ready,
  input  logic [39:0] p4_req_ipa,
  input  logic [1:0]  p4_req_partition,
  input  logic [5:0]  p4_req_stream,
  input  logic        p4_req_write,
  output logic        p4_rsp_valid,
  input  logic        p4_rsp_ready,
  output logic [39:0] p4_rsp_pa,
  output logic [2:0]  p4_rsp_perm,
  output logic        p4_rsp_fault,
  output logic [2:0]  p4_rsp_fault_kind,
  output logic [1:0]  p4_rsp_fault_level,

  // port 5
  input  logic        p5_req_valid,
  output logic        p5_req_ready,
  input  logic [39:0] p5_req_ipa,
  input  logic [1:0]  p5_req_partition,
  input  logic [5:0]  p5_req_stream,
  input  logic        p5_req_write,
  output logic        p5_rsp_valid,
  input  logic        p5_rsp_ready,
  output logic [39:0] p5_rsp_pa,
  output logic [2:0]  p5_rsp_perm,
  output logic        p5_rsp_fault,
  output logic [2:0]  p5_rsp_fault_kind,
  output logic [1:0]  p5_rsp_fault_level,

  // port 6
  input  logic        p6_req_valid,
  output logic        p6_req_ready,
  input  logic [39:0] p6_req_ipa,
  input  logic [1:0]  p6_req_partition,
  input  logic [5:0]  p6_req_stream,
  input  logic        p6_req_write,
  output logic        p6_rsp_valid,
  input  logic        p6_rsp_ready,
  output logic [39:0] p6_rsp_pa,
  output logic [2:0]  p6_rsp_perm,
  output logic        p6_rsp_fault,
  output logic [2:0]  p6_rsp_fault_kind,
  output logic [1:0]  p6_rsp_fault_level,

  // port 7
  input  logic        p7_req_valid,
  output logic        p7_req_ready,
  input  logic [39:0] p7_req_ipa,
  input  logic [1:0]  p7_req_partition,
  input  logic [5:0]  p7_req_stream,
  input  logic        p7_req_write,
  output logic        p7_rsp_valid,
  input  logic        p7_rsp_ready,
  output logic [39:0] p7_rsp_pa,
  output logic [2:0]  p7_rsp_perm,
  output logic        p7_rsp_fault,
  output logic [2:0]  p7_rsp_fault_kind,
  output logic [1:0]  p7_rsp_fault_level,

  // port 8
  input  logic        p8_req_valid,
  output logic        p8_req_ready,
  input  logic [39:0] p8_req_ipa,
  input  logic [1:0]  p8_req_partition,
  input  logic [5:0]  p8_req_stream,
  input  logic        p8_req_write,
  output logic        p8_rsp_valid,
  input  logic        p8_rsp_ready,
  output logic [39:0] p8_rsp_pa,
  output logic [2:0]  p8_rsp_perm,
  output logic        p8_rsp_fault,
  output logic [2:0]  p8_rsp_fault_kind,
  output logic [1:0]  p8_rsp_fault_level,

  // port 9
  input  logic        p9_req_valid,
  output logic        p9_req_ready,
  input  logic [39:0] p9_req_ipa,
  input  logic [1:0]  p9_req_partition,
  input  logic [5:0]  p9_req_stream,
  input  logic        p9_req_write,
  output logic        p9_rsp_valid,
  input  logic        p9_rsp_ready,
  output logic [39:0] p9_rsp_pa,
  output logic [2:0]  p9_rsp_perm,
  output logic        p9_rsp_fault,
  output logic [2:0]  p9_rsp_fault_kind,
  output logic [1:0]  p9_rsp_fault_level,

  // port 10
  input  logic        p10_req_valid,
  output logic        p10_req_ready,
  input  logic [39:0] p10_req_ipa,
  input  logic [1:0]  p10_req_partition,
  input  logic [5:0]  p10_req_stream,
  input  logic        p10_req_write,
  output logic        p10_rsp_valid,
  input  logic        p10_rsp_ready,
  output logic [39:0] p10_rsp_pa,
  output logic [2:0]  p10_rsp_perm,
  output logic        p10_rsp_fault,
  output logic [2:0]  p10_rsp_fault_kind,
  output logic [1:0]  p10_rsp_fault_level,

  // port 11
  input  logic        p11_req_valid,
  output logic        p11_req_ready,
  input  logic [39:0] p11_req_ipa,
  input  logic [1:0]  p11_req_partition,
  input  logic [5:0]  p11_req_stream,
  input  logic        p11_req_write,
  output logic        p11_rsp_valid,
  input  logic        p11_rsp_ready,
  output logic [39:0] p11_rsp_pa,
  output logic [2:0]  p11_rsp_perm,
  output logic        p11_rsp_fault,
  output logic [2:0]  p11_rsp_fault_kind,
  output logic [1:0]  p11_rsp_fault_level,

  // port 12
  input  logic        p12_req_valid,
  output logic        p12_req_ready,
  input  logic [39:0] p12_req_ipa,
  input  logic [1:0]  p12_req_partition,
  input  logic [5:0]  p12_req_stream,
  input  logic        p12_req_write,
  output logic        p12_rsp_valid,
  input  logic        p12_rsp_ready,
  output logic [39:0] p12_rsp_pa,
  output logic [2:0]  p12_rsp_perm,
  output logic        p12_rsp_fault,
  output logic [2:0]  p12_rsp_fault_kind,
  output logic [1:0]  p12_rsp_fault_level,

  // port 13
  input  logic        p13_req_valid,
  output logic        p13_req_ready,
  input  logic [39:0] p13_req_ipa,
  input  logic [1:0]  p13_req_partition,
  input  logic [5:0]  p13_req_stream,
  input  logic        p13_req_write,
  output logic        p13_rsp_valid,
  input  logic        p13_rsp_ready,
  output logic [39:0] p13_rsp_pa,
  output logic [2:0]  p13_rsp_perm,
  output logic        p13_rsp_fault,
  output logic [2:0]  p13_rsp_fault_kind,
  output logic [1:0]  p13_rsp_fault_level,

  // port 14
  input  logic        p14_req_valid,
  output logic        p14_req_ready,
  input  logic [39:0] p14_req_ipa,
  input  logic [1:0]  p14_req_partition,
  input  logic [5:0]  p14_req_stream,
  input  logic        p14_req_write,
  output logic        p14_rsp_valid,
  input  logic        p14_rsp_ready,
  output logic [39:0] p14_rsp_pa,
  output logic [2:0]  p14_rsp_perm,
  output logic        p14_rsp_fault,
  output logic [2:0]  p14_rsp_fault_kind,
  output logic [1:0]  p14_rsp_fault_level,

  // port 15
  input  logic        p15_req_valid,
  output logic        p15_req_ready,
  input  logic [39:0] p15_req_ipa,
  input  logic [1:0]  p15_req_partition,
  input  logic [5:0]  p15_req_stream,
  input  logic        p15_req_write,
  output logic        p15_rsp_valid,
  input  logic        p15_rsp_ready,
  output logic [39:0] p15_rsp_pa,
  output logic [2:0]  p15_rsp_perm,
  output logic        p15_rsp_fault,
  output logic [2:0]  p15_rsp_fault_kind,
  output logic [1:0]  p15_rsp_fault_level,

  // AXI4 read master
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [39:0] axi_araddr,
  output logic [1:0]  axi_arid,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rid,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // interrupts
  output logic [3:0]  irq
);

  // synchronized resets
  logic core_rst_n;
  logic front_rst_n;

  // port pins as arrays
  logic [15:0]          req_valid;
  logic [15:0]          req_ready;
  logic [15:0][39:0]    req_ipa;
  logic [15:0][1:0]     req_partition;
  logic [15:0][5:0]     req_stream;
  logic [15:0]          req_write;
  logic [15:0]          rsp_valid;
  logic [15:0]          rsp_ready;
  logic [15:0][39:0]    rsp_pa;
  logic [15:0][2:0]     rsp_perm;
  logic [15:0]          rsp_fault;
  logic [15:0][2:0]     rsp_fault_kind;
  logic [15:0][1:0]     rsp_fault_level;

  // ports to the lookup core
  logic [15:0]          miss_valid;
  logic [15:0][39:12]   miss_ipa;
  logic [15:0][1:0]     miss_partition;
  logic [15:0]          miss_write;
  logic [15:0][5:0]     miss_stream;
  logic [15:0]          miss_grant;
  result_t              lane_a;
  result_t              lane_b;
  result_t              lane_w;
  logic [15:0]          release_ports;
  logic                 inval_drain;
  logic [15:0]          port_drained;

  // lookup core and walk unit
  logic [3:0]           walk_start;
  walk_start_t          walk_start_data;
  logic [3:0]           fill_request;
  fill_request_t [3:0]  fill_request_data;
  logic [3:0]           fill_done;
  logic [3:0]           walk_end_nofill;
  logic [3:0]           walk_active;
  logic                 walker_inval;
  inval_command_t       walker_inval_command;

  // configuration and status
  logic [15:0]          budget_period;
  logic [3:0][7:0]      budget;
  logic [3:0][3:0]      way_mask;
  logic                 inval_request;
  inval_command_t       inval_command;
  logic                 inval_accept;
  logic                 inval_busy;
  logic [3:0][39:13]    table_base;
  logic [31:0]          slot_table;
  logic [7:0]           slot_cycles;
  logic [3:0]           irq_enable;
  logic [3:0]           fault_pop;
  logic [3:0][6:0]      fault_count;
  fault_record_t [3:0]  fault_head;
  logic [3:0][15:0]     lost_slots;
  logic [3:0]           lost_slots_clear;
  logic [15:0]          stray_r;
  logic                 stray_r_clear;

  // register crossing
  logic                 reg_request;
  logic                 reg_access_write;
  logic [11:2]          reg_access_address;
  logic [31:0]          reg_access_wdata;
  logic                 reg_acknowledge;
  logic [31:0]          reg_access_rdata;

  // release the resets
  mmu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  mmu_reset_sync u_front_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (front_rst_n)
  );

  // gather the request pins
  assign req_valid[0] = p0_req_valid;
  assign req_valid[1] = p1_req_valid;
  assign req_valid[2] = p2_req_valid;
  assign req_valid[3] = p3_req_valid;
  assign req_valid[4] = p4_req_valid;
  assign req_valid[5] = p5_req_valid;
  assign req_valid[6] = p6_req_valid;
  assign req_valid[7] = p7_req_valid;
  assign req_valid[8] = p8_req_valid;
  assign req_valid[9] = p9_req_valid;
  assign req_valid[10] = p10_req_valid;
  assign req_valid[11] = p11_req_valid;
  assign req_valid[12] = p12_req_valid;
  assign req_valid[13] = p13_req_valid;
  assign req_valid[14] = p14_req_valid;
  assign req_valid[15] = p15_req_valid;

  assign req_ipa[0] = p0_req_ipa;
  assign req_ipa[1] = p1_req_ipa;
  assign req_ipa[2] = p2_req_ipa;
  assign req_ipa[3] = p3_req_ipa;
  assign req_ipa[4] = p4_req_ipa;
  assign req_ipa[5] = p5_req_ipa;
  assign req_ipa[6] = p6_req_ipa;
  assign req_ipa[7] = p7_req_ipa;
  assign req_ipa[8] = p8_req_ipa;
  assign req_ipa[9] = p9_req_ipa;
  assign req_ipa[10] = p10_req_ipa;
  assign req_ipa[11] = p11_req_ipa;
  assign req_ipa[12] = p12_req_ipa;
  assign req_ipa[13] = p13_req_ipa;
  assign req_ipa[14] = p14_req_ipa;
  assign req_ipa[15] = p15_req_ipa;

  assign req_partition[0] = p0_req_partition;
  assign req_partition[1] = p1_req_partition;
  assign req_partition[2] = p2_req_partition;
  assign req_partition[3] = p3_req_partition;
  assign req_partition[4] = p4_req_partition;
  assign req_partition[5] = p5_req_partition;
  assign req_partition[6] = p6_req_partition;
  assign req_partition[7] = p7_req_partition;
  assign req_partition[8] = p8_req_partition;
  assign req_partition[9] = p9_req_partition;
  assign req_partition[10] = p10_req_partition;
  assign req_partition[11] = p11_req_partition;
  assign req_partition[12] = p12_req_partition;
  assign req_partition[13] = p13_req_partition;
  assign req_partition[14] = p14_req_partition;
  assign req_partition[15] = p15_req_partition;

  assign req_stream[0] = p0_req_stream;
  assign req_stream[1] = p1_req_stream;
  assign req_stream[2] = p2_req_stream;
  assign req_stream[3] = p3_req_stream;
  assign req_stream[4] = p4_req_stream;
  assign req_stream[5] = p5_req_stream;
  assign req_stream[6] = p6_req_stream;
  assign req_stream[7] = p7_req_stream;
  assign req_stream[8] = p8_req_stream;
  assign req_stream[9] = p9_req_stream;
  assign req_stream[10] = p10_req_stream;
  assign req_stream[11] = p11_req_stream;
  assign req_stream[12] = p12_req_stream;
  assign req_stream[13] = p13_req_stream;
  assign req_stream[14] = p14_req_stream;
  assign req_stream[15] = p15_req_stream;

  assign req_write[0] = p0_req_write;
  assign req_write[1] = p1_req_write;
  assign req_write[2] = p2_req_write;
  assign req_write[3] = p3_req_write;
  assign req_write[4] = p4_req_write;
  assign req_write[5] = p5_req_write;
  assign req_write[6] = p6_req_write;
  assign req_write[7] = p7_req_write;
  assign req_write[8] = p8_req_write;
  assign req_write[9] = p9_req_write;
  assign req_write[10] = p10_req_write;
  assign req_write[11] = p11_req_write;
  assign req_write[12] = p12_req_write;
  assign req_write[13] = p13_req_write;
  assign req_write[14] = p14_req_write;
  assign req_write[15] = p15_req_write;

  assign rsp_ready[0] = p0_rsp_ready;
  assign rsp_ready[1] = p1_rsp_ready;
  assign rsp_ready[2] = p2_rsp_ready;
  assign rsp_ready[3] = p3_rsp_ready;
  assign rsp_ready[4] = p4_rsp_ready;
  assign rsp_ready[5] = p5_rsp_ready;
  assign rsp_ready[6] = p6_rsp_ready;
  assign rsp_ready[7] = p7_rsp_ready;
  assign rsp_ready[8] = p8_rsp_ready;
  assign rsp_ready[9] = p9_rsp_ready;
  assign rsp_ready[10] = p10_rsp_ready;
  assign rsp_ready[11] = p11_rsp_ready;
  assign rsp_ready[12] = p12_rsp_ready;
  assign rsp_ready[13] = p13_rsp_ready;
  assign rsp_ready[14] = p14_rsp_ready;
  assign rsp_ready[15] = p15_rsp_ready;

  // drive the response pins
  assign p0_req_ready = req_ready[0];
  assign p1_req_ready = req_ready[1];
  assign p2_req_ready = req_ready[2];
  assign p3_req_ready = req_ready[3];
  assign p4_req_ready = req_ready[4];
  assign p5_req_ready = req_ready[5];
  assign p6_req_ready = req_ready[6];
  assign p7_req_ready = req_ready[7];
  assign p8_req_ready = req_ready[8];
  assign p9_req_ready = req_ready[9];
  assign p10_req_ready = req_ready[10];
  assign p11_req_ready = req_ready[11];
  assign p12_req_ready = req_ready[12];
  assign p13_req_ready = req_ready[13];
  assign p14_req_ready = req_ready[14];
  assign p15_req_ready = req_ready[15];

  assign p0_rsp_valid = rsp_valid[0];
  assign p1_rsp_valid = rsp_valid[1];
  assign p2_rsp_valid = rsp_valid[2];
  assign p3_rsp_valid = rsp_valid[3];
  assign p4_rsp_valid = rsp_valid[4];
  assign p5_rsp_valid = rsp_valid[5];
  assign p6_rsp_valid = rsp_valid[6];
  assign p7_rsp_valid = rsp_valid[7];
  assign p8_rsp_valid = rsp_valid[8];
  assign p9_rsp_valid = rsp_valid[9];
  assign p10_rsp_valid = rsp_valid[10];
  assign p11_rsp_valid = rsp_valid[11];
  assign p12_rsp_valid = rsp_valid[12];
  assign p13_rsp_valid = rsp_valid[13];
  assign p14_rsp_valid = rsp_valid[14];
  assign p15_rsp_valid = rsp_valid[15];

  assign p0_rsp_pa = rsp_pa[0];
  assign p1_rsp_pa = rsp_pa[1];
  assign p2_rsp_pa = rsp_pa[2];
  assign p3_rsp_pa = rsp_pa[3];
  assign p4_rsp_pa = rsp_pa[4];
  assign p5_rsp_pa = rsp_pa[5];
  assign p6_rsp_pa = rsp_pa[6];
  assign p7_rsp_pa = rsp_pa[7];
  assign p8_rsp_pa = rsp_pa[8];
  assign p9_rsp_pa = rsp_pa[9];
  assign p10_rsp_pa = rsp_pa[10];
  assign p11_rsp_pa = rsp_pa[11];
  assign p12_rsp_pa = rsp_pa[12];
  assign p13_rsp_pa = rsp_pa[13];
  assign p14_rsp_pa = rsp_pa[14];
  assign p15_rsp_pa = rsp_pa[15];

  assign p0_rsp_perm = rsp_perm[0];
  assign p1_rsp_perm = rsp_perm[1];
  assign p2_rsp_perm = rsp_perm[2];
  assign p3_rsp_perm = rsp_perm[3];
  assign p4_rsp_perm = rsp_perm[4];
  assign p5_rsp_perm = rsp_perm[5];
  assign p6_rsp_perm = rsp_perm[6];
  assign p7_rsp_perm = rsp_perm[7];
  assign p8_rsp_perm = rsp_perm[8];
  assign p9_rsp_perm = rsp_perm[9];
  assign p10_rsp_perm = rsp_perm[10];
  assign p11_rsp_perm = rsp_perm[11];
  assign p12_rsp_perm = rsp_perm[12];
  assign p13_rsp_perm = rsp_perm[13];
  assign p14_rsp_perm = rsp_perm[14];
  assign p15_rsp_perm = rsp_perm[15];

  assign p0_rsp_fault = rsp_fault[0];
  assign p1_rsp_fault = rsp_fault[1];
  assign p2_rsp_fault = rsp_fault[2];
  assign p3_rsp_fault = rsp_fault[3];
  assign p4_rsp_fault = rsp_fault[4];
  assign p5_rsp_fault = rsp_fault[5];
  assign p6_rsp_fault = rsp_fault[6];
  assign p7_rsp_fault = rsp_fault[7];
  assign p8_rsp_fault = rsp_fault[8];
  assign p9_rsp_fault = rsp_fault[9];
  assign p10_rsp_fault = rsp_fault[10];
  assign p11_rsp_fault = rsp_fault[11];
  assign p12_rsp_fault = rsp_fault[12];
  assign p13_rsp_fault = rsp_fault[13];
  assign p14_rsp_fault = rsp_fault[14];
  assign p15_rsp_fault = rsp_fault[15];

  assign p0_rsp_fault_kind = rsp_fault_kind[0];
  assign p1_rsp_fault_kind = rsp_fault_kind[1];
  assign p2_rsp_fault_kind = rsp_fault_kind[2];
  assign p3_rsp_fault_kind = rsp_fault_kind[3];
  assign p4_rsp_fault_kind = rsp_fault_kind[4];
  assign p5_rsp_fault_kind = rsp_fault_kind[5];
  assign p6_rsp_fault_kind = rsp_fault_kind[6];
  assign p7_rsp_fault_kind = rsp_fault_kind[7];
  assign p8_rsp_fault_kind = rsp_fault_kind[8];
  assign p9_rsp_fault_kind = rsp_fault_kind[9];
  assign p10_rsp_fault_kind = rsp_fault_kind[10];
  assign p11_rsp_fault_kind = rsp_fault_kind[11];
  assign p12_rsp_fault_kind = rsp_fault_kind[12];
  assign p13_rsp_fault_kind = rsp_fault_kind[13];
  assign p14_rsp_fault_kind = rsp_fault_kind[14];
  assign p15_rsp_fault_kind = rsp_fault_kind[15];

  assign p0_rsp_fault_level = rsp_fault_level[0];
  assign p1_rsp_fault_level = rsp_fault_level[1];
  assign p2_rsp_fault_level = rsp_fault_level[2];
  assign p3_rsp_fault_level = rsp_fault_level[3];
  assign p4_rsp_fault_level = rsp_fault_level[4];
  assign p5_rsp_fault_level = rsp_fault_level[5];
  assign p6_rsp_fault_level = rsp_fault_level[6];
  assign p7_rsp_fault_level = rsp_fault_level[7];
  assign p8_rsp_fault_level = rsp_fault_level[8];
  assign p9_rsp_fault_level = rsp_fault_level[9];
  assign p10_rsp_fault_level = rsp_fault_level[10];
  assign p11_rsp_fault_level = rsp_fault_level[11];
  assign p12_rsp_fault_level = rsp_fault_level[12];
  assign p13_rsp_fault_level = rsp_fault_level[13];
  assign p14_rsp_fault_level = rsp_fault_level[14];
  assign p15_rsp_fault_level = rsp_fault_level[15];

  // instantiate the sixteen ports
  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd0)
  ) u_port_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[0]),
    .req_ready       (req_ready[0]),
    .req_ipa         (req_ipa[0]),
    .req_partition   (req_partition[0]),
    .req_stream      (req_stream[0]),
    .req_write       (req_write[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ready       (rsp_ready[0]),
    .rsp_pa          (rsp_pa[0]),
    .rsp_perm        (rsp_perm[0]),
    .rsp_fault       (rsp_fault[0]),
    .rsp_fault_kind  (rsp_fault_kind[0]),
    .rsp_fault_level (rsp_fault_level[0]),
    .miss_valid      (miss_valid[0]),
    .miss_ipa        (miss_ipa[0]),
    .miss_partition  (miss_partition[0]),
    .miss_write      (miss_write[0]),
    .miss_stream     (miss_stream[0]),
    .miss_grant      (miss_grant[0]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[0]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[0])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd1)
  ) u_port_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[1]),
    .req_ready       (req_ready[1]),
    .req_ipa         (req_ipa[1]),
    .req_partition   (req_partition[1]),
    .req_stream      (req_stream[1]),
    .req_write       (req_write[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ready       (rsp_ready[1]),
    .rsp_pa          (rsp_pa[1]),
    .rsp_perm        (rsp_perm[1]),
    .rsp_fault       (rsp_fault[1]),
    .rsp_fault_kind  (rsp_fault_kind[1]),
    .rsp_fault_level (rsp_fault_level[1]),
    .miss_valid      (miss_valid[1]),
    .miss_ipa        (miss_ipa[1]),
    .miss_partition  (miss_partition[1]),
    .miss_write      (miss_write[1]),
    .miss_stream     (miss_stream[1]),
    .miss_grant      (miss_grant[1]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[1]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[1])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd2)
  ) u_port_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[2]),
    .req_ready       (req_ready[2]),
    .req_ipa         (req_ipa[2]),
    .req_partition   (req_partition[2]),
    .req_stream      (req_stream[2]),
    .req_write       (req_write[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ready       (rsp_ready[2]),
    .rsp_pa          (rsp_pa[2]),
    .rsp_perm        (rsp_perm[2]),
    .rsp_fault       (rsp_fault[2]),
    .rsp_fault_kind  (rsp_fault_kind[2]),
    .rsp_fault_level (rsp_fault_level[2]),
    .miss_valid      (miss_valid[2]),
    .miss_ipa        (miss_ipa[2]),
    .miss_partition  (miss_partition[2]),
    .miss_write      (miss_write[2]),
    .miss_stream     (miss_stream[2]),
    .miss_grant      (miss_grant[2]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[2]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[2])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd3)
  ) u_port_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[3]),
    .req_ready       (req_ready[3]),
    .req_ipa         (req_ipa[3]),
    .req_partition   (req_partition[3]),
    .req_stream      (req_stream[3]),
    .req_write       (req_write[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ready       (rsp_ready[3]),
    .rsp_pa          (rsp_pa[3]),
    .rsp_perm        (rsp_perm[3]),
    .rsp_fault       (rsp_fault[3]),
    .rsp_fault_kind  (rsp_fault_kind[3]),
    .rsp_fault_level (rsp_fault_level[3]),
    .miss_valid      (miss_valid[3]),
    .miss_ipa        (miss_ipa[3]),
    .miss_partition  (miss_partition[3]),
    .miss_write      (miss_write[3]),
    .miss_stream     (miss_stream[3]),
    .miss_grant      (miss_grant[3]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[3]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[3])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd4)
  ) u_port_4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[4]),
    .req_ready       (req_ready[4]),
    .req_ipa         (req_ipa[4]),
    .req_partition   (req_partition[4]),
    .req_stream      (req_stream[4]),
    .req_write       (req_write[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_ready       (rsp_ready[4]),
    .rsp_pa          (rsp_pa[4]),
    .rsp_perm        (rsp_perm[4]),
    .rsp_fault       (rsp_fault[4]),
    .rsp_fault_kind  (rsp_fault_kind[4]),
    .rsp_fault_level (rsp_fault_level[4]),
    .miss_valid      (miss_valid[4]),
    .miss_ipa        (miss_ipa[4]),
    .miss_partition  (miss_partition[4]),
    .miss_write      (miss_write[4]),
    .miss_stream     (miss_stream[4]),
    .miss_grant      (miss_grant[4]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[4]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[4])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd5)
  ) u_port_5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[5]),
    .req_ready       (req_ready[5]),
    .req_ipa         (req_ipa[5]),
    .req_partition   (req_partition[5]),
    .req_stream      (req_stream[5]),
    .req_write       (req_write[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_ready       (rsp_ready[5]),
    .rsp_pa          (rsp_pa[5]),
    .rsp_perm        (rsp_perm[5]),
    .rsp_fault       (rsp_fault[5]),
    .rsp_fault_kind  (rsp_fault_kind[5]),
    .rsp_fault_level (rsp_fault_level[5]),
    .miss_valid      (miss_valid[5]),
    .miss_ipa        (miss_ipa[5]),
    .miss_partition  (miss_partition[5]),
    .miss_write      (miss_write[5]),
    .miss_stream     (miss_stream[5]),
    .miss_grant      (miss_grant[5]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[5]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[5])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd6)
  ) u_port_6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[6]),
    .req_ready       (req_ready[6]),
    .req_ipa         (req_ipa[6]),
    .req_partition   (req_partition[6]),
    .req_stream      (req_stream[6]),
    .req_write       (req_write[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_ready       (rsp_ready[6]),
    .rsp_pa          (rsp_pa[6]),
    .rsp_perm        (rsp_perm[6]),
    .rsp_fault       (rsp_fault[6]),
    .rsp_fault_kind  (rsp_fault_kind[6]),
    .rsp_fault_level (rsp_fault_level[6]),
    .miss_valid      (miss_valid[6]),
    .miss_ipa        (miss_ipa[6]),
    .miss_partition  (miss_partition[6]),
    .miss_write      (miss_write[6]),
    .miss_stream     (miss_stream[6]),
    .miss_grant      (miss_grant[6]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[6]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[6])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd7)
  ) u_port_7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[7]),
    .req_ready       (req_ready[7]),
    .req_ipa         (req_ipa[7]),
    .req_partition   (req_partition[7]),
    .req_stream      (req_stream[7]),
    .req_write       (req_write[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_ready       (rsp_ready[7]),
    .rsp_pa          (rsp_pa[7]),
    .rsp_perm        (rsp_perm[7]),
    .rsp_fault       (rsp_fault[7]),
    .rsp_fault_kind  (rsp_fault_kind[7]),
    .rsp_fault_level (rsp_fault_level[7]),
    .miss_valid      (miss_valid[7]),
    .miss_ipa        (miss_ipa[7]),
    .miss_partition  (miss_partition[7]),
    .miss_write      (miss_write[7]),
    .miss_stream     (miss_stream[7]),
    .miss_grant      (miss_grant[7]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[7]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[7])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd8)
  ) u_port_8 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[8]),
    .req_ready       (req_ready[8]),
    .req_ipa         (req_ipa[8]),
    .req_partition   (req_partition[8]),
    .req_stream      (req_stream[8]),
    .req_write       (req_write[8]),
    .rsp_valid       (rsp_valid[8]),
    .rsp_ready       (rsp_ready[8]),
    .rsp_pa          (rsp_pa[8]),
    .rsp_perm        (rsp_perm[8]),
    .rsp_fault       (rsp_fault[8]),
    .rsp_fault_kind  (rsp_fault_kind[8]),
    .rsp_fault_level (rsp_fault_level[8]),
    .miss_valid      (miss_valid[8]),
    .miss_ipa        (miss_ipa[8]),
    .miss_partition  (miss_partition[8]),
    .miss_write      (miss_write[8]),
    .miss_stream     (miss_stream[8]),
    .miss_grant      (miss_grant[8]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[8]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[8])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd9)
  ) u_port_9 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[9]),
    .req_ready       (req_ready[9]),
    .req_ipa         (req_ipa[9]),
    .req_partition   (req_partition[9]),
    .req_stream      (req_stream[9]),
    .req_write       (req_write[9]),
    .rsp_valid       (rsp_valid[9]),
    .rsp_ready       (rsp_ready[9]),
    .rsp_pa          (rsp_pa[9]),
    .rsp_perm        (rsp_perm[9]),
    .rsp_fault       (rsp_fault[9]),
    .rsp_fault_kind  (rsp_fault_kind[9]),
    .rsp_fault_level (rsp_fault_level[9]),
    .miss_valid      (miss_valid[9]),
    .miss_ipa        (miss_ipa[9]),
    .miss_partition  (miss_partition[9]),
    .miss_write      (miss_write[9]),
    .miss_stream     (miss_stream[9]),
    .miss_grant      (miss_grant[9]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[9]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[9])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd10)
  ) u_port_10 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[10]),
    .req_ready       (req_ready[10]),
    .req_ipa         (req_ipa[10]),
    .req_partition   (req_partition[10]),
    .req_stream      (req_stream[10]),
    .req_write       (req_write[10]),
    .rsp_valid       (rsp_valid[10]),
    .rsp_ready       (rsp_ready[10]),
    .rsp_pa          (rsp_pa[10]),
    .rsp_perm        (rsp_perm[10]),
    .rsp_fault       (rsp_fault[10]),
    .rsp_fault_kind  (rsp_fault_kind[10]),
    .rsp_fault_level (rsp_fault_level[10]),
    .miss_valid      (miss_valid[10]),
    .miss_ipa        (miss_ipa[10]),
    .miss_partition  (miss_partition[10]),
    .miss_write      (miss_write[10]),
    .miss_stream     (miss_stream[10]),
    .miss_grant      (miss_grant[10]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[10]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[10])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd11)
  ) u_port_11 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[11]),
    .req_ready       (req_ready[11]),
    .req_ipa         (req_ipa[11]),
    .req_partition   (req_partition[11]),
    .req_stream      (req_stream[11]),
    .req_write       (req_write[11]),
    .rsp_valid       (rsp_valid[11]),
    .rsp_ready       (rsp_ready[11]),
    .rsp_pa          (rsp_pa[11]),
    .rsp_perm        (rsp_perm[11]),
    .rsp_fault       (rsp_fault[11]),
    .rsp_fault_kind  (rsp_fault_kind[11]),
    .rsp_fault_level (rsp_fault_level[11]),
    .miss_valid      (miss_valid[11]),
    .miss_ipa        (miss_ipa[11]),
    .miss_partition  (miss_partition[11]),
    .miss_write      (miss_write[11]),
    .miss_stream     (miss_stream[11]),
    .miss_grant      (miss_grant[11]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[11]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[11])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd12)
  ) u_port_12 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[12]),
    .req_ready       (req_ready[12]),
    .req_ipa         (req_ipa[12]),
    .req_partition   (req_partition[12]),
    .req_stream      (req_stream[12]),
    .req_write       (req_write[12]),
    .rsp_valid       (rsp_valid[12]),
    .rsp_ready       (rsp_ready[12]),
    .rsp_pa          (rsp_pa[12]),
    .rsp_perm        (rsp_perm[12]),
    .rsp_fault       (rsp_fault[12]),
    .rsp_fault_kind  (rsp_fault_kind[12]),
    .rsp_fault_level (rsp_fault_level[12]),
    .miss_valid      (miss_valid[12]),
    .miss_ipa        (miss_ipa[12]),
    .miss_partition  (miss_partition[12]),
    .miss_write      (miss_write[12]),
    .miss_stream     (miss_stream[12]),
    .miss_grant      (miss_grant[12]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[12]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[12])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd13)
  ) u_port_13 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[13]),
    .req_ready       (req_ready[13]),
    .req_ipa         (req_ipa[13]),
    .req_partition   (req_partition[13]),
    .req_stream      (req_stream[13]),
    .req_write       (req_write[13]),
    .rsp_valid       (rsp_valid[13]),
    .rsp_ready       (rsp_ready[13]),
    .rsp_pa          (rsp_pa[13]),
    .rsp_perm        (rsp_perm[13]),
    .rsp_fault       (rsp_fault[13]),
    .rsp_fault_kind  (rsp_fault_kind[13]),
    .rsp_fault_level (rsp_fault_level[13]),
    .miss_valid      (miss_valid[13]),
    .miss_ipa        (miss_ipa[13]),
    .miss_partition  (miss_partition[13]),
    .miss_write      (miss_write[13]),
    .miss_stream     (miss_stream[13]),
    .miss_grant      (miss_grant[13]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[13]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[13])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd14)
  ) u_port_14 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[14]),
    .req_ready       (req_ready[14]),
    .req_ipa         (req_ipa[14]),
    .req_partition   (req_partition[14]),
    .req_stream      (req_stream[14]),
    .req_write       (req_write[14]),
    .rsp_valid       (rsp_valid[14]),
    .rsp_ready       (rsp_ready[14]),
    .rsp_pa          (rsp_pa[14]),
    .rsp_perm        (rsp_perm[14]),
    .rsp_fault       (rsp_fault[14]),
    .rsp_fault_kind  (rsp_fault_kind[14]),
    .rsp_fault_level (rsp_fault_level[14]),
    .miss_valid      (miss_valid[14]),
    .miss_ipa        (miss_ipa[14]),
    .miss_partition  (miss_partition[14]),
    .miss_write      (miss_write[14]),
    .miss_stream     (miss_stream[14]),
    .miss_grant      (miss_grant[14]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[14]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[14])
  );

  mmu_port #(
    .MICRO_TLB_ENTRIES (MICRO_TLB_ENTRIES),
    .PORT_ID           (4'd15)
  ) u_port_15 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid[15]),
    .req_ready       (req_ready[15]),
    .req_ipa         (req_ipa[15]),
    .req_partition   (req_partition[15]),
    .req_stream      (req_stream[15]),
    .req_write       (req_write[15]),
    .rsp_valid       (rsp_valid[15]),
    .rsp_ready       (rsp_ready[15]),
    .rsp_pa          (rsp_pa[15]),
    .rsp_perm        (rsp_perm[15]),
    .rsp_fault       (rsp_fault[15]),
    .rsp_fault_kind  (rsp_fault_kind[15]),
    .rsp_fault_level (rsp_fault_level[15]),
    .miss_valid      (miss_valid[15]),
    .miss_ipa        (miss_ipa[15]),
    .miss_partition  (miss_partition[15]),
    .miss_write      (miss_write[15]),
    .miss_stream     (miss_stream[15]),
    .miss_grant      (miss_grant[15]),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_w          (lane_w),
    .release_port    (release_ports[15]),
    .inval_drain     (inval_drain),
    .drained         (port_drained[15])
  );

  // instantiate the main TLB, arbiter and invalidation
  mmu_lookup_core u_lookup_core (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .miss_valid           (miss_valid),
    .miss_ipa             (miss_ipa),
    .miss_partition       (miss_partition),
    .miss_write           (miss_write),
    .miss_stream          (miss_stream),
    .miss_grant           (miss_grant),
    .lane_a               (lane_a),
    .lane_b               (lane_b),
    .release_ports        (release_ports),
    .inval_drain          (inval_drain),
    .port_drained         (port_drained),
    .walk_start           (walk_start),
    .walk_start_data      (walk_start_data),
    .fill_request         (fill_request),
    .fill_request_data    (fill_request_data),
    .fill_done            (fill_done),
    .walk_end_nofill      (walk_end_nofill),
    .walk_active          (walk_active),
    .walker_inval         (walker_inval),
    .walker_inval_command (walker_inval_command),
    .budget_period        (budget_period),
    .budget               (budget),
    .way_mask             (way_mask),
    .inval_request        (inval_request),
    .inval_command        (inval_command),
    .inval_accept         (inval_accept),
    .inval_busy           (inval_busy)
  );

  // instantiate the walkers, AXI master and fault queues
  mmu_walk_unit u_walk_unit (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .walk_start           (walk_start),
    .walk_start_data      (walk_start_data),
    .fill_request         (fill_request),
    .fill_request_data    (fill_request_data),
    .fill_done            (fill_done),
    .walk_end_nofill      (walk_end_nofill),
    .walk_active          (walk_active),
    .walker_inval         (walker_inval),
    .walker_inval_command (walker_inval_command),
    .lane_w               (lane_w),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arid             (axi_arid),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rid              (axi_rid),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .table_base           (table_base),
    .slot_table           (slot_table),
    .slot_cycles          (slot_cycles),
    .irq_enable           (irq_enable),
    .fault_pop            (fault_pop),
    .fault_count          (fault_count),
    .fault_head           (fault_head),
    .lost_slots           (lost_slots),
    .lost_slots_clear     (lost_slots_clear),
    .stray_r              (stray_r),
    .stray_r_clear        (stray_r_clear),
    .irq                  (irq)
  );

  // instantiate the register port
  mmu_reg_front u_reg_front (
    .reg_clk        (reg_clk),
    .reg_rst_n      (front_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .request        (reg_request),
    .access_write   (reg_access_write),
    .access_address (reg_access_address),
    .access_wdata   (reg_access_wdata),
    .acknowledge    (reg_acknowledge),
    .access_rdata   (reg_access_rdata)
  );

  mmu_reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (reg_request),
    .access_write     (reg_access_write),
    .access_address   (reg_access_address),
    .access_wdata     (reg_access_wdata),
    .acknowledge      (reg_acknowledge),
    .access_rdata     (reg_access_rdata),
    .budget_period    (budget_period),
    .budget           (budget),
    .way_mask         (way_mask),
    .inval_request    (inval_request),
    .inval_command    (inval_command),
    .inval_accept     (inval_accept),
    .inval_busy       (inval_busy),
    .table_base       (table_base),
    .slot_table       (slot_table),
    .slot_cycles      (slot_cycles),
    .irq_enable       (irq_enable),
    .fault_pop        (fault_pop),
    .fault_count      (fault_count),
    .fault_head       (fault_head),
    .lost_slots       (lost_slots),
    .lost_slots_clear (lost_slots_clear),
    .stray_r          (stray_r),
    .stray_r_clear    (stray_r_clear)
  );

  // tie the AXI read attributes to single 8-byte beats
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;

  // Tie the scan outputs in RTL. The layout flow stitches the chains and
  // drives these pins from their last flops.
  assign scan_out = '0;

endmodule
