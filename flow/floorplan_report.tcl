source flow/geometry.tcl

# FLOORPLAN FIGURES
# Margins, halos and the channels between the strip rows, the depth of the access and capture regions in the
# middle channel, and the Metal5 tracks that the supply grid leaves across it.
puts [format "Floorplan: outline %.2f x %.2f um less %.2f x %.2f um, core margins %.2f um (x) and %.2f um (y),\
  top margin %.2f um" $width $height [expr {$width - $notch_x}] $notch_y $margin_x $margin_y $top_margin]
puts [format "Floorplan: macro halos %.2f um (x) and %.2f um (y), strip gap %.2f um, column gap %.2f um" \
  $macro_halo_x $macro_halo_y $strip_gap $column_gap]
puts [format "Floorplan: %d offset banks in %d rows x %d columns, %.2f x %.2f um each, columns from x = %.2f um,\
  logic column %.2f um wide" $bank_count $bank_rows $bank_columns $bank_width $bank_height [lindex $column_x 0] \
  $logic_column]

set channel_y0 [expr {[lindex $row_y end-1] + $bank_height}]
set channel_y1 [lindex $row_y end]
set channel [expr {$channel_y1 - $channel_y0}]
set placeable [expr {$channel - 2 * $macro_halo_y}]
puts [format "Floorplan: bottom channel %.2f um, middle channel %.2f um from y = %.2f to %.2f um, %.2f um (%d rows)\
  between the halos" $bottom_channel $channel $channel_y0 $channel_y1 $placeable [expr {int($placeable / $row_height + 1e-6)}]]

# Regions of the tiles' access and capture registers that stand in the middle channel, from each side.
set below 0.0
set above 0.0
foreach region [$block getRegions] {
  if {![string match macro_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 >= $channel_y0 - 1e-6 && $y1 <= $channel_y1 + 1e-6} {
      if {abs($y0 - $channel_y0 - $macro_halo_y) < 1e-3} {
        set below [expr {max($below, $y1 - $channel_y0 - $macro_halo_y)}]
      } else {
        set above [expr {max($above, $channel_y1 - $macro_halo_y - $y0)}]
      }
    }
  }
}
puts [format "Floorplan: access and capture regions in the middle channel %.2f um deep over the lower row and %.2f um\
  under the upper row, %.2f um left between them" $below $above [expr {$placeable - $below - $above}]]

# Metal5 across the middle channel: horizontal supply straps of the core grid take tracks of the 0.42 um pitch.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set strap_count 0
set strap_height 0.0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5} {
        continue
      }
      set y0 [expr {max([$box yMin] / double($dbu), $channel_y0)}]
      set y1 [expr {min([$box yMax] / double($dbu), $channel_y1)}]
      if {$y1 > $y0 && [$box getDX] > [$box getDY]} {
        incr strap_count
        set strap_height [expr {$strap_height + $y1 - $y0}]
      }
    }
  }
}
set tracks [expr {int($channel / 0.42)}]
set blocked [expr {int(ceil($strap_height / 0.42))}]
puts [format "Floorplan: Metal5 across the middle channel: %d tracks, %d strap pieces of the grid covering %.2f um\
  (about %d tracks, %.1f%%), about %d tracks left for signals" $tracks $strap_count $strap_height $blocked \
  [expr {100.0 * $blocked / $tracks}] [expr {$tracks - $blocked}]]
