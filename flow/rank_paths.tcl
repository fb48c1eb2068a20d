# SETUP PATHS BY ENDPOINT
# One line per endpoint under SLACK_MAX at the slow corner, for flow/rank_paths.py. Parasitics come from SPEF_FILE,
# or from placement when it is empty. PROPAGATED is 1 once the tree is built.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built $::env(PROPAGATED)
read_sdc constraints/$::env(MODE).sdc
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set slack_max $::env(SLACK_MAX)
set count $::env(PATH_COUNT)
set out [open $::env(REPORT_FILE) w]
puts $out "# mode $::env(MODE), grade $::env(NUC_GRADE), slow corner, endpoints with setup slack under $slack_max ns"
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set n 0
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set through {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [string match "RM_IHPSG13*" [$cell name]]} {
      lappend through [get_full_name $pin]
    }
  }
  puts $out [format "%.4f %s %s %s" $slack $end $start [join [lsort -unique $through] ,]]
  incr n
}
close $out
puts "RANK PATHS: $n endpoints under $slack_max ns written to $::env(REPORT_FILE)"
