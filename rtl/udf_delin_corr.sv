// Delimiter correlator with a two-stage mismatch count for the 16 bit offsets
module udf_delin_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [31:0] in_time,
  input  logic        search,
  input  logic [65:0] pattern,
  input  logic [65:0] mask,
  input  logic [3:0]  threshold,
  output logic        count_busy,
  output logic        hit_valid,
  output logic [15:0] hits,
  output logic        hit_any,
  output logic [31:0] hit_time
);

  localparam int GROUPS = 6;
  localparam int GROUP_BITS = 11;

  logic [64:0] history;
  logic [80:0] window;
  logic [3:0]  partial      [16][GROUPS];
  logic [3:0]  partial_next [16][GROUPS];
  logic        partial_valid;
  logic [31:0] partial_time;
  logic [15:0] hit_next;

  // Bit history, newest bit lowest. It is reset so that a window opened soon after reset compares known bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (in_valid) begin
      history <= {history[48:0], in_data};
    end
  end

  assign window = {history, in_data};

  // XOR and group counts
  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      for (int group = 0; group < GROUPS; group++) begin
        partial_next[offset][group] = '0;
        for (int bit_index = 0; bit_index < GROUP_BITS; bit_index++) begin
          partial_next[offset][group] = partial_next[offset][group]
            + {3'b000, (window[offset + GROUP_BITS * group + bit_index] ^ pattern[GROUP_BITS * group + bit_index])
                       & mask[GROUP_BITS * group + bit_index]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
    partial_time <= in_time;
  end

  // totals against the threshold
  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      hit_next[offset] = 7'(partial[offset][0]) + 7'(partial[offset][1]) + 7'(partial[offset][2])
                       + 7'(partial[offset][3]) + 7'(partial[offset][4]) + 7'(partial[offset][5])
                       <= 7'(threshold);
    end
  end

  always_ff @(posedge clk) begin
    hits <= hit_next;
    hit_any <= hit_next != 16'd0;
    hit_time <= partial_time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      partial_valid <= search;
      hit_valid <= partial_valid;
    end
  end

  assign count_busy = partial_valid | hit_valid;

endmodule
