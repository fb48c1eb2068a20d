source constraints/grade.sdc
set clk_period 40.0
set ring_port_clock clk
source constraints/clocks.sdc

# SCAN SHIFT MODE
# Test mode clocks the ring node from clk through its clock mux, so shift and capture have one clock.
set_case_analysis 1 [get_ports test_mode]
# No memory test during scan.
set_case_analysis 0 [get_ports test_bist_en]
# The core reset is held inactive so the chains never reset themselves.
set_case_analysis 1 [get_ports rst_n]
# The ring reset is held inactive for the same reason.
set_case_analysis 1 [get_ports ring_rst_n]

# STREAM BUDGETS
# In scan shift the stream ports have no budget of their own, so they take 40% in and 50% out like the test ports.
set pixel_input_budget [expr {0.4 * $clk_period}]
set pixel_ready_budget [expr {0.5 * $clk_period}]
set pixel_output_budget [expr {0.5 * $clk_period}]
set output_ready_budget [expr {0.4 * $clk_period}]

source constraints/interfaces.sdc
