// GF(2^8) arithmetic for the Reed-Solomon decoder, field polynomial x^8+x^4+x^3+x^2+1
package udf_rs_pkg;

  localparam logic [7:0] GF_POLY_LOW = 8'h1D;

  typedef logic [255:0][7:0] gf_table_t;

  // General product; with one operand constant it folds to an XOR network
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0][7:0] term;
    logic [7:0] shifted;
    shifted = a;
    for (int index = 0; index < 8; index++) begin
      term[index] = shifted & {8{b[index]}};
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY_LOW : 8'h00);
    end
    return ((term[0] ^ term[1]) ^ (term[2] ^ term[3])) ^ ((term[4] ^ term[5]) ^ (term[6] ^ term[7]));
  endfunction

  function automatic gf_table_t gf_exp_table();
    gf_table_t table_out;
    logic [7:0] value;
    value = 8'h01;
    for (int power = 0; power < 256; power++) begin
      table_out[power] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? GF_POLY_LOW : 8'h00);
    end
    table_out[255] = 8'h01;
    return table_out;
  endfunction

  localparam gf_table_t GF_EXP = gf_exp_table();

  function automatic gf_table_t gf_inv_table();
    gf_table_t table_out;
    table_out[0] = 8'h00;
    for (int power = 0; power < 255; power++) begin
      table_out[GF_EXP[power]] = GF_EXP[(255 - power) % 255];
    end
    return table_out;
  endfunction

  localparam gf_table_t GF_INV = gf_inv_table();

  // Balanced XOR sums of 8, 16 and 32 symbols
  function automatic logic [7:0] gf_sum8(input logic [7:0][7:0] terms);
    return ((terms[0] ^ terms[1]) ^ (terms[2] ^ terms[3])) ^ ((terms[4] ^ terms[5]) ^ (terms[6] ^ terms[7]));
  endfunction

  function automatic logic [7:0] gf_sum16(input logic [15:0][7:0] terms);
    return gf_sum8(terms[7:0]) ^ gf_sum8(terms[15:8]);
  endfunction

  function automatic logic [7:0] gf_sum32(input logic [31:0][7:0] terms);
    return gf_sum16(terms[15:0]) ^ gf_sum16(terms[31:16]);
  endfunction

  // alpha^power for any non-negative power
  function automatic logic [7:0] gf_pow(input int power);
    return GF_EXP[power % 255];
  endfunction

endpackage
