read_db $::env(ODB_FILE)

# VIA RESISTANCE
# The extraction rules hold no via resistance, and the flow's RC settings put 2 ohm on the lower cuts. Every cut
# layer gets the resistance that the technology LEF states, as at sign-off.
set tech [[ord::get_db] getTech]
set tech_lef [open $::env(TECH_LEF)]
foreach line [split [read $tech_lef] "\n"] {
  set line [regsub {#.*$} $line {}]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set type ""
    set ohms ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> found]} {
    set type $found
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> found] && $ohms eq ""} {
    set ohms $found
  } elseif {[info exists name] && [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
    if {$type eq "CUT" && $ohms ne ""} {
      set layer [$tech findLayer $name]
      puts [format "%-8s %6.2f ohm a cut, was %.2f" $name $ohms [$layer getResistance]]
      $layer setResistance $ohms
    }
    unset name
  }
}
close $tech_lef

# NOMINAL PARASITICS
# The platform's rules for IHP hold one nominal model, so the corners are scaled from this one file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
