# Port budgets count from the registers' mean clock arrival, so the constraints are read again once the tree
# is built, and timing is repaired against them at both corners.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
