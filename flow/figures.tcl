set site_width 0.48
set row_height 3.78

# Rows stop this far short of every macro (tapcell.tcl).
set macro_halo_x 9.6
set macro_halo_y 7.56

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# SHORT LEG
# The motion macro and the even and odd line buffers stand on the bottom edge facing up, after a strip of
# about 100 um at the left edge for the output stage. The offset line buffer hangs under the top bar near the
# inner corner, facing down, with 150 um left at the corner for the sequencer and the clock root.
set line_master RM_IHPSG13_2P_256x32_c2_bm_bist
set motion_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set output_strip 100.32
set corner_gap 150.24
set strip_gap 19.2

# Left edges of the motion macro and of each window line buffer on the bottom edge, then the row's right end.
proc bottom_row {left motion_width line_width gap buffer_count} {
  set x [snap $left 0.48]
  set edges [list $x]
  set x [snap [expr {$x + $motion_width + $gap}] 0.48]
  for {set buffer 0} {$buffer < $buffer_count} {incr buffer} {
    lappend edges $x
    set end [expr {$x + $line_width}]
    set x [snap [expr {$x + $line_width + $gap}] 0.48]
  }
  lappend edges $end
}
