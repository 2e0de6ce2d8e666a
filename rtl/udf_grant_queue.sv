// Allocation records waiting for their burst, each with its frame tag
module udf_grant_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [45:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [45:0] head_data,
  output logic        space
);

  logic [45:0] entry [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic [3:0]  count_next;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end else if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      space <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count_next;
      space <= count_next <= 4'd6;
    end
  end

  assign head_valid = count != 4'd0;
  assign head_data = entry[read_ptr];

endmodule
