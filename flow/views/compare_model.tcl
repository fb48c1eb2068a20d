set design $::env(DESIGN)
set model $::env(MODEL_FILE)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach path [list $model $::env(NETLIST_FILE) $::env(SDC_FILE) $::env(BLOCK_TABLE)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL missing view: $path"
    exit 1
  }
}

# MODEL
# One cell of the design's name, in a library of its own.
read_liberty $model
set library [get_libs *]
if {[llength $library] != 1 || [llength [get_lib_cells [get_name $library]/$design]] != 1} {
  puts "FAIL [file tail $model] holds no cell $design in one library"
  exit 1
}
set library [get_name $library]
set checks 0
set delays 0
set text [open $model]
while {[gets $text line] >= 0} {
  if {[regexp {timing_type\s*:\s*(setup|hold)_} $line]} {
    incr checks
  } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line]} {
    incr delays
  }
}
close $text
puts "model [file tail $model]: library $library, $checks setup and hold groups, $delays clock-to-output groups"

# WRAPPER
# A top with the block's ports, taken from the netlist's header, and the model as its one instance.
set netlist [open $::env(NETLIST_FILE)]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend declarations $line
    lappend names $name
  } elseif {[regexp {^\s*wire\M} $line]} {
    break
  }
}
close $netlist
set wrapper_file [file join $::env(WORK_DIR) [file rootname [file tail $model]]_top.v]
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_model_top ([join $names {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  $design u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design ${design}_model_top

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set pins {}
foreach pin [get_pins u_block/*] {
  lappend pins [string range [get_full_name $pin] [string length u_block/] end]
}
set pins [lsort $pins]
if {$pins ne $ports} {
  fail "[file tail $model]: the model's pins differ from the netlist's [llength $ports] ports"
}
if {$checks == 0 || $delays == 0} {
  fail "[file tail $model]: no setup, hold or clock-to-output arc"
}

# TIMING
# The block's budgets without reference pins, and with the derates, which the chip puts on the model's delays as on
# any cell's. The model's delays hold none, and its checks hold the derated paths inside the block.
read_sdc $::env(SDC_FILE)

proc port_slacks {direction port delay} {
  set found {}
  foreach kind {checks bounds} groups [list [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {{path delay}}] {
    set worst ""
    foreach group $groups {
      if {![sta::is_path_group_name $group]} continue
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -path_group [list $group] -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay -path_group [list $group] -group_path_count 1]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend found [expr {$worst eq "" ? "-" : $worst}]
  }
  return $found
}

# The block's own slack at each port, from the read-back of its netlist and parasitics at the same corner.
set block_slack [dict create]
set table [open $::env(BLOCK_TABLE)]
while {[gets $table line] >= 0} {
  dict set block_slack [lindex $line 0] [lrange $line 1 end]
}
close $table

# One row a port and kind of path: block slack, model slack and their difference.
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $block_slack $name]} {
    fail "$name: not in the block's table"
    continue
  }
  lassign [dict get $block_slack $name] direction block_late block_early block_late_bound block_early_bound
  lassign [port_slacks $direction $port max] late late_bound
  lassign [port_slacks $direction $port min] early early_bound
  foreach kind {setup hold setup hold} category {checks checks bounds bounds} block [list $block_late $block_early \
      $block_late_bound $block_early_bound] found [list $late $early $late_bound $early_bound] {
    if {$block eq "-" && $found eq "-"} continue
    if {$block eq "-" || $found eq "-"} {
      fail "$name: $kind [expr {$category eq "checks" ? "check against a clock" : "bound path"}] only in the\
        [expr {$block eq "-" ? "model" : "block"}]"
      continue
    }
    lappend rows [list $name $direction $kind $category $block $found [expr {$found - $block}]]
  }
}

# DIFFERENCES
# For each kind of path, the port where the model's slack departs most from the block's. A positive difference is
# a model that is too optimistic.
set report [open [file join $::env(WORK_DIR) [file rootname [file tail $model]]_compare.txt] w]
puts $report [format "%-24s %-6s %-5s %-6s %10s %10s %8s" port dir check kind block model diff]
foreach row $rows {
  puts $report [format "%-24s %-6s %-5s %-6s %10.4f %10.4f %8.4f" {*}$row]
}
close $report

foreach direction {input output} label {port-to-register register-to-port} {
  foreach category {checks bounds} words {"against a clock" "under a latency-free bound"} {
    foreach kind {setup hold} {
      set largest ""
      foreach row $rows {
        lassign $row name row_direction row_kind row_category block slack difference
        if {$row_direction ne $direction || $row_kind ne $kind || $row_category ne $category} continue
        if {$largest eq "" || abs($difference) > abs([lindex $largest 1])} {
          set largest [list $name $difference]
        }
      }
      if {$largest ne ""} {
        puts [format "%s %s %s: largest model-minus-block slack %+.4f ns at %s" $label $kind $words \
          [lindex $largest 1] [lindex $largest 0]]
      }
    }
  }
}

if {$failures} {
  puts "MODEL READ-BACK FAIL [file tail $model]: $failures faults"
  exit 1
}
puts "MODEL READ-BACK PASS [file tail $model]"
