# NOTCH
# The floorplan closes the notch with an obstruction on every layer, reaching its edges, and the router keeps a
# layer's spacing from an obstruction. Metal obstructions are therefore set back from the notch's two inner edges
# by that spacing, so pins and wires can end on the outline and never cross it. Cut obstructions stay on the
# outline: the DEF carries the outline alone, and a reader of it closes the notch on every layer from its edges,
# so a via beside a notch pin must keep each cut layer's spacing from the outline itself (Via1 to Via4 take 0.29 um
# from three adjacent cuts, which the outline's obstruction counts as).
source flow/polygon.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
foreach point [polygon_points [$block getDieAreaPolygon]] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set corner_x $x
    set corner_y $y
  }
}

set moved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {![$obstruction isSystemReserved] || [$layer getType] ne "ROUTING"} {
    continue
  }
  set x0 [$box xMin]
  set y1 [$box yMax]
  if {$x0 == $corner_x} {
    set x0 [expr {$x0 + [$layer getSpacing]}]
  }
  if {$y1 == $corner_y} {
    set y1 [expr {$y1 - [$layer getSpacing]}]
  }
  if {$x0 == [$box xMin] && $y1 == [$box yMax]} {
    continue
  }
  set replacement [odb::dbObstruction_create $block $layer $x0 [$box yMin] [$box xMax] $y1]
  $replacement setIsSystemReserved 1
  odb::dbObstruction_destroy $obstruction
  incr moved
}
if {!$moved} {
  error "notch: no metal obstruction of the outline found at the inner corner"
}
puts "Notch: $moved metal obstructions set back from the inner edges by their layer's spacing, cut obstructions on the outline"
