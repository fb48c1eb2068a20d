set corner $::env(CORNER)
set design $::env(DESIGN)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL missing view: $path"
    exit 1
  }
}

# FILES
set sdcs $::env(SDC_FILES)
set compares $::env(COMPARE_SDC_FILES)
foreach path [concat $::env(NETLIST_FILE) $::env(PHYSICAL_NETLIST_FILE) $::env(SPEF_FILE) [dict values $sdcs] \
    [dict values $compares]] {
  need $path
}

# The block's models are read in sessions of their own, since the timer takes two cells of one name in two libraries
# for corners of each other.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# NETLISTS
# The logical netlist must link on its own. The physical one, with the antenna diodes that the parasitics name,
# is the one timed.
read_verilog $::env(NETLIST_FILE)
link_design $design
set logical [llength [get_cells *]]
puts "logical netlist: $logical instances, [llength [get_ports *]] ports"
read_verilog $::env(PHYSICAL_NETLIST_FILE)
link_design $design
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "physical netlist: [llength [get_cells *]] instances, [llength $ports] ports"
if {$logical == 0 || [llength [get_cells *]] <= $logical} {
  fail "the physical netlist holds no more instances than the logical one"
}

# PARASITICS
# Every net that has a load must be annotated. Nets left out may only be single outputs with nothing on them.
read_spef $::env(SPEF_FILE)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loose 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} continue
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    fail "parasitics: $name drives a loaded net without parasitics"
  } else {
    incr loose
  }
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "parasitics [file tail $::env(SPEF_FILE)]: $unannotated drivers unannotated, $loose of them on nets without a load"

# CONSTRAINTS
# One mode each. The compare modes hold the same constraints without drivers and without reference pins, so the
# model, which has no inner pins, can be timed against exactly the same budgets.
set all_sdcs [dict merge $sdcs $compares]
dict for {mode path} $all_sdcs {
  read_sdc -mode $mode $path
}
read_spef -name $corner $::env(SPEF_FILE)
dict for {mode path} $all_sdcs {
  define_scene ${corner}_$mode -mode $mode -liberty $::env(LIB_FILES) -spef $corner
}

proc worst {scene side} {
  set worst ""
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The timer counts the ring node's registers as clocked by both clocks in every mode, with the committed constraints
# as well, although the clock mux's select is held: that count is reported, not judged.
dict for {mode path} $sdcs {
  set_mode $mode
  with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  set setup [string trim $setup]
  if {$setup ne ""} {
    fail "$mode: check_setup reports\n$setup"
  }
  with_output_to_variable setup { check_setup -multiple_clock }
  set clocked 0
  regexp {There are (\d+) register/latch pins with multiple clocks} $setup -> clocked
  set late [worst ${corner}_$mode max]
  set early [worst ${corner}_$mode min]
  puts [format "constraints %s at %s: worst setup slack %.3f ns, worst hold slack %.3f ns, %d register pins with two clocks" \
    $mode $corner $late $early $clocked]
}

# PORT TABLE
# Worst setup and hold slack from each input and to each output in the compare modes, for the model comparison:
# first over the checks against a clock, then over the paths that a set_max_delay bounds without clock latency (the
# resets and the crossings between the two clocks).
proc port_slacks {scene direction port delay} {
  set found {}
  foreach kind {checks bounds} groups [list [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {{path delay}}] {
    set worst ""
    foreach group $groups {
      if {![sta::is_path_group_name $group]} continue
      if {$direction eq "input"} {
        set ends [find_timing_paths -scenes $scene -from $port -path_delay $delay -path_group [list $group] -group_path_count 1]
      } else {
        set ends [find_timing_paths -scenes $scene -to $port -path_delay $delay -path_group [list $group] -group_path_count 1]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend found [expr {$worst eq "" ? "-" : $worst}]
  }
  return $found
}

dict for {mode path} $compares {
  set_mode $mode
  set table [open [file join $::env(TABLE_DIR) ${mode}_$corner.txt] w]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    lassign [port_slacks ${corner}_$mode $direction $port max] late late_bound
    lassign [port_slacks ${corner}_$mode $direction $port min] early early_bound
    puts $table [list [get_full_name $port] $direction $late $early $late_bound $early_bound]
  }
  close $table
}

if {$failures} {
  puts "TIMING READ-BACK FAIL at $corner: $failures faults"
  exit 1
}
puts "TIMING READ-BACK PASS at $corner"
