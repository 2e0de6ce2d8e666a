// Four-state reset check of udf_top: control outputs known after reset
`timescale 1ns / 1ps

module udf_reset_tb;

  localparam real CORE_PERIOD       = 1.0416;
  localparam real CFG_PERIOD        = 5.0;
  localparam int  RESET_CYCLES      = 8;
  localparam int  CORE_CHECK_CYCLES = 2000;
  localparam int  CFG_CHECK_CYCLES  = 400;

  // Pins, inputs at their idle values
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [15:0] phy_data = '0;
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

  udf_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .phy0_data  (phy_data),
    .phy0_valid (phy_valid[0]),
    .phy1_data  (phy_data),
    .phy1_valid (phy_valid[1]),
    .phy2_data  (phy_data),
    .phy2_valid (phy_valid[2]),
    .phy3_data  (phy_data),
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

  // Clocks
  // The register clock starts at a drawn phase so that runs with other
  // seeds release the two resets in a different order within a cycle.
  real cfg_phase;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    cfg_phase = CFG_PERIOD * $urandom_range(0, 99) / 100.0;
    #(cfg_phase);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // Resets at their minimum length
  bit core_released = 1'b0;
  bit cfg_released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 5.0);
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #(CFG_PERIOD / 5.0);
    rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
  end

  // Four-state start
  // Every output comes from a flop, so before the first clock edge the
  // outputs must be X. If none is, the simulator has started the registers
  // at known values and the check below would prove nothing.
  bit started_unknown = 1'b0;

  initial begin
    #(CORE_PERIOD / 10.0);
    started_unknown = $isunknown({gnt_ready, eg_valid, bd_valid, cfg_ack});
    if (!started_unknown) begin
      $fatal(1, "outputs known before the first clock edge, registers did not start at X");
    end
  end

  // Checks, once a cycle at the falling edge
  int      core_checked = 0;
  int      cfg_checked = 0;
  int      unknown_cycles[string];
  realtime first_unknown[string];

  function automatic void note_unknown(input string name);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_cycles[name]++;
  endfunction

  always @(negedge clk_core) begin
    if (core_released && core_checked < CORE_CHECK_CYCLES) begin
      if ($isunknown(gnt_ready)) note_unknown("gnt_ready");
      if ($isunknown(eg_valid)) note_unknown("eg_valid");
      if ($isunknown(eg_sop)) note_unknown("eg_sop");
      if ($isunknown(eg_eop)) note_unknown("eg_eop");
      if (eg_valid === 1'b1 && $isunknown(eg_err)) note_unknown("eg_err");
      if ($isunknown(bd_valid)) note_unknown("bd_valid");
      core_checked++;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_released && cfg_checked < CFG_CHECK_CYCLES) begin
      if ($isunknown(cfg_ack)) note_unknown("cfg_ack");
      if ($isunknown(cfg_err)) note_unknown("cfg_err");
      cfg_checked++;
    end
  end

  // Verdict
  bit passed = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_checked == CORE_CHECK_CYCLES && cfg_checked == CFG_CHECK_CYCLES);
    foreach (unknown_cycles[name]) begin
      $display("unknown: %s in %0d cycles, first at %t", name, unknown_cycles[name], first_unknown[name]);
    end
    $display("checked %0d clk_core and %0d clk_cfg cycles after release, %0d outputs unknown", core_checked,
             cfg_checked, unknown_cycles.num());
    if (unknown_cycles.num() != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    passed = 1'b1;
    $finish;
  end

  // Watchdog
  initial begin
    #(CORE_PERIOD * CORE_CHECK_CYCLES + CFG_PERIOD * (CFG_CHECK_CYCLES + 4 * RESET_CYCLES));
    $fatal(1, "watchdog expired after %0d clk_core and %0d clk_cfg cycles", core_checked, cfg_checked);
  end

  final begin
    $display("RESET CHECK %s", passed ? "PASS" : "FAIL");
  end

endmodule
