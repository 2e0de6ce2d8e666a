// Grant skid bench: udf_gnt against four eight-entry port queues
`timescale 1ps/1ps
module udf_gnt_tb;

  logic clk = 1'b0;
  logic rst_early_n = 1'b0;
  logic rst_n = 1'b0;

  always #521 clk = !clk;

  // The synchronizer's last stage
  always @(posedge clk) begin
    rst_n <= rst_early_n;
  end

  logic        gnt_valid = 1'b0;
  logic [47:0] gnt_data = '0;
  logic        gnt_ready;
  logic [3:0]  alloc_space;
  logic [3:0]  alloc_valid;
  logic [43:0] alloc_data;
  logic        frame_valid;
  logic [50:0] frame_count;

  udf_gnt dut (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .rst_n       (rst_n),
    .gnt_valid   (gnt_valid),
    .gnt_data    (gnt_data),
    .gnt_ready   (gnt_ready),
    .alloc_space (alloc_space),
    .alloc_valid (alloc_valid),
    .alloc_data  (alloc_data),
    .frame_valid (frame_valid),
    .frame_count (frame_count)
  );

  int errors = 0;
  int delivered = 0;

  task automatic fail(input string what);
    errors++;
    $display("MISMATCH %s at %0t", what, $time);
  endtask

  // Port queues. alloc_space comes from the count before this cycle's
  // push, the later of the two readings a port may give.
  int   queue_count [0:3];
  logic stall [0:3];
  logic [43:0] expect_alloc [0:3][$];
  logic [50:0] expect_frame [$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      alloc_space[p] <= rst_n && (8 - queue_count[p] >= 2);
      if (!rst_n) begin
        queue_count[p] = 0;
      end else begin
        if (alloc_valid[p]) begin
          if (queue_count[p] == 8) begin
            fail($sformatf("port %0d queue overflow", p));
          end
          queue_count[p]++;
          if (expect_alloc[p].size() == 0) begin
            fail($sformatf("port %0d: unexpected record", p));
          end else begin
            if (alloc_data !== expect_alloc[p][0]) begin
              fail($sformatf("port %0d: got %h want %h", p, alloc_data, expect_alloc[p][0]));
            end
            void'(expect_alloc[p].pop_front());
          end
          delivered++;
        end
        if (queue_count[p] > 0 && !stall[p] && $urandom_range(3) == 0) begin
          queue_count[p]--;
        end
      end
    end
    if (rst_n && frame_valid) begin
      if (expect_frame.size() == 0 || frame_count !== expect_frame[0]) begin
        fail("frame count");
      end else begin
        void'(expect_frame.pop_front());
      end
    end
  end

  // Driver: a record is offered until taken
  logic [47:0] records [$];
  logic        wrong_expect = 1'b0;
  logic [25:0] low_part;

  // gnt_ready must stay low in reset and in the first cycle after it
  logic rst_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_last && gnt_ready) begin
      fail("gnt_ready high in or right after reset");
    end
    if (!rst_n && gnt_valid && gnt_ready) begin
      fail("record taken at an edge that resets the skid register");
    end
    rst_last <= rst_n;
    if (gnt_valid && gnt_ready) begin
      case (gnt_data[47:46])
        2'd0: expect_alloc[gnt_data[45:44]].push_back(wrong_expect ? gnt_data[43:0] ^ 44'd1 : gnt_data[43:0]);
        2'd1: low_part = gnt_data[25:0];
        2'd2: expect_frame.push_back({gnt_data[24:0], low_part});
        default: ;
      endcase
      void'(records.pop_front());
    end
    if (records.size() != 0) begin
      gnt_valid <= 1'b1;
      gnt_data  <= records[0];
    end else begin
      gnt_valid <= 1'b0;
    end
  end

  function automatic logic [47:0] alloc_record(input int port, input int n);
    return {2'd0, 2'(port), 44'(n * 7919 + port)};
  endfunction

  task automatic queue_traffic(input int count, input logic frames);
    for (int i = 0; i < count; i++) begin
      int kind;
      kind = int'($urandom_range(9));
      if (kind == 0 && frames) begin
        records.push_back({2'd1, 20'd0, 26'($urandom)});
        records.push_back({2'd2, 21'd0, 25'($urandom)});
      end else if (kind == 1) begin
        records.push_back({2'd3, 46'($urandom)});
      end else begin
        records.push_back(alloc_record(int'($urandom_range(3)), i));
      end
    end
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((records.size() != 0 || expect_alloc[0].size() != 0 || expect_alloc[1].size() != 0
            || expect_alloc[2].size() != 0 || expect_alloc[3].size() != 0) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == 20000) begin
      fail("records not delivered");
    end
  endtask

  initial begin
    if ($test$plusargs("wrong_expect")) begin
      wrong_expect = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      stall[p] = 1'b0;
      queue_count[p] = 0;
    end

    // Grants offered during reset and in the first cycle after it
    queue_traffic(20, 1'b1);
    repeat (10) @(posedge clk);
    if (gnt_ready !== 1'b0) begin
      fail("gnt_ready high in reset");
    end
    rst_early_n <= 1'b1;
    drain();

    // Random traffic
    queue_traffic(400, 1'b1);
    drain();

    // A full port holds up the bus, and nothing is lost
    stall[2] = 1'b1;
    for (int i = 0; i < 30; i++) begin
      records.push_back(alloc_record(2, 1000 + i));
      records.push_back(alloc_record(i % 2, 2000 + i));
    end
    repeat (300) @(posedge clk);
    if (queue_count[2] < 7) begin
      fail("port 2 queue did not fill");
    end
    if (gnt_ready !== 1'b0) begin
      fail("gnt_ready high with a full port at the head");
    end
    stall[2] = 1'b0;
    drain();

    // A reset in mid-traffic clears what the skid register held, and the
    // records after it all arrive. Frame counts are left out, since a reset
    // between the two halves leaves the count undefined.
    queue_traffic(40, 1'b0);
    repeat (15) @(posedge clk);
    rst_early_n <= 1'b0;
    repeat (3) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      expect_alloc[p].delete();
    end
    expect_frame.delete();
    repeat (8) @(posedge clk);
    rst_early_n <= 1'b1;
    drain();

    $display("delivered %0d errors %0d at %0t", delivered, errors, $time);
    if (errors == 0 && delivered > 300) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
