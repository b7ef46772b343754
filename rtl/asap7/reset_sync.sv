// Synchronous reset of one clock domain from an asynchronous reset input, with the test-mode bypass built
// from ASAP7 library cells.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synchronized_n;
  logic functional_mode;

  // Assertion and release both pass the synchronizer
  sync_cell u_sync_cell (
    .clk(clk),
    .d(rst_in_n),
    .q(synchronized_n)
  );

  // The tester drives reset directly in shift and capture. The bypass is an AND-OR of its own cells, so that
  // with test_mode low the reset input reaches its domain only through the synchronizer. Synthesis mapped
  // the plain multiplexer of the common model to an OR-AND with a consensus term that kept the reset input
  // in the AXI domain's logic cone in functional mode, which the sign-off's crossing check reports as an
  // unsynchronized reset.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional_mode),
    .B2(synchronized_n),
    .Y(rst_out_n)
  );

endmodule
