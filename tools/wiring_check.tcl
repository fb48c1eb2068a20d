# WIRING CHECK
# The router's own check for opens and shorts in the routed wires. Its count goes to ::wiring_faults, and a report
# without the count stops the run.
tee -variable wiring check_wiring
if {![regexp {check_wiring: ([0-9]+) faults} $wiring -> ::wiring_faults]} {
  puts "FAIL the wiring check gave no count of faults"
  exit 1
}
