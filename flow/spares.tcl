set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}]
set bank_count $::env(OFFSET_BANKS)
set bank_columns $::env(BANK_COLUMNS)

# CLUSTERS
# Each cluster stands at the centre of the cells of the logic that a later change is most likely to touch. The
# offset banks get one cluster for each pair of neighbours in a row, at their access and capture logic. The
# bridge's cluster stands at the core's copy of the configuration, which release 1.2 had to reach from the motion
# unit's cluster about 300 um away.
set unit_patterns {
  input {u_input.*}
  lane {g_lane*}
  update {u_update_path.g_lane* u_update_path.stage_* u_update_path.word_* u_update_path.group_* u_update_path.lfsr* u_update_path.*_column*}
  motion {u_update_path.u_motion.*}
  sequencer {u_sequencer.*}
  output {u_output.*}
  ring {u_ring_node.*}
  memory_test {u_mbist.*}
  bridge {u_cdc.core_config*}
}

# Bank tiles stand under g_bank[b], in the derivative one scope further down.
set bank_scope ""
foreach inst [$block getInsts] {
  set name [string range [string map {\\ ""} [$inst getName]] [string length $prefix] end]
  if {[[$inst getMaster] isBlock] && [regexp {^(.*)g_bank\[[0-9]+\]\.u_bank\.} $name -> bank_scope]} {
    break
  }
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  dict set unit_patterns bank$bank [list "${bank_scope}g_bank\\\[$bank\\\].*"]
}

set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  dict for {unit patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $prefix$pattern $name]} {
        dict lappend members $unit $inst
        break
      }
    }
  }
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set places [dict create]
foreach unit {input lane update motion sequencer output ring memory_test bridge} {
  if {![dict exists $members $unit]} {
    error "spares: no cell of unit $unit found"
  }
  dict set places $unit [centre [dict get $members $unit]]
}

# Banks are paired by row (three rows of four) and, within a row, from left to right. Rows of three (two rows
# facing each other across the middle channel) pair the two banks of each column instead.
set banks {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {![dict exists $members bank$bank]} {
    error "spares: no cell of offset bank $bank found"
  }
  lappend banks [list $bank {*}[centre [dict get $members bank$bank]]]
}
set banks [lsort -real -index 2 $banks]
set rows {}
for {set row 0} {$row < $bank_count / $bank_columns} {incr row} {
  lappend rows [lsort -real -index 1 [lrange $banks [expr {$bank_columns * $row}] [expr {$bank_columns * $row + $bank_columns - 1}]]]
}
if {$bank_columns % 2 == 0} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    foreach {first second} [lindex $rows $row] side {left right} {
      set insts [concat [dict get $members bank[lindex $first 0]] [dict get $members bank[lindex $second 0]]]
      dict set places bank_row${row}_$side [centre $insts]
    }
  }
} elseif {[llength $rows] == 2} {
  for {set column 0} {$column < $bank_columns} {incr column} {
    set first [lindex $rows 0 $column]
    set second [lindex $rows 1 $column]
    set insts [concat [dict get $members bank[lindex $first 0]] [dict get $members bank[lindex $second 0]]]
    dict set places bank_column$column [centre $insts]
  }
} else {
  error "spares: no pairing for $bank_count banks in $bank_columns columns"
}

# SPOTS
# A cluster dropped on the centre of dense logic pushes that logic apart. Each cluster therefore goes to the
# least crowded 30 um square within 90 um of its centre, counting the cells' area from global placement, and
# never onto a macro, a blockage, the notch or the edge of the core. The ring and memory-test clusters stay
# inside their exclusive region, and no other cluster enters it.
set region_group [$block findGroup ring_and_test]
set bin [expr {round(30.0 * $dbu)}]
set reach 3
set core [$block getCoreArea]
set region_box [lindex [[$region_group getRegion] getBoundaries] 0]
set crowding [dict create]
set closed [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round(10.0 * $dbu)}]
    for {set i [expr {([$box xMin] - $halo) / $bin}]} {$i <= ([$box xMax] + $halo) / $bin} {incr i} {
      for {set j [expr {([$box yMin] - $halo) / $bin}]} {$j <= ([$box yMax] + $halo) / $bin} {incr j} {
        dict set closed $i,$j 1
      }
    }
  } elseif {[$inst isPlaced]} {
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    dict incr crowding $key [expr {[$box getDX] * [$box getDY] / 1000}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict set closed $i,$j 1
    }
  }
}

proc inside_box {x0 y0 x1 y1 box} {
  expr {$x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]}
}

dict for {cluster place} $places {
  lassign $place centre_x centre_y
  set centre_i [expr {int($centre_x) / $bin}]
  set centre_j [expr {int($centre_y) / $bin}]
  set best {}
  for {set i [expr {$centre_i - $reach}]} {$i <= $centre_i + $reach} {incr i} {
    for {set j [expr {$centre_j - $reach}]} {$j <= $centre_j + $reach} {incr j} {
      set x0 [expr {$i * $bin}]
      set y0 [expr {$j * $bin}]
      set x1 [expr {$x0 + $bin}]
      set y1 [expr {$y0 + $bin}]
      set in_region [inside_box $x0 $y0 $x1 $y1 $region_box]
      if {[dict exists $closed $i,$j] || ![inside_box $x0 $y0 $x1 $y1 $core]
          || $in_region != ($cluster in {ring memory_test})} {
        continue
      }
      set area [expr {[dict exists $crowding $i,$j] ? [dict get $crowding $i,$j] : 0}]
      set distance [expr {abs($i - $centre_i) + abs($j - $centre_j)}]
      if {![llength $best] || $area < [lindex $best 0] || ($area == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $area $distance [expr {$x0 + $bin / 2}] [expr {$y0 + $bin / 2}] $i,$j]
      }
    }
  }
  if {![llength $best]} {
    error "spares: no open square within reach of cluster $cluster"
  }
  dict set places $cluster [lrange $best 2 3]
  dict set closed [lindex $best 4] 1
}

# MIX
# Enough for a small change in each cluster: inverters and a buffer for polarity and drive, two-input gates,
# a mux and AND-OR gates for selection, and two scan flops for a new state bit.
set mix {
  inv sg13g2_inv_1 3
  inv_strong sg13g2_inv_4 1
  buf sg13g2_buf_4 1
  nand sg13g2_nand2_1 4
  nor sg13g2_nor2_1 4
  xor sg13g2_xor2_1 1
  xnor sg13g2_xnor2_1 1
  mux sg13g2_mux2_1 2
  aoi21 sg13g2_a21oi_1 1
  aoi22 sg13g2_a22oi_1 1
  flop sg13g2_sdfrbpq_1 2
}

# CLOCKS
# A cluster's flops take the clock net of the register nearest to it, gated or not, before the tree is built.
# The tree builder then gives them a leaf of the branch that clocks their neighbours, so a change that uses one
# needs no clock wiring and the tree grows no branch of its own for them. They stay free of dont_touch, because
# a dont_touch register stops the tree builder.
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$inst findITerm Q] ne "NULL" && [$clock getNet] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$clock getNet]]
  }
}
set clock_nets [dict create]
dict for {cluster place} $places {
  lassign $place centre_x centre_y
  set nearest {}
  foreach register $registers {
    lassign $register x y net
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  dict set clock_nets $cluster [lindex $nearest 1]
}

# CELLS
# Inputs are tied low, the flops' resets high, and outputs stay open.
set column_pitch [expr {round(8.16 * $dbu)}]
set row_pitch [expr {round(3.78 * $dbu)}]
set total 0
set flops 0
dict for {cluster place} $places {
  lassign $place centre_x centre_y
  set cells {}
  set low_pins {}
  set high_pins {}
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name in the library"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect [dict get $clock_nets $cluster] }
          RESET_B { lappend high_pins $iterm }
          default { lappend low_pins $iterm }
        }
      }
      lappend cells $inst
    }
  }

  # Each tie cell drives at most eight inputs, the library's fanout limit.
  foreach {kind level master_name output pins} [list lo low sg13g2_tielo L_LO $low_pins hi high sg13g2_tiehi L_HI $high_pins] {
    set count 0
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      incr count
      set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_tie_${kind}_$count]
      set net [odb::dbNet_create $block spare_${cluster}_tied_${level}_$count]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      lappend cells $tie
    }
  }

  set index 0
  foreach inst $cells {
    set x [expr {round($centre_x) + ($index % 4 - 2) * $column_pitch}]
    set y [expr {round($centre_y) + ($index / 4 - 3) * $row_pitch}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    } else {
      incr flops
    }
    if {$cluster in {ring memory_test}} {
      $region_group addInst $inst
    }
    incr index
  }
  incr total [llength $cells]
  puts [format "Spares: %-16s %2d cells at (%.1f, %.1f), flops on %s" $cluster [llength $cells] \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [[dict get $clock_nets $cluster] getName]]
}
global_connect
puts "Spares: $total cells in [dict size $places] clusters, $flops scan flops"
