// Synchronous reset of one clock domain from an asynchronous reset input.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synchronized_n;

  // Assertion and release both pass the synchronizer
  sync_cell u_sync_cell (
    .clk(clk),
    .d(rst_in_n),
    .q(synchronized_n)
  );

  // The tester drives reset directly in shift and capture
  assign rst_out_n = test_mode ? rst_in_n : synchronized_n;

endmodule
