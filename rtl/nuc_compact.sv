// Correction engine with its offset table in six 2048x64 banks.
module nuc_compact (
  input  logic         clk,
  input  logic         rst_n,

  // PIXEL STREAM IN
  input  logic [191:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // CORRECTED STREAM OUT
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // TEST
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [7:0]   test_scan_in,
  output logic [7:0]   test_scan_out,
  input  logic         test_bist_en,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  nuc #(
    .OFFSET_BANKS(6),
    .BANK_LINES(32),
    .PART_REGISTER(1'b1)
  ) u_nuc (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_bist_en(test_bist_en),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

endmodule
