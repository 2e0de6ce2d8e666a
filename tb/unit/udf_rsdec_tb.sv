// Unit testbench of the Reed-Solomon decoder
`timescale 1ns / 1ps

module udf_rsdec_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 1024;
  localparam int FIXED_READOUT = 70;
  localparam int FIXED_VERDICT = 83;

  real period_ns = 1.0416;
  string cases = "tests/cases/unit_rsdec";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        sym_valid;
  logic [15:0] sym_data;
  logic        sym_two;
  logic        sym_first;
  logic        sym_last;
  logic [24:0] sym_info;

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
  logic        cnt_late;

  udf_rsdec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_two      (sym_two),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .sym_info     (sym_info),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_bytes     (rd_bytes),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_info      (rd_info),
    .rd_late      (rd_late),
    .vd_valid     (vd_valid),
    .vd_corrected (vd_corrected),
    .vd_uncorr    (vd_uncorr),
    .cnt_late     (cnt_late)
  );

  logic [47:0] stimulus [MAX_CYCLES];
  logic [95:0] expect_rd [MAX_BEATS];
  logic [7:0]  expect_vd [MAX_WORDS];
  logic [31:0] counts [3];

  int stimulus_count;
  int beat_count;
  int word_count;

  int cycle;
  int last_symbol [MAX_WORDS];
  int words_in;
  int beats_out;
  int verdicts_out;
  int words_out;
  int late_pulses;
  int late_expected;
  int errors;
  int latency_checks;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Stimulus, applied away from the sampling edge
  initial begin
    $readmemh({cases, "/counts.hex"}, counts);
    stimulus_count = int'(counts[0]);
    beat_count = int'(counts[1]);
    word_count = int'(counts[2]);
    $readmemh({cases, "/stim.hex"}, stimulus, 0, stimulus_count - 1);
    $readmemh({cases, "/expect_rd.hex"}, expect_rd, 0, beat_count - 1);
    $readmemh({cases, "/expect_vd.hex"}, expect_vd, 0, word_count - 1);

    // Control run: one expected data bit of the first beat is wrong
    if ($test$plusargs("wrong_expect")) begin
      expect_rd[0][63] = !expect_rd[0][63];
    end

    {sym_valid, sym_two, sym_first, sym_last, sym_data, sym_info} = '0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int index = 0; index < stimulus_count; index++) begin
      {sym_valid, sym_two, sym_first, sym_last, sym_data, sym_info} = stimulus[index][44:0];
      @(negedge clk);
    end
    {sym_valid, sym_two, sym_first, sym_last, sym_data, sym_info} = '0;
  end

  // Checks at the sampling edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (sym_valid && sym_last) begin
        last_symbol[words_in] = cycle;
        words_in++;
      end

      if (rd_valid) begin
        logic [95:0] wanted;
        logic [63:0] mask;
        wanted = expect_rd[beats_out];
        mask = ~64'h0 << (8 * (8 - int'(wanted[92:89])));
        if (beats_out >= beat_count) begin
          $display("ERROR cycle %0d: readout beat beyond the %0d expected", cycle, beat_count);
          errors++;
        end else if ({rd_first, rd_last, rd_late, rd_bytes} != wanted[95:89]
                     || (rd_first && rd_info != wanted[88:64])
                     || ((rd_data & mask) != (wanted[63:0] & mask))) begin
          $display("ERROR cycle %0d: codeword %0d beat %0d got %b %b %b %0d %h %h, expected %b %b %b %0d %h %h",
                   cycle, words_out, beats_out, rd_first, rd_last, rd_late, rd_bytes, rd_info, rd_data,
                   wanted[95], wanted[94], wanted[93], wanted[92:89], wanted[88:64], wanted[63:0]);
          errors++;
        end
        if (rd_first && expect_vd[words_out][6]) begin
          latency_checks++;
          if (cycle - last_symbol[words_out] != FIXED_READOUT) begin
            $display("ERROR codeword %0d: first beat %0d cycles after its last symbol, expected %0d",
                     words_out, cycle - last_symbol[words_out], FIXED_READOUT);
            errors++;
          end
        end
        if (rd_last) begin
          words_out++;
        end
        beats_out++;
      end

      if (vd_valid) begin
        if (verdicts_out >= word_count) begin
          $display("ERROR cycle %0d: verdict beyond the %0d expected", cycle, word_count);
          errors++;
        end else begin
          if ({vd_uncorr, vd_corrected} != expect_vd[verdicts_out][5:0]) begin
            $display("ERROR codeword %0d: verdict %0d corrected, uncorrectable %b, expected %0d, %b",
                     verdicts_out, vd_corrected, vd_uncorr, expect_vd[verdicts_out][4:0], expect_vd[verdicts_out][5]);
            errors++;
          end
          if (expect_vd[verdicts_out][6] && cycle - last_symbol[verdicts_out] != FIXED_VERDICT) begin
            $display("ERROR codeword %0d: verdict %0d cycles after its last symbol, expected %0d",
                     verdicts_out, cycle - last_symbol[verdicts_out], FIXED_VERDICT);
            errors++;
          end
        end
        verdicts_out++;
      end

      if (cnt_late) begin
        late_pulses++;
      end
      if (rd_valid && rd_first && rd_late) begin
        late_expected++;
      end
    end
  end

  // Buffer bounds, checked here because the design's own registers are
  // random before the first reset in gate-level runs. A write lands only
  // inside the entries allocated to a codeword still in flight.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.wen_q && 8'(7'(dut.waddr_q - dut.free_pointer)) >= dut.occupancy) begin
        $display("ERROR cycle %0d: buffer write outside the codeword in flight", cycle);
        errors++;
      end
      if ((dut.allocate || dut.read_issued) && dut.occupancy > dut.BUFFER_ENTRIES) begin
        $display("ERROR cycle %0d: buffer occupancy %0d over %0d", cycle, dut.occupancy, dut.BUFFER_ENTRIES);
        errors++;
      end
      if (dut.allocate && !dut.take && dut.record_count == 5'(dut.RECORDS)) begin
        $display("ERROR cycle %0d: codeword record queue overflow", cycle);
        errors++;
      end
    end
  end

  // Finish when everything has come out, or at the watchdog
  initial begin
    cycle = 0;
    wait (rst_n);
    wait (verdicts_out >= word_count && beats_out >= beat_count && words_in >= word_count);
    repeat (200) @(posedge clk);
    if (late_pulses != late_expected) begin
      $display("ERROR: %0d late pulses for %0d late codewords", late_pulses, late_expected);
      errors++;
    end
    $display("codewords %0d, readout beats %0d, verdicts %0d, latency checks %0d, late %0d, errors %0d",
             words_out, beats_out, verdicts_out, latency_checks, late_expected, errors);
    if (errors == 0 && latency_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(period_ns * (MAX_CYCLES + 2000));
    $display("ERROR: watchdog, %0d of %0d verdicts and %0d of %0d beats", verdicts_out, word_count, beats_out, beat_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
