# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# L OUTLINE
# A 3:2 rectangle W x H less a notch of W/2 x 2H/5 at the lower right has an area of 1.2 H^2. Release 1.1's netlist
# filled 54% of it at the floorplan with H = 2513.70 um, a multiple of 18.9 um (five rows of 3.78 um), so that the
# notch edge at 2H/5 falls on a row boundary, and W a multiple of 0.96 um (two sites). Later revisions keep that
# outline, so the chip's floorplan, pins and pin order stay as they are, and the utilization is reported.
set height 2513.70
set width [expr {round(1.5 * $height / 0.96) * 0.96}]
set notch_x [expr {$width / 2}]
set notch_y [expr {0.4 * $height}]

# Core margins of 20 sites and 2 rows leave room for the pins.
set margin_x 9.6
set margin_y 7.56

set ::env(DIE_AREA) [list 0 0 $notch_x 0 $notch_x $notch_y $width $notch_y $width $height 0 $height]
set ::env(CORE_AREA) [list \
  $margin_x $margin_y \
  [expr {$notch_x - $margin_x}] $margin_y \
  [expr {$notch_x - $margin_x}] [expr {$notch_y + $margin_y}] \
  [expr {$width - $margin_x}] [expr {$notch_y + $margin_y}] \
  [expr {$width - $margin_x}] [expr {$height - $margin_y}] \
  $margin_x [expr {$height - $margin_y}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, L %.2f x %.2f um less %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $notch_x $notch_y \
  [expr {100.0 * ($cell_area + $macro_area) / (0.8 * $width * $height)}]]
