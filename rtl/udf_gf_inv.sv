// GF(2^8) inverse table, zero maps to zero
module udf_gf_inv (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  import udf_rs_pkg::*;

  assign inverse = GF_INV[value];

endmodule
