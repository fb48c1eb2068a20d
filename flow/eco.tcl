# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_ODB)
# The extraction into the timer and the repairs are the router's own (eco_extract, eco_repair_hold, eco_repair_limits).
source $::env(ECO_REPAIR_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl

# CUT RESISTANCE
# The platform's RC script gives the cuts a tenth of the kit's resistance, and the database keeps that. The
# extraction here must match sign-off's, so every cut layer takes its resistance from the technology LEF.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
      puts "Cut $layer: $ohms ohm"
    }
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef

set block [ord::get_db_block]
set ::clock_tree_built 1

# MODES
# The stage times the modes that sign-off times, each with its own constraints, at both corners: functional,
# memory test and scan shift, in which the ring node takes clk through its clock mux. The layout's own
# constraints leave the test inputs free and time paths that no mode has, such as the scan enable into the
# ring node's registers across the clock crossing, which a setup margin would then buffer for nothing.
proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode bist $::env(BIST_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}
read_modes
foreach mode {bist shift} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set scenes {slow fast bist_slow bist_fast shift_slow shift_fast}
proc propagate_clocks {} {
  foreach scene $::scenes {
    set_scene $scene
    set_propagated_clock [all_clocks]
  }
  set_scene slow
}
propagate_clocks

# Each corner is timed on its own extraction, the fast scenes first.
proc report_scenes {title} {
  set lines {}
  foreach corner {fast slow} {
    eco_extract $::env(RCX_RULES_[string toupper $corner])
    foreach scene [list $corner bist_$corner shift_$corner] {
      set line [format "%-12s" $scene]
      foreach delay {max min} {
        set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
        append line [format " %s %8.3f %-60s" [expr {$delay eq "max" ? "setup" : "hold"}] \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      dict set lines $scene $line
    }
  }
  puts $title
  foreach scene $::scenes {
    puts [dict get $lines $scene]
  }
}

# BEFORE
# Fillers come and go with every round of routing, so only logic and decoupling cells are compared.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" || [string match sg13g2_decap_* [$master getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}
set before [cell_masters]

# PORT BUDGETS
# The budgets count from the register nearest the mean clock arrival, which is chosen as the constraints are
# read. They are read again once the wires are extracted at the fast corner, where hold binds, so the choice
# rests on the routed clock tree. Sign-off times each mode and corner in a session of its own and chooses the
# register there alone, while the helper here would weigh every scene. Each mode's constraints are read with
# only that mode's fast scene shown to it, so the stage times hold against the register that sign-off's fast
# session takes. With the scenes together, release 1.3's layout got one 14 ps away, and a layout of the faster
# grade got a ring-node register that clk reaches only in scan shift, so func lost its clock latency at the ports.
eco_extract $::env(RCX_RULES_FAST)
rename ::sta::scenes ::sta::every_scene
foreach {mode scene} {func fast bist bist_fast shift shift_fast} {
  set ::shown_scene $scene
  proc ::sta::scenes {} {
    lmap scene [::sta::every_scene] {expr {[$scene name] eq $::shown_scene ? $scene : [continue]}}
  }
  read_sdc -mode $mode $::env([string toupper $mode]_SDC)
}
rename ::sta::scenes ""
rename ::sta::every_scene ::sta::scenes
propagate_clocks
report_scenes "ECO before"

# CLOCK-PATH SLEW
# The tree builder spaces its buffers by the wires it estimates at placement, and the router can lay the branches
# of a star-shaped clock net longer: on release 1.6's layouts the lanes' and the update path's gated trees left
# second-level buffers about 870 um from their root at up to 0.432 ns, and the derivative's register tree root,
# 955 um from the last sg13g2_buf_2 of the root chain, at 0.407 ns, against the clock-path limit of 0.38 ns at the
# slow corner. On the slow corner's extraction (the last that report_scenes made), each input pin of the clock
# network whose slew is above ECO_CLOCK_SLEW takes a repeater (ECO_CLOCK_REPEATER) halfway between its driver and
# itself. The repeater delays that one branch by little, since it halves the wire that set the slew, and the hold
# and setup repair below time the change. Fill cells give way while the repeaters are legalized with every other
# cell fixed, the nets that they split lose their wires, and the router routes those again.
proc clock_network_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ([[$iterm getInst] findITerm GCLK] ne "NULL" || [string match *clock_mux* [[$iterm getInst] getName]])} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The repeater stands on a row, at the point of the straight way from driver to load, or else of one of the two
# ways along x and y, that lies nearest its middle. The middle of a long clock wire often lies on a macro, whose
# rows are cut away, and the legalizer would take a repeater from there to the nearest free row, far off its wire.
proc on_row {x y} {
  set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] + $margin && $x <= [$box xMax] - $margin && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc repeater_point {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set step 0} {$step <= 14} {incr step} {
    foreach share [lsort -unique [list [expr {0.5 - $step * 0.025}] [expr {0.5 + $step * 0.025}]]] {
      set ways [list [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]]
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set along [expr {$share * $length}]
      foreach {first second} [list x y y x] {
        set span [expr {abs([set ${first}1] - [set ${first}0])}]
        set point [dict create]
        if {$along <= $span} {
          dict set point $first [expr {[set ${first}0] + ([set ${first}1] < [set ${first}0] ? -$along : $along)}]
          dict set point $second [set ${second}0]
        } else {
          dict set point $first [set ${first}1]
          set rest [expr {$along - $span}]
          dict set point $second [expr {[set ${second}0] + ([set ${second}1] < [set ${second}0] ? -$rest : $rest)}]
        }
        lappend ways [list [dict get $point x] [dict get $point y]]
      }
      foreach way $ways {
        lassign $way x y
        if {[on_row $x $y]} {
          return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
    }
  }
  return [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

proc repair_clock_slew {last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over {}
  set checked 0
  foreach net [$block getNets] {
    if {![clock_network_net $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr checked
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $::env(ECO_CLOCK_SLEW)} {
          lappend over [list $iterm $driver $slew]
        }
      }
    }
  }
  if {!$checked} {
    error "ECO clock slew: no clock pin found"
  }
  if {![llength $over]} {
    puts "ECO clock slew: none of $checked clock pins is above $::env(ECO_CLOCK_SLEW) ns at the slow corner"
    return 0
  }
  if {$last} {
    error "ECO clock slew: [llength $over] clock pins still above $::env(ECO_CLOCK_SLEW) ns after three rounds of repeaters"
  }

  source flow/fastroute.tcl
  global_route -start_incremental
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(ECO_FILL_CELLS)} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set touched {}
  set index 0
  foreach item $over {
    lassign $item iterm driver slew
    set net [$iterm getNet]
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    lassign [repeater_point $driver_x $driver_y $load_x $load_y] x y
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_REPEATER) -load_pins [list $pin] -location [list $x $y] \
      -buffer_name clkbuf_slew_${::round}_$index -net_name clknet_slew_${::round}_$index
    set new_net [$iterm getNet]
    set repeater [[driver_of $new_net] getInst]
    $new_net setSigType CLOCK
    # The repairs below keep the repeater as it stands.
    set_dont_touch [get_cells [$repeater getName]]
    lappend touched $net $new_net
    puts [format "ECO clock slew: %s at %.3f ns, repeater %s at (%.1f, %.1f) um" $name $slew [$repeater getName] $x $y]
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 20 -verbose 0
  filler_placement $::env(ECO_FILL_CELLS)
  puts "ECO clock slew: $index repeaters for [llength $over] of $checked clock pins above $::env(ECO_CLOCK_SLEW) ns"
  return $index
}

# A round extracts the slow corner again, so a branch that a repeater left above the figure gets another.
for {set round 0} {[repair_clock_slew [expr {$round == 3}]]} {incr round} {
  eco_extract $::env(RCX_RULES_SLOW)
}

# REPAIR
# Hold and limits on the extracted wires in every scene above, then incremental routing of the change.
eco_repair_hold $::env(RCX_RULES_FAST)
eco_repair_limits $::env(RCX_RULES_SLOW)

# AFTER
report_scenes "ECO after"

# CHANGES
set after [cell_masters]
set added 0
set resized 0
set removed 0
set changes [open $::env(ECO_CHANGES) w]
dict for {name master} $after {
  if {![dict exists $before $name]} {
    puts $changes "added $name $master"
    incr added
  } elseif {[dict get $before $name] ne $master} {
    puts $changes "resized $name [dict get $before $name] $master"
    incr resized
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    puts $changes "removed $name $master"
    incr removed
  }
}
close $changes
if {$added + $resized + $removed == 0} {
  puts "ECO: nothing to change, the routed design meets every margin"
} else {
  puts "ECO: $added cells added, $resized resized, $removed removed (listed in $::env(ECO_CHANGES))"
}

write_db $::env(ECO_ODB)
