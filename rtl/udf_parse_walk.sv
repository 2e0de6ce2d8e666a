// XGS-PON burst layout walk. It follows a burst two 4-byte words a beat:
// burst header, PLOAMu, then each allocation region (DBRu, XGEM headers and
// payloads), then the trailer. A header that starts in word 0 of a beat comes
// from the even corrector in that beat, one that starts in word 1 is closed by
// word 0 of the next beat and comes from the odd corrector. The walk marks the
// payload words of each beat and raises the lost and HEC events.
module udf_parse_walk (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic [63:0] header_even,
  input  logic        header_even_fail,
  input  logic [63:0] header_odd,
  input  logic        header_odd_fail,

  input  logic        cur_ploam,
  input  logic [1:0]  cur_allocs,
  input  logic [51:0] cur_sizes,
  input  logic [3:0]  cur_dbru,

  output logic [1:0]  word_pay,
  output logic [2:0]  pay_bytes,
  output logic        out_sof,
  output logic        out_eof,
  output logic        out_err,
  output logic        out_lf,
  output logic        out_empty,
  output logic [1:0]  out_alloc,
  output logic        out_lost,
  output logic [1:0]  out_lost_alloc,
  output logic        out_hec
);

  localparam logic [2:0] K_BHDR  = 3'd0;
  localparam logic [2:0] K_PLOAM = 3'd1;
  localparam logic [2:0] K_DBRU  = 3'd2;
  localparam logic [2:0] K_XHDR  = 3'd3;
  localparam logic [2:0] K_PAY   = 3'd4;
  localparam logic [2:0] K_SKIP  = 3'd5;
  localparam logic [2:0] K_TRAIL = 3'd6;

  logic [2:0]  x_kind;
  logic [14:0] x_left;
  logic        x_half;
  logic [12:0] x_region;
  logic [1:0]  x_alloc;
  logic        x_sof;
  logic        x_lf;
  logic        x_cut;

  logic [2:0]  kind;
  logic [14:0] left;
  logic        half;
  logic [12:0] region;
  logic [1:0]  alloc;
  logic        sof;
  logic        lf;
  logic        cut;

  logic [2:0]  word_bytes [2];
  logic        word_done;
  logic        header_now;
  logic [63:0] header;
  logic        header_fail;
  logic        next_region;
  logic        first_region;

  always_comb begin
    kind   = x_kind;
    left   = x_left;
    half   = x_half;
    region = x_region;
    alloc  = x_alloc;
    sof    = x_sof;
    lf     = x_lf;
    cut    = x_cut;
    if (beat_start) begin
      kind = K_BHDR;
      half = 1'b0;
    end

    word_pay       = '0;
    word_bytes[0]  = 3'd4;
    word_bytes[1]  = 3'd4;
    word_done      = 1'b0;
    out_sof        = 1'b0;
    out_eof        = 1'b0;
    out_err        = 1'b0;
    out_lf         = 1'b0;
    out_empty      = 1'b0;
    out_alloc      = alloc;
    out_lost       = 1'b0;
    out_lost_alloc = alloc;
    out_hec        = 1'b0;

    for (int w = 0; w < 2; w++) begin
      header_now   = 1'b0;
      header       = header_even;
      header_fail  = header_even_fail;
      next_region  = 1'b0;
      first_region = 1'b0;

      if (beat_valid && !word_done) begin
        case (kind)
          K_BHDR: begin
            if (cur_ploam) begin
              kind = K_PLOAM;
              left = 15'd12;
            end else begin
              first_region = 1'b1;
            end
          end

          K_PLOAM: begin
            left = left - 15'd1;
            if (left == 15'd0) begin
              first_region = 1'b1;
            end
          end

          K_DBRU: begin
            region = region - 13'd1;
            if (region == 13'd0) begin
              next_region = 1'b1;
            end else begin
              kind = K_XHDR;
            end
          end

          K_XHDR: begin
            if (half) begin
              half        = 1'b0;
              region      = region - 13'd1;
              header_now  = 1'b1;
              header      = header_odd;
              header_fail = header_odd_fail;
            end else if (region == 13'd1) begin
              region      = 13'd0;
              next_region = 1'b1;
            end else if (w == 0) begin
              region     = region - 13'd2;
              header_now = 1'b1;
              word_done  = 1'b1;
            end else begin
              half   = 1'b1;
              region = region - 13'd1;
            end
          end

          K_PAY: begin
            word_pay[w] = 1'b1;
            out_alloc   = alloc;
            if (sof) begin
              out_sof = 1'b1;
            end
            sof    = 1'b0;
            region = region - 13'd1;
            if (left <= 15'd4) begin
              word_bytes[w] = left[2:0];
              out_eof       = 1'b1;
              out_err       = cut;
              out_lf        = lf || cut;
              if (cut) begin
                out_lost       = 1'b1;
                out_lost_alloc = alloc;
              end
              if (region == 13'd0) begin
                next_region = 1'b1;
              end else begin
                kind = K_XHDR;
              end
            end
            left = left - 15'd4;
          end

          K_SKIP: begin
            region = region - 13'd1;
            if (region == 13'd0) begin
              next_region = 1'b1;
            end
          end

          default: begin
          end
        endcase

        // Header decode
        if (header_now) begin
          if (header_fail) begin
            out_lost       = 1'b1;
            out_lost_alloc = alloc;
            out_hec        = 1'b1;
            if (region == 13'd0) begin
              next_region = 1'b1;
            end else begin
              kind = K_SKIP;
            end
          end else if (header[63:50] == 14'd0) begin
            if (region == 13'd0) begin
              next_region = 1'b1;
            end else begin
              kind = K_XHDR;
            end
          end else if (region == 13'd0) begin
            out_sof        = 1'b1;
            out_eof        = 1'b1;
            out_err        = 1'b1;
            out_lf         = 1'b1;
            out_empty      = 1'b1;
            out_alloc      = alloc;
            out_lost       = 1'b1;
            out_lost_alloc = alloc;
            next_region    = 1'b1;
          end else begin
            kind = K_PAY;
            sof  = 1'b1;
            lf   = header[13];
            cut  = {1'b0, header[63:50]} > {region, 2'b00};
            left = cut ? {region, 2'b00} : {1'b0, header[63:50]};
          end
        end

        // Next allocation region, or the trailer after the last one
        if (first_region) begin
          alloc  = 2'd0;
          region = cur_sizes[12:0];
          kind   = cur_dbru[0] ? K_DBRU : K_XHDR;
          half   = 1'b0;
        end else if (next_region) begin
          if (alloc == cur_allocs) begin
            kind = K_TRAIL;
          end else begin
            alloc  = alloc + 2'd1;
            region = cur_sizes[13 * alloc +: 13];
            kind   = cur_dbru[alloc] ? K_DBRU : K_XHDR;
            half   = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_kind <= K_TRAIL;
    end else begin
      x_kind <= kind;
    end
  end

  always_ff @(posedge clk) begin
    x_left   <= left;
    x_half   <= half;
    x_region <= region;
    x_alloc  <= alloc;
    x_sof    <= sof;
    x_lf     <= lf;
    x_cut    <= cut;
  end

  // Bytes of the beat, 8 wrapping to 0
  assign pay_bytes = (word_pay == 2'b11) ? 3'd4 + word_bytes[1] : (word_pay[0] ? word_bytes[0] : word_bytes[1]);

endmodule
