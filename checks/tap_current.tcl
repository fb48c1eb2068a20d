proc fail {message} {
  puts "FAIL tap current: $message"
  exit 1
}

# INPUTS
foreach name {LEF_FILES DEF_FILE INSTANCE_FILE POWER_SCALE SUPPLY_VOLTS MAX_UNMATCHED_PCT OUTPUT_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF_FILE) $::env(INSTANCE_FILE)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
file mkdir $::env(OUTPUT_DIR)

# DESIGN
# No Liberty is read, because the grid analysis would add the timer's own power of each cell to the power
# set here.
foreach lef $::env(LEF_FILES) {
  if {[catch {read_lef $lef} message]} {
    fail "$lef: $message"
  }
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
  fail "$::env(DEF_FILE): $message"
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set scale $::env(POWER_SCALE)
set supply $::env(SUPPLY_VOLTS)

# INSTANCE POWER
# Every cell draws the scaled power of the full-load window. Listed cells that the layout lacks, and logic
# cells of the layout that the list lacks, are counted, since the list may come from another build.
set listed 0
set listed_sum 0.0
set unmatched 0
set unmatched_sum 0.0
set power_sum 0.0
set file [open $::env(INSTANCE_FILE)]
while {[gets $file line] >= 0} {
  set gap [string first " " $line]
  set total [string range $line 0 [expr {$gap - 1}]]
  set name [string range $line [expr {$gap + 1}] end]
  if {$gap < 1 || ![string is double -strict $total] || $name eq ""} {
    fail "$::env(INSTANCE_FILE) has a line that is not a power and an instance: $line"
  }
  incr listed
  set listed_sum [expr {$listed_sum + $total}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr unmatched
    set unmatched_sum [expr {$unmatched_sum + $total}]
    continue
  }
  set powered($name) 1
  set power [expr {$scale * $total}]
  psm::set_inst_power $inst $scene $power
  set power_sum [expr {$power_sum + $power}]
}
close $file
if {$listed == 0 || $listed_sum <= 0.0} {
  fail "$::env(INSTANCE_FILE) lists no instance power"
}
set logic_cells 0
set unpowered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} {
    continue
  }
  incr logic_cells
  if {![info exists powered([$inst getName])]} {
    incr unpowered
  }
}
set unmatched_pct [expr {100.0 * $unmatched_sum / $listed_sum}]
set unpowered_pct [expr {100.0 * $unpowered / max($logic_cells, 1)}]

set report [open $::env(REPORT_FILE) w]
puts $report [format "tap power %.3f mW at %.2f times the listed power, %d listed instances not in the layout (%.3f mW, %.1f%%), %d of %d layout cells without power (%.1f%%)" \
  [expr {$power_sum * 1e3}] $scale $unmatched [expr {$unmatched_sum * 1e3}] $unmatched_pct $unpowered $logic_cells $unpowered_pct]
if {$unmatched_pct > $::env(MAX_UNMATCHED_PCT) || $unpowered_pct > $::env(MAX_UNMATCHED_PCT)} {
  fail [format "the instance power does not fit the layout: %.1f%% of the listed power is on missing instances and %.1f%% of the cells have no power, where %s%% is allowed" \
    $unmatched_pct $unpowered_pct $::env(MAX_UNMATCHED_PCT)]
}

# TAPS
# Each rail must have three TopMetal2 taps on the top edge and two on the left edge, all at the supply.
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "the layout has no net $net_name"
  }
  set taps($net_name) {}
  set top 0
  set left 0
  set sources [file join $::env(OUTPUT_DIR) $net_name.vsrc]
  set vsrc [open $sources w]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {[$box yMax] == [$die yMax]} {
          set edge top
          incr top
        } elseif {[$box xMin] == [$die xMin]} {
          set edge left
          incr left
        } else {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
        set size [expr {min([$box getDX], [$box getDY]) / double($um)}]
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        # Width along the edge, depth into the block
        if {$edge eq "top"} {
          set width [expr {[$box getDX] / double($um)}]
          set depth [expr {[$box getDY] / double($um)}]
        } else {
          set width [expr {[$box getDY] / double($um)}]
          set depth [expr {[$box getDX] / double($um)}]
        }
        lappend taps($net_name) [list $edge $x $y $width $depth]
      }
    }
  }
  close $vsrc
  if {$top != 3 || $left != 2} {
    fail "$net_name has $top taps on the top edge and $left on the left edge, where three and two feed the grid"
  }

  # CURRENT AT EACH TAP
  # The current that leaves a tap is the sum over the grid's resistors that end at the tap's node.
  set currents [file join $::env(OUTPUT_DIR) $net_name.em.csv]
  file delete $currents
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {[catch {analyze_power_grid -net $net_name -vsrc $sources -enable_em -em_outfile $currents} message]} {
    fail "the grid analysis of $net_name stopped: $message"
  }
  if {![file isfile $currents]} {
    fail "the grid analysis of $net_name wrote no currents"
  }
  set tap_current {}
  foreach tap $taps($net_name) {
    lappend tap_current 0.0
  }
  set resistors 0
  set file [open $currents]
  gets $file header
  if {![string match "*Layer*Current*" $header]} {
    fail "$currents has no header of node locations and currents"
  }
  while {[gets $file line] >= 0} {
    incr resistors
    if {[string first TopMetal2 $line] < 0} {
      continue
    }
    lassign [split $line ","] layer0 x0 y0 layer1 x1 y1 current
    for {set index 0} {$index < [llength $taps($net_name)]} {incr index} {
      lassign [lindex $taps($net_name) $index] edge x y
      if {($layer0 eq "TopMetal2" && abs($x0 - $x) < 0.001 && abs($y0 - $y) < 0.001)
          || ($layer1 eq "TopMetal2" && abs($x1 - $x) < 0.001 && abs($y1 - $y) < 0.001)} {
        lset tap_current $index [expr {[lindex $tap_current $index] + abs($current)}]
      }
    }
  }
  close $file
  if {$resistors == 0} {
    fail "$currents lists no resistor"
  }

  # The taps together must carry the whole rail current, or a tap's node was missed.
  set rail_ma [expr {1e3 * $power_sum / $supply}]
  set taps_ma [expr {1e3 * [tcl::mathop::+ {*}$tap_current]}]
  set left_ma 0.0
  foreach tap $taps($net_name) current $tap_current {
    lassign $tap edge x y width depth
    if {$current <= 0.0} {
      fail [format "%s tap at (%.2f, %.2f) carries no current in %s" $net_name $x $y $currents]
    }
    if {$edge eq "left"} {
      set left_ma [expr {$left_ma + 1e3 * $current}]
    }
    puts $report [format "tap %s %s centre %.2f %.2f width %g depth %g current %.1f mA" \
      $net_name $edge $x $y $width $depth [expr {1e3 * $current}]]
  }
  puts $report [format "tap %s total %.1f mA rail %.1f mA left %.0f%%" \
    $net_name $taps_ma $rail_ma [expr {100.0 * $left_ma / $taps_ma}]]
  if {abs($taps_ma - $rail_ma) > 0.01 * $rail_ma} {
    fail [format "the %s taps carry %.2f mA of the rail's %.2f mA" $net_name $taps_ma $rail_ma]
  }
}
close $report
