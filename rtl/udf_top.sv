// Top level of the burst deframer
module udf_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic [15:0] phy0_data,
  input  logic        phy0_valid,
  input  logic [15:0] phy1_data,
  input  logic        phy1_valid,
  input  logic [15:0] phy2_data,
  input  logic        phy2_valid,
  input  logic [15:0] phy3_data,
  input  logic        phy3_valid,
  input  logic        gnt_valid,
  input  logic [47:0] gnt_data,
  output logic        gnt_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [63:0] eg_data,
  output logic [2:0]  eg_bytes,
  output logic        eg_sop,
  output logic        eg_eop,
  output logic [1:0]  eg_port,
  output logic [6:0]  eg_source,
  output logic        eg_err,
  output logic        bd_valid,
  input  logic        bd_ready,
  output logic [71:0] bd_data
);

  logic core_rst_early_n;
  logic core_rst_n;
  logic cfg_rst_n;

  // Partition boundary
  logic [15:0]  phy_data [0:3];
  logic [3:0]   phy_valid;
  logic [31:0]  time_now;
  logic [3:0]   alloc_valid;
  logic [43:0]  alloc_data;
  logic [3:0]   alloc_space;
  logic         frame_valid;
  logic [50:0]  frame_count;
  logic [3:0]   reg_req;
  logic         reg_write;
  logic [8:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_ack;
  logic [127:0] reg_rdata;
  logic [3:0]   reg_err;
  logic [3:0]   frag_valid;
  logic [63:0]  frag_data [0:3];
  logic [2:0]   frag_bytes [0:3];
  logic [3:0]   frag_sof;
  logic [3:0]   frag_eof;
  logic [3:0]   frag_lf;
  logic [3:0]   frag_err;
  logic [3:0]   frag_empty;
  logic [3:0]   frag_head;
  logic [6:0]   frag_alloc [0:3];
  logic [2:0]   frag_cw [0:3];
  logic [3:0]   lost_valid;
  logic [6:0]   lost_alloc [0:3];
  logic [3:0]   desc_valid;
  logic [279:0] desc_data;

  // Register port crossing
  logic        xreq;
  logic        xwrite;
  logic [15:0] xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        xerr;
  logic        core_up;

  // Stitchers, contexts and egress
  logic [27:0]   flag_source;
  logic [3:0]    flag_open;
  logic [3:0]    flag_cu;
  logic [3:0]    open_set;
  logic [3:0]    open_clear;
  logic [3:0]    cu_set;
  logic [3:0]    cu_clear;
  logic [3:0]    read_request;
  logic [27:0]   read_source;
  logic [3:0]    read_retry;
  logic [27:0]   retry_source;
  logic [3:0]    read_grant;
  logic [3:0]    retry_grant;
  logic [255:0]  read_data;
  logic [255:0]  retry_data;
  logic [3:0]    hint_valid;
  logic [27:0]   hint_alloc;
  logic [3:0]    wb_valid;
  logic [27:0]   wb_source;
  logic [255:0]  wb_data;
  logic [3071:0] ring_slots;
  logic [15:0]   ring_read_ptr;
  logic [7:0]    ring_ready;
  logic [3:0]    head_busy;
  logic [3:0]    first_waits;
  logic [3:0]    burst_due;
  logic [27:0]   due_alloc;
  logic [35:0]   tail_pop_count;
  logic [7:0]    ring_pop;
  logic [383:0]  pri_entries;
  logic [3:0]    pri_valid;
  logic [3:0]    pri_pop;
  logic [3:0]    ring_drop;
  logic [3:0]    lost_close;
  logic [3:0]    verdict_valid;
  logic [3:0]    verdict_uncorr;
  logic [31:0]   verdict_count;
  logic [127:0]  verdict_table;
  logic [2:0]    bd_drop_count;

  assign phy_data[0] = phy0_data;
  assign phy_data[1] = phy1_data;
  assign phy_data[2] = phy2_data;
  assign phy_data[3] = phy3_data;
  assign phy_valid   = {phy3_valid, phy2_valid, phy1_valid, phy0_valid};

  // The top's chains are stitched after synthesis
  assign scan_out[19:16] = '0;

  // Resets
  udf_rst_sync u_core_rst (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  udf_rst_sync u_cfg_rst (
    .clk         (clk_cfg),
    .rst_pin_n   (rst_cfg_n),
    .scan_mode   (scan_mode),
    .rst_early_n (),
    .rst_n       (cfg_rst_n)
  );

  udf_port u_port0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .phy_data    (phy_data[0]),
    .phy_valid   (phy_valid[0]),
    .time_now    (time_now),
    .alloc_valid (alloc_valid[0]),
    .alloc_data  (alloc_data),
    .alloc_space (alloc_space[0]),
    .frame_valid (frame_valid),
    .frame_count (frame_count),
    .reg_req     (reg_req[0]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[0]),
    .reg_rdata   (reg_rdata[31:0]),
    .reg_err     (reg_err[0]),
    .frag_valid  (frag_valid[0]),
    .frag_data   (frag_data[0]),
    .frag_bytes  (frag_bytes[0]),
    .frag_sof    (frag_sof[0]),
    .frag_eof    (frag_eof[0]),
    .frag_lf     (frag_lf[0]),
    .frag_err    (frag_err[0]),
    .frag_empty  (frag_empty[0]),
    .frag_head   (frag_head[0]),
    .frag_alloc  (frag_alloc[0]),
    .frag_cw     (frag_cw[0]),
    .lost_valid  (lost_valid[0]),
    .lost_alloc  (lost_alloc[0]),
    .hint_valid  (hint_valid[0]),
    .hint_alloc  (hint_alloc[6:0]),
    .burst_due   (burst_due[0]),
    .due_alloc   (due_alloc[6:0]),
    .desc_valid  (desc_valid[0]),
    .desc_data   (desc_data[69:0])
  );

  udf_port u_port1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .phy_data    (phy_data[1]),
    .phy_valid   (phy_valid[1]),
    .time_now    (time_now),
    .alloc_valid (alloc_valid[1]),
    .alloc_data  (alloc_data),
    .alloc_space (alloc_space[1]),
    .frame_valid (frame_valid),
    .frame_count (frame_count),
    .reg_req     (reg_req[1]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[1]),
    .reg_rdata   (reg_rdata[63:32]),
    .reg_err     (reg_err[1]),
    .frag_valid  (frag_valid[1]),
    .frag_data   (frag_data[1]),
    .frag_bytes  (frag_bytes[1]),
    .frag_sof    (frag_sof[1]),
    .frag_eof    (frag_eof[1]),
    .frag_lf     (frag_lf[1]),
    .frag_err    (frag_err[1]),
    .frag_empty  (frag_empty[1]),
    .frag_head   (frag_head[1]),
    .frag_alloc  (frag_alloc[1]),
    .frag_cw     (frag_cw[1]),
    .lost_valid  (lost_valid[1]),
    .lost_alloc  (lost_alloc[1]),
    .hint_valid  (hint_valid[1]),
    .hint_alloc  (hint_alloc[13:7]),
    .burst_due   (burst_due[1]),
    .due_alloc   (due_alloc[13:7]),
    .desc_valid  (desc_valid[1]),
    .desc_data   (desc_data[139:70])
  );

  udf_port u_port2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .phy_data    (phy_data[2]),
    .phy_valid   (phy_valid[2]),
    .time_now    (time_now),
    .alloc_valid (alloc_valid[2]),
    .alloc_data  (alloc_data),
    .alloc_space (alloc_space[2]),
    .frame_valid (frame_valid),
    .frame_count (frame_count),
    .reg_req     (reg_req[2]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[2]),
    .reg_rdata   (reg_rdata[95:64]),
    .reg_err     (reg_err[2]),
    .frag_valid  (frag_valid[2]),
    .frag_data   (frag_data[2]),
    .frag_bytes  (frag_bytes[2]),
    .frag_sof    (frag_sof[2]),
    .frag_eof    (frag_eof[2]),
    .frag_lf     (frag_lf[2]),
    .frag_err    (frag_err[2]),
    .frag_empty  (frag_empty[2]),
    .frag_head   (frag_head[2]),
    .frag_alloc  (frag_alloc[2]),
    .frag_cw     (frag_cw[2]),
    .lost_valid  (lost_valid[2]),
    .lost_alloc  (lost_alloc[2]),
    .hint_valid  (hint_valid[2]),
    .hint_alloc  (hint_alloc[20:14]),
    .burst_due   (burst_due[2]),
    .due_alloc   (due_alloc[20:14]),
    .desc_valid  (desc_valid[2]),
    .desc_data   (desc_data[209:140])
  );

  udf_port u_port3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .phy_data    (phy_data[3]),
    .phy_valid   (phy_valid[3]),
    .time_now    (time_now),
    .alloc_valid (alloc_valid[3]),
    .alloc_data  (alloc_data),
    .alloc_space (alloc_space[3]),
    .frame_valid (frame_valid),
    .frame_count (frame_count),
    .reg_req     (reg_req[3]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[3]),
    .reg_rdata   (reg_rdata[127:96]),
    .reg_err     (reg_err[3]),
    .frag_valid  (frag_valid[3]),
    .frag_data   (frag_data[3]),
    .frag_bytes  (frag_bytes[3]),
    .frag_sof    (frag_sof[3]),
    .frag_eof    (frag_eof[3]),
    .frag_lf     (frag_lf[3]),
    .frag_err    (frag_err[3]),
    .frag_empty  (frag_empty[3]),
    .frag_head   (frag_head[3]),
    .frag_alloc  (frag_alloc[3]),
    .frag_cw     (frag_cw[3]),
    .lost_valid  (lost_valid[3]),
    .lost_alloc  (lost_alloc[3]),
    .hint_valid  (hint_valid[3]),
    .hint_alloc  (hint_alloc[27:21]),
    .burst_due   (burst_due[3]),
    .due_alloc   (due_alloc[27:21]),
    .desc_valid  (desc_valid[3]),
    .desc_data   (desc_data[279:210])
  );

  // Top units
  udf_time u_time (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .time_now (time_now)
  );

  udf_cfg_if u_cfg_if (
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

  udf_regs u_regs (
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
    .ring_drop_inc  (ring_drop),
    .lost_close_inc (lost_close),
    .bd_drop_inc    (bd_drop_count)
  );

  udf_gnt u_gnt (
    .clk         (clk_core),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n),
    .gnt_valid   (gnt_valid),
    .gnt_data    (gnt_data),
    .gnt_ready   (gnt_ready),
    .alloc_space (alloc_space),
    .alloc_valid (alloc_valid),
    .alloc_data  (alloc_data),
    .frame_valid (frame_valid),
    .frame_count (frame_count)
  );

  udf_bdesc u_bdesc (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .verdict_valid  (verdict_valid),
    .verdict_uncorr (verdict_uncorr),
    .bd_valid       (bd_valid),
    .bd_data        (bd_data),
    .bd_ready       (bd_ready),
    .drop_count     (bd_drop_count)
  );

  udf_stitch u_stitch0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frag_valid     (frag_valid[0]),
    .frag_data      (frag_data[0]),
    .frag_bytes     (frag_bytes[0]),
    .frag_sof       (frag_sof[0]),
    .frag_eof       (frag_eof[0]),
    .frag_lf        (frag_lf[0]),
    .frag_err       (frag_err[0]),
    .frag_empty     (frag_empty[0]),
    .frag_head      (frag_head[0]),
    .frag_alloc     (frag_alloc[0]),
    .frag_cw        (frag_cw[0]),
    .lost_valid     (lost_valid[0]),
    .lost_alloc     (lost_alloc[0]),
    .verdict_count  (verdict_count[7:0]),
    .verdict_table  (verdict_table[31:0]),
    .verdict_valid  (verdict_valid[0]),
    .verdict_uncorr (verdict_uncorr[0]),
    .flag_source    (flag_source[6:0]),
    .flag_open      (flag_open[0]),
    .flag_cu        (flag_cu[0]),
    .open_set       (open_set[0]),
    .open_clear     (open_clear[0]),
    .cu_set         (cu_set[0]),
    .cu_clear       (cu_clear[0]),
    .read_request   (read_request[0]),
    .read_source    (read_source[6:0]),
    .read_retry     (read_retry[0]),
    .retry_source   (retry_source[6:0]),
    .read_grant     (read_grant[0]),
    .retry_grant    (retry_grant[0]),
    .read_data      (read_data[63:0]),
    .retry_data     (retry_data[63:0]),
    .wb_valid       (wb_valid[0]),
    .wb_source      (wb_source[6:0]),
    .wb_data        (wb_data[63:0]),
    .ring_slots     (ring_slots[767:0]),
    .ring_read_ptr  (ring_read_ptr[3:0]),
    .ring_ready     (ring_ready[1:0]),
    .head_busy      (head_busy[0]),
    .due_valid      (burst_due[0]),
    .due_source     (due_alloc[6:0]),
    .first_waits    (first_waits[0]),
    .tail_pop_count (tail_pop_count[8:0]),
    .ring_pop       (ring_pop[1:0]),
    .pri_entry      (pri_entries[95:0]),
    .pri_valid      (pri_valid[0]),
    .pri_pop        (pri_pop[0]),
    .ring_drop      (ring_drop[0]),
    .lost_close     (lost_close[0])
  );

  udf_stitch u_stitch1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frag_valid     (frag_valid[1]),
    .frag_data      (frag_data[1]),
    .frag_bytes     (frag_bytes[1]),
    .frag_sof       (frag_sof[1]),
    .frag_eof       (frag_eof[1]),
    .frag_lf        (frag_lf[1]),
    .frag_err       (frag_err[1]),
    .frag_empty     (frag_empty[1]),
    .frag_head      (frag_head[1]),
    .frag_alloc     (frag_alloc[1]),
    .frag_cw        (frag_cw[1]),
    .lost_valid     (lost_valid[1]),
    .lost_alloc     (lost_alloc[1]),
    .verdict_count  (verdict_count[15:8]),
    .verdict_table  (verdict_table[63:32]),
    .verdict_valid  (verdict_valid[1]),
    .verdict_uncorr (verdict_uncorr[1]),
    .flag_source    (flag_source[13:7]),
    .flag_open      (flag_open[1]),
    .flag_cu        (flag_cu[1]),
    .open_set       (open_set[1]),
    .open_clear     (open_clear[1]),
    .cu_set         (cu_set[1]),
    .cu_clear       (cu_clear[1]),
    .read_request   (read_request[1]),
    .read_source    (read_source[13:7]),
    .read_retry     (read_retry[1]),
    .retry_source   (retry_source[13:7]),
    .read_grant     (read_grant[1]),
    .retry_grant    (retry_grant[1]),
    .read_data      (read_data[127:64]),
    .retry_data     (retry_data[127:64]),
    .wb_valid       (wb_valid[1]),
    .wb_source      (wb_source[13:7]),
    .wb_data        (wb_data[127:64]),
    .ring_slots     (ring_slots[1535:768]),
    .ring_read_ptr  (ring_read_ptr[7:4]),
    .ring_ready     (ring_ready[3:2]),
    .head_busy      (head_busy[1]),
    .due_valid      (burst_due[1]),
    .due_source     (due_alloc[13:7]),
    .first_waits    (first_waits[1]),
    .tail_pop_count (tail_pop_count[17:9]),
    .ring_pop       (ring_pop[3:2]),
    .pri_entry      (pri_entries[191:96]),
    .pri_valid      (pri_valid[1]),
    .pri_pop        (pri_pop[1]),
    .ring_drop      (ring_drop[1]),
    .lost_close     (lost_close[1])
  );

  udf_stitch u_stitch2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frag_valid     (frag_valid[2]),
    .frag_data      (frag_data[2]),
    .frag_bytes     (frag_bytes[2]),
    .frag_sof       (frag_sof[2]),
    .frag_eof       (frag_eof[2]),
    .frag_lf        (frag_lf[2]),
    .frag_err       (frag_err[2]),
    .frag_empty     (frag_empty[2]),
    .frag_head      (frag_head[2]),
    .frag_alloc     (frag_alloc[2]),
    .frag_cw        (frag_cw[2]),
    .lost_valid     (lost_valid[2]),
    .lost_alloc     (lost_alloc[2]),
    .verdict_count  (verdict_count[23:16]),
    .verdict_table  (verdict_table[95:64]),
    .verdict_valid  (verdict_valid[2]),
    .verdict_uncorr (verdict_uncorr[2]),
    .flag_source    (flag_source[20:14]),
    .flag_open      (flag_open[2]),
    .flag_cu        (flag_cu[2]),
    .open_set       (open_set[2]),
    .open_clear     (open_clear[2]),
    .cu_set         (cu_set[2]),
    .cu_clear       (cu_clear[2]),
    .read_request   (read_request[2]),
    .read_source    (read_source[20:14]),
    .read_retry     (read_retry[2]),
    .retry_source   (retry_source[20:14]),
    .read_grant     (read_grant[2]),
    .retry_grant    (retry_grant[2]),
    .read_data      (read_data[191:128]),
    .retry_data     (retry_data[191:128]),
    .wb_valid       (wb_valid[2]),
    .wb_source      (wb_source[20:14]),
    .wb_data        (wb_data[191:128]),
    .ring_slots     (ring_slots[2303:1536]),
    .ring_read_ptr  (ring_read_ptr[11:8]),
    .ring_ready     (ring_ready[5:4]),
    .head_busy      (head_busy[2]),
    .due_valid      (burst_due[2]),
    .due_source     (due_alloc[20:14]),
    .first_waits    (first_waits[2]),
    .tail_pop_count (tail_pop_count[26:18]),
    .ring_pop       (ring_pop[5:4]),
    .pri_entry      (pri_entries[287:192]),
    .pri_valid      (pri_valid[2]),
    .pri_pop        (pri_pop[2]),
    .ring_drop      (ring_drop[2]),
    .lost_close     (lost_close[2])
  );

  udf_stitch u_stitch3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frag_valid     (frag_valid[3]),
    .frag_data      (frag_data[3]),
    .frag_bytes     (frag_bytes[3]),
    .frag_sof       (frag_sof[3]),
    .frag_eof       (frag_eof[3]),
    .frag_lf        (frag_lf[3]),
    .frag_err       (frag_err[3]),
    .frag_empty     (frag_empty[3]),
    .frag_head      (frag_head[3]),
    .frag_alloc     (frag_alloc[3]),
    .frag_cw        (frag_cw[3]),
    .lost_valid     (lost_valid[3]),
    .lost_alloc     (lost_alloc[3]),
    .verdict_count  (verdict_count[31:24]),
    .verdict_table  (verdict_table[127:96]),
    .verdict_valid  (verdict_valid[3]),
    .verdict_uncorr (verdict_uncorr[3]),
    .flag_source    (flag_source[27:21]),
    .flag_open      (flag_open[3]),
    .flag_cu        (flag_cu[3]),
    .open_set       (open_set[3]),
    .open_clear     (open_clear[3]),
    .cu_set         (cu_set[3]),
    .cu_clear       (cu_clear[3]),
    .read_request   (read_request[3]),
    .read_source    (read_source[27:21]),
    .read_retry     (read_retry[3]),
    .retry_source   (retry_source[27:21]),
    .read_grant     (read_grant[3]),
    .retry_grant    (retry_grant[3]),
    .read_data      (read_data[255:192]),
    .retry_data     (retry_data[255:192]),
    .wb_valid       (wb_valid[3]),
    .wb_source      (wb_source[27:21]),
    .wb_data        (wb_data[255:192]),
    .ring_slots     (ring_slots[3071:2304]),
    .ring_read_ptr  (ring_read_ptr[15:12]),
    .ring_ready     (ring_ready[7:6]),
    .head_busy      (head_busy[3]),
    .due_valid      (burst_due[3]),
    .due_source     (due_alloc[27:21]),
    .first_waits    (first_waits[3]),
    .tail_pop_count (tail_pop_count[35:27]),
    .ring_pop       (ring_pop[7:6]),
    .pri_entry      (pri_entries[383:288]),
    .pri_valid      (pri_valid[3]),
    .pri_pop        (pri_pop[3]),
    .ring_drop      (ring_drop[3]),
    .lost_close     (lost_close[3])
  );

  udf_ctx u_ctx (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flag_source  (flag_source),
    .flag_open    (flag_open),
    .flag_cu      (flag_cu),
    .open_set     (open_set),
    .open_clear   (open_clear),
    .cu_set       (cu_set),
    .cu_clear     (cu_clear),
    .hint_valid   (hint_valid),
    .hint_source  (hint_alloc),
    .read_request (read_request),
    .read_source  (read_source),
    .read_retry   (read_retry),
    .retry_source (retry_source),
    .read_grant   (read_grant),
    .retry_grant  (retry_grant),
    .read_data    (read_data),
    .retry_data   (retry_data),
    .wb_valid     (wb_valid),
    .wb_source    (wb_source),
    .wb_data      (wb_data)
  );

  udf_egress u_egress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .verdict_valid  (verdict_valid),
    .verdict_uncorr (verdict_uncorr),
    .verdict_count  (verdict_count),
    .verdict_table  (verdict_table),
    .ring_slots     (ring_slots),
    .ring_read_ptr  (ring_read_ptr),
    .ring_ready     (ring_ready),
    .head_busy      (head_busy),
    .first_waits    (first_waits),
    .tail_pop_count (tail_pop_count),
    .ring_pop       (ring_pop),
    .pri_entries    (pri_entries),
    .pri_valid      (pri_valid),
    .pri_pop        (pri_pop),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_data        (eg_data),
    .eg_bytes       (eg_bytes),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_port        (eg_port),
    .eg_source      (eg_source),
    .eg_err         (eg_err)
  );

endmodule
