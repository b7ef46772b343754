// One pipeline register of the inter-group ring.
module ring_stage (
  input  logic clk,
  input  logic in_valid,
  input  logic [511:0] in_data,
  output logic out_valid,
  output logic [511:0] out_data
);

  // No reset, so the ring runs through every reset of this group
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
