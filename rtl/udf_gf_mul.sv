// General GF(2^8) multiplier
module udf_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  import udf_rs_pkg::*;

  assign product = gf_mul(a, b);

endmodule
