proc fail {message} {
  puts "FAIL clock slew: $message"
  exit 1
}

# INPUTS
foreach name {LEF_FILES DEF_FILE MODE SDC_ROOT SDC_FILE CORNERS RCX_RULES WORK_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corners $::env(CORNERS)
foreach corner $corners {
  foreach name [list LIB_FILES_$corner CAP_SCALE_$corner] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
}
set sdc_file [file join $::env(SDC_ROOT) $::env(SDC_FILE)]
set inputs [concat $::env(LEF_FILES) $::env(DEF_FILE) $sdc_file $::env(RCX_RULES)]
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

# CLOCK-PATH LIMITS
# Each limit is caught as the constraints set it, so that every clock is held to the figure of its own
# set_max_transition -clock_path line and no figure is written here.
set limits {}
rename ::sta::set_slew_limit_clk ::sta::constraint_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path min_max slew} {
  if {$path eq "clk" && $min_max eq "max"} {
    set name [get_name $clock]
    set value [time_sta_ui $slew]
    if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
      dict set ::limits $name $value
    }
  }
  constraint_slew_limit_clk $clock $rise_fall $path $min_max $slew
}
set here [pwd]
cd $::env(SDC_ROOT)
set status [catch {read_sdc $::env(SDC_FILE)} message]
cd $here
if {$status} {
  fail "$sdc_file: $message"
}
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "$sdc_file defines no clock"
}
foreach clock $clocks {
  if {![dict exists $limits [get_name $clock]]} {
    fail "$sdc_file sets no set_max_transition -clock_path for clock [get_name $clock]"
  }
}
foreach clock $clocks {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# PARASITICS
# The final layout is extracted with the kit's rules, as sign-off extracts it. The rules are nominal, so each
# corner scales the capacitance by its own factor. Names of the flat layout hold slashes, so the copies
# divide paths by a bar.
set nominal [file join $::env(WORK_DIR) $mode.nominal.spef]
file delete -force $nominal
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  fail "extraction with $::env(RCX_RULES): $message"
}
write_spef $nominal
set spef [open $nominal]
set text [read $spef]
close $spef
if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0 || [string first "*DIVIDER /" $text] < 0} {
  fail "the extraction of $::env(DEF_FILE) wrote no routed net ($nominal)"
}
foreach corner $corners {
  set scale $::env(CAP_SCALE_$corner)
  set copy [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF" "*DIVIDER /" "*DIVIDER |"] \
    [string range $text 0 [string first "*D_NET" $text]-1]][string range $text [string first "*D_NET" $text] end]
  set file [file join $::env(WORK_DIR) $mode.$corner.spef]
  set spef [open $file w]
  puts -nonewline $spef $copy
  close $spef
  unset copy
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

# CLOCK NETWORK
# Each clock is traced from its sources along nets and through the combinational arcs that its mode leaves
# enabled. A cell whose output the trace reaches is part of the tree, and every other cell that it reaches is
# a sink.
set tree_cells {}
set reached {}
foreach clock $clocks {
  set queue [$clock sources]
  set seen {}
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    dict lappend reached $pin [get_name $clock]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "wire"} {
          lappend queue [$edge to_pin]
        } elseif {$role eq "combinational" && ![$edge is_disabled_constant] && ![$edge is_disabled_constraint]} {
          lappend queue [$edge to_pin]
          dict set tree_cells [[$edge to_pin] instance] 1
        }
      }
      $edges finish
    }
  }
}

# PIN KINDS
# The SRAMs' Liberty does not mark them as macros, so they are told by their LEF class.
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set kinds {port 0 buffer 0 inverter 0 gate 0 flop 0 latch 0 macro 0 other 0}
set sink_pins {}
dict for {pin names} $reached {
  if {[$pin is_top_level_port]} {
    dict incr kinds port
    continue
  }
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  if {[dict exists $tree_cells $inst]} {
    if {[$cell is_buffer]} {
      dict incr kinds buffer
    } elseif {[$cell is_inverter]} {
      dict incr kinds inverter
    } else {
      dict incr kinds gate
    }
    continue
  }
  dict set sink_pins $pin 1
  if {[get_property $inst ref_name] in $block_masters} {
    dict incr kinds macro
    continue
  }
  set kind other
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set role [[$edges next] role]
      if {$role eq "Reg Clk to Q"} {
        set kind flop
      } elseif {$role eq "Latch En to Q"} {
        set kind latch
      }
    }
    $edges finish
  }
  dict incr kinds $kind
}
set pin_count [dict size $reached]
set registers [all_registers -cells]
puts "Clock network of $mode: $pin_count pins, [dict size $tree_cells] tree cells, [llength $registers] sequential cells"
puts "  [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

# Every register's clock pin must be on the network, or the trace has missed part of the tree.
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached $pin]} {
    lappend missed [get_full_name $pin]
  }
}
if {$pin_count == 0 || $pin_count < [llength $registers]} {
  fail "$mode: the trace from the clock sources found $pin_count pins for [llength $registers] sequential cells"
}
if {[llength $missed]} {
  fail "$mode: [llength $missed] register clock pins are on no traced clock network, first [lindex $missed 0]"
}

# ANNOTATION
# Every net of the tree must carry the extracted parasitics at every corner.
foreach corner $corners {
  set scene [lindex [sta::find_scenes $corner] 0]
  set unannotated {}
  dict for {pin names} $reached {
    if {[$pin is_driver] && ![sta::parasitics_annotated $pin $scene]} {
      lappend unannotated [get_full_name $pin]
    }
  }
  if {[llength $unannotated]} {
    fail "$mode $corner: [llength $unannotated] clock nets have no extracted parasitics, first driven by [lindex $unannotated 0]"
  }
}

# SLEW AT EVERY PIN
set report [open $::env(REPORT_FILE) w]
set failures {}
puts ""
puts [format "Clock slew, mode %s, limits %s" $mode [join [lmap {name value} $limits {format "%s %.3f ns" $name $value}] {, }]]
puts [format "%-6s %7s %9s %6s  %s" corner pins "worst ns" over "worst pin"]
foreach corner $corners {
  set scene [lindex [sta::find_scenes $corner] 0]
  set worst -1.0
  set worst_pin ""
  set worst_limit 0.0
  set worst_sink 0.0
  set worst_sink_pin ""
  set over {}
  dict for {pin names} $reached {
    set limit [tcl::mathfunc::min {*}[lmap name $names {dict get $limits $name}]]
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [list $scene] max 0 6]
        if {![string is double -strict $value]} {
          fail "$mode $corner: the timer gave no slew at [get_full_name $pin] ($value)"
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew <= 0.0} {
      fail "$mode $corner: the slew at [get_full_name $pin] is $slew, so the clock was not propagated"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
      set worst_limit $limit
    }
    if {[dict exists $sink_pins $pin] && $slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [list $slew $limit [get_full_name $pin]]
    }
  }
  puts [format "%-6s %7d %9.3f %6d  %s" $corner $pin_count $worst [llength $over] $worst_pin]
  puts [format "  clock pins of registers and macros: worst %.3f ns at %s" $worst_sink $worst_sink_pin]
  puts $report [format "%s %s pins %d worst %.3f limit %.3f over %d pin %s sink_worst %.3f sink_pin %s" \
    $mode $corner $pin_count $worst $worst_limit [llength $over] $worst_pin $worst_sink $worst_sink_pin]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $item slew limit name
    puts [format "  over %.3f ns against %.3f ns: %s" $slew $limit $name]
  }
  if {[llength $over]} {
    lappend failures [format "%s %s: %d of %d clock pins over the limit, worst %s at %.3f ns against %.3f ns" \
      $mode $corner [llength $over] $pin_count $worst_pin $worst $worst_limit]
  }
}
close $report
puts "Run time [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts "FAIL clock slew: $failure"
}
if {[llength $failures]} {
  exit 1
}
