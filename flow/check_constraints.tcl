# Each mode's constraints are read into the placed design. A name that matches nothing, an unconstrained
# endpoint, an unclocked register or a loop fails the check.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set mode $::env(MODE)
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}

set faults {}
foreach line [split "$sdc_log\n$setup_log" "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults $line
  }
}
if {[llength $faults]} {
  puts "Constraint check, mode $mode:"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "Constraint check, mode $mode: clean"
