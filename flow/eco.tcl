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
