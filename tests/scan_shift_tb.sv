`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real CLK_PERIOD = 40.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [191:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         test_mode = 1'b1;
  logic         test_scan_en = 1'b1;
  logic [7:0]   test_scan_in = '0;
  logic [7:0]   test_scan_out;
  logic         test_bist_en = 1'b0;
  logic         test_bist_done;
  logic         test_bist_fail;

  int pattern_length = 2000;
  int flops = 0;
  int failures = 0;
  int total = 0;
  int longest = 0;
  int shortest = 0;
  bit   shifted_in [CHAINS][];
  logic shifted_out [CHAINS][];

`ifdef NUC_COMPACT
  nuc_compact dut (.*);
`else
  nuc dut (.*);
`endif

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Pseudo-random bits from a 32-bit xorshift, so that every chain gets its own pattern of ones and zeros
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Chain length: the delay at which the whole pattern comes out again, bit for bit, or 0
  function automatic int chain_length(int chain);
    for (int delay = 1; delay < pattern_length; delay++) begin
      bit match;
      match = 1'b1;
      for (int index = 0; index < pattern_length && match; index++) begin
        if (shifted_out[chain][index + delay] !== shifted_in[chain][index]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    bit [31:0] state;

    void'($value$plusargs("pattern=%d", pattern_length));
    void'($value$plusargs("flops=%d", flops));
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = new[2 * pattern_length];
      shifted_out[chain] = new[2 * pattern_length];
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from the shift edge.
    // The pattern goes in first, then as many further bits to push it out through the longest chain.
    state = 32'h1234_5678;
    for (int cycle = 0; cycle < 2 * pattern_length; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_state(state);
        shifted_out[chain][cycle] = test_scan_out[chain];
        shifted_in[chain][cycle] = state[7];
        test_scan_in[chain] = state[7];
      end
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length(chain);
      if (length == 0) begin
        failures++;
        $display("chain %0d: the %0d-bit pattern did not come out", chain, pattern_length);
      end else begin
        $display("chain %0d: %0d flops", chain, length);
        total += length;
        longest = (length > longest) ? length : longest;
        shortest = (shortest == 0 || length < shortest) ? length : shortest;
      end
    end
    $display("scan chains: %0d flops in all, longest %0d, shortest %0d, pattern %0d bits", total, longest,
             shortest, pattern_length);
    if (flops > 0 && failures == 0 && total != flops) begin
      failures++;
      $display("the chains hold %0d flops, the netlist has %0d scan flops", total, flops);
    end
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
