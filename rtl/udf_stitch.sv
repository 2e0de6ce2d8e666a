// A fragment beat is registered and its source's flags looked up (S1), waits
// two stages for a context read when its frame continues from an earlier
// burst (S2, S3), and is merged with the saved residue into full 8-byte beats
// (S4). Beats go to the head ring (frag_head) or the tail ring, each a region
// of the store macro followed by a four-entry flop FIFO that the egress reads,
// or to a one-entry priority slot that the egress serves ahead of both rings.
module udf_stitch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           frag_valid,
  input  logic [63:0]    frag_data,
  input  logic [2:0]     frag_bytes,
  input  logic           frag_sof,
  input  logic           frag_eof,
  input  logic           frag_lf,
  input  logic           frag_err,
  input  logic           frag_empty,
  input  logic           frag_head,
  input  logic [6:0]     frag_alloc,
  input  logic [2:0]     frag_cw,
  input  logic           lost_valid,
  input  logic [6:0]     lost_alloc,

  input  logic [7:0]     verdict_count,
  input  logic [31:0]    verdict_table,
  input  logic           verdict_valid,
  input  logic           verdict_uncorr,

  output logic [6:0]     flag_source,
  input  logic           flag_open,
  input  logic           flag_cu,
  output logic           open_set,
  output logic           open_clear,
  output logic           cu_set,
  output logic           cu_clear,

  output logic           read_request,
  output logic [6:0]     read_source,
  output logic           read_retry,
  output logic [6:0]     retry_source,
  input  logic           read_grant,
  input  logic           retry_grant,
  input  logic [63:0]    read_data,
  input  logic [63:0]    retry_data,
  output logic           wb_valid,
  output logic [6:0]     wb_source,
  output logic [63:0]    wb_data,

  output logic [767:0]   ring_slots,
  output logic [3:0]     ring_read_ptr,
  output logic [1:0]     ring_ready,
  output logic           head_busy,
  input  logic           due_valid,
  input  logic [6:0]     due_source,
  output logic           first_waits,
  output logic [8:0]     tail_pop_count,
  input  logic [1:0]     ring_pop,
  output logic [95:0]    pri_entry,
  output logic           pri_valid,
  input  logic           pri_pop,

  output logic           ring_drop,
  output logic           lost_close
);

  // Ring entry fields
  localparam int E_BYTES   = 64;
  localparam int E_SOP     = 67;
  localparam int E_EOP     = 68;
  localparam int E_ERR     = 69;
  localparam int E_SOURCE  = 70;
  localparam int E_CW      = 77;
  localparam int E_HAS_CW  = 85;
  localparam int E_BAR_VAL = 86;
  localparam int E_BAR     = 87;
  localparam int ENTRY     = 96;

  // Ring sizes in the macro, head at 0 and tail above it
  localparam int HEAD_SIZE = 64;
  localparam int TAIL_SIZE = 192;
  localparam int MARGIN    = 12;

  function automatic logic verdict_arrived(input logic [7:0] seq, input logic [7:0] count);
    logic [7:0] age;
    age = count - 8'd1 - seq;
    return !age[7];
  endfunction

  // Every verdict read from the history is one of the last few: the one
  // before a change of codeword, a pending entry's in the cycle it arrives,
  // and a beat's at its ring write, a few cycles after S1. Beats that wait
  // longer keep their verdict in the ring (see the rings below).
  function automatic logic verdict_bad(input logic [4:0] seq, input logic [31:0] history);
    return history[seq];
  endfunction

  // Input stage (S1)

  logic        s1_valid;
  logic [63:0] s1_data;
  logic [2:0]  s1_bytes;
  logic        s1_sof;
  logic        s1_eof;
  logic        s1_lf;
  logic        s1_err;
  logic        s1_empty;
  logic        s1_head;
  logic [6:0]  s1_alloc;
  logic [2:0]  s1_cw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= frag_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_data  <= frag_data;
    s1_bytes <= frag_bytes;
    s1_sof   <= frag_sof;
    s1_eof   <= frag_eof;
    s1_lf    <= frag_lf;
    s1_err   <= frag_err;
    s1_empty <= frag_empty;
    s1_head  <= frag_head;
    s1_alloc <= frag_alloc;
    s1_cw    <= frag_cw;
  end

  // Lost events wait here until the pipeline is empty, so that a residue
  // write-back ahead of them has reached the context unit. The queue holds
  // every event of the six lost bursts that can wait for the parser and of
  // four HEC failures, even if none leaves meanwhile. Eight entries
  // overflowed in the block bench's queues run.
  localparam int LostEntries = 32;
  localparam int LostBits = $clog2(LostEntries);

  logic [6:0]             lost_queue [0:LostEntries-1];
  logic [LostEntries-1:0] lost_done;
  logic [LostEntries-1:0] lost_waiting;
  logic [LostEntries-1:0] lost_match;
  logic [LostBits:0]      lost_write_ptr;
  logic [LostBits:0]      lost_read_ptr;
  logic [LostBits:0]      lost_read_next;
  logic                   lost_full;
  logic                   lost_write;
  logic                   lost_go;
  logic                   lost_skip;
  logic                   pipe_busy;
  logic                   loss_first;

  // The oldest event and its done mark are kept in registers of their own,
  // so that the pipeline reads no wide mux of the queue.
  logic [6:0]             lost_head;
  logic                   lost_head_done;
  logic                   lost_head_match;

  assign lost_full      = (lost_write_ptr - lost_read_ptr) == (LostBits + 1)'(LostEntries);
  assign lost_write     = lost_valid && !lost_full;
  assign lost_read_next = lost_read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_write_ptr <= '0;
      lost_read_ptr  <= '0;
      lost_waiting   <= '0;
    end else begin
      for (int i = 0; i < LostEntries; i++) begin
        if (lost_write && lost_write_ptr[LostBits-1:0] == LostBits'(i)) begin
          lost_waiting[i] <= 1'b1;
        end else if (lost_go && lost_read_ptr[LostBits-1:0] == LostBits'(i)) begin
          lost_waiting[i] <= 1'b0;
        end
      end
      if (lost_write) begin
        lost_write_ptr <= lost_write_ptr + 1'b1;
      end
      if (lost_go) begin
        lost_read_ptr <= lost_read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lost_write) begin
      lost_queue[lost_write_ptr[LostBits-1:0]] <= lost_alloc;
    end
  end

  // Events of the fragment's source among those still waiting
  always_comb begin
    for (int i = 0; i < LostEntries; i++) begin
      lost_match[i] = lost_waiting[i] && !lost_done[i] && lost_queue[i] == s1_alloc;
    end
  end

  // A fragment that starts its region while a lost event of its source still
  // waits comes after that loss, since the parser sends a lost burst's events
  // ahead of the next burst's beats. The fragment then does the loss's work
  // itself (the close beat of the open frame and the flags), and the waiting
  // events are marked done.
  assign loss_first = s1_valid && s1_sof && lost_match != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_done <= '0;
    end else begin
      for (int i = 0; i < LostEntries; i++) begin
        if (lost_write && lost_write_ptr[LostBits-1:0] == LostBits'(i)) begin
          lost_done[i] <= 1'b0;
        end else if (loss_first && lost_match[i]) begin
          lost_done[i] <= 1'b1;
        end
      end
    end
  end

  // The head follows the read pointer. An event written into an empty queue,
  // or behind the only one as that one leaves, goes straight to the head.
  // lost_go needs an empty S1, so it never meets loss_first.
  assign lost_head_match = lost_write_ptr != lost_read_ptr && !lost_head_done && lost_head == s1_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_head      <= '0;
      lost_head_done <= 1'b0;
    end else if (lost_go) begin
      if (lost_write && lost_write_ptr == lost_read_next) begin
        lost_head      <= lost_alloc;
        lost_head_done <= 1'b0;
      end else begin
        lost_head      <= lost_queue[lost_read_next[LostBits-1:0]];
        lost_head_done <= lost_done[lost_read_next[LostBits-1:0]];
      end
    end else if (lost_write && lost_write_ptr == lost_read_ptr) begin
      lost_head      <= lost_alloc;
      lost_head_done <= 1'b0;
    end else if (loss_first && lost_head_match) begin
      lost_head_done <= 1'b1;
    end
  end

  assign lost_go   = !s1_valid && !pipe_busy && (lost_write_ptr != lost_read_ptr);
  assign lost_skip = lost_head_done;

  // Per-source state kept here: frame_bad holds the uncorrectable mark of
  // an open frame, and discard marks an open frame that lost beats on a full
  // ring, whose later fragments are dropped up to the end of its SDU.
  logic [127:0] frame_bad;
  logic [127:0] discard;

  logic [1:0]  data_room;
  logic        dropping;
  logic        frag_silent;
  logic        frag_passed;
  logic        frag_continuing;
  logic        frag_bad;
  logic [7:0]  frag_cw_prev;

  logic [6:0]  source;
  logic        ring_sel;
  logic        first;
  logic        continuing;
  logic        silent;
  logic        drop_beat;
  logic [7:0]  cw_ext;
  logic [2:0]  cw_diff;
  logic        bad_base;
  logic        bad_now;
  logic        frame_ends;

  // After a loss that the fragment takes over, its frame starts anew
  logic        open_now;
  logic        loss_close;

  assign source      = s1_valid ? s1_alloc : lost_head;
  assign flag_source = source;
  assign ring_sel    = !s1_head;
  assign first       = s1_sof;
  assign open_now    = flag_open && !loss_first;
  assign loss_close  = loss_first && flag_open && !discard[source];
  assign continuing  = first && open_now;
  assign silent      = first ? (discard[source] && !loss_first) : frag_silent;
  assign drop_beat   = silent || (first ? !data_room[ring_sel] : (dropping || !data_room[ring_sel]));
  assign frame_ends  = s1_eof && s1_lf;

  // The beat's codeword in the extended descriptor count, within -4..+3
  assign cw_diff = s1_cw - verdict_count[2:0];
  assign cw_ext  = cw_diff[2] ? (verdict_count + {5'b11111, cw_diff}) : (verdict_count + {5'b00000, cw_diff});

  // The codeword before a change of codeword has its verdict by now
  assign bad_base = first ? (continuing && frame_bad[source]) : frag_bad;
  assign bad_now  = bad_base || (!first && cw_ext != frag_cw_prev && verdict_bad(frag_cw_prev[4:0], verdict_table));

  // Tokens into S2
  logic        t_valid;
  logic        t_close;
  logic        t_close_local;
  logic        t_ctx;
  logic        t_loss;
  logic        t_err;

  always_comb begin
    open_set      = 1'b0;
    open_clear    = 1'b0;
    cu_set        = 1'b0;
    cu_clear      = 1'b0;
    t_valid       = 1'b0;
    t_close       = 1'b0;
    t_close_local = 1'b0;
    t_ctx         = 1'b0;
    t_loss        = 1'b0;
    t_err         = 1'b0;
    if (s1_valid && !drop_beat) begin
      t_valid = 1'b1;
      t_ctx   = continuing || loss_close;
      t_loss  = loss_close;
      t_err   = frame_ends && (s1_err || flag_cu || loss_first || bad_now);
      if (first && !open_now && !frame_ends) begin
        open_set = 1'b1;
        cu_set   = loss_first;
      end
      if (frame_ends) begin
        open_clear = 1'b1;
        cu_clear   = 1'b1;
      end
    end else if (s1_valid && s1_eof && silent) begin
      open_clear = s1_lf;
      cu_clear   = s1_lf;
    end else if (s1_valid && s1_eof) begin
      // The frame stays open until its SDU ends, so that the later fragments
      // find it marked and are dropped as well.
      open_set   = !s1_lf;
      open_clear = s1_lf;
      cu_clear   = s1_lf;
      if (frag_passed && !first) begin
        t_valid       = 1'b1;
        t_close       = 1'b1;
        t_close_local = 1'b1;
      end else if (first ? (open_now || loss_close) : frag_continuing) begin
        t_valid = 1'b1;
        t_close = 1'b1;
        t_ctx   = 1'b1;
      end
    end else if (s1_valid && loss_first) begin
      // The fragment is dropped on a full ring, so only the loss's close goes
      cu_set     = 1'b1;
      open_clear = flag_open;
      if (loss_close) begin
        t_valid = 1'b1;
        t_close = 1'b1;
        t_ctx   = 1'b1;
      end
    end else if (lost_go && !lost_skip) begin
      cu_set     = 1'b1;
      open_clear = flag_open;
      if (flag_open && !discard[source]) begin
        t_valid = 1'b1;
        t_close = 1'b1;
        t_ctx   = 1'b1;
      end
    end
  end

  assign read_request = t_valid && t_ctx;
  assign read_source  = source;

  // Pending verdicts of fragments that end an allocation's region with
  // the frame still open, one for each allocation of a burst
  logic [3:0] pend_valid;
  logic [6:0] pend_source [0:3];
  logic [7:0] pend_cw [0:3];
  logic       pend_push;

  assign pend_push = s1_valid && !drop_beat && s1_eof && !s1_lf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid  <= '0;
      frame_bad   <= '0;
      discard     <= '0;
      ring_drop   <= 1'b0;
      lost_close  <= 1'b0;
      dropping    <= 1'b0;
      frag_silent <= 1'b0;
    end else begin
      ring_drop  <= s1_valid && drop_beat && s1_eof && !silent;
      lost_close <= (lost_go && !lost_skip && flag_open && !discard[source]) || loss_close;

      for (int i = 0; i < 4; i++) begin
        if (pend_valid[i] && verdict_arrived(pend_cw[i], verdict_count)) begin
          pend_valid[i] <= 1'b0;
          if (verdict_bad(pend_cw[i][4:0], verdict_table)) begin
            frame_bad[pend_source[i]] <= 1'b1;
          end
        end
      end

      if (s1_valid) begin
        dropping    <= drop_beat && !s1_eof;
        frag_silent <= silent && !s1_eof;
        if (s1_eof) begin
          frame_bad[source] <= pend_push && bad_now;
          discard[source]   <= drop_beat && !s1_lf;
        end else if (loss_first) begin
          frame_bad[source] <= 1'b0;
          discard[source]   <= 1'b0;
        end
      end else if (lost_go && !lost_skip) begin
        frame_bad[source] <= 1'b0;
        discard[source]   <= 1'b0;
      end

      if (pend_push) begin
        for (int i = 3; i >= 0; i--) begin
          if (!pend_valid[i]) begin
            pend_valid[i] <= 1'b1;
            break;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pend_push) begin
      for (int i = 3; i >= 0; i--) begin
        if (!pend_valid[i]) begin
          pend_source[i] <= source;
          pend_cw[i]     <= cw_ext;
          break;
        end
      end
    end
  end

  // Fragment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_passed     <= 1'b0;
      frag_continuing <= 1'b0;
      frag_bad        <= 1'b0;
    end else if (s1_valid) begin
      frag_passed     <= !s1_eof && (first ? !drop_beat : frag_passed);
      frag_continuing <= first ? open_now : frag_continuing;
      frag_bad        <= bad_now;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      frag_cw_prev <= cw_ext;
    end
  end

  // Context wait stages (S2, S3)

  logic        s2_valid;
  logic        s2_close;
  logic        s2_close_local;
  logic        s2_ctx;
  logic        s2_loss;
  logic        s2_granted;
  logic        s2_err;
  logic [63:0] s2_data;
  logic [3:0]  s2_count;
  logic        s2_first;
  logic        s2_eof;
  logic        s2_empty;
  logic        s2_ends;
  logic        s2_ring;
  logic [6:0]  s2_source;
  logic [7:0]  s2_cw;
  logic        s2_fresh;
  logic [59:0] s2_fresh_word;

  logic        s3_valid;
  logic        s3_close;
  logic        s3_close_local;
  logic        s3_ctx;
  logic        s3_loss;
  logic        s3_retried;
  logic        s3_err;
  logic [63:0] s3_data;
  logic [3:0]  s3_count;
  logic        s3_first;
  logic        s3_eof;
  logic        s3_empty;
  logic        s3_ends;
  logic        s3_ring;
  logic [6:0]  s3_source;
  logic [7:0]  s3_cw;
  logic [63:0] s3_context;
  logic        s3_fresh;

  logic        s4_valid;
  logic        s4_close;
  logic        s4_close_local;
  logic        s4_ctx;
  logic        s4_loss;
  logic        s4_err;
  logic [63:0] s4_data;
  logic [3:0]  s4_count;
  logic        s4_eof;
  logic        s4_ends;
  logic        s4_ring;
  logic [6:0]  s4_source;
  logic [7:0]  s4_cw;
  logic [63:0] s4_context;
  logic        s4_follow;
  logic        s4_local;
  logic        s4_alone;

  logic [63:0] byte_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_mask[63-8*i -: 8] = (!(s1_eof && s1_empty) && (s1_bytes == 3'd0 || 3'(i) < s1_bytes)) ? 8'hFF : 8'h00;
    end
  end

  // Second try for a context read that lost to the other port of the pair
  assign read_retry   = s2_valid && s2_ctx && !s2_granted;
  assign retry_source = s2_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= t_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  assign pipe_busy = s2_valid || s3_valid || s4_valid;

  // Write-backs that a context read can miss. The context unit serves a
  // write-back to reads from the second cycle after wb_valid, so a read in
  // S1 misses the write-backs of the beats then in S2 to S4 and of the beat
  // that has just left S4. Each stage takes a matching write-back in its
  // own cycle, a newer one wins, and the write-back of the beat right ahead
  // in S4 is still in the merge registers (s4_follow).
  logic wb_hit1;
  logic wb_hit2;
  logic wb_hit3;
  logic wb_from_s4;

  assign wb_hit1    = wb_valid && wb_source == source;
  assign wb_hit2    = wb_valid && wb_source == s2_source;
  assign wb_hit3    = wb_valid && wb_source == s3_source;
  assign wb_from_s4 = s4_valid && !s4_close && s4_eof && !s4_ends;

  always_ff @(posedge clk) begin
    s2_close       <= t_close;
    s2_close_local <= t_close_local;
    s2_ctx         <= t_ctx;
    s2_loss        <= t_loss;
    s2_granted     <= read_grant && read_request;
    s2_err         <= t_err;
    s2_data        <= s1_data & byte_mask;
    s2_count       <= (s1_eof && s1_empty) ? 4'd0 : (s1_bytes == 3'd0) ? 4'd8 : {1'b0, s1_bytes};
    s2_first       <= first;
    s2_eof         <= s1_eof;
    s2_empty       <= s1_eof && s1_empty;
    s2_ends        <= frame_ends;
    s2_ring        <= (t_close && lost_go) ? 1'b1 : ring_sel;
    s2_source      <= source;
    s2_cw          <= cw_ext;
    s2_fresh       <= wb_hit1;
    s2_fresh_word  <= wb_data[59:0];

    s3_close       <= s2_close;
    s3_close_local <= s2_close_local;
    s3_ctx         <= s2_ctx;
    s3_loss        <= s2_loss;
    s3_retried     <= read_retry && retry_grant;
    s3_err         <= s2_err;
    s3_data        <= s2_data;
    s3_count       <= s2_count;
    s3_first       <= s2_first;
    s3_eof         <= s2_eof;
    s3_empty       <= s2_empty;
    s3_ends        <= s2_ends;
    s3_ring        <= s2_ring;
    s3_source      <= s2_source;
    s3_cw          <= s2_cw;
    s3_fresh       <= s2_fresh || wb_hit2;
    if (wb_hit2) begin
      s3_context <= wb_data;
    end else if (s2_fresh) begin
      s3_context <= {4'd0, s2_fresh_word};
    end else if (s2_granted) begin
      s3_context <= read_data;
    end

    s4_close       <= s3_close;
    s4_close_local <= s3_close_local;
    s4_ctx         <= s3_ctx;
    s4_loss        <= s3_loss;
    s4_err         <= s3_err;
    s4_data        <= s3_data;
    s4_count       <= s3_count;
    s4_eof         <= s3_eof;
    s4_ends        <= s3_ends;
    s4_ring        <= s3_ring;
    s4_source      <= s3_source;
    s4_cw          <= s3_cw;
    s4_context     <= wb_hit3 ? wb_data : (s3_retried && !s3_fresh) ? retry_data : s3_context;
    s4_follow      <= wb_from_s4 && s4_source == s3_source;
    s4_local       <= !s3_first || (wb_from_s4 && s4_source == s3_source && s3_ctx && !s3_loss);
    s4_alone       <= s3_valid && !s3_close && !s3_eof && !(s2_valid && !s2_close && !s2_first);
  end

  // Merge stage (S4)

  // Residue of the fragment in progress, left-aligned
  logic [63:0]  residue;
  logic [2:0]   residue_count;
  logic         sop_pending;
  logic         held;

  logic [63:0]  use_residue;
  logic [2:0]   use_count;
  logic         use_sop;
  logic [3:0]   total;
  logic [127:0] combined;
  logic [127:0] shifted;

  logic              out0_valid;
  logic [ENTRY-1:0]  out0;
  logic              out1_valid;
  logic [ENTRY-1:0]  out1;
  logic [63:0]       next_residue;
  logic [2:0]        next_count;
  logic              next_sop;
  logic              absorb;
  logic              absorbed;
  logic              merge_ctx;
  logic              context_sop;
  logic              next_held;
  logic              release_held;
  logic              prepend;
  logic [ENTRY-1:0]  prepend_entry;

  // An empty last beat right behind a beat that completes the frame's bytes
  // turns that beat into the EOP, since eg_bytes has no code for zero bytes.
  assign absorb = s4_valid && !s4_close && !s4_ends && total == 4'd8
               && s3_valid && !s3_close && s3_empty && s3_ends && !s3_first;

  // A fragment that took over a loss read the context only for the close
  assign merge_ctx   = s4_ctx && !s4_loss;
  assign context_sop = s4_follow ? sop_pending : s4_context[59];
  assign use_residue = s4_local ? (residue & {64{!held}}) : (merge_ctx ? {s4_context[55:0], 8'h00} : 64'd0);
  assign use_count   = s4_local ? residue_count : (merge_ctx ? s4_context[58:56] : 3'd0);
  assign use_sop     = s4_local ? (sop_pending && !held) : (merge_ctx ? s4_context[59] : 1'b1);

  assign total    = {1'b0, use_count} + s4_count;
  assign shifted  = {s4_data, 64'd0} >> {use_count, 3'b000};
  assign combined = {use_residue, 64'd0} | shifted;

  function automatic logic [ENTRY-1:0] make_entry(
    input logic [63:0] data,
    input logic [2:0]  bytes,
    input logic        sop,
    input logic        eop,
    input logic        err,
    input logic [6:0]  src,
    input logic [7:0]  cw,
    input logic        has_cw
  );
    logic [ENTRY-1:0] e;
    e               = '0;
    e[63:0]         = data;
    e[E_BYTES +: 3] = bytes;
    e[E_SOP]        = sop;
    e[E_EOP]        = eop;
    e[E_ERR]        = err;
    e[E_SOURCE +: 7] = src;
    e[E_CW +: 8]    = cw;
    e[E_HAS_CW]     = has_cw;
    return e;
  endfunction

  always_comb begin
    out0_valid   = 1'b0;
    out1_valid   = 1'b0;
    out0         = '0;
    out1         = '0;
    next_residue = residue;
    next_count   = residue_count;
    next_sop     = sop_pending;
    next_held    = held && !release_held;
    if (s4_valid && s4_close) begin
      // Close beat for a frame that has delivered bytes, one zero byte. A lost
      // event's close can fall between two codewords of another source's
      // fragment, so only a local close resets the merge state.
      if (s4_close_local ? (!sop_pending || held) : !context_sop) begin
        out0_valid = 1'b1;
        out0       = make_entry(64'd0, 3'd1, 1'b0, 1'b1, 1'b1, s4_source, s4_cw, 1'b0);
      end
      if (s4_close_local) begin
        next_sop = 1'b1;
      end
    end else if (s4_valid && s4_ends && absorbed) begin
      next_count = 3'd0;
      next_sop   = 1'b1;
    end else if (s4_valid && s4_ends && total == 4'd0) begin
      // An empty last beat after a fragment's end can only close the frame
      // with a zero byte. Within a fragment the held beat takes the EOP.
      if (!use_sop && !held) begin
        out0_valid = 1'b1;
        out0       = make_entry(64'd0, 3'd1, 1'b0, 1'b1, 1'b1, s4_source, s4_cw, 1'b1);
      end
      next_count = 3'd0;
      next_sop   = 1'b1;
    end else if (s4_valid && s4_ends) begin
      out0_valid = 1'b1;
      if (total > 4'd8) begin
        out0       = make_entry(combined[127:64], 3'd0, use_sop, 1'b0, 1'b0, s4_source, s4_cw, 1'b1);
        out1_valid = 1'b1;
        out1       = make_entry(combined[63:0], total[2:0], 1'b0, 1'b1, s4_err, s4_source, s4_cw, 1'b1);
      end else begin
        out0 = make_entry(combined[127:64], total[2:0], use_sop, 1'b1, s4_err, s4_source, s4_cw, 1'b1);
      end
      next_count = 3'd0;
      next_sop   = 1'b1;
    end else if (absorb) begin
      out0_valid = 1'b1;
      out0       = make_entry(combined[127:64], 3'd0, use_sop, 1'b1, s3_err, s4_source, s3_cw, 1'b1);
      next_count = 3'd0;
      next_sop   = 1'b1;
    end else if (s4_valid && total == 4'd8 && s4_alone) begin
      // A full beat that ends the bytes so far and has no beat of its
      // fragment behind it may still be the frame's last, so it waits for
      // the next beat to learn whether that is an empty EOP.
      next_residue = combined[127:64];
      next_count   = 3'd0;
      next_sop     = use_sop;
      next_held    = 1'b1;
    end else if (s4_valid && total >= 4'd8) begin
      out0_valid   = 1'b1;
      out0         = make_entry(combined[127:64], 3'd0, use_sop, 1'b0, 1'b0, s4_source, s4_cw, 1'b1);
      next_residue = combined[63:0];
      next_count   = total[2:0];
      next_sop     = 1'b0;
    end else if (s4_valid) begin
      next_residue = combined[127:64];
      next_count   = total[2:0];
      next_sop     = use_sop;
    end

    // The held beat, or the close beat of a lost frame, goes ahead of the
    // beat merged in this cycle
    if (prepend) begin
      out1_valid = out0_valid;
      out1       = out0;
      out0_valid = 1'b1;
      out0       = prepend_entry;
    end
  end

  // The next beat of its fragment, or a close of the fragment dropped on a
  // full ring, releases the held beat, as the EOP when that beat is empty
  assign release_held = held && s4_valid && (!s4_close || s4_close_local);
  assign prepend      = release_held || (s4_valid && s4_loss && !context_sop);

  always_comb begin
    if (held) begin
      prepend_entry = make_entry(residue, 3'd0, sop_pending, !s4_close && s4_ends && s4_count == 4'd0,
                                 !s4_close && s4_ends && s4_count == 4'd0 && s4_err, s4_source, s4_cw, 1'b1);
    end else begin
      prepend_entry = make_entry(64'd0, 3'd1, 1'b0, 1'b1, 1'b1, s4_source, s4_cw, 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_count <= '0;
      sop_pending   <= 1'b1;
      absorbed      <= 1'b0;
      held          <= 1'b0;
    end else begin
      absorbed      <= absorb;
      held          <= next_held;
      residue_count <= next_count;
      sop_pending   <= next_sop;
    end
  end

  always_ff @(posedge clk) begin
    residue <= next_residue;
  end

  // Residue write-back when an allocation's region ends inside a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s4_valid && !s4_close && s4_eof && !s4_ends;
    end
  end

  always_ff @(posedge clk) begin
    wb_source <= s4_source;
    wb_data   <= {4'd0, next_sop, next_count, next_residue[63:8]};
  end

  // Spill queue

  // A frame end can give two beats in one cycle, and the ring takes one a
  // cycle. In one burst, four continued frames with residues of 5 to 7
  // bytes can end in four such cycles with a single header beat among them,
  // so up to three beats wait here, oldest first.
  localparam int SPILL = 3;

  logic [1:0]                 spill_count;
  logic [SPILL-1:0][ENTRY:0]  spill;
  logic [SPILL+1:0][ENTRY:0]  pending;
  logic [2:0]                 pending_count;
  logic                       write_valid;
  logic [ENTRY:0]             write_item;
  logic [6:0]                 write_source;

  always_comb begin
    pending = '0;
    for (int i = 0; i < SPILL; i++) begin
      pending[i] = spill[i];
    end
    pending[3'(spill_count)]        = {s4_ring, out0};
    pending[3'(spill_count) + 3'd1] = {s4_ring, out1};
    pending_count = 3'(spill_count) + 3'(out0_valid) + 3'(out1_valid);
  end

  assign write_valid = pending_count != 3'd0;
  assign write_item  = pending[0];

  // Every beat merged in S4 carries s4_source, so the source of the beat
  // written is known from registers, ahead of the merge. The table lookups
  // take it from here to stay off the merge's path.
  assign write_source = (spill_count != 2'd0) ? spill[0][E_SOURCE +: 7] : s4_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_count <= '0;
    end else begin
      spill_count <= write_valid ? 2'(pending_count - 3'd1) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SPILL; i++) begin
      spill[i] <= pending[i + 1];
    end
  end

  // Head and tail rings

  logic [1:0][3:0][ENTRY-1:0] fifo;
  logic [2:0]       fifo_write [0:1];
  logic [2:0]       fifo_read [0:1];
  logic [2:0]       fifo_free [0:1];
  logic [7:0]       mem_count [0:1];
  logic [7:0]       mem_write_addr [0:1];
  logic [7:0]       mem_read_addr [0:1];
  logic [1:0]       inflight;
  logic [2:0]       fifo_used [0:1];
  logic [8:0]       occupancy [0:1];
  logic [1:0]       bypass_ok;
  logic [1:0]       mem_full;
  logic [1:0]       fill_ok;
  logic [8:0]       tail_write_count;
  logic             write_pri;
  logic             tail_has_source;
  logic [8:0]       tail_source_end;
  logic             head_has_source;
  logic             head_has_due;
  logic             tail_has_due;
  logic [8:0]       head_source_end;
  logic [8:0]       head_write_count;
  logic [8:0]       head_pop_count;
  logic             ring_write;
  logic [7:0]       head_cw;
  logic             pri_waits;
  logic             pri_bad;
  logic             pri_clk;
  logic [ENTRY-1:0] pri_load;
  logic [ENTRY-1:0] pri_store;

  logic             write_ring;
  logic [ENTRY-1:0] write_entry;
  logic             write_verdict;
  logic             write_current;
  logic             write_waits;
  logic             write_bypass;
  logic             write_mem;
  logic             read_mem;
  logic             read_ring;

  logic             store_ce;
  logic             store_we;
  logic [7:0]       store_addr;
  logic [127:0]     store_wd;
  logic [127:0]     store_rd;

  // Verdicts of waiting entries
  localparam int E_RUN = 96;

  logic [1:0]       run_open;
  logic [1:0]       run_in_mem;
  logic [1:0]       run_out;
  logic [7:0]       run_addr [0:1];
  logic [1:0]       fill_open;
  logic [63:0]      late_head;
  logic [191:0]     late_tail;
  logic [6:0]       head_late_count;
  logic [7:0]       tail_late_count;
  logic [1:0]       late_push;
  logic [1:0]       late_pop;
  logic [1:0]       late_popped;
  logic [1:0]       late_oldest;
  logic [1:0]       run_waits;
  logic [1:0]       run_bad;
  logic [1:0][3:0]  slot_load;
  logic [1:0][3:0]  slot_waits;
  logic [1:0][3:0]  slot_bad;
  logic             fill_word_waits;
  logic [1:0]       fill_run_waits;
  logic [1:0]       fill_run_bad;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fifo_used[r] = fifo_write[r] - fifo_free[r];
      occupancy[r] = {1'b0, mem_count[r]} + 9'(inflight[r]) + 9'(fifo_used[r]);
      bypass_ok[r] = (mem_count[r] == 8'd0) && !inflight[r] && (fifo_used[r] != 3'd4);
      mem_full[r]  = (mem_count[r] == 8'((r == 1) ? TAIL_SIZE : HEAD_SIZE));
      fill_ok[r]   = (mem_count[r] != 8'd0) && ((fifo_used[r] + 3'(inflight[r])) < 3'd4);
    end
    data_room[0] = occupancy[0] + 9'(MARGIN) <= 9'(HEAD_SIZE + 4);
    data_room[1] = occupancy[1] + 9'(MARGIN) <= 9'(TAIL_SIZE + 4);
  end

  // The head beat of a source with older tail beats carries a barrier, the
  // tail write count just after that source's last tail beat, and leaves only
  // after the tail has been read past it. An EOP beat takes its codeword's verdict into E_ERR here if it has
  // arrived, in this cycle at the latest. Otherwise its codeword is the
  // port's next verdict, and the entry waits (E_HAS_CW).
  always_comb begin
    write_ring  = write_item[ENTRY];
    write_entry = write_item[ENTRY-1:0];
    if (!write_ring) begin
      write_entry[E_BAR_VAL]  = tail_has_source;
      write_entry[E_BAR +: 9] = tail_source_end;
    end
    write_verdict = write_item[E_EOP] && write_item[E_HAS_CW];
    write_current = write_item[E_CW +: 8] == verdict_count;
    write_waits   = write_verdict && write_current && !verdict_valid;
    write_entry[E_ERR] = write_item[E_ERR]
                      || (write_verdict && (write_current ? verdict_valid && verdict_uncorr
                                                          : verdict_bad(write_item[E_CW +: 5], verdict_table)));
    write_entry[E_HAS_CW] = write_waits;
    write_pri    = write_valid && !write_ring && !pri_valid && head_busy && write_item[E_CW +: 8] != head_cw
                && !head_has_source && !tail_has_source;
    write_bypass = write_valid && !write_pri && bypass_ok[write_ring];
    write_mem    = write_valid && !write_pri && !bypass_ok[write_ring] && !mem_full[write_ring];
    read_mem     = !write_mem && (fill_ok[0] || fill_ok[1]);
    read_ring    = !fill_ok[0];
  end

  always_comb begin
    store_ce   = write_mem || read_mem;
    store_we   = write_mem;
    store_addr = write_mem ? mem_write_addr[write_ring] : mem_read_addr[read_ring];
    store_wd   = {31'd0, write_waits && !run_open[write_ring], write_entry};
  end

  udf_sram_store u_store (
    .clk     (clk),
    .ce_in   (store_ce),
    .we_in   (store_we),
    .addr_in (store_addr),
    .wd_in   (store_wd),
    .rd_out  (store_rd)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        fifo_write[r] <= '0;
        fifo_read[r]  <= '0;
        fifo_free[r]  <= '0;
        mem_count[r]  <= '0;
      end
      mem_write_addr[0] <= 8'd0;
      mem_read_addr[0]  <= 8'd0;
      mem_write_addr[1] <= 8'(HEAD_SIZE);
      mem_read_addr[1]  <= 8'(HEAD_SIZE);
      inflight          <= '0;
      tail_write_count  <= '0;
      tail_pop_count    <= '0;
      head_write_count  <= '0;
      head_pop_count    <= '0;
    end else begin
      inflight <= '0;
      for (int r = 0; r < 2; r++) begin
        if ((write_bypass && write_ring == 1'(r)) || inflight[r]) begin
          fifo_write[r] <= fifo_write[r] + 3'd1;
        end
        if (ring_pop[r]) begin
          fifo_read[r] <= fifo_read[r] + 3'd1;
        end
        fifo_free[r] <= fifo_read[r];
        mem_count[r] <= mem_count[r] + 8'(write_mem && write_ring == 1'(r)) - 8'(read_mem && read_ring == 1'(r));
      end

      if (write_mem) begin
        if (write_ring) begin
          mem_write_addr[1] <= (mem_write_addr[1] == 8'd255) ? 8'(HEAD_SIZE) : mem_write_addr[1] + 8'd1;
        end else begin
          mem_write_addr[0] <= (mem_write_addr[0] == 8'(HEAD_SIZE - 1)) ? 8'd0 : mem_write_addr[0] + 8'd1;
        end
      end

      if (read_mem) begin
        inflight[read_ring] <= 1'b1;
        if (read_ring) begin
          mem_read_addr[1] <= (mem_read_addr[1] == 8'd255) ? 8'(HEAD_SIZE) : mem_read_addr[1] + 8'd1;
        end else begin
          mem_read_addr[0] <= (mem_read_addr[0] == 8'(HEAD_SIZE - 1)) ? 8'd0 : mem_read_addr[0] + 8'd1;
        end
      end

      // Counts for the recent-source lists. A close beat that finds its
      // ring full is lost, and it must not count as written.
      if (ring_pop[0]) begin
        head_pop_count <= head_pop_count + 9'd1;
      end
      if (ring_pop[1]) begin
        tail_pop_count <= tail_pop_count + 9'd1;
      end
      if (ring_write && !write_ring) begin
        head_write_count <= head_write_count + 9'd1;
      end
      if (ring_write && write_ring) begin
        tail_write_count <= tail_write_count + 9'd1;
      end
    end
  end

  // Recent sources of each ring
  //
  // Whether the written beat's source still has beats in a ring, and for the
  // tail ring the write count after its last one, which is the head beat's
  // barrier. A source pushed out of a list counts as present until the ring
  // has been read past the entry last pushed out.
  assign ring_write = write_bypass || write_mem;

  udf_recent u_head_recent (
    .clk             (clk),
    .rst_n           (rst_n),
    .write           (ring_write && !write_ring),
    .source          (write_source),
    .write_count     (head_write_count),
    .pop_count       (head_pop_count),
    .present         (head_has_source),
    .last_end        (head_source_end),
    .probe_source    (due_source),
    .probe_present   (head_has_due)
  );

  udf_recent u_tail_recent (
    .clk             (clk),
    .rst_n           (rst_n),
    .write           (ring_write && write_ring),
    .source          (write_source),
    .write_count     (tail_write_count),
    .pop_count       (tail_pop_count),
    .present         (tail_has_source),
    .last_end        (tail_source_end),
    .probe_source    (due_source),
    .probe_present   (tail_has_due)
  );

  // Priority slot
  //
  // A head-ring beat whose source has no beat in either ring goes into the
  // slot when the slot is free and the head ring holds beats, and the egress
  // serves the slot ahead of both rings. So a burst's first beat waits for
  // other ports, not behind the head beats of its port's earlier bursts.
  // Order within a source holds: every later beat of the source is written
  // after the slot's, and while the slot waits for its verdict the egress
  // serves nothing else of the port.
  //
  // A beat of the codeword last written into the head ring stays out of the
  // slot, since it would pass that codeword's first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_cw <= '0;
    end else if (ring_write && !write_ring) begin
      head_cw <= write_item[E_CW +: 8];
    end
  end

  // First beats in the head ring
  //
  // A codeword's first beat written into the head ring, unless an earlier
  // beat of it took the slot, carries the latency bound. The egress serves
  // the port ahead of others while the newest such beat is still queued, or
  // while the burst due next will follow beats of its source, so that the
  // beats ahead of it leave at the egress's full rate. The test runs a cycle
  // after the write, on registered copies, to keep it off the ring write's
  // path, and ends on the registered pop count, to keep it off the egress
  // pick's, so the port stays first for a cycle after the beat has left.
  logic       head_written;
  logic       pri_written;
  logic [7:0] written_cw;
  logic [8:0] written_end;
  logic       seen_valid;
  logic [7:0] seen_cw;
  logic       pri_cw_valid;
  logic [7:0] pri_cw;
  logic       first_new;
  logic       first_valid;
  logic [8:0] first_end;
  logic       first_popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_written <= 1'b0;
      pri_written  <= 1'b0;
    end else begin
      head_written <= ring_write && !write_ring;
      pri_written  <= write_pri;
    end
  end

  always_ff @(posedge clk) begin
    written_cw  <= write_item[E_CW +: 8];
    written_end <= head_write_count + 9'd1;
  end

  assign first_new    = head_written && !(seen_valid && written_cw == seen_cw)
                     && !(pri_cw_valid && written_cw == pri_cw);
  assign first_popped = first_valid && head_pop_count == first_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid   <= 1'b0;
      pri_cw_valid <= 1'b0;
      first_valid  <= 1'b0;
    end else begin
      if (head_written) begin
        seen_valid <= 1'b1;
      end
      if (pri_written) begin
        pri_cw_valid <= 1'b1;
      end else if (head_written && written_cw != pri_cw) begin
        pri_cw_valid <= 1'b0;
      end
      if (first_new) begin
        first_valid <= 1'b1;
      end else if (first_popped) begin
        first_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_written) begin
      seen_cw <= written_cw;
    end
    if (pri_written) begin
      pri_cw <= written_cw;
    end
    if (first_new) begin
      first_end <= written_end;
    end
  end

  // The port's beats hold back a first beat when one is queued in the head
  // ring, or when the burst due next has beats of its source in a ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_waits <= 1'b0;
    end else begin
      first_waits <= first_new || (first_valid && !first_popped)
                  || (due_valid && (head_has_due || tail_has_due));
    end
  end

  // The slot's verdict, as for the FIFO slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pri_valid <= 1'b0;
      pri_waits <= 1'b0;
      pri_bad   <= 1'b0;
    end else if (write_pri) begin
      pri_valid <= 1'b1;
      pri_waits <= write_waits;
      pri_bad   <= 1'b0;
    end else begin
      if (pri_pop) begin
        pri_valid <= 1'b0;
      end
      if (pri_waits && verdict_valid) begin
        pri_waits <= 1'b0;
        pri_bad   <= verdict_uncorr;
      end
    end
  end

  udf_icg u_pri_icg (
    .clk         (clk),
    .enable      (write_pri),
    .test_enable (scan_en),
    .gated_clk   (pri_clk)
  );

  // The slot needs no barrier, since its source has no tail beat
  always_comb begin
    pri_load            = write_entry;
    pri_load[E_CW +: 8] = '0;
    pri_load[E_HAS_CW]  = 1'b0;
    pri_load[E_BAR_VAL] = 1'b0;
  end

  always_ff @(posedge pri_clk) begin
    pri_store <= pri_load;
  end

  always_comb begin
    pri_entry           = pri_store;
    pri_entry[E_HAS_CW] = pri_waits;
    pri_entry[E_ERR]    = pri_store[E_ERR] || pri_bad;
  end

  // Waiting EOP beats
  //
  // Every entry that waits belongs to the port's next verdict, so its
  // arrival (verdict_valid) settles all of them. Those in the FIFO slots take
  // it in slot_waits and slot_bad. Of those written into the macro, each ring
  // marks the first since the last verdict (bit E_RUN of the word) and keeps
  // its address. When the verdict arrives before that word has come back out
  // of the macro, it is shifted into the ring's late queue (late_head,
  // late_tail), and the word takes the oldest entry when it comes out. The
  // unmarked waiting words behind it take the same verdict from run_waits
  // and run_bad. The queues hold one bit per macro entry, so a beat keeps its
  // verdict however long the egress is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open   <= '0;
      run_in_mem <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (write_mem && write_ring == 1'(r) && write_waits) begin
          run_open[r] <= 1'b1;
        end else if (verdict_valid) begin
          run_open[r] <= 1'b0;
        end
        if (write_mem && write_ring == 1'(r) && write_waits && !run_open[r]) begin
          run_in_mem[r] <= 1'b1;
        end else if (run_out[r]) begin
          run_in_mem[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (write_mem && write_ring == 1'(r) && write_waits && !run_open[r]) begin
        run_addr[r] <= mem_write_addr[r];
      end
    end
  end

  // The open run's first word comes out of the macro (run_out), and whether
  // its verdict was still to come in the cycle of the read (fill_open)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_out <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        run_out[r] <= read_mem && read_ring == 1'(r) && run_open[r] && run_addr[r] == mem_read_addr[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      fill_open[r] <= run_open[r] && run_addr[r] == mem_read_addr[r] && !verdict_valid;
    end
  end

  // A word that takes the oldest late verdict is counted out a cycle later,
  // which keeps the macro's read data off the count.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      late_push[r] = verdict_valid && run_open[r] && run_in_mem[r] && !run_out[r];
    end
    late_oldest[0] = late_head[6'(head_late_count - 7'(late_popped[0]) - 7'd1)];
    late_oldest[1] = late_tail[tail_late_count - 8'(late_popped[1]) - 8'd1];
    fill_word_waits = store_rd[E_EOP] && store_rd[E_HAS_CW];
    for (int r = 0; r < 2; r++) begin
      late_pop[r]       = inflight[r] && fill_word_waits && store_rd[E_RUN] && !fill_open[r];
      fill_run_waits[r] = store_rd[E_RUN] ? fill_open[r] : run_waits[r];
      fill_run_bad[r]   = store_rd[E_RUN] ? late_oldest[r] : run_bad[r];
      for (int i = 0; i < 4; i++) begin
        slot_load[r][i] = ((write_bypass && write_ring == 1'(r)) || inflight[r]) && fifo_write[r][1:0] == 2'(i);
      end
    end
  end

  // Late queues, newest in bit 0
  always_ff @(posedge clk) begin
    if (late_push[0]) begin
      late_head <= {late_head[62:0], verdict_uncorr};
    end
    if (late_push[1]) begin
      late_tail <= {late_tail[190:0], verdict_uncorr};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_popped     <= '0;
      head_late_count <= '0;
      tail_late_count <= '0;
    end else begin
      late_popped     <= late_pop;
      head_late_count <= head_late_count + 7'(late_push[0]) - 7'(late_popped[0]);
      tail_late_count <= tail_late_count + 8'(late_push[1]) - 8'(late_popped[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_waits  <= '0;
      run_bad    <= '0;
      slot_waits <= '0;
      slot_bad   <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (inflight[r] && fill_word_waits && store_rd[E_RUN]) begin
          run_waits[r] <= fill_open[r] && !verdict_valid;
          run_bad[r]   <= fill_open[r] ? verdict_valid && verdict_uncorr : late_oldest[r];
        end else if (run_waits[r] && verdict_valid) begin
          run_waits[r] <= 1'b0;
          run_bad[r]   <= verdict_uncorr;
        end

        for (int i = 0; i < 4; i++) begin
          if (slot_load[r][i] && inflight[r]) begin
            slot_waits[r][i] <= fill_word_waits && fill_run_waits[r] && !verdict_valid;
            slot_bad[r][i]   <= fill_word_waits && (fill_run_waits[r] ? verdict_valid && verdict_uncorr
                                                                      : fill_run_bad[r]);
          end else if (slot_load[r][i]) begin
            slot_waits[r][i] <= write_waits;
            slot_bad[r][i]   <= 1'b0;
          end else if (slot_waits[r][i] && verdict_valid) begin
            slot_waits[r][i] <= 1'b0;
            slot_bad[r][i]   <= verdict_uncorr;
          end
        end
      end
    end
  end

  // FIFO slots, each behind its own clock gate. The codeword fields stay
  // out, since the slot's verdict is in slot_waits and slot_bad.
  for (genvar r = 0; r < 2; r++) begin : g_ring
    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic             slot_clk;
      logic [ENTRY-1:0] slot_entry;

      udf_icg u_icg (
        .clk         (clk),
        .enable      (slot_load[r][i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_comb begin
        slot_entry             = inflight[r] ? store_rd[ENTRY-1:0] : write_entry;
        slot_entry[E_CW +: 8]  = '0;
        slot_entry[E_HAS_CW]   = 1'b0;
      end

      always_ff @(posedge slot_clk) begin
        fifo[r][i] <= slot_entry;
      end
    end
  end

  // Egress view
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 4; i++) begin
        ring_slots[ENTRY*(4*r+i) +: ENTRY]    = fifo[r][i];
        ring_slots[ENTRY*(4*r+i) + E_HAS_CW]  = slot_waits[r][i];
        ring_slots[ENTRY*(4*r+i) + E_ERR]     = fifo[r][i][E_ERR] || slot_bad[r][i];
      end
      ring_read_ptr[2*r +: 2] = fifo_read[r][1:0];
      ring_ready[r]           = (fifo_write[r] != fifo_read[r]);
    end
    head_busy = (mem_count[0] != 8'd0) || inflight[0] || (fifo_write[0] != fifo_read[0]);
  end

endmodule
