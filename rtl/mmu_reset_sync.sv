// Reset synchronizer
module mmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage;
  logic released;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Pass the raw reset in test mode so that scan controls every reset pin.
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
