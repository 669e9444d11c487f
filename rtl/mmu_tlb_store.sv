// Main TLB valid and owner store
module mmu_tlb_store
  import mmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  // lookup reads, registered
  input  logic [8:0]      read_a_set,
  output logic [3:0]      read_a_valid,
  input  logic [8:0]      read_b_set,
  output logic [3:0]      read_b_valid,
  // fill preparation read, combinational
  input  logic [8:0]      read_fill_set,
  output logic [3:0]      read_fill_valid,
  // one entry write a cycle
  input  logic            write_enable,
  input  logic [8:0]      write_set,
  input  logic [3:0]      write_way,
  input  logic            write_valid,
  input  logic [1:0]      write_owner,
  // invalidation clear
  input  logic            clear_enable,
  input  logic [3:0]      clear_partition,
  input  logic            clear_page
);

  logic [SETS-1:0][3:0]      valid;

  logic [SETS-1:0] set_write;
  logic [SETS-1:0] set_clear;
  logic            valid_data;

  // decode the set
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_write[s] = write_enable && write_set == 9'(s);
      set_clear[s] = clear_enable && (!clear_page || write_set == 9'(s));
    end
  end

  // A clear and a write never meet in one cycle, because the invalidation
  // takes both lanes, so the valid data bus is 0 in a clear cycle.
  assign valid_data = write_enable && write_valid;

  // Update each entry through its own enable. The store holds no clock gate
  // of its own, because 2,048 gates of three flops each left the clock tree
  // unable to balance them against the ungated registers. A clear loads
  // the write bus, which carries valid = 0 in a clear cycle.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic       entry_enable;
      logic       entry_valid;
      logic [1:0] entry_owner;

      assign entry_enable = (set_write[s] && write_way[w])
                          || (entry_valid && set_clear[s] && clear_partition[entry_owner]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
        end else if (entry_enable) begin
          entry_valid <= valid_data;
        end
      end

      always_ff @(posedge clk) begin
        if (set_write[s] && write_way[w]) begin
          entry_owner <= write_owner;
        end
      end

      assign valid[s][w] = entry_valid;
    end
  end

  // Read the valid bits of a set. The owner bits serve the partition
  // clear only; lookups compare the owner held in the macros.
  always_ff @(posedge clk) begin
    read_a_valid <= valid[read_a_set];
    read_b_valid <= valid[read_b_set];
  end

  assign read_fill_valid = valid[read_fill_set];

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_enable && clear_enable));

endmodule
