// Each port's descriptors enter an 8-deep queue one cycle after they leave
// the partition. A registered round-robin pick is followed by the 4:1 mux in
// the next cycle, into a three-entry output buffer that the pick fills on
// credits, so bd_ready reaches only the buffer.
module udf_bdesc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   desc_valid,
  input  logic [279:0] desc_data,

  output logic [3:0]   verdict_valid,
  output logic [3:0]   verdict_uncorr,

  output logic         bd_valid,
  output logic [71:0]  bd_data,
  input  logic         bd_ready,

  output logic [2:0]   drop_count
);

  logic [3:0]  in_valid;
  logic [69:0] in_data [0:3];
  logic [3:0][7:0][69:0] queue;
  logic [3:0]  write_ptr [0:3];
  logic [3:0]  read_ptr [0:3];
  logic [3:0]  free_ptr [0:3];
  logic [3:0]  full;
  logic [3:0]  ready;
  logic [1:0]  last_port;
  logic        pick_valid;
  logic [1:0]  pick_port;
  logic        sel_valid;
  logic [1:0]  sel_port;
  logic [2:0]  sel_slot;
  logic [1:0]  credits;
  logic        out_pop;
  logic [71:0] sel_data;
  logic [71:0] skid [0:1];
  logic [1:0]  skid_count;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      in_data[p] <= desc_data[70*p +: 70];
    end
  end

  // Every descriptor feeds the verdict table, queued or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= '0;
    end else begin
      verdict_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      verdict_uncorr[p] <= in_data[p][39];
    end
  end

  // Queues
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      full[p]  = ((write_ptr[p] - free_ptr[p]) == 4'd8);
      ready[p] = (write_ptr[p] != read_ptr[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        write_ptr[p] <= '0;
        read_ptr[p]  <= '0;
        free_ptr[p]  <= '0;
      end
      drop_count <= '0;
    end else begin
      drop_count <= 3'(in_valid[0] && full[0]) + 3'(in_valid[1] && full[1])
                  + 3'(in_valid[2] && full[2]) + 3'(in_valid[3] && full[3]);
      for (int p = 0; p < 4; p++) begin
        if (in_valid[p] && !full[p]) begin
          write_ptr[p] <= write_ptr[p] + 4'd1;
        end
        if (pick_valid && pick_port == 2'(p)) begin
          read_ptr[p] <= read_ptr[p] + 4'd1;
        end
        free_ptr[p] <= read_ptr[p];
      end
    end
  end

  // Each queue entry has its own clock gate, which saves the hold mux of
  // 70 flops that are written a few times per burst
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic entry_clk;

      udf_icg u_icg (
        .clk         (clk),
        .enable      (in_valid[p] && !full[p] && write_ptr[p][2:0] == 3'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue[p][i] <= in_data[p];
      end
    end
  end

  // Round-robin pick
  always_comb begin
    pick_valid = 1'b0;
    pick_port  = last_port;
    for (int step = 4; step >= 1; step--) begin
      if (ready[2'(last_port + 2'(step))] && credits != 2'd0) begin
        pick_valid = 1'b1;
        pick_port  = 2'(last_port + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 2'd3;
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= pick_valid;
      if (pick_valid) begin
        last_port <= pick_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    sel_port <= pick_port;
    sel_slot <= read_ptr[pick_port][2:0];
  end

  // 4:1 mux, port tag added
  assign sel_data = {sel_port, queue[sel_port][sel_slot]};

  // Output buffer: bd_* flops plus two skid entries
  assign out_pop = bd_valid && bd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= 2'd3;
      bd_valid   <= 1'b0;
      skid_count <= '0;
    end else begin
      credits <= credits - 2'(pick_valid) + 2'(out_pop);
      if (!bd_valid || bd_ready) begin
        if (skid_count != 2'd0) begin
          bd_valid   <= 1'b1;
          skid_count <= skid_count - 2'd1 + 2'(sel_valid);
        end else begin
          bd_valid <= sel_valid;
        end
      end else if (sel_valid) begin
        skid_count <= skid_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!bd_valid || bd_ready) begin
      if (skid_count != 2'd0) begin
        bd_data <= skid[0];
        skid[0] <= (skid_count == 2'd2) ? skid[1] : sel_data;
        skid[1] <= sel_data;
      end else begin
        bd_data <= sel_data;
      end
    end else if (sel_valid) begin
      skid[skid_count[0]] <= sel_data;
    end
  end

endmodule
