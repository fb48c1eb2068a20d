`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 9.708;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 160.0;  // the specification's minimum
  localparam real SETTLE = 80.0;         // two ring_clk cycles into the reset
  localparam real RUN_AFTER = 4000.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [191:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [7:0]   test_scan_in = '0;
  logic [7:0]   test_scan_out;
  logic         test_bist_en = 1'b0;
  logic         test_bist_done;
  logic         test_bist_fail;

  logic    checking = 1'b0;
  int      samples = 0;
  int      failures = 0;
  realtime ready_time = 0.0;

`ifdef NUC_COMPACT
  nuc_compact dut (.*);
`else
  nuc dut (.*);
`endif

  // CLOCKS
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  // Sampled between clk edges, from two ring_clk cycles into the reset to the end of the run.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, ring_out_valid,
                      test_bist_done, test_bist_fail, test_scan_out})) begin
        failures++;
        if (failures <= 10) begin
          $display("%t: unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b ring_out_valid %b test_bist_done %b test_bist_fail %b test_scan_out %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, ring_out_valid,
                   test_bist_done, test_bist_fail, test_scan_out);
        end
      end
    end
  end

  // The input opens once the first configuration transfer after the release has landed, which shows
  // that both domains have left their reset.
  always @(posedge s_axis_tready) begin
    if (checking && ready_time == 0.0) begin
      ready_time = $realtime;
    end
  end

  // BOTH RESETS FROM AN UNKNOWN START
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(SETTLE);
    checking = 1'b1;
    #(RESET_LENGTH - SETTLE);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(RUN_AFTER);
    $display("reset check: %0d samples, %0d with an unknown control output", samples, failures);
    if (ready_time == 0.0) begin
      $error("RESET X FAIL: s_axis_tready never rose after the release");
    end else begin
      $display("s_axis_tready first high at %t", ready_time);
    end
    if (failures > 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
