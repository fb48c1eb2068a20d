proc fail {message} {
  puts "FAIL sram lead: $message"
  exit 1
}

# INPUTS
foreach name {LEF_FILES DEF_FILE MODE SDC_FILE CORNERS RCX_RULES WINDOW_FILE WORK_DIR REPORT_FILE NUC_GRADE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set grade $::env(NUC_GRADE)
set corners $::env(CORNERS)
foreach corner $corners {
  foreach name [list LIB_FILES_$corner CAP_SCALE_$corner] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
}
set inputs [concat $::env(LEF_FILES) $::env(DEF_FILE) $::env(SDC_FILE) $::env(RCX_RULES) $::env(WINDOW_FILE)]
foreach corner $corners {
  set inputs [concat $inputs $::env(LIB_FILES_$corner)]
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
file mkdir $::env(WORK_DIR)
set started [clock seconds]

# WINDOW
# Lines 'lead GRADE GROUP CORNER LOWER UPPER SPREAD SLEW' give the window in ns with the register spread and the
# clock-pin slew that it was derived for, lines 'paths GROUP CORNER SHORTEST LONGEST GATE LOAD_MAX LOAD_MIN WIRE'
# the path figures that its bounds rest on, lines 'macros GROUP COUNT' the number of macros of each group.
set windows {}
set allowances {}
set expected {}
set window_file [open $::env(WINDOW_FILE)]
set number 0
while {[gets $window_file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  set figures [lrange $words 4 end]
  if {$kind eq "lead" && [llength $figures] == 4 && [lsearch -not [lmap figure $figures {string is double -strict $figure}] 1] < 0
      && [lindex $figures 0] <= [lindex $figures 1]} {
    lassign $words kind row_grade group corner
    if {[dict exists $windows $row_grade $group $corner]} {
      fail "$::env(WINDOW_FILE) line $number: a second window for $group at $corner, grade $row_grade"
    }
    dict set windows $row_grade $group $corner $figures
  } elseif {$kind eq "paths" && [llength $words] == 9
      && [lsearch -not [lmap figure [lrange $words 3 end] {string is double -strict $figure}] 1] < 0
      && [lindex $words 7] <= [lindex $words 6]} {
    lassign $words kind group corner
    if {[dict exists $allowances $group $corner]} {
      fail "$::env(WINDOW_FILE) line $number: a second set of path figures for $group at $corner"
    }
    dict set allowances $group $corner [lrange $words 3 end]
  } elseif {$kind eq "macros" && [llength $words] == 3 && [string is integer -strict [lindex $words 2]]} {
    dict set expected [lindex $words 1] [lindex $words 2]
  } else {
    fail "$::env(WINDOW_FILE) line $number is not understood: $line"
  }
}
close $window_file
if {![dict exists $windows $grade]} {
  fail "$::env(WINDOW_FILE) has no window for grade $grade"
}
if {![dict size $expected]} {
  fail "$::env(WINDOW_FILE) gives no macro count"
}
dict for {group count} $expected {
  foreach corner $corners {
    if {![dict exists $windows $grade $group $corner]} {
      fail "$::env(WINDOW_FILE) has no window for $group at $corner, grade $grade"
    }
    if {![dict exists $allowances $group $corner]} {
      fail "$::env(WINDOW_FILE) has no path figures for $group at $corner"
    }
  }
}

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    if {[catch {read_liberty -corner $corner $lib} message]} {
      fail "$lib: $message"
    }
  }
}
foreach lef $::env(LEF_FILES) {
  if {[catch {read_lef $lef} message]} {
    fail "$lef: $message"
  }
}
if {[catch {read_def $::env(DEF_FILE)} message] || [ord::get_db_block] eq "NULL"} {
  fail "$::env(DEF_FILE) holds no design"
}

# MACROS
# The SRAMs' Liberty does not mark them as macros, so they are told by their LEF class.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}
set macro_count [tcl::mathop::+ 0 {*}[lmap {group names} $macros {llength $names}]]
set expected_count [tcl::mathop::+ {*}[dict values $expected]]
if {$macro_count != $expected_count} {
  fail "$::env(DEF_FILE) holds $macro_count macros, not $expected_count"
}
dict for {group count} $expected {
  set found [expr {[dict exists $macros $group] ? [llength [dict get $macros $group]] : 0}]
  if {$found != $count} {
    fail "$::env(DEF_FILE) holds $found macros $group, not $count"
  }
}
dict for {group names} $macros {
  if {![dict exists $expected $group]} {
    fail "$::env(DEF_FILE) holds macros $group, for which $::env(WINDOW_FILE) has no window"
  }
}

# PARASITICS
# Extracted with the kit's rules as sign-off extracts the final layout. The rules are nominal, so each corner
# scales the capacitance by its own factor. Names of the flat layout hold slashes, so the copies divide paths
# by a bar.
set stem [file join $::env(WORK_DIR) $mode.[join $corners _]]
set nominal $stem.nominal.spef
file delete -force $nominal
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  fail "extraction with $::env(RCX_RULES): $message"
}
write_spef $nominal
set spef [open $nominal]
set text [read $spef]
close $spef
file delete $nominal
set nets_at [string first "*D_NET" $text]
if {$nets_at < 0 || [string first "*C_UNIT 1 PF" $text] < 0 || [string first "*DIVIDER /" $text] < 0} {
  fail "the extraction of $::env(DEF_FILE) wrote no routed net"
}
foreach corner $corners {
  set scale $::env(CAP_SCALE_$corner)
  set file $stem.$corner.spef
  set spef [open $file w]
  puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF" "*DIVIDER /" "*DIVIDER |"] \
    [string range $text 0 $nets_at-1]]
  puts -nonewline $spef [string range $text $nets_at end]
  close $spef
  sta::set_path_divider |
  set status [catch {read_spef -corner $corner $file} message]
  sta::set_path_divider /
  file delete $file
  if {$status} {
    fail "$file: $message"
  }
  puts "Parasitics $corner: extracted with [file tail $::env(RCX_RULES)], capacitance times $scale"
}
unset text

# CONSTRAINTS
# The tree is built, so the port budgets count from the registers' mean arrival as in sign-off.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "$::env(SDC_FILE): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# GRAPH WALKS
proc edges_of {pin direction} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [expr {$direction eq "in" ? [$vertex in_edge_iterator] : [$vertex out_edge_iterator]}]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {![$edge is_disabled_constant] && ![$edge is_disabled_constraint]} {
        lappend found $edge
      }
    }
    $edges finish
  }
  return $found
}

# Cells by kind. A cell with an output on the clock network (a clock gate, buffer or mux) is no register and
# stops a walk like a macro.
set kinds {}
proc cell_kind {inst} {
  if {[dict exists $::kinds $inst]} {
    return [dict get $::kinds $inst]
  }
  set kind combinational
  set clock_pin ""
  if {[get_property $inst ref_name] in [dict keys $::macros]} {
    set kind macro
  } else {
    set pins [get_pins -of_objects $inst]
    foreach pin $pins {
      foreach edge [edges_of $pin out] {
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
          set kind register
          set clock_pin [$edge from_pin]
        }
      }
    }
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
        set kind clock
      }
    }
  }
  dict set ::kinds $inst [list $kind $clock_pin]
  return [list $kind $clock_pin]
}

# Registers whose output reaches one of the macro's inputs, and registers that take its outputs, through
# combinational cells alone.
proc register_set {macro} {
  set registers {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input" && ![sta::is_clock $pin]} {
      lappend inputs $pin
    }
  }
  set seen {}
  set queue $inputs
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach edge [edges_of $pin in] {
      set from [$edge from_pin]
      if {[dict exists $seen $from] || [$from is_top_level_port]} {
        continue
      }
      dict set seen $from 1
      set role [$edge role]
      if {$role eq "wire"} {
        lassign [cell_kind [$from instance]] kind clock_pin
        if {$kind eq "register"} {
          dict set registers $clock_pin 1
        } elseif {$kind eq "combinational"} {
          lappend queue $from
        }
      } elseif {$role eq "combinational"} {
        lappend queue $from
      }
    }
  }
  set seen {}
  set queue $outputs
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach edge [edges_of $pin out] {
      set to [$edge to_pin]
      if {[dict exists $seen $to] || [$to is_top_level_port]} {
        continue
      }
      dict set seen $to 1
      set role [$edge role]
      if {$role eq "wire"} {
        lassign [cell_kind [$to instance]] kind clock_pin
        if {$kind eq "register"} {
          dict set registers $clock_pin 1
        } elseif {$kind eq "combinational"} {
          lappend queue $to
        }
      } elseif {$role eq "combinational"} {
        lappend queue $to
      }
    }
  }
  return [dict keys $registers]
}

# Clock pins of a macro: the pins that its timing checks and its read arcs start from.
proc macro_clock_pins {macro} {
  set found {}
  foreach pin [get_pins -of_objects $macro] {
    foreach edge [edges_of $pin out] {
      if {[$edge role] in {setup "Reg Clk to Q"}} {
        dict set found $pin 1
      }
    }
  }
  return [dict keys $found]
}

# Early and late arrival of the rising core clock at a pin, derated as the constraints set, from the clk port.
set arrivals {}
proc arrival {pin corner} {
  if {[dict exists $::arrivals $corner $pin]} {
    return [dict get $::arrivals $corner $pin]
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "$::mode $corner: no arrival of the rising clk at [get_full_name $pin] ([string trim $text])"
  }
  dict set ::arrivals $corner $pin [list $early $late]
  return [list $early $late]
}

# Latest arrival of data launched by the rising core clock at a pin, either edge, or nothing where no such data
# reaches it.
proc data_late {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set late {}
  foreach {match rise fall} [regexp -all -inline {\(clk \^\) r \S+:(\S+) f \S+:(\S+)} $text] {
    foreach value [list $rise $fall] {
      if {[string is double -strict $value]} {
        lappend late $value
      }
    }
  }
  return [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
}

# Clock gates between the clk port and a clock pin, each as its clock pin and its enable pin.
proc clock_gates {pin} {
  set gates {}
  set seen {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach edge [edges_of $pin in] {
      set from [$edge from_pin]
      if {[dict exists $seen $from] || [$from is_top_level_port]} {
        continue
      }
      dict set seen $from 1
      set enable ""
      if {[$edge role] ne "wire"} {
        foreach check [edges_of $from out] {
          if {[$check role] eq "setup"} {
            set enable [$check to_pin]
          }
        }
      }
      if {$enable ne ""} {
        lappend gates [list $from $enable]
      } else {
        lappend queue $from
      }
    }
  }
  return $gates
}

# REGISTER SETS
set sets {}
set macro_of {}
set input_pins {}
set clock_pin_list {}
dict for {group names} $macros {
  foreach name [lsort -dictionary $names] {
    set macro [get_cells $name]
    set label [string map {\\ ""} $name]
    set clock_pins [macro_clock_pins $macro]
    if {![llength $clock_pins]} {
      fail "$mode: $name has no clock pin with timing arcs"
    }
    set registers [register_set $macro]
    if {![llength $registers]} {
      fail "$mode: no register reaches or takes the pins of $name"
    }
    set outputs {}
    foreach pin [get_pins -of_objects $macro] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && ![sta::is_clock $pin]} {
        lappend input_pins $pin
        dict set macro_of $pin $label
      } elseif {$direction eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          lappend outputs $pin
        }
      }
    }
    if {![llength $outputs]} {
      fail "$mode: no read-data pin of $name is connected"
    }
    set gates {}
    foreach pin $clock_pins {
      set gates [concat $gates [clock_gates $pin]]
      lappend clock_pin_list $pin
    }
    if {![llength $gates]} {
      fail "$mode: no clock gate drives the clock pins of $name"
    }
    dict set sets $name [list $group $clock_pins $registers $outputs [lsort -unique $gates]]
  }
}

# ANNOTATION
foreach corner $corners {
  set scene [lindex [sta::find_scenes $corner] 0]
  dict for {name item} $sets {
    lassign $item group clock_pins registers
    foreach pin [concat $clock_pins $registers [lindex $item 3]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        fail "$mode: [get_full_name $pin] is on no net"
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![sta::parasitics_annotated $driver $scene]} {
          fail "$mode $corner: the net of [get_full_name $pin] has no extracted parasitics"
        }
      }
    }
  }
}

# INPUT PATHS
# The bounds rest on path figures measured once on a reference layout, so each is measured again and held to
# the figure that its bound was computed with. An input path runs from its launch register's clock pin to the
# macro pin, clock-to-Q included: the shortest with early arrivals, the longest with late ones. The timer lists
# the paths to a pin by slack, not by length, so all of them are taken, and the count per pin is raised until
# no pin fills it.
set figures {}
proc input_paths {corner delay} {
  set side [expr {$delay eq "min" ? 0 : 1}]
  set key [expr {$delay eq "min" ? "shortest" : "longest"}]
  set pending $::input_pins
  set count 16
  while {[llength $pending]} {
    if {$count > 4096} {
      fail "$::mode $corner: more than 4096 paths reach [get_full_name [lindex $pending 0]]"
    }
    set ends [find_timing_paths -path_delay $delay -to $pending -scenes $corner \
      -group_path_count [expr {$count * [llength $pending]}] -endpoint_path_count $count]
    # Other timer commands free the path ends, so their pins and times are read off first.
    set paths {}
    foreach end $ends {
      set path [$end path]
      lappend paths [list [$end pin] [[$path start_path] pin] [$path arrival]]
    }
    set found {}
    foreach item $paths {
      lassign $item end_pin start_pin end_time
      dict incr found $end_pin
      lassign [cell_kind [$start_pin instance]] kind clock_pin
      if {$kind ne "register"} {
        continue
      }
      set length [expr {$end_time * 1e9 - [lindex [arrival $clock_pin $corner] $side]}]
      set name [dict get $::macro_of $end_pin]
      if {![dict exists $::figures $corner $name $key]
          || ($delay eq "min" ? $length < [dict get $::figures $corner $name $key] : $length > [dict get $::figures $corner $name $key])} {
        dict set ::figures $corner $name $key $length
      }
    }
    set pending {}
    dict for {pin number} $found {
      if {$number >= $count} {
        lappend pending $pin
      }
    }
    set count [expr {$count * 4}]
  }
}

# CAPTURE WIRE AND READ-DATA LOAD
# The capture wire runs from a read-data pin to the register that takes it, late. The load is the whole
# capacitance of the read-data net at the corner's scaling.
proc capture_paths {corner} {
  set ends [find_timing_paths -path_delay max -from $::clock_pin_list -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
  set paths {}
  foreach end $ends {
    set path [$end path]
    set start [$path start_path]
    lappend paths [list [$end pin] [$start pin] [expr {([$path arrival] - [$start arrival]) * 1e9}]]
  }
  foreach item $paths {
    lassign $item end_pin start_pin wire
    if {[lindex [cell_kind [$end_pin instance]] 0] ne "register" || ![dict exists $::macro_of_output $start_pin]} {
      continue
    }
    set name [dict get $::macro_of_output $start_pin]
    if {![dict exists $::figures $corner $name wire] || $wire > [dict get $::figures $corner $name wire]} {
      dict set ::figures $corner $name wire $wire
    }
  }
}

set macro_of_output {}
dict for {name item} $sets {
  foreach pin [lindex $item 3] {
    dict set macro_of_output $pin [string map {\\ ""} $name]
  }
}
foreach corner $corners {
  set scene [lindex [sta::find_scenes $corner] 0]
  input_paths $corner min
  input_paths $corner max
  capture_paths $corner
  dict for {name item} $sets {
    set label [string map {\\ ""} $name]
    set loads [lmap pin [lindex $item 3] {[get_nets -of_objects $pin] capacitance $scene max}]
    dict set figures $corner $label load_max [expr {[tcl::mathfunc::max {*}$loads] * 1e12}]
    set loads [lmap pin [lindex $item 3] {[get_nets -of_objects $pin] capacitance $scene min}]
    dict set figures $corner $label load_min [expr {[tcl::mathfunc::min {*}$loads] * 1e12}]
    foreach key {shortest longest wire} {
      if {![dict exists $figures $corner $label $key]} {
        fail "$mode $corner: the timer found no register path for the $key figure of $label"
      }
    }
  }
}

# LEAD AT EVERY MACRO
# The lower-bound lead sets the registers' early arrival against the macro's late arrival, the upper-bound
# lead their late arrival against its early one. Both are taken from the clk port, where the register tree and
# the SRAM trunk part, so reconvergence pessimism removes nothing from either. The window holds for registers
# within its spread of their mean and for a clock-pin slew within its own, so both are held to it too.
set report [open $::env(REPORT_FILE) w]
set failures {}
set path_rows {}
puts ""
puts [format "SRAM clock lead, mode %s, grade %s, window %s" $mode $grade [file tail $::env(WINDOW_FILE)]]
puts [format "%-6s %-46s %4s %7s %7s %7s %7s %7s %7s %7s  %s" \
  corner macro regs spread slew "clk pin" "lead lo" "lead hi" lower upper result]
foreach corner $corners {
  set scene [lindex [sta::find_scenes $corner] 0]
  dict for {name item} $sets {
    lassign $item group clock_pins registers
    lassign [dict get $windows $grade $group $corner] lower upper spread_limit slew_limit
    set label [string map {\\ ""} $name]

    set macro_early Inf
    set macro_late -Inf
    set slew 0.0
    foreach pin $clock_pins {
      lassign [arrival $pin $corner] early late
      set macro_early [expr {min($macro_early, $early)}]
      set macro_late [expr {max($macro_late, $late)}]
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set value [$vertex slew_scenes_string $edge [list $scene] max 0 6]
          if {![string is double -strict $value]} {
            fail "$mode $corner: the timer gave no slew at [get_full_name $pin] ($value)"
          }
          set slew [expr {max($slew, $value)}]
        }
      }
    }

    set early_times {}
    set late_times {}
    foreach pin $registers {
      lassign [arrival $pin $corner] early late
      lappend early_times $early
      lappend late_times $late
    }
    set count [llength $registers]
    set early_mean [expr {[tcl::mathop::+ {*}$early_times] / $count}]
    set late_mean [expr {[tcl::mathop::+ {*}$late_times] / $count}]
    set spread [expr {max($early_mean - [tcl::mathfunc::min {*}$early_times], [tcl::mathfunc::max {*}$late_times] - $late_mean)}]
    set lead_low [expr {$early_mean - $macro_late}]
    set lead_high [expr {$late_mean - $macro_early}]

    set faults {}
    if {$lead_low < $lower || $lead_high > $upper} {
      lappend faults [format "leads its registers by %.3f to %.3f ns, outside %.2f to %.2f ns" $lead_low $lead_high $lower $upper]
    }
    if {$spread > $spread_limit} {
      lappend faults [format "has a register %.3f ns from their mean, over %.2f ns" $spread $spread_limit]
    }
    if {$slew > $slew_limit} {
      lappend faults [format "has a clock slew of %.3f ns, over %.2f ns" $slew $slew_limit]
    }
    set lead_result [expr {[llength $faults] ? "FAIL" : "pass"}]

    # The gate copy's enable must be set up before the copy's next clock: its late arrival less the copy's early
    # clock, plus the trunk from the copy to the macro, against the registers' mean.
    set gate_sum ""
    foreach gate [lindex $item 4] {
      lassign $gate gate_clock enable
      set enable_late [data_late $enable $corner]
      if {$enable_late ne ""} {
        set sum [expr {$enable_late - [lindex [arrival $gate_clock $corner] 0] + $macro_early - $late_mean}]
        set gate_sum [expr {$gate_sum eq "" ? $sum : max($gate_sum, $sum)}]
      }
    }
    dict set figures $corner $label gate $gate_sum

    lassign [dict get $allowances $group $corner] shortest_limit longest_limit gate_limit load_max_limit load_min_limit wire_limit
    set measured [dict get $figures $corner $label]
    set path_faults {}
    if {[dict get $measured shortest] < $shortest_limit} {
      lappend path_faults [format "has a shortest input path of %.3f ns, under its allowance of %.3f ns" [dict get $measured shortest] $shortest_limit]
    }
    if {[dict get $measured longest] > $longest_limit} {
      lappend path_faults [format "has a longest input path of %.3f ns, over its allowance of %.3f ns" [dict get $measured longest] $longest_limit]
    }
    if {$gate_sum ne "" && $gate_sum > $gate_limit} {
      lappend path_faults [format "has a clock-gate enable sum of %.3f ns, over its allowance of %.3f ns" $gate_sum $gate_limit]
    }
    if {[dict get $measured load_max] > $load_max_limit} {
      lappend path_faults [format "has a read-data load of %.4f pF, over its allowance of %.4f pF" [dict get $measured load_max] $load_max_limit]
    }
    if {[dict get $measured load_min] < $load_min_limit} {
      lappend path_faults [format "has a read-data load of %.4f pF, under its allowance of %.4f pF" [dict get $measured load_min] $load_min_limit]
    }
    if {[dict get $measured wire] > $wire_limit} {
      lappend path_faults [format "has a capture wire of %.4f ns, over its allowance of %.3f ns" [dict get $measured wire] $wire_limit]
    }
    set path_result [expr {[llength $path_faults] ? "FAIL" : "pass"}]
    set gate_text untimed
    if {$gate_sum ne ""} {
      set gate_text [format %.3f $gate_sum]
    }
    lappend path_rows [format "%-6s %-46s %7.3f %6.3f %7.3f %6.3f %7s %6.3f %8.4f %7.4f %8.4f %7.4f %7.4f %6.3f  %s" $corner $label \
      [dict get $measured shortest] $shortest_limit [dict get $measured longest] $longest_limit $gate_text $gate_limit \
      [dict get $measured load_max] $load_max_limit [dict get $measured load_min] $load_min_limit \
      [dict get $measured wire] $wire_limit $path_result]

    set faults [concat $faults $path_faults]
    set result [expr {[llength $faults] ? "FAIL" : "pass"}]
    foreach fault $faults {
      lappend failures "$mode $corner: $label $fault ($group)"
    }
    puts [format "%-6s %-46s %4d %7.3f %7.3f %7.3f %7.3f %7.3f %7.2f %7.2f  %s" $corner $label $count $spread $slew \
      [expr {($macro_early + $macro_late) / 2}] $lead_low $lead_high $lower $upper $lead_result]
    puts $report [format "%s %s %s %s grade %s registers %d early_mean %.4f late_mean %.4f macro_early %.4f macro_late %.4f spread %.4f slew %.4f lead_low %.4f lead_high %.4f lower %.2f upper %.2f shortest %.4f longest %.4f gate_sum %s load_max %.5f load_min %.5f capture_wire %.4f %s" \
      $mode $corner $label $group $grade $count $early_mean $late_mean $macro_early $macro_late $spread $slew \
      $lead_low $lead_high $lower $upper [dict get $measured shortest] [dict get $measured longest] \
      $gate_text [dict get $measured load_max] [dict get $measured load_min] \
      [dict get $measured wire] $result]
  }
}
close $report

# PATH FIGURES
puts ""
puts [format "SRAM path figures, mode %s, against the window's allowances (ns, pF)" $mode]
puts [format "%-6s %-46s %7s %6s %7s %6s %7s %6s %8s %7s %8s %7s %7s %6s  %s" \
  corner macro shortest ">=" longest "<=" "gate" "<=" "load max" "<=" "load min" ">=" "capture" "<=" result]
foreach row $path_rows {
  puts $row
}
puts "Run time [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts "FAIL sram lead: $failure"
}
if {[llength $failures]} {
  exit 1
}
