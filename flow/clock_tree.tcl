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
# The SRAMs' clock pins are taken off the tree while it is built, and each SRAM is then hung from its own
# gated branch (below).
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
# same branch takes clk and arrives with the core's registers. The tree is built of buffers alone, within the
# skew bound of the settings, by the router's own builder (CLOCK_TREE_BUILD_TCL).
source $::env(CLOCK_TREE_BUILD_TCL)

# SRAM CLOCKS
# A macro's input pins ask for about 0.3 ns of hold at the fast corner, while its access registers launch
# 0.2 ns after their clock; its read data leaves over 2.8 ns after the clock at the slow corner and binds setup
# at the capture registers. Both sides gain when the macro's clock comes earlier than its registers' clocks:
# the inputs have several nanoseconds of setup in hand, and the read data's hold is over a nanosecond. Each
# SRAM is therefore clocked from the output of the clock gate above its capture registers, the earliest gated
# point of its branch, through two buffers of its own, so it takes the edge up to four tree levels ahead of the
# registers around it. A macro whose branch has no gate is hung one level below the root.
set count 0
dict for {macro_name pin_names} $macro_pins {
  set macro [$block findInst $macro_name]
  lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set registers [lsort -command [list apply {{x y a b} {expr {[distance $a $x $y] - [distance $b $x $y]}}} $pin_x $pin_y] \
    [capture_registers $macro]]
  if {![llength $registers]} {
    error "no capture register for $macro_name"
  }
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  set below $net
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set net $below
      break
    }
    set driver_inst [$driver getInst]
    if {[$driver_inst findITerm GCLK] ne "NULL"} {
      break
    }
    if {![regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]]} {
      error "unexpected cell [$driver_inst getName] in the clock path of $macro_name"
    }
    set below $net
    set net [[input_of $driver_inst] getNet]
  }
  if {[llength [$net getITerms]] + 1 > $::env(CTS_CLUSTER_SIZE)} {
    error "no room on [$net getName] for the clock of $macro_name"
  }
  # One buffer beside the source drives the wire across, and one beside the macro drives its clock pins, so
  # the long wire does not set the slew at the pins.
  set source [driver_of $net]
  if {$source ne "NULL"} {
    lassign [$source getAvgXY] found source_x source_y
  } else {
    lassign [list $pin_x $pin_y] source_x source_y
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set drive [odb::dbInst_create $block $master "clkbuf_sram_${count}_drive"]
  [$drive findITerm A] connect $net
  set across [odb::dbNet_create $block "clknet_sram_${count}_drive"]
  $across setSigType CLOCK
  [$drive findITerm X] connect $across
  $drive setLocation [expr {round($source_x)}] [expr {round($source_y)}]
  $drive setPlacementStatus PLACED

  set copy [odb::dbInst_create $block $master "clkbuf_sram_$count"]
  [$copy findITerm A] connect $across
  set sram_net [odb::dbNet_create $block "clknet_sram_$count"]
  $sram_net setSigType CLOCK
  [$copy findITerm X] connect $sram_net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $sram_net
  }
  $copy setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $copy setPlacementStatus PLACED
  puts "Clock tree: $macro_name clocked from [$net getName]"
  incr count
}
detailed_placement
puts "Clock tree: [dict size $macro_pins] SRAMs clocked from their gates"
