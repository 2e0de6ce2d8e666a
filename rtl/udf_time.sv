// Arrival-time counter
module udf_time (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] time_now
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

endmodule
