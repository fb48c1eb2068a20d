source constraints/grade.sdc
set clk_period $core_period
set ring_port_clock ring_clk
source constraints/clocks.sdc

# LAYOUT
# The layout is timed without test mode, so the ring node runs on ring_clk.
set_case_analysis 0 [get_ports test_mode]
# test_scan_en and test_bist_en stay free, so that shift and memory-test paths are timed and repaired too.

# SCAN ENABLE
# test_scan_en is held at 0 in functional and memory-test operation and switches only in scan shift, whose clock
# has a 40 ns period (shift.sdc). Its paths get four core periods here (38.8 ns at 103 MHz, 33.3 ns at 120 MHz,
# within one shift period at either grade), so that setup repair does not build the scan-enable tree for the core
# clock. Hold stays at the launching edge.
set_multicycle_path -setup 4 -from [get_ports test_scan_en]
set_multicycle_path -hold 3 -from [get_ports test_scan_en]

# STREAM BUDGETS
set pixel_input_budget $pixel_budget
set pixel_ready_budget $pixel_budget
set pixel_output_budget $output_budget
set output_ready_budget $output_budget

source constraints/interfaces.sdc
source constraints/crossings.sdc
