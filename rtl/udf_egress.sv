// The egress offers each port's priority slot while it is full, else its
// head-ring entry, or its tail-ring entry when
// the head ring is empty or waits at a barrier, and holds an EOP beat whose
// entry still waits for its codeword's verdict. A round-robin picks one port
// (E1) and the entry mux follows in the next cycle (E2), into a three-entry
// output buffer that the pick fills on credits. It also keeps each port's
// verdict history for the stitchers.
module udf_egress (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    verdict_valid,
  input  logic [3:0]    verdict_uncorr,
  output logic [31:0]   verdict_count,
  output logic [127:0]  verdict_table,

  input  logic [3071:0] ring_slots,
  input  logic [15:0]   ring_read_ptr,
  input  logic [7:0]    ring_ready,
  input  logic [3:0]    head_busy,
  input  logic [3:0]    first_waits,
  input  logic [35:0]   tail_pop_count,
  output logic [7:0]    ring_pop,
  input  logic [383:0]  pri_entries,
  input  logic [3:0]    pri_valid,
  output logic [3:0]    pri_pop,

  output logic          eg_valid,
  input  logic          eg_ready,
  output logic [63:0]   eg_data,
  output logic [2:0]    eg_bytes,
  output logic          eg_sop,
  output logic          eg_eop,
  output logic [1:0]    eg_port,
  output logic [6:0]    eg_source,
  output logic          eg_err
);

  localparam int E_BYTES   = 64;
  localparam int E_SOP     = 67;
  localparam int E_EOP     = 68;
  localparam int E_ERR     = 69;
  localparam int E_SOURCE  = 70;
  localparam int E_HAS_CW  = 85;
  localparam int E_BAR_VAL = 86;
  localparam int E_BAR     = 87;
  localparam int ENTRY     = 96;

  // The stitcher's slot holds the verdict, so E_HAS_CW here means it has not
  // arrived yet and E_ERR already includes it
  function automatic logic entry_ready(input logic [ENTRY-1:0] e);
    return !e[E_EOP] || !e[E_HAS_CW];
  endfunction

  function automatic logic entry_blocked(input logic [ENTRY-1:0] e, input logic [8:0] pops);
    logic [8:0] age;
    age = pops - e[E_BAR +: 9];
    return e[E_BAR_VAL] && age[8];
  endfunction

  // Verdict history, one bit per descriptor sequence number modulo 32, and
  // the count of each port's descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_count <= '0;
      verdict_table <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (verdict_valid[p]) begin
          verdict_count[8*p +: 8] <= verdict_count[8*p +: 8] + 8'd1;
          verdict_table[32*p + int'(verdict_count[8*p +: 5])] <= verdict_uncorr[p];
        end
      end
    end
  end

  // Offers. Every slot's flags are worked out first and the read pointers
  // select among them last, because a pointer that first picked the entry
  // put the slot mux ahead of the barrier and verdict compares, which ran
  // into the pick and the other stitchers' pointers in one cycle.
  logic [3:0] head_blocked_at [0:3];
  logic [3:0] head_ready_at [0:3];
  logic [3:0] tail_ready_at [0:3];
  logic [3:0] head_blocked;
  logic [3:0] head_ready;
  logic [3:0] tail_ready;
  logic [3:0] offer;
  logic [3:0] offer_ring;
  logic [3:0] offer_pri;
  logic [3:0] urgent;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        head_blocked_at[p][i] = entry_blocked(ring_slots[ENTRY*(8*p + i) +: ENTRY], tail_pop_count[9*p +: 9]);
        head_ready_at[p][i]   = entry_ready(ring_slots[ENTRY*(8*p + i) +: ENTRY]);
        tail_ready_at[p][i]   = entry_ready(ring_slots[ENTRY*(8*p + 4 + i) +: ENTRY]);
      end
      head_blocked[p] = head_blocked_at[p][ring_read_ptr[4*p +: 2]];
      head_ready[p]   = head_ready_at[p][ring_read_ptr[4*p +: 2]];
      tail_ready[p]   = tail_ready_at[p][ring_read_ptr[4*p+2 +: 2]];
      offer[p]        = 1'b0;
      urgent[p]       = 1'b0;
      offer_ring[p]   = 1'b0;
      offer_pri[p]    = 1'b0;
      // A full priority slot that waits for its verdict holds the port
      if (pri_valid[p]) begin
        offer[p]     = entry_ready(pri_entries[ENTRY*p +: ENTRY]);
        offer_pri[p] = 1'b1;
      end else if (ring_ready[2*p] && !head_blocked[p]) begin
        offer[p] = head_ready[p];
      end else if (!head_busy[p] || (ring_ready[2*p] && head_blocked[p])) begin
        offer[p]      = ring_ready[2*p+1] && tail_ready[p];
        offer_ring[p] = 1'b1;
      end
      urgent[p] = offer[p] && (pri_valid[p] || first_waits[p]);
    end
  end

  // E1: round-robin pick on credits. Ports whose beats hold back a first
  // beat go first: one in the slot or the head ring, or one of a burst still
  // in the partition whose source has beats queued. So the beats that a
  // first beat must follow, tail beats ahead of its barrier included, leave
  // at the egress's full rate while only that port waits for one, and can
  // drain before the beat arrives.
  logic [1:0] last_port;
  logic       pick_valid;
  logic [1:0] pick_port;
  logic [1:0] credits;
  logic [1:0] urgent_port;
  logic [1:0] any_port;

  // Both round-robins run side by side, and the urgent one's pick wins
  always_comb begin
    urgent_port = last_port;
    any_port    = last_port;
    for (int step = 4; step >= 1; step--) begin
      if (urgent[2'(last_port + 2'(step))]) begin
        urgent_port = 2'(last_port + 2'(step));
      end
      if (offer[2'(last_port + 2'(step))]) begin
        any_port = 2'(last_port + 2'(step));
      end
    end
    pick_valid = offer != 4'd0 && credits != 2'd0;
    pick_port  = (urgent != 4'd0) ? urgent_port : any_port;
    ring_pop = '0;
    pri_pop  = '0;
    if (pick_valid && offer_pri[pick_port]) begin
      pri_pop[pick_port] = 1'b1;
    end else if (pick_valid) begin
      ring_pop[2*pick_port + {1'b0, offer_ring[pick_port]}] = 1'b1;
    end
  end

  logic       sel_valid;
  logic [1:0] sel_port;
  logic       sel_ring;
  logic       sel_pri;
  logic [1:0] sel_slot;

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
    sel_ring <= offer_ring[pick_port];
    sel_pri  <= offer_pri[pick_port];
    sel_slot <= ring_read_ptr[4*pick_port + 2*offer_ring[pick_port] +: 2];
  end

  // E2: entry mux
  logic [ENTRY-1:0] sel_entry;
  logic             sel_err;
  logic [78:0]      beat;

  // The slot picked in E1 keeps its entry through E2, since a slot is
  // written only while it is empty
  assign sel_entry = sel_pri ? pri_entries[ENTRY*int'(sel_port) +: ENTRY]
                             : ring_slots[ENTRY*(8*int'(sel_port) + 4*int'(sel_ring) + int'(sel_slot)) +: ENTRY];
  assign sel_err   = sel_entry[E_ERR];
  assign beat      = {sel_entry[63:0], sel_entry[E_BYTES +: 3], sel_entry[E_SOP], sel_entry[E_EOP],
                      sel_port, sel_entry[E_SOURCE +: 7], sel_err};

  // Output buffer: eg_* flops plus two skid entries
  logic [78:0] out_beat;
  logic [78:0] skid [0:1];
  logic [1:0]  skid_count;
  logic        out_pop;

  assign out_pop = eg_valid && eg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= 2'd3;
      eg_valid   <= 1'b0;
      skid_count <= '0;
    end else begin
      credits <= credits - 2'(pick_valid) + 2'(out_pop);
      if (!eg_valid || eg_ready) begin
        if (skid_count != 2'd0) begin
          eg_valid   <= 1'b1;
          skid_count <= skid_count - 2'd1 + 2'(sel_valid);
        end else begin
          eg_valid <= sel_valid;
        end
      end else if (sel_valid) begin
        skid_count <= skid_count + 2'd1;
      end
    end
  end

  // The flags are reset and the beat is loaded only when one is selected, so
  // that eg_sop, eg_eop and eg_err are never unknown while the bus is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat[11:10] <= 2'b00;
      out_beat[0]     <= 1'b0;
    end else if (!eg_valid || eg_ready) begin
      if (skid_count != 2'd0) begin
        out_beat <= skid[0];
        skid[0]  <= (skid_count == 2'd2) ? skid[1] : beat;
        skid[1]  <= beat;
      end else if (sel_valid) begin
        out_beat <= beat;
      end
    end else if (sel_valid) begin
      skid[skid_count[0]] <= beat;
    end
  end

  assign {eg_data, eg_bytes, eg_sop, eg_eop, eg_port, eg_source, eg_err} = out_beat;

endmodule
