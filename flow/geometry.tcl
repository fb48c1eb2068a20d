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
source flow/figures.tcl

# MACROS
# The offset banks are the macros of the bank wrappers. Their master and count come from the netlist, and the
# settings give the count and the columns of the top bar.
set prefix [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}]
set bank_master ""
set bank_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "${prefix}g_bank*" [$inst getName]]} {
    set bank_master [[$inst getMaster] getName]
    incr bank_count
  }
}
if {$bank_count != $::env(OFFSET_BANKS)} {
  error "expected $::env(OFFSET_BANKS) offset banks named ${prefix}g_bank*, found $bank_count"
}
set bank_columns $::env(BANK_COLUMNS)
set bank_rows [expr {$bank_count / $bank_columns}]
lassign [master_size $bank_master] bank_width bank_height

# TOP BAR
# Columns of strips, right-aligned. Nets between the short leg and the middle channel cross the strip rows only
# in the gaps between columns and in the logic column at the left end, so the gaps are 120 sites wide and kept
# free of cells (about 430 such nets overflowed three gaps of 40 sites in the twelve-bank floorplan).
set column_gap 57.6
set column_x {}
for {set column 0} {$column < $bank_columns} {incr column} {
  set right [expr {$width - $margin_x - ($bank_columns - 1 - $column) * ($bank_width + $column_gap)}]
  lappend column_x [snap [expr {$right - $bank_width}] $site_width]
}
set logic_column [expr {[lindex $column_x 0] - $strip_gap - $margin_x}]

# The ring and test pins, and the region of the ring node and the memory test under them, span the logic column,
# or RING_SPAN_SHARE of the width where the settings give it.
set ring_span $logic_column
if {[info exists ::env(RING_SPAN_SHARE)] && $::env(RING_SPAN_SHARE) ne ""} {
  set ring_span [expr {$::env(RING_SPAN_SHARE) * $width}]
}
set top_margin [expr {8 * $row_height}]

if {$bank_rows == 3} {
  # Row 1 faces down into the bottom channel, rows 2 and 3 face each other across the middle channel.
  # The channels share what the three strips, the 4-row gap between rows 1 and 2 and the 8-row top margin
  # leave, one third below for four tiles and two thirds in the middle for eight.
  set pair_gap [expr {4 * $row_height}]
  set channels [expr {$height - $notch_y - 3 * $bank_height - $pair_gap - $top_margin}]
  set bottom_channel [snap [expr {$channels / 3}] $row_height]
  set middle_channel [expr {$channels - $bottom_channel}]
  set row_y [list \
    [expr {$notch_y + $bottom_channel}] \
    [expr {$notch_y + $bottom_channel + $bank_height + $pair_gap}] \
    [expr {$notch_y + $bottom_channel + 2 * $bank_height + $pair_gap + $middle_channel}]]
  set row_orientation {R0 MX R0}
} elseif {$bank_rows == 2} {
  # Two rows face each other across the middle channel, which takes every tile. The lower row stands on the
  # core's edge over the notch, the upper one under the 8-row top margin.
  set bottom_channel 0.0
  set middle_channel [expr {$height - $notch_y - $margin_y - 2 * $bank_height - $top_margin}]
  set row_y [list \
    [expr {$notch_y + $margin_y}] \
    [expr {$notch_y + $margin_y + $bank_height + $middle_channel}]]
  set row_orientation {MX R0}
} else {
  error "no top bar for $bank_count offset banks in $bank_columns columns"
}

# SHORT LEG
lassign [master_size $line_master] line_width line_height
lassign [master_size $motion_master] motion_width motion_height
set bottom_x [expr {$margin_x + $output_strip}]
set offset_x [snap [expr {$notch_x - $margin_x - $corner_gap - $line_width}] $site_width]
set offset_y [expr {$notch_y - $line_height}]
