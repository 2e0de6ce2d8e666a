// Burst delineator of one port partition.
// We take a burst's grant records from the grant queue, read its ONU threshold and work out its codeword
// lengths and descrambler seed, then open the search window at the grant's start time. The correlator
// registers 16 per-offset hits, and a single decision cycle picks the earliest one and starts the aligner
// and codeword counter, which tag every aligned word for the descrambler and compactor until the burst ends.
module udf_delin (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] phy_data,
  input  logic        phy_valid,
  input  logic [31:0] time_now,

  input  logic        alloc_valid,
  input  logic [43:0] alloc_data,
  output logic        alloc_space,
  input  logic        frame_valid,
  input  logic [50:0] frame_count,

  input  logic [63:0] delim_xgs,
  input  logic [65:0] delim_epon,
  input  logic [15:0] window,
  input  logic        enable,

  output logic        thr_req,
  output logic [6:0]  thr_onu,
  input  logic        thr_ack,
  input  logic [3:0]  thr_value,

  output logic        cnt_burst,
  output logic        cnt_lost,

  output logic        al_valid,
  output logic [31:0] al_data,
  output logic [3:0]  al_extra,
  output logic [15:0] al_extra_mask,
  output logic        al_mode,
  output logic [15:0] al_keep_early,
  output logic [15:0] al_keep_late,
  output logic [3:0]  al_late_offset,
  output logic [4:0]  al_added,
  output logic        al_cw_start,
  output logic [7:0]  al_k,
  output logic        al_burst_first,
  output logic        al_burst_last,
  output logic [9:0]  al_index,
  output logic        seed_load,
  output logic [57:0] seed,

  input  logic        burst_pop,
  output logic        burst_valid,
  output logic        burst_lost,
  output logic        burst_mode,
  output logic [6:0]  burst_onu,
  output logic        burst_ploam,
  output logic [31:0] burst_time,
  output logic [1:0]  burst_allocs,
  output logic [6:0]  burst_alloc0,
  output logic [6:0]  burst_alloc1,
  output logic [6:0]  burst_alloc2,
  output logic [6:0]  burst_alloc3,
  output logic [12:0] burst_size0,
  output logic [12:0] burst_size1,
  output logic [12:0] burst_size2,
  output logic [12:0] burst_size3,
  output logic        burst_dbru0,
  output logic        burst_dbru1,
  output logic        burst_dbru2,
  output logic        burst_dbru3,
  input  logic        lost_report
);

  localparam logic [3:0] S_POP    = 4'd0;
  localparam logic [3:0] S_THR    = 4'd1;
  localparam logic [3:0] S_PAIRS  = 4'd2;
  localparam logic [3:0] S_SUM    = 4'd3;
  localparam logic [3:0] S_TOTAL  = 4'd4;
  localparam logic [3:0] S_FIRST  = 4'd5;
  localparam logic [3:0] S_REST   = 4'd6;
  localparam logic [3:0] S_ARMED  = 4'd7;
  localparam logic [3:0] S_SEARCH = 4'd8;
  localparam logic [3:0] S_DRAIN  = 4'd9;

  // Codeword parameters from the length still to cut: {last, take[7:0], k[7:0], blocks[4:0], words[6:0]}.
  // XGS-PON cuts bytes and EPON cuts 66-bit blocks, so take is whichever unit rem counts. The EPON k is the
  // shortened length ceil(65m/8) that the decoder sees, without the whole zero bytes of the line format.
  function automatic logic [28:0] codeword_params(input logic mode, input logic [17:0] rem);
    logic        last;
    logic [7:0]  k;
    logic [4:0]  blocks;
    logic [10:0] bits_full;
    logic [7:0]  take;
    logic [6:0]  words;
    if (mode) begin
      last = rem <= 18'd27;
      blocks = last ? rem[4:0] : 5'd27;
      bits_full = 11'd65 * 11'(blocks);
      k = 8'((bits_full + 11'd7) >> 3);
      take = 8'(blocks);
      words = '0;
    end else begin
      last = rem <= 18'd216;
      k = last ? rem[7:0] : 8'd216;
      blocks = '0;
      take = k;
      words = 7'((9'(k) + 9'd32) >> 1);
    end
    return {last, take, k, blocks, words};
  endfunction

  // Input register
  logic        in_valid;
  logic [15:0] in_data;
  logic [31:0] in_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= phy_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= phy_data;
    in_time <= time_now;
  end

  // Frame table
  logic [50:0] frame_table [4];
  logic [1:0]  frame_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_ptr <= '0;
    end else if (frame_valid) begin
      frame_ptr <= frame_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      frame_table[frame_ptr + 2'd1] <= frame_count;
    end
  end

  // Grant queue
  logic        grant_pop;
  logic        grant_valid;
  logic [45:0] grant_head;

  udf_grant_queue u_grant_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (alloc_valid),
    .push_data  ({frame_ptr, alloc_data}),
    .pop        (grant_pop),
    .head_valid (grant_valid),
    .head_data  (grant_head),
    .space      (alloc_space)
  );

  // Burst set-up registers
  logic [3:0]  state;
  logic        searching;
  logic        armed;
  logic [1:0]  slot;
  logic [1:0]  allocs;
  logic        setup_mode;
  logic [6:0]  setup_onu;
  logic        setup_ploam;
  logic [11:0] setup_start;
  logic [1:0]  setup_tag;
  logic [6:0]  setup_alloc [4];
  logic [12:0] setup_size  [4];
  logic        setup_dbru  [4];
  logic [13:0] pair_sum [2];
  logic [14:0] setup_sum;
  logic [17:0] setup_total;
  logic [3:0]  threshold;
  logic [65:0] pattern;
  logic [65:0] mask;
  logic [28:0] first_params;
  logic [17:0] first_rem;
  logic [15:0] window_length;
  logic [15:0] window_left;
  logic [31:0] lost_time;

  // Window rule and decision
  logic [11:0] start_distance;
  logic        start_reached;
  logic        opening;
  logic        search;
  logic        count_busy;
  logic        hit_valid;
  logic [15:0] hits;
  logic        hit_any;
  logic [31:0] hit_time;
  logic [15:0] hit_select;
  logic        decide;
  logic        push_lost;
  logic [31:0] push_time;
  logic        active;
  logic [2:0]  queue_count;
  logic [2:0]  lost_waiting;
  logic        lost_held;

  // Judged on time_now a cycle early, so that the window rule of the word at the input register is a flop.
  assign start_distance = time_now[16:5] - setup_start;

  always_ff @(posedge clk) begin
    start_reached <= !start_distance[11];
  end

  assign opening = armed && !active && !queue_count[2] && !lost_held && start_reached;
  assign search = in_valid && ((opening && enable && (window_length != 16'd0)) || (state == S_SEARCH));

  udf_delin_corr u_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_time    (in_time),
    .search     (search),
    .pattern    (pattern),
    .mask       (mask),
    .threshold  (threshold),
    .count_busy (count_busy),
    .hit_valid  (hit_valid),
    .hits       (hits),
    .hit_any    (hit_any),
    .hit_time   (hit_time)
  );

  // earliest delimiter end is the highest offset
  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int offset = 15; offset >= 0; offset--) begin
      hit_select[offset] = hits[offset] && !higher;
      higher = higher | hits[offset];
    end
  end

  assign decide = hit_valid && hit_any && searching;
  assign seed_load = decide;
  assign grant_pop = (state == S_POP) && grant_valid;

  always_comb begin
    push_lost = 1'b0;
    push_time = hit_time;
    if (opening && !enable) begin
      push_lost = 1'b1;
      push_time = in_time;
    end else if ((state == S_DRAIN) && !decide && !count_busy) begin
      push_lost = 1'b1;
      push_time = lost_time;
    end
  end

  // Set-up and search sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_POP;
    end else begin
      case (state)
        S_POP: begin
          if (grant_valid && (grant_head[41] || (slot == 2'd3))) begin
            state <= S_THR;
          end
        end
        S_THR: begin
          if (thr_ack) begin
            state <= S_PAIRS;
          end
        end
        S_PAIRS: begin
          state <= S_SUM;
        end
        S_SUM: begin
          state <= S_TOTAL;
        end
        S_TOTAL: begin
          state <= S_FIRST;
        end
        S_FIRST: begin
          state <= S_REST;
        end
        S_REST: begin
          state <= S_ARMED;
        end
        S_ARMED: begin
          if (opening) begin
            if (!enable) begin
              state <= S_POP;
            end else if (window_length > 16'd1) begin
              state <= S_SEARCH;
            end else begin
              state <= S_DRAIN;
            end
          end
        end
        S_SEARCH: begin
          if (decide) begin
            state <= S_POP;
          end else if (window_left == 16'd1) begin
            state <= S_DRAIN;
          end
        end
        default: begin
          if (decide || !count_busy) begin
            state <= S_POP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= (state == S_REST) || (armed && !opening);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (opening) begin
      searching <= enable;
    end else if (decide || ((state == S_DRAIN) && !count_busy)) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (grant_pop) begin
      slot <= slot + 2'd1;
    end else if (state != S_POP) begin
      slot <= '0;
    end
  end

  // the first record of a burst also clears the other slots
  always_ff @(posedge clk) begin
    if (grant_pop) begin
      if (slot == 2'd0) begin
        setup_tag <= grant_head[45:44];
        setup_mode <= grant_head[43];
        setup_ploam <= grant_head[40];
        setup_onu <= grant_head[38:32];
        setup_start <= grant_head[11:0];
        for (int index = 1; index < 4; index++) begin
          setup_alloc[index] <= '0;
          setup_size[index] <= '0;
          setup_dbru[index] <= 1'b0;
        end
      end
      setup_alloc[slot] <= grant_head[31:25];
      setup_size[slot] <= grant_head[24:12];
      setup_dbru[slot] <= grant_head[39];
      allocs <= slot;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      S_THR: begin
        if (thr_ack) begin
          threshold <= thr_value;
        end
      end
      S_PAIRS: begin
        pair_sum[0] <= 14'(setup_size[0]) + 14'(setup_size[1]);
        pair_sum[1] <= 14'(setup_size[2]) + 14'(setup_size[3]);
      end
      S_SUM: begin
        setup_sum <= 15'(pair_sum[0]) + 15'(pair_sum[1]);
      end
      S_TOTAL: begin
        if (setup_mode) begin
          setup_total <= 18'(setup_sum[14:1]);
          pattern <= delim_epon;
          mask <= '1;
        end else begin
          setup_total <= 18'd8 + (setup_ploam ? 18'd48 : 18'd0) + {1'b0, setup_sum, 2'b00};
          pattern <= {2'b00, delim_xgs};
          mask <= {2'b00, {64{1'b1}}};
        end
        seed <= {frame_table[setup_tag], 7'h7F};
        window_length <= window;
      end
      S_FIRST: begin
        first_params <= codeword_params(setup_mode, setup_total);
      end
      S_REST: begin
        first_rem <= setup_total - 18'(first_params[27:20]);
      end
      default: begin
      end
    endcase
  end

  // The lost time is the first cycle after the window. time_now runs one cycle ahead of in_time, so it
  // already holds that cycle's count when the last open cycle is at the input register.
  always_ff @(posedge clk) begin
    if (opening) begin
      window_left <= window_length - 16'd1;
      lost_time <= (window_length == 16'd0) ? in_time : time_now;
    end else if (state == S_SEARCH) begin
      window_left <= window_left - 16'd1;
      lost_time <= time_now;
    end
  end

  assign thr_req = state == S_THR;
  assign thr_onu = setup_onu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_burst <= 1'b0;
      cnt_lost <= 1'b0;
    end else begin
      cnt_burst <= decide;
      cnt_lost <= push_lost;
    end
  end

  // Burst queue
  logic [127:0] queue_entry [4];
  logic [127:0] queue_head;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic         queue_push;

  logic [127:0] push_entry;

  // The entry is staged for one cycle to keep the queue's wide write enable off the decision path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= decide || push_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (decide || push_lost) begin
      push_entry <= {push_lost, setup_mode, setup_onu, setup_ploam, push_time, allocs,
                     setup_alloc[0], setup_size[0], setup_dbru[0],
                     setup_alloc[1], setup_size[1], setup_dbru[1],
                     setup_alloc[2], setup_size[2], setup_dbru[2],
                     setup_alloc[3], setup_size[3], setup_dbru[3]};
    end
    if (queue_push) begin
      queue_entry[queue_write] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (burst_pop && burst_valid) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(burst_pop && burst_valid);
    end
  end

  assign burst_valid = queue_count != 3'd0;
  assign queue_head = queue_entry[queue_read];
  assign {burst_lost, burst_mode, burst_onu, burst_ploam, burst_time, burst_allocs,
          burst_alloc0, burst_size0, burst_dbru0, burst_alloc1, burst_size1, burst_dbru1,
          burst_alloc2, burst_size2, burst_dbru2, burst_alloc3, burst_size3, burst_dbru3} = queue_head;

  // Lost bursts not yet reported by the parser. Its four set-aside entries
  // hold every lost burst ahead of a found one only while at most four wait
  // when the window opens.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_waiting <= '0;
    end else begin
      lost_waiting <= lost_waiting + 3'(push_lost) - 3'(lost_report);
    end
  end

  assign lost_held = lost_waiting > 3'd4;

  // Word delay towards the aligner
  logic        delay_valid;
  logic [15:0] delay_data;
  logic [15:0] previous_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      delay_data <= in_data;
    end
    if (delay_valid) begin
      previous_data <= delay_data;
    end
  end

  // Aligner
  logic        first_pending;
  logic [15:0] offset_select;
  logic [3:0]  offset_value;
  logic [3:0]  hit_offset;
  logic [15:0] select_now;
  logic [3:0]  extra_now;
  logic [15:0] extra_mask;
  logic [47:0] word_pair;
  logic [31:0] aligned;
  logic        data_word;
  logic        first_word;
  logic        counting;

  always_comb begin
    hit_offset = '0;
    for (int offset = 0; offset < 16; offset++) begin
      hit_offset = hit_offset | ({4{hit_select[offset]}} & 4'(offset));
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      offset_select <= hit_select;
      offset_value <= hit_offset;
    end
  end

  assign select_now = decide ? hit_select : offset_select;
  assign extra_now = decide ? hit_offset : offset_value;
  assign word_pair = {previous_data, delay_data, 16'h0000};
  assign data_word = delay_valid && (active || decide);
  assign first_word = first_pending || decide;
  assign counting = delay_valid && active && !first_pending;

  // extra mask bit 15 - t is set for the offsets above t
  always_comb begin
    logic above;
    above = 1'b0;
    for (int position = 15; position >= 0; position--) begin
      extra_mask[15 - position] = above;
      above = above | select_now[position];
    end
  end

  // The first word also carries the data bits of the delimiter's own word, so its chunk is 16 + offset bits.
  always_comb begin
    aligned = '0;
    for (int offset = 0; offset < 16; offset++) begin
      aligned = aligned | ({32{select_now[offset]}} & word_pair[offset +: 32]);
    end
  end

  // Codeword counter
  logic        mode;
  logic [17:0] rem;
  logic [28:0] next_params;
  logic [17:0] next_rem;
  logic        cw_last;
  logic [7:0]  cw_k;
  logic [4:0]  cw_blocks;
  logic [6:0]  words_left;
  logic [9:0]  cw_index;
  logic [6:0]  block_distance;
  logic [4:0]  block_index;
  logic        sync_carry;
  logic        blocks_done;
  logic [6:0]  first_distance;

  logic        word_event;
  logic [3:0]  word_event_pos;
  logic        word_event_two;
  logic        word_event_pad;
  logic        word_cw_start;
  logic        word_last;
  logic        block_starts;
  logic        cw_done;
  logic        info_next;

  // Two cycles behind rem, which only changes at codeword starts.
  always_ff @(posedge clk) begin
    next_params <= codeword_params(mode, rem);
    next_rem <= rem - 18'(next_params[27:20]);
  end

  // The first word's tags are fixed, and the counters are loaded with the state after it when the window
  // opens, so the decision only has to load block_distance. The first chunk is 16 + offset bits long, so
  // block 1 starts 50 - offset bits into the next word.
  always_comb begin
    first_distance = '0;
    for (int offset = 0; offset < 16; offset++) begin
      first_distance = first_distance | ({7{select_now[offset]}} & 7'(50 - offset));
    end
  end

  always_comb begin
    word_event = 1'b0;
    word_event_two = 1'b0;
    word_event_pad = 1'b0;
    word_cw_start = 1'b0;
    word_last = 1'b0;
    block_starts = 1'b0;
    cw_done = 1'b0;
    word_event_pos = block_distance[3:0];
    info_next = 1'b0;
    if (first_word) begin
      word_event = mode;
      word_event_pos = 4'd0;
      word_event_pad = mode;
      word_cw_start = 1'b1;
    end else if (!mode) begin
      cw_done = words_left == 7'd1;
      word_last = cw_done && cw_last;
      info_next = cw_done && !cw_last;
      word_cw_start = info_next;
    end else if (sync_carry) begin
      word_event = 1'b1;
      word_event_pos = 4'd0;
    end else if (blocks_done) begin
      word_last = block_distance <= 7'd16;
    end else if (block_distance < 7'd16) begin
      block_starts = 1'b1;
      word_event = 1'b1;
      word_cw_start = block_index == 5'd0;
      word_event_two = (block_index >= cw_blocks) && (block_distance != 7'd15);
      word_event_pad = block_index == 5'd0;
      cw_done = block_index == cw_blocks + 5'd3;
    end
  end

  // Word layout for the compactor. A data block loses its first sync bit and a parity block both. The first
  // data block of a codeword is preceded by the message's leading pad, (-65m) mod 8 = (-m) mod 8 zero bits,
  // which are made by moving the late part on. Every codeword then starts and ends on a byte.
  logic [1:0]  word_drop;
  logic [2:0]  word_pad_bits;
  logic [15:0] word_keep_early;
  logic [15:0] word_keep_late;
  logic [3:0]  word_late_offset;
  logic [4:0]  word_added;

  always_comb begin
    word_drop = word_event_two ? 2'd2 : 2'd1;
    word_pad_bits = word_event_pad ? 3'd0 - cw_blocks[2:0] : 3'd0;
    if (word_event) begin
      word_keep_early = ~(16'hFFFF >> word_event_pos);
      word_keep_late = 16'hFFFF >> (5'(word_event_pos) + 5'(word_drop));
      word_late_offset = 4'(word_pad_bits) + 4'd2 - 4'(word_drop);
      word_added = 5'd16 + 5'(word_pad_bits) - 5'(word_drop);
    end else begin
      word_keep_early = 16'hFFFF;
      word_keep_late = 16'h0000;
      word_late_offset = 4'd0;
      word_added = 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      mode <= setup_mode;
      rem <= first_rem;
      cw_last <= first_params[28];
      cw_k <= first_params[19:12];
      cw_blocks <= first_params[11:7];
      words_left <= first_params[6:0] - 7'd1;
      cw_index <= '0;
      block_index <= 5'd1;
      sync_carry <= 1'b0;
      blocks_done <= 1'b0;
    end else if (counting) begin
      if (!mode) begin
        if (cw_done) begin
          rem <= next_rem;
          cw_last <= next_params[28];
          cw_k <= next_params[19:12];
          words_left <= next_params[6:0];
          cw_index <= cw_index + 10'd1;
        end else begin
          words_left <= words_left - 7'd1;
        end
      end else begin
        sync_carry <= block_starts && (block_index >= cw_blocks) && (block_distance == 7'd15);
        if (block_starts) begin
          if (cw_done) begin
            if (cw_last) begin
              blocks_done <= 1'b1;
            end else begin
              block_index <= '0;
              rem <= next_rem;
              cw_last <= next_params[28];
              cw_k <= next_params[19:12];
              cw_blocks <= next_params[11:7];
              cw_index <= cw_index + 10'd1;
            end
          end else begin
            block_index <= block_index + 5'd1;
          end
        end
      end
    end
  end

  // decide and counting never meet, since counting needs the burst to be active already
  always_ff @(posedge clk) begin
    if (decide) begin
      block_distance <= first_distance;
    end else if (counting && mode) begin
      block_distance <= block_starts ? block_distance + 7'd50 : block_distance - 7'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (decide) begin
        active <= 1'b1;
        first_pending <= 1'b1;
      end
      if (data_word) begin
        first_pending <= 1'b0;
        if (word_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Aligned word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
    end else begin
      al_valid <= data_word;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word) begin
      al_data <= first_word ? aligned : {delay_data, 16'h0000};
      al_extra <= first_word ? extra_now : 4'd0;
      al_extra_mask <= first_word ? extra_mask : 16'h0000;
      al_mode <= mode;
      al_keep_early <= word_keep_early;
      al_keep_late <= word_keep_late;
      al_late_offset <= word_late_offset;
      al_added <= word_added;
      al_cw_start <= word_cw_start;
      if (info_next) begin
        al_k <= next_params[19:12];
        al_burst_first <= 1'b0;
        al_burst_last <= next_params[28];
        al_index <= cw_index + 10'd1;
      end else begin
        al_k <= cw_k;
        al_burst_first <= cw_index == 10'd0;
        al_burst_last <= cw_last;
        al_index <= cw_index;
      end
    end
  end

endmodule
