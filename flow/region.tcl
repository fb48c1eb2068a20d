source flow/geometry.tcl

source flow/clock_sinks.tcl

# RING AND TEST GROUP
# The ring node's domain (every register behind the ring clock mux) and the memory test sequencer.
foreach inst [$block getInsts] {
  if {[string match ${prefix}u_clock_mux_ring* [$inst getName]]} {
    set ring_clock [[$inst findITerm X] getNet]
  }
}
set members {}
foreach inst [clock_sinks $ring_clock] {
  dict set members [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string match ${prefix}u_mbist.* [$inst getName]]} {
    dict set members [$inst getName] 1
  }
}
set register_count [dict size $members]

# Logic joins the group when every cell it drives is already in it, so shared logic stays with the core.
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members [$inst getName]] || [$master isBlock] || [is_register $inst]} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        if {![dict exists $members [[$load getInst] getName]]} {
          incr outside
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        incr outside
      }
    }
    if {$loads > 0 && $outside == 0} {
      dict set members [$inst getName] 1
      set grown 1
    }
  }
}

# REGION
# A fence at the left end of the top bar under the ring and test pins, as wide as their span, from the top row
# down, deep enough for the group to fill half of it.
set member_area 0.0
foreach name [dict keys $members] {
  set master [[$block findInst $name] getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set region_width [snap $ring_span $site_width]
set region_height [expr {ceil($member_area / (0.5 * $region_width) / $row_height) * $row_height}]
set x0 $margin_x
set y1 [expr {$height - $margin_y}]
set y0 [expr {$y1 - $region_height}]

set region [odb::dbRegion_create $block ring_and_test]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round(($x0 + $region_width) * $dbu)}] [expr {round($y1 * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region ring_and_test]
foreach name [dict keys $members] {
  $group addInst [$block findInst $name]
}
puts [format "Region ring_and_test: %d registers and %d other cells, %.0f um2, in %.1f x %.1f um at (%.1f, %.1f)" \
  $register_count [expr {[dict size $members] - $register_count}] $member_area $region_width $region_height $x0 $y0]
