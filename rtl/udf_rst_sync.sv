// Reset synchronizer with scan override
module udf_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic rst_sync_n;

  udf_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  // Scan shift must not be disturbed by the functional reset
  assign rst_n = rst_sync_n | scan_mode;

endmodule
