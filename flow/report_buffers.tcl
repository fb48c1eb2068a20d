read_db $::env(ODB_FILE)
set block [ord::get_db_block]

source flow/cell_kinds.tcl

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

proc unit_of {name} {
  set unit $name
  regexp {^[^./\\\[]+} $name unit
  return $unit
}

proc short_master {inst} {
  string map {sg13g2_ ""} [[$inst getMaster] getName]
}

proc tree_floor {sinks limit} {
  set buffers 0
  set level $sinks
  while {$level > $limit} {
    set level [expr {($level + $limit - 1) / $limit}]
    incr buffers $level
  }
  return $buffers
}

proc print_rows {rows format} {
  foreach row $rows {
    puts [format $format {*}$row]
  }
}

# KINDS
set kind_of [dict create]
set instances_of [dict create]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  dict set kind_of $inst $kind
  dict lappend instances_of $kind $inst
}

proc members {kind} {
  global instances_of
  if {[dict exists $instances_of $kind]} {
    return [dict get $instances_of $kind]
  }
  return {}
}

# FANOUT LIMIT
set limit ""
set liberty [open $::env(LIB_FILE)]
while {[gets $liberty line] >= 0} {
  if {[regexp {default_max_fanout\s*:\s*([0-9]+)} $line -> limit]} {
    break
  }
}
close $liberty
if {$limit eq ""} {
  puts "FAIL buffer report: $::env(LIB_FILE) gives no default_max_fanout"
  exit 1
}

# HOLD BUFFERS BY ENDPOINT
set hold_buffers [members "hold buffers"]
set hold_endpoint [dict create]
set by_endpoint [dict create]
foreach inst $hold_buffers {
  set kind [endpoint_kind $inst]
  dict set hold_endpoint $inst $kind
  dict incr by_endpoint $kind
}
puts "Hold buffers by endpoint"
foreach kind [lsort [dict keys $by_endpoint]] {
  puts [format "%-40s %7d" $kind [dict get $by_endpoint $kind]]
}
puts [format "%-40s %7d" total [llength $hold_buffers]]
puts ""

# HOLD CHAINS
# A chain starts at a hold buffer that a cell other than a hold buffer drives, and takes in every hold buffer
# below it. Its length is the most hold buffers on one path from its start to an endpoint.
set is_hold [dict create]
foreach inst $hold_buffers {
  dict set is_hold $inst 1
}
set starts {}
foreach inst $hold_buffers {
  set driver [input_driver $inst]
  if {$driver eq "" || ![dict exists $is_hold $driver]} {
    lappend starts $inst
  }
}

set chain_count [dict create]
set chain_buffers [dict create]
set compositions [dict create]
set plain_chains [dict create]
set chain_rows {}
set branched 0
set in_chains 0
set longest 0
foreach start $starts {
  set depth 0
  set size 0
  set level [list $start]
  set cells {}
  while {[llength $level]} {
    incr depth
    incr size [llength $level]
    set next {}
    foreach inst $level {
      lappend cells [short_master $inst]
      set below 0
      foreach load [[output_net $inst] getITerms] {
        set load_inst [$load getInst]
        if {[dict exists $is_hold $load_inst] && ![$load isOutputSignal]} {
          lappend next $load_inst
          incr below
        }
      }
      if {$below > 1} {
        incr branched
      }
      if {$below == 0} {
        set last $inst
      }
    }
    set level $next
  }
  incr in_chains $size
  set longest [expr {max($longest, $depth)}]
  set kind [dict get $hold_endpoint $start]
  dict incr chain_count "$kind,$depth"
  dict incr chain_buffers "$kind,$depth" $size
  if {[llength [lsearch -all -regexp $cells {^buf_}]] == $size} {
    dict incr plain_chains $depth
  }
  set parts {}
  foreach master [lsort -unique $cells] {
    lappend parts "[llength [lsearch -all -exact $cells $master]] $master"
  }
  dict incr compositions [join $parts " + "]
  lappend chain_rows [list $depth $start $last [join $cells " "]]
}

set lengths {}
for {set length 1} {$length <= $longest} {incr length} {
  lappend lengths $length
}
puts "Hold chains by endpoint and length (chains/buffers)"
set header [format "%-40s" endpoint]
foreach length $lengths {
  append header [format " %11s" "length $length"]
}
puts "$header [format %11s total]"
foreach kind [lsort [dict keys $by_endpoint]] {
  set line [format "%-40s" $kind]
  set total_chains 0
  set total_buffers 0
  foreach length $lengths {
    set chains 0
    set buffers 0
    if {[dict exists $chain_count "$kind,$length"]} {
      set chains [dict get $chain_count "$kind,$length"]
      set buffers [dict get $chain_buffers "$kind,$length"]
    }
    incr total_chains $chains
    incr total_buffers $buffers
    append line [format " %11s" "$chains/$buffers"]
  }
  puts "$line [format %11s $total_chains/$total_buffers]"
}
puts [format "%d chains hold %d of %d hold buffers, %d buffers drive more than one hold buffer" \
  [llength $starts] $in_chains [llength $hold_buffers] $branched]
puts ""

puts "Hold chains by cells (the 12 most common)"
set rows {}
foreach composition [dict keys $compositions] {
  lappend rows [list [dict get $compositions $composition] $composition]
}
set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 11]
print_rows [lmap row $rows {list [lindex $row 1] [lindex $row 0]}] "%-40s %7d"
puts ""

puts "Longest hold chains"
puts [format "%-6s %-46s %-62s %s" length from to cells]
foreach row [lrange [lsort -integer -decreasing -index 0 $chain_rows] 0 9] {
  lassign $row depth start last cells
  set driver [input_driver $start]
  set from [expr {$driver eq "" ? "port" : "[$driver getName]"}]
  set to {}
  foreach load [[output_net $last] getITerms] {
    if {![$load isOutputSignal]} {
      lappend to "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  foreach bterm [[output_net $last] getBTerms] {
    lappend to [$bterm getName]
  }
  puts [format "%-6d %-46s %-62s %s" $depth $from [join $to ", "] $cells]
}
puts ""

puts "Hold chains of plain buffers only by length"
foreach length [lsort -integer [dict keys $plain_chains]] {
  puts [format "%-40s %7d" "length $length" [dict get $plain_chains $length]]
}
puts ""

puts "Hold buffers by cell"
set by_master [dict create]
foreach inst $hold_buffers {
  dict incr by_master [short_master $inst]
}
foreach master [lsort [dict keys $by_master]] {
  puts [format "%-40s %7d" $master [dict get $by_master $master]]
}
puts ""

# REPAIR BUFFERS BY REPAIR
# The router names each buffer after the repair that made it. A repair buffer in the scan-enable or reset trees
# counts with that tree, as in the report of cells by kind.
set repairs {
  rebuffer  "setup (rebuffering)"
  split     "setup (load splitting)"
  fanout    "fanout"
  max_cap   "capacitance"
  load_slew "slew"
  wire      "wire length"
  max_length "wire length"
  input     "input ports"
  output    "output ports"
}
set prefix_kind [dict create]
set prefix_masters [dict create]
set prefixes {}
foreach kind {"other repair buffers" "port buffers" "scan-enable tree" "reset trees" "synthesized buffers"} {
  foreach inst [members $kind] {
    set leaf [lindex [split [$inst getName] /] end]
    if {![regexp {^[a-z_]+[a-z]} $leaf prefix] || ![dict exists $repairs $prefix]} {
      set prefix "(other)"
    }
    if {$prefix ni $prefixes} {
      lappend prefixes $prefix
    }
    dict incr prefix_kind "$prefix,$kind"
    dict incr prefix_kind "$prefix,all"
    dict incr prefix_masters "$prefix,[regsub {_[0-9]+$} [short_master $inst] {}]"
  }
}
puts "Repair buffers by name prefix and kind"
puts [format "%-12s %-22s %8s %8s %8s %8s %8s %8s" prefix repair other port "scan-en" reset synth total]
foreach prefix [lsort $prefixes] {
  set line [format "%-12s %-22s" $prefix [expr {[dict exists $repairs $prefix] ? [dict get $repairs $prefix] : "unknown"}]]
  foreach kind {"other repair buffers" "port buffers" "scan-enable tree" "reset trees" "synthesized buffers" all} {
    set count 0
    if {[dict exists $prefix_kind "$prefix,$kind"]} {
      set count [dict get $prefix_kind "$prefix,$kind"]
    }
    append line [format " %8d" $count]
  }
  set cells {}
  foreach key [lsort [dict keys $prefix_masters "$prefix,*"]] {
    lappend cells "[lindex [split $key ,] 1] [dict get $prefix_masters $key]"
  }
  puts "$line   [join $cells {, }]"
}
puts ""

puts "Other repair buffers by repair"
set by_repair [dict create]
foreach repair {fanout capacitance slew "wire length" "setup (rebuffering)" "setup (load splitting)"} {
  dict set by_repair $repair 0
}
foreach inst [members "other repair buffers"] {
  regexp {^[a-z_]+[a-z]} [$inst getName] prefix
  dict incr by_repair [dict get $repairs $prefix]
}
foreach repair [lsort [dict keys $by_repair]] {
  puts [format "%-40s %7d" $repair [dict get $by_repair $repair]]
}
puts [format "%-40s %7d" total [llength [members "other repair buffers"]]]
puts "Timing-driven global placement keeps the buffers of its own repairs under the name rebuffer too, so the"
puts "setup line holds both steps."
puts ""

# REPAIR BUFFERS BY ROOT
# Each repair buffer is followed up through buffers, inverters and delay cells to the cell or port that drives
# its net, since hold repair may have put a delay cell above it.
proc root_kind {root} {
  global block
  lassign $root type name
  if {$type eq "port"} {
    return "input port"
  } elseif {$type ne "cell"} {
    return "undriven"
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM output"
  } elseif {[regexp {^sg13g2_(s?lgcp)} $master]} {
    return "clock gate"
  } elseif {[regexp {^sg13g2_tie} $master]} {
    return "tie cell"
  } elseif {[is_flop $inst]} {
    return "flop Q, [unit_of $name]"
  } elseif {[regexp {^sg13g2_dll} $master]} {
    return "latch"
  }
  return "logic"
}

# Every load below a net through buffers, inverters and delay cells, and the cells on the way.
proc fanout_tree {net} {
  set sinks 0
  set pins {}
  set buffers 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach load [$current getITerms] {
      if {[$load isOutputSignal] || ![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load_inst getMaster] getName]]} {
        incr buffers
        set below [output_net $load_inst]
        if {$below ne ""} {
          lappend pending $below
        }
      } else {
        incr sinks
        dict incr pins "[short_master $load_inst]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
        dict incr pins "output port"
      }
    }
  }
  return [list $sinks $buffers $pins]
}

set by_root [dict create]
foreach inst [members "other repair buffers"] {
  dict incr by_root [buffer_root $inst {^sg13g2_(buf|inv|dlygate)}]
}

# Each root with the loads below it, against the floor that the fanout limit sets for them. A register's name
# loses its bit indices and its synthesis suffix, so the bits of one bus come together.
set root_rows {}
foreach root [dict keys $by_root] {
  lassign $root type name
  set kind [root_kind $root]
  if {$type eq "port"} {
    set net [[$block findBTerm $name] getNet]
    set driver "port"
  } elseif {$type eq "cell"} {
    set inst [$block findInst $name]
    set net [output_net $inst]
    set driver "$name ([short_master $inst])"
  } else {
    continue
  }
  set signal $kind
  if {[string match "flop*" $kind] || $kind eq "input port"} {
    set signal [regsub -all {\[[0-9]+\]} [regsub {\$.*$} [string map {\\ ""} $name] ""] {[*]}]
  }
  lassign [fanout_tree $net] sinks buffers pins
  lappend root_rows [list [dict get $by_root $root] $buffers [tree_floor $sinks $limit] $sinks [$net getName] \
    $driver $pins $kind $signal]
}
set root_rows [lsort -integer -decreasing -index 0 $root_rows]

proc sum_rows {rows column} {
  set groups [dict create]
  foreach row $rows {
    set key [lindex $row $column]
    if {![dict exists $groups $key]} {
      dict set groups $key {0 0 0 0 0}
    }
    lassign [dict get $groups $key] roots repair buffers floor sinks
    dict set groups $key [list [incr roots] [incr repair [lindex $row 0]] [incr buffers [lindex $row 1]] \
      [incr floor [lindex $row 2]] [incr sinks [lindex $row 3]]]
  }
  set table {}
  dict for {key figures} $groups {
    lappend table [list $key {*}$figures]
  }
  return [lsort -integer -decreasing -index 2 $table]
}

puts "Other repair buffers by root"
puts [format "%-40s %7s %7s %7s %7s %7s" root roots repair buffers floor sinks]
print_rows [sum_rows $root_rows 7] "%-40s %7d %7d %7d %7d %7d"
puts ""

puts "Other repair buffers by root signal (the 15 with the most)"
puts [format "%-52s %7s %7s %7s %7s %7s" signal roots repair buffers floor sinks]
print_rows [lrange [sum_rows $root_rows 8] 0 14] "%-52s %7d %7d %7d %7d %7d"
puts ""

puts "Other repair buffers by the loads below their root"
puts [format "%-40s %7s %7s %7s %7s %7s" loads roots repair buffers floor sinks]
set low 0
foreach high [list $limit [expr {$limit * $limit}] [expr {$limit * $limit * $limit}] ""] {
  set label [expr {$high ne "" ? "[expr {$low + 1}] to $high" : "over $low"}]
  set rows [lmap row $root_rows {
    expr {[lindex $row 3] > $low && ($high eq "" || [lindex $row 3] <= $high) ? [lreplace $row 8 8 $label] : [continue]}
  }]
  print_rows [sum_rows $rows 8] "%-40s %7d %7d %7d %7d %7d"
  set low $high
}
puts ""

puts "Root nets with the most repair buffers below them"
puts [format "%-4s %6s %7s %6s %6s  %-44s %s" rank repair buffers floor sinks "root net" "driver; most common sink pins"]
set rank 0
foreach row [lrange $root_rows 0 19] {
  lassign $row repair buffers floor sinks net driver pins
  set pin_text [lmap {pin number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pins] 0 5] {list $pin $number}]
  incr rank
  puts [format "%-4d %6d %7d %6d %6d  %-44s %s; %s" $rank $repair $buffers $floor $sinks $net $driver \
    [join $pin_text ", "]]
}
puts ""

# FANOUT FLOORS
# The least buffers that a tree needs when no cell drives more than the fanout limit: each level has
# ceil(n / limit) buffers for the n loads below it, up to the level that the source drives alone. The source is
# a port, a clock gate, a clock multiplexer or a reset synchronizer, and it drives up to the limit itself.
puts "Fanout floors at a limit of $limit loads"
puts "A level has ceil(n / $limit) buffers for the n loads below it, and the source drives the top level of up to"
puts "$limit loads itself. Each clock gate and multiplexer on a clock starts a tree of its own."
puts [format "%-36s %7s %7s %7s %7s %7s" tree sources sinks floor actual over]

# The clock network is walked breadth first from all clock ports at once, so each cell belongs to the
# nearest port. Flops, latches and macros end it. Clock gates and multiplexers end one tree and start another.
set clock_ports {clk ring_clk}
set clock_of [dict create]
set segments {}
set queue {}
foreach port $clock_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    puts "FAIL buffer report: there is no clock port $port"
    exit 1
  }
  lappend queue [list [llength $segments] [[$block findBTerm $port] getNet]]
  lappend segments [list $port $port 0 0]
}
set clock_pins [dict create]
set other_on_clock [dict create]
for {set head 0} {$head < [llength $queue]} {incr head} {
  lassign [lindex $queue $head] segment net
  set clock [lindex $segments $segment 0]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || ![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[dict get $kind_of $inst] eq "clock tree buffers"} {
      if {![dict exists $clock_of $inst]} {
        dict set clock_of $inst $clock
        lset segments $segment 3 [expr {[lindex $segments $segment 3] + 1}]
        lappend queue [list $segment [output_net $inst]]
      }
      continue
    }
    lset segments $segment 2 [expr {[lindex $segments $segment 2] + 1}]
    set pin [[$load getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr clock_pins "$clock,SRAM $pin"
      continue
    } elseif {[is_flop $inst]} {
      dict incr clock_pins "$clock,flop $pin"
      continue
    } elseif {[regexp {^sg13g2_dl} $master]} {
      dict incr clock_pins "$clock,latch $pin"
      continue
    }
    dict incr clock_pins "$clock,[string map {sg13g2_ {}} $master] $pin"
    if {![dict exists $clock_of $inst]} {
      dict set clock_of $inst $clock
      if {![regexp {^sg13g2_s?lgcp} $master]} {
        dict set other_on_clock $inst 1
      }
      lappend queue [list [llength $segments] [output_net $inst]]
      lappend segments [list $clock [$inst getName] 0 0]
    }
  }
}
foreach clock $clock_ports {
  set sources 0
  set sinks 0
  set floor 0
  set actual 0
  foreach segment $segments {
    lassign $segment segment_clock name segment_sinks segment_buffers
    if {$segment_clock eq $clock} {
      incr sources
      incr sinks $segment_sinks
      incr floor [tree_floor $segment_sinks $limit]
      incr actual $segment_buffers
    }
  }
  puts [format "%-36s %7d %7d %7d %7d %7d" "clock $clock" $sources $sinks $floor $actual [expr {$actual - $floor}]]
}

# The scan enable and reset trees are the buffers of each root, with every load below them.
set roots [dict create]
foreach kind {"scan-enable tree" "reset trees"} {
  foreach inst [members $kind] {
    dict lappend roots [buffer_root $inst] $inst
  }
}
set tree_pins [dict create]
foreach root [lsort [dict keys $roots]] {
  lassign $root type name
  if {$type eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [output_net [$block findInst $name]]
  }
  lassign [fanout_tree $net] sinks buffers pins
  set floor [tree_floor $sinks $limit]
  set actual [llength [dict get $roots $root]]
  puts [format "%-36s %7d %7d %7d %7d %7d" $name 1 $sinks $floor $actual [expr {$actual - $floor}]]
  dict set tree_pins $name $pins
}
puts ""

puts "Clock trees with the most buffers over their floor"
puts [format "%-44s %-10s %7s %7s %7s %7s" source clock sinks floor actual over]
set rows {}
foreach segment $segments {
  lassign $segment clock name sinks buffers
  lappend rows [list $name $clock $sinks [tree_floor $sinks $limit] $buffers [expr {$buffers - [tree_floor $sinks $limit]}]]
}
foreach row [lrange [lsort -integer -decreasing -index 5 $rows] 0 9] {
  puts [format "%-44s %-10s %7d %7d %7d %7d" {*}$row]
}
set unreached [expr {[llength [members "clock tree buffers"]] - [dict size [dict filter $clock_of script {inst clock} {
  expr {[dict get $kind_of $inst] eq "clock tree buffers"}
}]]}]
puts "Clock tree buffers that no clock port reaches: $unreached"
puts ""

puts "Sinks of the trees by pin"
foreach clock $clock_ports {
  foreach key [lsort [dict keys $clock_pins "$clock,*"]] {
    puts [format "%-36s %-36s %7d" "clock $clock" [lindex [split $key ,] 1] [dict get $clock_pins $key]]
  }
}
foreach name [dict keys $tree_pins] {
  foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $tree_pins $name]] {
    puts [format "%-36s %-36s %7d" $name $pin $count]
  }
}
puts "Cells on the clock network other than buffers and clock gates: [join [lmap inst [dict keys $other_on_clock] {$inst getName}] {, }]"
puts ""

# POWER GROUPS
# Every instance goes to one group for the power table. Clock gates and the cells that pass a clock on join
# the clock tree, and the lockup latch joins the flops.
set groups {
  "macros"                      macros
  "physical: decoupling"        decap
  "physical: fill"              physical
  "physical: antenna diodes"    physical
  "physical: taps and end caps" physical
  "spare cells"                 spares
  "clock tree buffers"          clock_tree
  "SRAM clock gate copies"      clock_tree
  "hold buffers"                hold_buffers
  "scan lockup latch"           flops
  "scan flops"                  flops
  "scan-enable tree"            scan_enable_tree
  "reset trees"                 reset_trees
  "port buffers"                port_buffers
  "other repair buffers"        repair_buffers
  "synthesized buffers"         logic
  "synthesized logic"           logic
}
set group_count [dict create]
set group_file [open $::env(GROUP_FILE) w]
foreach inst [$block getInsts] {
  set kind [dict get $kind_of $inst]
  set group [dict get $groups $kind]
  if {$kind eq "synthesized logic" && ([regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] \
      || [dict exists $other_on_clock $inst])} {
    set group clock_tree
  }
  # The buffers ahead of the register tree and the SRAMs' own trunk run in every cycle of the frame gap too.
  if {$group eq "clock_tree" && [string match clkbuf_register_root_* [$inst getName]]} {
    set group clock_root
  } elseif {$group eq "clock_tree" && [string match *sram* [$inst getName]]} {
    set group sram_clock
  }
  puts $group_file "[$inst getName] $group"
  dict incr group_count $group
}
close $group_file
puts "Instances by power group"
foreach group [lsort [dict keys $group_count]] {
  puts [format "%-40s %7d" $group [dict get $group_count $group]]
}
puts [format "%-40s %7d" total [llength [$block getInsts]]]
