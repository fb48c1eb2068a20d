# LIBRARIES AND PARASITICS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set corner [sta::cmd_corner]
set block [ord::get_db_block]
set units [$block getDefUnits]
set rows {}
set pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_name [$inst getName]
  set longest 0.0
  set longest_pin ""
  set worst_cap 0.0
  set worst_pin ""
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]

    # routed length
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {[$wire getLength] / double($units)}]
    }

    # load at the pin
    set sta_net [sta::find_net [$net getName]]
    set cap [expr {[$sta_net capacitance $corner max] * 1e15}]

    # distance to the farthest load
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance 0.0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set d [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / double($units)}]
      if {$d > $distance} {
        set distance $d
      }
    }

    if {$length > $longest} {
      set longest $length
      set longest_pin $pin_name
    }
    if {$cap > $worst_cap} {
      set worst_cap $cap
      set worst_pin $pin_name
    }
    if {$distance > $farthest} {
      set farthest $distance
    }
    lappend pins [list $cap $length $distance "$macro_name/$pin_name"]
  }
  lappend rows [list $macro_name $longest $longest_pin $worst_cap $worst_pin $farthest]
}

puts "Macro outputs"
puts [format "%-44s %10s %-12s %9s %-12s %12s" macro longest_um pin worst_fF pin farthest_um]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row macro_name longest longest_pin worst_cap worst_pin farthest
  puts [format "%-44s %10.1f %-12s %9.2f %-12s %12.1f" $macro_name $longest $longest_pin $worst_cap $worst_pin $farthest]
}
puts "Worst output pins"
foreach pin [lrange [lsort -real -decreasing -index 0 $pins] 0 9] {
  lassign $pin cap length distance name
  puts [format "%-60s %9.2f fF %8.1f um wire %8.1f um to load" $name $cap $length $distance]
}
