// Profile memory arbiter and port registers. The single-port profile memory
// serves one request a cycle: threshold reads first, then counter updates,
// then register accesses. Updates and register writes are read-modify-write
// sequences of four cycles (read, data, merge, write back), run one at a time,
// and only threshold reads may use the two free cycles inside one. A threshold
// read that lands inside a register write of the same word's high half takes
// the new threshold from that write.
module udf_prof (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        thr_req,
  input  logic [6:0]  thr_onu,
  output logic        thr_ack,
  output logic [3:0]  thr_value,

  input  logic        upd_req,
  input  logic [6:0]  upd_onu,
  input  logic [9:0]  upd_corrected,
  input  logic [9:0]  upd_uncorr,
  input  logic        upd_lost,
  output logic        upd_ack,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        cnt_burst,
  input  logic        cnt_lost,
  input  logic        cnt_hec,
  input  logic        cnt_late,

  output logic [63:0] delim_xgs,
  output logic [65:0] delim_epon,
  output logic [15:0] window,
  output logic        enable
);

  localparam logic [8:0] ADDR_DELIM_XGS_LO  = 9'h100;
  localparam logic [8:0] ADDR_DELIM_XGS_HI  = 9'h101;
  localparam logic [8:0] ADDR_DELIM_EPON_LO = 9'h102;
  localparam logic [8:0] ADDR_DELIM_EPON_MI = 9'h103;
  localparam logic [8:0] ADDR_DELIM_EPON_HI = 9'h104;
  localparam logic [8:0] ADDR_CONTROL       = 9'h105;
  localparam logic [8:0] ADDR_BURSTS        = 9'h106;
  localparam logic [8:0] ADDR_LOST          = 9'h107;
  localparam logic [8:0] ADDR_HEC_FAIL      = 9'h108;
  localparam logic [8:0] ADDR_LATE_CW       = 9'h109;

  // Port registers
  logic [31:0] count_bursts;
  logic [31:0] count_lost;
  logic [31:0] count_hec;
  logic [31:0] count_late;
  logic        port_access;
  logic [31:0] port_rdata;
  logic        port_err;

  assign port_access = reg_req && reg_addr[8];

  always_comb begin
    port_err = 1'b0;
    case (reg_addr)
      ADDR_DELIM_XGS_LO:  port_rdata = delim_xgs[31:0];
      ADDR_DELIM_XGS_HI:  port_rdata = delim_xgs[63:32];
      ADDR_DELIM_EPON_LO: port_rdata = delim_epon[31:0];
      ADDR_DELIM_EPON_MI: port_rdata = delim_epon[63:32];
      ADDR_DELIM_EPON_HI: port_rdata = {30'd0, delim_epon[65:64]};
      ADDR_CONTROL:       port_rdata = {15'd0, enable, window};
      ADDR_BURSTS:        port_rdata = count_bursts;
      ADDR_LOST:          port_rdata = count_lost;
      ADDR_HEC_FAIL:      port_rdata = count_hec;
      ADDR_LATE_CW:       port_rdata = count_late;
      default: begin
        port_rdata = 32'd0;
        port_err   = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delim_xgs  <= '0;
      delim_epon <= '0;
      window     <= 16'd1024;
      enable     <= 1'b0;
    end else if (port_access && reg_write) begin
      case (reg_addr)
        ADDR_DELIM_XGS_LO:  delim_xgs[31:0]   <= reg_wdata;
        ADDR_DELIM_XGS_HI:  delim_xgs[63:32]  <= reg_wdata;
        ADDR_DELIM_EPON_LO: delim_epon[31:0]  <= reg_wdata;
        ADDR_DELIM_EPON_MI: delim_epon[63:32] <= reg_wdata;
        ADDR_DELIM_EPON_HI: delim_epon[65:64] <= reg_wdata[1:0];
        ADDR_CONTROL: begin
          window <= reg_wdata[15:0];
          enable <= reg_wdata[16];
        end
        default: begin
        end
      endcase
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_bursts <= '0;
      count_lost   <= '0;
      count_hec    <= '0;
      count_late   <= '0;
    end else begin
      count_bursts <= count_bursts + {31'd0, cnt_burst};
      count_lost   <= count_lost + {31'd0, cnt_lost};
      count_hec    <= count_hec + {31'd0, cnt_hec};
      count_late   <= count_late + {31'd0, cnt_late};
    end
  end

  // Pending profile access from the register port
  logic        cmd_valid;
  logic        cmd_write;
  logic [6:0]  cmd_onu;
  logic        cmd_high;
  logic [31:0] cmd_wdata;

  // Read-modify-write sequence
  logic        rmw_busy;
  logic [1:0]  rmw_stage;
  logic        rmw_update;
  logic        rmw_high;
  logic [6:0]  rmw_onu;
  logic [31:0] rmw_wdata;
  logic [9:0]  rmw_corrected;
  logic [9:0]  rmw_uncorr;
  logic        rmw_lost;
  logic [63:0] rmw_old;
  logic [63:0] rmw_new;

  // Memory port
  logic        mem_ce;
  logic        mem_we;
  logic [6:0]  mem_addr;
  logic [63:0] mem_rdata;

  logic        thr_busy;
  logic        thr_start;
  logic        start_update;
  logic        start_cmd;
  logic        read_busy;
  logic        write_back;

  assign write_back   = rmw_busy && rmw_stage == 2'd3;
  assign thr_start    = thr_req && !thr_busy && !write_back;
  assign start_update = !thr_start && !rmw_busy && !read_busy && upd_req && !upd_ack;
  assign start_cmd    = !thr_start && !rmw_busy && !read_busy && !start_update && cmd_valid;

  always_comb begin
    mem_ce   = write_back || thr_start || start_update || start_cmd;
    mem_we   = write_back;
    mem_addr = thr_onu;
    if (write_back) begin
      mem_addr = rmw_onu;
    end else if (start_update) begin
      mem_addr = upd_onu;
    end else if (start_cmd) begin
      mem_addr = cmd_onu;
    end
  end

  udf_sram_prof u_sram (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (rmw_new),
    .rd_out  (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (reg_req && !reg_addr[8]) begin
      cmd_valid <= 1'b1;
    end else if (start_cmd) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req && !reg_addr[8]) begin
      cmd_write <= reg_write;
      cmd_onu   <= reg_addr[7:1];
      cmd_high  <= reg_addr[0];
      cmd_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_busy  <= 1'b0;
      rmw_stage <= 2'd0;
      read_busy <= 1'b0;
    end else begin
      if ((start_cmd && cmd_write) || start_update) begin
        rmw_busy  <= 1'b1;
        rmw_stage <= 2'd1;
      end else if (write_back) begin
        rmw_busy  <= 1'b0;
        rmw_stage <= 2'd0;
      end else if (rmw_busy) begin
        rmw_stage <= rmw_stage + 2'd1;
      end
      read_busy <= start_cmd && !cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start_update) begin
      rmw_update    <= 1'b1;
      rmw_onu       <= upd_onu;
      rmw_corrected <= upd_corrected;
      rmw_uncorr    <= upd_uncorr;
      rmw_lost      <= upd_lost;
    end else if (start_cmd) begin
      rmw_update <= 1'b0;
      rmw_onu    <= cmd_onu;
      rmw_high   <= cmd_high;
      rmw_wdata  <= cmd_wdata;
    end
  end

  // Merge
  logic [16:0] sum_lost;
  logic [16:0] sum_uncorr;
  logic [24:0] sum_corrected;

  assign sum_lost      = {1'b0, rmw_old[55:40]} + {16'd0, rmw_lost};
  assign sum_uncorr    = {1'b0, rmw_old[39:24]} + {7'd0, rmw_uncorr};
  assign sum_corrected = {1'b0, rmw_old[23:0]} + {15'd0, rmw_corrected};

  always_ff @(posedge clk) begin
    if (rmw_stage == 2'd1) begin
      rmw_old <= mem_rdata;
    end
    if (rmw_update) begin
      rmw_new <= {rmw_old[63:56],
                  sum_lost[16] ? 16'hFFFF : sum_lost[15:0],
                  sum_uncorr[16] ? 16'hFFFF : sum_uncorr[15:0],
                  sum_corrected[24] ? 24'hFF_FFFF : sum_corrected[23:0]};
    end else if (rmw_high) begin
      rmw_new <= {rmw_wdata, rmw_old[31:0]};
    end else begin
      rmw_new <= {rmw_old[63:32], rmw_wdata};
    end
  end

  // Threshold read with forwarding from a write-back in flight
  logic       thr_forward;
  logic [3:0] thr_forward_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_busy <= 1'b0;
      thr_ack  <= 1'b0;
    end else begin
      thr_busy <= thr_start;
      thr_ack  <= thr_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (thr_start) begin
      thr_forward       <= rmw_busy && !rmw_update && rmw_high && rmw_onu == thr_onu;
      thr_forward_value <= rmw_wdata[31:28];
    end
    if (thr_busy) begin
      thr_value <= thr_forward ? thr_forward_value : mem_rdata[63:60];
    end
  end

  // Acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ack <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      upd_ack <= write_back && rmw_update;
      reg_ack <= port_access || (write_back && !rmw_update) || read_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (port_access) begin
      reg_rdata <= port_rdata;
      reg_err   <= port_err;
    end else if (read_busy) begin
      reg_rdata <= rmw_high ? mem_rdata[63:32] : mem_rdata[31:0];
      reg_err   <= 1'b0;
    end else if (write_back) begin
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end
  end

endmodule
