# TREE BUILD
# The router's tree builder, bounded in skew, since without a bound it spends skew on timing. Buffers only: it
# copies every inverter of a clock network out to its loads, which would leave the cells above them with up to 35
# loads against the fanout limit of 8.
clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CLOCK_SKEW_BOUND) \
  -no_inverters

# The SRAMs' trunk is a tree of its own on the named net, which leaves the standing register tree as it is. The
# copies' own ways to their macros are not balanced by it, since it would otherwise delay every copy to the latest.
# SRAM_TRUNK_ROOT_BUFFER, where set, names the cell at the tree's root.
proc build_trunk {net} {
  set root {}
  if {[info exists ::env(SRAM_TRUNK_ROOT_BUFFER)] && $::env(SRAM_TRUNK_ROOT_BUFFER) ne ""} {
    set root [list -root_buf $::env(SRAM_TRUNK_ROOT_BUFFER)]
  }
  clock_tree_synthesis \
    -clk_nets [$net getName] \
    {*}$root \
    -no_insertion_delay \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -no_inverters
}
