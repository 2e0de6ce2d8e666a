// Chien search over 16 positions per cycle, first-transmitted symbols first.
// Position t of the codeword is tested at x = alpha^(t + 1), since the solver
// places every codeword at the top of the full-length frame. The coefficients
// are loaded the cycle before the search starts, roots are counted a cycle
// behind it, and the verdict follows the sixteenth block.
module udf_rs_chien (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic         start,
  input  logic [127:0] sigma,
  input  logic [5:0]   length,
  input  logic [7:0]   codeword_length,
  input  logic         late,

  output logic [15:0]  hits,
  output logic         hits_valid,
  output logic [3:0]   hits_block,

  output logic         vd_valid,
  output logic [4:0]   vd_corrected,
  output logic         vd_uncorr,
  output logic         vd_late
);

  import udf_rs_pkg::*;

  logic [16:1][7:0] running;
  logic [15:0]      zero;
  logic             search_active;
  logic [3:0]       search_block;

  logic [5:0]       length_q;
  logic [7:0]       codeword_length_q;
  logic             late_q;

  logic [15:0]      flags_q;
  logic             flags_valid;
  logic [3:0]       flags_block;

  logic [15:0][15:0][7:0] term;
  logic [15:0][7:0] value;

  // Search
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int i = 1; i <= 16; i++) begin
        term[p][i - 1] = gf_mul(running[i], gf_pow(i * (p + 1)));
      end
      value[p] = gf_sum16(term[p]) ^ 8'h01;
      zero[p] = (value[p] == 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 16; i++) begin
      running[i] <= load ? sigma[8 * i - 1 -: 8] : gf_mul(running[i], gf_pow(16 * i));
    end
    flags_q <= zero;
    flags_block <= start ? 4'd0 : search_block;
    if (load) begin
      length_q <= length;
      codeword_length_q <= codeword_length;
      late_q <= late;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_block <= 4'd0;
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= start || search_active;
      if (start) begin
        search_active <= 1'b1;
        search_block <= 4'd1;
      end else if (search_active) begin
        search_active <= (search_block != 4'd15);
        search_block <= search_block + 4'd1;
      end
    end
  end

  // Count roots inside and outside the codeword
  logic [15:0] in_range;
  logic [15:0] out_range;
  logic [4:0]  inside_count;
  logic [5:0]  root_count;
  logic        outside_seen;
  logic [5:0]  total;

  logic [15:0][7:0] position;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      position[p] = {flags_block, 4'(p)};
      in_range[p] = flags_q[p] && (position[p] < codeword_length_q);
      out_range[p] = flags_q[p] && (position[p] >= codeword_length_q) && (position[p] != 8'hFF);
    end
    inside_count = '0;
    for (int p = 0; p < 16; p++) begin
      inside_count = inside_count + 5'(in_range[p]);
    end
  end

  assign total = ((flags_block == 4'd0) ? 6'd0 : root_count) + 6'(inside_count);

  always_ff @(posedge clk) begin
    if (flags_valid) begin
      root_count <= total;
      outside_seen <= ((flags_block == 4'd0) ? 1'b0 : outside_seen) || (out_range != 16'h0000);
    end
  end

  assign hits = in_range;
  assign hits_valid = flags_valid;
  assign hits_block = flags_block;

  // Verdict
  logic uncorrectable;

  assign uncorrectable = late_q || (length_q > 6'd16) || outside_seen || (out_range != 16'h0000) || (total != length_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
      vd_late <= 1'b0;
    end else begin
      vd_valid <= flags_valid && (flags_block == 4'd15);
      vd_late <= flags_valid && (flags_block == 4'd15) && late_q;
    end
  end

  always_ff @(posedge clk) begin
    if (flags_valid && (flags_block == 4'd15)) begin
      vd_uncorr <= uncorrectable;
      vd_corrected <= uncorrectable ? 5'd0 : length_q[4:0];
    end
  end

endmodule
