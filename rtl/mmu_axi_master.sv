// AXI read master and time wheel
module mmu_axi_master
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // walkers
  input  logic [3:0]           read_request,
  input  logic [3:0][39:3]     read_address,
  output logic [3:0]           read_grant,
  output logic [3:0]           beat,
  output logic [63:0]          beat_data,
  output logic                 beat_error,
  // pins
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [39:0]          axi_araddr,
  output logic [1:0]           axi_arid,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [63:0]          axi_rdata,
  input  logic [1:0]           axi_rid,
  input  logic [1:0]           axi_rresp,
  // configuration and status
  input  logic [31:0]          slot_table,
  input  logic [7:0]           slot_cycles,
  output logic [3:0][15:0]     lost_slots,
  input  logic [3:0]           lost_slots_clear,
  output logic [15:0]          stray_r,
  input  logic                 stray_r_clear
);

  logic [3:0]       slot_q;
  logic [7:0]       slot_remaining_q;
  logic             slot_start;
  logic [3:0]       next_slot;
  logic [1:0]       next_owner;
  logic [7:0]       slot_reload;

  logic             arvalid_q;
  logic [39:3]      araddr_q;
  logic [1:0]       arid_q;
  logic             ar_free;
  logic             ar_load;
  logic             ar_handshake;
  logic             ar_clk;

  logic             rready_q;
  logic             rvalid_q;
  logic [63:0]      rdata_q;
  logic [1:0]       rid_q;
  logic [1:0]       rresp_q;
  logic             r_clk;

  logic [3:0]       outstanding_q;
  logic             stray;
  logic [15:0]      stray_q;
  logic [3:0]       lost;
  logic [3:0]       lost_event;
  logic [3:0][15:0] lost_q;

  // time wheel
  // The counter holds the cycles left in the current slot, so the edge that begins
  // the next slot is known one cycle ahead, when the AR register must decide to load.
  assign slot_start = slot_remaining_q == 8'd0;
  assign next_slot = slot_q + 4'd1;
  assign next_owner = slot_table[{next_slot, 1'b0} +: 2];
  assign slot_reload = (slot_cycles == 8'd0) ? 8'd0 : slot_cycles - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 4'd15;
      slot_remaining_q <= 8'd0;
    end else if (slot_start) begin
      slot_q <= next_slot;
      slot_remaining_q <= slot_reload;
    end else begin
      slot_remaining_q <= slot_remaining_q - 8'd1;
    end
  end

  // load AR register at the owner's slot start
  assign ar_handshake = arvalid_q && axi_arready;
  assign ar_free = !arvalid_q || axi_arready;
  assign ar_load = slot_start && read_request[next_owner] && ar_free;

  always_comb begin
    read_grant = '0;
    read_grant[next_owner] = ar_load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_load) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  mmu_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    araddr_q <= read_address[next_owner];
    arid_q <= next_owner;
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {araddr_q, 3'b000};
  assign axi_arid = arid_q;

  // register R channel at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      rvalid_q <= axi_rvalid;
    end
  end

  mmu_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    rdata_q <= axi_rdata;
    rid_q <= axi_rid;
    rresp_q <= axi_rresp;
  end

  assign axi_rready = rready_q;

  // hand beats to walkers with a read outstanding
  always_comb begin
    beat = '0;
    beat[rid_q] = rvalid_q && outstanding_q[rid_q];
  end

  assign beat_data = rdata_q;
  assign beat_error = rresp_q != 2'b00;

  // track reads outstanding per ID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (ar_handshake && arid_q == 2'(p)) begin
          outstanding_q[p] <= 1'b1;
        end else if (beat[p]) begin
          outstanding_q[p] <= 1'b0;
        end
      end
    end
  end

  // count stray beats
  assign stray = rvalid_q && !outstanding_q[rid_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_q <= '0;
    end else if (stray_r_clear) begin
      stray_q <= {15'd0, stray};
    end else if (stray && stray_q != 16'hFFFF) begin
      stray_q <= stray_q + 16'd1;
    end
  end

  assign stray_r = stray_q;

  // count slots lost to an overrunning request
  always_comb begin
    lost = '0;
    lost[next_owner] = slot_start && arvalid_q && !axi_arready && arid_q != next_owner;
  end

  // Count a lost slot one cycle after it, so that axi_arready, which arrives
  // late in the cycle, ends at a flop and not in the counters' adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_event <= '0;
      lost_q <= '0;
    end else begin
      lost_event <= lost;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (lost_slots_clear[p]) begin
          lost_q[p] <= {15'd0, lost_event[p]};
        end else if (lost_event[p] && lost_q[p] != 16'hFFFF) begin
          lost_q[p] <= lost_q[p] + 16'd1;
        end
      end
    end
  end

  assign lost_slots = lost_q;

  // check AR slots and IDs
  // With arready high from the load on, the handshake falls in the first cycle of
  // the slot that the load began. Its owner is judged by the table with which
  // the load was decided, since a SLOT_TABLE write may take effect at the edge
  // of the load.
`ifndef SYNTHESIS
  logic [31:0] load_table;
  logic [1:0]  load_owner;

  always_ff @(posedge clk) begin
    if (ar_load) begin
      load_table <= slot_table;
    end
  end

  assign load_owner = load_table[{slot_q, 1'b0} +: 2];

  ar_in_own_slot : assert property (
    @(posedge clk) disable iff (!rst_n)
    ar_load |=> (axi_arready |-> load_owner == arid_q)
  );
`endif

  ar_one_per_id : assert property (
    @(posedge clk) disable iff (!rst_n)
    ar_handshake |-> !outstanding_q[arid_q]
  );

endmodule
