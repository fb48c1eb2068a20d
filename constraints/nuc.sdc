set clk_period 9.708
set ring_port_clock ring_clk
source constraints/clocks.sdc

# LAYOUT
# The layout is timed without test mode, so the ring node runs on ring_clk.
set_case_analysis 0 [get_ports test_mode]
# test_scan_en and test_bist_en stay free, so that shift and memory-test paths are timed and repaired too.

# SCAN ENABLE
# test_scan_en is held at 0 in functional and memory-test operation and switches only in scan shift, whose clock
# has a 40 ns period (shift.sdc). Its paths get four periods here (38.8 ns, within one shift period), so that setup
# repair does not build the scan-enable tree for 103 MHz. Hold stays at the launching edge.
set_multicycle_path -setup 4 -from [get_ports test_scan_en]
set_multicycle_path -hold 3 -from [get_ports test_scan_en]

# STREAM BUDGETS
set pixel_input_budget 3.9
set pixel_ready_budget 3.9
set pixel_output_budget 4.9
set output_ready_budget 4.9

source constraints/interfaces.sdc
source constraints/crossings.sdc
