# ECO HOOKS
# The router extracts the routed wires straight into its timer, and repairs hold and limits of the routed design on
# that extraction in every loaded scene, routing the change incrementally.
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc eco_repair {} {
  repair_routed_timing \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -droute_end_iter 20]
}
