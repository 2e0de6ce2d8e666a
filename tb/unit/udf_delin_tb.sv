// Unit bench of the partition front end, played from generated vectors
`timescale 1ns/1ps

module udf_delin_tb;

  localparam int MAX_CYCLES  = 81920;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_SYMBOLS = 163840;
  localparam int MAX_BURSTS  = 64;
  localparam int LATENCY     = 4;

  real   period_ns = 1.0416;
  string test = "offsets";
  string folder = "tests/cases/unit_frontend";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(period_ns / 2.0) clk = !clk;

  // Vectors
  logic [19:0]  stimulus  [MAX_CYCLES];
  logic [52:0]  records   [MAX_RECORDS];
  logic [65:0]  config_words [131];
  logic [59:0]  symbols   [MAX_SYMBOLS];
  logic [127:0] bursts    [MAX_BURSTS];
  logic [31:0]  summary   [7];

  int total_cycles;
  int record_count;
  int symbol_count;
  int burst_count;
  int found_count;
  int lost_count;
  bit withhold;

  // DUT signals
  logic [15:0] phy_data = '0;
  logic        phy_valid = 1'b0;
  logic [31:0] time_now = '0;
  logic        alloc_valid = 1'b0;
  logic [43:0] alloc_data = '0;
  logic        alloc_space;
  logic        frame_valid = 1'b0;
  logic [50:0] frame_count = '0;
  logic        enable = 1'b0;
  logic        thr_req;
  logic [6:0]  thr_onu;
  logic        thr_ack = 1'b0;
  logic [3:0]  thr_value = '0;
  logic        cnt_burst;
  logic        cnt_lost;

  logic        al_valid;
  logic [31:0] al_data;
  logic [3:0]  al_extra;
  logic [15:0] al_extra_mask;
  logic        al_mode;
  logic [15:0] al_keep_early;
  logic [15:0] al_keep_late;
  logic [3:0]  al_late_offset;
  logic [4:0]  al_added;
  logic        al_cw_start;
  logic [7:0]  al_k;
  logic        al_burst_first;
  logic        al_burst_last;
  logic [9:0]  al_index;
  logic        seed_load;
  logic [57:0] seed;
  logic [31:0] descrambled;

  logic        sym_valid;
  logic [15:0] sym_data;
  logic        sym_two;
  logic        sym_first;
  logic        sym_last;
  logic [24:0] sym_info;

  logic         burst_pop = 1'b0;
  logic         burst_valid;
  logic [127:0] burst_head;
  logic         lost_report = 1'b0;

  udf_delin dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .time_now       (time_now),
    .alloc_valid    (alloc_valid),
    .alloc_data     (alloc_data),
    .alloc_space    (alloc_space),
    .frame_valid    (frame_valid),
    .frame_count    (frame_count),
    .delim_xgs      (config_words[0][63:0]),
    .delim_epon     (config_words[1]),
    .window         (config_words[2][15:0]),
    .enable         (enable),
    .thr_req        (thr_req),
    .thr_onu        (thr_onu),
    .thr_ack        (thr_ack),
    .thr_value      (thr_value),
    .cnt_burst      (cnt_burst),
    .cnt_lost       (cnt_lost),
    .al_valid       (al_valid),
    .al_data        (al_data),
    .al_extra        (al_extra),
    .al_extra_mask   (al_extra_mask),
    .al_mode        (al_mode),
    .al_keep_early  (al_keep_early),
    .al_keep_late   (al_keep_late),
    .al_late_offset (al_late_offset),
    .al_added       (al_added),
    .al_cw_start    (al_cw_start),
    .al_k           (al_k),
    .al_burst_first (al_burst_first),
    .al_burst_last  (al_burst_last),
    .al_index       (al_index),
    .seed_load      (seed_load),
    .seed           (seed),
    .burst_pop      (burst_pop),
    .burst_valid    (burst_valid),
    .burst_lost     (burst_head[127]),
    .burst_mode     (burst_head[126]),
    .burst_onu      (burst_head[125:119]),
    .burst_ploam    (burst_head[118]),
    .burst_time     (burst_head[117:86]),
    .burst_allocs   (burst_head[85:84]),
    .burst_alloc0   (burst_head[83:77]),
    .burst_size0    (burst_head[76:64]),
    .burst_dbru0    (burst_head[63]),
    .burst_alloc1   (burst_head[62:56]),
    .burst_size1    (burst_head[55:43]),
    .burst_dbru1    (burst_head[42]),
    .burst_alloc2   (burst_head[41:35]),
    .burst_size2    (burst_head[34:22]),
    .burst_dbru2    (burst_head[21]),
    .burst_alloc3   (burst_head[20:14]),
    .burst_size3    (burst_head[13:1]),
    .burst_dbru3    (burst_head[0]),
    .lost_report    (lost_report)
  );

  udf_descr u_descr (
    .clk       (clk),
    .seed_load (seed_load),
    .seed      (seed),
    .in_valid  (al_valid),
    .in_mode   (al_mode),
    .in_data   (al_data),
    .in_extra   (al_extra),
    .out_data  (descrambled)
  );

  udf_compact u_compact (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (al_valid),
    .in_data        (descrambled),
    .in_extra        (al_extra),
    .in_extra_mask   (al_extra_mask),
    .in_mode        (al_mode),
    .in_clear       (seed_load),
    .in_keep_early  (al_keep_early),
    .in_keep_late   (al_keep_late),
    .in_late_offset (al_late_offset),
    .in_added       (al_added),
    .in_cw_start    (al_cw_start),
    .in_k           (al_k),
    .in_burst_first (al_burst_first),
    .in_burst_last  (al_burst_last),
    .in_index       (al_index),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_two        (sym_two),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_info       (sym_info)
  );

  // Checking state
  int cycle = -1;
  int errors = 0;
  int next_record = 0;
  int next_symbol = 0;
  int next_burst = 0;
  int burst_pulses = 0;
  int lost_pulses = 0;
  int threshold_wait = 0;
  int pop_wait = 0;
  int worst_xgs = 0;
  int worst_epon = 0;
  int late_epon = 0;
  int codeword_count = 0;
  int highest_index = 0;
  int lost_waiting = 0;
  int most_waiting = 0;
  int reports = 0;
  int queued = 0;
  int most_queued = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Compactor bounds, checked here because the design's own registers are
  // random before the first reset in gate-level runs
  always @(posedge clk) begin
    if (rst_n && u_compact.in_valid) begin
      if (u_compact.new_fill > 7'(u_compact.ACC))
        fail("compactor accumulator overflow");
      if (u_compact.incoming && u_compact.queue_count[1])
        fail("compactor codeword queue overflow");
    end
  end

  // Burst-start decision. Registered hits in a searching window load the offset, the burst-active flag and
  // the block distance in the next cycle, and the first chunk leaves then with the burst's mode unless word
  // N + 1 is still missing. The hits and decision registers are internal, so we read them by name.
  int          decide_delay = 1;
  logic [2:0]  decision_seen = '0;
  logic [15:0] decision_hits [3];
  logic        active_before = 1'b0;
  logic        pending_before = 1'b0;
  int          entries_pushed = 0;
  int          decisions = 0;
  int          last_mode = -1;
  logic [15:0] offsets_decided [2] = '{16'h0000, 16'h0000};
  logic [15:0] offsets_after_change [2] = '{16'h0000, 16'h0000};

  function automatic int highest_hit(input logic [15:0] hits);
    for (int offset = 15; offset >= 0; offset--) begin
      if (hits[offset]) return offset;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic event_now;
    logic rose;
    logic first_chunk;
    int   offset;
    int   mode;

    if (rst_n) begin
      event_now = dut.u_corr.hit_valid && dut.u_corr.hit_any && dut.searching;
      rose = dut.active && !active_before;
      first_chunk = al_valid && al_cw_start && (al_index == 10'd0);

      assert (rose || !decision_seen[decide_delay - 1])
      else fail($sformatf("burst-active flag still low %0d cycles after registered hits that decide", decide_delay));
      assert (!rose || decision_seen[decide_delay - 1])
      else fail($sformatf("burst-active flag rose without registered hits that decide %0d cycles before", decide_delay));

      if (decision_seen[decide_delay - 1]) begin
        offset = highest_hit(decision_hits[decide_delay - 1]);
        mode = (entries_pushed < burst_count) ? int'(bursts[entries_pushed][126]) : -1;
        assert (dut.offset_value == 4'(offset) && dut.offset_select == 16'(1 << offset))
        else fail($sformatf("decision loaded offset %0d (%h), highest registered hit %0d",
                            dut.offset_value, dut.offset_select, offset));
        if (mode == 1) begin
          assert (dut.block_distance == 7'(50 - offset))
          else fail($sformatf("decision loaded block distance %0d at offset %0d", dut.block_distance, offset));
        end
        assert (int'(dut.mode) == mode)
        else fail($sformatf("mode %0d at the decision of burst %0d, expected %0d", dut.mode, entries_pushed, mode));
        assert (first_chunk || dut.first_pending)
        else fail($sformatf("no first chunk and none pending after the decision at offset %0d", offset));
        if (first_chunk) begin
          assert (int'(al_mode) == mode && int'(al_extra) == offset)
          else fail($sformatf("first chunk with mode %0d and offset %0d, expected %0d and %0d",
                              al_mode, al_extra, mode, offset));
        end
        if (mode >= 0) begin
          decisions++;
          offsets_decided[mode][offset] = 1'b1;
          if (last_mode >= 0 && last_mode != mode) begin
            offsets_after_change[mode][offset] = 1'b1;
          end
          last_mode = mode;
        end
      end else if (first_chunk) begin
        assert (pending_before)
        else fail("first chunk without a decision or a pending first word");
      end

      entries_pushed += int'(cnt_burst) + int'(cnt_lost);
      decision_seen = {decision_seen[1:0], event_now};
      decision_hits[2] = decision_hits[1];
      decision_hits[1] = decision_hits[0];
      decision_hits[0] = dut.u_corr.hits;
      active_before = dut.active;
      pending_before = dut.first_pending;
    end
  end

  task automatic check_symbol(input logic [7:0] value, inout logic saw_first, inout logic saw_last,
                              inout logic [24:0] info);
    logic [59:0] expected;
    int latency;
    if (next_symbol >= symbol_count) begin
      fail("symbol beyond the expected stream");
      return;
    end
    expected = symbols[next_symbol];
    if (value !== expected[7:0]) begin
      fail($sformatf("symbol %0d is %02x, expected %02x", next_symbol, value, expected[7:0]));
    end
    if (expected[34]) begin
      saw_first = 1'b1;
      info = {expected[32:8]};
    end
    if (expected[33]) begin
      saw_last = 1'b1;
      latency = cycle - int'(expected[55:36]);
      if (latency != int'(expected[59:56])) begin
        fail($sformatf("codeword ends %0d cycles after its last word, expected %0d", latency, expected[59:56]));
      end
      if (expected[35]) begin
        if (latency > worst_epon) worst_epon = latency;
        if (latency != LATENCY) late_epon++;
      end else begin
        if (latency > worst_xgs) worst_xgs = latency;
        if (latency != LATENCY) fail($sformatf("XGS-PON codeword ends %0d cycles after its last word", latency));
      end
    end
    next_symbol++;
  endtask

  always @(posedge clk) begin
    logic saw_first;
    logic saw_last;
    logic [24:0] info;

    if (rst_n) begin
      // symbol stream
      if (sym_valid) begin
        saw_first = 1'b0;
        saw_last = 1'b0;
        info = '0;
        check_symbol(sym_data[15:8], saw_first, saw_last, info);
        if (sym_two) begin
          check_symbol(sym_data[7:0], saw_first, saw_last, info);
        end
        if (sym_first !== saw_first) fail($sformatf("sym_first is %b, expected %b", sym_first, saw_first));
        if (sym_last !== saw_last) fail($sformatf("sym_last is %b, expected %b", sym_last, saw_last));
        if (saw_first && (sym_info !== info)) fail($sformatf("sym_info is %h, expected %h", sym_info, info));

        // codeword index, counted here as well as in the vectors
        if (saw_first) begin
          codeword_count = sym_info[15] ? 0 : codeword_count + 1;
          if (int'(sym_info[13:4]) != codeword_count)
            fail($sformatf("codeword index %0d, counted %0d since burst_first", sym_info[13:4], codeword_count));
          if (codeword_count > highest_index) highest_index = codeword_count;
        end
      end

      // burst queue
      if (burst_pop) begin
        if (next_burst >= burst_count) begin
          fail("burst queue entry beyond the expected list");
        end else if (burst_head !== bursts[next_burst]) begin
          fail($sformatf("burst %0d is %h, expected %h", next_burst, burst_head, bursts[next_burst]));
        end
        next_burst++;
      end
      burst_pulses += int'(cnt_burst);
      lost_pulses += int'(cnt_lost);

      // A push while four entries wait means a window opened on a full queue.
      if ((cnt_burst || cnt_lost) && queued >= 4) fail("burst pushed while four queue entries wait");
      queued += int'(cnt_burst) + int'(cnt_lost) - int'(burst_pop && burst_valid);
      if (queued > most_queued) most_queued = queued;

      // lost bursts pushed and not yet reported
      if (cnt_lost && lost_waiting >= 5) fail("lost burst pushed while five wait to be reported");
      if (lost_report && lost_waiting == 0) fail("lost_report with no lost burst waiting");
      lost_waiting += int'(cnt_lost) - int'(lost_report);
      reports += int'(lost_report);
      if (lost_waiting > most_waiting) most_waiting = lost_waiting;

      cycle++;

      // PHY words
      if (cycle < total_cycles) begin
        phy_valid <= stimulus[cycle][16];
        phy_data <= stimulus[cycle][15:0];
        enable <= stimulus[cycle][17];
      end else begin
        phy_valid <= 1'b0;
      end
      time_now <= 32'(cycle);

      // grant records
      alloc_valid <= 1'b0;
      frame_valid <= 1'b0;
      if ((next_record < record_count) && alloc_space) begin
        if (records[next_record][51]) begin
          frame_valid <= 1'b1;
          frame_count <= records[next_record][50:0];
        end else begin
          alloc_valid <= 1'b1;
          alloc_data <= records[next_record][43:0];
        end
        next_record++;
      end

      // threshold reads answered two cycles after the request
      thr_ack <= 1'b0;
      if (thr_req && !thr_ack) begin
        threshold_wait++;
        if (threshold_wait == 2) begin
          thr_ack <= 1'b1;
          thr_value <= config_words[3 + int'(thr_onu)][3:0];
          threshold_wait = 0;
        end
      end

      // the parser takes queue entries after a short wait, and reports a lost one as it takes it unless the
      // vectors give the reports. While the vectors hold the pops, the wait starts again.
      burst_pop <= 1'b0;
      lost_report <= withhold && (cycle < total_cycles) && stimulus[cycle][18];
      if ((cycle < total_cycles) && stimulus[cycle][19]) begin
        pop_wait = 0;
      end else if (burst_valid && !burst_pop) begin
        pop_wait++;
        if (pop_wait == 3) begin
          burst_pop <= 1'b1;
          if (!withhold) lost_report <= burst_head[127];
          pop_wait = 0;
        end
      end

      if (cycle == total_cycles) begin
        if (next_symbol != symbol_count) fail($sformatf("%0d of %0d symbols seen", next_symbol, symbol_count));
        if (next_burst != burst_count) fail($sformatf("%0d of %0d queue entries seen", next_burst, burst_count));
        if (burst_pulses != found_count) fail($sformatf("%0d cnt_burst pulses, expected %0d", burst_pulses, found_count));
        if (lost_pulses != lost_count) fail($sformatf("%0d cnt_lost pulses, expected %0d", lost_pulses, lost_count));
        if (reports != lost_count) fail($sformatf("%0d lost reports, expected %0d", reports, lost_count));
        $display("test %s: %0d symbols, %0d bursts, latest codeword end XGS-PON %0d, 10G-EPON %0d cycles (%0d 10G-EPON codewords late), highest codeword index %0d",
                 test, next_symbol, next_burst, worst_xgs, worst_epon, late_epon, highest_index);
        $display("decisions: %0d, offsets XGS-PON %0d and 10G-EPON %0d of 16, after a change of standard %0d and %0d of 16",
                 decisions, $countones(offsets_decided[0]), $countones(offsets_decided[1]),
                 $countones(offsets_after_change[0]), $countones(offsets_after_change[1]));
        if (test == "switch" && (offsets_after_change[0] != 16'hFFFF || offsets_after_change[1] != 16'hFFFF))
          fail("the switch run must decide every offset of both standards right after the other standard");
        $display("queue entries waiting: at most %0d", most_queued);
        if (test == "queuefull" && most_queued < 4) fail("four queue entries never waited at once");
        if (withhold) $display("lost bursts waiting to be reported: at most %0d", most_waiting);
        if (withhold && most_waiting < 5) fail("five lost bursts never waited at once");
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("%0d errors", errors);
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("dir=%s", folder));
    if ($test$plusargs("wrong_expect")) begin
      decide_delay = 2;
    end
    $readmemh({folder, "/", test, "_stim.hex"}, stimulus);
    $readmemh({folder, "/", test, "_rec.hex"}, records);
    $readmemh({folder, "/", test, "_cfg.hex"}, config_words);
    $readmemh({folder, "/", test, "_sym.hex"}, symbols);
    $readmemh({folder, "/", test, "_bq.hex"}, bursts);
    $readmemh({folder, "/", test, "_sum.hex"}, summary);
    if ($isunknown(summary[0]) || (summary[0] == 32'd0)) begin
      $display("no vectors for test %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    total_cycles = int'(summary[0]);
    record_count = int'(summary[1]);
    symbol_count = int'(summary[2]);
    burst_count = int'(summary[3]);
    found_count = int'(summary[4]);
    lost_count = int'(summary[5]);
    withhold = (summary[6] == 32'd1);
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #(period_ns * (MAX_CYCLES + 200));
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
