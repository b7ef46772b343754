// Read data of one macro row's two banks joined to the data from the rows south of it.
module row_merge
  import voq_pkg::*;
(
  input  logic [FLIT_BITS-1:0] south,
  input  logic [FLIT_BITS-1:0] first,
  input  logic [FLIT_BITS-1:0] second,
  input  logic [1:0] select,
  output logic [FLIT_BITS-1:0] north
);

  assign north = south | (first & {FLIT_BITS{select[0]}}) | (second & {FLIT_BITS{select[1]}});

endmodule
