read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  puts "FAIL the abstract holds no block $::env(DESIGN)"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]

# TEST TOP
# The block alone in a top with a margin round it, as the chip sees it. The margin is a whole number of Metal2 and
# Metal3 pitches, so the block's pins stay on the top's tracks, and keeps every edge of either part off the
# boundaries of the global router's 6.3 um cells. Where the notch's upright edge lies on such a boundary, the
# router finds no track from the pixel inputs' cells into the notch and reports 193 tracks of overflow, although
# detailed routing then connects every pin without a violation. A margin of 201.6 um put nuc_compact's edge there.
set margin [expr {round(204.96 * $dbu)}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] test_top]
$block setDefUnits $dbu
$block setDieArea [odb::new_Rect 0 0 $width $height]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# One top pin for each block pin, on the die edge that lies beyond the edge the block pin stands on: the right die edge
# for the notch's upright edge, the bottom one for the notch's top edge.
set table [open $::env(PIN_FILE)]
gets $table
set count 0
while {[gets $table line] >= 0} {
  lassign [split $line ,] name direction layer edge gap x0 y0 x1 y1
  if {[[$master findMTerm $name] getSigType] in {POWER GROUND}} continue
  set net [odb::dbNet_create $block net_$count]
  set bterm [odb::dbBTerm_create $net top_$count]
  $bterm setIoType [string toupper $direction]
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {$margin + round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {$margin + round(($y0 + $y1) / 2.0 * $dbu)}]
  set pin_layer [$tech findLayer $layer]
  set half [expr {[$pin_layer getWidth] / 2}]
  set depth $dbu
  switch $edge {
    left { odb::dbBox_create $bpin $pin_layer 0 [expr {$y - $half}] $depth [expr {$y + $half}] }
    right { odb::dbBox_create $bpin $pin_layer [expr {$width - $depth}] [expr {$y - $half}] $width [expr {$y + $half}] }
    bottom { odb::dbBox_create $bpin $pin_layer [expr {$x - $half}] 0 [expr {$x + $half}] $depth }
    top { odb::dbBox_create $bpin $pin_layer [expr {$x - $half}] [expr {$height - $depth}] [expr {$x + $half}] $height }
  }
  $bpin setPlacementStatus FIRM
  [$inst findITerm $name] connect $net
  incr count
}
close $table

# ROUTING
# Every net must route without a violation, the pixel inputs through the notch.
source $::env(TRACKS_TCL)
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $::env(DRC_FILE)
source $::env(WIRING_CHECK_TCL)

set violations 0
set report [open $::env(DRC_FILE)]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "routing trial: $count nets to the block's signal pins, $unrouted unrouted, $violations violations, $::wiring_faults wiring faults"
if {$unrouted || $violations || $::wiring_faults} {
  puts "FAIL routing trial"
  exit 1
}
puts "ROUTING TRIAL PASS"
