// Burst parser. Takes the corrected message bytes of each codeword, 8 bytes a
// cycle, and turns them into payload fragments, lost-allocation events, one
// descriptor per codeword and one counter update per burst. Every readout beat
// leaves three cycles after it arrives: cycle 1 computes the HEC syndromes of
// both header positions a beat can close (and the byte part of the 10G-EPON
// regear), cycle 2 corrects the headers (and finishes the regear), cycle 3
// walks the burst layout or decodes the 66-bit block. Nothing leaves before its
// header is corrected, so the corrected PLI always decides where a payload ends.
module udf_parse (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic [3:0]  rd_bytes,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [24:0] rd_info,
  input  logic        rd_late,
  input  logic        vd_valid,
  input  logic [4:0]  vd_corrected,
  input  logic        vd_uncorr,

  input  logic        burst_valid,
  input  logic        burst_lost,
  input  logic        burst_mode,
  input  logic [6:0]  burst_onu,
  input  logic        burst_ploam,
  input  logic [31:0] burst_time,
  input  logic [1:0]  burst_allocs,
  input  logic [6:0]  burst_alloc0,
  input  logic [6:0]  burst_alloc1,
  input  logic [6:0]  burst_alloc2,
  input  logic [6:0]  burst_alloc3,
  input  logic [12:0] burst_size0,
  input  logic [12:0] burst_size1,
  input  logic [12:0] burst_size2,
  input  logic [12:0] burst_size3,
  input  logic        burst_dbru0,
  input  logic        burst_dbru1,
  input  logic        burst_dbru2,
  input  logic        burst_dbru3,
  output logic        burst_pop,

  output logic        frag_valid,
  output logic [63:0] frag_data,
  output logic [2:0]  frag_bytes,
  output logic        frag_sof,
  output logic        frag_eof,
  output logic        frag_lf,
  output logic        frag_err,
  output logic        frag_empty,
  output logic        frag_head,
  output logic [6:0]  frag_alloc,
  output logic [2:0]  frag_cw,

  output logic        lost_valid,
  output logic [6:0]  lost_alloc,

  output logic        hint_valid,
  output logic [6:0]  hint_alloc,

  output logic        desc_valid,
  output logic [69:0] desc_data,

  output logic        upd_req,
  output logic [6:0]  upd_onu,
  output logic [9:0]  upd_corrected,
  output logic [9:0]  upd_uncorr,
  output logic        upd_lost,
  input  logic        upd_ack,
  output logic        lost_report,

  output logic        cnt_hec
);

  localparam logic MODE_XGS = 1'b0;

  // Burst and codeword bookkeeping
  logic        burst_start;
  logic        lost_start;
  logic        lost_take;
  logic        active;

  logic        cur_mode;
  logic [6:0]  cur_onu;
  logic [6:0]  cur_alloc;
  logic [31:0] cur_time;

  logic        s1_ploam;
  logic [1:0]  s1_allocs;
  logic [27:0] s1_indexes;
  logic [51:0] s1_sizes;
  logic [3:0]  s1_dbru;

  logic [2:0]  next_seq;
  logic [2:0]  cw_seq;
  logic        cw_head;
  logic        cw_mode;
  logic        cw_burst_last;
  logic [2:0]  beat_seq;
  logic        beat_head;
  logic        beat_mode;
  logic        beat_burst_last;

  logic [9:0]  vd_index;
  logic        vd_first;
  logic        vd_last;
  logic        vd_late;

  assign burst_start = rd_valid && rd_first && rd_info[15];
  assign burst_pop   = burst_start || lost_take;

  // Descriptor fields of the burst. The decoder gives a codeword's verdict 13
  // cycles after its first beat and never takes the next codeword within 17, so
  // every verdict still finds its own burst here.
  always_ff @(posedge clk) begin
    if (burst_start) begin
      cur_mode  <= burst_mode;
      cur_onu   <= burst_onu;
      cur_alloc <= burst_alloc0;
      cur_time  <= burst_time;
    end
  end

  // Layout of the burst, one copy for each stage. A late codeword's first beat
  // can follow the previous codeword's last beat directly, so each copy is
  // loaded only when the burst's first beat enters its stage.
  always_ff @(posedge clk) begin
    if (burst_start) begin
      s1_ploam   <= burst_ploam;
      s1_allocs  <= burst_allocs;
      s1_indexes <= {burst_alloc3, burst_alloc2, burst_alloc1, burst_alloc0};
      s1_sizes   <= {burst_size3, burst_size2, burst_size1, burst_size0};
      s1_dbru    <= {burst_dbru3, burst_dbru2, burst_dbru1, burst_dbru0};
    end
  end

  // Context hints
  // Each allocation of a new burst is named to the top, one a cycle from the
  // burst's first beat on, so that its context is read before the first
  // fragment leaves. A burst that starts while hints are still going out
  // takes the register over, and the top reads any allocation that missed
  // its hint when the fragment arrives.
  logic [20:0] hint_rest;
  logic [1:0]  hint_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= 1'b0;
      hint_left  <= '0;
    end else if (burst_start) begin
      hint_valid <= 1'b1;
      hint_left  <= burst_allocs;
    end else begin
      hint_valid <= hint_left != 2'd0;
      hint_left  <= hint_left - 2'(hint_left != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      hint_alloc <= burst_alloc0;
      hint_rest  <= {burst_alloc3, burst_alloc2, burst_alloc1};
    end else begin
      hint_alloc <= hint_rest[6:0];
      hint_rest  <= {7'd0, hint_rest[20:7]};
    end
  end

  // Tags of the beat now on the readout bus
  assign beat_seq        = rd_first ? next_seq : cw_seq;
  assign beat_head       = rd_first ? rd_info[15] : cw_head;
  assign beat_mode       = rd_first ? rd_info[24] : cw_mode;
  assign beat_burst_last = rd_first ? rd_info[14] : cw_burst_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if ((rd_valid && rd_first) || lost_start) begin
      next_seq <= next_seq + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && rd_first) begin
      cw_seq        <= next_seq;
      cw_head       <= rd_info[15];
      cw_mode       <= rd_info[24];
      cw_burst_last <= rd_info[14];
      vd_index      <= rd_info[13:4];
      vd_first      <= rd_info[15];
      vd_last       <= rd_info[14];
      vd_late       <= rd_late;
    end
  end

  // Stage 1: header syndromes and regear byte shift
  logic [63:0] prev_beat;
  logic [4:0]  block_index;
  logic [5:0]  block_shift;
  logic [2:0]  first_pad;
  logic [127:0] beat_pair;
  logic [71:0] pair_shifted;

  logic        s1_valid;
  logic        s1_start;
  logic        s1_mode;
  logic        s1_head;
  logic [2:0]  s1_seq;
  logic [63:0] s1_data;
  logic        s1_block;
  logic        s1_block_first;
  logic        s1_block_last;
  logic [2:0]  s1_bit_shift;
  logic [71:0] s1_pair;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      prev_beat <= rd_data;
    end
  end

  // A 10G-EPON codeword of m blocks has k = 8m + ceil(m/8) message bytes, so m = (k - 1) >> 3, and its
  // message begins with (-m) mod 8 pad bits.
  assign first_pad = 3'd0 - 3'((rd_info[21:16] - 6'd1) >> 3);

  always_ff @(posedge clk) begin
    if (rd_valid && rd_first) begin
      block_index <= 5'd0;
      block_shift <= 6'(first_pad);
    end else if (rd_valid) begin
      block_index <= block_index + 5'd1;
      block_shift <= block_shift + 6'd1;
    end
  end

  // Block b of a codeword starts at bit pad + b of beat b and ends in beat b+1
  assign beat_pair = {prev_beat, rd_data};

  always_comb begin
    case (block_shift[5:3])
      3'd0:    pair_shifted = beat_pair[127:56];
      3'd1:    pair_shifted = beat_pair[119:48];
      3'd2:    pair_shifted = beat_pair[111:40];
      3'd3:    pair_shifted = beat_pair[103:32];
      default: pair_shifted = beat_pair[95:24];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_block <= 1'b0;
    end else begin
      s1_valid <= rd_valid;
      s1_block <= rd_valid && !rd_first && beat_mode != MODE_XGS;
    end
  end

  always_ff @(posedge clk) begin
    s1_start       <= burst_start;
    s1_mode        <= beat_mode;
    s1_head        <= beat_head;
    s1_seq         <= beat_seq;
    s1_data        <= rd_data;
    s1_block_first <= beat_head && !rd_first && block_index == 5'd0;
    s1_block_last  <= rd_last && beat_burst_last;
    s1_bit_shift   <= block_shift[2:0];
    s1_pair        <= pair_shifted;
  end

  // Stage 2: header correction and regear bit shift
  logic [63:0] hec0_out;
  logic        hec0_fail;
  logic [63:0] hec1_out;
  logic        hec1_fail;

  udf_hec u_hec0 (
    .clk      (clk),
    .hdr_in   (rd_data),
    .hdr_out  (hec0_out),
    .hdr_fail (hec0_fail)
  );

  udf_hec u_hec1 (
    .clk      (clk),
    .hdr_in   ({prev_beat[31:0], rd_data[63:32]}),
    .hdr_out  (hec1_out),
    .hdr_fail (hec1_fail)
  );

  logic        s2_valid;
  logic        s2_start;
  logic        s2_mode;
  logic        s2_head;
  logic [2:0]  s2_seq;
  logic [63:0] s2_data;
  logic        s2_block;
  logic        s2_block_first;
  logic        s2_block_last;
  logic [64:0] s2_block_bits;
  logic        s2_ploam;
  logic [1:0]  s2_allocs;
  logic [27:0] s2_indexes;
  logic [51:0] s2_sizes;
  logic [3:0]  s2_dbru;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_block <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_block <= s1_block;
    end
  end

  always_ff @(posedge clk) begin
    s2_start       <= s1_start;
    s2_mode        <= s1_mode;
    s2_head        <= s1_head;
    s2_seq         <= s1_seq;
    s2_data        <= s1_data;
    s2_block_first <= s1_block_first;
    s2_block_last  <= s1_block_last;
    s2_block_bits  <= s1_pair[7'd71 - 7'(s1_bit_shift) -: 65];
  end

  always_ff @(posedge clk) begin
    if (s1_start) begin
      s2_ploam   <= s1_ploam;
      s2_allocs  <= s1_allocs;
      s2_indexes <= s1_indexes;
      s2_sizes   <= s1_sizes;
      s2_dbru    <= s1_dbru;
    end
  end

  // Stage 3: layout walk or block decode
  logic [1:0]  walk_pay;
  logic [2:0]  walk_bytes;
  logic        walk_sof;
  logic        walk_eof;
  logic        walk_err;
  logic        walk_lf;
  logic        walk_empty;
  logic [1:0]  walk_alloc;
  logic        walk_lost;
  logic [1:0]  walk_lost_alloc;
  logic        walk_hec;

  udf_parse_walk u_walk (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (s2_valid && s2_mode == MODE_XGS),
    .beat_start       (s2_start),
    .header_even      (hec0_out),
    .header_even_fail (hec0_fail),
    .header_odd       (hec1_out),
    .header_odd_fail  (hec1_fail),
    .cur_ploam        (s2_ploam),
    .cur_allocs       (s2_allocs),
    .cur_sizes        (s2_sizes),
    .cur_dbru         (s2_dbru),
    .word_pay         (walk_pay),
    .pay_bytes        (walk_bytes),
    .out_sof          (walk_sof),
    .out_eof          (walk_eof),
    .out_err          (walk_err),
    .out_lf           (walk_lf),
    .out_empty        (walk_empty),
    .out_alloc        (walk_alloc),
    .out_lost         (walk_lost),
    .out_lost_alloc   (walk_lost_alloc),
    .out_hec          (walk_hec)
  );

  logic        decode_valid;
  logic [63:0] decode_data;
  logic [2:0]  decode_bytes;
  logic        decode_sof;
  logic        decode_eof;
  logic        decode_err;
  logic        decode_empty;
  logic [6:0]  decode_alloc;

  udf_parse_decode u_decode (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_valid (s2_block),
    .block_first (s2_block_first),
    .block_last  (s2_block_last),
    .block_bits  (s2_block_bits),
    .cur_allocs  (s2_allocs),
    .cur_sizes   (s2_sizes),
    .cur_indexes (s2_indexes),
    .out_valid   (decode_valid),
    .out_data    (decode_data),
    .out_bytes   (decode_bytes),
    .out_sof     (decode_sof),
    .out_eof     (decode_eof),
    .out_err     (decode_err),
    .out_empty   (decode_empty),
    .out_alloc   (decode_alloc)
  );

  // Fragment output
  logic        out_valid;

  assign out_valid = (s2_valid && s2_mode == MODE_XGS) ? (walk_pay != 2'b00 || walk_empty) : decode_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
    end else begin
      frag_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    frag_head <= s2_head;
    frag_cw   <= s2_seq;
    if (s2_mode == MODE_XGS) begin
      frag_data  <= walk_pay[0] ? s2_data : {s2_data[31:0], 32'd0};
      frag_bytes <= walk_bytes;
      frag_sof   <= walk_sof;
      frag_eof   <= walk_eof;
      frag_lf    <= walk_lf;
      frag_err   <= walk_err;
      frag_empty <= walk_empty;
      frag_alloc <= s2_indexes[7 * walk_alloc +: 7];
    end else begin
      frag_data  <= decode_data;
      frag_bytes <= decode_bytes;
      frag_sof   <= decode_sof;
      frag_eof   <= decode_eof;
      frag_lf    <= decode_eof;
      frag_err   <= decode_err;
      frag_empty <= decode_empty;
      frag_alloc <= decode_alloc;
    end
  end

  // Lost events and HEC count
  // A lost event leaves one cycle after the beat that caused it, so that the
  // cut fragment's last beat reaches the top first.
  logic       event_lost;
  logic [6:0] event_alloc;
  logic       lost_busy;
  logic [1:0] lost_index;
  logic [1:0] lost_count;
  logic [6:0] lost_allocs [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lost <= 1'b0;
      cnt_hec    <= 1'b0;
    end else begin
      event_lost <= s2_valid && s2_mode == MODE_XGS && walk_lost;
      cnt_hec    <= s2_valid && s2_mode == MODE_XGS && walk_hec;
    end
  end

  always_ff @(posedge clk) begin
    event_alloc <= s2_indexes[7 * walk_lost_alloc +: 7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= event_lost || lost_busy;
    end
  end

  always_ff @(posedge clk) begin
    lost_alloc <= lost_busy ? lost_allocs[lost_index] : event_alloc;
  end

  // Lost bursts
  // A lost burst is reported only when the parser is idle and the pipeline is
  // empty, so its events and descriptor follow those of the burst before it.
  // Its entry leaves the burst queue at once, into one of four set-aside
  // entries, so that the next burst's first beat finds its own entry at the
  // head even when it breaks the spacing rule and comes before the parser was
  // idle. A lost burst set aside behind such a late burst is reported after it.
  // The delineator opens no window while five lost bursts wait, so a lost
  // entry at the head always finds a free set-aside entry.
  logic        pipe_busy;
  logic        lost_ready;
  logic        head_lost;
  logic [69:0] head_record;
  logic [69:0] lost_record;
  logic [69:0] aside [4];
  logic [2:0]  aside_count;
  logic [2:0]  aside_slot;
  logic        aside_push;
  logic        aside_pop;

  assign pipe_busy   = rd_valid || s1_valid || s2_valid || event_lost || frag_valid;
  assign lost_ready  = rst_n && !active && !pipe_busy && !lost_busy && !upd_req && !vd_valid;
  assign head_lost   = rst_n && burst_valid && burst_lost && !burst_start;
  assign head_record = {burst_mode, burst_onu, burst_time, burst_allocs,
                        burst_alloc3, burst_alloc2, burst_alloc1, burst_alloc0};
  assign lost_record = (aside_count != 3'd0) ? aside[0] : head_record;
  assign lost_start  = lost_ready && (aside_count != 3'd0 || head_lost);
  assign aside_pop   = lost_start && aside_count != 3'd0;
  assign lost_take   = head_lost && (aside_count != 3'd4 || aside_pop);
  assign aside_push  = lost_take && (aside_count != 3'd0 || !lost_start);
  assign aside_slot  = aside_count - 3'(aside_pop);
  assign lost_report = lost_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aside_count <= '0;
    end else begin
      aside_count <= aside_count + 3'(aside_push) - 3'(aside_pop);
    end
  end

  // Set-aside entries, the oldest in entry 0
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (aside_push && aside_slot == 3'(index)) begin
        aside[index] <= head_record;
      end else if (aside_pop) begin
        aside[index] <= aside[index + 1];
      end
    end
    if (aside_push && aside_slot == 3'd3) begin
      aside[3] <= head_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_busy <= 1'b0;
    end else if (lost_start) begin
      lost_busy <= 1'b1;
    end else if (lost_index == lost_count) begin
      lost_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lost_start) begin
      lost_index     <= 2'd0;
      lost_count     <= lost_record[29:28];
      lost_allocs[0] <= lost_record[6:0];
      lost_allocs[1] <= lost_record[13:7];
      lost_allocs[2] <= lost_record[20:14];
      lost_allocs[3] <= lost_record[27:21];
    end else begin
      lost_index <= lost_index + 2'd1;
    end
  end

  // Descriptors and counter update
  logic [9:0] sum_corrected;
  logic [9:0] sum_uncorr;
  logic [4:0] cw_corrected;
  logic       cw_uncorr;
  logic [10:0] corrected_total;
  logic [10:0] uncorr_total;

  assign cw_corrected    = vd_late ? 5'd0 : vd_corrected;
  assign cw_uncorr       = vd_late || vd_uncorr;
  assign corrected_total = {1'b0, vd_first ? 10'd0 : sum_corrected} + {6'd0, cw_corrected};
  assign uncorr_total    = {1'b0, vd_first ? 10'd0 : sum_uncorr} + {10'd0, cw_uncorr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      desc_valid <= 1'b0;
      upd_req    <= 1'b0;
    end else begin
      desc_valid <= vd_valid || lost_start;
      if (burst_start) begin
        active <= 1'b1;
      end else if (vd_valid && vd_last) begin
        active <= 1'b0;
      end
      if ((vd_valid && vd_last) || lost_start) begin
        upd_req <= 1'b1;
      end else if (upd_ack) begin
        upd_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vd_valid) begin
      sum_corrected <= corrected_total[10] ? 10'h3FF : corrected_total[9:0];
      sum_uncorr    <= uncorr_total[10] ? 10'h3FF : uncorr_total[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lost_start) begin
      desc_data     <= {lost_record[69:62], lost_record[6:0], 10'd0, 5'd0, 1'b0, 1'b1, 1'b1, 1'b1, 4'd0,
                        lost_record[61:30]};
      upd_onu       <= lost_record[68:62];
      upd_corrected <= 10'd0;
      upd_uncorr    <= 10'd0;
      upd_lost      <= 1'b1;
    end else if (vd_valid) begin
      desc_data <= {cur_mode, cur_onu, cur_alloc, vd_index, cw_corrected, cw_uncorr, vd_first, vd_last, 1'b0, 4'd0, cur_time};
      if (vd_last) begin
        upd_onu       <= cur_onu;
        upd_corrected <= corrected_total[10] ? 10'h3FF : corrected_total[9:0];
        upd_uncorr    <= uncorr_total[10] ? 10'h3FF : uncorr_total[9:0];
        upd_lost      <= 1'b0;
      end
    end
  end

endmodule
