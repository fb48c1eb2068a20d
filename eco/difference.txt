# The logic difference between release 1.1's synthesized netlist and the patched RTL's, which
# flow/eco_change.tcl builds from spare cells. make eco-diff fails unless eco/logic_diff.py finds exactly this.
CHANGED register u_cdc.core_config[51] reset: 0 -> 1
CHANGED register u_cdc.core_config[52] reset: 1 -> 0
CHANGED register u_ring_node.update_rate[3] reset: 0 -> 1
CHANGED register u_ring_node.update_rate[4] reset: 1 -> 0
CHANGED register u_ring_node.ring_out_data[0] next: differs on random patterns
CHANGED register u_ring_node.ring_out_data[1] next: differs on random patterns
