# Setup at the slow corner in one mode, on the placed design with wires estimated from placement.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# PLANNED SRAM LEAD
# Clocks are ideal before the tree, so every macro is clocked with its registers. SRAM_CLOCK_LEAD (ns) sets the
# macros' clock pins that far ahead, as the SRAM trunk and the register root chain will after the tree.
set lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] && $::env(SRAM_CLOCK_LEAD) ne "" ? $::env(SRAM_CLOCK_LEAD) : 0}]
set read_pins {}
if {$lead != 0} {
  set clock_pins {}
  foreach cell [get_cells *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        if {[string match *CLK $name]} {
          lappend clock_pins $pin
        } elseif {[string match {[AB]_DOUT*} $name]} {
          lappend read_pins $pin
        }
      }
    }
  }
  set_clock_latency [expr {-$lead}] $clock_pins
  puts [format "SRAM clock lead: %d macro clock pins %.3f ns ahead of the ideal clock" [llength $clock_pins] $lead]
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
if {[llength $read_pins]} {
  puts "SRAM read: the worst path through the macros' read data"
  report_checks -path_delay max -through $read_pins -fields {slew cap fanout} -digits 3
}
