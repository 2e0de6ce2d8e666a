// Unit bench of the burst parser, driven from the generated cases
`timescale 1ns / 1ps

module udf_parse_tb;

  real period_ns = 1.0416;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        rd_valid;
  logic [63:0] rd_data;
  logic [3:0]  rd_bytes;
  logic        rd_first;
  logic        rd_last;
  logic [24:0] rd_info;
  logic        rd_late;
  logic        vd_valid;
  logic [4:0]  vd_corrected;
  logic        vd_uncorr;

  logic        burst_valid;
  logic        burst_lost;
  logic        burst_mode;
  logic [6:0]  burst_onu;
  logic        burst_ploam;
  logic [31:0] burst_time;
  logic [1:0]  burst_allocs;
  logic [6:0]  burst_alloc [4];
  logic [12:0] burst_size [4];
  logic [3:0]  burst_dbru;
  logic        burst_pop;

  logic        frag_valid;
  logic [63:0] frag_data;
  logic [2:0]  frag_bytes;
  logic        frag_sof;
  logic        frag_eof;
  logic        frag_lf;
  logic        frag_err;
  logic        frag_empty;
  logic        frag_head;
  logic [6:0]  frag_alloc;
  logic [2:0]  frag_cw;
  logic        lost_valid;
  logic [6:0]  lost_alloc;
  logic        hint_valid;
  logic [6:0]  hint_alloc;
  logic        desc_valid;
  logic [69:0] desc_data;
  logic        upd_req;
  logic [6:0]  upd_onu;
  logic [9:0]  upd_corrected;
  logic [9:0]  upd_uncorr;
  logic        upd_lost;
  logic        upd_ack;
  logic        lost_report;
  logic        cnt_hec;

  udf_parse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_bytes      (rd_bytes),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_info       (rd_info),
    .rd_late       (rd_late),
    .vd_valid      (vd_valid),
    .vd_corrected  (vd_corrected),
    .vd_uncorr     (vd_uncorr),
    .burst_valid   (burst_valid),
    .burst_lost    (burst_lost),
    .burst_mode    (burst_mode),
    .burst_onu     (burst_onu),
    .burst_ploam   (burst_ploam),
    .burst_time    (burst_time),
    .burst_allocs  (burst_allocs),
    .burst_alloc0  (burst_alloc[0]),
    .burst_alloc1  (burst_alloc[1]),
    .burst_alloc2  (burst_alloc[2]),
    .burst_alloc3  (burst_alloc[3]),
    .burst_size0   (burst_size[0]),
    .burst_size1   (burst_size[1]),
    .burst_size2   (burst_size[2]),
    .burst_size3   (burst_size[3]),
    .burst_dbru0   (burst_dbru[0]),
    .burst_dbru1   (burst_dbru[1]),
    .burst_dbru2   (burst_dbru[2]),
    .burst_dbru3   (burst_dbru[3]),
    .burst_pop     (burst_pop),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .frag_bytes    (frag_bytes),
    .frag_sof      (frag_sof),
    .frag_eof      (frag_eof),
    .frag_lf       (frag_lf),
    .frag_err      (frag_err),
    .frag_empty    (frag_empty),
    .frag_head     (frag_head),
    .frag_alloc    (frag_alloc),
    .frag_cw       (frag_cw),
    .lost_valid    (lost_valid),
    .lost_alloc    (lost_alloc),
    .hint_valid    (hint_valid),
    .hint_alloc    (hint_alloc),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .upd_req       (upd_req),
    .upd_onu       (upd_onu),
    .upd_corrected (upd_corrected),
    .upd_uncorr    (upd_uncorr),
    .upd_lost      (upd_lost),
    .upd_ack       (upd_ack),
    .lost_report   (lost_report),
    .cnt_hec       (cnt_hec)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = !clk;

  // Case files
  logic [127:0] stim   [0:65535];
  logic [191:0] bursts [0:1023];
  logic [127:0] frags  [0:16383];
  logic [63:0]  losts  [0:4095];
  logic [63:0]  hints  [0:4095];
  logic [127:0] descs  [0:4095];
  logic [31:0]  upds   [0:1023];
  logic [31:0]  counts [0:8];

  string case_name;
  int    cycle;
  int    errors;
  int    burst_head;
  int    frag_index;
  int    lost_index;
  int    hint_index;
  int    hints_checked;
  int    desc_index;
  int    upd_index;
  int    hec_seen;
  int    reports_seen;
  bit    report_before;
  int    ack_delay;
  bit    pop_pending;
  bit    wrong_expect;

  task automatic fail(input string what);
    if (errors < 12) begin
      $display("cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  // Burst queue head
  task automatic drive_burst_head();
    logic [191:0] entry;
    burst_valid = 1'b0;
    entry = '0;
    if (burst_head < counts[1]) begin
      entry = bursts[burst_head];
      burst_valid = (entry[159:128] <= cycle);
    end
    burst_lost   = entry[127];
    burst_mode   = entry[126];
    burst_onu    = entry[125:119];
    burst_ploam  = entry[118];
    burst_time   = entry[117:86];
    burst_allocs = entry[85:84];
    for (int i = 0; i < 4; i++) begin
      burst_alloc[i] = entry[83 - 7 * i -: 7];
      burst_size[i]  = entry[55 - 13 * i -: 13];
      burst_dbru[i]  = entry[3 - i];
    end
  endtask

  task automatic drive_readout();
    logic [127:0] line;
    line = stim[cycle];
    rd_valid     = line[103];
    rd_first     = line[102];
    rd_last      = line[101];
    rd_late      = line[100];
    rd_bytes     = line[99:96];
    rd_info      = line[95:71];
    rd_data      = line[70:7];
    vd_valid     = line[6];
    vd_uncorr    = line[5];
    vd_corrected = line[4:0];
  endtask

  task automatic check_frag();
    logic [127:0] want;
    logic [63:0]  mask;
    int           count;
    if (frag_index >= counts[2]) begin
      fail("unexpected fragment beat");
      return;
    end
    want = frags[frag_index];
    if (wrong_expect && frag_index == 5) begin
      want[15] = !want[15];
    end
    frag_index++;
    count = (want[18:16] == 3'd0) ? 8 : int'(want[18:16]);
    mask  = ~64'd0 << (64 - 8 * count);
    if (want[114:83] != 32'(cycle)) begin
      fail($sformatf("fragment %0d at cycle %0d, want %0d", frag_index - 1, cycle, want[114:83]));
    end
    if (frag_sof != want[15] || frag_eof != want[14] || frag_empty != want[11] || frag_head != want[10]
        || frag_alloc != want[9:3] || frag_cw != want[2:0]) begin
      fail($sformatf("fragment %0d flags: sof %0d eof %0d empty %0d head %0d alloc %0d cw %0d, want %h",
                     frag_index - 1, frag_sof, frag_eof, frag_empty, frag_head, frag_alloc, frag_cw, want[18:0]));
    end
    if (!want[11] && (frag_bytes != want[18:16] || (frag_data & mask) != (want[82:19] & mask))) begin
      fail($sformatf("fragment %0d data %h bytes %0d, want %h bytes %0d", frag_index - 1, frag_data,
                     frag_bytes, want[82:19], want[18:16]));
    end
    if (want[14] && (frag_lf != want[13] || frag_err != want[12])) begin
      fail($sformatf("fragment %0d lf %0d err %0d, want %0d %0d", frag_index - 1, frag_lf, frag_err,
                     want[13], want[12]));
    end
  endtask

  task automatic check_lost();
    logic [63:0] want;
    if (lost_index >= counts[3]) begin
      fail("unexpected lost event");
      return;
    end
    want = losts[lost_index];
    lost_index++;
    if (lost_alloc != want[6:0] || (want[38:7] != 0 && want[38:7] != 32'(cycle))) begin
      fail($sformatf("lost event alloc %0d, want %0d at cycle %0d", lost_alloc, want[6:0], want[38:7]));
    end
  endtask

  // One hint a cycle, each at its exact cycle, and none in between
  task automatic check_hint();
    logic [63:0] want;
    bit          due;
    want = hints[hint_index];
    due  = hint_index < counts[8] && want[38:7] == 32'(cycle);
    if (due) begin
      hint_index++;
    end
    if (hint_valid && !due) begin
      fail($sformatf("unexpected context hint alloc %0d", hint_alloc));
    end else if (due && !hint_valid) begin
      fail($sformatf("context hint %0d missing, want alloc %0d", hint_index - 1, want[6:0]));
    end else if (due) begin
      hints_checked++;
      if (hint_alloc !== want[6:0]) begin
        fail($sformatf("context hint %0d alloc %0d, want %0d", hint_index - 1, hint_alloc, want[6:0]));
      end
    end
  endtask

  task automatic check_desc();
    logic [127:0] want;
    if (desc_index >= counts[4]) begin
      fail("unexpected descriptor");
      return;
    end
    want = descs[desc_index];
    desc_index++;
    if (desc_data != want[69:0] || (want[101:70] != 0 && want[101:70] != 32'(cycle))) begin
      fail($sformatf("descriptor %h, want %h at cycle %0d", desc_data, want[69:0], want[101:70]));
    end
  endtask

  task automatic check_upd();
    logic [31:0] want;
    if (upd_index >= counts[5]) begin
      fail("unexpected counter update");
      return;
    end
    want = upds[upd_index];
    upd_index++;
    if ({upd_onu, upd_corrected, upd_uncorr, upd_lost} != want[27:0]) begin
      fail($sformatf("update onu %0d corrected %0d uncorr %0d lost %0d, want %h", upd_onu, upd_corrected,
                     upd_uncorr, upd_lost, want));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "xgs";
    end
    wrong_expect = $test$plusargs("wrong_expect");
    $readmemh({"tests/cases/unit_parse/", case_name, "_stim.hex"}, stim);
    $readmemh({"tests/cases/unit_parse/", case_name, "_bursts.hex"}, bursts);
    $readmemh({"tests/cases/unit_parse/", case_name, "_frags.hex"}, frags);
    $readmemh({"tests/cases/unit_parse/", case_name, "_lost.hex"}, losts);
    $readmemh({"tests/cases/unit_parse/", case_name, "_hints.hex"}, hints);
    $readmemh({"tests/cases/unit_parse/", case_name, "_desc.hex"}, descs);
    $readmemh({"tests/cases/unit_parse/", case_name, "_upd.hex"}, upds);
    $readmemh({"tests/cases/unit_parse/", case_name, "_count.hex"}, counts);

    errors      = 0;
    if ($isunknown(counts[0]) || counts[0] == 0 || counts[2] == 0) begin
      fail({"no vectors for case ", case_name});
      counts[0] = 0;
    end
    burst_head  = 0;
    frag_index  = 0;
    lost_index  = 0;
    hint_index  = 0;
    hints_checked = 0;
    desc_index  = 0;
    upd_index   = 0;
    hec_seen    = 0;
    reports_seen = 0;
    report_before = 0;
    ack_delay   = 0;
    pop_pending = 0;
    upd_ack     = 1'b0;

    for (cycle = 0; cycle < counts[0]; cycle++) begin
      @(negedge clk);
      rst_n = (cycle >= 8) && !(counts[7] != 0 && cycle >= counts[7] && cycle < counts[7] + 8);
      if (pop_pending) begin
        burst_head++;
      end
      drive_readout();
      drive_burst_head();
      #0.01;
      pop_pending = burst_pop;
      if (burst_pop && !burst_valid) begin
        fail("pop of an empty burst queue");
      end

      if (cycle >= 10 && $isunknown({frag_valid, lost_valid, hint_valid, desc_valid, upd_req, cnt_hec,
                                    burst_pop, lost_report})) begin
        fail("control output unknown after reset");
      end
      if (frag_valid) begin
        if ($isunknown({frag_sof, frag_eof, frag_empty, frag_head, frag_alloc, frag_cw, frag_bytes})) begin
          fail("fragment tags unknown");
        end
        check_frag();
      end
      if (lost_valid) begin
        check_lost();
      end
      check_hint();
      if (desc_valid) begin
        check_desc();
      end

      // Each lost report pulses in the cycle before its descriptor
      if (desc_valid && desc_data[36] && !report_before) begin
        fail("lost descriptor without lost_report in the cycle before");
      end
      if (report_before && !(desc_valid && desc_data[36])) begin
        fail("lost_report not followed by a lost descriptor");
      end
      report_before = rst_n && lost_report;
      reports_seen += int'(rst_n && lost_report);
      if (cnt_hec) begin
        hec_seen++;
      end

      // Profile side acknowledges an update one to three cycles later
      upd_ack = 1'b0;
      if (!rst_n) begin
        ack_delay = 0;
      end else if (upd_req) begin
        if (ack_delay == 0) begin
          ack_delay = 1 + $urandom_range(2, 0);
        end else if (ack_delay == 1) begin
          upd_ack   = 1'b1;
          ack_delay = 0;
          check_upd();
        end else begin
          ack_delay--;
        end
      end
    end

    if (burst_head != counts[1] || frag_index != counts[2] || lost_index != counts[3]
        || desc_index != counts[4] || upd_index != counts[5] || hec_seen != counts[6]
        || hint_index != counts[8]) begin
      fail($sformatf({"totals: bursts %0d/%0d frags %0d/%0d lost %0d/%0d desc %0d/%0d upd %0d/%0d hec %0d/%0d",
                      " hints %0d/%0d"}, burst_head, counts[1], frag_index, counts[2], lost_index, counts[3],
                     desc_index, counts[4], upd_index, counts[5], hec_seen, counts[6], hint_index, counts[8]));
    end
    if (hints_checked == 0) begin
      fail("no context hint checked");
    end
    $display("case %s: %0d fragment beats, %0d descriptors, %0d context hints, %0d lost reports, %0d errors",
             case_name, frag_index, desc_index, hints_checked, reports_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
