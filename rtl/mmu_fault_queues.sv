// Fault record queues
module mmu_fault_queues
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // record write, at most one a cycle
  input  logic                 write,
  input  logic [1:0]           write_partition,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fault_record_t        write_record,
  /* verilator lint_on UNUSEDSIGNAL */
  // register file
  input  logic [3:0]           pop,
  input  logic [3:0]           irq_enable,
  output logic [3:0][6:0]      count,
  output fault_record_t [3:0]  head,
  output logic [3:0]           irq
);

  // Partition p owns entries 64p to 64p+63 of both macros. The record at the head
  // of each queue is kept in flops, which also capture the macro read data.
  localparam int RECORD_BITS = 56;

  logic [3:0][6:0]             count_q;
  logic [3:0][5:0]             head_pointer_q;
  logic [3:0]                  refresh_q;
  logic [3:0]                  irq_q;

  logic [3:0]                  popped;
  logic [3:0]                  accepted;
  logic [3:0]                  direct;
  logic [3:0]                  refresh;
  logic [5:0]                  tail;

  logic                        write_valid_q;
  logic [7:0]                  write_address_q;
  logic [RECORD_BITS-1:0]      write_data_q;
  logic                        write_clk;

  logic                        read_any;
  logic [1:0]                  read_queue;
  logic                        read_valid_q;
  logic [1:0]                  read_queue_q;
  logic [5:0]                  read_pointer_q;
  logic                        read_clk;
  logic                        sample_valid_q;
  logic [1:0]                  sample_queue_q;
  logic [5:0]                  sample_pointer_q;
  logic [3:0]                  capture;

  logic [3:0][RECORD_BITS-1:0] head_q;
  logic [3:0]                  head_clk;

  logic [31:0]                 low_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                 high_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]                 low_unused;
  logic [31:0]                 high_unused;

  // accept records and pops
  assign tail = head_pointer_q[write_partition] + count_q[write_partition][5:0];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      popped[p] = pop[p] && count_q[p] != 7'd0;
      accepted[p] = write && write_partition == 2'(p) && count_q[p] != 7'(FAULT_QUEUE_DEPTH);
      direct[p] = accepted[p] && (count_q[p] == 7'd0 || (count_q[p] == 7'd1 && popped[p]));
      refresh[p] = popped[p] && count_q[p] >= 7'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      head_pointer_q <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        count_q[p] <= count_q[p] + 7'(accepted[p]) - 7'(popped[p]);
        head_pointer_q[p] <= head_pointer_q[p] + 6'(popped[p]);
      end
    end
  end

  // register the macro write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= |accepted;
    end
  end

  mmu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= {write_partition, tail};
    write_data_q <= write_record[RECORD_BITS-1:0];
  end

  // read the new head after a pop
  // Only a counted head is read, and a record is counted one edge before the macro
  // writes it, so a read never samples the word being written. A record that
  // arrives while the queue holds at most the popped head skips the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_q <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (refresh[p]) begin
          refresh_q[p] <= 1'b1;
        end else if (read_any && read_queue == 2'(p)) begin
          refresh_q[p] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    read_any = 1'b0;
    read_queue = '0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (refresh_q[p] && count_q[p] != 7'd0) begin
        read_any = 1'b1;
        read_queue = 2'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      sample_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_any;
      sample_valid_q <= read_valid_q;
    end
  end

  mmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_any),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_queue_q <= read_queue;
    read_pointer_q <= head_pointer_q[read_queue];
  end

  always_ff @(posedge clk) begin
    sample_queue_q <= read_queue_q;
    sample_pointer_q <= read_pointer_q;
  end

  // load head flops from the write or the macro
  // A read that a later pop has overtaken no longer matches the head pointer and
  // is dropped.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      capture[p] = sample_valid_q && sample_queue_q == 2'(p) && sample_pointer_q == head_pointer_q[p] && count_q[p] != 7'd0 && !popped[p];
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_head
    mmu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (direct[p] || capture[p]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[p])
    );

    always_ff @(posedge head_clk[p]) begin
      if (direct[p]) begin
        head_q[p] <= write_record[RECORD_BITS-1:0];
      end else begin
        head_q[p] <= {high_dout[RECORD_BITS-33:0], low_dout};
      end
    end

    assign head[p] = (count_q[p] != 7'd0) ? {8'd0, head_q[p]} : '0;
  end

  // raise interrupts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        irq_q[p] <= count_q[p] != 7'd0 && irq_enable[p];
      end
    end
  end

  assign count = count_q;
  assign irq = irq_q;

  // store records in two macros
  mmu_sram_256x32 u_low (
    .clk    (clk),
    .csb0   (!write_valid_q),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address_q),
    .din0   (write_data_q[31:0]),
    .dout0  (low_unused),
    .csb1   (!read_valid_q),
    .addr1  ({read_queue_q, read_pointer_q}),
    .dout1  (low_dout)
  );

  mmu_sram_256x32 u_high (
    .clk    (clk),
    .csb0   (!write_valid_q),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address_q),
    .din0   ({8'd0, write_data_q[RECORD_BITS-1:32]}),
    .dout0  (high_unused),
    .csb1   (!read_valid_q),
    .addr1  ({read_queue_q, read_pointer_q}),
    .dout1  (high_dout)
  );

  // check the read never meets a write of the same word
  no_read_of_written_word : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_valid_q && write_valid_q && {read_queue_q, read_pointer_q} == write_address_q)
  );

endmodule
