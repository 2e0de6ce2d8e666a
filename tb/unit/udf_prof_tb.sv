// Unit bench of the profile arbiter and port registers
`timescale 1ns / 1ps

module udf_prof_tb;

  real period_ns = 1.0416;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        thr_req = 1'b0;
  logic [6:0]  thr_onu = '0;
  logic        thr_ack;
  logic [3:0]  thr_value;
  logic        upd_req = 1'b0;
  logic [6:0]  upd_onu = '0;
  logic [9:0]  upd_corrected = '0;
  logic [9:0]  upd_uncorr = '0;
  logic        upd_lost = 1'b0;
  logic        upd_ack;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [8:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        cnt_burst = 1'b0;
  logic        cnt_lost = 1'b0;
  logic        cnt_hec = 1'b0;
  logic        cnt_late = 1'b0;
  logic [63:0] delim_xgs;
  logic [65:0] delim_epon;
  logic [15:0] window;
  logic        enable;

  udf_prof dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .thr_req       (thr_req),
    .thr_onu       (thr_onu),
    .thr_ack       (thr_ack),
    .thr_value     (thr_value),
    .upd_req       (upd_req),
    .upd_onu       (upd_onu),
    .upd_corrected (upd_corrected),
    .upd_uncorr    (upd_uncorr),
    .upd_lost      (upd_lost),
    .upd_ack       (upd_ack),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .cnt_burst     (cnt_burst),
    .cnt_lost      (cnt_lost),
    .cnt_hec       (cnt_hec),
    .cnt_late      (cnt_late),
    .delim_xgs     (delim_xgs),
    .delim_epon    (delim_epon),
    .window        (window),
    .enable        (enable)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = !clk;

  // Reference model of the profile words, applied in acknowledge order
  logic [63:0] model [128];
  int          errors = 0;
  int          cycle = 0;
  bit          wrong_expect;

  // Write in flight, for the threshold a forwarded read may return
  bit          high_write_pending = 0;
  logic [6:0]  high_write_onu;
  logic [3:0]  high_write_threshold;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (rst_n && $isunknown({thr_ack, upd_ack, reg_ack, enable, window, delim_xgs, delim_epon})) begin
      fail("control output unknown after reset");
    end
  end

  task automatic fail(input string what);
    if (errors < 12) begin
      $display("cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  function automatic logic [63:0] apply_update(input logic [63:0] word, input logic [9:0] corrected,
                                               input logic [9:0] uncorr, input logic lost);
    logic [16:0] lost_sum;
    logic [16:0] uncorr_sum;
    logic [24:0] corrected_sum;
    lost_sum      = word[55:40] + lost;
    uncorr_sum    = word[39:24] + uncorr;
    corrected_sum = word[23:0] + corrected;
    word[55:40]   = lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    word[39:24]   = uncorr_sum[16] ? 16'hFFFF : uncorr_sum[15:0];
    word[23:0]    = corrected_sum[24] ? 24'hFF_FFFF : corrected_sum[23:0];
    return word;
  endfunction

  // Requesters
  task automatic reg_access(input logic write, input logic [8:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    if (write && !addr[8] && addr[0]) begin
      high_write_pending   = 1;
      high_write_onu       = addr[7:1];
      high_write_threshold = data[31:28];
    end
    @(negedge clk);
    reg_req = 1'b0;
    while (!reg_ack) begin
      @(negedge clk);
    end
    rdata = reg_rdata;
    err   = reg_err;
    if (write && !addr[8]) begin
      if (addr[0]) begin
        model[addr[7:1]][63:32] = data;
        high_write_pending      = 0;
      end else begin
        model[addr[7:1]][31:0] = data;
      end
    end
  endtask

  task automatic reg_check(input logic [8:0] addr, input logic [31:0] want, input logic want_err);
    logic [31:0] rdata;
    logic        err;
    reg_access(1'b0, addr, 32'd0, rdata, err);
    if (wrong_expect) begin
      want = want ^ 32'd1;
    end
    if (rdata !== want || err !== want_err) begin
      fail($sformatf("read %h gave %h err %0d, want %h err %0d", addr, rdata, err, want, want_err));
    end
  endtask

  task automatic reg_set(input logic [8:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    reg_access(1'b1, addr, data, rdata, err);
    if (err !== (addr >= 9'h10A)) begin
      fail($sformatf("write %h err %0d", addr, err));
    end
  endtask

  task automatic threshold(input logic [6:0] onu, output logic [3:0] value);
    @(negedge clk);
    thr_req = 1'b1;
    thr_onu = onu;
    do @(negedge clk); while (!thr_ack);
    thr_req = 1'b0;
    value   = thr_value;
  endtask

  task automatic update(input logic [6:0] onu, input logic [9:0] corrected, input logic [9:0] uncorr,
                        input logic lost);
    @(negedge clk);
    upd_req       = 1'b1;
    upd_onu       = onu;
    upd_corrected = corrected;
    upd_uncorr    = uncorr;
    upd_lost      = lost;
    do @(negedge clk); while (!upd_ack);
    upd_req    = 1'b0;
    model[onu] = apply_update(model[onu], corrected, uncorr, lost);
  endtask

  task automatic check_word(input logic [6:0] onu);
    reg_check({1'b0, onu, 1'b0}, model[onu][31:0], 1'b0);
    reg_check({1'b0, onu, 1'b1}, model[onu][63:32], 1'b0);
  endtask

  task automatic check_threshold(input logic [6:0] onu, input logic [3:0] value, input logic [3:0] want);
    if (value !== want) begin
      fail($sformatf("threshold of ONU %0d gave %h, want %h", onu, value, want));
    end
  endtask

  // Random traffic on three ONUs so that requests keep meeting
  task automatic random_traffic(input int count);
    fork
      begin
        logic [3:0] value;
        logic [6:0] onu;
        for (int i = 0; i < count; i++) begin
          repeat ($urandom_range(6, 0)) @(negedge clk);
          onu = 7'd3 + 7'($urandom_range(2, 0));
          threshold(onu, value);
          if (value !== model[onu][63:60] && !(high_write_pending && high_write_onu == onu
                                              && value === high_write_threshold)) begin
            fail($sformatf("random threshold of ONU %0d gave %h, model %h", onu, value, model[onu][63:60]));
          end
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          repeat ($urandom_range(4, 0)) @(negedge clk);
          update(7'd3 + 7'($urandom_range(2, 0)), 10'($urandom), 10'($urandom), 1'($urandom));
        end
      end
      begin
        logic [6:0] onu;
        for (int i = 0; i < count; i++) begin
          repeat ($urandom_range(4, 0)) @(negedge clk);
          onu = 7'd3 + 7'($urandom_range(2, 0));
          case ($urandom_range(3, 0))
            0: reg_set({1'b0, onu, 1'b1}, $urandom);
            1: reg_set({1'b0, onu, 1'b0}, $urandom);
            2: begin
              logic [31:0] rdata;
              logic        err;
              reg_access(1'b0, {1'b0, onu, 1'b0}, 32'd0, rdata, err);
              if (rdata !== model[onu][31:0] || err) begin
                fail($sformatf("random read of ONU %0d gave %h, model %h", onu, rdata, model[onu][31:0]));
              end
            end
            default: reg_check(9'h105, {15'd0, enable, window}, 1'b0);
          endcase
        end
      end
    join
  endtask

  initial begin
    logic [3:0]  value;
    logic [31:0] rdata;
    logic        err;

    wrong_expect = $test$plusargs("wrong_expect");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Port registers after reset, then written
    reg_check(9'h105, 32'h0000_0400, 1'b0);
    reg_check(9'h100, 32'd0, 1'b0);
    reg_check(9'h104, 32'd0, 1'b0);
    for (int a = 9'h106; a <= 9'h109; a++) begin
      reg_check(9'(a), 32'd0, 1'b0);
    end
    reg_set(9'h100, 32'h0123_4567);
    reg_set(9'h101, 32'h89AB_CDEF);
    reg_set(9'h102, 32'h1111_2222);
    reg_set(9'h103, 32'h3333_4444);
    reg_set(9'h104, 32'hFFFF_FFFE);
    reg_set(9'h105, 32'h0001_0040);
    reg_set(9'h106, 32'h1234_5678);
    reg_check(9'h100, 32'h0123_4567, 1'b0);
    reg_check(9'h101, 32'h89AB_CDEF, 1'b0);
    reg_check(9'h104, 32'h0000_0002, 1'b0);
    reg_check(9'h105, 32'h0001_0040, 1'b0);
    reg_check(9'h106, 32'd0, 1'b0);
    if (delim_xgs !== 64'h89AB_CDEF_0123_4567 || delim_epon !== 66'h2_3333_4444_1111_2222
        || window !== 16'h0040 || enable !== 1'b1) begin
      fail("port register outputs");
    end

    // Unmapped addresses
    reg_check(9'h10A, 32'd0, 1'b1);
    reg_check(9'h1FF, 32'd0, 1'b1);
    reg_set(9'h10A, 32'hFFFF_FFFF);

    // Event counters
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      cnt_burst = 1'b1;
      cnt_lost  = (i < 3);
      cnt_hec   = (i < 2);
      cnt_late  = (i < 1);
    end
    @(negedge clk);
    {cnt_burst, cnt_lost, cnt_hec, cnt_late} = '0;
    reg_check(9'h106, 32'd5, 1'b0);
    reg_check(9'h107, 32'd3, 1'b0);
    reg_check(9'h108, 32'd2, 1'b0);
    reg_check(9'h109, 32'd1, 1'b0);

    // Every profile word written and read back
    for (int n = 0; n < 128; n++) begin
      reg_set(9'(2 * n), $urandom);
      reg_set(9'(2 * n + 1), $urandom);
    end
    for (int n = 0; n < 128; n++) begin
      check_word(7'(n));
    end

    // Counters saturate
    reg_set(9'd18, 32'hFFFF_FFFE);
    reg_set(9'd19, 32'h5AFF_FFFF);
    update(7'd9, 10'd5, 10'd7, 1'b1);
    check_word(7'd9);

    // Threshold read and update in one cycle: the read is served first
    reg_set(9'd21, 32'h7000_0000);
    @(negedge clk);
    thr_req = 1'b1;
    thr_onu = 7'd10;
    upd_req = 1'b1;
    upd_onu = 7'd10;
    {upd_corrected, upd_uncorr, upd_lost} = {10'd3, 10'd1, 1'b0};
    @(negedge clk);
    if (!thr_ack && upd_ack) begin
      fail("update served before threshold read");
    end
    while (!thr_ack) @(negedge clk);
    thr_req = 1'b0;
    check_threshold(7'd10, thr_value, 4'h7);
    while (!upd_ack) @(negedge clk);
    upd_req = 1'b0;
    model[10] = apply_update(model[10], 10'd3, 10'd1, 1'b0);
    check_word(7'd10);

    // Update and register write to one ONU in one cycle: both applied
    fork
      update(7'd11, 10'd100, 10'd2, 1'b1);
      reg_set(9'd23, 32'hC300_0000);
    join
    check_word(7'd11);
    fork
      update(7'd12, 10'd1, 10'd1, 1'b1);
      reg_set(9'd24, 32'h0000_1234);
    join
    check_word(7'd12);

    // Update arriving inside a register write, and the reverse
    for (int offset = 0; offset < 6; offset++) begin
      fork
        reg_set(9'd27, {4'(offset), 28'h0AB_CDEF});
        begin
          repeat (offset) @(negedge clk);
          update(7'd13, 10'(offset), 10'd1, 1'b0);
        end
      join
      check_word(7'd13);
      fork
        update(7'd14, 10'd9, 10'd1, 1'b1);
        begin
          repeat (offset) @(negedge clk);
          reg_set(9'd28, 32'(offset));
        end
      join
      check_word(7'd14);
    end

    // Threshold read at each cycle of a high-half write of the same ONU
    for (int offset = 0; offset < 7; offset++) begin
      reg_set(9'd31, 32'h2000_0000);
      fork
        reg_set(9'd31, 32'hB000_0000);
        begin
          repeat (offset) @(negedge clk);
          threshold(7'd15, value);
        end
      join
      check_threshold(7'd15, value, offset <= 1 ? 4'h2 : 4'hB);
    end

    // Threshold read inside an update of the same ONU
    for (int offset = 0; offset < 5; offset++) begin
      fork
        update(7'd16, 10'd1, 10'd0, 1'b0);
        begin
          repeat (offset) @(negedge clk);
          threshold(7'd16, value);
        end
      join
      check_threshold(7'd16, value, model[16][63:60]);
    end

    // Register read waits for an update in flight
    fork
      update(7'd17, 10'd50, 10'd0, 1'b1);
      begin
        @(negedge clk);
        reg_access(1'b0, 9'd34, 32'd0, rdata, err);
      end
    join
    if (rdata !== model[17][31:0]) begin
      fail($sformatf("read during update gave %h, want %h", rdata, model[17][31:0]));
    end

    random_traffic(300);
    for (int n = 0; n < 128; n++) begin
      check_word(7'(n));
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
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
