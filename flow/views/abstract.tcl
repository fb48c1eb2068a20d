source flow/polygon.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# RECTANGLE SETS
# Rectangles are {x0 y0 x1 y1} in database units.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Each hole cuts every rectangle it overlaps into up to four pieces: below, above, left and right of it.
proc subtract {rects holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
      if {![overlaps $rect $hole]} {
        lappend pieces $rect
        continue
      }
      lassign $rect x0 y0 x1 y1
      if {$y0 < $hy0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
      if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
      set low [expr {max($y0, $hy0)}]
      set high [expr {min($y1, $hy1)}]
      if {$x0 < $hx0} { lappend pieces [list $x0 $low $hx0 $high] }
      if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    }
    set rects $pieces
  }
  return $rects
}

# OUTLINE
# The die polygon cut into horizontal slabs, each slab into the spans between the polygon's upright edges.
set outline [polygon_points [$block getDieAreaPolygon]]
set edges {}
set count [llength $outline]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $outline $index] x0 y0
  lassign [lindex $outline [expr {($index + 1) % $count}]] x1 y1
  lappend edges [list $x0 $y0 $x1 $y1]
}
set levels [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set die_rects {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend die_rects [list $left $low $right $high]
  }
}

# PIN CHANNELS
# A pin's channel runs from the pin straight out to the nearest outline edge and is wider than the pin by the layer's
# spacing on each side, so a wire of the pin's width on the pin's line keeps that spacing from every obstruction. A
# wider channel would not hold, since one pixel input has another net's Metal3 0.215 um beside it. The supply taps on
# TopMetal2 get the same channel.
proc nearest_edge {box} {
  lassign $box x0 y0 x1 y1
  set best {}
  foreach edge $::edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1) && $ey0 >= $y1} {
      set side top
      set gap [expr {$ey0 - $y1}]
    } elseif {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1) && $ey0 <= $y0} {
      set side bottom
      set gap [expr {$y0 - $ey0}]
    } elseif {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1) && $ex0 >= $x1} {
      set side right
      set gap [expr {$ex0 - $x1}]
    } elseif {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1) && $ex0 <= $x0} {
      set side left
      set gap [expr {$x0 - $ex0}]
    } else {
      continue
    }
    if {![llength $best] || $gap < [lindex $best 1]} {
      set best [list $side $gap [expr {$ey0 == $ey1 ? $ey0 : $ex0}]]
    }
  }
  return $best
}

set channels [dict create]
set pin_lines {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] eq "SIGNAL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set edge [nearest_edge $rect]
      if {![llength $edge]} {
        puts "Error: pin [$bterm getName] lies beside no edge of the outline"
        exit 1
      }
      lassign $edge side gap line
      set clearance [$layer getSpacing]
      lassign $rect x0 y0 x1 y1
      switch $side {
        left { set channel [list $line [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]] }
        right { set channel [list $x0 [expr {$y0 - $clearance}] $line [expr {$y1 + $clearance}]] }
        bottom { set channel [list [expr {$x0 - $clearance}] $line [expr {$x1 + $clearance}] $y1] }
        top { set channel [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $line] }
      }
      dict lappend channels [$layer getName] $channel
      lappend pin_lines [join [list [$bterm getName] [string tolower [$bterm getIoType]] [$layer getName] $side [um $gap] \
        {*}[lmap value $rect { um $value }] {*}[lmap value $channel { um $value }]] ,]
    }
  }
}

# OBSTRUCTIONS
# Every layer of the block, Metal1 to TopMetal2, is closed over the whole outline but for the pin channels. The block
# owns TopMetal1 and TopMetal2 over its outline, and the chip meets its grid only at the supply taps.
set obstructions [dict create]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  dict set obstructions $name [subtract $die_rects [expr {[dict exists $channels $name] ? [dict get $channels $name] : {}}]]
}

# ABSTRACT
# The stock abstract gives the pins with their antenna figures. Its obstructions close the bounding box, so they are
# replaced by the ones above and by the outline on the OVERLAP layer.
write_abstract_lef $::env(STOCK_LEF_FILE)
set stock [open $::env(STOCK_LEF_FILE)]
set lines [split [read $stock] "\n"]
close $stock
set cut [lsearch -exact $lines "  OBS"]
if {$cut < 0 || [llength [lsearch -all -regexp $lines {^  PIN }]] != [llength [$block getBTerms]]} {
  puts "Error: the stock abstract has no obstruction section or not one pin for each port"
  exit 1
}

set lef [open $::env(LEF_FILE) w]
foreach line [lrange $lines 0 [expr {$cut - 1}]] {
  if {[string match "#*" $line]} continue
  puts $lef $line
}
puts $lef "  OBS"
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [join [lmap point $outline { lassign $point x y; format {%s %s} [um $x] [um $y] }]] ;"
set total 0
dict for {name rects} $obstructions {
  puts $lef "    LAYER $name ;"
  foreach rect $rects {
    puts $lef "      RECT [join [lmap value $rect { um $value }]] ;"
  }
  incr total [llength $rects]
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

set table [open $::env(PIN_FILE) w]
puts $table "pin,direction,layer,edge_side,gap_um,x0,y0,x1,y1,channel_x0,channel_y0,channel_x1,channel_y1"
puts $table [join $pin_lines "\n"]
close $table

puts "Abstract: [llength [$block getBTerms]] ports, outline of [llength $outline] corners, $total obstruction rectangles"
dict for {name rects} $obstructions {
  puts "  $name: [llength $rects] rectangles, [expr {[dict exists $channels $name] ? [llength [dict get $channels $name]] : 0}] pin channels"
}
