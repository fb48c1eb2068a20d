# DESIGN
# No Liberty is read. The grid analysis adds the timer's own power of every cell that has a Liberty view to
# the power set for it here, so with Liberty loaded each cell would draw twice.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set scene [sta::cmd_scene]

set scale $::env(POWER_SCALE)
set limit_pct $::env(LIMIT_PCT)
set supply $::env(SUPPLY_VOLTS)

# INSTANCE POWER
# Every cell and macro draws the scaled power that it drew in the window. The powers come from the power
# report's session, since the wire estimate there sets layer resistances that would also replace the grid's.
set block [ord::get_db_block]
set instances 0
set power_sum 0.0
set file [open $::env(INSTANCE_FILE)]
while {[gets $file line] >= 0} {
  set gap [string first " " $line]
  set total [string range $line 0 [expr {$gap - 1}]]
  set name [string range $line [expr {$gap + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL instance power: $name is not an instance of the layout"
    exit 1
  }
  set power [expr {$scale * $total}]
  # set_pdnsim_inst_power loses the escapes of bus brackets in instance names, so the database's instance is
  # handed over directly.
  psm::set_inst_power $inst $scene $power
  set power_sum [expr {$power_sum + $power}]
  incr instances
}
close $file
if {$instances == 0} {
  puts "FAIL instance power: $::env(INSTANCE_FILE) lists no instance"
  exit 1
}
puts [format "Power for the grid: %.3f mW in %d instances (%.2f times the window's)" \
  [expr {$power_sum * 1e3}] $instances $scale]

# TAPS
# Each rail is fed at its own block pins, which must be five TopMetal2 taps: three on the top edge and two on
# the left edge.
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
set failed 0
set report [open $::env(REPORT_FILE) w]
puts $report "window $::env(WINDOW)"
puts $report "scale $scale"
puts $report [format "grid_power_mw %.4f" [expr {$power_sum * 1e3}]]

foreach {net_name volts} [list VDD $supply VSS 0.0] {
  set top 0
  set left 0
  set sources [file join $::env(OUTPUT_DIR) $net_name.vsrc]
  set vsrc [open $sources w]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {[$box yMax] == [$die yMax]} {
          incr top
        } elseif {[$box xMin] == [$die xMin]} {
          incr left
        } else {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
        set size [expr {min([$box getDX], [$box getDY]) / double($um)}]
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
      }
    }
  }
  close $vsrc
  puts "$net_name taps: $top on the top edge, $left on the left edge"
  if {$top != 3 || $left != 2} {
    puts "FAIL $net_name taps: $top on the top edge and $left on the left edge, where three and two feed the grid"
    set failed 1
    continue
  }

  # DROP
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltages [file join $::env(OUTPUT_DIR) $net_name.voltage]
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  # The worst voltage over every cell's supply pin
  set worst_volts $volts
  set pins 0
  set file [open $voltages]
  while {[gets $file line] >= 0} {
    set value [lindex [split $line ","] end]
    if {![string is double -strict [string trim $value]]} {
      continue
    }
    incr pins
    if {abs($value - $volts) > abs($worst_volts - $volts)} {
      set worst_volts $value
    }
  }
  close $file
  if {$pins == 0} {
    puts "FAIL $net_name: the analysis wrote no pin voltages"
    set failed 1
    continue
  }
  set drop_pct [expr {100.0 * abs($worst_volts - $volts) / $supply}]
  puts [format "%s: worst drop %.2f mV, %.3f%% of %.2f V, over %d pins (limit %.2f%%)" \
    $net_name [expr {1e3 * abs($worst_volts - $volts)}] $drop_pct $supply $pins $limit_pct]
  puts $report [format "drop_%s_pct %.4f" $net_name $drop_pct]
  if {$drop_pct > $limit_pct} {
    puts [format "FAIL %s: worst drop %.3f%% is over the limit of %.2f%%" $net_name $drop_pct $limit_pct]
    set failed 1
  }
}
close $report
exit $failed
