source flow/scan.tcl

# FIRST PLACEMENT
# Chains are stitched by place, so the cells get a first global placement here. The flow's own placement
# follows with the chains in.
global_placement -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set prefix [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}]

# SCAN ELEMENTS
# An element is one flop, or the stages of one synchronizer in their order, so that a first stage only ever
# feeds its own second stage and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set synchronizers [synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]
set units [scan_units $flops $synchronizers]

# The ring domain's flops, which take ring_clk outside test mode, go first on the last chain, with a lockup
# latch between them and the core's flops.
source flow/clock_sinks.tcl
foreach inst [$block getInsts] {
  if {[string match ${prefix}u_clock_mux_ring* [$inst getName]]} {
    set ring_clock [[$inst findITerm X] getNet]
  }
}
set ring_flops {}
foreach inst [clock_sinks $ring_clock] {
  dict set ring_flops [$inst getName] 1
}

# ORDER BY PLACE
# A serpentine over bands 40 um high: left to right in even bands, right to left in odd ones.
set keyed {}
foreach unit $units {
  set inst [$block findInst [lindex $unit 0]]
  set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
  set band [expr {int($y / 40.0)}]
  set along [expr {$band % 2 ? -$x : $x}]
  set ring [dict exists $ring_flops [lindex $unit 0]]
  lappend keyed [list $ring $band $along $unit]
}
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# CUT INTO CHAINS
set total [llength $flops]
set chains [lrepeat $chain_count {}]
set placed 0
set chain 0
foreach entry $keyed {
  lassign $entry ring band along unit
  if {$placed >= ($chain + 1) * $total / double($chain_count) && $chain < $chain_count - 1} {
    incr chain
  }
  lset chains $chain [concat [lindex $chains $chain] $unit]
  incr placed [llength $unit]
}
set ring_count [dict size $ring_flops]
if {$ring_count > [llength [lindex $chains end]]} {
  error "the ring node's $ring_count flops do not fit on the last chain"
}
set ring_part {}
set core_part {}
foreach name [lindex $chains end] {
  if {[dict exists $ring_flops $name]} {
    lappend ring_part $name
  } else {
    lappend core_part $name
  }
}
lset chains end [concat $ring_part $core_part]

# CHAIN ENDS
# A chain's output is timed as a core output in functional mode, so each chain ends on a plain core flop:
# not a ring-domain flop, not a synchronizer stage and none of the bridge's registers, whose fan-out the
# crossing rules hold to the synchronizers. The flop must also have a reset, so that the chain's output is
# known once the block is out of reset. A flop without one has its reset pin on a tie cell.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set grouped {}
foreach unit $units {
  if {[llength $unit] > 1} {
    foreach name $unit {
      dict set grouped $name 1
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [lindex $chains $chain]
  for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $names $index]
    if {![dict exists $ring_flops $name] && ![dict exists $grouped $name] && ![string match ${prefix}u_cdc.* $name]
        && [has_reset [$block findInst $name]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no plain core flop to end on"
  }
  lset chains $chain [concat [lreplace $names $index $index] [list $name]]
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster sg13g2_dllrq_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [port_net "test_scan_in\[$chain\]"]
  set previous ""
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    if {$previous ne "" && [dict exists $ring_flops $previous] && ![dict exists $ring_flops $name]} {
      # The lockup latch holds the ring domain's bit for half a cycle, so a later clock of the core's flops
      # in shift cannot take the next bit.
      set launcher [$block findInst $previous]
      set latch [odb::dbInst_create $block $lockup_master "${prefix}scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [[$launcher findITerm RESET_B] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous $name
  }
  set bterm [$block findBTerm "test_scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}
global_connect
puts "Scan stitch: $total flops, [llength $synchronizers] synchronizers, $ring_count ring flops on chain [expr {$chain_count - 1}]"
