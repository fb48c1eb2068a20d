source flow/geometry.tcl

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Registers that take a macro's read data, straight or through buffers and inverters.
proc capture_registers {macro} {
  set registers {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  lsort -unique $registers
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

set clock_net [[$block findBTerm clk] getNet]

# ROOT-LEVEL GATES
# The gates of the top level (lanes and read network, update and line buffers, motion) and of each bank tile
# move to the inner corner beside the clock pin and the sequencer that enables them, so each gated branch
# leaves the root on its own and its whole span stops with its enable. Gates inside other units stay with
# their registers.
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match u_clock_gate_*.u_cell $name] || [string match g_bank*.u_bank.u_clock_gate.u_cell $name]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_x [expr {$notch_x - $margin_x - 40.0}]
set gate_y [expr {$notch_y - 4 * $row_height}]
set index 0
foreach gate $gates {
  set x [expr {$gate_x - ($index % 5) * 8 * $site_width}]
  set y [expr {$gate_y - ($index / 5) * $row_height}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr index
}
detailed_placement
puts "Clock tree: [llength $gates] root-level gates at the inner corner"

# SRAM CLOCK PINS
# The tree builder clocks a macro well ahead of the registers around it. The SRAMs' clock pins are taken off the
# tree while it is built, and each SRAM is then hung beside its capture register (below).
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend macro_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}

# TREES
# One tree from clk. The ring node's registers stand behind the ring clock mux, which the builder treats as part
# of the tree: in functional mode that branch is the ring_clk tree, fed through the mux, and in scan shift the
# same branch takes clk and arrives with the core's registers.
# Buffers only: the stock step copies every inverter of a clock network out to its loads, which would leave
# the cells above them with up to 35 loads against the fanout limit of 8.
clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -no_inverters

# SRAM BALANCE
# Each SRAM's clock pins get a copy of the leaf cell that clocks one of its capture registers, fed from the same
# branch, so macro and capture register take the same edge. The branch must stay within the fanout limit of 8.
set count 0
dict for {macro_name pin_names} $macro_pins {
  set macro [$block findInst $macro_name]
  lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set chosen ""
  foreach register [lsort -command [list apply {{x y a b} {expr {[distance $a $x $y] - [distance $b $x $y]}}} $pin_x $pin_y] \
      [capture_registers $macro]] {
    set leaf [driver_of [[$register findITerm CLK] getNet]]
    if {$leaf eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set branch [[input_of [$leaf getInst]] getNet]
    if {[llength [$branch getITerms]] <= $::env(CTS_CLUSTER_SIZE)} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "no branch with room for the clock of $macro_name"
  }
  set leaf_inst [$chosen getInst]
  set copy [odb::dbInst_create $block [$leaf_inst getMaster] "clkbuf_sram_$count"]
  [input_of $copy] connect [[input_of $leaf_inst] getNet]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$copy findITerm [[$chosen getMTerm] getName]] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  $copy setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $copy setPlacementStatus PLACED
  incr count
}
puts "Clock tree: [dict size $macro_pins] SRAMs clocked beside their capture registers"
