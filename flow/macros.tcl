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
# Bank b goes to row b / columns and column b % columns of the top bar.
set banks [instances_of $bank_master]
if {[llength $banks] != $::env(OFFSET_BANKS)} {
  error "expected $::env(OFFSET_BANKS) instances of $bank_master, found [llength $banks]"
}
set index 0
foreach bank $banks {
  set row [expr {$index / $bank_columns}]
  set column [expr {$index % $bank_columns}]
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
set edges [bottom_row $bottom_x $motion_width $line_width $strip_gap [llength $window_buffers]]
place_fixed $motion [lindex $edges 0] $margin_y MX
foreach buffer $window_buffers x [lrange $edges 1 end-1] {
  place_fixed $buffer $x $margin_y MX
}

# FIT
# Every macro lies inside the core, and its halo inside the outline and clear of the other macros. A short leg
# too narrow for its bottom row fails here, before any cell is placed.
proc past_l {x0 y0 x1 y1 left bottom right top corner_x corner_y} {
  set eps 1e-6
  set over [expr {max($left - $x0, $bottom - $y0, $x1 - $right, $y1 - $top)}]
  if {$x1 > $corner_x + $eps && $y0 < $corner_y - $eps} {
    set over [expr {max($over, min($x1 - $corner_x, $corner_y - $y0))}]
  }
  expr {$over > $eps ? $over : 0}
}
set halo_dx [expr {round($macro_halo_x * $dbu)}]
set halo_dy [expr {round($macro_halo_y * $dbu)}]
set placed_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set misfits {}
foreach inst $placed_macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set faults {}
  set over [past_l $x0 $y0 $x1 $y1 $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$notch_y + $margin_y}]]
  if {$over} {
    lappend faults [format "outside the core by %.2f um" $over]
  }
  set over [past_l [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}] \
    0 0 $width $height $notch_x $notch_y]
  if {$over} {
    lappend faults [format "halo %.2f um past the outline" $over]
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] + $halo_dx && [$box xMin] - $halo_dx < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] + $halo_dy && [$box yMin] - $halo_dy < [$other_box yMax]} {
      lappend faults "halo over [$other getName]"
    }
  }
  if {[llength $faults]} {
    lappend misfits "[$inst getName] [join $faults {, }]"
  } elseif {$x0 < $notch_x && $y0 < $notch_y} {
    puts [format "Macro fit: %s at x %.2f to %.2f um, %.2f um inside the short leg's core" [$inst getName] $x0 $x1 \
      [expr {$notch_x - $margin_x - $x1}]]
  }
}
if {[llength $misfits]} {
  foreach misfit $misfits {
    puts "Macro fit: $misfit"
  }
  error "macro fit: [llength $misfits] macros do not fit the core with their halos"
}
puts "Macro fit: [llength $placed_macros] macros inside the core, halos of $macro_halo_x x $macro_halo_y um inside the outline and clear"

source flow/macro_regions.tcl
