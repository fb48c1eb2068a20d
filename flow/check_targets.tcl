source flow/scan.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set um [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "MISS  $text"
}

proc pass {text} {
  puts "ok    $text"
}

# SETTINGS
# The flow's settings file CONFIG, with the files that it includes, a later line overriding an earlier one.
set ::settings {}
proc read_settings {config} {
  set file [open $config]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
      read_settings $included
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set ::settings $name $value
    }
  }
}
read_settings $::env(CONFIG)
proc setting {name} {
  expr {[dict exists $::settings $name] ? [dict get $::settings $name] : ""}
}
set prefix [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}]

source flow/polygon.tcl

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# OUTLINE
# An L: a 3:2 rectangle less a notch of half its width and two fifths of its height at the lower right.
set die [$block getDieArea]
set width [expr {[$die xMax] / $um}]
set height [expr {[$die yMax] / $um}]
set vertices [polygon_points [$block getDieAreaPolygon]]
set notch_x ""
foreach vertex $vertices {
  lassign $vertex x y
  if {[inside $x $y [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]} {
    set notch_x [expr {$x / $um}]
    set notch_y [expr {$y / $um}]
  }
}
if {[llength $vertices] != 6 || $notch_x eq ""} {
  fault "outline is not an L ([llength $vertices] vertices)"
  set notch_x [expr {$width / 2}]
  set notch_y [expr {0.4 * $height}]
} elseif {abs($width / $height - 1.5) > 0.005 || abs($notch_x / $width - 0.5) > 0.005 || abs($notch_y / $height - 0.4) > 0.005} {
  fault [format "outline %.2f x %.2f um with its inner corner at (%.2f, %.2f) is not 3:2 less the lower-right fifth" $width $height $notch_x $notch_y]
} else {
  pass [format "outline L %.2f x %.2f um less %.2f x %.2f um" $width $height [expr {$width - $notch_x}] $notch_y]
}
set l_area [expr {$width * $height - ($width - $notch_x) * $notch_y}]
set notch [list [expr {$notch_x * $um}] 0 [$die xMax] [expr {$notch_y * $um}]]

# UTILIZATION
# The synthesized cells and the macros fill 54% of the L as the floorplan starts. The placed figure is reported.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0.0
  }
  expr {[$master getWidth] * [$master getHeight] / ($::um * $::um)}
}
set synth_area 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\($} $line -> cell]} {
    set synth_area [expr {$synth_area + [master_area $cell]}]
  }
}
close $netlist
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [[$inst getMaster] getName]]}]
}
set utilization [expr {100.0 * $synth_area / $l_area}]
if {$utilization < 53.0 || $utilization > 55.0} {
  fault [format "utilization of the L %.1f%% at the floorplan, not 54%%" $utilization]
} else {
  pass [format "utilization of the L %.1f%% at the floorplan, %.1f%% placed" $utilization [expr {100.0 * $placed_area / $l_area}]]
}

# MACROS
# The offset strips in the settings' columns, right-aligned in the top bar. Three rows: rows 1 and 3 upright (pins
# down), row 2 flipped (pins up). Two rows: the lower one flipped, the upper one upright, facing each other. Line
# buffers and motion macro in the short leg: on the bottom edge flipped, the offset buffer upright under the top
# bar.
set banks {}
set short_leg {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [string match "${prefix}g_bank*" [$inst getName]]} {
    lappend banks $inst
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend short_leg $inst
  }
}
set bank_count [setting OFFSET_BANKS]
set bank_columns [setting BANK_COLUMNS]
set bank_rows [expr {$bank_count / $bank_columns}]
set rows {}
set columns {}
foreach bank $banks {
  set box [$bank getBBox]
  dict lappend rows [$box yMin] [$bank getOrient]
  dict set columns [$box xMin] 1
}
set row_keys [lsort -integer [dict keys $rows]]
set expected [expr {$bank_rows == 2 ? {MX R0} : {R0 MX R0}}]
set orientation_faults 0
for {set row 0} {$row < [llength $row_keys]} {incr row} {
  foreach orient [dict get $rows [lindex $row_keys $row]] {
    if {$orient ne [lindex $expected $row]} {
      incr orientation_faults
    }
  }
}
set rightmost 0
foreach bank $banks {
  set rightmost [expr {max($rightmost, [[$bank getBBox] xMax])}]
}
if {[llength $banks] != $bank_count || [llength $row_keys] != $bank_rows || [dict size $columns] != $bank_columns} {
  fault "offset strips: [llength $banks] in [llength $row_keys] rows and [dict size $columns] columns, not $bank_count in $bank_rows x $bank_columns"
} elseif {$orientation_faults} {
  fault "offset strips: $orientation_faults turned against rows [join $expected {, }] from the bottom"
} elseif {[lindex $row_keys 0] < $notch_y * $um || ($width * $um - $rightmost) > 20 * $um} {
  fault "offset strips are not in the top bar, right-aligned"
} else {
  pass "offset strips: $bank_rows rows x $bank_columns columns, right-aligned, [join $expected { / }] from the bottom"
}
foreach inst $short_leg {
  set box [$inst getBBox]
  set name [$inst getName]
  set expect [expr {[string match *offset* $name] ? "R0" : "MX"}]
  if {[$box xMax] > $notch_x * $um || [$box yMax] > $notch_y * $um} {
    fault "$name is not in the short leg"
  } elseif {[$inst getOrient] ne $expect} {
    fault "$name is turned [$inst getOrient], not $expect"
  } elseif {$expect eq "MX" && [$box yMin] > 20 * $um} {
    fault "$name is not on the bottom edge"
  } else {
    pass "$name in the short leg, [$inst getOrient]"
  }
}

# KEEP-OUTS
# No cell or supply shape in the notch, and no cell centre on a macro or within its row halo.
set halo_x [expr {int(9.6 * $um)}]
set halo_y [expr {int(7.56 * $um)}]
set keepouts {}
foreach inst [concat $banks $short_leg] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set in_notch 0
set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[inside $x $y $notch]} {
    incr in_notch
  }
  foreach keepout $keepouts {
    if {[inside $x $y $keepout]} {
      incr in_halo
      break
    }
  }
}
set supply_in_notch 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > [lindex $notch 0] && [$box yMin] < [lindex $notch 3]} {
        incr supply_in_notch
      }
    }
  }
}
if {$in_notch || $in_halo || $supply_in_notch} {
  fault "keep-outs: $in_notch cells in the notch, $in_halo in macro halos, $supply_in_notch supply shapes in the notch"
} else {
  pass "keep-outs: notch and macro halos clear"
}

# PINS
# Pixel input on the notch's inner edges, pixel output on the left edge, ring and test on top, clock and reset at
# the inner corner. Each rail has five TopMetal2 taps, three on top and two on the left.
proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set notch_x [expr {$::notch_x * $::um}]
  set notch_y [expr {$::notch_y * $::um}]
  if {$y1 == [$::die yMax]} {
    return top
  } elseif {$x0 == [$::die xMin]} {
    return left
  } elseif {$x1 == round($notch_x) && $y1 <= $notch_y} {
    return notch
  } elseif {$y0 == round($notch_y) && $x0 >= $notch_x} {
    return notch
  }
  return other
}
set sides {s_axis_* notch m_axis_* left ring_* top test_* top}
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set box [pin_box $bterm]
  if {$name in {clk rst_n}} {
    lassign $box x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2.0 - $notch_x * $um, ($y0 + $y1) / 2.0 - $notch_y * $um) / $um}]
    if {$distance > 20} {
      lappend pin_faults "$name [format %.0f $distance] um from the inner corner"
    }
    if {[edge_of $box] ne "notch"} {
      lappend pin_faults "$name on the [edge_of $box] edge, not notch"
    }
    continue
  }
  dict for {pattern side} $sides {
    if {[string match $pattern $name] && [edge_of $box] ne $side} {
      lappend pin_faults "$name on the [edge_of $box] edge, not $side"
    }
  }
}
foreach net_name {VDD VSS} {
  set top 0
  set left 0
  set count 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      incr count
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        lappend pin_faults "$net_name pin on [[$box getTechLayer] getName]"
      }
      set side [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$side eq "top"} {
        incr top
      } elseif {$side eq "left"} {
        incr left
      }
    }
  }
  if {$count != 5 || $top != 3 || $left != 2} {
    lappend pin_faults "$net_name has $count taps, $top on top and $left on the left, not 5, 3 and 2"
  }
}
if {[llength $pin_faults]} {
  foreach pin_fault [lrange $pin_faults 0 9] {
    fault "pins: $pin_fault"
  }
} else {
  pass "pins: pixel input on the notch, output left, ring and test on top, clock and reset at the corner, 5 taps a rail"
}

# SCAN CHAINS
# Eight chains from test_scan_in to test_scan_out through every scan flop, lengths within 1%, through buffers and
# lockup latches, and none ending on a synchronizer's first stage. Spare flops are counted apart.
proc sinks_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict set spare_flops [$inst getName] 1
  } else {
    dict set scan_flops [$inst getName] 1
  }
}
set synchronizers [synchronizer_paths $::env(NETLIST) [$block getName]]
set first_stages {}
foreach unit [scan_units [lmap name [dict keys $scan_flops] {$block findInst $name}] $synchronizers] {
  if {[llength $unit] > 1} {
    dict set first_stages [lindex $unit 0] 1
  }
}
# The next element reads the net through the buffers and inverters that repair put in: a scan flop's SCD, a
# lockup latch's D or the chain's output port.
proc next_on_chain {net chain} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {"test_scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return [list end ""]
    }
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        return [list latch $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
          }
        }
      }
    }
  }
  return [list lost ""]
}
set lengths {}
set stitched {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    lassign [next_on_chain $net $chain] kind inst
    if {$kind eq "flop"} {
      incr length
      set last [$inst getName]
      dict set stitched $last 1
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } else {
      break
    }
  }
  if {$kind ne "end"} {
    lappend chain_faults "chain $chain does not reach test_scan_out\[$chain\] after $length flops"
  }
  if {[dict exists $first_stages $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer first stage $last"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > max(2, 0.01 * $longest)} {
  lappend chain_faults "chains of $shortest to $longest flops are not balanced"
}
set unstitched [lmap name [dict keys $scan_flops] {
  if {[dict exists $stitched $name]} { continue } else { set name }
}]
if {[llength $unstitched]} {
  lappend chain_faults "[llength $unstitched] scan flops on no chain, among them [join [lrange $unstitched 0 4] {, }]"
}

# A spare flop stays off the chains until a metal change takes it into use and stitches it. Until then D, SCD
# and SCE must be tied low, the reset tied high, and Q must drive nothing.
proc tied_by {iterm master} {
  if {$iterm eq "NULL"} {
    return 0
  }
  set driver [driver_of [$iterm getNet]]
  expr {$driver ne "NULL" && [[$driver getMaster] getName] eq $master}
}
set idle_spares 0
foreach name [dict keys $spare_flops] {
  if {[dict exists $stitched $name]} {
    continue
  }
  incr idle_spares
  set inst [$block findInst $name]
  set spare_faults {}
  foreach pin {D SCD SCE} {
    if {![tied_by [$inst findITerm $pin] sg13g2_tielo]} {
      lappend spare_faults "$pin not tied low"
    }
  }
  if {![tied_by [$inst findITerm RESET_B] sg13g2_tiehi]} {
    lappend spare_faults "RESET_B not tied high"
  }
  set q_net [expr {[$inst findITerm Q] eq "NULL" ? "NULL" : [[$inst findITerm Q] getNet]}]
  if {$q_net ne "NULL" && ([llength [sinks_of $q_net]] || [llength [$q_net getBTerms]])} {
    lappend spare_faults "Q drives [llength [sinks_of $q_net]] pins and [llength [$q_net getBTerms]] ports"
  }
  if {[llength $spare_faults]} {
    lappend chain_faults "spare flop $name is on no chain and not idle: [join $spare_faults {, }]"
  }
}
foreach name [dict keys $first_stages] {
  set q_net [[[$block findInst $name] findITerm Q] getNet]
  foreach iterm [sinks_of $q_net] {
    set reader [[$iterm getInst] getName]
    set same 0
    foreach path $synchronizers {
      if {[string first "$path/" [plain_name $name]] == 0 && [string first "$path/" [plain_name $reader]] == 0} {
        set same 1
      }
    }
    if {!$same} {
      lappend chain_faults "first stage $name feeds $reader outside its synchronizer"
    }
  }
}
if {[llength $chain_faults]} {
  foreach chain_fault [lrange $chain_faults 0 9] {
    fault "scan: $chain_fault"
  }
} else {
  pass "scan: 8 chains of $shortest to $longest flops ($lengths), [dict size $first_stages] synchronizers kept whole"
}
if {$idle_spares == [dict size $spare_flops]} {
  puts "      [dict size $spare_flops] spare flops, on no chain by design"
} else {
  puts "      [dict size $spare_flops] spare flops, $idle_spares on no chain by design and the rest on chains"
}

# SCAN ENABLE
# test_scan_en reaches every scan flop and clock gate through a tree of buffers and inverter pairs, no net of it
# driving more than 8. Spare flops have SCE tied low and are not counted.
set enable_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && ![dict exists $spare_flops [$inst getName]]} {
    dict set enable_pins [$inst getName] 1
  }
}
set pending [list [[$block findBTerm test_scan_en] getNet]]
set widest 0
set enables 0
set buffers 0
set enabled {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks [sinks_of $net]
  set widest [expr {max($widest, [llength $sinks])}]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
      dict set enabled [$inst getName] 1
    } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [$term getNet]
        }
      }
    }
  }
}
set unreached [lmap name [dict keys $enable_pins] {
  if {[dict exists $enabled $name]} { continue } else { set name }
}]
set enable_text "$enables SCE pins of [dict size $enable_pins] on scan flops without spares and clock gates, through $buffers buffers and inverters, widest net $widest"
if {[llength $unreached]} {
  fault "scan enable: $enable_text, not reached: [join [lrange $unreached 0 4] {, }]"
} elseif {$widest > 8} {
  fault "scan enable: $enable_text"
} else {
  pass "scan enable: $enable_text"
}

# ROUTING LAYERS
# Signals on Metal2 to Metal5 by the flow's settings, above the cells' own Metal1, and supply up to TopMetal2.
if {[setting MIN_ROUTING_LAYER] ne ""} {
  set min_layer [setting MIN_ROUTING_LAYER]
}
if {[setting MAX_ROUTING_LAYER] ne ""} {
  set max_layer [setting MAX_ROUTING_LAYER]
}
set supply_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {![info exists max_layer] || $max_layer ne "Metal5" || $min_layer ni {Metal1 Metal2}} {
  fault "routing layers: signals on [expr {[info exists min_layer] ? $min_layer : "?"}] to [expr {[info exists max_layer] ? $max_layer : "?"}], not within Metal1 to Metal5"
} elseif {[lsort [dict keys $supply_layers]] ne {Metal1 Metal5 TopMetal1 TopMetal2}} {
  fault "routing layers: supply on [lsort [dict keys $supply_layers]], not Metal1, Metal5, TopMetal1 and TopMetal2"
} else {
  pass "routing layers: signals $min_layer to $max_layer, supply on Metal1, Metal5, TopMetal1 and TopMetal2"
}

if {[llength $faults]} {
  puts "Floorplan and scan targets: [llength $faults] missed"
  exit 1
}
puts "Floorplan and scan targets: all met"
