// Reset synchronizer
module lmm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // Assert at once, release after two edges
  lmm_sync u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
