# Port budgets count from the registers' mean clock arrival, so the constraints are read again once the tree
# is built, and setup is repaired against them at both corners. Hold waits for the ECO stage's extraction: on
# placement estimates the SRAMs' long clock wires read late, and hold repair here padded macro inputs that the
# routed design does not need.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
