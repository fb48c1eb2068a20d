source flow/geometry.tcl

# Pins are 1 um deep. Along x they stand on Metal2 tracks (0.48 um), along y on Metal3 tracks (0.42 um).
proc pin_at {name layer x y} {
  if {$layer eq "Metal2"} {
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 1.0}
  } else {
    set y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2}
  }
}

proc spread_pins {names layer x0 y0 x1 y1} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {($index + 0.5) / $count}]
    pin_at $name $layer [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# CLOCK AND RESET
# Both enter at the inner corner of the L, where the clock root and the sequencer sit.
pin_at clk Metal2 [expr {$notch_x + 4.8}] [expr {$notch_y + 0.5}]
pin_at rst_n Metal3 [expr {$notch_x - 0.5}] [expr {$notch_y - 4.2}]

# PIXEL INPUT
# Pixel data on the notch's upright edge beside the lanes, lowest bit at the bottom. The handshake on the
# notch's top edge next to the corner.
set edge_x [expr {$notch_x - 0.5}]
spread_pins [bus s_axis_tdata 192] Metal3 $edge_x $margin_y $edge_x [expr {$notch_y - 20}]
set edge_y [expr {$notch_y + 0.5}]
spread_pins {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready} Metal2 \
  [expr {$notch_x + 10}] $edge_y [expr {$notch_x + 50}] $edge_y

# PIXEL OUTPUT
# On the left edge of the short leg, beside the output stage.
spread_pins [concat [bus m_axis_tdata 64] {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tready}] Metal3 \
  0.5 [expr {$margin_y + 20}] 0.5 [expr {$notch_y - 20}]

# RING AND TEST
# On the top edge over the logic column, which holds the ring node, the memory test and the scan ends.
set ring_pins [concat {ring_clk ring_rst_n} [bus ring_in_data 8] ring_in_valid [bus ring_out_data 8] ring_out_valid]
set test_pins [concat {test_mode test_scan_en} [bus test_scan_in 8] [bus test_scan_out 8] {test_bist_en test_bist_done test_bist_fail}]
set split_x [expr {$margin_x + 0.5 * $ring_span}]
set edge_y [expr {$height - 0.5}]
spread_pins $ring_pins Metal2 [expr {$margin_x + 20}] $edge_y [expr {$split_x - 10}] $edge_y
spread_pins $test_pins Metal2 [expr {$split_x + 10}] $edge_y [expr {$margin_x + $ring_span - 20}] $edge_y
