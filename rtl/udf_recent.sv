// The last few sources written into one reassembly ring, newest first, each
// with the ring's write count just after its last beat. An entry expires when
// the ring's pop count reaches it, and a write moves its source to the front,
// so the counts fall from front to back. A source pushed out of the list
// while it still has beats is kept in a short set, and every source in the
// set counts as present, bounded by the entry last pushed out, until the
// ring has been read past that entry. A source that is neither listed nor in
// the set has no beat in the ring. Only when more sources are pushed out
// with beats left than the set holds does every unlisted source count as
// present until then.
module udf_recent #(
  parameter int ENTRIES = 4,
  parameter int PUSHED  = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write,
  input  logic [6:0] source,
  input  logic [8:0] write_count,
  input  logic [8:0] pop_count,

  output logic       present,
  output logic [8:0] last_end,

  input  logic [6:0] probe_source,
  output logic       probe_present
);

  logic [ENTRIES-1:0] valid;
  logic [6:0]         entry_source [0:ENTRIES-1];
  logic [8:0]         entry_end [0:ENTRIES-1];
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] shift;
  logic               ahead;
  logic               evicted_valid;
  logic               evicted_live;
  logic [8:0]         evicted_end;
  logic               push_out;
  logic               push_live;
  logic [PUSHED-1:0]  pushed_valid;
  logic [6:0]         pushed_source [0:PUSHED-1];
  logic [PUSHED-1:0]  pushed_hit;
  logic               pushed_over;
  logic [ENTRIES-1:0] probe_hit;
  logic [PUSHED-1:0]  probe_pushed;

  // Lookup
  //
  // An entry in the cycle of its expiry still counts, which only costs a
  // barrier that is already met. Keeping the count compare out of the lookup
  // keeps it off the ring write's path.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = valid[i] && entry_end[i] != pop_count;
      hit[i]  = valid[i] && entry_source[i] == source;
    end
    for (int j = 0; j < PUSHED; j++) begin
      pushed_hit[j] = pushed_valid[j] && pushed_source[j] == source;
    end

    ahead = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      shift[i] = ahead;
      ahead    = ahead && !hit[i];
    end
    push_out = ahead;

    present  = (hit != '0) || (evicted_valid && (pushed_over || pushed_hit != '0));
    last_end = evicted_end;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (hit[i]) begin
        last_end = entry_end[i];
      end
    end
  end

  // A second lookup, by the same rule, for the next burst's source
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      probe_hit[i] = valid[i] && entry_source[i] == probe_source;
    end
    for (int j = 0; j < PUSHED; j++) begin
      probe_pushed[j] = pushed_valid[j] && pushed_source[j] == probe_source;
    end
    probe_present = (probe_hit != '0) || (evicted_valid && (pushed_over || probe_pushed != '0));
  end

  assign evicted_live = evicted_valid && evicted_end != pop_count;
  assign push_live    = write && push_out && live[ENTRIES - 1];

  // Move to front
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= '0;
      evicted_valid <= 1'b0;
      evicted_end   <= '0;
    end else if (write) begin
      valid[0] <= 1'b1;
      for (int i = 1; i < ENTRIES; i++) begin
        valid[i] <= shift[i] ? live[i - 1] : live[i];
      end
      evicted_valid <= push_out ? live[ENTRIES - 1] : evicted_live;
      if (push_out && valid[ENTRIES - 1]) begin
        evicted_end <= entry_end[ENTRIES - 1];
      end
    end else begin
      valid         <= live;
      evicted_valid <= evicted_live;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry_source[0] <= source;
      entry_end[0]    <= write_count + 9'd1;
      for (int i = 1; i < ENTRIES; i++) begin
        if (shift[i]) begin
          entry_source[i] <= entry_source[i - 1];
          entry_end[i]    <= entry_end[i - 1];
        end
      end
    end
  end

  // Pushed-out sources
  //
  // The set empties once the ring has been read past the entry last pushed
  // out, since every source in it wrote its last beat no later than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_valid <= '0;
      pushed_over  <= 1'b0;
    end else if (!evicted_live) begin
      pushed_valid    <= '0;
      pushed_over     <= 1'b0;
      pushed_valid[0] <= push_live;
    end else if (push_live) begin
      pushed_valid <= {pushed_valid[PUSHED-2:0], 1'b1};
      pushed_over  <= pushed_over || pushed_valid[PUSHED-1];
    end
  end

  // The set fills from entry 0, so the first free entry follows the last
  // valid one
  logic [PUSHED-1:0] pushed_next;

  assign pushed_next = evicted_live ? (~pushed_valid & {pushed_valid[PUSHED-2:0], 1'b1})
                                    : {{(PUSHED-1){1'b0}}, 1'b1};

  always_ff @(posedge clk) begin
    for (int j = 0; j < PUSHED; j++) begin
      if (push_live && pushed_next[j]) begin
        pushed_source[j] <= entry_source[ENTRIES - 1];
      end
    end
  end

endmodule
