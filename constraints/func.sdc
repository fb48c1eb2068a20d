source constraints/grade.sdc
set clk_period $core_period
set ring_port_clock ring_clk
source constraints/clocks.sdc

# FUNCTIONAL MODE
# No test mode, so the ring node runs on ring_clk.
set_case_analysis 0 [get_ports test_mode]
# No scan shift in functional operation.
set_case_analysis 0 [get_ports test_scan_en]
# No memory test in functional operation.
set_case_analysis 0 [get_ports test_bist_en]

# STREAM BUDGETS
set pixel_input_budget $pixel_budget
set pixel_ready_budget $pixel_budget
set pixel_output_budget $output_budget
set output_ready_budget $output_budget

source constraints/interfaces.sdc
source constraints/crossings.sdc
