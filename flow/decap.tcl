set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SOURCES
# The grid is fed at the block's TopMetal2 taps, as in the drop check.
set sources [file join $::env(RESULTS_DIR) decap_VDD.vsrc]
set vsrc [open $sources w]
set taps 0
foreach bterm [[$block findNet VDD] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      puts $vsrc [format "%.3f, %.3f, %.3f, 1.200" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {min([$box getDX], [$box getDY]) / double($dbu)}]]
      incr taps
    }
  }
}
close $vsrc
if {!$taps} {
  error "decap: VDD has no TopMetal2 tap"
}

# DECOUPLING
# The cells go where the drop is largest with only the clock network switching, which is the charge drawn at the
# clock edge: by the tree, the clock gates, the SRAMs' clock pins and the registers.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_power_activity -input -activity 0
analyze_power_grid -net VDD -corner slow -vsrc $sources
set before [llength [$block getInsts]]
insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS) -net VDD
set_power_activity -input -activity 0.1
global_connect

set added 0
set capacitance 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern cell_cap} $::env(DECAP_CELLS) {
    if {[string match $pattern $master]} {
      incr added
      set capacitance [expr {$capacitance + $cell_cap}]
    }
  }
}
if {!$added || [llength [$block getInsts]] - $before != $added} {
  error "decap: $added decoupling cells in the design after inserting [expr {[llength [$block getInsts]] - $before}]"
}
puts [format "Decap: %d cells, %.1f pF against a target of %s pF" $added $capacitance $::env(DECAP_TARGET_CAP)]
