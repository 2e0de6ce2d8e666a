// Berlekamp-Massey solver for t = 16 that works on two codewords at once.
// Two register sets form a ring, and every cycle the set in the discrepancy stage
// (16 products) moves to the update stage (17 products) while the other moves back,
// so each codeword gets one iteration every two cycles. Iteration 0 is done at the
// load and the other 31 take 62 cycles. We scale the syndromes by alpha^(223 - k)
// on their way into the window, which places every codeword at the top of the
// full-length frame for the search.
module udf_rs_solver (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [255:0] load_syndromes,
  input  logic [7:0]   load_delta,
  input  logic [7:0]   load_delta_sq,
  input  logic [3:0]   load_id,
  input  logic [6:0]   load_age,

  input  logic         take,
  input  logic         take_upper,
  input  logic         result_from_lower,

  output logic         lower_valid,
  output logic         lower_done,
  output logic         lower_aged,
  output logic [3:0]   lower_id,
  output logic         upper_valid,
  output logic         upper_done,
  output logic         upper_aged,
  output logic [3:0]   upper_id,

  output logic [127:0] result_sigma,
  output logic [255:0] result_correction,
  output logic [7:0]   result_inverse,
  output logic [5:0]   result_length
);

  import udf_rs_pkg::*;

  localparam int LAST_ITERATION = 32;
  localparam logic [6:0] AGE_READY = 7'd64;

  // Lower set feeds the discrepancy stage, upper set the update stage
  logic [5:0]        lower_iteration;
  logic [6:0]        lower_age;
  logic [16:1][7:0]  lower_sigma;
  logic [31:0][7:0]  lower_correction;
  logic [5:0]        lower_length;
  logic [7:0]        lower_inverse;
  logic [16:0][7:0]  lower_window;
  logic [29:0][7:0]  lower_queue;
  logic [7:0]        lower_power;
  logic [7:0]        lower_delta;

  logic [5:0]        upper_iteration;
  logic [6:0]        upper_age;
  logic [16:1][7:0]  upper_sigma;
  logic [31:0][7:0]  upper_correction;
  logic [5:0]        upper_length;
  logic [7:0]        upper_inverse;
  logic [16:0][7:0]  upper_window;
  logic [29:0][7:0]  upper_queue;
  logic [7:0]        upper_power;
  logic [7:0]        upper_delta;
  logic [1:0][7:0]   upper_partial;

  // Discrepancy stage
  logic [16:1][7:0] product;
  logic [1:0][7:0]  partial;

  for (genvar i = 1; i <= 16; i++) begin : g_discrepancy
    udf_gf_mul u_mul (
      .a       (lower_sigma[i]),
      .b       (lower_window[i]),
      .product (product[i])
    );
  end

  // Half of the sum here, the rest in the update stage
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      partial[half] = gf_sum8(product[8 * half + 8 -: 8]);
    end
  end

  // Update stage
  logic [7:0]       discrepancy;
  logic [7:0]       scale;
  logic [7:0]       discrepancy_inverse;
  logic [16:1][7:0] update;
  logic             lengthen;
  logic             iterate;
  logic [7:0]       next_entry;
  logic [7:0]       next_power;

  assign discrepancy = upper_window[0] ^ upper_partial[0] ^ upper_partial[1];
  assign iterate = upper_valid && (upper_iteration < 6'(LAST_ITERATION));
  assign lengthen = (discrepancy != 8'h00) && ({1'b0, upper_length, 1'b0} <= {2'b00, upper_iteration});

  udf_gf_mul u_scale (
    .a       (discrepancy),
    .b       (upper_inverse),
    .product (scale)
  );

  udf_gf_inv u_inverse_table (
    .value   (discrepancy),
    .inverse (discrepancy_inverse)
  );

  for (genvar i = 1; i <= 16; i++) begin : g_update
    udf_gf_mul u_mul (
      .a       (scale),
      .b       (upper_correction[i - 1]),
      .product (update[i])
    );
  end

  // Syndrome alignment, outside the key-equation multipliers
  udf_gf_mul u_align (
    .a       (upper_queue[0]),
    .b       (upper_power),
    .product (next_entry)
  );

  udf_gf_mul u_power_step (
    .a       (upper_power),
    .b       (upper_delta),
    .product (next_power)
  );

  // Load with iteration 0 done, sigma = 1 + S0 x
  logic [7:0] first_syndrome;
  logic [7:0] first_inverse;
  logic [7:0] first_entry;

  assign first_syndrome = load_syndromes[7:0];

  udf_gf_inv u_first_inverse (
    .value   (first_syndrome),
    .inverse (first_inverse)
  );

  udf_gf_mul u_first_align (
    .a       (load_syndromes[15:8]),
    .b       (load_delta),
    .product (first_entry)
  );

  // Upper set takes the lower set and its partial sums
  always_ff @(posedge clk) begin
    upper_id <= lower_id;
    upper_iteration <= lower_iteration;
    upper_age <= (lower_age == AGE_READY) ? lower_age : lower_age + 7'd1;
    upper_sigma <= lower_sigma;
    upper_correction <= lower_correction;
    upper_length <= lower_length;
    upper_inverse <= lower_inverse;
    upper_window <= lower_window;
    upper_queue <= lower_queue;
    upper_power <= lower_power;
    upper_delta <= lower_delta;
    upper_partial <= partial;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= lower_valid && !(take && !take_upper);
    end
  end

  // Upper set advanced by one iteration, or held once it is done
  logic [16:1][7:0] advanced_sigma;
  logic [31:0][7:0] advanced_correction;
  logic [5:0]       advanced_length;
  logic [7:0]       advanced_inverse;

  always_comb begin
    advanced_sigma = upper_sigma;
    advanced_correction = upper_correction;
    advanced_length = upper_length;
    advanced_inverse = upper_inverse;
    if (iterate) begin
      for (int i = 1; i <= 16; i++) begin
        advanced_sigma[i] = upper_sigma[i] ^ update[i];
      end
      if (lengthen) begin
        advanced_correction = '0;
        advanced_correction[0] = 8'h01;
        for (int i = 1; i <= 16; i++) begin
          advanced_correction[i] = upper_sigma[i];
        end
        advanced_length = upper_iteration + 6'd1 - upper_length;
        advanced_inverse = discrepancy_inverse;
      end else begin
        advanced_correction = {upper_correction[30:0], 8'h00};
      end
    end
  end

  // Lower set takes a new codeword or the advanced upper set
  always_ff @(posedge clk) begin
    if (load) begin
      lower_id <= load_id;
      lower_iteration <= 6'd1;
      lower_age <= load_age;
      lower_sigma <= '0;
      lower_sigma[1] <= first_syndrome;
      lower_correction <= '0;
      lower_correction[0] <= (first_syndrome != 8'h00) ? 8'h01 : 8'h00;
      lower_correction[1] <= (first_syndrome != 8'h00) ? 8'h00 : 8'h01;
      lower_length <= (first_syndrome != 8'h00) ? 6'd1 : 6'd0;
      lower_inverse <= (first_syndrome != 8'h00) ? first_inverse : 8'h01;
      lower_window <= '0;
      lower_window[0] <= first_entry;
      lower_window[1] <= first_syndrome;
      lower_queue <= load_syndromes[255:16];
      lower_power <= load_delta_sq;
      lower_delta <= load_delta;
    end else begin
      lower_id <= upper_id;
      lower_age <= (upper_age == AGE_READY) ? upper_age : upper_age + 7'd1;
      lower_delta <= upper_delta;
      lower_sigma <= advanced_sigma;
      lower_correction <= advanced_correction;
      lower_length <= advanced_length;
      lower_inverse <= advanced_inverse;
      if (iterate) begin
        lower_iteration <= upper_iteration + 6'd1;
        lower_window <= {upper_window[15:0], next_entry};
        lower_queue <= {8'h00, upper_queue[29:1]};
        lower_power <= next_power;
      end else begin
        lower_iteration <= upper_iteration;
        lower_window <= upper_window;
        lower_queue <= upper_queue;
        lower_power <= upper_power;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
    end else begin
      lower_valid <= load || (upper_valid && !(take && take_upper));
    end
  end

  // Readiness one cycle ahead, for the registered take decision. A lower set
  // moves up unchanged, and an upper set moves down after its last iteration.
  assign lower_done = (lower_iteration == 6'(LAST_ITERATION));
  assign lower_aged = (lower_age >= AGE_READY - 7'd1);
  assign upper_done = (upper_iteration >= 6'(LAST_ITERATION - 1));
  assign upper_aged = (upper_age >= AGE_READY - 7'd1);

  // Result for a take in the next cycle, as it will stand then. A codeword
  // that will be in the upper set is in the lower set now, and one that will
  // be in the lower set is the upper set after this cycle's update.
  assign result_sigma = result_from_lower ? lower_sigma : advanced_sigma;
  assign result_correction = result_from_lower ? lower_correction : advanced_correction;
  assign result_inverse = result_from_lower ? lower_inverse : advanced_inverse;
  assign result_length = result_from_lower ? lower_length : advanced_length;

endmodule
