// XGEM header error control: corrects up to two bit errors in a 64-bit header
// and flags three or more through the parity bit. Bits 63:1 form a BCH(63,51)
// codeword over GF(2^6) with bit b at locator alpha^(b-1), and bit 0 makes the
// parity even. The first stage forms s1, s1^2, s3 + s1^3 and the parity, and
// the second tests all 63 locators and flips the bits it finds.
module udf_hec (
  input  logic        clk,
  input  logic [63:0] hdr_in,
  output logic [63:0] hdr_out,
  output logic        hdr_fail
);

  // alpha^i for i = 0 to 62, alpha a root of x^6 + x + 1, entry i in bits 6i+5:6i
  localparam logic [377:0] ALPHA_POW = 378'h21c79f7ff9fb97a95af468d9f266ddfa76fd9bb162e4489973e1c387891a75efc78f993a142858f060c183810204081;

  function automatic logic [5:0] alpha(input int unsigned power);
    alpha = ALPHA_POW[6 * (power % 63) +: 6];
  endfunction

  function automatic logic [5:0] gf_mul(input logic [5:0] a, input logic [5:0] b);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        product = product ^ (11'(a) << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (product[i]) begin
        product = product ^ (11'b1000011 << (i - 6));
      end
    end
    gf_mul = product[5:0];
  endfunction

  // Syndromes and parity
  // Squaring is linear over GF(2), so s1^2 has its own XOR tree.
  logic [5:0]  syn1_d;
  logic [5:0]  syn1_sq_d;
  logic [5:0]  syn3_d;
  logic [5:0]  syn1_q;
  logic [5:0]  syn1_sq;
  logic [5:0]  cube_sum;
  logic        parity_q;
  logic [63:0] data_q;

  always_comb begin
    syn1_d    = '0;
    syn1_sq_d = '0;
    syn3_d    = '0;
    for (int b = 1; b < 64; b++) begin
      syn1_d    = syn1_d ^ ({6{hdr_in[b]}} & alpha(b - 1));
      syn1_sq_d = syn1_sq_d ^ ({6{hdr_in[b]}} & alpha(2 * (b - 1)));
      syn3_d    = syn3_d ^ ({6{hdr_in[b]}} & alpha(3 * (b - 1)));
    end
  end

  always_ff @(posedge clk) begin
    syn1_q   <= syn1_d;
    syn1_sq  <= syn1_sq_d;
    cube_sum <= syn3_d ^ gf_mul(syn1_d, syn1_sq_d);
    parity_q <= ^hdr_in;
    data_q   <= hdr_in;
  end

  // Locator search
  // With c = s3 + s1^3, an error sits at X = alpha^(b-1) exactly where
  // s1 X^2 + s1^2 X + c = 0. For a single error c is 0 and the only root is X = s1.
  logic        syn1_zero;
  logic        single;
  logic [63:1] located;
  logic [5:0]  term;
  logic        fail_d;
  logic        parity_fix;

  always_comb begin
    syn1_zero = (syn1_q == 6'd0);
    single    = !syn1_zero && (cube_sum == 6'd0);

    for (int b = 1; b < 64; b++) begin
      term       = gf_mul(syn1_q, alpha(2 * (b - 1))) ^ gf_mul(syn1_sq, alpha(b - 1)) ^ cube_sum;
      located[b] = !syn1_zero && (term == 6'd0);
    end

    // Two BCH errors need even parity, one error may come with a bad parity bit
    if (syn1_zero) begin
      fail_d = (cube_sum != 6'd0);
    end else if (single) begin
      fail_d = 1'b0;
    end else begin
      fail_d = parity_q || (located == '0);
    end

    parity_fix = parity_q ^ single;
  end

  always_ff @(posedge clk) begin
    hdr_out  <= data_q ^ {located, parity_fix};
    hdr_fail <= fail_d;
  end

endmodule
