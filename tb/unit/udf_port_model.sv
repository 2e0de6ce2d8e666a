// Stand-in for the port partition in the top's unit bench. phy_data[1:0]
// carries the port number, and the partition's outputs come from the
// bench's arrays of that port.
module udf_port (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [15:0] phy_data,
  input  logic        phy_valid,
  input  logic [31:0] time_now,
  input  logic        alloc_valid,
  input  logic [43:0] alloc_data,
  output logic        alloc_space,
  input  logic        frame_valid,
  input  logic [50:0] frame_count,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        frag_valid,
  output logic [63:0] frag_data,
  output logic [2:0]  frag_bytes,
  output logic        frag_sof,
  output logic        frag_eof,
  output logic        frag_lf,
  output logic        frag_err,
  output logic        frag_empty,
  output logic        frag_head,
  output logic [6:0]  frag_alloc,
  output logic [2:0]  frag_cw,
  output logic        lost_valid,
  output logic [6:0]  lost_alloc,
  output logic        hint_valid,
  output logic [6:0]  hint_alloc,
  output logic        burst_due,
  output logic [6:0]  due_alloc,
  output logic        desc_valid,
  output logic [69:0] desc_data
);

  logic [1:0] id;

  assign id          = phy_data[1:0];
  assign scan_out    = '0;
  assign alloc_space = 1'b1;
  assign frag_valid  = udf_top_units_tb.m_frag_valid[id];
  assign frag_data   = udf_top_units_tb.m_frag_data[id];
  assign frag_bytes  = udf_top_units_tb.m_frag_bytes[id];
  assign frag_sof    = udf_top_units_tb.m_frag_sof[id];
  assign frag_eof    = udf_top_units_tb.m_frag_eof[id];
  assign frag_lf     = udf_top_units_tb.m_frag_lf[id];
  assign frag_err    = udf_top_units_tb.m_frag_err[id];
  assign frag_empty  = udf_top_units_tb.m_frag_empty[id];
  assign frag_head   = udf_top_units_tb.m_frag_head[id];
  assign frag_alloc  = udf_top_units_tb.m_frag_alloc[id];
  assign frag_cw     = udf_top_units_tb.m_frag_cw[id];
  assign lost_valid  = udf_top_units_tb.m_lost_valid[id];
  assign lost_alloc  = udf_top_units_tb.m_lost_alloc[id];
  assign hint_valid  = udf_top_units_tb.m_hint_valid[id];
  assign hint_alloc  = udf_top_units_tb.m_hint_alloc[id];
  assign burst_due   = 1'b0;
  assign due_alloc   = '0;
  assign desc_valid  = udf_top_units_tb.m_desc_valid[id];
  assign desc_data   = udf_top_units_tb.m_desc_data[id];

  // Register accesses are answered two cycles later with a fixed word
  logic [1:0] reg_delay;

  always_ff @(posedge clk_core) begin
    reg_delay <= {reg_delay[0], reg_req && rst_core_n};
  end

  assign reg_ack   = reg_delay[1];
  assign reg_rdata = 32'h0BAD_0000 + 32'(id);
  assign reg_err   = 1'b0;

endmodule
