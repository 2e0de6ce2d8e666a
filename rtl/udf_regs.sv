// The core side of the register port sees the level request xreq, whose
// fields are stable while it is high, serves top addresses here and sends
// partition addresses to the port as a one-cycle reg_req. After a core reset
// we wait for xreq to be low before serving anything, and core_up stays low
// until then.
module udf_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         xreq,
  input  logic         xwrite,
  input  logic [15:0]  xaddr,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,
  output logic         xerr,
  output logic         core_up,

  output logic [3:0]   reg_req,
  output logic         reg_write,
  output logic [8:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_ack,
  input  logic [127:0] reg_rdata,
  input  logic [3:0]   reg_err,

  input  logic [3:0]   ring_drop_inc,
  input  logic [3:0]   lost_close_inc,
  input  logic [2:0]   bd_drop_inc
);

  localparam logic [31:0] ID_VALUE = 32'h55DF_0001;

  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    PORT,
    ACK
  } state_t;

  state_t      state;
  logic        req_seen;
  logic [1:0]  port_sel;
  logic [31:0] scratch;
  logic [31:0] ring_drops [0:3];
  logic [31:0] lost_closes [0:3];
  logic [31:0] bd_drops;
  logic        top_hit;
  logic        port_hit;
  logic [31:0] top_rdata;

  // Request from clk_cfg
  udf_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (xreq),
    .q   (req_seen)
  );

  // Top address decode
  always_comb begin
    top_hit   = 1'b1;
    top_rdata = '0;
    case (xaddr)
      16'h0000: top_rdata = ID_VALUE;
      16'h0001: top_rdata = scratch;
      16'h0010: top_rdata = ring_drops[0];
      16'h0011: top_rdata = ring_drops[1];
      16'h0012: top_rdata = ring_drops[2];
      16'h0013: top_rdata = ring_drops[3];
      16'h0014: top_rdata = lost_closes[0];
      16'h0015: top_rdata = lost_closes[1];
      16'h0016: top_rdata = lost_closes[2];
      16'h0017: top_rdata = lost_closes[3];
      16'h0018: top_rdata = bd_drops;
      default:  top_hit   = 1'b0;
    endcase
  end

  assign port_hit = (xaddr[15:11] == 5'b00010);

  // Access sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // We leave xrdata and xerr alone in reset, because an xack that rose
      // just before it may still be crossing and the clk_cfg side reads them
      // when it arrives.
      state   <= WAIT_IDLE;
      core_up <= 1'b0;
      xack    <= 1'b0;
      reg_req <= '0;
      scratch <= '0;
    end else begin
      reg_req <= '0;
      case (state)
        WAIT_IDLE: begin
          if (!req_seen) begin
            core_up <= 1'b1;
            state   <= IDLE;
          end
        end

        IDLE: begin
          if (req_seen && port_hit) begin
            reg_req[xaddr[10:9]] <= 1'b1;
            state                <= PORT;
          end else if (req_seen) begin
            xack   <= 1'b1;
            xerr   <= !top_hit;
            xrdata <= (xwrite || !top_hit) ? 32'd0 : top_rdata;
            if (xwrite && xaddr == 16'h0001) begin
              scratch <= xwdata;
            end
            state <= ACK;
          end
        end

        PORT: begin
          if (reg_ack[port_sel]) begin
            xack   <= 1'b1;
            xerr   <= reg_err[port_sel];
            xrdata <= reg_err[port_sel] ? 32'd0 : reg_rdata[32*port_sel +: 32];
            state  <= ACK;
          end
        end

        ACK: begin
          if (!req_seen) begin
            xack  <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  // Partition command fields
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      port_sel  <= xaddr[10:9];
      reg_write <= xwrite;
      reg_addr  <= xaddr[8:0];
      reg_wdata <= xwdata;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        ring_drops[p]  <= '0;
        lost_closes[p] <= '0;
      end
      bd_drops <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        ring_drops[p]  <= ring_drops[p] + 32'(ring_drop_inc[p]);
        lost_closes[p] <= lost_closes[p] + 32'(lost_close_inc[p]);
      end
      bd_drops <= bd_drops + 32'(bd_drop_inc);
    end
  end

endmodule
