// Error values for one readout beat (8 positions) per cycle, in step with readout.
// We use the form that needs only the final sigma and correction polynomial B:
// e = 1 / (binv * sigma_odd(x) * B_rev(X)), with x = alpha^(t + 1), X = 1 / x
// and binv the inverse of the discrepancy that last changed the length.
// The coefficients are loaded the cycle before the first beat, and evaluation,
// two products and the inverse take one cycle each.
module udf_rs_forney (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic         start,
  input  logic [127:0] sigma,
  input  logic [255:0] correction,
  input  logic [7:0]   inverse,
  input  logic         suppress,

  input  logic [15:0]  hits,
  input  logic         hits_valid,
  input  logic [3:0]   hits_block,
  input  logic         verdict_uncorr,

  output logic [63:0]  pattern
);

  import udf_rs_pkg::*;

  localparam logic [4:0] LAST_EARLY_BEAT = 5'd13;

  logic [7:0][7:0]  odd_running;
  logic [31:0][7:0] correction_running;
  logic [4:0]       beat_a;
  logic [4:0]       beat_now;
  logic             suppress_a;
  logic [7:0]       inverse_a;

  assign beat_now = start ? 5'd0 : beat_a;

  // Evaluate sigma_odd at x and B_rev at X for the beat
  logic [7:0][7:0][7:0]  odd_term;
  logic [7:0][31:0][7:0] correction_term;
  logic [7:0][7:0]       odd_value;
  logic [7:0][7:0]       correction_value;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 8; i++) begin
        odd_term[p][i] = gf_mul(odd_running[i], gf_pow((2 * i + 1) * (p + 1)));
      end
      for (int j = 0; j < 32; j++) begin
        correction_term[p][j] = gf_mul(correction_running[j], gf_pow((254 - p) * (31 - j)));
      end
      odd_value[p] = gf_sum8(odd_term[p]);
      correction_value[p] = gf_sum32(correction_term[p]);
    end
  end

  logic [7:0][7:0] odd_b;
  logic [7:0][7:0] correction_b;
  logic [4:0]      beat_b;
  logic            suppress_b;
  logic [7:0]      inverse_b;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      odd_running[i] <= load ? sigma[16 * i + 7 -: 8] : gf_mul(odd_running[i], gf_pow(8 * (2 * i + 1)));
    end
    for (int j = 0; j < 32; j++) begin
      correction_running[j] <= load ? correction[8 * j + 7 -: 8] : gf_mul(correction_running[j], gf_pow(255 * 8 - 8 * (31 - j)));
    end
    if (load) begin
      suppress_a <= suppress;
      inverse_a <= inverse;
    end
    odd_b <= odd_value;
    correction_b <= correction_value;
    beat_b <= beat_now;
    suppress_b <= suppress_a;
    inverse_b <= inverse_a;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_a <= 5'd31;
    end else if (start) begin
      beat_a <= 5'd1;
    end else if (beat_a != 5'd31) begin
      beat_a <= beat_a + 5'd1;
    end
  end

  // Product of the two values
  logic [7:0][7:0] joint;
  logic [7:0][7:0] joint_c;
  logic [4:0]      beat_c;
  logic            suppress_c;
  logic [7:0]      inverse_c;

  for (genvar p = 0; p < 8; p++) begin : g_joint
    udf_gf_mul u_mul (
      .a       (odd_b[p]),
      .b       (correction_b[p]),
      .product (joint[p])
    );
  end

  always_ff @(posedge clk) begin
    joint_c <= joint;
    beat_c <= beat_b;
    suppress_c <= suppress_b;
    inverse_c <= inverse_b;
  end

  // Scale by binv
  logic [7:0][7:0] scaled;
  logic [7:0][7:0] scaled_d;
  logic [4:0]      beat_d;
  logic            suppress_d;

  for (genvar p = 0; p < 8; p++) begin : g_scale
    udf_gf_mul u_mul (
      .a       (joint_c[p]),
      .b       (inverse_c),
      .product (scaled[p])
    );
  end

  always_ff @(posedge clk) begin
    scaled_d <= scaled;
    beat_d <= beat_c;
    suppress_d <= suppress_c;
  end

  // Root flags from the search, 16 per block. We give each slice its own
  // decoded enable, because a part-select write at a variable offset becomes
  // a shift by a negative amount in a netlist, which its simulation misread.
  logic [255:0] root_flags;

  always_ff @(posedge clk) begin
    for (int block = 0; block < 16; block++) begin
      if (hits_valid && (hits_block == 4'(block))) begin
        root_flags[16 * block +: 16] <= hits;
      end
    end
  end

  // Inverse and mask. Beats that leave after the verdict drop the changes of an
  // uncorrectable codeword, and earlier beats cannot wait for it.
  logic [7:0][7:0] value;
  logic            allowed;

  for (genvar p = 0; p < 8; p++) begin : g_value
    udf_gf_inv u_inv (
      .value   (scaled_d[p]),
      .inverse (value[p])
    );
  end

  assign allowed = !suppress_d && !((beat_d > LAST_EARLY_BEAT) && verdict_uncorr);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pattern[63 - 8 * p -: 8] = (allowed && root_flags[{beat_d, 3'(p)}]) ? value[p] : 8'h00;
    end
  end

endmodule
