// Grant records land in a two-entry skid register behind a registered
// gnt_ready, so the record taken in the cycle after it fills has a place.
// An allocation at the head waits for its port's alloc_space, and a
// completed frame count goes to all four ports at once.
module udf_gnt (
  input  logic         clk,
  input  logic         rst_early_n,
  input  logic         rst_n,

  input  logic         gnt_valid,
  input  logic [47:0]  gnt_data,
  output logic         gnt_ready,

  input  logic [3:0]   alloc_space,
  output logic [3:0]   alloc_valid,
  output logic [43:0]  alloc_data,
  output logic         frame_valid,
  output logic [50:0]  frame_count
);

  localparam logic [1:0] KIND_ALLOC = 2'd0;
  localparam logic [1:0] KIND_LOW   = 2'd1;
  localparam logic [1:0] KIND_HIGH  = 2'd2;

  logic [47:0] entry [0:1];
  logic [1:0]  count;
  logic        take;
  logic        pop;
  logic [47:0] head;
  logic [1:0]  head_port;
  logic [25:0] count_low;
  logic [3:0]  recent;
  logic [3:0]  recent_last;
  logic [1:0]  count_next;

  assign head      = entry[0];
  assign head_port = head[45:44];
  assign take      = gnt_valid && gnt_ready;

  // An allocation goes out only when its port has room and was not sent a
  // record in either of the two previous cycles. alloc_space is registered
  // in the port, so it may not yet count the last record sent.
  always_comb begin
    pop = 1'b0;
    if (count != 2'd0) begin
      if (head[47:46] != KIND_ALLOC) begin
        pop = 1'b1;
      end else if (alloc_space[head_port] && !recent[head_port] && !recent_last[head_port]) begin
        pop = 1'b1;
      end
    end
  end

  assign count_next = count + {1'b0, take} - {1'b0, pop};

  // Skid register. gnt_ready falls with the early reset, one edge before
  // the skid register is cleared, so no record is taken at the clearing edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      gnt_ready <= 1'b0;
    end else begin
      count     <= count_next;
      gnt_ready <= (count_next != 2'd2) && rst_early_n;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= (count == 2'd2) ? entry[1] : gnt_data;
    end else if (take && count == 2'd0) begin
      entry[0] <= gnt_data;
    end
    if (take && ((count == 2'd1 && !pop) || (count == 2'd2 && pop))) begin
      entry[1] <= gnt_data;
    end
  end

  // Routing to the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= '0;
      frame_valid <= 1'b0;
      recent      <= '0;
      recent_last <= '0;
    end else begin
      alloc_valid <= '0;
      frame_valid <= 1'b0;
      recent_last <= recent;
      recent      <= '0;
      if (pop && head[47:46] == KIND_ALLOC) begin
        alloc_valid[head_port] <= 1'b1;
        recent[head_port]      <= 1'b1;
      end
      if (pop && head[47:46] == KIND_HIGH) begin
        frame_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head[47:46] == KIND_ALLOC) begin
      alloc_data <= head[43:0];
    end
    if (pop && head[47:46] == KIND_LOW) begin
      count_low <= head[25:0];
    end
    if (pop && head[47:46] == KIND_HIGH) begin
      frame_count <= {head[24:0], count_low};
    end
  end

endmodule
