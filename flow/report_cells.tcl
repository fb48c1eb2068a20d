read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc buffer_root {inst} {
  set seen 0
  while {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && $seen < 50} {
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

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind "macros"
  } elseif {[string match sg13g2_decap_* [$master getName]]} {
    set kind "physical: decoupling"
  } elseif {$type eq "CORE_SPACER"} {
    set kind "physical: fill"
  } elseif {[string match spare_* $name]} {
    set kind "spare cells"
  } elseif {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antennanp* [$master getName]]} {
    set kind "physical: antenna diodes"
  } elseif {$type eq "CORE_WELLTAP" || [string match TAP_* $name] || [string match PHY_* $name]} {
    set kind "physical: taps and end caps"
  } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
    set kind "clock tree buffers"
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
  } elseif {[string match scan_lockup_* $name]} {
    set kind "scan lockup latch"
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    set kind "scan flops"
  } elseif {[regexp {^sg13g2_buf_} [$master getName]] || [regexp {^(rebuffer|fanout|max_cap|load_slew|split|wire|input|output)} $name]} {
    set root [buffer_root $inst]
    if {$root eq "port test_scan_en"} {
      set kind "scan-enable tree"
    } elseif {$root in {"port rst_n" "port ring_rst_n"} || [string match "cell u_reset_sync*" $root] \
        || [string match "cell u_cdc.u_*reset_sync*" $root]} {
      set kind "reset trees"
    } elseif {[regexp {^(input|output)} $name]} {
      set kind "port buffers"
    } elseif {[regexp {^(rebuffer|fanout|max_cap|load_slew|split|wire)} $name]} {
      set kind "other repair buffers"
    } else {
      set kind "synthesized buffers"
    }
  } else {
    set kind "synthesized logic"
  }
  dict incr counts $kind
}

set placed 0
puts "Cells by kind"
foreach kind [lsort [dict keys $counts]] {
  puts [format "%-32s %7d" $kind [dict get $counts $kind]]
  if {![string match physical* $kind]} {
    incr placed [dict get $counts $kind]
  }
}
puts [format "%-32s %7d" "total without physical cells" $placed]

# HOLD BUFFERS BY ENDPOINT
# Each chain of hold buffers is followed to the pins that it finally drives.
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
        } elseif {[$load_inst findITerm CLK] ne "NULL" && [$load_inst findITerm Q] ne "NULL"} {
          lappend kinds "flops"
        } elseif {[string match hold* [$load_inst getName]] || [regexp {^sg13g2_(buf|dlygate)} [$load_master getName]]} {
          lappend pending $load_inst
        } else {
          lappend kinds "logic"
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

set by_endpoint [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr by_endpoint [join [endpoint_kind $inst] " and "]
  }
}
puts "Hold buffers by endpoint"
foreach kind [lsort [dict keys $by_endpoint]] {
  puts [format "%-32s %7d" $kind [dict get $by_endpoint $kind]]
}
