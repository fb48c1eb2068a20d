source flow/geometry.tcl

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# OFFSET BANKS
# Bank b goes to row b / 4 and column b % 4 of the top bar.
set banks [instances_of $bank_master]
if {[llength $banks] != 12} {
  error "expected 12 instances of $bank_master, found [llength $banks]"
}
set index 0
foreach bank $banks {
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  place_fixed $bank [lindex $column_x $column] [lindex $row_y $row] [lindex $row_orientation $row]
  incr index
}

# LINE BUFFERS
set line_buffers [instances_of $line_master]
set offset_buffer [lsearch -inline -glob $line_buffers *offset*]
set window_buffers [lsearch -all -inline -not -glob $line_buffers *offset*]
if {[llength $line_buffers] != 3 || $offset_buffer eq ""} {
  error "expected three instances of $line_master, one of them for offsets, found $line_buffers"
}
place_fixed $offset_buffer $offset_x $offset_y R0

# MOTION AND WINDOW MACROS
set motion [instances_of $motion_master]
if {[llength $motion] != 1} {
  error "expected one instance of $motion_master, found $motion"
}
set x [snap $bottom_x $site_width]
place_fixed $motion $x $margin_y MX
set x [snap [expr {$x + $motion_width + $strip_gap}] $site_width]
foreach buffer $window_buffers {
  place_fixed $buffer $x $margin_y MX
  set x [snap [expr {$x + $line_width + $strip_gap}] $site_width]
}

source flow/macro_regions.tcl
