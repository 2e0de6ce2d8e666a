// Unit bench of the top's data path: stitchers, contexts, egress and
// descriptor merge, run inside udf_top with stand-in partitions
`timescale 1ps/1ps
module udf_top_units_tb;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #521 clk_core = !clk_core;
  always #2500 clk_cfg = !clk_cfg;

  // Partition outputs, driven by the bench
  logic        m_frag_valid [0:3];
  logic [63:0] m_frag_data [0:3];
  logic [2:0]  m_frag_bytes [0:3];
  logic        m_frag_sof [0:3];
  logic        m_frag_eof [0:3];
  logic        m_frag_lf [0:3];
  logic        m_frag_err [0:3];
  logic        m_frag_empty [0:3];
  logic        m_frag_head [0:3];
  logic [6:0]  m_frag_alloc [0:3];
  logic [2:0]  m_frag_cw [0:3];
  logic        m_lost_valid [0:3];
  logic [6:0]  m_lost_alloc [0:3];
  logic        m_hint_valid [0:3];
  logic [6:0]  m_hint_alloc [0:3];
  logic        m_desc_valid [0:3];
  logic [69:0] m_desc_data [0:3];

  logic        gnt_ready;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic        eg_valid;
  logic        eg_ready = 1'b1;
  logic [63:0] eg_data;
  logic [2:0]  eg_bytes;
  logic        eg_sop;
  logic        eg_eop;
  logic [1:0]  eg_port;
  logic [6:0]  eg_source;
  logic        eg_err;
  logic        bd_valid;
  logic        bd_ready = 1'b1;
  logic [71:0] bd_data;
  logic [19:0] scan_out;

  udf_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .phy0_data  (16'd0),
    .phy0_valid (1'b0),
    .phy1_data  (16'd1),
    .phy1_valid (1'b0),
    .phy2_data  (16'd2),
    .phy2_valid (1'b0),
    .phy3_data  (16'd3),
    .phy3_valid (1'b0),
    .gnt_valid  (1'b0),
    .gnt_data   (48'd0),
    .gnt_ready  (gnt_ready),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_err    (cfg_err),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_bytes   (eg_bytes),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_port    (eg_port),
    .eg_source  (eg_source),
    .eg_err     (eg_err),
    .bd_valid   (bd_valid),
    .bd_ready   (bd_ready),
    .bd_data    (bd_data)
  );

  int errors = 0;
  int cycle = 0;
  int frames_checked = 0;
  int descs_checked = 0;
  logic wrong_expect = 1'b0;
  logic debug = 1'b0;
  int   debug_source = 0;
  int   debug_port = 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("MISMATCH %s at cycle %0d", what, cycle);
    end
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Stimulus

  class Event;
    bit        frag;
    bit [63:0] data;
    bit [2:0]  bytes;
    bit        sof;
    bit        eof;
    bit        lf;
    bit        err;
    bit        empty;
    bit        head;
    bit [6:0]  alloc;
    bit [2:0]  cw;
    bit        lost;
    bit [6:0]  lost_alloc;
    bit        hint;
    bit [6:0]  hint_alloc;
    bit        desc;
    bit [69:0] desc_data;
  endclass

  class Frame;
    byte unsigned bytes [$];
    bit           err;
  endclass

  class Beat;
    byte unsigned bytes [$];
    bit           sop;
    bit           eop;
    bit           err;
  endclass

  Event events [0:3][$];
  int   popped [0:3];

  // Context hints, kept as absolute event numbers (popped plus queue index).
  // A burst's hints may start at hint_floor, after the last fragment beat or
  // lost event so far. hint_start and hint_count give the window of the last
  // burst's hints, hint_start -1 when it gave none.
  int   hint_floor [0:3];
  int   hint_start [0:3];
  int   hint_count [0:3];
  bit   hint_overlapped [0:3];
  int   hints_given = 0;
  int   hints_replaced = 0;
  int   bursts_hinted = 0;
  int   bursts_overlapping = 0;
  int   bursts_unhinted = 0;
  int   pair_bursts = 0;
  int   stale_losses = 0;

  // Driver: one event per port and cycle, as partition flops would give
  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      Event e;
      if (events[p].size() != 0) begin
        e = events[p].pop_front();
        popped[p]++;
      end else begin
        e = new();
      end
      if (debug && p == debug_port && (e.frag && e.alloc == 7'(debug_source) || e.lost || e.desc)) begin
        $display("DBG in  cyc %0d frag %0d sof %0d eof %0d lf %0d bytes %0d head %0d cw %0d lost %0d/%0d desc %0d", cycle + 1, e.frag, e.sof, e.eof, e.lf, e.bytes, e.head, e.cw, e.lost, e.lost_alloc, e.desc);
      end
      m_frag_valid[p] <= e.frag;
      m_frag_data[p]  <= e.data;
      m_frag_bytes[p] <= e.bytes;
      m_frag_sof[p]   <= e.sof;
      m_frag_eof[p]   <= e.eof;
      m_frag_lf[p]    <= e.lf;
      m_frag_err[p]   <= e.err;
      m_frag_empty[p] <= e.empty;
      m_frag_head[p]  <= e.head;
      m_frag_alloc[p] <= e.alloc;
      m_frag_cw[p]    <= e.cw;
      m_lost_valid[p] <= e.lost;
      m_lost_alloc[p] <= e.lost_alloc;
      m_hint_valid[p] <= e.hint;
      m_hint_alloc[p] <= e.hint_alloc;
      m_desc_valid[p] <= e.desc;
      m_desc_data[p]  <= e.desc_data;
    end
  end

  // Reference model of the frame rules
  bit   open_frame [0:3][0:127];
  bit   cont_unknown [0:3][0:127];
  bit   frame_bad [0:3][0:127];
  Frame building [0:3][0:127];
  Frame expect_frames [0:3][0:127][$];
  logic [69:0] expect_descs [0:3][$];
  int   seq [0:3];
  bit   cw_uncorr;
  bit   descs_dropped;

  task automatic idle(input int p, input int n);
    for (int i = 0; i < n; i++) begin
      Event e;
      e = new();
      events[p].push_back(e);
    end
  endtask

  task automatic send_desc(input int p, input bit uncorr, input bit lost);
    Event e;
    e = new();
    e.desc      = 1'b1;
    e.desc_data = {1'b0, 7'(p * 3), 7'd5, 10'(seq[p]), 5'd0, uncorr, 1'b0, 1'b0, lost, 4'd0, 32'(seq[p] * 77)};
    if (!descs_dropped) begin
      expect_descs[p].push_back(e.desc_data);
    end
    events[p].push_back(e);
    seq[p]++;
  endtask

  task automatic send_lost(input int p, input int source);
    Event e;
    e = new();
    e.lost       = 1'b1;
    e.lost_alloc = 7'(source);
    events[p].push_back(e);
    hint_floor[p] = popped[p] + events[p].size();
    hint_start[p] = -1;
    cont_unknown[p][source] = 1'b1;
    if (open_frame[p][source]) begin
      Frame f;
      int   n;
      f = building[p][source];
      n = f.bytes.size();
      if (n >= 8) begin
        while (f.bytes.size() > 8 * (n / 8)) begin
          void'(f.bytes.pop_back());
        end
        f.bytes.push_back(8'h00);
        f.err = 1'b1;
        expect_frames[p][source].push_back(f);
      end
      open_frame[p][source] = 1'b0;
    end
  endtask

  // A fragment of length bytes for source, cut into beats that never cross a
  // codeword end. cw_left counts the current codeword's remaining bytes.
  int cw_left [0:3];
  int cw_index [0:3];
  int beats_sent [0:3];
  bit empty_in_next_codeword = 1'b0;
  bit mixed_records = 1'b0;

  task automatic end_codeword(input int p);
    send_desc(p, cw_uncorr, 1'b0);
    idle(p, 3 + int'($urandom_range(2)));
    cw_index[p]++;
    cw_left[p] = 24 + 8 * int'($urandom_range(24));
    cw_uncorr  = ($urandom_range(7) == 0);
  endtask

  task automatic send_fragment(input int p, input int source, input int length, input bit lf, input bit err);
    send_fragment_ending(p, source, length, lf, err, -1);
  endtask

  // empty_gap >= 0 ends the fragment with an empty last beat that many
  // cycles after its last byte
  task automatic send_fragment_ending(input int p, input int source, input int length, input bit lf,
                                      input bit err, input int empty_gap);
    send_fragment_placed(p, source, length, lf, err, empty_gap, 1, 8);
  endtask

  // lead idle cycles come before the first beat, which carries at most
  // first_bytes
  task automatic send_fragment_placed(input int p, input int source, input int length, input bit lf,
                                      input bit err, input int empty_gap, input int lead, input int first_bytes);
    int left;
    bit first;
    bit empty_end;
    empty_end = (empty_gap >= 0);
    left  = length;
    first = 1'b1;
    idle(p, lead);
    if (!open_frame[p][source]) begin
      building[p][source] = new();
      frame_bad[p][source] = 1'b0;
      open_frame[p][source] = 1'b1;
    end
    while (left > 0) begin
      Event e;
      int   n;
      if (cw_left[p] == 0) begin
        end_codeword(p);
      end
      n = first ? first_bytes : 8;
      n = (left < n) ? left : n;
      n = (cw_left[p] < n) ? cw_left[p] : n;
      e = new();
      e.frag  = 1'b1;
      e.bytes = 3'(n);
      for (int i = 0; i < 8; i++) begin
        byte unsigned b;
        b = (i < n) ? 8'($urandom) : 8'h00;
        e.data[63-8*i -: 8] = b;
        if (i < n) begin
          building[p][source].bytes.push_back(b);
        end
      end
      e.sof   = first;
      e.eof   = (left == n) && !empty_end;
      e.lf    = (left == n) && lf && !empty_end;
      e.err   = (left == n) && err && !empty_end;
      e.head  = (cw_index[p] == 0);
      e.alloc = 7'(source);
      e.cw    = 3'(seq[p]);
      if (cw_uncorr) begin
        frame_bad[p][source] = 1'b1;
      end
      events[p].push_back(e);
      hint_floor[p] = popped[p] + events[p].size();
      beats_sent[p]++;
      left      -= n;
      cw_left[p] -= n;
      first      = 1'b0;
    end
    if (empty_end) begin
      Event e;
      int   n;
      if (empty_in_next_codeword && cw_left[p] == 0) begin
        end_codeword(p);
      end
      idle(p, empty_gap);
      e = new();
      e.frag  = 1'b1;
      e.empty = 1'b1;
      e.sof   = first;
      e.eof   = 1'b1;
      e.lf    = lf;
      e.err   = err;
      e.head  = (cw_index[p] == 0);
      e.alloc = 7'(source);
      e.cw    = 3'(seq[p]);
      events[p].push_back(e);
      hint_floor[p] = popped[p] + events[p].size();
      // An empty fragment cannot turn the last beat of an earlier fragment
      // into the EOP, so a frame whose bytes fill whole beats is closed
      // with one zero byte and eg_err
      n = building[p][source].bytes.size();
      if (lf && n != 0 && n % 8 == 0 && length == 0) begin
        building[p][source].bytes.push_back(8'h00);
        err = 1'b1;
      end
      if (lf && n == 0) begin
        open_frame[p][source]   = 1'b0;
        cont_unknown[p][source] = 1'b0;
        lf = 1'b0;
      end
    end
    if (lf) begin
      building[p][source].err = err || cont_unknown[p][source] || frame_bad[p][source];
      expect_frames[p][source].push_back(building[p][source]);
      open_frame[p][source]   = 1'b0;
      cont_unknown[p][source] = 1'b0;
    end
  endtask

  // Hint policies of a burst
  localparam int HINT_NONE    = 0;
  localparam int HINT_AHEAD   = 1;
  localparam int HINT_OVERLAP = 2;

  function automatic int pick_policy(input int p);
    int r;
    r = int'($urandom_range(9));
    if (r < 2) begin
      return HINT_NONE;
    end
    if (r < 5 && hint_start[p] >= popped[p] && hint_count[p] >= 2 && !hint_overlapped[p]) begin
      return HINT_OVERLAP;
    end
    return HINT_AHEAD;
  endfunction

  // Window of a burst's hints, for a burst whose first beat is the next
  // event but one (send_fragment_ending idles a cycle first). The first hint
  // comes at least 3 cycles ahead of that beat, at the earliest right after
  // the last beat before the burst, and idles are added when there is no
  // room. An overlapping burst starts inside the last burst's window and
  // cuts its remaining hints. lead 0 picks the distance at random.
  task automatic hint_window(input int p, input int policy, input int lead, output int start);
    int first;
    int latest;
    first  = popped[p] + events[p].size() + 1;
    start  = -1;
    hint_overlapped[p] = (policy == HINT_OVERLAP);
    if (policy == HINT_OVERLAP) begin
      int stop;
      start = hint_start[p] + 1 + int'($urandom_range(hint_count[p] - 2));
      stop  = hint_start[p] + hint_count[p];
      for (int i = start; i < stop; i++) begin
        events[p][i - popped[p]].hint = 1'b0;
        hints_replaced++;
      end
      bursts_overlapping++;
    end else if (policy == HINT_AHEAD) begin
      int floor;
      floor  = (hint_floor[p] > popped[p]) ? hint_floor[p] : popped[p];
      latest = first - ((lead > 0) ? lead : 3);
      if (latest < floor) begin
        idle(p, floor - latest);
        latest = floor;
      end
      if (lead > 0) begin
        start = latest;
      end else begin
        int pick;
        pick = int'($urandom_range(2));
        if (pick == 0) begin
          start = floor;
        end else if (pick == 1) begin
          start = latest - int'($urandom_range(1));
        end else begin
          start = floor + int'($urandom_range(latest - floor));
        end
        start = (start < floor) ? floor : start;
      end
      bursts_hinted++;
    end else begin
      bursts_unhinted++;
    end
  endtask

  // Hints of count allocations, base + (first_source + a) % span for a = 0
  // to count - 1, one a cycle from start
  task automatic give_hints(input int p, input int start, input int base, input int span, input int first_source,
                            input int count);
    hint_start[p] = start;
    hint_count[p] = count;
    if (start < 0) begin
      return;
    end
    for (int a = 0; a < count; a++) begin
      Event e;
      e = events[p][start + a - popped[p]];
      e.hint       = 1'b1;
      e.hint_alloc = 7'(base + (first_source + a) % span);
      hints_given++;
    end
  endtask

  // A burst: one to three allocations, each with whole frames and maybe a
  // cut last frame that continues in that allocation's next burst
  task automatic send_burst(input int p, input int sources);
    int count;
    int first_source;
    count = 1 + int'($urandom_range(2));
    first_source = int'($urandom_range(sources - 1));
    send_burst_of(p, first_source, count, pick_policy(p), 1'b0);
  endtask

  task automatic send_burst_of(input int p, input int first_source, input int count, input int policy,
                               input bit cut_last);
    int start;
    hint_window(p, policy, 0, start);
    beats_sent[p] = 0;
    cw_index[p] = 0;
    cw_left[p]  = 24 + 8 * int'($urandom_range(24));
    cw_uncorr   = ($urandom_range(7) == 0);
    for (int a = 0; a < count; a++) begin
      int source;
      int frames;
      source = 4 * p + (first_source + a) % 4;
      // With mixed records an allocation can come again in the burst, and
      // an XGEM frame with LF 0 can be followed by the rest of its SDU
      if (mixed_records && a > 0 && $urandom_range(3) == 0) begin
        source = 4 * p + (first_source + int'($urandom_range(a - 1))) % 4;
      end
      frames = 1 + int'($urandom_range(2));
      for (int f = 0; f < frames; f++) begin
        bit cut;
        cut = (f == frames - 1) && (cut_last || $urandom_range(2) == 0);
        if (mixed_records && $urandom_range(3) == 0) begin
          send_fragment_placed(p, source, 1 + int'($urandom_range(20)), 1'b0, 1'b0, -1, 0, 8);
        end
        send_fragment_ending(p, source, 1 + int'($urandom_range(90)), !cut, $urandom_range(15) == 0,
                             ($urandom_range(5) == 0) ? int'($urandom_range(1)) : -1);
      end
    end
    send_desc(p, cw_uncorr, 1'b0);
    // Keep each port near its line rate, about one beat in five cycles
    idle(p, 6 + 4 * beats_sent[p]);
    give_hints(p, start, 4 * p, 4, first_source, count);
  endtask

  // Both ports of a pair play bursts of the same shape, so that their first
  // beats ask for context reads in the same cycles or a few cycles apart.
  // The first burst leaves every frame open and the second continues them.
  // Each port plays both with hints or both without. The sources (80 and
  // up) are kept apart from the other bursts, whose four sources a port
  // nearly always has in slots.
  task automatic send_pair(input int m);
    int count;
    int first_source;
    int policy [0:1];
    count        = 2 + int'($urandom_range(2));
    first_source = int'($urandom_range(7));
    for (int i = 0; i < 2; i++) begin
      policy[i] = ($urandom_range(1) == 0) ? HINT_NONE : HINT_AHEAD;
    end
    for (int b = 0; b < 2; b++) begin
      int lead;
      int size;
      int length [0:3];
      int delay [0:1];
      int start [0:1];
      lead = 3 + int'($urandom_range(1));
      for (int a = 0; a < count; a++) begin
        length[a] = 1 + int'($urandom_range(15));
      end
      delay[0] = ($urandom_range(1) == 0) ? int'($urandom_range(3)) : 0;
      delay[1] = (delay[0] == 0) ? int'($urandom_range(3)) : 0;

      // Equal queues on both ports, with room for the hint windows
      size = 0;
      for (int i = 0; i < 2; i++) begin
        int p;
        int room;
        p         = 2 * m + i;
        room      = hint_floor[p] - popped[p] + lead - 1 - delay[i];
        size      = (events[p].size() - delay[i] > size) ? events[p].size() - delay[i] : size;
        size      = (room > size) ? room : size;
      end
      for (int i = 0; i < 2; i++) begin
        idle(2 * m + i, size + delay[i] - events[2 * m + i].size());
      end

      for (int i = 0; i < 2; i++) begin
        int p;
        p = 2 * m + i;
        hint_window(p, policy[i], lead, start[i]);
        beats_sent[p] = 0;
        cw_index[p] = 0;
        cw_left[p]  = 400;
        cw_uncorr   = ($urandom_range(7) == 0);
        for (int a = 0; a < count; a++) begin
          send_fragment(p, 80 + 8 * p + (first_source + a) % 8, length[a], b == 1 && $urandom_range(1) == 0, 1'b0);
        end
        send_desc(p, cw_uncorr, 1'b0);
        idle(p, 6 + 4 * beats_sent[p]);
        give_hints(p, start[i], 80 + 8 * p, 8, first_source, count);
        pair_bursts++;
      end
    end
  endtask

  // A loss on an open frame whose source has since lost its slot to six
  // hints of the port's other sources
  task automatic send_stale_loss(input int p);
    int source;
    source = int'($urandom_range(3));
    send_burst_of(p, source, 1, HINT_AHEAD, 1'b1);
    send_burst_of(p, (source + 1) % 4, 3, HINT_AHEAD, 1'b0);
    send_burst_of(p, (source + 1) % 4, 3, HINT_AHEAD, 1'b0);
    stale_losses += int'(open_frame[p][4 * p + source]);
    send_lost(p, 4 * p + source);
    send_desc(p, 1'b0, 1'b1);
    idle(p, 4);
  endtask

  // Checkers

  bit   in_frame [0:3][0:127];
  Frame received [0:3][0:127];
  bit   collect = 1'b0;
  Frame got_frames [0:3][0:127][$];
  int   beats_out = 0;
  int   port_order [$];
  int   source_order [$];

  always @(posedge clk_core) begin
    if (rst_core_n && eg_valid && eg_ready) begin
      int p;
      int s;
      int n;
      p = int'(eg_port);
      s = int'(eg_source);
      n = (eg_bytes == 3'd0) ? 8 : int'(eg_bytes);
      beats_out++;
      if (debug && p == debug_port && s == debug_source) begin
        $display("DBG out cyc %0d sop %0d eop %0d bytes %0d err %0d", cycle, eg_sop, eg_eop, eg_bytes, eg_err);
      end
      port_order.push_back(p);
      source_order.push_back(s);
      if (eg_sop) begin
        if (in_frame[p][s]) begin
          fail($sformatf("SOP inside a frame, port %0d source %0d", p, s));
        end
        in_frame[p][s] = 1'b1;
        received[p][s] = new();
      end else if (!in_frame[p][s]) begin
        fail($sformatf("beat outside a frame, port %0d source %0d", p, s));
        in_frame[p][s] = 1'b1;
        received[p][s] = new();
      end
      if (!eg_eop && eg_bytes != 3'd0) begin
        fail("short beat that is not EOP");
      end
      if (!eg_eop && eg_err) begin
        fail("eg_err on a beat that is not EOP");
      end
      for (int i = 0; i < n; i++) begin
        received[p][s].bytes.push_back(eg_data[63-8*i -: 8]);
      end
      if (eg_eop) begin
        in_frame[p][s] = 1'b0;
        received[p][s].err = eg_err;
        if (collect && p == 3) begin
          got_frames[p][s].push_back(received[p][s]);
        end else begin
          if (expect_frames[p][s].size() == 0) begin
            fail($sformatf("unexpected frame, port %0d source %0d", p, s));
          end else begin
            Frame want;
            want = expect_frames[p][s].pop_front();
            frames_checked++;
            if (want.err != received[p][s].err) begin
              fail($sformatf("eg_err %0d, want %0d, port %0d source %0d", received[p][s].err, want.err, p, s));
            end
            if (want.bytes != received[p][s].bytes) begin
              fail($sformatf("frame bytes, port %0d source %0d, %0d bytes want %0d",
                             p, s, received[p][s].bytes.size(), want.bytes.size()));
            end
          end
        end
      end
    end
    if (rst_core_n && bd_valid && bd_ready) begin
      int p;
      p = int'(bd_data[71:70]);
      if (expect_descs[p].size() == 0) begin
        fail("unexpected descriptor");
      end else begin
        logic [69:0] want;
        want = expect_descs[p].pop_front();
        if (wrong_expect) begin
          want[31:0] = want[31:0] + 32'd1;
        end
        descs_checked++;
        if (bd_data[69:0] !== want) begin
          fail($sformatf("descriptor of port %0d: %h want %h", p, bd_data[69:0], want));
        end
      end
    end
  end

  // Nothing is offered once the synchronized core reset has taken effect
  int reset_cycles = 0;

  always @(posedge clk_core) begin
    reset_cycles <= rst_core_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 3 && gnt_ready) begin
      fail("gnt_ready high in core reset");
    end
    if (reset_cycles >= 4 && (eg_valid || bd_valid)) begin
      fail("output offered in core reset");
    end
  end

  // Held beats must not change
  logic        eg_held;
  logic [79:0] eg_last;

  always @(posedge clk_core) begin
    if (rst_core_n && eg_held && {eg_data, eg_bytes, eg_sop, eg_eop, eg_port, eg_source, eg_err} !== eg_last) begin
      fail("egress beat changed while held");
    end
    eg_held <= eg_valid && !eg_ready;
    eg_last <= {eg_data, eg_bytes, eg_sop, eg_eop, eg_port, eg_source, eg_err};
  end

  // Cycles of the first partition beat, egress beat, EOP, descriptor and
  // descriptor output of one watched source
  int watch_port = -1;
  int watch_source = -1;
  int frag_seen = -1;
  int eg_seen = -1;
  int eop_seen = -1;
  int desc_seen = -1;
  int bd_seen = -1;

  task automatic clear_watch();
    frag_seen = -1;
    eg_seen   = -1;
    eop_seen  = -1;
    desc_seen = -1;
    bd_seen   = -1;
  endtask

  always @(posedge clk_core) begin
    if (watch_port >= 0) begin
      if (m_frag_valid[watch_port] && int'(m_frag_alloc[watch_port]) == watch_source && frag_seen < 0) begin
        frag_seen = cycle;
      end
      if (eg_valid && int'(eg_source) == watch_source && eg_seen < 0) begin
        eg_seen = cycle;
      end
      if (eg_valid && eg_eop && int'(eg_source) == watch_source && eop_seen < 0) begin
        eop_seen = cycle;
      end
      if (m_desc_valid[watch_port] && desc_seen < 0) begin
        desc_seen = cycle;
      end
      if (bd_valid && bd_seen < 0) begin
        bd_seen = cycle;
      end
    end
  end

  // Egress beats of one traced source, in order
  int  traced_port = -1;
  int  traced_source = -1;
  Beat traced_beats [$];
  Beat wanted_beats [$];

  always @(posedge clk_core) begin
    if (rst_core_n && eg_valid && eg_ready && int'(eg_port) == traced_port && int'(eg_source) == traced_source) begin
      Beat b;
      b = new();
      for (int i = 0; i < ((eg_bytes == 3'd0) ? 8 : int'(eg_bytes)); i++) begin
        b.bytes.push_back(eg_data[63-8*i -: 8]);
      end
      b.sop = eg_sop;
      b.eop = eg_eop;
      b.err = eg_err;
      traced_beats.push_back(b);
    end
  end

  // First beats of sources 70 to 73, one on each port
  int race_in = -1;
  int race_out [$];

  always @(posedge clk_core) begin
    if (m_frag_valid[0] && m_frag_alloc[0] == 7'd70 && m_frag_sof[0] && race_in < 0) begin
      race_in = cycle;
    end
    if (rst_core_n && eg_valid && eg_ready && eg_sop && eg_source >= 7'd70 && eg_source <= 7'd73) begin
      race_out.push_back(cycle);
    end
  end

  // Paths of the context unit, taken from its own signals because the
  // macro's arbitration is not visible from the pins
  int ctx_hit_data = 0;
  int ctx_hit_flight = 0;
  int ctx_wb_slot = 0;
  int ctx_wb_fetched = 0;
  int ctx_macro = 0;
  int ctx_retry = 0;
  int ctx_prefetch = 0;
  int ctx_loss_macro = 0;
  logic [3:0] loss_read;

  assign loss_read = {dut.u_stitch3.lost_go, dut.u_stitch2.lost_go, dut.u_stitch1.lost_go, dut.u_stitch0.lost_go}
                     & dut.u_ctx.read_request;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int p = 0; p < 4; p++) begin
        int k;
        k = 4 * p + int'(dut.u_ctx.hit_slot[p]);
        if (dut.u_ctx.read_request[p] && dut.u_ctx.read_hit[p]) begin
          if (dut.u_ctx.slot_filled[k]) begin
            ctx_hit_data++;
          end else begin
            ctx_hit_flight++;
          end
        end
        if (dut.u_ctx.wb_valid[p] && dut.u_ctx.slot_snoop[4 * p +: 4] != 4'd0) begin
          ctx_wb_slot++;
          if ((dut.u_ctx.slot_snoop[4 * p +: 4] & (dut.u_ctx.slot_filled[4 * p +: 4] | dut.u_ctx.slot_flight[4 * p +: 4])) != 4'd0) begin
            ctx_wb_fetched++;
          end
        end
        ctx_macro      += int'(dut.u_ctx.macro_read[p]);
        ctx_retry      += int'(dut.u_ctx.retry_grant[p]);
        ctx_loss_macro += int'(loss_read[p] && dut.u_ctx.macro_read[p]);
      end
      for (int m = 0; m < 2; m++) begin
        ctx_prefetch += int'(dut.u_ctx.prefetch_grant[m]);
      end
    end
  end

  // Full beats held for the next beat of their fragment, released with
  // bytes behind them, as the EOP of an empty last beat, or by a close
  int held_bytes = 0;
  int held_eop = 0;
  int held_close = 0;
  logic [3:0] release_held;
  logic [3:0] release_close;
  logic [3:0] release_eop;

  assign release_held  = {dut.u_stitch3.release_held, dut.u_stitch2.release_held,
                          dut.u_stitch1.release_held, dut.u_stitch0.release_held};
  assign release_close = {dut.u_stitch3.s4_close, dut.u_stitch2.s4_close,
                          dut.u_stitch1.s4_close, dut.u_stitch0.s4_close};
  assign release_eop   = {dut.u_stitch3.prepend_entry[68], dut.u_stitch2.prepend_entry[68],
                          dut.u_stitch1.prepend_entry[68], dut.u_stitch0.prepend_entry[68]};

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int p = 0; p < 4; p++) begin
        if (release_held[p]) begin
          if (release_close[p]) begin
            held_close++;
          end else if (release_eop[p]) begin
            held_eop++;
          end else begin
            held_bytes++;
          end
        end
      end
    end
  end

  // Paths of the ring verdicts, from the stitchers' own signals: waiting
  // EOP words written into the macro as the first of their run, waiting
  // words filled from the macro before and after their verdict (unmarked
  // ones take their run's verdict), and waiting FIFO slots settled by an
  // arriving verdict
  int verdict_run_starts = 0;
  int verdict_fills_early = 0;
  int verdict_fills_late = 0;
  int verdict_fills_unmarked = 0;
  int verdict_slot_settles = 0;

  task automatic count_verdict_paths(input logic write_mem, input logic write_ring, input logic write_waits,
                                     input logic [1:0] run_open, input logic [1:0] inflight,
                                     input logic fill_word_waits, input logic [1:0] fill_run_waits,
                                     input logic mark, input logic [7:0] slot_waits, input logic verdict_valid);
    verdict_run_starts += int'(write_mem && write_waits && !run_open[write_ring]);
    for (int r = 0; r < 2; r++) begin
      if (inflight[r] && fill_word_waits) begin
        verdict_fills_early    += int'(fill_run_waits[r]);
        verdict_fills_late     += int'(!fill_run_waits[r]);
        verdict_fills_unmarked += int'(!mark);
      end
    end
    verdict_slot_settles += verdict_valid ? $countones(slot_waits) : 0;
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n && (dut.u_stitch0.late_pop[0]
                       && dut.u_stitch0.head_late_count == 7'(dut.u_stitch0.late_popped[0])
                       || dut.u_stitch0.late_pop[1]
                       && dut.u_stitch0.tail_late_count == 8'(dut.u_stitch0.late_popped[1]))) begin
      fail("late verdict queue of port 0 read while empty");
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      count_verdict_paths(dut.u_stitch0.write_mem, dut.u_stitch0.write_ring, dut.u_stitch0.write_waits,
                          dut.u_stitch0.run_open, dut.u_stitch0.inflight, dut.u_stitch0.fill_word_waits,
                          dut.u_stitch0.fill_run_waits, dut.u_stitch0.store_rd[96], dut.u_stitch0.slot_waits,
                          dut.u_stitch0.verdict_valid);
    end
  end

  // Bench tasks

  task automatic wait_idle(input int limit);
    int quiet;
    int cycles;
    quiet  = 0;
    cycles = 0;
    while (quiet < 60 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
      if (events[0].size() == 0 && events[1].size() == 0 && events[2].size() == 0
          && events[3].size() == 0 && !eg_valid && !bd_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (cycles >= limit) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic check_drained(input string what);
    for (int p = 0; p < 4; p++) begin
      if (expect_descs[p].size() != 0) begin
        fail($sformatf("%s: %0d descriptors of port %0d missing", what, expect_descs[p].size(), p));
      end
      for (int s = 0; s < 128; s++) begin
        if (expect_frames[p][s].size() != 0) begin
          fail($sformatf("%s: %0d frames of port %0d source %0d missing", what, expect_frames[p][s].size(), p, s));
        end
      end
    end
  endtask

  // The first count bytes in whole beats but the last
  task automatic want_beats(input byte unsigned bytes [$], input int count, input bit sop, input bit eop,
                            input bit err);
    for (int i = 0; i < count; i += 8) begin
      Beat b;
      b = new();
      for (int j = i; j < count && j < i + 8; j++) begin
        b.bytes.push_back(bytes[j]);
      end
      b.sop = sop && i == 0;
      b.eop = eop && i + 8 >= count;
      b.err = err && b.eop;
      wanted_beats.push_back(b);
    end
  endtask

  // Held EOP beats: codewords of port 0, each a burst of its own in the head
  // or tail ring, with one or two frames whose EOP beats reach the ring
  // before the codeword's descriptor. Each descriptor is followed by passing
  // descriptors of bursts without frames, with the opposite verdict when
  // flip is set. eg_ready stays low from before the first beat until all
  // have passed, or with busy set it is high in about one cycle of two.
  bit hold_busy = 1'b0;

  task automatic play_held_eops(input string what, input bit tail, input int codewords, input int passing,
                                input bit [15:0] pattern, input int first_length, input int second_length,
                                input bit flip, input bit busy);
    int errors_before;
    errors_before = errors;
    if (busy) begin
      hold_busy = 1'b1;
      fork
        while (hold_busy) begin
          @(posedge clk_core);
          eg_ready <= ($urandom_range(1) == 0);
        end
      join_none
    end else begin
      eg_ready <= 1'b0;
    end
    for (int k = 0; k < codewords; k++) begin
      cw_index[0] = int'(tail);
      cw_left[0]  = 400;
      cw_uncorr   = pattern[k];
      send_fragment(0, 96 + 2 * k, first_length, 1'b1, 1'b0);
      if (second_length > 0) begin
        send_fragment(0, 97 + 2 * k, second_length, 1'b1, 1'b0);
      end
      idle(0, 3);
      send_desc(0, pattern[k], 1'b0);
      for (int j = 0; j < passing; j++) begin
        idle(0, 3);
        send_desc(0, flip && !pattern[k], 1'b0);
      end
    end
    cw_uncorr = 1'b0;
    while (events[0].size() != 0) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    hold_busy = 1'b0;
    repeat (2) @(posedge clk_core);
    eg_ready <= 1'b1;
    wait_idle(5000);
    check_drained(what);
    if (dut.u_stitch0.head_late_count != 7'd0 || dut.u_stitch0.tail_late_count != 8'd0) begin
      fail($sformatf("%s: late verdict queues of port 0 hold %0d and %0d after the rings drained", what,
                     dut.u_stitch0.head_late_count, dut.u_stitch0.tail_late_count));
    end
    $display("%s: %0d errors", what, errors - errors_before);
  endtask

  task automatic check_traced(input string what);
    for (int i = 0; i < traced_beats.size() && i < wanted_beats.size(); i++) begin
      Beat got;
      Beat want;
      got  = traced_beats[i];
      want = wanted_beats[i];
      if (got.sop != want.sop || got.eop != want.eop || got.err != want.err || got.bytes != want.bytes) begin
        fail($sformatf("%s: beat %0d of source %0d has sop %0d eop %0d err %0d and %0d bytes, want %0d %0d %0d and %0d",
                       what, i, traced_source, got.sop, got.eop, got.err, got.bytes.size(),
                       want.sop, want.eop, want.err, want.bytes.size()));
        return;
      end
    end
    if (traced_beats.size() != wanted_beats.size()) begin
      fail($sformatf("%s: %0d beats of source %0d, want %0d", what, traced_beats.size(), traced_source,
                     wanted_beats.size()));
    end
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] value);
    cfg_req  <= 1'b1;
    cfg_addr <= addr;
    do begin
      @(posedge clk_cfg);
    end while (!cfg_ack);
    value = cfg_rdata;
    cfg_req <= 1'b0;
    do begin
      @(posedge clk_cfg);
    end while (cfg_ack);
  endtask

  // Frames of a source after ring drops: each expected frame comes out
  // whole, or cut to whole beats plus a zero byte with eg_err, or not at all.
  // cut counts the expected frames that did not come out whole, and partial
  // those of them that came out cut.
  task automatic match_dropped(input int p, input int s, output int cut, output int partial);
    cut     = 0;
    partial = 0;
    while (expect_frames[p][s].size() != 0) begin
      Frame want;
      Frame got;
      int   n;
      bit   whole;
      bit   prefix;
      want = expect_frames[p][s].pop_front();
      if (got_frames[p][s].size() == 0) begin
        cut++;
        continue;
      end
      got   = got_frames[p][s][0];
      n     = got.bytes.size();
      whole = (got.bytes == want.bytes) && (got.err == want.err);
      prefix = got.err && n % 8 == 1 && n < want.bytes.size() && got.bytes[n - 1] == 8'h00;
      for (int i = 0; prefix && i < n - 1; i++) begin
        if (got.bytes[i] != want.bytes[i]) begin
          prefix = 1'b0;
        end
      end
      if (!whole) begin
        cut++;
        partial += int'(prefix);
      end
      if (whole || prefix) begin
        void'(got_frames[p][s].pop_front());
        frames_checked++;
      end
    end
    if (got_frames[p][s].size() != 0) begin
      fail($sformatf("%0d frames of port %0d source %0d match no frame sent", got_frames[p][s].size(), p, s));
      got_frames[p][s].delete();
    end
  endtask

  // Tests

  logic [31:0] value;
  logic [31:0] drops_before;
  logic [31:0] closes_before;

  initial begin
    if ($test$plusargs("wrong_expect")) begin
      wrong_expect = 1'b1;
    end
    if ($test$plusargs("debug")) begin
      debug = 1'b1;
      void'($value$plusargs("debug=%d", debug_source));
      void'($value$plusargs("debug_port=%d", debug_port));
    end
    for (int p = 0; p < 4; p++) begin
      seq[p] = 0;
      popped[p]     = 0;
      hint_floor[p] = 0;
      hint_start[p] = -1;
      hint_count[p] = 0;
      hint_overlapped[p] = 1'b0;
      for (int s = 0; s < 128; s++) begin
        open_frame[p][s]   = 1'b0;
        cont_unknown[p][s] = 1'b0;
        in_frame[p][s]     = 1'b0;
      end
    end
    cw_uncorr     = 1'b0;
    descs_dropped = 1'b0;
    repeat (12) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_cfg_n  <= 1'b1;
    repeat (20) @(posedge clk_core);

    // Latency: a beat that leaves the partition in cycle P is on eg_valid in
    // P + 7, and a descriptor sent in D is on bd_valid in D + 4. The EOP
    // beat of this frame waits for its descriptor.
    cw_index[1] = 0;
    cw_left[1]  = 200;
    watch_port  = 1;
    watch_source = 9;
    send_fragment(1, 9, 16, 1'b1, 1'b0);
    idle(1, 10);
    send_desc(1, 1'b0, 1'b0);
    wait_idle(2000);
    check_drained("latency");
    if (eg_seen - frag_seen != 7) begin
      fail($sformatf("fragment latency %0d cycles, want 7", eg_seen - frag_seen));
    end
    if (bd_seen - desc_seen != 4) begin
      fail($sformatf("descriptor latency %0d cycles, want 4", bd_seen - desc_seen));
    end
    if (eop_seen <= desc_seen) begin
      fail("EOP left before its descriptor");
    end

    // Four ports at once: the first beats leave in P + 7 to P + 10
    for (int p = 0; p < 4; p++) begin
      cw_index[p] = 0;
      cw_left[p]  = 200;
      send_fragment(p, 70 + p, 16, 1'b1, 1'b0);
      send_desc(p, 1'b0, 1'b0);
    end
    wait_idle(2000);
    check_drained("four-port latency");
    begin
      int order [$];
      order = race_out;
      order.sort();
      for (int i = 0; i < 4; i++) begin
        if (order[i] - race_in != 7 + i) begin
          fail($sformatf("four-port latency %0d, want %0d", order[i] - race_in, 7 + i));
        end
      end
    end

    // Verdict hold: an EOP waits for its codeword's descriptor, and an
    // uncorrectable codeword marks the frame
    clear_watch();
    watch_port   = 2;
    watch_source = 20;
    cw_index[2] = 0;
    cw_left[2]  = 200;
    cw_uncorr   = 1'b1;
    send_fragment(2, 20, 20, 1'b1, 1'b0);
    idle(2, 30);
    send_desc(2, 1'b1, 1'b0);
    cw_uncorr = 1'b0;
    wait_idle(2000);
    check_drained("verdict hold");
    if (eop_seen <= desc_seen + 3) begin
      fail("EOP left before its verdict");
    end

    // Loss: an open frame is closed with eg_err, the next frame of that
    // source to end is marked, and the one after is clean
    cw_index[0] = 0;
    cw_left[0]  = 200;
    send_fragment(0, 3, 29, 1'b0, 1'b0);
    send_desc(0, 1'b0, 1'b0);
    idle(0, 10);
    send_lost(0, 3);
    send_desc(0, 1'b0, 1'b1);
    idle(0, 10);
    cw_index[0] = 0;
    cw_left[0]  = 200;
    send_fragment(0, 3, 12, 1'b0, 1'b0);
    send_desc(0, 1'b0, 1'b0);
    idle(0, 10);
    cw_index[0] = 0;
    cw_left[0]  = 200;
    send_fragment(0, 3, 30, 1'b1, 1'b0);
    send_fragment(0, 3, 30, 1'b1, 1'b0);
    send_desc(0, 1'b0, 1'b0);
    wait_idle(2000);
    check_drained("loss");

    // Loss before the next burst: allocations of port 2 leave SDUs open with
    // residues, and their next burst is lost. The burst after it continues
    // the SDU of one of them (X), its fragments come back to back, and each
    // first beat has 4 bytes. X's open frame must end in its whole beats and
    // a close beat of one zero byte with eg_err, and the continuation is a
    // frame of its own with eg_err.
    //
    // The parser starts a lost report in a cycle L only with rd_valid low, so
    // the next burst's first readout beat R comes in L + 1 at the earliest.
    // The lost descriptor leaves in L + 1 and the events of n allocations in
    // L + 2 to L + 1 + n. Beat R holds the burst header and the first word of
    // the XGEM header, so the first payload is word 1 of R + 1 and its
    // fragment leaves in R + 4. With R = L + 1, four events end in R + 4 with
    // the first fragment, and two end in R + 2. We play four allocations
    // with the last event 1 cycle (R = L + 2) and 21 cycles ahead of the
    // first fragment, then at the earliest the parser gives, in the same
    // cycle for four allocations and 2 cycles ahead for two (gap).
    begin
      int places [10];
      int counts [10];
      int gaps [10];
      places = '{1, 0, 3, 1, 0, 3, 1, 0, 3, 1};
      counts = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 2};
      gaps   = '{1, 1, 1, 21, 21, 21, 0, 0, 0, 2};
      for (int v = 0; v < 10; v++) begin
        int count;
        int gap;
        int base;
        int x;
        int first_beat;
        int errors_before;
        string timing;
        string what;
        Event shared;
        Beat close;
        byte unsigned open_bytes [$];
        byte unsigned next_bytes [$];
        count  = counts[v];
        gap    = gaps[v];
        base   = 30 + 5 * v;
        x      = base + places[v];
        timing = (gap == 0) ? "last event with the first fragment"
                            : $sformatf("%0d idle cycle%s", gap - 1, (gap == 2) ? "" : "s");
        what   = $sformatf("loss before the next burst, allocation %0d of %0d, %s", places[v] + 1, count, timing);
        errors_before = errors;
        traced_port   = 2;
        traced_source = x;
        traced_beats.delete();
        wanted_beats.delete();

        // Earlier burst
        cw_index[2] = 0;
        cw_left[2]  = 400;
        cw_uncorr   = 1'b0;
        for (int a = 0; a < count; a++) begin
          send_fragment(2, base + a, 9 + 8 * int'($urandom_range(1)) + int'($urandom_range(6)), 1'b0, 1'b0);
        end
        open_bytes = building[2][x].bytes;
        send_desc(2, 1'b0, 1'b0);
        idle(2, 10);

        // Lost burst
        send_desc(2, 1'b0, 1'b1);
        for (int a = 0; a < count; a++) begin
          send_lost(2, base + a);
        end
        // Last event in the first fragment's cycle
        if (gap == 0) begin
          shared = events[2].pop_back();
        end else begin
          idle(2, gap - 1);
        end

        // Next burst, hinted from R + 1, with its descriptor in R + 14
        first_beat  = popped[2] + events[2].size();
        cw_index[2] = 0;
        cw_left[2]  = 400;
        send_fragment_placed(2, x, 13 + 8 * int'($urandom_range(1)) + int'($urandom_range(3)), 1'b1, 1'b0, -1, 0, 4);
        next_bytes = building[2][x].bytes;
        send_fragment_placed(2, base + 4, 5 + int'($urandom_range(30)), 1'b1, 1'b0, -1, 0, 4);
        if (gap == 0) begin
          events[2][first_beat - popped[2]].lost       = 1'b1;
          events[2][first_beat - popped[2]].lost_alloc = shared.lost_alloc;
        end
        give_hints(2, first_beat - 3, x, 1, 0, 1);
        give_hints(2, first_beat - 2, base + 4, 1, 0, 1);
        idle(2, first_beat + 10 - popped[2] - events[2].size());
        send_desc(2, 1'b0, 1'b0);

        want_beats(open_bytes, 8 * (open_bytes.size() / 8), 1'b1, 1'b0, 1'b0);
        close = new();
        close.bytes.push_back(8'h00);
        close.eop = 1'b1;
        close.err = 1'b1;
        wanted_beats.push_back(close);
        want_beats(next_bytes, next_bytes.size(), 1'b1, 1'b1, 1'b1);

        wait_idle(3000);
        check_traced(what);
        check_drained(what);
        for (int s = base; s < base + 5; s++) begin
          expect_frames[2][s].delete();
        end
        $display("%s: %0d errors", what, errors - errors_before);
      end
      traced_port = -1;
    end

    // Head before tail: tail beats of source 40 wait with eg_ready low, then
    // head beats of source 41 pass them
    eg_ready <= 1'b0;
    cw_index[0] = 1;
    cw_left[0]  = 400;
    send_fragment(0, 40, 160, 1'b1, 1'b0);
    send_desc(0, 1'b0, 1'b0);
    idle(0, 6);
    cw_index[0] = 0;
    cw_left[0]  = 400;
    send_fragment(0, 41, 40, 1'b1, 1'b0);
    send_desc(0, 1'b0, 1'b0);
    idle(0, 4);
    while (events[0].size() != 0) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    port_order.delete();
    source_order.delete();
    eg_ready <= 1'b1;
    wait_idle(2000);
    check_drained("head before tail");
    begin
      int last_head;
      int first_tail_after;
      last_head = -1;
      for (int i = 0; i < source_order.size(); i++) begin
        if (source_order[i] == 41) begin
          last_head = i;
        end
      end
      first_tail_after = -1;
      for (int i = 3; i < source_order.size(); i++) begin
        if (source_order[i] == 40 && first_tail_after < 0) begin
          first_tail_after = i;
        end
      end
      if (last_head < 0 || first_tail_after < last_head) begin
        fail("head ring beats did not pass the tail ring");
      end
    end

    // Barrier: source 42 has tail beats waiting when its next burst's head
    // codeword continues the frame, so the head beats must wait for them,
    // while source 43 in the same head codeword passes the tail
    eg_ready <= 1'b0;
    cw_index[0] = 1;
    cw_left[0]  = 400;
    send_fragment(0, 44, 64, 1'b1, 1'b0);
    send_fragment(0, 42, 45, 1'b0, 1'b0);
    send_desc(0, 1'b0, 1'b0);
    idle(0, 12);
    cw_index[0] = 0;
    cw_left[0]  = 400;
    send_fragment(0, 43, 30, 1'b1, 1'b0);
    send_fragment(0, 42, 40, 1'b1, 1'b0);
    send_desc(0, 1'b0, 1'b0);
    while (events[0].size() != 0) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    source_order.delete();
    eg_ready <= 1'b1;
    wait_idle(2000);
    check_drained("barrier");
    begin
      int first_43;
      int last_44;
      first_43 = -1;
      last_44  = -1;
      for (int i = 0; i < source_order.size(); i++) begin
        if (source_order[i] == 43 && first_43 < 0) begin
          first_43 = i;
        end
        if (source_order[i] == 44) begin
          last_44 = i;
        end
      end
      if (first_43 < 0 || first_43 > last_44) begin
        fail("head beats of source 43 did not pass the tail ring");
      end
    end

    // Empty last beats: right behind a full beat, behind a residue, after a
    // gap, and alone
    cw_index[3] = 0;
    cw_left[3]  = 400;
    send_fragment_ending(3, 50, 24, 1'b1, 1'b0, 0);
    send_fragment_ending(3, 51, 21, 1'b1, 1'b0, 0);
    send_fragment_ending(3, 52, 16, 1'b1, 1'b0, 3);
    send_fragment_ending(3, 53, 0, 1'b1, 1'b1, 0);
    send_fragment_ending(3, 54, 13, 1'b0, 1'b0, 0);
    idle(3, 12);
    send_fragment_ending(3, 54, 11, 1'b1, 1'b0, 0);
    send_desc(3, 1'b0, 1'b0);
    wait_idle(2000);
    check_drained("empty last beats");

    // Empty last beats long after the frame's last full beat, as a 10G-EPON
    // terminate without data or a coding error gives them. The frame must
    // end in exactly its bytes, and eg_err only for an error. Some frames
    // fill their codeword, and the empty beat then belongs to the next
    // one, as when a terminate is the first block of the next codeword.
    begin
      int gaps [6];
      int lengths [4];
      gaps    = '{1, 2, 3, 7, 30, 120};
      lengths = '{8, 16, 64, 208};
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < 6; i++) begin
          for (int j = 0; j < 4; j++) begin
            int    errors_before;
            bit    err;
            string what;
            err  = ((i + j) % 3 == 2);
            what = $sformatf("empty last beat %0d cycles after a frame of %0d bytes%s%s", gaps[i], lengths[j],
                             err ? " with an error" : "", (n == 1) ? " in the next codeword" : "");
            errors_before = errors;
            cw_uncorr   = 1'b0;
            cw_index[2] = 0;
            cw_left[2]  = (n == 1) ? lengths[j] : 400;
            empty_in_next_codeword = (n == 1);
            send_fragment_ending(2, 96 + j, lengths[j], 1'b1, err, gaps[i]);
            empty_in_next_codeword = 1'b0;
            send_desc(2, 1'b0, 1'b0);
            wait_idle(2000);
            check_drained(what);
            if (errors != errors_before) begin
              $display("%s: %0d errors", what, errors - errors_before);
            end
          end
        end
      end
    end

    // Fragments of one allocation close together: A leaves its SDU open and
    // B continues it g cycles after A's last beat (0 means the next cycle).
    // A starts a frame with fewer than 8 bytes, starts one with a residue,
    // or itself continues an SDU of an earlier burst. With records (a, b, a)
    // a fragment of another allocation lies between them, which leaves its
    // own SDU open or ends it. Every other play hints a, and the sources of
    // the other plays have no slot, so that their reads take the macro.
    begin
      int lengths [3];
      lengths = '{3, 13, 21};
      for (int mid = 0; mid < 3; mid++) begin
        for (int g = 0; g <= 6; g++) begin
          for (int k = 0; k < 3; k++) begin
            int    a;
            int    b;
            int    first_beat;
            int    errors_before;
            bit    hinted;
            string what;
            hinted = ((g + k) % 2 == 0);
            a      = (hinted ? 100 : 108) + k;
            b      = 104 + g % 3;
            what   = $sformatf("allocation %0s, A of %0d bytes%s, B %0d cycles behind%s",
                               (mid == 0) ? "(a, a)" : (mid == 1) ? "(a, b, a), b open" : "(a, b, a), b ended",
                               lengths[k], (k == 2) ? " continuing" : "", g, hinted ? ", hinted" : "");
            errors_before = errors;
            cw_uncorr = 1'b0;
            if (k == 2) begin
              cw_index[1] = 0;
              cw_left[1]  = 400;
              send_fragment(1, a, 5, 1'b0, 1'b0);
              send_desc(1, 1'b0, 1'b0);
              idle(1, 10);
            end
            cw_index[1] = 0;
            cw_left[1]  = 400;
            if (hinted) begin
              idle(1, 3);
            end
            first_beat = popped[1] + events[1].size() + 1;
            send_fragment(1, a, lengths[k], 1'b0, 1'b0);
            if (mid != 0) begin
              send_fragment_placed(1, b, 1 + (g + k) % 8, mid == 2, 1'b0, -1, 0, 8);
            end
            send_fragment_placed(1, a, 7 + g, 1'b1, 1'b0, -1, g, 8);
            if (hinted) begin
              give_hints(1, first_beat - 3, a, 1, 0, 1);
            end
            send_desc(1, 1'b0, 1'b0);
            wait_idle(2000);
            if (mid == 1) begin
              // b's SDU ends in a burst of its own
              cw_index[1] = 0;
              cw_left[1]  = 400;
              send_fragment(1, b, 4, 1'b1, 1'b0);
              send_desc(1, 1'b0, 1'b0);
              wait_idle(2000);
            end
            check_drained(what);
            if (errors != errors_before) begin
              $display("%s: %0d errors", what, errors - errors_before);
            end
          end
        end
      end
    end

    // Held EOPs: a frame's EOP beat waits in the ring with eg_ready low
    // while 40 or 300 descriptors of its port pass, and takes the verdict of
    // its own codeword however many have passed. The first three hold the
    // EOP in a ring FIFO, the others hold runs of EOPs of several codewords
    // in the head or tail ring's memory.
    play_held_eops("held EOP, 40 descriptors", 1'b0, 1, 40, 16'h0000, 39, 0, 1'b0, 1'b0);
    play_held_eops("held EOP, 300 descriptors", 1'b0, 1, 300, 16'h0000, 39, 0, 1'b0, 1'b0);
    play_held_eops("held EOP of an uncorrectable codeword, 40 descriptors", 1'b0, 1, 40, 16'h0001, 39, 0,
                   1'b0, 1'b0);
    play_held_eops("held EOPs of 8 codewords in the head ring", 1'b0, 8, 30, 16'h0096, 20, 11, 1'b1, 1'b0);
    play_held_eops("held EOPs of 12 codewords in the tail ring", 1'b1, 12, 25, 16'h0A5C, 20, 11, 1'b1, 1'b0);
    play_held_eops("EOPs of 12 codewords in the tail ring, eg_ready high in about one cycle of two",
                   1'b1, 12, 25, 16'h0A5C, 20, 11, 1'b1, 1'b1);

    // Random traffic on all four ports, with losses and back-pressure
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          @(posedge clk_core);
          eg_ready <= ($urandom_range(9) < 9);
          bd_ready <= ($urandom_range(9) < 9);
        end
        eg_ready <= 1'b1;
        bd_ready <= 1'b1;
      end
    join_none
    mixed_records = 1'b1;
    for (int round = 0; round < 40; round++) begin
      int extra;
      for (int p = 0; p < 4; p++) begin
        send_burst(p, 4);
        if ($urandom_range(5) == 0) begin
          send_lost(p, 4 * p + int'($urandom_range(3)));
          send_desc(p, 1'b0, 1'b1);
          idle(p, 4);
        end
      end
      extra = int'($urandom_range(3));
      if (extra == 0) begin
        send_pair(int'($urandom_range(1)));
      end else if (extra == 1) begin
        send_stale_loss(int'($urandom_range(3)));
      end
      while (events[0].size() > 200 || events[1].size() > 200) begin
        @(posedge clk_core);
      end
    end
    wait_idle(20000);
    check_drained("random traffic");
    mixed_records = 1'b0;

    // Prefetch behind a retry: sources 121 on port 0 and 122 on port 1 have
    // no slot and read in the same cycle, so one read retries. The hint for
    // source 120, three cycles ahead of its beat, waits for both and its
    // read is still in flight when the beat asks for it.
    cw_uncorr = 1'b0;
    for (int p = 0; p < 2; p++) begin
      cw_index[p] = 0;
      cw_left[p]  = 200;
    end
    send_fragment(0, 120, 13, 1'b0, 1'b0);
    send_fragment(0, 121, 13, 1'b0, 1'b0);
    send_fragment(1, 122, 13, 1'b0, 1'b0);
    for (int p = 0; p < 2; p++) begin
      send_desc(p, 1'b0, 1'b0);
      idle(p, 10);
    end
    idle(1, events[0].size() - events[1].size());
    begin
      int flight_before;
      int retry_before;
      int start;
      flight_before = ctx_hit_flight;
      retry_before  = ctx_retry;
      for (int p = 0; p < 2; p++) begin
        cw_index[p] = 0;
        cw_left[p]  = 200;
      end
      start = popped[0] + events[0].size() + 1;
      send_fragment(0, 121, 5, 1'b1, 1'b0);
      send_fragment(1, 122, 5, 1'b1, 1'b0);
      idle(0, 1);
      send_fragment(0, 120, 5, 1'b1, 1'b0);
      give_hints(0, start, 120, 1, 0, 1);
      for (int p = 0; p < 2; p++) begin
        send_desc(p, 1'b0, 1'b0);
      end
      wait_idle(2000);
      check_drained("prefetch behind a retry");
      if (ctx_retry == retry_before) begin
        fail("reads of sources 121 and 122 did not retry");
      end
      if (ctx_hit_flight == flight_before) begin
        fail("source 120 did not take its slot in flight");
      end
    end

    // Descriptor queue full: with bd_ready low the queue holds 8 and the
    // output buffer 3, and the next 3 of 14 are dropped
    bd_ready <= 1'b0;
    for (int i = 0; i < 11; i++) begin
      send_desc(2, 1'b0, 1'b0);
    end
    descs_dropped = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send_desc(2, 1'b0, 1'b0);
    end
    descs_dropped = 1'b0;
    repeat (40) @(posedge clk_core);
    bd_ready <= 1'b1;
    wait_idle(2000);
    check_drained("descriptor drops");
    cfg_read(16'h0018, value);
    if (value != 32'd3) begin
      fail($sformatf("bd_drops %0d, want 3", value));
    end

    // Ring full: with eg_ready low, sources 60 and 61 fill port 3's tail ring
    // to 173 beats with whole frames. The refusal cuts source 62 inside the
    // first fragment of its SDU, and sources 63 to 65 start SDUs on the full
    // ring. The rest of those SDUs comes after the ring has drained and must
    // not appear, the next frames of 62 to 64 are whole and clean, and a loss
    // ends the SDU of 65 without a close beat.
    cfg_read(16'h0013, drops_before);
    cfg_read(16'h0017, closes_before);
    collect   = 1'b1;
    cw_uncorr = 1'b0;
    eg_ready <= 1'b0;
    cw_index[3] = 1;
    cw_left[3]  = 100000;
    for (int i = 0; i < 22; i++) begin
      send_fragment(3, 60 + (i % 2), 64, 1'b1, 1'b0);
    end
    send_fragment(3, 62, 200, 1'b0, 1'b0);
    send_fragment(3, 63, 40, 1'b0, 1'b0);
    send_fragment(3, 64, 8, 1'b0, 1'b0);
    send_fragment(3, 65, 16, 1'b0, 1'b0);
    send_desc(3, 1'b0, 1'b0);
    while (events[3].size() != 0) begin
      @(posedge clk_core);
    end
    repeat (50) @(posedge clk_core);
    eg_ready <= 1'b1;
    wait_idle(5000);

    cw_left[3] = 100000;
    send_fragment(3, 62, 40, 1'b0, 1'b0);
    idle(3, 8);
    send_fragment(3, 62, 30, 1'b1, 1'b0);
    send_fragment(3, 63, 24, 1'b1, 1'b0);
    send_fragment(3, 64, 50, 1'b0, 1'b0);
    idle(3, 8);
    send_fragment_ending(3, 64, 0, 1'b1, 1'b0, 0);
    idle(3, 8);
    send_lost(3, 65);
    idle(3, 8);
    for (int s = 60; s < 66; s++) begin
      send_fragment(3, s, 48, 1'b1, 1'b0);
    end
    send_desc(3, 1'b0, 1'b0);
    wait_idle(5000);
    collect = 1'b0;

    begin
      int cut;
      cut = 0;
      for (int s = 60; s < 66; s++) begin
        int n;
        int partial;
        match_dropped(3, s, n, partial);
        if (s < 62 && n != 0) begin
          fail($sformatf("%0d frames of source %0d cut on a ring with room", n, s));
        end
        if (s >= 62 && n != 1) begin
          fail($sformatf("%0d frames of source %0d cut, want 1", n, s));
        end
        if (partial != int'(s == 62)) begin
          fail($sformatf("%0d frames of source %0d closed after part of their bytes", partial, s));
        end
        cut += n;
        if (in_frame[3][s]) begin
          fail("frame left open after ring drops");
        end
      end
      cfg_read(16'h0013, value);
      if (value - drops_before != 32'(cut)) begin
        fail($sformatf("ring_drops3 counted %0d, want %0d", value - drops_before, cut));
      end
      cfg_read(16'h0017, value);
      if (value != closes_before) begin
        fail("lost_closes3 counted a loss on a frame already cut");
      end
    end

    // Traffic after the ring has drained is whole again
    for (int p = 0; p < 4; p++) begin
      send_burst(p, 4);
    end
    wait_idle(5000);
    check_drained("after ring full");

    cfg_read(16'h0014, value);
    if (value == 32'd0) begin
      fail("lost_closes0 did not count");
    end

    // Core reset in mid-traffic: no beat or descriptor is offered while the
    // core is in reset, and traffic after it is whole
    for (int p = 0; p < 4; p++) begin
      send_burst(p, 4);
    end
    repeat (60) @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (8) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      events[p].delete();
      expect_descs[p].delete();
      seq[p] = 0;
      hint_start[p] = -1;
      for (int s = 0; s < 128; s++) begin
        expect_frames[p][s].delete();
        open_frame[p][s]   = 1'b0;
        cont_unknown[p][s] = 1'b0;
        in_frame[p][s]     = 1'b0;
      end
    end
    rst_core_n <= 1'b1;
    repeat (10) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      send_burst(p, 4);
    end
    wait_idle(5000);
    check_drained("after core reset");

    $display("context paths: slot hit with data %0d, slot hit in flight %0d, write-back into a slot %0d (%0d with data or in flight), read through the macro %0d, retry %0d, prefetch %0d, loss close through the macro %0d",
             ctx_hit_data, ctx_hit_flight, ctx_wb_slot, ctx_wb_fetched, ctx_macro, ctx_retry, ctx_prefetch, ctx_loss_macro);
    $display("hints %0d replaced %0d, bursts with hints %0d overlapping %0d without %0d, pair bursts %0d, losses after six hints %0d",
             hints_given, hints_replaced, bursts_hinted, bursts_overlapping, bursts_unhinted, pair_bursts, stale_losses);
    if (ctx_hit_data == 0 || ctx_hit_flight == 0 || ctx_wb_slot == 0 || ctx_macro == 0 || ctx_retry == 0) begin
      fail("a path of the context unit never ran");
    end
    $display("held beats released with bytes %0d, as the EOP %0d, by a close %0d", held_bytes, held_eop, held_close);
    if (held_bytes == 0 || held_eop == 0) begin
      fail("a held beat was never released with bytes or as the EOP");
    end
    $display("ring verdicts of port 0: run starts in the macro %0d, waiting words filled before the verdict %0d and after it %0d (%0d unmarked), waiting slots settled %0d",
             verdict_run_starts, verdict_fills_early, verdict_fills_late, verdict_fills_unmarked, verdict_slot_settles);
    if (verdict_run_starts == 0 || verdict_fills_early == 0 || verdict_fills_late == 0 || verdict_fills_unmarked == 0
        || verdict_slot_settles == 0) begin
      fail("a path of the ring verdicts never ran");
    end
    $display("frames %0d descriptors %0d beats %0d errors %0d", frames_checked, descs_checked, beats_out, errors);
    if (errors == 0 && frames_checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
