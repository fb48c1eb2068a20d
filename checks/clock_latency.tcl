proc fail {message} {
  puts "FAIL clock latency: $message"
  exit 1
}

# INPUTS
foreach name {LIB_FILES LEF_FILES DEF_FILE SPEF_FILE SDC_FILE CORNER CLOCKS MIN_ANNOTATED_PCT REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(LEF_FILES) $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
set corner $::env(CORNER)

# DESIGN
foreach lib $::env(LIB_FILES) {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
foreach lef $::env(LEF_FILES) {
  if {[catch {read_lef $lef} message]} {
    fail "$lef: $message"
  }
}
if {[catch {read_def $::env(DEF_FILE)} message] || [ord::get_db_block] eq "NULL"} {
  fail "$::env(DEF_FILE) holds no design"
}

# PARASITICS
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  fail "$::env(SPEF_FILE): $message"
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "the parasitic annotation report has no driver counts"
}
set nets [llength [get_nets -hierarchical *]]
set annotated_pct [expr {100.0 * ($nets - $unannotated - $partial) / max($nets, 1)}]
set report [open $::env(REPORT_FILE) w]
puts $report [format "parasitics %s nets %d unannotated %d partial %d annotated %.1f%%" \
  $corner $nets $unannotated $partial $annotated_pct]
if {$annotated_pct < $::env(MIN_ANNOTATED_PCT)} {
  fail [format "only %.1f%% of the nets are fully annotated from %s" $annotated_pct $::env(SPEF_FILE)]
}

# CONSTRAINTS
# The functional constraints with the tree built, so the port budgets count from the mean arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "$::env(SDC_FILE): $message"
}
set_propagated_clock [all_clocks]

# LATENCY AT THE REGISTERS
# Flops and latches, as the port budgets count them, and the macros apart. The SRAMs' Liberty does not mark
# them as macros, so they are told by their LEF class. Clock gates are not sinks of the tree.
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
foreach clock $::env(CLOCKS) {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$::env(SDC_FILE) defines no clock $clock"
  }
  set head "($clock ^) r "
  foreach kind {registers macros} {
    set count($kind) 0
    set middle_sum($kind) 0.0
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $block_masters} {
      set kind macros
    } else {
      set kind registers
    }
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    if {!$count($kind) || $early < $early_min($kind)} {
      set early_min($kind) $early
      set early_pin($kind) [get_full_name $pin]
    }
    if {!$count($kind) || $late > $late_max($kind)} {
      set late_max($kind) $late
      set late_pin($kind) [get_full_name $pin]
    }
    set middle_sum($kind) [expr {$middle_sum($kind) + ($early + $late) / 2.0}]
    incr count($kind)
  }
  if {!$count(registers)} {
    fail "no register clock pin of $clock has an arrival"
  }
  puts $report [format "%s latency %s min %.3f max %.3f mean %.3f pins %d budget_mean %.3f" \
    $clock $corner $early_min(registers) $late_max(registers) [expr {$middle_sum(registers) / $count(registers)}] \
    $count(registers) [mean_clock_arrival $clock]]
  if {$count(macros)} {
    puts $report [format "%s macro latency %s min %.3f max %.3f mean %.3f pins %d" \
      $clock $corner $early_min(macros) $late_max(macros) [expr {$middle_sum(macros) / $count(macros)}] $count(macros)]
  }
  foreach kind {registers macros} {
    if {$count($kind)} {
      puts "$clock $kind $corner: earliest $early_pin($kind), latest $late_pin($kind)"
    }
  }
}

# ROOT INSERTION
# The late arrival of clk at the SRAM trunk's root and at the two ends of the register root chain, from the port.
set head "(clk ^) r "
set chain {}
foreach cell [get_cells -quiet clkbuf_register_root_*] {
  lappend chain [get_full_name $cell]
}
set chain [lsort -dictionary $chain]
if {![llength $chain] || ![llength [get_cells -quiet clkbuf_sram_root]]} {
  fail "the layout has no SRAM trunk root or no register root chain"
}
set root_pins [list trunk clkbuf_sram_root/A chain_in [lindex $chain 0]/A chain_out [lindex $chain end]/X]
set insertion {}
foreach {name pin} $root_pins {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of clk at $pin"
  }
  lappend insertion $name [format %.3f $late]
}
puts $report [format "clk root insertion %s %s chain_buffers %d" $corner $insertion [llength $chain]]

# PORT MARGINS
set groups [list \
  pixel_in {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast} in \
  pixel_ready {s_axis_tready} out \
  stream_out {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast} out \
  stream_ready {m_axis_tready} in \
  ring_in {ring_in_data[*] ring_in_valid} in \
  ring_out {ring_out_data[*] ring_out_valid} out \
  scan_in {test_scan_in[*]} in \
  test_out {test_scan_out[*] test_bist_done test_bist_fail} out]
foreach {group names side} $groups {
  set ports [get_ports -quiet $names]
  if {![llength $ports]} {
    fail "the design has no ports $names"
  }
  set slacks {}
  foreach delay {max min} {
    if {$side eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} {
      fail "no $delay path is timed at the $group ports"
    }
    set path [lindex $paths 0]
    lappend slacks [get_property $path slack]
    puts [format "%s %s %s: %s to %s" $group $corner $delay \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report [format "port %s %s setup %.3f hold %.3f" $group $corner {*}$slacks]
}
close $report
