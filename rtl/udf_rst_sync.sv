// Reset synchronizer with scan override. The early output falls one cycle
// ahead of the reset, so that a ready flop can be low at the edge at which
// the logic behind it takes its reset values.
module udf_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic rst_sync_n;
  logic rst_delay_n;

  udf_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_delay_n <= rst_sync_n;
  end

  // Scan shift must not be disturbed by the functional reset
  assign rst_early_n = rst_sync_n | scan_mode;
  assign rst_n       = rst_delay_n | scan_mode;

endmodule
