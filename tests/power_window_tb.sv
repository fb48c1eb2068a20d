`timescale 1ns/1ps

module power_window_tb;

  localparam int LINES = 192;

  string window = "lines";
  string activity_file = "activity.vcd";
  int frame = 1;
  int first_line = 8;
  int lines = 16;
  int delay_cycles = 512;
  int window_cycles = 4096;

  longint cycle = 0;
  longint lines_out = 0;
  longint tready_low = 0;
  longint start_cycle = -1;
  longint end_cycle = -1;
  realtime start_time = 0.0;
  bit bist_seen = 1'b0;
  bit started = 1'b0;
  bit done = 1'b0;
  int faults = 0;

  nuc_tb bench ();

  // MACRO ACCESSES
  // Each clock pin of each macro is counted apart, as its Liberty charges it.
  bind RM_IHPSG13_1P_1024x64_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_1P_1024x64_c2_bm_bist"), .PIN("A_CLK"))
    a_count (.clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
  bind RM_IHPSG13_1P_1024x64_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_1P_1024x64_c2_bm_bist"), .PIN("A_BIST_CLK"))
    a_bist_count (.clock(A_BIST_CLK), .memory_enable(A_BIST_MEN), .write_enable(A_BIST_WEN), .read_enable(A_BIST_REN));
  bind RM_IHPSG13_1P_2048x64_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_1P_2048x64_c2_bm_bist"), .PIN("A_CLK"))
    a_count (.clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
  bind RM_IHPSG13_1P_2048x64_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_1P_2048x64_c2_bm_bist"), .PIN("A_BIST_CLK"))
    a_bist_count (.clock(A_BIST_CLK), .memory_enable(A_BIST_MEN), .write_enable(A_BIST_WEN), .read_enable(A_BIST_REN));
  bind RM_IHPSG13_1P_1024x16_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_1P_1024x16_c2_bm_bist"), .PIN("A_CLK"))
    a_count (.clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
  bind RM_IHPSG13_1P_1024x16_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_1P_1024x16_c2_bm_bist"), .PIN("A_BIST_CLK"))
    a_bist_count (.clock(A_BIST_CLK), .memory_enable(A_BIST_MEN), .write_enable(A_BIST_WEN), .read_enable(A_BIST_REN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PIN("A_CLK"))
    a_count (.clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PIN("A_BIST_CLK"))
    a_bist_count (.clock(A_BIST_CLK), .memory_enable(A_BIST_MEN), .write_enable(A_BIST_WEN), .read_enable(A_BIST_REN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PIN("B_CLK"))
    b_count (.clock(B_CLK), .memory_enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist power_access_count #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PIN("B_BIST_CLK"))
    b_bist_count (.clock(B_BIST_CLK), .memory_enable(B_BIST_MEN), .write_enable(B_BIST_WEN), .read_enable(B_BIST_REN));

  wire clk = bench.clk;
  wire rst_n = bench.rst_n;

  // PORT EVENTS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1 && bench.m_axis_tlast === 1'b1) begin
      lines_out <= lines_out + 1;
    end
    if (rst_n === 1'b1 && bench.test_bist_en === 1'b0 && bench.s_axis_tready === 1'b0) begin
      tready_low <= tready_low + 1;
    end else begin
      tready_low <= 0;
    end
    if (bench.test_bist_en === 1'b1 && !bist_seen) begin
      bist_seen <= 1'b1;
      start_cycle <= cycle + delay_cycles;
    end
  end

  // WINDOW START
  // lines: output lines of one frame; gap: a stretch of the frame gap after a frame; fill: the input held
  // off by a table fill; bist: the memory test
  always @(negedge clk) begin
    if (!started) begin
      case (window)
        "lines": begin
          if (lines_out == (frame - 1) * LINES + first_line) open_window();
        end
        "gap": begin
          if (lines_out == frame * LINES && start_cycle < 0) start_cycle = cycle + delay_cycles;
          if (start_cycle >= 0 && cycle == start_cycle) open_window();
        end
        "fill": begin
          if (tready_low == delay_cycles) open_window();
        end
        "bist": begin
          if (bist_seen && cycle == start_cycle) open_window();
        end
        default: begin
          $display("POWER WINDOW FAIL: unknown window %s", window);
          $finish;
        end
      endcase
    end
  end

  // WINDOW END
  always @(negedge clk) begin
    if (started && !done) begin
      if (window == "lines") begin
        if (lines_out == (frame - 1) * LINES + first_line + lines) close_window();
      end else begin
        if (window == "gap" && (bench.s_axis_tvalid === 1'b1 || bench.m_axis_tvalid === 1'b1)) begin
          fault("a beat is offered during the frame gap");
        end
        if (window == "fill" && bench.s_axis_tready !== 1'b0) fault("the input is no longer held off by the fill");
        if (window == "bist" && bench.test_bist_done !== 1'b0) fault("the memory test ends inside the window");
        if (cycle == start_cycle + window_cycles) close_window();
      end
    end
  end

  function automatic void fault(string message);
    faults++;
    if (faults == 1) $display("POWER WINDOW FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // The dump starts at the window, so the activity file covers it alone.
  task automatic open_window();
    started = 1'b1;
    start_cycle = cycle;
    start_time = $realtime;
    $dumpfile(activity_file);
    $dumpvars(2, bench.dut);
  endtask

  // The last dump of every value marks the window's end time without adding transitions.
  task automatic close_window();
    done = 1'b1;
    end_cycle = cycle;
    $dumpall;
    $dumpflush;
    if (faults == 0) begin
      $display("POWER WINDOW %s from %0.3f ns to %0.3f ns, %0d cycles", window, start_time, $realtime,
               end_cycle - start_cycle);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("activity=%s", activity_file));
    void'($value$plusargs("frame=%d", frame));
    void'($value$plusargs("first_line=%d", first_line));
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("delay=%d", delay_cycles));
    void'($value$plusargs("cycles=%d", window_cycles));
  end

  final begin
    if (!done) $display("POWER WINDOW FAIL: the run ended before the %s window closed", window);
  end

endmodule
