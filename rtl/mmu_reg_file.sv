// Register file
module mmu_reg_file
  import mmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // crossing from the front end
  input  logic                request,
  input  logic                access_write,
  input  logic [11:2]         access_address,
  input  logic [31:0]         access_wdata,
  output logic                acknowledge,
  output logic [31:0]         access_rdata,

  // lookup core
  output logic [15:0]         budget_period,
  output logic [3:0][7:0]     budget,
  output logic [3:0][3:0]     way_mask,
  output logic                inval_request,
  output inval_command_t      inval_command,
  input  logic                inval_accept,
  input  logic                inval_busy,

  // walk unit
  output logic [3:0][39:13]   table_base,
  output logic [31:0]         slot_table,
  output logic [7:0]          slot_cycles,
  output logic [3:0]          irq_enable,
  output logic [3:0]          fault_pop,
  input  logic [3:0][6:0]     fault_count,
  input  fault_record_t [3:0] fault_head,
  input  logic [3:0][15:0]    lost_slots,
  output logic [3:0]          lost_slots_clear,
  input  logic [15:0]         stray_r,
  output logic                stray_r_clear
);

  logic        request_sync;
  logic        capture;
  logic        active;
  logic        perform;
  logic        done;
  logic        capture_clk;
  logic        rdata_clk;
  logic        write;
  logic [11:2] address;
  logic [31:0] wdata;
  logic [31:0] rdata;
  logic        global_area;
  logic        partition_area;
  logic [1:0]  partition;
  logic [5:0]  offset;
  logic        command_start;
  logic [1:0]  inval_scope;
  logic [1:0]  inval_partition;
  logic [39:12] inval_page;

  // write strobes
  logic        write_budget_period;
  logic        write_slot_table;
  logic        write_slot_cycles;
  logic        write_inv_page;
  logic [3:0]  write_base_low;
  logic [3:0]  write_base_high;
  logic [3:0]  write_budget;
  logic [3:0]  write_way_mask;
  logic [3:0]  write_ctrl;

  // bring the request into clk
  mmu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Capture the crossing flops when the request is first seen. They are held
  // by the front end from the start of the access until the acknowledge falls.
  assign capture = request_sync && !active && !acknowledge;

  mmu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= access_write;
    address <= access_address;
    wdata <= access_wdata;
  end

  // decode the address
  assign global_area = address[11:8] == 4'h0;
  assign partition_area = address[11:8] == 4'h1;
  assign partition = address[7:6];
  assign offset = {address[5:2], 2'b00};

  // Perform the access in the cycle after capture. A command write waits in
  // inval_request until the sequencer accepts it, and only then acknowledges.
  // If the request falls first (reg_rst_n), the command is dropped, so that
  // the access after the reset is not kept waiting behind it.
  assign perform = active && !inval_request;
  assign command_start = perform && write && global_area && {address[7:2], 2'b00} == REG_INV_CMD[7:0] &&
                         wdata[1:0] != SCOPE_NONE;
  assign done = (perform && !command_start) || (inval_request && (inval_accept || !request_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      acknowledge <= 1'b0;
      inval_request <= 1'b0;
    end else begin
      active <= capture || (active && !done);
      acknowledge <= done || (acknowledge && request_sync);
      inval_request <= command_start || (inval_request && !done);
    end
  end

  // decode global writes
  always_comb begin
    write_budget_period = 1'b0;
    write_slot_table = 1'b0;
    write_slot_cycles = 1'b0;
    write_inv_page = 1'b0;
    stray_r_clear = 1'b0;
    if (perform && write && global_area && address[7:6] == 2'b00) begin
      unique case ({address[5:2], 2'b00})
        REG_BUDGET_PERIOD[5:0]: write_budget_period = 1'b1;
        REG_SLOT_TABLE[5:0]:    write_slot_table = 1'b1;
        REG_SLOT_CYCLES[5:0]:   write_slot_cycles = 1'b1;
        REG_INV_PAGE[5:0]:      write_inv_page = 1'b1;
        REG_STRAY_R[5:0]:       stray_r_clear = 1'b1;
        default: ;
      endcase
    end
  end

  // decode partition writes
  always_comb begin
    write_base_low = '0;
    write_base_high = '0;
    write_budget = '0;
    write_way_mask = '0;
    write_ctrl = '0;
    fault_pop = '0;
    lost_slots_clear = '0;
    if (perform && write && partition_area) begin
      unique case (offset)
        REG_TABLE_BASE_LO: write_base_low[partition] = 1'b1;
        REG_TABLE_BASE_HI: write_base_high[partition] = 1'b1;
        REG_BUDGET:        write_budget[partition] = 1'b1;
        REG_WAY_MASK:      write_way_mask[partition] = 1'b1;
        REG_CTRL:          write_ctrl[partition] = 1'b1;
        REG_FAULT_POP:     fault_pop[partition] = 1'b1;
        REG_LOST_SLOTS:    lost_slots_clear[partition] = 1'b1;
        default: ;
      endcase
    end
  end

  // hold global configuration, one gated group per register
  mmu_reg_group #(.WIDTH (16), .RESET (16'd0)) u_budget_period (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_budget_period),
    .d       (wdata[15:0]),
    .q       (budget_period)
  );

  mmu_reg_group #(.WIDTH (32), .RESET (32'hE4E4_E4E4)) u_slot_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_slot_table),
    .d       (wdata),
    .q       (slot_table)
  );

  mmu_reg_group #(.WIDTH (8), .RESET (8'd4)) u_slot_cycles (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_slot_cycles),
    .d       (wdata[7:0]),
    .q       (slot_cycles)
  );

  mmu_reg_group #(.WIDTH (28), .RESET (28'd0)) u_inv_page (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_inv_page),
    .d       (wdata[27:0]),
    .q       (inval_page)
  );

  // hold per-partition configuration
  for (genvar p = 0; p < 4; p++) begin : g_partition
    mmu_reg_group #(.WIDTH (19), .RESET (19'd0)) u_base_low (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (write_base_low[p]),
      .d       (wdata[31:13]),
      .q       (table_base[p][31:13])
    );

    mmu_reg_group #(.WIDTH (8), .RESET (8'd0)) u_base_high (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (write_base_high[p]),
      .d       (wdata[7:0]),
      .q       (table_base[p][39:32])
    );

    mmu_reg_group #(.WIDTH (8), .RESET (8'd0)) u_budget (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (write_budget[p]),
      .d       (wdata[7:0]),
      .q       (budget[p])
    );

    // keep plain enables for the small fields
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        way_mask[p] <= 4'(1 << p);
        irq_enable[p] <= 1'b0;
      end else begin
        if (write_way_mask[p]) begin
          way_mask[p] <= wdata[3:0];
        end
        if (write_ctrl[p]) begin
          irq_enable[p] <= wdata[0];
        end
      end
    end
  end

  // Hold the command fields from the write until the sequencer accepts it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inval_scope <= SCOPE_NONE;
      inval_partition <= '0;
    end else if (command_start) begin
      inval_scope <= wdata[1:0];
      inval_partition <= wdata[5:4];
    end
  end

  assign inval_command = '{scope: inval_scope_e'(inval_scope), partition: inval_partition, page: inval_page};

  // select read data
  always_comb begin
    rdata = '0;
    if (global_area && address[7:6] == 2'b00) begin
      unique case ({address[5:2], 2'b00})
        REG_ID[5:0]:            rdata = ID_VALUE;
        REG_BUDGET_PERIOD[5:0]: rdata = {16'd0, budget_period};
        REG_SLOT_TABLE[5:0]:    rdata = slot_table;
        REG_SLOT_CYCLES[5:0]:   rdata = {24'd0, slot_cycles};
        REG_INV_PAGE[5:0]:      rdata = {4'd0, inval_page};
        REG_INV_CMD[5:0]:       rdata = {31'd0, inval_busy || inval_request};
        REG_STRAY_R[5:0]:       rdata = {16'd0, stray_r};
        default: ;
      endcase
    end else if (partition_area) begin
      unique case (offset)
        REG_TABLE_BASE_LO:  rdata = {table_base[partition][31:13], 13'd0};
        REG_TABLE_BASE_HI:  rdata = {24'd0, table_base[partition][39:32]};
        REG_BUDGET:         rdata = {24'd0, budget[partition]};
        REG_WAY_MASK:       rdata = {28'd0, way_mask[partition]};
        REG_CTRL:           rdata = {31'd0, irq_enable[partition]};
        REG_FAULT_STATUS:   rdata = {25'd0, fault_count[partition]};
        REG_FAULT_LO:       rdata = fault_head[partition][31:0];
        REG_FAULT_HI:       rdata = fault_head[partition][63:32];
        REG_LOST_SLOTS:     rdata = {16'd0, lost_slots[partition]};
        default: ;
      endcase
    end
  end

  // hold read data while acknowledging
  mmu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (perform && !write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= rdata;
  end

endmodule
