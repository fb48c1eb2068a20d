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

# Core margins of 20 sites and 2 rows leave room for the pins.
set margin_x 9.6
set margin_y 7.56

# L OUTLINE
# A 3:2 rectangle W x H less a notch of W/2 x 2H/5 at the lower right has an area of 1.2 H^2. H is a multiple of
# 18.9 um (five rows of 3.78 um), so that the notch edge at 2H/5 falls on a row boundary, and W a multiple of
# 0.96 um (two sites), so that the notch edge at W/2 falls on a site boundary. The settings give either H itself
# or the utilization of the L from which H is rounded up.
source flow/figures.tcl
if {[info exists ::env(OUTLINE_HEIGHT)] && $::env(OUTLINE_HEIGHT) ne ""} {
  set height $::env(OUTLINE_HEIGHT)
  set height_rule "the settings' height"
} else {
  set target [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
  set steps [expr {int(ceil(sqrt(($cell_area + $macro_area) / $target / 1.2) / 18.9))}]
  set height [expr {$steps * 189 / 10.0}]
  set height_rule "$::env(OUTLINE_UTILIZATION)% of the L, rounded up to five rows"
}
set width [expr {round(1.5 * $height / 0.96) * 0.96}]

# SHORT LEG FIT
# The bottom row of the short leg (output strip, motion macro, window line buffers and their gaps) must end inside
# the short leg's core, W/2 less the margin, with its halo inside the outline. Where it does not, H takes the next
# step that fits, provided the utilization stays within 53% to 55%.
set window_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $line_master && ![string match *offset* [$inst getName]]} {
    incr window_count
  }
}
lassign [master_size $motion_master] motion_width
lassign [master_size $line_master] line_width
set row_end [lindex [bottom_row [expr {$margin_x + $output_strip}] $motion_width $line_width $strip_gap $window_count] end]
proc leg_short {row_end width margin halo} {
  expr {max($row_end - ($width / 2 - $margin), $row_end + $halo - $width / 2)}
}
set first_height $height
while {[leg_short $row_end $width $margin_x $macro_halo_x] > 1e-6} {
  set short [leg_short $row_end $width $margin_x $macro_halo_x]
  set core_end [expr {$width / 2 - $margin_x}]
  if {![info exists steps]} {
    error [format "outline: the short leg's bottom row ends at %.2f um, %.2f um too far for a core that ends at %.2f um\
      in the settings' outline of %.2f x %.2f um; rearrange the short leg" $row_end $short $core_end $width $height]
  }
  incr steps
  set height [expr {$steps * 189 / 10.0}]
  set width [expr {round(1.5 * $height / 0.96) * 0.96}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / (0.8 * $width * $height)}]
  puts [format "Outline: the short leg's bottom row ends at %.2f um, %.2f um too far for a core that ends at %.2f um,\
    so H takes the next step to %.2f um (utilization %.2f%%)" $row_end $short $core_end $height $utilization]
  if {$utilization < 53.0 || $utilization > 55.0} {
    error [format "outline: the short leg's bottom row needs %.2f x %.2f um, which leaves the utilization at %.2f%%,\
      outside 53%% to 55%%; rearrange the short leg" $width $height $utilization]
  }
}
if {$height != $first_height} {
  set height_rule "$height_rule, then stepped up to fit the short leg's bottom row"
}
puts [format "Outline: H %.2f um from %s; the short leg's bottom row ends at %.2f um, %.2f um inside its core" \
  $height $height_rule $row_end [expr {$width / 2 - $margin_x - $row_end}]]
set notch_x [expr {$width / 2}]
set notch_y [expr {0.4 * $height}]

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
