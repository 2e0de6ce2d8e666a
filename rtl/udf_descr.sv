// XGS-PON frame-synchronous descrambler, seeded once per burst
module udf_descr (
  input  logic        clk,
  input  logic        seed_load,
  input  logic [57:0] seed,
  input  logic        in_valid,
  input  logic        in_mode,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_extra,
  output logic [31:0] out_data
);

  logic [57:0] state;
  logic [31:0] key;
  logic [89:0] sequence_bits;

  // Key bit i after the current state is r[57-i] ^ r[38-i] for the first 39 bits, so a chunk of up to 31 bits
  // needs no feedback through the new key bits.
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      key[position] = state[26 + position] ^ state[7 + position];
    end
  end

  assign sequence_bits = {state, key};

  always_ff @(posedge clk) begin
    if (seed_load) begin
      state <= seed;
    end else if (in_valid && !in_mode) begin
      state <= sequence_bits[7'd73 - 7'(in_extra) -: 58];
    end
  end

  assign out_data = in_mode ? in_data : in_data ^ key;

endmodule
