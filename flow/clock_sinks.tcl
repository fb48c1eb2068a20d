proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# Registers that a clock net reaches, through the clock gates below it.
proc clock_sinks {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $registers
}
