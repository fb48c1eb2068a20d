# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)

# PARASITICS
# Without extracted parasitics the wires are estimated from placement, and the figures are marked so.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics extracted
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics estimated
}

# ACTIVITY
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)

# Every pin of a cell counts, clock pins included, so gated and stopped clocks are seen.
# Some names hold the hierarchy divider, so leaf cells are gathered through the hierarchy.
set pins 0
set annotated 0
foreach inst [get_cells -hierarchical *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]
puts [format "Annotated pins: %d of %d (%.1f%%)" $annotated $pins $annotated_pct]
if {$annotated_pct < $::env(MIN_ANNOTATED_PCT)} {
  puts "FAIL activity: only [format %.1f $annotated_pct]% of the pins have simulated activity"
  exit 1
}

# MACRO ACCESSES
# The timer takes the macros' enables as independent of their gated clocks, so it charges an access only
# for the share of edges at which the enables' duty cycles would line up. The clock pins' access energy is
# taken from the counted edges instead, and their own activity is set to nothing.
set scene [sta::cmd_scene]
foreach inst [get_cells -filter "ref_name =~ RM_*"] {
  set macro_cell([string map {\\ ""} [get_full_name $inst]]) $inst
}
array set access_mw {}
set access_total_mw 0.0
set access [open $::env(ACCESS_FILE)]
while {[gets $access line] >= 0} {
  lassign $line kind name pin cell edges power_mw
  if {$kind eq "window_ns"} {
    set window_ns $name
  }
  if {$kind ne "edge"} {
    continue
  }
  if {![info exists macro_cell($name)]} {
    puts "FAIL macro access: $name is not a macro of the layout"
    exit 1
  }
  set inst $macro_cell($name)
  set_power_activity -pins [get_pins -of_objects $inst -filter "lib_pin_name == $pin"] -density 0 -duty 0
  if {![info exists access_mw($inst)]} {
    set access_mw($inst) 0.0
  }
  set access_mw($inst) [expr {$access_mw($inst) + $power_mw}]
  set access_total_mw [expr {$access_total_mw + $power_mw}]
}
close $access

# POWER
report_power
lassign [sta::design_power $scene] internal switching leakage total
set macro [lindex [sta::design_power $scene] 19]
set pad [lindex [sta::design_power $scene] 23]
set cells_mw [expr {($total - $macro - $pad) * 1e3}]
set macro_mw [expr {$macro * 1e3 + $access_total_mw}]
puts [format "Standard cells %.3f mW, macros %.3f mW (%.3f mW of accesses), total %.3f mW" \
  $cells_mw $macro_mw $access_total_mw [expr {$cells_mw + $macro_mw}]]

# SPLIT BY KIND
# The groups come as total, sequential, combinational, clock, macro and pad, each as internal, switching,
# leakage and total. The timer sums the total apart from the groups, so they agree only to rounding.
# The counted accesses are the energy of the macros' clock pins, so they are internal power.
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  puts "FAIL power split: the timer gave [llength $groups] figures, not six groups of four"
  exit 1
}
set split {}
foreach {part index} {internal 0 switching 1 leakage 2} {
  set all [lindex $groups $index]
  set in_macros [lindex $groups [expr {16 + $index}]]
  set in_pads [lindex $groups [expr {20 + $index}]]
  set in_groups 0.0
  foreach group {4 8 12 16 20} {
    set in_groups [expr {$in_groups + [lindex $groups [expr {$group + $index}]]}]
  }
  if {abs($in_groups - $all) > 1e-3 * [lindex $groups 3]} {
    puts [format "FAIL power split: the groups' %s power %.6e W is not the total %.6e W" $part $in_groups $all]
    exit 1
  }
  dict set split cells_$part [expr {($all - $in_macros - $in_pads) * 1e3}]
  dict set split macro_$part [expr {$in_macros * 1e3}]
}
dict set split macro_internal [expr {[dict get $split macro_internal] + $access_total_mw}]
puts [format "Split of standard cells: internal %.3f mW, switching %.3f mW, leakage %.4f mW" \
  [dict get $split cells_internal] [dict get $split cells_switching] [dict get $split cells_leakage]]
puts [format "Split of macros: internal %.3f mW (%.3f mW of accesses), switching %.3f mW, leakage %.4f mW" \
  [dict get $split macro_internal] $access_total_mw [dict get $split macro_switching] [dict get $split macro_leakage]]

set report [open $::env(REPORT_FILE) w]
puts $report "window $::env(WINDOW)"
puts $report "parasitics $parasitics"
puts $report "window_ns $window_ns"
puts $report [format "annotated_pct %.2f" $annotated_pct]
puts $report [format "cells_mw %.4f" $cells_mw]
puts $report [format "macro_mw %.4f" $macro_mw]
puts $report [format "access_mw %.4f" $access_total_mw]
puts $report [format "total_mw %.4f" [expr {$cells_mw + $macro_mw}]]
puts $report [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
dict for {key value} $split {
  puts $report [format "%s_mw %.4f" $key $value]
}
close $report

# INSTANCES
# Each instance's power in the window, macros with their counted accesses, for the static drop, under its
# name in the database.
set instances [open $::env(INSTANCE_FILE) w]
foreach inst [get_cells -hierarchical *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[info exists access_mw($inst)]} {
    set total [expr {$total + $access_mw($inst) * 1e-3}]
  }
  if {$total > 0.0} {
    puts $instances [format "%.6e %s" $total [[sta::sta_to_db_inst $inst] getName]]
  }
}
close $instances
