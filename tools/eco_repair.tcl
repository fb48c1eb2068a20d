# ECO HOOKS
# The router extracts the routed wires straight into its timer, and repairs the routed design on that extraction,
# routing each change incrementally. Hold is repaired on the fast corner's extraction without electrical repair,
# then limits and setup, to a margin, on the slow corner's without hold repair, so each is judged on its own
# corner's wires.
proc eco_extract {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

proc eco_repair_hold {rules} {
  repair_routed_timing \
    -skip_design \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter 20]
}

proc eco_repair_limits {rules} {
  repair_routed_timing \
    -skip_hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter 20]
}
