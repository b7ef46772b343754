// Wrapper of the 256 x 32 single-port SRAM macro.
module sram_256x32 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Chip enable held low in shift
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce && !scan_en;
  assign macro_we = we && !scan_en;

  fakeram7_256x32 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(macro_we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

endmodule
