// Source contexts keep residues in two 256x64 macros (ports 0 and 1 in one,
// 2 and 3 in the other) and the frame flags in flops. A retried read wins the
// macro, then a first read with the ports taking turns, and a write-back
// waits in a pending register, which also answers a read of its own source.
module udf_ctx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [27:0]  flag_source,
  output logic [3:0]   flag_open,
  output logic [3:0]   flag_cu,
  input  logic [3:0]   open_set,
  input  logic [3:0]   open_clear,
  input  logic [3:0]   cu_set,
  input  logic [3:0]   cu_clear,

  input  logic [3:0]   read_request,
  input  logic [27:0]  read_source,
  input  logic [3:0]   read_retry,
  input  logic [27:0]  retry_source,
  output logic [3:0]   read_grant,
  output logic [3:0]   retry_grant,
  output logic [255:0] read_data,

  input  logic [3:0]   wb_valid,
  input  logic [27:0]  wb_source,
  input  logic [255:0] wb_data
);

  // Open-frame and continuity-unknown flags
  logic [127:0] open_flags [0:3];
  logic [127:0] cu_flags [0:3];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flag_open[p] = open_flags[p][flag_source[7*p +: 7]];
      flag_cu[p]   = cu_flags[p][flag_source[7*p +: 7]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        open_flags[p] <= '0;
        cu_flags[p]   <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (open_set[p]) begin
          open_flags[p][flag_source[7*p +: 7]] <= 1'b1;
        end else if (open_clear[p]) begin
          open_flags[p][flag_source[7*p +: 7]] <= 1'b0;
        end
        if (cu_set[p]) begin
          cu_flags[p][flag_source[7*p +: 7]] <= 1'b1;
        end else if (cu_clear[p]) begin
          cu_flags[p][flag_source[7*p +: 7]] <= 1'b0;
        end
      end
    end
  end

  // Pending write-backs
  logic [3:0]  pend_valid;
  logic [3:0][6:0]  pend_source;
  logic [3:0][63:0] pend_data;
  logic [3:0]  pend_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (wb_valid[p]) begin
          pend_valid[p] <= 1'b1;
        end else if (pend_done[p]) begin
          pend_valid[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pend
    logic pend_clk;

    udf_icg u_icg (
      .clk         (clk),
      .enable      (wb_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (pend_clk)
    );

    always_ff @(posedge pend_clk) begin
      pend_source[p] <= wb_source[7*p +: 7];
      pend_data[p]   <= wb_data[64*p +: 64];
    end
  end

  // One macro per pair of ports
  logic [1:0]  turn;
  logic [1:0]  wb_turn;
  logic [3:0]  forward;
  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [7:0]  macro_addr [0:1];
  logic [63:0] macro_wd [0:1];
  logic [63:0] macro_rd [0:1];
  logic [6:0]  grant_source [0:3];

  always_comb begin
    read_grant  = '0;
    retry_grant = '0;
    pend_done   = '0;
    for (int m = 0; m < 2; m++) begin
      macro_ce[m]   = 1'b0;
      macro_we[m]   = 1'b0;
      macro_addr[m] = '0;
      macro_wd[m]   = pend_data[2*m];
      if (read_retry[2*m]) begin
        retry_grant[2*m] = 1'b1;
        macro_ce[m]      = 1'b1;
        macro_addr[m]    = {1'b0, retry_source[7*(2*m) +: 7]};
      end else if (read_retry[2*m+1]) begin
        retry_grant[2*m+1] = 1'b1;
        macro_ce[m]        = 1'b1;
        macro_addr[m]      = {1'b1, retry_source[7*(2*m+1) +: 7]};
      end else if (read_request[2*m] && (!turn[m] || !read_request[2*m+1])) begin
        read_grant[2*m] = 1'b1;
        macro_ce[m]     = 1'b1;
        macro_addr[m]   = {1'b0, read_source[7*(2*m) +: 7]};
      end else if (read_request[2*m+1]) begin
        read_grant[2*m+1] = 1'b1;
        macro_ce[m]       = 1'b1;
        macro_addr[m]     = {1'b1, read_source[7*(2*m+1) +: 7]};
      end else if (pend_valid[2*m] && (!wb_turn[m] || !pend_valid[2*m+1])) begin
        pend_done[2*m] = 1'b1;
        macro_ce[m]    = 1'b1;
        macro_we[m]    = 1'b1;
        macro_addr[m]  = {1'b0, pend_source[2*m]};
      end else if (pend_valid[2*m+1]) begin
        pend_done[2*m+1] = 1'b1;
        macro_ce[m]      = 1'b1;
        macro_we[m]      = 1'b1;
        macro_addr[m]    = {1'b1, pend_source[2*m+1]};
        macro_wd[m]      = pend_data[2*m+1];
      end
    end
    for (int p = 0; p < 4; p++) begin
      grant_source[p] = retry_grant[p] ? retry_source[7*p +: 7] : read_source[7*p +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn    <= '0;
      wb_turn <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_grant[2*m] || read_grant[2*m+1]) begin
          turn[m] <= read_grant[2*m];
        end
        if (pend_done[2*m] || pend_done[2*m+1]) begin
          wb_turn[m] <= pend_done[2*m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      forward[p] <= pend_valid[p] && pend_source[p] == grant_source[p];
    end
  end

  udf_sram_ctx u_ctx_01 (
    .clk     (clk),
    .ce_in   (macro_ce[0]),
    .we_in   (macro_we[0]),
    .addr_in (macro_addr[0]),
    .wd_in   (macro_wd[0]),
    .rd_out  (macro_rd[0])
  );

  udf_sram_ctx u_ctx_23 (
    .clk     (clk),
    .ce_in   (macro_ce[1]),
    .we_in   (macro_we[1]),
    .addr_in (macro_addr[1]),
    .wd_in   (macro_wd[1]),
    .rd_out  (macro_rd[1])
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_data[64*p +: 64] = forward[p] ? pend_data[p] : macro_rd[p/2];
    end
  end

endmodule
