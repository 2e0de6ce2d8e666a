// Symbol packer in front of the RS decoder.
// Each aligned chunk is written into a bit accumulator at its fill level, with the dropped 10G-EPON sync bits
// left out and a codeword's leading zero pad already in place. Up to two symbols leave per cycle from the top,
// in codeword order, and a beat never holds symbols of two codewords. The codeword descriptions wait in a
// two-entry queue, so a codeword change only moves the read pointer and reloads the symbol count.
module udf_compact (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_clear,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_extra,
  input  logic [15:0] in_extra_mask,
  input  logic        in_mode,
  input  logic [15:0] in_keep_early,
  input  logic [15:0] in_keep_late,
  input  logic [3:0]  in_late_offset,
  input  logic [4:0]  in_added,
  input  logic        in_cw_start,
  input  logic [7:0]  in_k,
  input  logic        in_burst_first,
  input  logic        in_burst_last,
  input  logic [9:0]  in_index,
  output logic        sym_valid,
  output logic [15:0] sym_data,
  output logic        sym_two,
  output logic        sym_first,
  output logic        sym_last,
  output logic [24:0] sym_info
);

  localparam int ACC = 64;

  // {mode, k[7:0], burst_first, burst_last, index[9:0]}
  localparam int INFO = 21;

  logic [ACC-1:0] acc;
  logic [5:0]     fill;

  // Placement of the incoming bits. Only the first chunk of a burst has extra bits, and they belong to the
  // part before the event in XGS-PON and after it in 10G-EPON, where that chunk starts with a sync bit.
  logic [31:0]    keep_early;
  logic [31:0]    keep_late;
  logic [6:0]     new_fill;
  logic [42:0]    chunk;
  logic [ACC+1:0] placed_wide;
  logic [ACC-1:0] merged;

  assign keep_early = {in_keep_early, in_mode ? 16'h0000 : in_extra_mask};
  assign keep_late = {in_keep_late, in_mode ? in_extra_mask : 16'h0000};
  assign new_fill = in_valid ? 7'(fill) + 7'(in_added) + 7'(in_extra) : 7'(fill);

  // Both parts are put together in a small window two bits ahead of the accumulator, so that the late part
  // can move back over the dropped sync bits or forward over the pad, and the window is then shifted by the
  // fill.
  assign chunk = {43{in_valid}} & ({2'b00, in_data & keep_early, 9'd0} | ({in_data & keep_late, 11'd0} >> in_late_offset));
  assign placed_wide = {chunk, {ACC-41{1'b0}}} >> fill;
  assign merged = acc | placed_wide[ACC-1:0];

  // Whole bytes on hand, worked out without the fill adder. A chunk adds at least 14 bits.
  logic have_one;
  logic have_two;
  logic adds_15;
  logic adds_16;

  always_comb begin
    adds_15 = (in_added >= 5'd15) || (in_extra != 4'd0);
    adds_16 = (in_added >= 5'd16) || (in_extra >= 4'd2) || ((in_extra == 4'd1) && (in_added >= 5'd15));
    if (in_valid) begin
      have_one = 1'b1;
      have_two = (fill[5:1] != 5'd0) || (fill[0] && adds_15) || adds_16;
    end else begin
      have_one = fill[5:3] != 3'd0;
      have_two = fill[5:4] != 2'd0;
    end
  end

  // Codeword queue
  logic [INFO-1:0] entry_info [2];
  logic [8:0]      entry_total [2];
  logic [1:0]      queue_count;
  logic            queue_read;
  logic            queue_write;
  logic [INFO-1:0] incoming_info;
  logic [8:0]      incoming_total;
  logic            incoming;

  assign incoming_info = {in_mode, in_k, in_burst_first, in_burst_last, in_index};
  assign incoming_total = 9'(in_k) + 9'd32;
  assign incoming = in_valid && in_cw_start;

  // Head codeword. The count and its two small flags belong to the queue's read entry, or to the incoming
  // codeword while the queue is empty, which only happens at the first chunk of a burst.
  logic            head_valid;
  logic [8:0]      head_left;
  logic            head_one;
  logic            head_two;
  logic            head_fresh;

  logic            now_valid;
  logic            now_fresh;
  logic [8:0]      now_left;
  logic [INFO-1:0] now_info;
  logic [8:0]      next_total;

  assign head_valid = queue_count != 2'd0;
  assign now_valid = head_valid || incoming;
  assign now_fresh = !head_valid || head_fresh;
  assign now_left = head_valid ? head_left : incoming_total;
  assign now_info = head_valid ? entry_info[queue_read] : incoming_info;
  assign next_total = queue_count[1] ? entry_total[!queue_read] : incoming_total;

  // Emission. A fresh codeword has at least 41 symbols, so only the head can end in this beat.
  logic       emit_first;
  logic       emit_second;
  logic       ends;
  logic [1:0] used_bytes;

  always_comb begin
    emit_first = now_valid && have_one;
    emit_second = emit_first && have_two && !(head_valid && head_one);
    ends = head_valid && (head_one ? have_one : (head_two && have_two));
    used_bytes = 2'(emit_first) + 2'(emit_second);
  end

  // Bits beyond the fill must stay zero, since new bits are ORed in.
  always_ff @(posedge clk) begin
    if (!rst_n || in_clear) begin
      acc <= '0;
    end else begin
      case (used_bytes)
        2'd0: acc <= merged;
        2'd1: acc <= {merged[ACC-9:0], 8'h00};
        default: acc <= {merged[ACC-17:0], 16'h0000};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || in_clear) begin
      fill <= '0;
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      fill <= 6'(new_fill - {2'b00, used_bytes, 3'b000});
      queue_count <= queue_count + 2'(incoming) - 2'(ends);
      if (incoming) begin
        queue_write <= !queue_write;
      end
      if (ends) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (incoming) begin
      entry_info[queue_write] <= incoming_info;
      entry_total[queue_write] <= incoming_total;
    end
  end

  // The flags are worked out from the count before the subtraction, in parallel with the emit decision.
  always_ff @(posedge clk) begin
    if (ends) begin
      head_left <= next_total;
      head_one <= 1'b0;
      head_two <= 1'b0;
      head_fresh <= 1'b1;
    end else begin
      head_fresh <= now_fresh && !emit_first;
      case (used_bytes)
        2'd0: begin
          head_left <= now_left;
          head_one <= now_left == 9'd1;
          head_two <= now_left == 9'd2;
        end
        2'd1: begin
          head_left <= now_left - 9'd1;
          head_one <= now_left == 9'd2;
          head_two <= now_left == 9'd3;
        end
        default: begin
          head_left <= now_left - 9'd2;
          head_one <= now_left == 9'd3;
          head_two <= now_left == 9'd4;
        end
      endcase
    end
  end

  // Output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= emit_first;
    end
  end

  always_ff @(posedge clk) begin
    sym_data <= merged[ACC-1 -: 16];
    sym_two <= emit_second;
    sym_first <= emit_first && now_fresh;
    sym_last <= ends;
    sym_info <= {now_info, 4'b0000};
  end

endmodule
