// Top-level testbench of udf_top
`timescale 1ns / 1ps

module udf_tb;

  import udf_tb_case_pkg::*;

  localparam int        LATENCY_LIMIT  = 96;
  localparam int        LATENCY_SPREAD = 3;
  localparam bit [31:0] ID_VALUE       = 32'h55DF0001;
  localparam int        CFG_TIMEOUT    = 400;
  localparam int        DRAIN_CYCLES   = 300;
  localparam int        RESET_CYCLES   = 8;
  localparam int        READY_DROP_EDGE = 3;
  localparam int        RESET_EDGE      = 4;

  localparam int ACCESS_DONE      = 0;
  localparam int ACCESS_ABANDONED = 1;
  localparam int ACCESS_TIMEOUT   = 2;

  // Pins
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [15:0] phy_data[4];
  logic [3:0]  phy_valid = '0;
  logic        gnt_valid = 1'b0;
  logic [47:0] gnt_data = '0;
  logic        gnt_ready;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic        eg_valid;
  logic        eg_ready = 1'b0;
  logic [63:0] eg_data;
  logic        eg_sop;
  logic        eg_eop;
  logic [2:0]  eg_bytes;
  logic [1:0]  eg_port;
  logic [6:0]  eg_source;
  logic        eg_err;
  logic        bd_valid;
  logic        bd_ready = 1'b0;
  logic [71:0] bd_data;
  logic [19:0] scan_out;

  udf_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .phy0_data  (phy_data[0]),
    .phy0_valid (phy_valid[0]),
    .phy1_data  (phy_data[1]),
    .phy1_valid (phy_valid[1]),
    .phy2_data  (phy_data[2]),
    .phy2_valid (phy_valid[2]),
    .phy3_data  (phy_data[3]),
    .phy3_valid (phy_valid[3]),
    .gnt_valid  (gnt_valid),
    .gnt_data   (gnt_data),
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
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_bytes   (eg_bytes),
    .eg_port    (eg_port),
    .eg_source  (eg_source),
    .eg_err     (eg_err),
    .bd_valid   (bd_valid),
    .bd_ready   (bd_ready),
    .bd_data    (bd_data),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  int    seed;
  real   core_period;
  real   cfg_period;
  real   cfg_phase;

  // Core-side state
  int unsigned cycle = 0;
  int          traffic_cycle = 0;
  bit          traffic_on = 0;
  bit          judge = 0;
  int          core_low_calls = 0;
  int          core_high_calls = 0;
  int          core_last_low_run = 0;
  event        core_tick;

  // Register-port state
  int unsigned cfg_cycle = 0;
  bit          judge_cfg = 0;
  int          cfg_low_calls = 0;
  int          cfg_high_calls = 0;
  int          cfg_last_low_run = 0;
  bit          cfg_abandon = 0;
  bit          cfg_ack_seen = 0;
  int unsigned access_start_cycle = 0;
  int unsigned access_end_cycle = 0;
  int unsigned access_start_cfg = 0;
  int unsigned access_end_cfg = 0;
  event        cfg_tick;

  // Case and scoreboard
  udf_case tc;
  bit      score_on = 1'b1;
  bit      latency_on = 0;
  bit      spread_on = 0;
  int      egress_pct = 100;
  int      bd_pct = 100;
  int      exp_frame_q[512][$];
  int      exp_desc_q[4][$];
  bit      open_frame[512] = '{default: 0};
  int      open_index[512] = '{default: 0};
  int      open_pos[512] = '{default: 0};
  bit      open_bad[512] = '{default: 0};
  int      first_watch[512][$];
  int      delim_cycle[$];
  int      cwend_cycle[$];
  bit      time_known = 0;
  bit [31:0] time_offset = 0;
  int      latency_min = 0;
  int      latency_max = 0;
  int      latency_worst = 0;
  int      beat_worst = -1;
  int      latency_checks = 0;
  int      frames_seen = 0;
  int      descs_seen = 0;
  int      bad_frames_seen = 0;
  int      lost_descs_seen = 0;
  int      mismatches = 0;
  int      pending_frames = 0;
  int      pending_descs = 0;
  int      watch_desc = -1;
  bit      watch_seen = 0;

  // Frames that a full ring may cut
  bit      cut_case = 0;
  int      marked_frames[4] = '{default: 0};
  int      cut_frames[4] = '{default: 0};
  int      dropped_frames[4] = '{default: 0};

  // Traffic players
  bit      stretch = 0;
  int      stretch_total = 0;
  int      port_bursts[4][$];
  int      next_burst[4] = '{default: 0};
  bit      in_burst[4] = '{default: 0};
  int      current_burst[4] = '{default: 0};
  int      word_index[4] = '{default: 0};
  int      port_free_at[4] = '{default: 0};
  int      gap_extra[4] = '{default: 0};
  int      idle_left[4] = '{default: 0};
  int      words_driven[4] = '{default: 0};
  int      last_word_cycle = 0;
  int      gnt_next = 0;
  int      gnt_preoffer = 0;
  bit      extra_gnt_on = 0;
  bit [47:0] extra_gnt = 0;

  // Grant records held on the bus across a core reset
  bit        gnt_flood = 0;
  bit [47:0] flood_record = 0;
  bit        edge_watch = 0;
  int        taken_edges[$];
  bit        reset_watch = 0;
  int        reset_edge = -1;

  // Egress and descriptor monitors
  bit          eg_hold = 0;
  logic [78:0] eg_held_beat = 0;
  int          eg_offer_cycle = 0;
  bit          bd_hold = 0;
  logic [71:0] bd_held_data = 0;
  int          bd_offer_cycle = 0;

  // Failures
  int errors = 0;
  int error_kinds[string];
  int message_limit = 8;

  function automatic void fail(string message, string kind = "other");
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= message_limit)
      $display("ERROR %s at core cycle %0d: %s", kind, cycle, message);
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0);
      clk_cfg = ~clk_cfg;
    end
  endtask

  // Inputs move a fifth of a period after each edge and outputs are read
  // there, so neither side races the clock edge, gated clocks included.
  task automatic run_core_steps();
    forever begin
      @(posedge clk_core);
      #(core_period * 0.2);
      core_step();
      ->core_tick;
      if (edge_watch)
        watch_grant_edge();
    end
  endtask

  // Records taken at the coming clk_core edge, read just ahead of it, so
  // that a gnt_ready cleared between the bench's step and the edge counts
  task automatic watch_grant_edge();
    #(core_period * 0.7);
    if (gnt_valid === 1'b1 && gnt_ready === 1'b1)
      taken_edges.push_back(cycle + 1);
  endtask

  task automatic run_cfg_steps();
    forever begin
      @(posedge clk_cfg);
      #(cfg_period * 0.2);
      cfg_step();
      ->cfg_tick;
    end
  endtask

  // Core step
  // A reset pin moves only between the bench's step and the next edge, so
  // the step after edge k of a reset has seen the pin k times. The release
  // is counted in the same way, and the logic is free at its edge RESET_EDGE.
  function automatic bit core_reset_expected(int from_edge);
    return core_low_calls >= from_edge ||
           (core_high_calls >= 1 && core_high_calls < RESET_EDGE && core_last_low_run >= RESET_EDGE);
  endfunction

  task automatic core_step();
    cycle++;

    // The first cycle after the core reset's start without the held beat
    // or descriptor marks the edge at which the core logic took its reset
    if (reset_watch && reset_edge < 0 && (eg_valid !== 1'b1 || bd_valid !== 1'b1))
      reset_edge = cycle;

    if (!rst_core_n) begin
      core_low_calls++;
      core_high_calls = 0;
      core_last_low_run = core_low_calls;
      if (core_low_calls >= READY_DROP_EDGE)
        judge = 1;
    end
    else begin
      core_low_calls = 0;
      core_high_calls++;
    end

    if (judge && core_reset_expected(READY_DROP_EDGE) && gnt_ready !== 1'b0)
      fail("gnt_ready is not low in core reset", "reset");
    if (judge && core_reset_expected(RESET_EDGE)) begin
      if (eg_valid !== 1'b0)
        fail("eg_valid is not low in core reset", "reset");
      if (bd_valid !== 1'b0)
        fail("bd_valid is not low in core reset", "reset");
    end
    if (!rst_core_n) begin
      eg_hold = 0;
      bd_hold = 0;
    end
`ifdef UDF_RTL_PROBES
    probe_step();
`endif

    egress_step();
    descriptor_step();
    grant_step();
    phy_step();

    if (traffic_on)
      traffic_cycle++;
  endtask

`ifdef UDF_RTL_PROBES
  // RTL probes
  // Neither the context unit's write-back queues nor the stitchers' spill
  // queues check for a full queue, and the context unit's read paths do not
  // show at the pins, so RTL runs watch them from inside the design. Netlist
  // runs have no such hierarchy and must leave UDF_RTL_PROBES undefined.
  int wb_peak[2] = '{default: 0};
  int spill_peak[4] = '{default: 0};
  int burst_peak[4] = '{default: 0};
  int aside_peak[4] = '{default: 0};
  int all_full[4] = '{default: 0};
  int window_held[4] = '{default: 0};
  int waiting_peak[4] = '{default: 0};
  int report_held[4] = '{default: 0};
  int event_peak[4] = '{default: 0};
  int event_taken[4] = '{default: 0};
  int ctx_hit_data = 0;
  int ctx_hit_flight = 0;
  int ctx_macro = 0;
  int ctx_macro_loss = 0;
  int ctx_retry = 0;
  int ctx_own_fill = 0;
  int ctx_prefetch = 0;
  int ctx_wb_ready = 0;
  int ctx_wb_waiting = 0;
  int ctx_wb_hint = 0;
  int slot_beats[4] = '{default: 0};
  int slot_waited[4] = '{default: 0};

  // Demand is what the queue holds after the coming edge, and more than
  // its entries means that a push overwrites one still waiting.
  task automatic watch_queue(string name, int entries, int demand, inout int peak);
    if (demand > peak)
      peak = demand;
    if (demand > entries)
      fail($sformatf("%s needs %0d entries and has %0d", name, demand, entries), "queues");
  endtask

  task automatic probe_step();
    int         pending[4];
    int         burst[4];
    int         aside[4];
    int         waiting[4];
    logic [3:0] armed;
    logic [3:0] active;
    logic [3:0] reached;
    int         burst_entries;
    int         aside_entries;
    int         demand;
    int         slot;
    logic [3:0] lost_go;
    logic [3:0] snoop;
    int         events[4];
    int         event_span;
    logic [3:0] event_in;
    logic [3:0] event_out;
    logic [3:0] taken;
    logic [3:0] slot_write;
    logic [3:0] slot_wait;

    if (!judge || dut.core_rst_n !== 1'b1)
      return;

    // Write-back queue of each pair of ports
    for (int m = 0; m < 2; m++) begin
      demand = $countones(dut.u_ctx.queue_valid[m]) + int'(dut.u_ctx.wb_valid[2 * m]) +
               int'(dut.u_ctx.wb_valid[2 * m + 1]) - int'(dut.u_ctx.queue_pop[m]);
      watch_queue($sformatf("write-back queue of ports %0d and %0d", 2 * m, 2 * m + 1),
                  $bits(dut.u_ctx.queue_valid[m]), demand, wb_peak[m]);
    end

    // Spill queue of each stitcher, after the ring takes one beat
    pending = '{int'(dut.u_stitch0.pending_count), int'(dut.u_stitch1.pending_count),
                int'(dut.u_stitch2.pending_count), int'(dut.u_stitch3.pending_count)};
    for (int p = 0; p < 4; p++)
      watch_queue($sformatf("spill queue of port %0d", p), $size(dut.u_stitch0.spill),
                  pending[p] > 0 ? pending[p] - 1 : 0, spill_peak[p]);

    // Burst queue and set-aside entries of each port, lost bursts waiting for
    // their report, and windows that only the full burst queue or the waiting
    // lost bursts keep closed
    burst = '{int'(dut.u_port0.u_delin.queue_count), int'(dut.u_port1.u_delin.queue_count),
              int'(dut.u_port2.u_delin.queue_count), int'(dut.u_port3.u_delin.queue_count)};
    aside = '{int'(dut.u_port0.u_parse.aside_count), int'(dut.u_port1.u_parse.aside_count),
              int'(dut.u_port2.u_parse.aside_count), int'(dut.u_port3.u_parse.aside_count)};
    waiting = '{int'(dut.u_port0.u_delin.lost_waiting), int'(dut.u_port1.u_delin.lost_waiting),
                int'(dut.u_port2.u_delin.lost_waiting), int'(dut.u_port3.u_delin.lost_waiting)};
    armed = {dut.u_port3.u_delin.armed, dut.u_port2.u_delin.armed, dut.u_port1.u_delin.armed,
             dut.u_port0.u_delin.armed};
    active = {dut.u_port3.u_delin.active, dut.u_port2.u_delin.active, dut.u_port1.u_delin.active,
              dut.u_port0.u_delin.active};
    reached = {dut.u_port3.u_delin.start_reached, dut.u_port2.u_delin.start_reached,
               dut.u_port1.u_delin.start_reached, dut.u_port0.u_delin.start_reached};
    burst_entries = $size(dut.u_port0.u_delin.queue_entry);
    aside_entries = $size(dut.u_port0.u_parse.aside);
    for (int p = 0; p < 4; p++) begin
      if (burst[p] > burst_peak[p])
        burst_peak[p] = burst[p];
      if (aside[p] > aside_peak[p])
        aside_peak[p] = aside[p];
      if (burst[p] == burst_entries && aside[p] == aside_entries)
        all_full[p]++;
      if (waiting[p] > waiting_peak[p])
        waiting_peak[p] = waiting[p];
      if (burst[p] == burst_entries && armed[p] && !active[p] && reached[p])
        window_held[p]++;
      else if (waiting[p] > aside_entries && armed[p] && !active[p] && reached[p])
        report_held[p]++;
    end

    // Lost events waiting in each stitcher, and fragments that find an event
    // of their own source still waiting. The queue refuses an event whenever
    // it is full, even in the cycle in which one leaves. Its pointers count
    // to twice its entries.
    event_span = 2 * $size(dut.u_stitch0.lost_queue);
    events = '{(int'(dut.u_stitch0.lost_write_ptr) - int'(dut.u_stitch0.lost_read_ptr) + event_span) % event_span,
               (int'(dut.u_stitch1.lost_write_ptr) - int'(dut.u_stitch1.lost_read_ptr) + event_span) % event_span,
               (int'(dut.u_stitch2.lost_write_ptr) - int'(dut.u_stitch2.lost_read_ptr) + event_span) % event_span,
               (int'(dut.u_stitch3.lost_write_ptr) - int'(dut.u_stitch3.lost_read_ptr) + event_span) % event_span};
    event_in = {dut.u_stitch3.lost_valid, dut.u_stitch2.lost_valid, dut.u_stitch1.lost_valid,
                dut.u_stitch0.lost_valid};
    event_out = {dut.u_stitch3.lost_go, dut.u_stitch2.lost_go, dut.u_stitch1.lost_go,
                 dut.u_stitch0.lost_go};
    taken = {dut.u_stitch3.loss_first, dut.u_stitch2.loss_first, dut.u_stitch1.loss_first,
             dut.u_stitch0.loss_first};
    for (int p = 0; p < 4; p++) begin
      demand = events[p] + int'(event_in[p]);
      if (events[p] < $size(dut.u_stitch0.lost_queue))
        demand -= int'(event_out[p]);
      watch_queue($sformatf("lost-event queue of port %0d", p), $size(dut.u_stitch0.lost_queue), demand,
                  event_peak[p]);
      event_taken[p] += int'(taken[p]);
    end

    // Context reads and write-backs by path
    lost_go = {dut.u_stitch3.lost_go, dut.u_stitch2.lost_go, dut.u_stitch1.lost_go,
               dut.u_stitch0.lost_go};
    for (int p = 0; p < 4; p++) begin
      slot = 4 * p + int'(dut.u_ctx.hit_slot[p]);
      if (dut.u_ctx.read_request[p] && dut.u_ctx.read_hit[p]) begin
        if (dut.u_ctx.slot_filled[slot])
          ctx_hit_data++;
        else
          ctx_hit_flight++;
      end
      if (dut.u_ctx.macro_read[p]) begin
        ctx_macro++;
        if (lost_go[p])
          ctx_macro_loss++;
      end
      if (dut.u_ctx.retry_grant[p])
        ctx_retry++;
      if ((dut.u_ctx.macro_read[p] || dut.u_ctx.retry_grant[p]) &&
          dut.u_ctx.slot_fetch[4 * p +: 4] != 4'd0)
        ctx_own_fill++;
      snoop = dut.u_ctx.wb_valid[p] ? dut.u_ctx.slot_snoop[4 * p +: 4] : 4'd0;
      if ((snoop & dut.u_ctx.slot_waiting[4 * p +: 4]) != 4'd0)
        ctx_wb_waiting++;
      if ((snoop & ~dut.u_ctx.slot_waiting[4 * p +: 4]) != 4'd0)
        ctx_wb_ready++;
      if (dut.u_ctx.wb_valid[p] && dut.u_ctx.hint_valid[p] &&
          dut.u_ctx.wb_source[7 * p +: 7] == dut.u_ctx.hint_source[7 * p +: 7])
        ctx_wb_hint++;
    end
    for (int m = 0; m < 2; m++)
      ctx_prefetch += int'(dut.u_ctx.prefetch_grant[m]);

    // Beats into each port's priority slot, and those that wait there for
    // their verdict
    slot_write = {dut.u_stitch3.write_pri, dut.u_stitch2.write_pri, dut.u_stitch1.write_pri,
                  dut.u_stitch0.write_pri};
    slot_wait = {dut.u_stitch3.write_waits, dut.u_stitch2.write_waits, dut.u_stitch1.write_waits,
                 dut.u_stitch0.write_waits};
    for (int p = 0; p < 4; p++) begin
      slot_beats[p] += int'(slot_write[p]);
      slot_waited[p] += int'(slot_write[p] && slot_wait[p]);
    end
  endtask

  task automatic report_probes();
    $write("queue peaks: write-back %0d and %0d of %0d, spill %0d %0d %0d %0d of %0d, ",
           wb_peak[0], wb_peak[1], $bits(dut.u_ctx.queue_valid[0]), spill_peak[0], spill_peak[1],
           spill_peak[2], spill_peak[3], $size(dut.u_stitch0.spill));
    $write("burst %0d %0d %0d %0d of %0d, ", burst_peak[0], burst_peak[1], burst_peak[2],
           burst_peak[3], $size(dut.u_port0.u_delin.queue_entry));
    $write("set-aside %0d %0d %0d %0d of %0d, ", aside_peak[0], aside_peak[1], aside_peak[2],
           aside_peak[3], $size(dut.u_port0.u_parse.aside));
    $write("all full %0d %0d %0d %0d cycles, window held %0d %0d %0d %0d cycles, ", all_full[0],
           all_full[1], all_full[2], all_full[3], window_held[0], window_held[1], window_held[2],
           window_held[3]);
    $display("lost waiting %0d %0d %0d %0d, held for reports %0d %0d %0d %0d cycles", waiting_peak[0],
             waiting_peak[1], waiting_peak[2], waiting_peak[3], report_held[0], report_held[1],
             report_held[2], report_held[3]);
    $display("lost events: peak %0d %0d %0d %0d of %0d, %0d %0d %0d %0d fragments ahead of their own loss",
             event_peak[0], event_peak[1], event_peak[2], event_peak[3], $size(dut.u_stitch0.lost_queue),
             event_taken[0], event_taken[1], event_taken[2], event_taken[3]);
    $write("context reads: %0d from a slot with data, %0d from a slot in flight, ", ctx_hit_data,
           ctx_hit_flight);
    $write("%0d through the macro (%0d loss closes), %0d retries, ", ctx_macro, ctx_macro_loss,
           ctx_retry);
    $display("%0d filling their own waiting slot", ctx_own_fill);
    $display("context prefetches: %0d", ctx_prefetch);
    $write("context write-backs: %0d into a slot with data or in flight, %0d into a waiting slot, ",
           ctx_wb_ready, ctx_wb_waiting);
    $display("%0d in the cycle of their source's hint", ctx_wb_hint);
    $display("priority slot: beats %0d %0d %0d %0d, waited %0d %0d %0d %0d", slot_beats[0], slot_beats[1],
             slot_beats[2], slot_beats[3], slot_waited[0], slot_waited[1], slot_waited[2], slot_waited[3]);
  endtask
`endif

  // Egress
  task automatic egress_step();
    logic [78:0] beat;
    bit          fresh;
    int          key;

    beat = {eg_data, eg_sop, eg_eop, eg_bytes, eg_port, eg_source, eg_err};
    if (judge && eg_hold)
      assert (eg_valid === 1'b1 && beat === eg_held_beat)
      else $error("egress beat changed while eg_ready was low, core cycle %0d", cycle);

    fresh = judge && eg_valid === 1'b1 && !eg_hold;
    if (fresh)
      eg_offer_cycle = traffic_cycle;

    if (fresh && score_on && latency_on) begin
      key = {eg_port, eg_source};
      check_first_beat(key);
    end

    eg_ready = egress_pct >= 100 || $urandom_range(99) < egress_pct;
    if (traffic_on && tc.held(traffic_cycle))
      eg_ready = 0;

    if (judge && eg_valid === 1'b1 && eg_ready && rst_core_n && score_on)
      take_beat();

    eg_hold = judge && eg_valid === 1'b1 && !eg_ready;
    eg_held_beat = beat;
  endtask

  // A first record is met by the first beat of its source that belongs to its
  // frame and ends past its byte offset, or that belongs to a later frame. The
  // beat is judged before it is taken, so the open frame's position is the
  // beat's first byte.
  task automatic check_first_beat(int key);
    int watch;
    int burst;
    int frame;
    int beat_end;
    int latency;
    string what;
    int kept[$];

    frame = -1;
    if (eg_sop && exp_frame_q[key].size() != 0)
      frame = exp_frame_q[key][0];
    else if (!eg_sop && open_frame[key])
      frame = open_index[key];
    beat_end = (eg_sop ? 0 : open_pos[key]) + (eg_bytes == 3'd0 ? 8 : int'(eg_bytes));

    for (int i = 0; i < first_watch[key].size(); i++) begin
      watch = first_watch[key][i];
      if (frame < 0 || frame < tc.first_frame[watch] ||
          (frame == tc.first_frame[watch] && beat_end <= tc.first_offset[watch])) begin
        kept.push_back(watch);
        continue;
      end
      burst = tc.burst_index[tc.first_burst[watch]];
      what = $sformatf("first beat of burst %0d (port %0d source %0d frame %0d byte %0d)",
                       tc.first_burst[watch], key / 128, key % 128, tc.first_ordinal[watch],
                       tc.first_offset[watch]);
      if (cwend_cycle[burst] < 0 || cwend_cycle[burst] >= eg_offer_cycle)
        fail($sformatf("%s left in traffic cycle %0d, before its codeword's last word", what,
                       eg_offer_cycle), "latency");
      else begin
        latency = eg_offer_cycle - cwend_cycle[burst];
        if (latency > beat_worst)
          beat_worst = latency;
        note_latency(latency, what);
      end
    end
    first_watch[key] = kept;
  endtask

  task automatic note_latency(int latency, string what);
    latency_checks++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s took %0d cycles after its codeword's last word, over %0d",
                     what, latency, LATENCY_LIMIT), "latency");
  endtask

  task automatic take_beat();
    int key;
    int count;
    int frame;
    bit [7:0] got;
    bit [7:0] want;
    bit cut;

    key = {eg_port, eg_source};
    count = eg_bytes == 3'd0 ? 8 : int'(eg_bytes);

    if (!eg_eop && eg_bytes != 3'd0)
      fail($sformatf("port %0d source %0d: %0d bytes on a beat without EOP",
                     eg_port, eg_source, count), "frames");
    if (!eg_eop && eg_err)
      fail($sformatf("port %0d source %0d: eg_err on a beat without EOP", eg_port, eg_source),
           "frames");

    if (eg_sop) begin
      if (open_frame[key])
        fail($sformatf("port %0d source %0d: SOP inside an open frame", eg_port, eg_source),
             "frames");
      open_frame[key] = 1;
      open_pos[key] = 0;
      open_bad[key] = 0;
      if (exp_frame_q[key].size() == 0) begin
        open_index[key] = -1;
        fail($sformatf("port %0d source %0d: unexpected frame", eg_port, eg_source), "frames");
      end
      else
        open_index[key] = start_frame(key, count);
    end
    else if (!open_frame[key]) begin
      fail($sformatf("port %0d source %0d: beat outside a frame", eg_port, eg_source), "frames");
      return;
    end

    // A loss closes a frame with an EOP beat that has no new bytes, but
    // eg_bytes cannot say zero, so such a beat may carry filler.
    frame = open_index[key];
    cut = frame >= 0 && cut_close(key, frame, count);
    if (cut && eg_data[63:56] !== 8'h00)
      frame_mismatch(key, $sformatf("close beat after %0d bytes carries %02h, not 00", open_pos[key],
                                    eg_data[63:56]));
    if (frame >= 0 && !open_bad[key] && !cut) begin
      for (int i = 0; i < count; i++) begin
        got = eg_data[63 - 8 * i -: 8];
        if (open_pos[key] + i >= tc.frame_len[frame]) begin
          if (!eg_eop || !tc.frame_err[frame] || open_pos[key] < tc.frame_len[frame]) begin
            frame_mismatch(key, $sformatf("longer than the expected %0d bytes", tc.frame_len[frame]));
            break;
          end
        end
        else begin
          want = tc.frame_byte(frame, open_pos[key] + i);
          if (got !== want) begin
            frame_mismatch(key, $sformatf("byte %0d is %02h, expected %02h",
                                          open_pos[key] + i, got, want));
            break;
          end
        end
      end
    end
    open_pos[key] += count;

    if (eg_eop) begin
      frames_seen++;
      if (eg_err)
        bad_frames_seen++;
      if (frame >= 0 && cut) begin
        cut_frames[key / 128]++;
        $display("port %0d source %0d: frame of %0d bytes cut after %0d, traffic cycle %0d",
                 key / 128, key % 128, tc.frame_len[frame], open_pos[key] - 1, traffic_cycle);
      end
      if (frame >= 0 && !cut) begin
        if (!open_bad[key] && open_pos[key] < tc.frame_len[frame])
          frame_mismatch(key, $sformatf("%0d bytes, expected %0d", open_pos[key],
                                        tc.frame_len[frame]));
        if (eg_err !== tc.frame_err[frame][0])
          frame_mismatch(key, $sformatf("eg_err %0d, expected %0d", eg_err, tc.frame_err[frame]));
      end
      if (frame >= 0) begin
        void'(exp_frame_q[key].pop_front());
        if (!tc.frame_cut[frame])
          pending_frames--;
      end
      open_frame[key] = 0;
    end
  endtask

  // A frame that may be cut can be missing altogether, so a first beat is
  // matched against the marked frames ahead of the next unmarked one, and
  // those it passes over count as dropped by the ring.
  function automatic int start_frame(int key, int count);
    int  frame;
    int  chosen;
    bit  same;

    chosen = 0;
    for (int i = 0; i < exp_frame_q[key].size(); i++) begin
      frame = exp_frame_q[key][i];
      same = count <= tc.frame_len[frame] || (eg_eop && tc.frame_err[frame]);
      for (int b = 0; b < count && b < tc.frame_len[frame]; b++)
        if (eg_data[63 - 8 * b -: 8] !== tc.frame_byte(frame, b))
          same = 0;
      if (same) begin
        chosen = i;
        break;
      end
      if (!tc.frame_cut[frame])
        break;
    end

    repeat (chosen) begin
      dropped_frames[key / 128]++;
      $display("port %0d source %0d: frame of %0d bytes missing, traffic cycle %0d", key / 128,
               key % 128, tc.frame_len[exp_frame_q[key][0]], traffic_cycle);
      void'(exp_frame_q[key].pop_front());
    end
    return exp_frame_q[key][0];
  endfunction

  // The close beat of a frame cut by a full ring: one zero byte with eg_err
  // after whole beats of the frame. A marked frame whose true last beat looks
  // the same is taken as whole.
  function automatic bit cut_close(int key, int frame, int count);
    int pos;
    pos = open_pos[key];
    if (!tc.frame_cut[frame] || !eg_eop || !eg_err || eg_sop || count != 1)
      return 0;
    if (pos % 8 != 0 || pos > tc.frame_len[frame])
      return 0;
    if (pos + 1 == tc.frame_len[frame] && tc.frame_err[frame] &&
        eg_data[63:56] === tc.frame_byte(frame, pos))
      return 0;
    return 1;
  endfunction

  task automatic frame_mismatch(int key, string what);
    int frame;
    frame = open_index[key];
    mismatches++;
    open_bad[key] = 1;
    fail($sformatf("port %0d source %0d frame %0d of this source (length %0d, err %0d): %s",
                   key / 128, key % 128, frame_ordinal(key, frame), tc.frame_len[frame],
                   tc.frame_err[frame], what), "frames");
  endtask

  function automatic int frame_ordinal(int key, int frame);
    int n;
    n = 0;
    for (int i = 0; i < frame; i++)
      if (tc.frame_port[i] * 128 + tc.frame_source[i] == key)
        n++;
    return n;
  endfunction

  // Descriptors
  task automatic descriptor_step();
    bit fresh;

    if (judge && bd_hold)
      assert (bd_valid === 1'b1 && bd_data === bd_held_data)
      else $error("descriptor changed while bd_ready was low, core cycle %0d", cycle);

    fresh = judge && bd_valid === 1'b1 && !bd_hold;
    if (fresh)
      bd_offer_cycle = traffic_cycle;

    bd_ready = bd_pct >= 100 || $urandom_range(99) < bd_pct;

    if (judge && bd_valid === 1'b1 && bd_ready && rst_core_n && score_on)
      take_descriptor();

    bd_hold = judge && bd_valid === 1'b1 && !bd_ready;
    bd_held_data = bd_data;
  endtask

  task automatic take_descriptor();
    int        port;
    int        index;
    int        burst;
    bit [71:0] want;
    bit [31:0] offset;
    int        latency;

    port = int'(bd_data[71:70]);
    descs_seen++;
    if (exp_desc_q[port].size() == 0) begin
      mismatches++;
      fail($sformatf("port %0d: unexpected descriptor %018h", port, bd_data), "descriptors");
      return;
    end
    index = exp_desc_q[port].pop_front();
    pending_descs--;
    if (index == watch_desc)
      watch_seen = 1;
    want = tc.desc_data[index];
    burst = tc.burst_index[tc.desc_burst[index]];

    if (bd_data[71:32] !== want[71:32]) begin
      mismatches++;
      fail($sformatf("port %0d burst %0d: descriptor %018h, expected %018h (time not compared)",
                     port, tc.desc_burst[index], bd_data, want), "descriptors");
    end
    if (want[36])
      lost_descs_seen++;

    if (!want[36]) begin
      if (delim_cycle[burst] < 0)
        fail($sformatf("port %0d burst %0d: descriptor before the delimiter was sent",
                       port, tc.desc_burst[index]), "time");
      else begin
        offset = bd_data[31:0] - delim_cycle[burst];
        if (!time_known) begin
          time_known = 1;
          time_offset = offset;
        end
        else if (offset != time_offset)
          fail($sformatf("port %0d burst %0d: time %08h is %0d cycles off the other descriptors",
                         port, tc.desc_burst[index], bd_data[31:0], int'(offset - time_offset)), "time");
      end
    end

    if (want[38] && !want[36] && latency_on && cwend_cycle[burst] >= 0) begin
      latency = bd_offer_cycle - cwend_cycle[burst];
      note_latency(latency, $sformatf("descriptor of burst %0d", tc.desc_burst[index]));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
  endtask

  // Grants
  task automatic grant_step();
    bit offer;

    if (gnt_flood) begin
      gnt_valid = 1;
      gnt_data = flood_record;
      return;
    end

    if (extra_gnt_on) begin
      gnt_valid = 1;
      gnt_data = extra_gnt;
      if (gnt_ready === 1'b1)
        extra_gnt_on = 0;
      return;
    end

    offer = 0;
    if (gnt_next < tc_grants())
      offer = gnt_next < gnt_preoffer || (traffic_on && traffic_cycle >= tc.gnt_cycle[gnt_next]);

    if (offer) begin
      gnt_valid = 1;
      gnt_data = tc.gnt_data[gnt_next];
      if (gnt_ready === 1'b1)
        gnt_next++;
    end
    else begin
      gnt_valid = 0;
      gnt_data = {$urandom, $urandom};
    end
  endtask

  function automatic int tc_grants();
    if (tc == null)
      return 0;
    return tc.gnt_data.size();
  endfunction

  // PHY words
  task automatic phy_step();
    int burst;
    int start;

    for (int p = 0; p < 4; p++) begin
      phy_valid[p] = 0;
      phy_data[p] = $urandom;
      if (!traffic_on)
        continue;

      if (!in_burst[p] && next_burst[p] < port_bursts[p].size()) begin
        burst = port_bursts[p][next_burst[p]];
        start = tc.burst_cycle[burst] > port_free_at[p] ? tc.burst_cycle[burst] : port_free_at[p];
        if (traffic_cycle >= start + gap_extra[p]) begin
          stretch_total += gap_extra[p];
          in_burst[p] = 1;
          current_burst[p] = burst;
          word_index[p] = 0;
          next_burst[p]++;
          idle_left[p] = stretch ? $urandom_range(6) : 0;
        end
      end

      if (in_burst[p]) begin
        burst = current_burst[p];
        if (idle_left[p] > 0 && word_index[p] > 0 && $urandom_range(15) == 0) begin
          idle_left[p]--;
          stretch_total++;
        end
        else begin
          phy_valid[p] = 1;
          phy_data[p] = tc.burst_word(burst, word_index[p]);
          if (word_index[p] == tc.burst_delim[burst])
            delim_cycle[burst] = traffic_cycle;
          if (word_index[p] == tc.burst_cwend[burst])
            cwend_cycle[burst] = traffic_cycle;
          words_driven[p]++;
          last_word_cycle = traffic_cycle;
          word_index[p]++;
          if (word_index[p] == tc.burst_count[burst]) begin
            in_burst[p] = 0;
            port_free_at[p] = traffic_cycle + 1;
            gap_extra[p] = stretch ? $urandom_range(12) : 0;
          end
        end
      end
    end
  endtask

  // Register-port step
  function automatic bit cfg_reset_expected();
    return cfg_low_calls >= RESET_EDGE ||
           (cfg_high_calls >= 1 && cfg_high_calls < RESET_EDGE && cfg_last_low_run >= RESET_EDGE);
  endfunction

  task automatic cfg_step();
    cfg_cycle++;

    if (!rst_cfg_n) begin
      cfg_low_calls++;
      cfg_high_calls = 0;
      cfg_last_low_run = cfg_low_calls;
      if (cfg_low_calls >= RESET_EDGE)
        judge_cfg = 1;
    end
    else begin
      cfg_low_calls = 0;
      cfg_high_calls++;
    end

    // Four-phase protocol, outside the cycles a cfg reset may disturb
    if (judge_cfg && cfg_reset_expected() && cfg_ack !== 1'b0)
      fail("cfg_ack is not low in register-port reset", "reset");
    // cfg_req still holds the level that the edge just sampled
    if (judge_cfg && rst_cfg_n && !cfg_reset_expected() && cfg_high_calls > 3) begin
      if (cfg_ack === 1'b1 && !cfg_ack_seen && !cfg_req)
        fail("cfg_ack rose without a request", "protocol");
      if (cfg_ack === 1'b0 && cfg_ack_seen && cfg_req)
        fail("cfg_ack fell while cfg_req was high", "protocol");
    end
    cfg_ack_seen = cfg_ack === 1'b1;

    // Idle bus carries random values, so a replayed or invented access shows
    if (!cfg_req) begin
      cfg_write = $urandom_range(1);
      cfg_addr = $urandom;
      cfg_wdata = $urandom;
    end
  endtask

  task automatic cfg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output int status);
    int waited;

    rdata = '0;
    err = 0;
    status = ACCESS_DONE;
    @(cfg_tick);
    if (!rst_cfg_n) begin
      status = ACCESS_ABANDONED;
      return;
    end
    cfg_abandon = 0;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    access_start_cycle = cycle;
    access_start_cfg = cfg_cycle;

    waited = 0;
    do begin
      @(cfg_tick);
      if (cfg_abandon) begin
        status = ACCESS_ABANDONED;
        return;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("register access to %04h got no cfg_ack", addr), "protocol");
        cfg_req = 0;
        status = ACCESS_TIMEOUT;
        return;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    err = cfg_err;
    cfg_req = 0;

    waited = 0;
    do begin
      @(cfg_tick);
      if (cfg_abandon)
        return;
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack of the access to %04h did not fall", addr), "protocol");
        status = ACCESS_TIMEOUT;
        return;
      end
    end while (cfg_ack !== 1'b0);
    access_end_cycle = cycle;
    access_end_cfg = cfg_cycle;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit expect_err = 0);
    bit [31:0] rdata;
    bit        err;
    int        status;
    cfg_access(1, addr, data, rdata, err, status);
    if (status == ACCESS_DONE && err !== expect_err)
      fail($sformatf("write of %08h to %04h: cfg_err %0d, expected %0d",
                     data, addr, err, expect_err), "registers");
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data, input bit expect_err = 0);
    bit err;
    int status;
    cfg_access(0, addr, 32'd0, data, err, status);
    if (status == ACCESS_DONE && err !== expect_err)
      fail($sformatf("read of %04h: cfg_err %0d, expected %0d", addr, err, expect_err), "registers");
    if (status == ACCESS_DONE && err && data !== 32'd0)
      fail($sformatf("read of %04h with cfg_err returned %08h, not zero", addr, data), "registers");
  endtask

  task automatic reg_check(bit [15:0] addr, bit [31:0] want, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)",
                     addr, data, want, mask), "registers");
  endtask

  // Resets
  task automatic core_reset(int length);
    @(core_tick);
    rst_core_n = 0;
    repeat (length)
      @(core_tick);
    rst_core_n = 1;
  endtask

  task automatic cfg_reset(int length);
    @(cfg_tick);
    rst_cfg_n = 0;
    cfg_abandon = 1;
    cfg_req = 0;
    repeat (length)
      @(cfg_tick);
    rst_cfg_n = 1;
  endtask

  task automatic both_resets(int core_length, int cfg_length);
    fork
      core_reset(core_length);
      cfg_reset(cfg_length);
    join
  endtask

  // Scoreboard set-up
  task automatic load_case(string name);
    string message;
    tc = new();
    message = tc.read({"tests/cases/", name, ".txt"});
    if (message != "") begin
      fail(message);
      finish_run();
    end
    $display("case %s: %0d register writes, %0d grants, %0d bursts, %0d frames, %0d descriptors",
             name, tc.reg_addr.size(), tc.gnt_data.size(), tc.burst_port.size(),
             tc.frame_port.size(), tc.desc_port.size());
  endtask

  task automatic arm_case();
    int key;

    for (int k = 0; k < 512; k++) begin
      exp_frame_q[k].delete();
      first_watch[k].delete();
      open_frame[k] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      exp_desc_q[p].delete();
      port_bursts[p].delete();
      next_burst[p] = 0;
      in_burst[p] = 0;
      port_free_at[p] = 0;
      gap_extra[p] = stretch ? $urandom_range(12) : 0;
      words_driven[p] = 0;
    end
    foreach (tc.frame_port[i])
      exp_frame_q[tc.frame_port[i] * 128 + tc.frame_source[i]].push_back(i);
    foreach (tc.desc_port[i])
      exp_desc_q[tc.desc_port[i]].push_back(i);
    pending_frames = 0;
    cut_case = 0;
    foreach (tc.frame_port[i])
      if (tc.frame_cut[i])
        cut_case = 1;
      else
        pending_frames++;
    for (int p = 0; p < 4; p++) begin
      marked_frames[p] = 0;
      cut_frames[p] = 0;
      dropped_frames[p] = 0;
    end
    foreach (tc.frame_port[i])
      if (tc.frame_cut[i])
        marked_frames[tc.frame_port[i]]++;
    pending_descs = tc.desc_port.size();
    foreach (tc.first_port[i]) begin
      key = tc.first_port[i] * 128 + tc.first_source[i];
      first_watch[key].push_back(i);
    end
    delim_cycle.delete();
    cwend_cycle.delete();
    foreach (tc.burst_port[i]) begin
      port_bursts[tc.burst_port[i]].push_back(i);
      delim_cycle.push_back(-1);
      cwend_cycle.push_back(-1);
    end

    egress_pct = tc.egress_ready_pct;
    bd_pct = tc.bd_ready_pct;
    latency_on = egress_pct >= 100 && bd_pct >= 100 && !stretch && tc.hold_start.size() == 0;
    time_known = 0;
    frames_seen = 0;
    descs_seen = 0;
    bad_frames_seen = 0;
    lost_descs_seen = 0;
    latency_checks = 0;
    latency_worst = 0;
    beat_worst = -1;
    latency_min = 1 << 30;
    latency_max = -1;
    stretch_total = 0;
    last_word_cycle = 0;
    gnt_next = 0;
    gnt_preoffer = 0;
    score_on = 1;
  endtask

  // Register writes of the case; profile words may be left out after a core
  // reset, since the profile memory keeps them
  task automatic write_case_registers(bit profiles);
    foreach (tc.reg_addr[i]) begin
      if (!profiles && tc.reg_addr[i] >= 16'h1000 && tc.reg_addr[i] < 16'h1800 &&
          tc.reg_addr[i][8] == 1'b0)
        continue;
      reg_write(tc.reg_addr[i], tc.reg_data[i]);
    end
  endtask

  // Timed writes of the case, each started once traffic reaches its cycle
  task automatic play_later_registers();
    foreach (tc.later_addr[i]) begin
      while (traffic_cycle < tc.later_cycle[i])
        @(core_tick);
      reg_write(tc.later_addr[i], tc.later_data[i]);
    end
  endtask

  task automatic start_traffic();
    @(core_tick);
    traffic_cycle = 0;
    traffic_on = 1;
  endtask

  function automatic bit traffic_done();
    for (int p = 0; p < 4; p++)
      if (in_burst[p] || next_burst[p] < port_bursts[p].size())
        return 0;
    return gnt_next >= tc.gnt_data.size();
  endfunction

  function automatic bit results_done();
    return pending_frames == 0 && pending_descs == 0;
  endfunction

  // Play the armed case to its end, or to the given traffic cycle
  task automatic run_traffic(int stop_at = -1);
    bit timed_out;

    timed_out = 0;
    while (!(traffic_done() && results_done())) begin
      @(core_tick);
      if (stop_at >= 0 && traffic_cycle >= stop_at)
        return;
      if (traffic_cycle > tc.max_cycles + stretch_total) begin
        timed_out = 1;
        break;
      end
    end
    if (timed_out)
      fail($sformatf("case %s did not finish within %0d traffic cycles", tc.path, tc.max_cycles),
           "missing");
    repeat (DRAIN_CYCLES)
      @(core_tick);
    traffic_on = 0;
    report_missing();
  endtask

  task automatic report_missing();
    int missing_frames;
    int missing_descs;
    int shown;

    missing_frames = 0;
    missing_descs = 0;
    shown = 0;
    for (int k = 0; k < 512; k++) begin
      while (exp_frame_q[k].size() != 0 && tc.frame_cut[exp_frame_q[k][$]]) begin
        dropped_frames[k / 128]++;
        void'(exp_frame_q[k].pop_back());
      end
      missing_frames += exp_frame_q[k].size();
      if (exp_frame_q[k].size() != 0 && shown < 5) begin
        shown++;
        fail($sformatf("port %0d source %0d: %0d expected frames missing", k / 128, k % 128,
                       exp_frame_q[k].size()), "missing");
      end
      if (open_frame[k])
        fail($sformatf("port %0d source %0d: frame left open", k / 128, k % 128), "missing");
    end
    for (int p = 0; p < 4; p++) begin
      missing_descs += exp_desc_q[p].size();
      if (exp_desc_q[p].size() != 0)
        fail($sformatf("port %0d: %0d expected descriptors missing, first of burst %0d", p,
                       exp_desc_q[p].size(), tc.desc_burst[exp_desc_q[p][0]]), "missing");
    end
    if (!traffic_done())
      fail("traffic was not all sent", "missing");
    if (latency_on)
      for (int k = 0; k < 512; k++)
        foreach (first_watch[k][i])
          fail($sformatf("first beat of burst %0d (port %0d source %0d frame %0d byte %0d) never left",
                         tc.first_burst[first_watch[k][i]], k / 128, k % 128,
                         tc.first_ordinal[first_watch[k][i]], tc.first_offset[first_watch[k][i]]),
               "latency");
    mismatches += missing_frames + missing_descs;
    $display("case %s: %0d frames and %0d descriptors taken, %0d frames and %0d descriptors missing",
             tc.path, frames_seen, descs_seen, missing_frames, missing_descs);
    if (latency_checks > 0)
      $display("first-codeword latency: %0d checks, worst %0d cycles, first beat %0d, descriptor %0d to %0d",
               latency_checks, latency_worst, beat_worst, latency_min, latency_max);
  endtask

  task automatic stop_scoreboard();
    score_on = 0;
    traffic_on = 0;
    gnt_preoffer = 0;
    for (int k = 0; k < 512; k++)
      open_frame[k] = 0;
  endtask

  // Start-up with random inputs ahead of both resets
  task automatic power_up(int core_length, int cfg_length);
    int warmup;
    rst_core_n = 1;
    rst_cfg_n = 1;
    warmup = $urandom_range(40, 5);
    repeat (warmup) begin
      @(core_tick);
      gnt_valid = $urandom_range(1);
      if (cycle % 5 == 0)
        cfg_req = $urandom_range(1);
    end
    cfg_req = 0;
    repeat ($urandom_range(4))
      @(core_tick);
    both_resets(core_length, cfg_length);
    repeat (4)
      @(cfg_tick);
  endtask

  task automatic finish_run();
`ifdef UDF_RTL_PROBES
    report_probes();
`endif
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      foreach (error_kinds[kind])
        $display("errors of kind %s: %0d", kind, error_kinds[kind]);
      $display("BENCH FAIL");
    end
    $finish;
    // The run ends with this time step, so the caller must not go on
    forever
      @(core_tick);
  endtask

  // Case runs
  task automatic run_case_test(string name, bit gaps);
    load_case(name);
    stretch = gaps;
    power_up(16, 10);
    write_case_registers(1);
    arm_case();
    start_traffic();
    fork
      play_later_registers();
    join_none
    run_traffic();
    if (stretch)
      $display("gaps: %0d idle cycles inserted", stretch_total);
    if (spread_on && latency_max >= 0 && latency_max - latency_min > LATENCY_SPREAD)
      fail($sformatf("descriptor latency varies from %0d to %0d cycles across bursts",
                     latency_min, latency_max), "latency");
    check_counters();
    if (cut_case)
      check_ring_drops();
  endtask

  task automatic check_counters();
    bit [31:0] data;

    foreach (tc.count_addr[i]) begin
      reg_read(tc.count_addr[i], data);
      if ((data & tc.count_mask[i]) !== (tc.count_value[i] & tc.count_mask[i]))
        fail($sformatf("%s (%04h) reads %08h, expected %08h (mask %08h)", tc.count_name[i],
                       tc.count_addr[i], data, tc.count_value[i], tc.count_mask[i]), "counters");
    end
    $display("counters: %0d read", tc.count_addr.size());
  endtask

  // Every marked frame that did not come out whole was cut or dropped by a
  // full ring, so ring_drops must count exactly those.
  task automatic check_ring_drops();
    bit [31:0] data;

    for (int p = 0; p < 4; p++) begin
      reg_read(16'h0010 + p, data);
      $display("port %0d: %0d frames may be cut, %0d cut, %0d missing, ring_drops %0d", p,
               marked_frames[p], cut_frames[p], dropped_frames[p], data);
      if (data !== cut_frames[p] + dropped_frames[p])
        fail($sformatf("ring_drops%0d reads %0d, but %0d marked frames were cut and %0d missing",
                       p, data, cut_frames[p], dropped_frames[p]), "counters");
    end
  endtask

  task automatic workload_figure();
    int lowest;
    int rate;
    int span;

    span = last_word_cycle + 1;
    lowest = 1 << 30;
    for (int p = 0; p < 4; p++) begin
      rate = int'((longint'(words_driven[p]) * 1000) / span);
      if (rate < lowest)
        lowest = rate;
    end
    $display("workload: lowest port rate %0d words per 1000 cycles over %0d cycles", lowest, span);
    if (errors != 0 || mismatches != 0 || bad_frames_seen != 0 || lost_descs_seen != 0)
      lowest = 0;
    $display("FIGURE sustained_words_per_kcycle %0d", lowest);
  endtask

  // Reset tests
  localparam bit [15:0] PROBE_ADDR = 16'h10FE;

  bit [31:0] probe_value;

  // The probe word lies in the profile memory, which no reset clears
  task automatic probe_check(string when, bit [31:0] written, bit write_done, bit write_err);
    bit [31:0] first;
    bit [31:0] second;
    bit        err;
    int        status;

    cfg_access(0, PROBE_ADDR, 32'd0, first, err, status);
    if (status == ACCESS_DONE && err) begin
      fail($sformatf("%s: the read that followed the reset ended with cfg_err", when), "reset");
      cfg_access(0, PROBE_ADDR, 32'd0, first, err, status);
    end
    if (first !== probe_value && first !== written)
      fail($sformatf("%s: probe reads %08h, neither the old %08h nor the new %08h", when, first,
                     probe_value, written), "reset");
    else if (write_done && !write_err && first !== written)
      fail($sformatf("%s: write acknowledged without cfg_err but lost", when), "reset");
    reg_read(PROBE_ADDR, second);
    if (second !== first)
      fail($sformatf("%s: probe changed from %08h to %08h with no access", when, first, second),
           "reset");
    probe_value = second;
  endtask

  task automatic wait_for_request();
    while (!cfg_req)
      @(core_tick);
  endtask

  task automatic sweep_core_reset();
    bit [31:0] written;
    bit [31:0] rdata;
    bit        err;
    int        status;
    int        span;

    written = $urandom;
    cfg_access(1, PROBE_ADDR, written, rdata, err, status);
    probe_value = written;
    span = access_end_cycle - access_start_cycle;
    $display("resets: a probe write takes %0d core cycles, %0d register-port cycles", span,
             access_end_cfg - access_start_cfg);

    for (int k = 0; k <= span + 2; k++) begin
      written = $urandom;
      fork
        cfg_access(1, PROBE_ADDR, written, rdata, err, status);
        begin
          wait_for_request();
          repeat (k)
            @(core_tick);
          core_reset(RESET_CYCLES);
        end
      join
      probe_check($sformatf("core reset %0d cycles into a write", k + 1), written,
                  status == ACCESS_DONE, err);

      if (k % 3 == 0) begin
        fork
          cfg_access(0, 16'h0000, 32'd0, rdata, err, status);
          begin
            wait_for_request();
            repeat (k)
              @(core_tick);
            core_reset(RESET_CYCLES);
          end
        join
        if (status == ACCESS_DONE && !(err && rdata == 32'd0) && !(!err && rdata == ID_VALUE))
          fail($sformatf("core reset %0d cycles into a read of id: cfg_err %0d, data %08h",
                         k + 1, err, rdata), "reset");
        reg_check(16'h0000, ID_VALUE);
      end
    end
  endtask

  task automatic sweep_cfg_reset(bit with_core);
    bit [31:0] written;
    bit [31:0] rdata;
    bit        err;
    int        status;
    int        span;

    span = 0;
    written = $urandom;
    cfg_access(1, PROBE_ADDR, written, rdata, err, status);
    probe_value = written;
    span = access_end_cfg - access_start_cfg;

    for (int k = 0; k <= span + 1; k++) begin
      written = $urandom;
      fork
        cfg_access(1, PROBE_ADDR, written, rdata, err, status);
        begin
          while (!cfg_req)
            @(cfg_tick);
          repeat (k)
            @(cfg_tick);
          if (with_core)
            both_resets(RESET_CYCLES, RESET_CYCLES);
          else
            cfg_reset(RESET_CYCLES);
        end
      join
      probe_check($sformatf("%s %0d register-port cycles into a write",
                            with_core ? "both resets" : "register-port reset", k + 1),
                  written, status == ACCESS_DONE, err);
    end
  endtask

  // An access that starts after the core reset has acted must fail with no effect
  task automatic access_in_core_reset();
    bit [31:0] written;
    bit [31:0] rdata;
    bit        err;
    int        status;

    written = ~probe_value;
    fork
      core_reset(250);
      begin
        repeat (40)
          @(core_tick);
        extra_gnt = {2'b11, 46'(longint'($urandom))};
        extra_gnt_on = 1;
        cfg_access(1, PROBE_ADDR, written, rdata, err, status);
        if (status != ACCESS_DONE || !err || rst_core_n)
          fail($sformatf("write in core reset: status %0d, cfg_err %0d, core reset %s", status, err,
                         rst_core_n ? "over before cfg_ack" : "held"), "reset");
        cfg_access(0, 16'h0000, 32'd0, rdata, err, status);
        if (status != ACCESS_DONE || !err || rdata != 32'd0 || rst_core_n)
          fail($sformatf("read in core reset: status %0d, cfg_err %0d, data %08h", status, err, rdata),
               "reset");
      end
    join
    repeat (20)
      @(core_tick);
    if (extra_gnt_on)
      fail("grant record offered in core reset was not taken after it", "reset");
    extra_gnt_on = 0;
    probe_check("after the write in core reset", probe_value, 0, 1);
  endtask

  function automatic int leading_frame_records();
    int n;
    n = 0;
    while (n < tc.gnt_data.size() && tc.gnt_data[n][47:46] != 2'b00)
      n++;
    return n;
  endfunction

  // Offer the case's frame-count records in reset, or a kind-3 record if it has none
  task automatic offer_in_reset();
    int n;
    n = leading_frame_records();
    if (n > 0)
      gnt_preoffer = n;
    else begin
      extra_gnt = {2'b11, 46'(longint'($urandom))};
      extra_gnt_on = 1;
    end
  endtask

  // Kind-3 records are held on the bus while rst_core_n falls between two
  // edges, phase periods after the first, and stays low for the minimum
  // length. No record may be taken from edge RESET_EDGE of the reset until
  // the logic leaves it, nor from the edge at which the core logic took its
  // reset if that came earlier. That edge is found from the pins: an egress
  // beat and a descriptor are held with both ready inputs low, and one
  // synchronized reset serves the whole core, so the edge after which they
  // are gone is the one at which gnt_ready's logic was reset as well.
  task automatic grants_across_core_reset(real phase);
    int fall_cycle;
    int rise_cycle;
    int waited;
    int late;
    int first_barred;

    arm_case();
    egress_pct = 0;
    bd_pct = 0;
    start_traffic();
    waited = 0;
    while (!(eg_valid === 1'b1 && bd_valid === 1'b1) && waited < 5000) begin
      @(core_tick);
      waited++;
    end
    if (!(eg_valid === 1'b1 && bd_valid === 1'b1))
      fail("grants across a core reset: no egress beat and descriptor held after 5000 cycles", "reset");

    flood_record = {2'b11, 46'(longint'({$urandom, $urandom}))};
    gnt_flood = 1;
    taken_edges.delete();
    edge_watch = 1;
    repeat (6)
      @(core_tick);
    if (taken_edges.size() == 0)
      fail("grants across a core reset: no record taken in the 6 cycles ahead of the reset", "reset");

    #(core_period * (phase - 0.2));
    rst_core_n = 0;
    fall_cycle = cycle;
    reset_edge = -1;
    reset_watch = 1;
    repeat (RESET_CYCLES)
      @(core_tick);
    #(core_period * (phase - 0.2));
    rst_core_n = 1;
    rise_cycle = cycle;
    repeat (4)
      @(core_tick);
    gnt_flood = 0;
    edge_watch = 0;
    reset_watch = 0;

    if (reset_edge < 0)
      fail("grants across a core reset: the held egress beat and descriptor outlived the reset", "reset");
    else begin
      if (reset_edge - fall_cycle != RESET_EDGE)
        fail($sformatf("grants across a core reset: the core logic took its reset at edge %0d after rst_core_n fell (phase %0.2f), not at edge %0d",
                       reset_edge - fall_cycle, phase, RESET_EDGE), "reset");
      first_barred = reset_edge < fall_cycle + RESET_EDGE ? reset_edge : fall_cycle + RESET_EDGE;
      late = 0;
      foreach (taken_edges[i])
        if (taken_edges[i] >= first_barred && taken_edges[i] < rise_cycle + RESET_EDGE) begin
          late++;
          fail($sformatf("grant record taken at the clk_core edge %0d cycles after rst_core_n fell (phase %0.2f), the core logic took its reset at edge %0d",
                         taken_edges[i] - fall_cycle, phase, reset_edge - fall_cycle), "reset");
        end
      $display("resets: grants across a core reset at phase %0.2f: core logic reset at edge %0d after the fall, %0d records taken from then on",
               phase, reset_edge - fall_cycle, late);
    end
    stop_scoreboard();
  endtask

  task automatic run_resets_test();
    string name;
    int    mid;
    bit [31:0] rdata;
    bit        err;
    int        status;

    name = case_name == "" ? "shortest" : case_name;

    // Both resets at their minimum length from a random start
    power_up(RESET_CYCLES, RESET_CYCLES);
    reg_check(16'h0000, ID_VALUE);

    sweep_core_reset();
    sweep_cfg_reset(0);
    sweep_cfg_reset(1);
    access_in_core_reset();
    $display("resets: register sweeps done at core cycle %0d", cycle);

    // Grant records held across a core reset that falls between two edges
    load_case(name);
    write_case_registers(1);
    grants_across_core_reset(0.5);
    write_case_registers(0);
    grants_across_core_reset(0.85);
    $display("resets: grants across core resets done at core cycle %0d", cycle);

    // Register-port reset in mid-traffic, across a register access
    load_case(name);
    write_case_registers(1);
    arm_case();
    mid = tc.burst_cycle[tc.burst_cycle.size() / 2];
    start_traffic();
    fork
      run_traffic();
      begin
        while (traffic_cycle < mid)
          @(core_tick);
        fork
          cfg_access(0, 16'h0001, 32'd0, rdata, err, status);
          begin
            while (!cfg_req)
              @(cfg_tick);
            repeat (2)
              @(cfg_tick);
            cfg_reset(RESET_CYCLES);
          end
        join
        reg_check(16'h0000, ID_VALUE);
      end
    join
    $display("resets: traffic through a register-port reset done at core cycle %0d", cycle);

    // Core reset in mid-traffic, frame records offered while it is held
    arm_case();
    start_traffic();
    run_traffic(mid);
    stop_scoreboard();
    fork
      core_reset(RESET_CYCLES);
      begin
        repeat (4)
          @(core_tick);
        arm_case();
        offer_in_reset();
      end
    join
    write_case_registers(0);
    start_traffic();
    run_traffic();
    $display("resets: traffic after a core reset in mid-traffic done at core cycle %0d", cycle);

    // Core reset alone, records first offered in the cycle after it ends
    core_reset(RESET_CYCLES);
    arm_case();
    offer_in_reset();
    write_case_registers(0);
    start_traffic();
    run_traffic();
    $display("resets: traffic after a core reset done at core cycle %0d", cycle);
  endtask

  // Register tests
  function automatic bit [15:0] profile_address(int port, int onu, bit high);
    return 16'h1000 + 16'(port * 16'h200) + 16'(2 * onu) + 16'(high);
  endfunction

  bit [31:0] shadow[bit [15:0]];

  task automatic shadow_write(bit [15:0] addr, bit [31:0] data);
    reg_write(addr, data);
    shadow[addr] = data;
  endtask

  task automatic check_map();
    bit [31:0] value;
    bit [31:0] rdata;
    bit        err;
    int        status;
    bit [15:0] unmapped[$];
    bit [15:0] base;
    bit [31:0] patterns[$];

    reg_check(16'h0000, ID_VALUE);
    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, $urandom, $urandom};
    foreach (patterns[i]) begin
      reg_write(16'h0001, patterns[i]);
      reg_check(16'h0001, patterns[i]);
    end
    value = patterns[patterns.size() - 1];

    // Reset values
    for (int p = 0; p < 4; p++) begin
      reg_check(16'h0010 + 16'(p), 32'd0);
      reg_check(16'h0014 + 16'(p), 32'd0);
      base = 16'h1000 + 16'(p * 16'h200);
      for (int a = 0; a < 4; a++)
        reg_check(base + 16'h100 + 16'(a), 32'd0);
      reg_check(base + 16'h104, 32'd0, 32'h3);
      reg_check(base + 16'h105, 32'h0000_0400, 32'h1_FFFF);
      for (int a = 6; a < 10; a++)
        reg_check(base + 16'h100 + 16'(a), 32'd0);
    end
    reg_check(16'h0018, 32'd0);

    // Port registers
    for (int p = 0; p < 4; p++) begin
      base = 16'h1000 + 16'(p * 16'h200);
      for (int a = 0; a < 6; a++) begin
        patterns[a] = $urandom;
        if (a == 5)
          patterns[a][16] = 1'b0;
        reg_write(base + 16'h100 + 16'(a), patterns[a]);
      end
      for (int a = 0; a < 6; a++)
        reg_check(base + 16'h100 + 16'(a), patterns[a],
                  a == 4 ? 32'h3 : a == 5 ? 32'h1_FFFF : 32'hFFFF_FFFF);
    end

    // Unmapped addresses fail and change nothing
    unmapped = '{16'h0002, 16'h000F, 16'h001C, 16'h0019, 16'h00FF, 16'h0FFF, 16'h110A, 16'h11FF,
                 16'h1580, 16'h17FF, 16'h1800, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], rdata, 1);
      reg_write(unmapped[i], $urandom, 1);
    end
    reg_check(16'h0001, value);
    reg_check(16'h0000, ID_VALUE);

    // Read-only registers keep their value
    cfg_access(1, 16'h0000, 32'h1234_5678, rdata, err, status);
    reg_check(16'h0000, ID_VALUE);
    reg_check(16'h0018, 32'd0);
  endtask

  function automatic bit [63:0] add_counts(bit [63:0] word, longint corrected, longint uncorr,
                                           longint lost);
    longint value;
    value = longint'(word[23:0]) + corrected;
    word[23:0] = value > 64'hFF_FFFF ? 24'hFF_FFFF : value[23:0];
    value = longint'(word[39:24]) + uncorr;
    word[39:24] = value > 64'hFFFF ? 16'hFFFF : value[15:0];
    value = longint'(word[55:40]) + lost;
    word[55:40] = value > 64'hFFFF ? 16'hFFFF : value[15:0];
    return word;
  endfunction

  // Hammer the target profile's high half while its bursts end, then
  // check that no write and no counter update was lost
  task automatic check_meeting_updates();
    string     name;
    int        counts[int];
    int        key;
    int        target;
    int        port;
    int        onu;
    bit [3:0]  threshold;
    longint    add_corrected[int];
    longint    add_uncorr[int];
    longint    add_lost[int];
    int        bursts_found[4];
    int        bursts_lost[4];
    bit        stop;
    bit [31:0] last_high;
    bit [31:0] written;
    int        writes;
    bit [31:0] lo;
    bit [31:0] hi;
    bit [63:0] want;
    bit [71:0] d;
    int        walk_port;
    bit        used[128];
    bit [15:0] walk[$];
    bit [31:0] walk_data[$];
    int        step;
    bit [15:0] low;

    name = case_name == "" ? "errors" : case_name;
    load_case(name);
    foreach (tc.reg_addr[i]) begin
      shadow_write(tc.reg_addr[i], tc.reg_data[i]);
    end

    // Expected counter increments per (port, ONU)
    foreach (bursts_found[p]) begin
      bursts_found[p] = 0;
      bursts_lost[p] = 0;
    end
    foreach (tc.desc_data[i]) begin
      d = tc.desc_data[i];
      key = int'(d[71:70]) * 128 + int'(d[68:62]);
      if (!add_corrected.exists(key)) begin
        add_corrected[key] = 0;
        add_uncorr[key] = 0;
        add_lost[key] = 0;
        counts[key] = 0;
      end
      add_corrected[key] += d[44:40];
      add_uncorr[key] += d[39];
      add_lost[key] += d[36];
      if (d[38] && d[36])
        bursts_lost[d[71:70]]++;
      else if (d[38])
        bursts_found[d[71:70]]++;
      if (d[38] && (d[44:40] != 0 || d[39]))
        counts[key]++;
    end
    target = -1;
    foreach (counts[k])
      if (target < 0 || counts[k] > counts[target])
        target = k;
    if (target < 0 || counts[target] == 0) begin
      fail($sformatf("case %s has no corrected or uncorrectable codeword for the meeting test", name));
      return;
    end
    port = target / 128;
    onu = target % 128;
    watch_desc = -1;
    foreach (tc.desc_data[i])
      if (int'(tc.desc_data[i][71:70]) * 128 + int'(tc.desc_data[i][68:62]) == target)
        watch_desc = i;
    threshold = 4'h0;
    if (shadow.exists(profile_address(port, onu, 1)))
      threshold = shadow[profile_address(port, onu, 1)][31:28];
    $display("regs: profile writes meet the updates of port %0d ONU %0d (%0d bursts with corrections)",
             port, onu, counts[target]);

    // The low half starts at zero, so its uncorrectable count cannot carry
    shadow_write(profile_address(port, onu, 0), 32'd0);
    shadow_write(profile_address(port, onu, 1), {threshold, 4'h0, 16'h0000, 8'h00});
    last_high = shadow[profile_address(port, onu, 1)];

    // Unused ONUs of one port are written and read back during traffic
    walk_port = seed % 4;
    foreach (used[i])
      used[i] = 0;
    foreach (tc.reg_addr[i])
      if (tc.reg_addr[i] >= profile_address(walk_port, 0, 0) &&
          tc.reg_addr[i] <= profile_address(walk_port, 127, 1))
        used[(tc.reg_addr[i] - profile_address(walk_port, 0, 0)) / 2] = 1;
    foreach (tc.desc_data[i])
      if (tc.desc_data[i][71:70] == 2'(walk_port))
        used[tc.desc_data[i][68:62]] = 1;
    for (int n = 0; n < 128; n++)
      if (!used[n]) begin
        walk.push_back(profile_address(walk_port, n, 0));
        walk.push_back(profile_address(walk_port, n, 1));
        walk_data.push_back($urandom);
        walk_data.push_back($urandom);
      end
    $display("regs: %0d profile halves of port %0d walked during traffic", walk.size(), walk_port);

    watch_seen = 0;
    arm_case();
    start_traffic();
    stop = 0;
    writes = 0;
    step = 0;
    fork
      run_traffic();
      begin
        while (!stop || step < 2 * walk.size()) begin
          if (!stop) begin
            written = {threshold, 4'($urandom), 1'b0, 15'($urandom), 8'($urandom)};
            reg_write(profile_address(port, onu, 1), written);
            last_high = written;
            writes++;
          end
          if (step < walk.size())
            reg_write(walk[step], walk_data[step]);
          else if (step < 2 * walk.size())
            reg_check(walk[step - walk.size()], walk_data[step - walk.size()]);
          step++;
        end
      end
      begin
        while (!watch_seen && traffic_cycle <= tc.max_cycles)
          @(core_tick);
        repeat ($urandom_range(60))
          @(core_tick);
        stop = 1;
      end
    join
    $display("regs: %0d profile writes met the bursts of the target ONU", writes);

    // Counters
    reg_read(profile_address(port, onu, 0), lo);
    reg_read(profile_address(port, onu, 1), hi);
    want = add_counts(64'd0, add_corrected[target], add_uncorr[target], 0);
    if (lo !== want[31:0])
      fail($sformatf("port %0d ONU %0d: low half %08h, expected %08h: a counter update was lost",
                     port, onu, lo, want[31:0]), "registers");
    if (hi[31:24] !== last_high[31:24] || hi[7:0] !== last_high[7:0] ||
        hi[23:8] < last_high[23:8] || hi[23:8] > last_high[23:8] + add_lost[target])
      fail($sformatf("port %0d ONU %0d: high half %08h, last write %08h, %0d lost bursts",
                     port, onu, hi, last_high, add_lost[target]), "registers");

    foreach (add_corrected[k]) begin
      if (k == target)
        continue;
      low = profile_address(k / 128, k % 128, 0);
      if (!shadow.exists(low) || !shadow.exists(low + 16'd1))
        continue;
      want = add_counts({shadow[low + 16'd1], shadow[low]}, add_corrected[k], add_uncorr[k], add_lost[k]);
      reg_check(low, want[31:0]);
      reg_check(low + 16'd1, want[63:32]);
    end
    for (int p = 0; p < 4; p++) begin
      reg_check(16'h1000 + 16'(p * 16'h200) + 16'h106, bursts_found[p]);
      reg_check(16'h1000 + 16'(p * 16'h200) + 16'h107, bursts_lost[p]);
      if (egress_pct >= 100)
        reg_check(16'h0010 + 16'(p), 32'd0);
    end
    if (bd_pct >= 100)
      reg_check(16'h0018, 32'd0);
  endtask

  task automatic run_regs_test();
    power_up(16, 10);
    check_map();
    check_meeting_updates();
  endtask

  task automatic run_watchdog();
    #(150_000.0);
    fail("watchdog: the run took over 150 us of simulated time");
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0416;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = 8;
    cfg_period = 5.0;
    cfg_phase = 0.1 + ($urandom(seed) % 4800) / 1000.0;
    for (int p = 0; p < 4; p++)
      phy_data[p] = '0;
    $display("test %s seed %0d core period %0.4f ns register clock phase %0.3f ns",
             test_name, seed, core_period, cfg_phase);

    fork
      run_core_clock();
      run_cfg_clock();
      run_core_steps();
      run_cfg_steps();
      run_watchdog();
    join_none

    case (test_name)
      "workload": begin
        run_case_test("workload", 0);
        workload_figure();
      end
      "shortest": begin
        spread_on = 1;
        run_case_test("shortest", 0);
      end
      "gaps":
        run_case_test(case_name == "" ? "shortest" : case_name, 1);
      "resets":
        run_resets_test();
      "regs":
        run_regs_test();
      default:
        run_case_test(test_name, 0);
    endcase
    finish_run();
  end

endmodule
