// Source contexts keep residues in two 256x64 macros (ports 0 and 1 in one,
// 2 and 3 in the other) and the frame flags in flops. Each port names the
// allocations of a new burst ahead of its fragments, and their contexts are
// read into four prefetch slots per port in cycles that no fragment needs.
// A fragment's read takes its slot when the slot has the data, and otherwise
// the macro, a retry first, then a first read with the ports taking turns.
// Write-backs of both ports wait in one queue per macro and are written in
// cycles without a read, a read of a queued source gets the newest entry, and
// every write-back also updates the slots of its source.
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

  input  logic [3:0]   hint_valid,
  input  logic [27:0]  hint_source,

  input  logic [3:0]   read_request,
  input  logic [27:0]  read_source,
  input  logic [3:0]   read_retry,
  input  logic [27:0]  retry_source,
  output logic [3:0]   read_grant,
  output logic [3:0]   retry_grant,
  output logic [255:0] read_data,
  output logic [255:0] retry_data,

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

  // Prefetch slots, four per port in a ring that the hints fill in order.
  // A slot waits for its read, is in flight in the cycle after the read
  // won the macro, and then holds the data. A write-back of the slot's
  // source overwrites the data at any time, and the read in flight is then
  // not taken.
  localparam int SLOTS = 4;

  logic [4*SLOTS-1:0]       slot_valid;
  logic [4*SLOTS-1:0]       slot_filled;
  logic [4*SLOTS-1:0]       slot_flight;
  logic [4*SLOTS-1:0][6:0]  slot_source;
  logic [4*SLOTS-1:0][59:0] slot_data;
  logic [1:0]               hint_ptr [0:3];
  logic [4*SLOTS-1:0]       slot_hint;
  logic [4*SLOTS-1:0]       slot_snoop;
  logic [4*SLOTS-1:0]       slot_fetch;
  logic [4*SLOTS-1:0]       slot_waiting;
  logic [4*SLOTS-1:0]       slot_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_hint[SLOTS*p+k]    = hint_valid[p] && hint_ptr[p] == 2'(k);
        slot_snoop[SLOTS*p+k]   = wb_valid[p] && slot_valid[SLOTS*p+k] && slot_source[SLOTS*p+k] == wb_source[7*p +: 7];
        slot_waiting[SLOTS*p+k] = slot_valid[SLOTS*p+k] && !slot_filled[SLOTS*p+k] && !slot_flight[SLOTS*p+k];
        slot_ready[SLOTS*p+k]   = slot_valid[SLOTS*p+k] && (slot_filled[SLOTS*p+k] || slot_flight[SLOTS*p+k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_filled <= '0;
      slot_flight <= '0;
      for (int p = 0; p < 4; p++) begin
        hint_ptr[p] <= '0;
      end
    end else begin
      for (int s = 0; s < 4*SLOTS; s++) begin
        if (slot_hint[s]) begin
          slot_valid[s]  <= 1'b1;
          slot_filled[s] <= 1'b0;
          slot_flight[s] <= 1'b0;
        end else if (slot_snoop[s] || slot_flight[s]) begin
          slot_filled[s] <= 1'b1;
          slot_flight[s] <= 1'b0;
        end else if (slot_fetch[s]) begin
          slot_flight[s] <= 1'b1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        hint_ptr[p] <= hint_ptr[p] + 2'(hint_valid[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4*SLOTS; s++) begin
      if (slot_hint[s]) begin
        slot_source[s] <= hint_source[7*(s/SLOTS) +: 7];
      end
    end
  end

  logic [63:0] fetched [0:1];

  for (genvar s = 0; s < 4*SLOTS; s++) begin : g_prefetch
    localparam int PORT = s / SLOTS;
    logic        data_clk;
    logic [59:0] data;

    udf_icg u_icg (
      .clk         (clk),
      .enable      (slot_snoop[s] || slot_flight[s]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (slot_snoop[s]) begin
        data <= wb_data[64*PORT +: 60];
      end else begin
        data <= fetched[PORT/2][59:0];
      end
    end

    assign slot_data[s] = data;
  end

  // Slot lookup of each first read, and the oldest waiting slot of each
  // port for the next prefetch
  logic [3:0]       read_hit;
  logic [1:0]       hit_slot [0:3];
  logic [3:0]       read_need;
  logic [3:0]       prefetch_want;
  logic [1:0]       prefetch_slot [0:3];
  logic [1:0]       oldest;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_hit[p] = 1'b0;
      hit_slot[p] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_ready[SLOTS*p+k] && slot_source[SLOTS*p+k] == read_source[7*p +: 7]) begin
          read_hit[p] = 1'b1;
          hit_slot[p] = 2'(k);
        end
      end
      read_need[p] = read_request[p] && !read_hit[p];

      prefetch_want[p] = 1'b0;
      prefetch_slot[p] = '0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        oldest = hint_ptr[p] + 2'(j);
        if (slot_waiting[SLOTS*p + 32'(oldest)]) begin
          prefetch_want[p] = 1'b1;
          prefetch_slot[p] = oldest;
        end
      end
    end
  end

  // One macro per pair of ports
  logic [1:0]  turn;
  logic [1:0]  prefetch_turn;
  logic [1:0]  forward;
  logic [2:0]  forward_slot [0:1];
  logic [3:0]  retry_match [0:1];
  logic [3:0]  read_match [0:3];
  logic [3:0]  prefetch_match [0:1];
  logic [3:0]  grant_match [0:1];
  logic [3:0]  macro_read;
  logic [1:0]  prefetch_grant;
  logic [1:0]  prefetch_odd;
  logic [6:0]  prefetch_source [0:1];
  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [7:0]  macro_addr [0:1];
  logic [63:0] macro_wd [0:1];
  logic [63:0] macro_rd [0:1];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      prefetch_odd[m]    = prefetch_want[2*m+1] && (prefetch_turn[m] || !prefetch_want[2*m]);
      prefetch_source[m] = prefetch_odd[m] ? slot_source[SLOTS*(2*m+1) + 32'(prefetch_slot[2*m+1])]
                                           : slot_source[SLOTS*(2*m) + 32'(prefetch_slot[2*m])];
    end
  end

  always_comb begin
    macro_read     = '0;
    retry_grant    = '0;
    prefetch_grant = '0;
    queue_pop      = '0;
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
      end else if (read_need[2*m] && (!turn[m] || !read_need[2*m+1])) begin
        macro_read[2*m] = 1'b1;
        macro_ce[m]     = 1'b1;
        macro_addr[m]   = {1'b0, read_source[7*(2*m) +: 7]};
      end else if (read_need[2*m+1]) begin
        macro_read[2*m+1] = 1'b1;
        macro_ce[m]       = 1'b1;
        macro_addr[m]     = {1'b1, read_source[7*(2*m+1) +: 7]};
      end else if (prefetch_want[2*m] || prefetch_want[2*m+1]) begin
        prefetch_grant[m] = 1'b1;
        macro_ce[m]       = 1'b1;
        macro_addr[m]     = {prefetch_odd[m], prefetch_source[m]};
      end else if (queue_valid[m][queue_head[m]]) begin
        queue_pop[m]  = 1'b1;
        macro_ce[m]   = 1'b1;
        macro_we[m]   = 1'b1;
        macro_addr[m] = entry_address[QUEUE*m + 32'(queue_head[m])];
      end
    end
    read_grant = macro_read | (read_request & read_hit);
  end

  // A slot goes in flight when its prefetch wins the macro, or when a read
  // or retry of its source does, and takes that read's data.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_fetch[SLOTS*p+k] = slot_waiting[SLOTS*p+k] && (
          (prefetch_grant[p/2] && prefetch_odd[p/2] == 1'(p % 2) && prefetch_slot[p] == 2'(k)) ||
          (macro_read[p] && slot_source[SLOTS*p+k] == read_source[7*p +: 7]) ||
          (retry_grant[p] && slot_source[SLOTS*p+k] == retry_source[7*p +: 7]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn          <= '0;
      prefetch_turn <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (macro_read[2*m] || macro_read[2*m+1]) begin
          turn[m] <= macro_read[2*m];
        end
        if (prefetch_grant[m]) begin
          prefetch_turn[m] <= !prefetch_odd[m];
        end
      end
    end
  end

  // Queue lookup for each access that can win the macro. The matches are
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
      prefetch_match[m] = newest_match(queue_valid[m], entry_address[QUEUE*m +: QUEUE], queue_head[m],
                                       {prefetch_odd[m], prefetch_source[m]});
    end
    for (int p = 0; p < 4; p++) begin
      read_match[p] = newest_match(queue_valid[p/2], entry_address[QUEUE*(p/2) +: QUEUE], queue_head[p/2],
                                   {1'(p % 2), read_source[7*p +: 7]});
    end
    for (int m = 0; m < 2; m++) begin
      if (retry_grant[2*m] || retry_grant[2*m+1]) begin
        grant_match[m] = retry_match[m];
      end else if (macro_read[2*m]) begin
        grant_match[m] = read_match[2*m];
      end else if (macro_read[2*m+1]) begin
        grant_match[m] = read_match[2*m+1];
      end else if (prefetch_grant[m]) begin
        grant_match[m] = prefetch_match[m];
      end else begin
        grant_match[m] = '0;
      end
    end
  end

  // A granted read pops nothing, so the matched entry is still in place in
  // the next cycle.
  logic [3:0] from_slot;
  logic [1:0] from_slot_index [0:3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      forward[m]      <= grant_match[m][3];
      forward_slot[m] <= grant_match[m][2:0];
    end
    for (int p = 0; p < 4; p++) begin
      from_slot[p]       <= read_request[p] && read_hit[p];
      from_slot_index[p] <= hit_slot[p];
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

  // A read that took a slot and a retry of the same port can both be
  // granted in one cycle, so the retry's data has a bus of its own.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fetched[m] = forward[m] ? entry_data[QUEUE*m + 32'(forward_slot[m])] : macro_rd[m];
    end
    for (int p = 0; p < 4; p++) begin
      read_data[64*p +: 64]  = from_slot[p] ? {4'd0, slot_data[SLOTS*p + 32'(from_slot_index[p])]} : fetched[p/2];
      retry_data[64*p +: 64] = fetched[p/2];
    end
  end

endmodule
