# Release 1.2 on release 1.1's routed database: UPDATE_RATE resets to 0x08 and VERSION reads 0x02. Only spare
# cells are reconnected and only Metal1 to Metal5 and their vias are routed again. The logic difference is in
# eco/logic_diff.py's report.
read_db $::env(START_ODB)
# The detailed routing of the change is the router's own (change_route).
source $::env(CHANGE_ROUTE_TCL)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_of {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "ECO: no pin $pin on $inst_name"
  }
  return $iterm
}

proc net_of {inst_name pin} {
  set net [[pin_of $inst_name $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: no net $name"
  }
  return $net
}

# Every net that gains or loses a pin is routed again, and each edit is logged.
set ::touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Spare gates are dont_touch, which is lifted only while their pins move.
proc connect {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [pin_of $inst_name $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
  puts "ECO: $inst_name/$pin -> [$net getName]"
}

proc spare {name} {
  if {![string match spare_* $name]} {
    error "ECO: $name is not a spare cell"
  }
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "ECO: spare $name drives [[$iterm getNet] getName] already"
    }
  }
  return $name
}

# INVERTER PAIR
# A register whose reset value changes keeps its cell and its clear. One spare inverter takes its data input, and
# another its output to the logic, so the flop holds the complement of what it held. Its scan load stays on the
# flop's own output, so the chains shift as before.
proc invert_register {register d_inverter q_inverter tag} {
  set d_old [net_of $register D]
  set q_old [net_of $register Q]

  set d_new [new_net eco_${tag}_d]
  connect [spare $d_inverter] A $d_old
  connect $d_inverter Y $d_new
  connect $register D $d_new

  set q_new [new_net eco_${tag}_q]
  connect $register Q $q_new
  set scan_loads {}
  foreach iterm [$q_old getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads [[$iterm getInst] getName]
    }
  }
  foreach load $scan_loads {
    connect $load SCD $q_new
  }
  connect [spare $q_inverter] A $q_new
  connect $q_inverter Y $q_old
}

set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# UPDATE_RATE RESETS TO 0x08
# Bits 3 and 4 of the ring node's staged register and of the core's reset configuration swap reset values. The
# ring node's pair comes from its own spare cluster, the core's from the cluster at the motion unit.
invert_register {u_ring_node.update_rate\[3\]$_DFFE_PN0P_} spare_ring_inv_1 spare_ring_inv_2 update_rate_3
invert_register {u_ring_node.update_rate\[4\]$_DFFE_PN1P_} spare_ring_inv_3 spare_ring_inv_strong_1 update_rate_4
invert_register {u_cdc.core_config\[51\]$_DFFE_PN0P_} spare_motion_inv_1 spare_motion_inv_2 core_update_rate_3
invert_register {u_cdc.core_config\[52\]$_DFFE_PN1P_} spare_motion_inv_3 spare_motion_inv_strong_1 core_update_rate_4

# VERSION READS 0x02
# The read of address 0x01 in the ring's third byte (sel and address decode, both present in release 1.1) now
# loads 0x02 into the output byte in place of 0x01: bit 0 is forced low and bit 1 high while it lasts.
set address_version [find_net _01566_]
set read_slot [find_net _01528_]
set version_read_n [new_net eco_version_read_n]
connect [spare spare_ring_nand_1] A $address_version
connect spare_ring_nand_1 B $read_slot
connect spare_ring_nand_1 Y $version_read_n

set data_0 [net_of {u_ring_node.ring_out_data\[0\]$_DFF_PN0_} D]
set data_0_new [new_net eco_ring_out_data_0_d]
connect [spare spare_ring_mux_1] A1 $data_0
connect spare_ring_mux_1 S $version_read_n
connect spare_ring_mux_1 X $data_0_new
connect {u_ring_node.ring_out_data\[0\]$_DFF_PN0_} D $data_0_new

set data_1 [net_of {u_ring_node.ring_out_data\[1\]$_DFF_PN0_} D]
set data_1_new [new_net eco_ring_out_data_1_d]
connect [spare spare_ring_mux_2] A0 [find_net spare_ring_tied_high_1]
connect spare_ring_mux_2 A1 $data_1
connect spare_ring_mux_2 S $version_read_n
connect spare_ring_mux_2 X $data_1_new
connect {u_ring_node.ring_out_data\[1\]$_DFF_PN0_} D $data_1_new

# CHECKS
# The mux that forces bit 0 low keeps its data-0 input on a tie-low net.
set low [[pin_of spare_ring_mux_1 A0] getNet]
if {![string match spare_ring_tied_low_* [$low getName]]} {
  error "ECO: spare_ring_mux_1/A0 is on [$low getName], not on a tie-low net"
}
foreach {name net} $::touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "ECO: net $name has $drivers drivers"
  }
}

# ROUTING
# The touched nets lose their wires and are routed again, curing antennas with metal alone so that no cell is
# added.
foreach {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
change_route

# NO CELL CHANGED
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $masters_before $name]} {
    puts "ECO: added $name [lindex $now 0]"
    incr changed
  } elseif {[dict get $masters_before $name] ne $now} {
    puts "ECO: changed $name [dict get $masters_before $name] -> $now"
    incr changed
  }
}
if {[llength [$block getInsts]] != $cells_before || $changed} {
  error "ECO: $changed cells added, moved or resized ([llength [$block getInsts]] cells, $cells_before before)"
}
puts "ECO: [dict size $::touched] nets reconnected and routed again, no cell added, removed, moved or resized"
puts "ECO: touched nets: [lsort [dict keys $::touched]]"

write_db $::env(ECO_ODB)
