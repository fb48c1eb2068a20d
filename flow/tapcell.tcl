source flow/geometry.tcl

# Rows stop 20 sites and 2 rows short of each macro, so the 4-row gap between rows 1 and 2 of the offset strips
# holds no cells.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 10

# The gaps between strip columns are routing channels: no cells over the height of the strip rows.
set strips_bottom [expr {round([lindex $row_y 0] * $dbu)}]
set strips_top [expr {round(([lindex $row_y end] + $bank_height) * $dbu)}]
for {set column 1} {$column < $bank_columns} {incr column} {
  set x0 [expr {round(([lindex $column_x [expr {$column - 1}]] + $bank_width) * $dbu)}]
  set x1 [expr {round([lindex $column_x $column] * $dbu)}]
  odb::dbBlockage_create $block $x0 $strips_bottom $x1 $strips_top
}
