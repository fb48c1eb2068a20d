source flow/polygon.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# MACROS
# Each macro is fixed, on the 5 nm grid, inside the L and clear of the others.
set die [$block getDieArea]
set notch [list 0 0 0 0]
foreach point [polygon_points [$block getDieAreaPolygon]] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list $x [$die yMin] [$die xMax] $y]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name is outside the die"
  }
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  if {[$box xMax] > $notch_x0 && [$box yMin] < $notch_y1} {
    lappend faults "macro $name lies in the notch"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on a net, and each supply grid is connected to its pins. The cells are not on their rows
# yet, so the grid is checked as a floorplan.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

# CONSTRAINTS
tee -variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $report "\n"] {
  if {[string match -nocase "*warning*" $line]} {
    lappend faults "constraints: $line"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "Placement check: $fault"
  }
  error "placement check: [llength $faults] faults"
}
puts "Placement check: macros, supplies and constraints clean"
