// Main TLB macros and read capture
module mmu_tlb_ram
  import mmu_pkg::*;
(
  input  logic             clk,
  // pipe A, port 1 of every macro
  input  logic             read_a,
  input  logic [8:0]       read_a_set,
  output tlb_entry_t [3:0] data_a,
  // pipe B reads and fills, port 0
  input  logic             read_b,
  input  logic [8:0]       port_b_set,
  input  logic [3:0]       write_way,
  input  tlb_entry_t       write_entry,
  output tlb_entry_t [3:0] data_b
);

  logic [3:0][1:0][31:0] dout_a;
  logic [3:0][1:0][31:0] dout_b;

  // Way w uses macros 2w (entry bits 31:0) and 2w+1 (entry bits 63:32).
  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar h = 0; h < 2; h++) begin : g_half
      mmu_sram_512x32 u_sram (
        .clk    (clk),
        .csb0   (!(read_b || write_way[w])),
        .web0   (!write_way[w]),
        .wmask0 (4'hF),
        .addr0  (port_b_set),
        .din0   (write_entry[32*h +: 32]),
        .dout0  (dout_b[w][h]),
        .csb1   (!read_a),
        .addr1  (read_a_set),
        .dout1  (dout_a[w][h])
      );
    end
  end

  // Capture read data next to the macros, one cycle after the address.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      data_a[w] <= {dout_a[w][1], dout_a[w][0]};
      data_b[w] <= {dout_b[w][1], dout_b[w][0]};
    end
  end

endmodule
