read_db $::env(ODB_FILE)

# PHYSICAL-ONLY CELLS
# Fill, taps, end caps and antenna diodes, found by their LEF class.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT \
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical [$master getName]
    }
  }
}

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
puts "Physical-only cells: [join [lmap {name count} $counts { format {%s %d} $name $count }] {, }]"

# NETLISTS
# The logical netlist leaves the physical-only cells out. The physical one holds every instance, antenna diodes
# included, so that it matches the parasitics. Neither has supply connections, which timers refuse.
write_verilog -remove_cells $physical $::env(LOGICAL_NETLIST_FILE)
write_verilog $::env(PHYSICAL_NETLIST_FILE)
