# CELL KINDS
# Kinds are read from names and masters: the flow names its clock, hold and repair cells by the step that added
# them. Buffers and inverters are followed up to the cell or port that drives them.
set ::instance_prefix [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}]

proc buffer_root {inst {through {^sg13g2_(buf|inv|dlygate)}}} {
  set seen 0
  while {[regexp $through [[$inst getMaster] getName]] && $seen < 50} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst $driver
    incr seen
  }
  return "cell [$inst getName]"
}

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return "macros"
  } elseif {[string match sg13g2_decap_* [$master getName]]} {
    return "physical: decoupling"
  } elseif {$type eq "CORE_SPACER"} {
    return "physical: fill"
  } elseif {[string match spare_* $name]} {
    return "spare cells"
  } elseif {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antennanp* [$master getName]]} {
    return "physical: antenna diodes"
  } elseif {$type eq "CORE_WELLTAP" || [string match TAP_* $name] || [string match PHY_* $name]} {
    return "physical: taps and end caps"
  } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
    return "clock tree buffers"
  } elseif {[string match clkgate_sram_* $name]} {
    return "SRAM clock gate copies"
  } elseif {[string match hold* $name]} {
    return "hold buffers"
  } elseif {[string match ${::instance_prefix}scan_lockup_* $name]} {
    return "scan lockup latch"
  } elseif {[is_flop $inst]} {
    return "scan flops"
  } elseif {[regexp {^sg13g2_buf_} [$master getName]] || [regexp {^(rebuffer|fanout|max_cap|load_slew|split|wire|input|output)} $name]} {
    set root [buffer_root $inst]
    if {$root eq "port test_scan_en"} {
      return "scan-enable tree"
    } elseif {$root in {"port rst_n" "port ring_rst_n"} || [string match "cell ${::instance_prefix}u_reset_sync*" $root] \
        || [string match "cell ${::instance_prefix}u_cdc.u_*reset_sync*" $root]} {
      return "reset trees"
    } elseif {[regexp {^(input|output)} $name]} {
      return "port buffers"
    } elseif {[regexp {^(rebuffer|fanout|max_cap|load_slew|split|wire)} $name]} {
      return "other repair buffers"
    } else {
      return "synthesized buffers"
    }
  }
  return "synthesized logic"
}

proc endpoint_kind {inst} {
  set kinds {}
  set pending [list $inst]
  set seen 0
  while {[llength $pending] && $seen < 200} {
    set pending [lassign $pending current]
    incr seen
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend kinds "output ports"
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set load_inst [$load getInst]
        set load_master [$load_inst getMaster]
        if {[$load_master isBlock]} {
          lappend kinds "SRAM inputs"
        } elseif {[is_flop $load_inst]} {
          lappend kinds "flops"
        } elseif {[string match hold* [$load_inst getName]] || [regexp {^sg13g2_(buf|dlygate)} [$load_master getName]]} {
          lappend pending $load_inst
        } else {
          lappend kinds "logic"
        }
      }
    }
  }
  return [join [lsort -unique $kinds] " and "]
}
