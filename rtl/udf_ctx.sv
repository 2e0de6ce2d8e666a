// Source contexts keep residues in two 256x64 macros (ports 0 and 1 in one,
// 2 and 3 in the other) and the frame flags in flops. A retried read wins the
// macro, then a first read with the ports taking turns. Write-backs of both
// ports wait in one queue per macro and are written in order in cycles
// without a read, and a read of a queued source gets the newest entry.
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

  // Reads cannot wait past their retry, so write-backs wait here instead.
  // When both ports of a pair end four allocations in one burst, up to five
  // are queued. Eight entries leave room for close reads in between, and the
  // queue has no full check.
  localparam int QUEUE = 8;

  function automatic logic [3:0] newest_match(
    input logic [QUEUE-1:0]      valid,
    input logic [QUEUE-1:0][7:0] address,
    input logic [2:0]            head,
    input logic [7:0]            key
  );
    logic [QUEUE-1:0] match;
    logic [2:0]       slot;
    logic [3:0]       found;
    for (int i = 0; i < QUEUE; i++) begin
      match[i] = valid[i] && address[i] == key;
    end
    found = '0;
    for (int k = 0; k < QUEUE; k++) begin
      slot = head + 3'(k);
      if (match[slot]) begin
        found = {1'b1, slot};
      end
    end
    return found;
  endfunction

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

  // Write-back queues, entries keep the macro address
  logic [QUEUE-1:0]       queue_valid [0:1];
  logic [2:0]             queue_head [0:1];
  logic [2:0]             queue_tail [0:1];
  logic [1:0]             queue_pop;
  logic [2*QUEUE-1:0]     slot_load;
  logic [2*QUEUE-1:0]     slot_second;
  logic [2*QUEUE-1:0][7:0]  entry_address;
  logic [2*QUEUE-1:0][63:0] entry_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < QUEUE; i++) begin
        slot_second[QUEUE*m+i] = wb_valid[2*m+1] && 3'(i) == queue_tail[m] + 3'(wb_valid[2*m]);
        slot_load[QUEUE*m+i]   = slot_second[QUEUE*m+i] || (wb_valid[2*m] && 3'(i) == queue_tail[m]);
      end
    end
  end

  for (genvar s = 0; s < 2*QUEUE; s++) begin : g_slot
    localparam int PAIR = s / QUEUE;
    logic        slot_clk;
    logic [7:0]  address;
    logic [63:0] data;

    udf_icg u_icg (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_second[s]) begin
        address <= {1'b1, wb_source[7*(2*PAIR+1) +: 7]};
        data    <= wb_data[64*(2*PAIR+1) +: 64];
      end else begin
        address <= {1'b0, wb_source[7*(2*PAIR) +: 7]};
        data    <= wb_data[64*(2*PAIR) +: 64];
      end
    end

    assign entry_address[s] = address;
    assign entry_data[s]    = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        queue_valid[m] <= '0;
        queue_head[m]  <= '0;
        queue_tail[m]  <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        for (int i = 0; i < QUEUE; i++) begin
          if (slot_load[QUEUE*m+i]) begin
            queue_valid[m][i] <= 1'b1;
          end else if (queue_pop[m] && 3'(i) == queue_head[m]) begin
            queue_valid[m][i] <= 1'b0;
          end
        end
        if (queue_pop[m]) begin
          queue_head[m] <= queue_head[m] + 3'd1;
        end
        queue_tail[m] <= queue_tail[m] + 3'(wb_valid[2*m]) + 3'(wb_valid[2*m+1]);
      end
    end
  end

  // One macro per pair of ports
  logic [1:0]  turn;
  logic [1:0]  forward;
  logic [2:0]  forward_slot [0:1];
  logic [3:0]  retry_match [0:1];
  logic [3:0]  read_match [0:3];
  logic [3:0]  grant_match [0:1];
  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [7:0]  macro_addr [0:1];
  logic [63:0] macro_wd [0:1];
  logic [63:0] macro_rd [0:1];

  always_comb begin
    read_grant  = '0;
    retry_grant = '0;
    queue_pop   = '0;
    for (int m = 0; m < 2; m++) begin
      macro_ce[m]   = 1'b0;
      macro_we[m]   = 1'b0;
      macro_addr[m] = '0;
      macro_wd[m]   = entry_data[QUEUE*m + 32'(queue_head[m])];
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
      end else if (queue_valid[m][queue_head[m]]) begin
        queue_pop[m]  = 1'b1;
        macro_ce[m]   = 1'b1;
        macro_we[m]   = 1'b1;
        macro_addr[m] = entry_address[QUEUE*m + 32'(queue_head[m])];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_grant[2*m] || read_grant[2*m+1]) begin
          turn[m] <= read_grant[2*m];
        end
      end
    end
  end

  // Queue lookup for each read that can win the macro. The matches are
  // taken before the grant, which arrives late through the flag lookup.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (read_retry[2*m]) begin
        retry_match[m] = newest_match(queue_valid[m], entry_address[QUEUE*m +: QUEUE], queue_head[m],
                                      {1'b0, retry_source[7*(2*m) +: 7]});
      end else begin
        retry_match[m] = newest_match(queue_valid[m], entry_address[QUEUE*m +: QUEUE], queue_head[m],
                                      {1'b1, retry_source[7*(2*m+1) +: 7]});
      end
    end
    for (int p = 0; p < 4; p++) begin
      read_match[p] = newest_match(queue_valid[p/2], entry_address[QUEUE*(p/2) +: QUEUE], queue_head[p/2],
                                   {1'(p % 2), read_source[7*p +: 7]});
    end
    for (int m = 0; m < 2; m++) begin
      if (retry_grant[2*m] || retry_grant[2*m+1]) begin
        grant_match[m] = retry_match[m];
      end else if (read_grant[2*m]) begin
        grant_match[m] = read_match[2*m];
      end else if (read_grant[2*m+1]) begin
        grant_match[m] = read_match[2*m+1];
      end else begin
        grant_match[m] = '0;
      end
    end
  end

  // A granted read pops nothing, so the matched entry is still in place in
  // the next cycle.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      forward[m]      <= grant_match[m][3];
      forward_slot[m] <= grant_match[m][2:0];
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
      read_data[64*p +: 64] = forward[p/2] ? entry_data[QUEUE*(p/2) + 32'(forward_slot[p/2])] : macro_rd[p/2];
    end
  end

endmodule
