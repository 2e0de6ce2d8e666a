// 10G-EPON block decoder. It removes the self-synchronous scrambling from the
// payload of each 65-bit block (data and control blocks alike), then decodes
// the block into frame bytes. A frame opens at a start block and closes at a
// terminate block. Any other control block, or the end of the burst, closes
// it as bad, with an empty last beat when its bytes have already left.
module udf_parse_decode (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        block_valid,
  input  logic        block_first,
  input  logic        block_last,
  input  logic [64:0] block_bits,

  input  logic [1:0]  cur_allocs,
  input  logic [51:0] cur_sizes,
  input  logic [27:0] cur_indexes,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [2:0]  out_bytes,
  output logic        out_sof,
  output logic        out_eof,
  output logic        out_err,
  output logic        out_empty,
  output logic [6:0]  out_alloc
);

  localparam logic [7:0] TYPE_START = 8'h78;

  logic [57:0]  e_history;
  logic         e_in_frame;
  logic         e_sent;
  logic [6:0]   e_frame_alloc;
  logic [1:0]   e_alloc;
  logic [11:0]  e_region;

  logic [57:0]  history;
  logic [121:0] scrambled;
  logic [63:0]  payload;
  logic [7:0]   block_type;
  logic         is_term;
  logic [2:0]   term_bytes;
  logic [1:0]   alloc_now;
  logic [11:0]  region_now;
  logic         in_frame;
  logic         sent;
  logic [6:0]   frame_alloc;
  logic [1:0]   next_alloc;


  always_comb begin
    history   = block_first ? 58'd0 : e_history;
    scrambled = {history, block_bits[63:0]};
    for (int i = 0; i < 64; i++) begin
      payload[i] = scrambled[i] ^ scrambled[i + 39] ^ scrambled[i + 58];
    end
    block_type = payload[63:56];

    is_term = 1'b1;
    case (block_type)
      8'h87:   term_bytes = 3'd0;
      8'h99:   term_bytes = 3'd1;
      8'hAA:   term_bytes = 3'd2;
      8'hB4:   term_bytes = 3'd3;
      8'hCC:   term_bytes = 3'd4;
      8'hD2:   term_bytes = 3'd5;
      8'hE1:   term_bytes = 3'd6;
      8'hFF:   term_bytes = 3'd7;
      default: begin
        term_bytes = 3'd0;
        is_term    = 1'b0;
      end
    endcase
  end

  always_comb begin
    alloc_now   = block_first ? 2'd0 : e_alloc;
    region_now  = block_first ? cur_sizes[12:1] : e_region;
    in_frame    = block_first ? 1'b0 : e_in_frame;
    sent        = e_sent;
    frame_alloc = e_frame_alloc;

    out_valid = 1'b0;
    out_data  = payload;
    out_bytes = 3'd0;
    out_sof   = 1'b0;
    out_eof   = 1'b0;
    out_err   = 1'b0;
    out_empty = 1'b0;

    if (block_valid) begin
      if (block_bits[64]) begin
        if (in_frame) begin
          out_valid = 1'b1;
          out_sof   = !sent;
          sent      = 1'b1;
          if (block_last) begin
            out_eof  = 1'b1;
            out_err  = 1'b1;
            in_frame = 1'b0;
          end
        end
      end else if (is_term) begin
        if (in_frame && term_bytes != 3'd0) begin
          out_valid = 1'b1;
          out_data  = {payload[55:0], 8'd0};
          out_bytes = term_bytes;
          out_sof   = !sent;
          out_eof   = 1'b1;
        end else if (in_frame && sent) begin
          out_valid = 1'b1;
          out_eof   = 1'b1;
          out_empty = 1'b1;
        end
        in_frame = 1'b0;
      end else begin
        // Idle, start or an unknown type ends the frame in progress as bad
        if (in_frame && sent) begin
          out_valid = 1'b1;
          out_eof   = 1'b1;
          out_err   = 1'b1;
          out_empty = 1'b1;
        end
        in_frame = block_type == TYPE_START;
        if (block_type == TYPE_START) begin
          sent        = 1'b0;
          frame_alloc = cur_indexes[7 * alloc_now +: 7];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_in_frame <= 1'b0;
    end else if (block_valid) begin
      e_in_frame <= in_frame;
    end
  end

  // Allocation boundaries in 64-bit blocks
  assign next_alloc = alloc_now + 2'd1;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      e_history     <= block_bits[57:0];
      e_sent        <= sent;
      e_frame_alloc <= frame_alloc;
      if (region_now == 12'd1 && alloc_now != cur_allocs) begin
        e_alloc  <= next_alloc;
        e_region <= cur_sizes[13 * next_alloc + 1 +: 12];
      end else begin
        e_alloc  <= alloc_now;
        e_region <= region_now - 12'd1;
      end
    end
  end

  assign out_alloc = e_frame_alloc;

endmodule
