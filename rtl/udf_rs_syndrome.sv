// Syndrome array of 32 Horner accumulators, two symbols per cycle
module udf_rs_syndrome (
  input  logic         clk,
  input  logic         sym_valid,
  input  logic [15:0]  sym_data,
  input  logic         sym_two,
  input  logic         sym_first,
  input  logic [7:0]   sym_k,
  input  logic         capture,
  output logic [255:0] syndromes,
  output logic [7:0]   delta,
  output logic [7:0]   delta_sq
);

  import udf_rs_pkg::*;

  logic        in_valid;
  logic [7:0]  in_high;
  logic [7:0]  in_low;
  logic        in_two;
  logic        in_first;
  logic [7:0]  in_k;

  logic [31:0][7:0] accumulator;
  logic [31:0][7:0] horner;

  logic [7:0] shift_amount;
  logic [8:0] shift_double;
  logic [7:0] word_delta;
  logic [7:0] word_delta_sq;

  // Input register, kept next to the accumulators
  always_ff @(posedge clk) begin
    in_valid <= sym_valid;
    in_high <= sym_data[15:8];
    in_low <= sym_data[7:0];
    in_two <= sym_two;
    in_first <= sym_first;
    in_k <= sym_k;
  end

  // Horner step
  logic [31:0][7:0] base;

  always_comb begin
    for (int root = 0; root < 32; root++) begin
      base[root] = in_first ? 8'h00 : accumulator[root];
      if (in_two) begin
        horner[root] = gf_mul(base[root], gf_pow(2 * root)) ^ gf_mul(in_high, gf_pow(root)) ^ in_low;
      end else begin
        horner[root] = gf_mul(base[root], gf_pow(root)) ^ in_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      accumulator <= horner;
    end
  end

  // Length alignment factor alpha^(223 - k) and its square
  assign shift_amount = 8'd223 - in_k;
  assign shift_double = {shift_amount, 1'b0} >= 9'd255 ? {shift_amount, 1'b0} - 9'd255 : {shift_amount, 1'b0};

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      word_delta <= GF_EXP[shift_amount];
      word_delta_sq <= GF_EXP[shift_double[7:0]];
    end
  end

  // Hold register for the solver
  always_ff @(posedge clk) begin
    if (capture) begin
      syndromes <= horner;
      delta <= word_delta;
      delta_sq <= word_delta_sq;
    end
  end

endmodule
