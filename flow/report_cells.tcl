read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source flow/cell_kinds.tcl

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [cell_kind $inst]
}

set placed 0
puts "Cells by kind"
foreach kind [lsort [dict keys $counts]] {
  puts [format "%-32s %7d" $kind [dict get $counts $kind]]
  if {![string match physical* $kind]} {
    incr placed [dict get $counts $kind]
  }
}
puts [format "%-32s %7d" "total without physical cells" $placed]

# HOLD BUFFERS BY ENDPOINT
# Each chain of hold buffers is followed to the pins that it finally drives.
set by_endpoint [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr by_endpoint [endpoint_kind $inst]
  }
}
puts "Hold buffers by endpoint"
foreach kind [lsort [dict keys $by_endpoint]] {
  puts [format "%-32s %7d" $kind [dict get $by_endpoint $kind]]
}
