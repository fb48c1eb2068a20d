# OUTLINE
source flow/polygon.tcl
# The die is the L of the floorplan step. Its inner corner is the one vertex inside the bounding box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
foreach point [polygon_points [$block getDieAreaPolygon]] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [expr {double($x) / $dbu}]
    set notch_y [expr {double($y) / $dbu}]
  }
}
set core [$block getCoreArea]
set margin_x [expr {double([$core xMin]) / $dbu}]
set margin_y [expr {double([$core yMin]) / $dbu}]
set site_width 0.48
set row_height 3.78

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# MACROS
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set line_master RM_IHPSG13_2P_256x32_c2_bm_bist
set motion_master RM_IHPSG13_1P_1024x16_c2_bm_bist
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $line_master] line_width line_height
lassign [master_size $motion_master] motion_width motion_height

# TOP BAR
# Four columns of strips, right-aligned. Nets between the bottom and the middle channel cross rows 1 and 2 only
# in the gaps between columns and in the logic column at the left end, so the gaps are 120 sites wide and kept
# free of cells (about 430 such nets overflowed three gaps of 40 sites).
set strip_gap 19.2
set column_gap 57.6
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set right [expr {$width - $margin_x - (3 - $column) * ($bank_width + $column_gap)}]
  lappend column_x [snap [expr {$right - $bank_width}] $site_width]
}
set logic_column [expr {[lindex $column_x 0] - $strip_gap - $margin_x}]

# Row 1 faces down into the bottom channel, rows 2 and 3 face each other across the middle channel.
# The channels share what the three strips, the 4-row gap between rows 1 and 2 and the 8-row top margin leave,
# one third below for four tiles and two thirds in the middle for eight.
set pair_gap [expr {4 * $row_height}]
set top_margin [expr {8 * $row_height}]
set channels [expr {$height - $notch_y - 3 * $bank_height - $pair_gap - $top_margin}]
set bottom_channel [snap [expr {$channels / 3}] $row_height]
set middle_channel [expr {$channels - $bottom_channel}]
set row_y [list \
  [expr {$notch_y + $bottom_channel}] \
  [expr {$notch_y + $bottom_channel + $bank_height + $pair_gap}] \
  [expr {$notch_y + $bottom_channel + 2 * $bank_height + $pair_gap + $middle_channel}]]
set row_orientation {R0 MX R0}

# SHORT LEG
# The motion macro and the even and odd line buffers stand on the bottom edge facing up, after a strip of
# about 100 um at the left edge for the output stage. The offset line buffer hangs under the top bar near the
# inner corner, facing down, with 150 um left at the corner for the sequencer and the clock root.
set output_strip 100.32
set corner_gap 150.24
set bottom_x [expr {$margin_x + $output_strip}]
set offset_x [snap [expr {$notch_x - $margin_x - $corner_gap - $line_width}] $site_width]
set offset_y [expr {$notch_y - $line_height}]
