source flow/geometry.tcl

# TAPS
# Each rail gets exactly five TopMetal2 pins, where the chip grid feeds it: two on the left edge, on straps that
# reach it, and three on the top edge. TopMetal2 straps run across, so a top pin is a 5 um stub on the top edge
# over a TopMetal1 strap of its rail, joined to it by four TopVia2 cuts. The stub keeps 2.5 um from the
# topmost strap, which stays inside the core.
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set top_via [$tech findVia TopVia2EWNS]
set um [expr {double($dbu)}]

proc straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc nearest {boxes axis target} {
  set best ""
  foreach box $boxes {
    if {$axis eq "x"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$best eq "" || abs($centre - $target) < $best_distance} {
      set best $box
      set best_distance [expr {abs($centre - $target)}]
    }
  }
  return $best
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # LEFT EDGE
  # One strap in the middle of the short leg and one in the middle of the top bar.
  set left_straps {}
  foreach box [straps $net $top_layer] {
    if {[$box xMin] == [$die xMin]} {
      lappend left_straps $box
    }
  }
  foreach target [list [expr {$notch_y / 2}] [expr {($notch_y + $height) / 2}]] {
    set box [nearest $left_straps y [expr {$target * $um}]]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer [$die xMin] [$box yMin] [expr {[$die xMin] + int(10 * $um)}] [$box yMax]
    $bpin setPlacementStatus FIRM
  }

  # TOP EDGE
  # Straps nearest a sixth, a half and five sixths of the width.
  set top_straps {}
  foreach box [straps $net $strap_layer] {
    if {[$box yMax] == [$die yMax]} {
      lappend top_straps $box
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach share {0.1667 0.5 0.8333} {
    set box [nearest $top_straps x [expr {$share * $width * $um}]]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [expr {[$die yMax] - int(5 * $um)}]
    set y1 [$die yMax]
    odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE
    set centre [expr {($x0 + $x1) / 2}]
    foreach dx {-1.0 1.0} {
      foreach dy {1.3 3.3} {
        odb::dbSBox_create $swire $top_via [expr {$centre + int($dx * $um)}] [expr {$y1 - int($dy * $um)}] STRIPE
      }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  puts "Supply taps: $net_name has [llength [$bterm getBPins]] TopMetal2 pins"
}

source flow/floorplan_report.tcl
