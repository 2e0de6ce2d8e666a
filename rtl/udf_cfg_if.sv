// The clk_cfg side of the register port answers the four-phase pin
// handshake and carries each access across as a level request (xreq), with
// its fields held in flops until the core's level acknowledge (xack). After
// its own reset it waits for xack low. A request that finds the core down
// waits a few cycles for it, is sent again, and otherwise ends with cfg_err.
module udf_cfg_if (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  output logic        xreq,
  output logic        xwrite,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr,
  input  logic        core_up
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    WAIT_UP,
    BUSY,
    DONE,
    DRAIN
  } state_t;

  // A core that has just left a minimum-length reset needs about five
  // clk_cfg cycles to be seen up, so a request waits seven before it is
  // refused.
  localparam logic [2:0] UP_WAIT = 3'd7;

  state_t     state;
  logic       ack_seen;
  logic       up_seen;
  logic [2:0] wait_count;

  // Core status into clk_cfg
  udf_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk_cfg),
    .d   ({xack, core_up}),
    .q   ({ack_seen, up_seen})
  );

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state      <= WAIT_IDLE;
      xreq       <= 1'b0;
      cfg_ack    <= 1'b0;
      cfg_err    <= 1'b0;
      cfg_rdata  <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          wait_count <= '0;
          if (cfg_req && up_seen) begin
            xreq  <= 1'b1;
            state <= BUSY;
          end else if (cfg_req) begin
            state <= WAIT_UP;
          end
        end

        WAIT_UP: begin
          wait_count <= wait_count + 3'd1;
          if (up_seen) begin
            xreq  <= 1'b1;
            state <= BUSY;
          end else if (wait_count == UP_WAIT) begin
            cfg_ack   <= 1'b1;
            cfg_err   <= 1'b1;
            cfg_rdata <= '0;
            state     <= DONE;
          end
        end

        BUSY: begin
          if (ack_seen) begin
            xreq      <= 1'b0;
            cfg_ack   <= 1'b1;
            cfg_err   <= xerr;
            cfg_rdata <= xerr ? 32'd0 : xrdata;
            state     <= DONE;
          end else if (!up_seen) begin
            xreq       <= 1'b0;
            wait_count <= '0;
            state      <= WAIT_UP;
          end
        end

        DONE: begin
          if (!cfg_req) begin
            cfg_ack   <= 1'b0;
            cfg_err   <= 1'b0;
            cfg_rdata <= '0;
            state     <= DRAIN;
          end
        end

        DRAIN: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  // Request fields, held while xreq is high
  always_ff @(posedge clk_cfg) begin
    if (state == IDLE && cfg_req) begin
      xwrite <= cfg_write;
      xaddr  <= cfg_addr;
      xwdata <= cfg_wdata;
    end
  end

endmodule
