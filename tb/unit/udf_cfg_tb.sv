// Register-port crossing bench: udf_cfg_if and udf_regs with both resets
`timescale 1ps/1ps
module udf_cfg_tb;

  localparam int CORE_HALF = 521;
  localparam int CFG_HALF  = 2500;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_cfg_pin_n  = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(CFG_HALF) clk_cfg = !clk_cfg;

  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic        xreq;
  logic        xwrite;
  logic [15:0] xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        xerr;
  logic        core_up;
  logic [3:0]   reg_req;
  logic         reg_write;
  logic [8:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_ack;
  logic [127:0] reg_rdata;
  logic [3:0]   reg_err;

  udf_rst_sync u_core_rst (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_pin_n),
    .scan_mode   (1'b0),
    .rst_early_n (),
    .rst_n       (core_rst_n)
  );

  udf_rst_sync u_cfg_rst (
    .clk         (clk_cfg),
    .rst_pin_n   (rst_cfg_pin_n),
    .scan_mode   (1'b0),
    .rst_early_n (),
    .rst_n       (cfg_rst_n)
  );

  udf_cfg_if dut_cfg (
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_err   (cfg_err),
    .xreq      (xreq),
    .xwrite    (xwrite),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata),
    .xerr      (xerr),
    .core_up   (core_up)
  );

  udf_regs dut_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .xreq           (xreq),
    .xwrite         (xwrite),
    .xaddr          (xaddr),
    .xwdata         (xwdata),
    .xack           (xack),
    .xrdata         (xrdata),
    .xerr           (xerr),
    .core_up        (core_up),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .ring_drop_inc  (4'b0010),
    .lost_close_inc (4'b0000),
    .bd_drop_inc    (3'd0)
  );

  // Partition register model: a word per address, answers after 1 to 6 cycles
  logic [31:0] port_mem [0:3][0:511];
  int          port_wait [0:3];
  logic [8:0]  port_addr [0:3];
  logic        port_wr [0:3];
  logic [31:0] port_wd [0:3];
  int          port_writes;

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 512; a++) begin
        port_mem[p][a] = 32'hA000_0000 + 32'(p << 16) + 32'(a);
      end
      port_wait[p] = 0;
    end
    port_writes = 0;
  end

  always @(posedge clk_core) begin
    reg_ack <= '0;
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        port_wait[p] = 0;
      end else if (reg_req[p]) begin
        port_wait[p] = 1 + int'($urandom_range(5));
        port_addr[p] = reg_addr;
        port_wr[p]   = reg_write;
        port_wd[p]   = reg_wdata;
      end else if (port_wait[p] > 0) begin
        port_wait[p] = port_wait[p] - 1;
        if (port_wait[p] == 0) begin
          reg_ack[p] <= 1'b1;
          reg_err[p] <= (port_addr[p] > 9'h109 && port_addr[p] < 9'h1F0);
          reg_rdata[32*p +: 32] <= port_wr[p] ? 32'd0 : port_mem[p][port_addr[p]];
          if (port_wr[p] && !(port_addr[p] > 9'h109 && port_addr[p] < 9'h1F0)) begin
            port_mem[p][port_addr[p]] = port_wd[p];
            port_writes++;
          end
        end
      end
    end
  end

  int errors = 0;
  int checks = 0;
  logic wrong_expect = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("MISMATCH %s at %0t", what, $time);
  endtask

  // One access on the pins; returns 0 on a timeout
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err, output logic done);
    int cycles;
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= addr;
    cfg_wdata <= wdata;
    cycles = 0;
    done   = 1'b0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < 200);
    rdata = cfg_rdata;
    err   = cfg_err;
    done  = cfg_ack;
    cfg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack && cycles < 200);
  endtask

  task automatic expect_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                               input logic [31:0] want_data, input logic want_err, input string what);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    access(write, addr, wdata, rdata, err, done);
    checks++;
    if (!done) begin
      fail({what, ": no cfg_ack"});
    end else if (err !== want_err || (!write && rdata !== want_data)) begin
      fail($sformatf("%s: got %h err %b, want %h err %b", what, rdata, err, want_data, want_err));
    end
  endtask

  task automatic reset_both();
    rst_core_pin_n <= 1'b0;
    rst_cfg_pin_n  <= 1'b0;
    repeat (3) @(posedge clk_cfg);
    rst_core_pin_n <= 1'b1;
    rst_cfg_pin_n  <= 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  logic [31:0] id_expect;
  logic [31:0] rdata;
  logic        err;
  logic        done;

  initial begin
    if ($test$plusargs("wrong_expect")) begin
      wrong_expect = 1'b1;
    end
    id_expect = wrong_expect ? 32'h55DF_0002 : 32'h55DF_0001;
    reset_both();

    // Plain accesses
    expect_access(1'b0, 16'h0000, 32'd0, id_expect, 1'b0, "id");
    expect_access(1'b1, 16'h0001, 32'h1234_5678, 32'd0, 1'b0, "scratch write");
    expect_access(1'b0, 16'h0001, 32'd0, 32'h1234_5678, 1'b0, "scratch read");
    expect_access(1'b0, 16'h0002, 32'd0, 32'd0, 1'b1, "unmapped top");
    expect_access(1'b0, 16'h0800, 32'd0, 32'd0, 1'b1, "unmapped gap");
    access(1'b0, 16'h0011, 32'd0, rdata, err, done);
    checks++;
    if (!done || err || rdata == 32'd0) begin
      fail("ring_drops1 does not count");
    end
    expect_access(1'b1, 16'h1505, 32'h0001_0400, 32'd0, 1'b0, "port 2 control write");
    expect_access(1'b0, 16'h1505, 32'd0, 32'h0001_0400, 1'b0, "port 2 control read");
    expect_access(1'b0, 16'h1000, 32'd0, 32'hA000_0000, 1'b0, "port 0 word 0");
    expect_access(1'b0, 16'h17FF, 32'd0, 32'hA003_01FF, 1'b0, "port 3 word 1FF");
    expect_access(1'b0, 16'h1310, 32'd0, 32'd0, 1'b1, "port 1 unmapped");

    // Core held in reset: refused, no effect
    rst_core_pin_n <= 1'b0;
    repeat (2) @(posedge clk_cfg);
    begin
      int writes_before;
      writes_before = port_writes;
      expect_access(1'b1, 16'h1201, 32'hDEAD_0001, 32'd0, 1'b1, "port write in core reset");
      expect_access(1'b0, 16'h0000, 32'd0, 32'd0, 1'b1, "id in core reset");
      if (port_writes != writes_before) begin
        fail("port write took effect in core reset");
      end
    end
    rst_core_pin_n <= 1'b1;

    // Access in the first clk_cfg cycle after the core reset ends
    expect_access(1'b0, 16'h0000, 32'd0, id_expect, 1'b0, "id right after core reset");
    expect_access(1'b0, 16'h0001, 32'd0, 32'd0, 1'b0, "scratch cleared by core reset");

    // Core reset alone in mid-access, minimum length, in each cycle of the crossing
    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] value;
      value = 32'hC000_0000 + 32'(offset);
      fork
        begin
          access(1'b1, 16'h1000 + 16'(offset), value, rdata, err, done);
          checks++;
          if (!done) begin
            fail($sformatf("core reset at %0d: access hung", offset));
          end
        end
        begin
          repeat (offset) @(posedge clk_core);
          rst_core_pin_n <= 1'b0;
          repeat (8) @(posedge clk_core);
          rst_core_pin_n <= 1'b1;
        end
      join
      expect_access(1'b1, 16'h0001, value, 32'd0, 1'b0, "scratch after core reset");
      expect_access(1'b0, 16'h0001, 32'd0, value, 1'b0, "scratch read after core reset");

      // Same reset into a read of id, which returns the id or is refused
      fork
        begin
          access(1'b0, 16'h0000, 32'd0, rdata, err, done);
          checks++;
          if (!done) begin
            fail($sformatf("core reset at %0d: read hung", offset));
          end else if (!(err && rdata == 32'd0) && !(!err && rdata == id_expect)) begin
            fail($sformatf("core reset at %0d: id read %h err %b", offset, rdata, err));
          end
        end
        begin
          repeat (offset) @(posedge clk_core);
          rst_core_pin_n <= 1'b0;
          repeat (8) @(posedge clk_core);
          rst_core_pin_n <= 1'b1;
        end
      join
    end

    // Register-port reset alone in mid-access, minimum length
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] value;
      value = 32'hB000_0000 + 32'(offset);
      expect_access(1'b1, 16'h0001, value, 32'd0, 1'b0, "scratch before cfg reset");
      cfg_req   <= 1'b1;
      cfg_write <= 1'b0;
      cfg_addr  <= 16'h1400 + 16'(offset);
      repeat (offset) @(posedge clk_core);
      rst_cfg_pin_n <= 1'b0;
      cfg_req       <= 1'b0;
      repeat (8) @(posedge clk_cfg);
      rst_cfg_pin_n <= 1'b1;
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack high during cfg reset");
      end
      // First cycle after the reset ends
      expect_access(1'b0, 16'h0001, 32'd0, value, 1'b0, "scratch right after cfg reset");
    end

    // Both resets together, then traffic
    reset_both();
    expect_access(1'b0, 16'h0000, 32'd0, id_expect, 1'b0, "id after both resets");

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
