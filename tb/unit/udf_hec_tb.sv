// Unit bench of the XGEM header corrector
`timescale 1ns / 1ps

module udf_hec_tb;

  real period_ns = 1.0416;

  logic        clk = 1'b0;
  logic [63:0] hdr_in;
  logic [63:0] hdr_out;
  logic        hdr_fail;

  udf_hec dut (
    .clk      (clk),
    .hdr_in   (hdr_in),
    .hdr_out  (hdr_out),
    .hdr_fail (hdr_fail)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = !clk;

  // Remainder of bits 63:13 times x^12 by g(x), then even parity in bit 0
  function automatic logic [63:0] encode(input logic [50:0] data);
    logic [62:0] poly;
    logic [63:0] word;
    poly = {data, 12'd0};
    for (int i = 62; i >= 12; i--) begin
      if (poly[i]) begin
        poly[i -: 13] = poly[i -: 13] ^ 13'b1010100111001;
      end
    end
    word = {data, poly[11:0], 1'b0};
    word[0] = ^word;
    return word;
  endfunction

  logic [63:0] expect_word [$];
  logic        expect_fail [$];
  int          errors = 0;
  int          checked = 0;
  bit          wrong_expect = 0;

  task automatic apply(input logic [63:0] word, input logic [63:0] clean, input logic fail);
    hdr_in = word;
    expect_word.push_back(clean);
    expect_fail.push_back(fail);
    @(posedge clk);
    #0.1;
  endtask

  // Compare two cycles after input
  always @(posedge clk) begin
    if (expect_word.size() > 2) begin
      logic [63:0] want;
      logic        want_fail;
      want      = expect_word.pop_front();
      want_fail = expect_fail.pop_front();
      if (wrong_expect) begin
        want = want ^ 64'h8000_0000_0000_0000;
      end
      checked++;
      if (hdr_fail != want_fail || (!want_fail && hdr_out != want)) begin
        if (errors < 10) begin
          $display("MISMATCH in %h out %h fail %0d, want %h fail %0d", hdr_in, hdr_out, hdr_fail, want, want_fail);
        end
        errors++;
      end
    end
  end

  initial begin
    logic [63:0] clean;
    logic [63:0] flips;
    int          a;
    int          b;
    int          c;

    if ($test$plusargs("wrong_expect")) begin
      wrong_expect = 1;
    end
    hdr_in = '0;
    repeat (3) @(posedge clk);
    #0.1;

    // Clean headers
    for (int n = 0; n < 200; n++) begin
      clean = encode(51'({$urandom, $urandom}));
      apply(clean, clean, 1'b0);
    end

    // Every single and double error position
    for (int i = 0; i < 64; i++) begin
      for (int j = i; j < 64; j++) begin
        for (int n = 0; n < 2; n++) begin
          clean = encode(51'({$urandom, $urandom}));
          flips = (64'd1 << i) | (64'd1 << j);
          apply(clean ^ flips, clean, 1'b0);
        end
      end
    end

    // Triple errors, random positions
    for (int n = 0; n < 20000; n++) begin
      clean = encode(51'({$urandom, $urandom}));
      a = $urandom_range(63, 0);
      do b = $urandom_range(63, 0); while (b == a);
      do c = $urandom_range(63, 0); while (c == a || c == b);
      flips = (64'd1 << a) | (64'd1 << b) | (64'd1 << c);
      apply(clean ^ flips, clean, 1'b1);
    end

    repeat (4) @(posedge clk);
    $display("checked %0d headers, %0d errors", checked, errors);
    if (errors == 0 && checked > 24000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
