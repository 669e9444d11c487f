// Register port front end
module mmu_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // crossing to the register file
  output logic        request,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] access_rdata
);

  logic       request_pin;
  logic       acknowledge_sync;
  logic [1:0] settle;
  logic       idle;
  logic       start;

  // register the request at the pin
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // bring the acknowledge into reg_clk
  mmu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The synchronizer reads 0 for two edges after reset whatever the register
  // file holds, so wait for it to carry a real sample before trusting it.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign idle = settle[1] && !request && !reg_ack;
  assign start = idle && request_pin && !acknowledge_sync;

  // Register address, write and data at the pins while idle, and hold them
  // from the start of an access. In reset they hold as well, so that an
  // access caught by the register file keeps its own data.
  always_ff @(posedge reg_clk) begin
    if (idle) begin
      access_write <= reg_write;
      access_address <= reg_addr[11:2];
      access_wdata <= reg_wdata;
    end
  end

  // run the four-phase handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= start || (request && !acknowledge_sync);
      reg_ack <= (request && acknowledge_sync) || (reg_ack && request_pin);
    end
  end

  // capture read data, held by the register file while it acknowledges
  always_ff @(posedge reg_clk) begin
    if (request && acknowledge_sync) begin
      reg_rdata <= access_rdata;
    end
  end

endmodule
