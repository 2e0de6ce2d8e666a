// Port partition: delineator, descrambler, decoder, parser and profiles of
// one PON port. It takes one PHY word a cycle and never back-pressures it.

module udf_port (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [15:0] phy_data,
  input  logic        phy_valid,

  input  logic [31:0] time_now,

  input  logic        alloc_valid,
  input  logic [43:0] alloc_data,
  output logic        alloc_space,
  input  logic        frame_valid,
  input  logic [50:0] frame_count,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        frag_valid,
  output logic [63:0] frag_data,
  output logic [2:0]  frag_bytes,
  output logic        frag_sof,
  output logic        frag_eof,
  output logic        frag_lf,
  output logic        frag_err,
  output logic        frag_empty,
  output logic        frag_head,
  output logic [6:0]  frag_alloc,
  output logic [2:0]  frag_cw,

  output logic        lost_valid,
  output logic [6:0]  lost_alloc,
  output logic        hint_valid,
  output logic [6:0]  hint_alloc,
  output logic        burst_due,
  output logic [6:0]  due_alloc,

  output logic        desc_valid,
  output logic [69:0] desc_data
);

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Port registers
  logic [63:0] delim_xgs;
  logic [65:0] delim_epon;
  logic [15:0] window;
  logic        enable;

  // Profile access
  logic        thr_req;
  logic [6:0]  thr_onu;
  logic        thr_ack;
  logic [3:0]  thr_value;
  logic        upd_req;
  logic [6:0]  upd_onu;
  logic [9:0]  upd_corrected;
  logic [9:0]  upd_uncorr;
  logic        upd_lost;
  logic        upd_ack;
  logic        lost_report;

  // Counter pulses
  logic        cnt_burst;
  logic        cnt_lost;
  logic        cnt_hec;
  logic        cnt_late;

  // Aligned stream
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

  // Burst queue head
  logic        burst_pop;
  logic        burst_valid;
  logic        burst_lost;
  logic        burst_mode;
  logic [6:0]  burst_onu;
  logic        burst_ploam;
  logic [31:0] burst_time;
  logic [1:0]  burst_allocs;
  logic [6:0]  burst_alloc0;
  logic [6:0]  burst_alloc1;
  logic [6:0]  burst_alloc2;
  logic [6:0]  burst_alloc3;
  logic [12:0] burst_size0;
  logic [12:0] burst_size1;
  logic [12:0] burst_size2;
  logic [12:0] burst_size3;
  logic        burst_dbru0;
  logic        burst_dbru1;
  logic        burst_dbru2;
  logic        burst_dbru3;

  // Symbol stream
  logic        sym_valid;
  logic [15:0] sym_data;
  logic        sym_two;
  logic        sym_first;
  logic        sym_last;
  logic [24:0] sym_info;

  // Readout stream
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

  udf_delin u_delin (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .time_now       (time_now),
    .alloc_valid    (alloc_valid),
    .alloc_data     (alloc_data),
    .alloc_space    (alloc_space),
    .frame_valid    (frame_valid),
    .frame_count    (frame_count),
    .delim_xgs      (delim_xgs),
    .delim_epon     (delim_epon),
    .window         (window),
    .enable         (enable),
    .thr_req        (thr_req),
    .thr_onu        (thr_onu),
    .thr_ack        (thr_ack),
    .thr_value      (thr_value),
    .cnt_burst      (cnt_burst),
    .cnt_lost       (cnt_lost),
    .al_valid       (al_valid),
    .al_data        (al_data),
    .al_extra       (al_extra),
    .al_extra_mask  (al_extra_mask),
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
    .burst_lost     (burst_lost),
    .burst_mode     (burst_mode),
    .burst_onu      (burst_onu),
    .burst_ploam    (burst_ploam),
    .burst_time     (burst_time),
    .burst_allocs   (burst_allocs),
    .burst_alloc0   (burst_alloc0),
    .burst_alloc1   (burst_alloc1),
    .burst_alloc2   (burst_alloc2),
    .burst_alloc3   (burst_alloc3),
    .burst_size0    (burst_size0),
    .burst_size1    (burst_size1),
    .burst_size2    (burst_size2),
    .burst_size3    (burst_size3),
    .burst_dbru0    (burst_dbru0),
    .burst_dbru1    (burst_dbru1),
    .burst_dbru2    (burst_dbru2),
    .burst_dbru3    (burst_dbru3),
    .lost_report    (lost_report)
  );

  udf_descr u_descr (
    .clk       (clk_core),
    .seed_load (seed_load),
    .seed      (seed),
    .in_valid  (al_valid),
    .in_mode   (al_mode),
    .in_data   (al_data),
    .in_extra  (al_extra),
    .out_data  (descrambled)
  );

  udf_compact u_compact (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .in_clear       (seed_load),
    .in_valid       (al_valid),
    .in_data        (descrambled),
    .in_extra       (al_extra),
    .in_extra_mask  (al_extra_mask),
    .in_mode        (al_mode),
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

  udf_rsdec u_rsdec (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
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

  // Bursts due at the top
  //
  // Once the last symbols of a burst's first codeword reach the decoder, its
  // latency bound runs, and the top is told of the burst with the first of
  // its allocations that can carry a frame, until a few cycles after its
  // first fragment (the first of a new codeword on the head path), when the
  // top holds the beat itself, or for 40 cycles after its parse starts if
  // no fragment comes. Bursts are parsed in the order their first codewords
  // end, so the oldest burst in the queue is the one named until its parse
  // starts.
  localparam int  DUE_HOLD = 40;
  localparam int  DUE_TAIL = 4;
  localparam logic MODE_XGS = 1'b0;

  logic       parse_start;
  logic       codeword_ended;
  logic       first_fragment;
  logic       awaiting_fragment;
  logic [2:0] due_count;
  logic [5:0] due_hold;
  logic [6:0] held_alloc;
  logic [6:0] payload_alloc;
  logic       last_cw_valid;
  logic [2:0] last_cw;

  assign parse_start    = rd_valid && rd_first && rd_info[15];
  assign codeword_ended = sym_valid && sym_last && sym_info[15];
  assign first_fragment = awaiting_fragment && frag_valid && frag_head && !(last_cw_valid && frag_cw == last_cw);

  // An XGS-PON allocation whose region leaves no room for an XGEM header
  // after its DBRu carries no frame, so the next one is named
  always_comb begin
    payload_alloc = burst_alloc0;
    if (burst_mode == MODE_XGS && burst_allocs >= 2'd1 && burst_size0 < (burst_dbru0 ? 13'd3 : 13'd2)) begin
      payload_alloc = burst_alloc1;
      if (burst_allocs >= 2'd2 && burst_size1 < (burst_dbru1 ? 13'd3 : 13'd2)) begin
        payload_alloc = burst_alloc2;
        if (burst_allocs >= 2'd3 && burst_size2 < (burst_dbru2 ? 13'd3 : 13'd2)) begin
          payload_alloc = burst_alloc3;
        end
      end
    end
  end

  // Codeword of the last fragment, to tell a new codeword's first one
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      last_cw_valid <= 1'b0;
      last_cw       <= '0;
    end else if (frag_valid) begin
      last_cw_valid <= 1'b1;
      last_cw       <= frag_cw;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      due_count         <= '0;
      due_hold          <= '0;
      awaiting_fragment <= 1'b0;
      burst_due         <= 1'b0;
    end else begin
      due_count <= due_count + 3'(codeword_ended) - 3'(parse_start);
      if (parse_start) begin
        due_hold          <= 6'(DUE_HOLD);
        awaiting_fragment <= 1'b1;
      end else if (first_fragment) begin
        due_hold          <= (due_hold > 6'(DUE_TAIL)) ? 6'(DUE_TAIL) : due_hold;
        awaiting_fragment <= 1'b0;
      end else if (due_hold != 6'd0) begin
        due_hold <= due_hold - 6'd1;
      end
      burst_due <= parse_start || due_hold > 6'd1 || (due_count != 3'd0 && burst_valid && !burst_lost);
    end
  end

  always_ff @(posedge clk_core) begin
    if (parse_start) begin
      held_alloc <= payload_alloc;
    end
    if (parse_start) begin
      due_alloc <= payload_alloc;
    end else if (due_hold > 6'd1) begin
      due_alloc <= held_alloc;
    end else begin
      due_alloc <= payload_alloc;
    end
  end

  udf_parse u_parse (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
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
    .burst_alloc0  (burst_alloc0),
    .burst_alloc1  (burst_alloc1),
    .burst_alloc2  (burst_alloc2),
    .burst_alloc3  (burst_alloc3),
    .burst_size0   (burst_size0),
    .burst_size1   (burst_size1),
    .burst_size2   (burst_size2),
    .burst_size3   (burst_size3),
    .burst_dbru0   (burst_dbru0),
    .burst_dbru1   (burst_dbru1),
    .burst_dbru2   (burst_dbru2),
    .burst_dbru3   (burst_dbru3),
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

  udf_prof u_prof (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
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

endmodule
