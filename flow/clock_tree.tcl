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
  if {[string match ${prefix}u_clock_gate_*.u_cell $name] || [string match ${prefix}g_bank*.u_bank.u_clock_gate.u_cell $name]} {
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
# A macro's input pins ask for 0.30 to 0.38 ns of hold at the fast corner, while its access registers launch
# about 0.15 ns after their clock. Its read data leaves 2.7 ns or more after its own clock and binds setup at the
# capture registers. Both sides gain when the macro's clock comes well ahead of its registers' clocks, since the
# inputs have several nanoseconds of setup in hand and the read data over a nanosecond of hold. Hung from its
# gate's output, a macro led its registers by only 0.12 to 0.31 ns at the fast corner, because the tree places
# each gate as deep as its registers allow, and the macro inputs took 1,800 hold buffers.
#
# Each SRAM is therefore clocked through a copy of its gate, with the same enables. The copies hang from a trunk
# of their own off the clock port, which the tree builder buffers on its own (CLOCK_TREE_BUILD_TCL), so the register
# tree stays as it was built.
set clock_port_net [[$block findBTerm clk] getNet]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_root [odb::dbInst_create $block $master "clkbuf_sram_root"]
[$trunk_root findITerm A] connect $clock_port_net
set trunk_net [odb::dbNet_create $block "clknet_sram_root"]
$trunk_net setSigType CLOCK
[$trunk_root findITerm X] connect $trunk_net
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# ROOT COLUMN
# The trunk's root and the register root chain stand in a column above the clock pin. Where a macro covers that
# column, as the lower bank row of two does, the column runs down from the pin into the short leg's corner.
set root_x $port_x
set root_direction 1
set column_top [expr {$port_y + round((5 + $::env(REGISTER_ROOT_BUFFERS)) * $row_height * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && $port_x > [$box xMin] - $macro_halo_x * $dbu && $port_x < [$box xMax] + $macro_halo_x * $dbu
      && [$box yMin] - $macro_halo_y * $dbu < $column_top && [$box yMax] > $port_y} {
    set root_x [expr {round(($notch_x - $margin_x - 20.0) * $dbu)}]
    set root_direction -1
  }
}
$trunk_root setLocation $root_x [expr {$port_y + $root_direction * round(2 * $row_height * $dbu)}]
$trunk_root setPlacementStatus PLACED

set count 0
dict for {macro_name pin_names} $macro_pins {
  set macro [$block findInst $macro_name]
  set registers [capture_registers $macro]
  if {![llength $registers]} {
    error "no capture register for $macro_name"
  }

  # GATE ABOVE THE CAPTURE REGISTERS
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  set gate "NULL"
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[$driver_inst findITerm GCLK] ne "NULL"} {
      set gate $driver_inst
      break
    }
    if {![regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]]} {
      error "unexpected cell [$driver_inst getName] in the clock path of $macro_name"
    }
    set net [[input_of $driver_inst] getNet]
  }

  # GATE COPY
  # The copy stands beside the gate and takes every input of the gate but its clock, which comes from the trunk.
  # A macro whose registers have no gate hangs on the trunk itself.
  set source_net $trunk_net
  lassign [list $port_x $port_y] source_x source_y
  if {$gate ne "NULL"} {
    set copy [odb::dbInst_create $block [$gate getMaster] "clkgate_sram_$count"]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    [$copy findITerm CLK] connect $trunk_net
    set source_net [odb::dbNet_create $block "clknet_sram_${count}_gated"]
    $source_net setSigType CLOCK
    [$copy findITerm GCLK] connect $source_net
    lassign [$gate getLocation] source_x source_y
    $copy setLocation $source_x [expr {$source_y - round($row_height * $dbu)}]
    $copy setPlacementStatus PLACED
  }

  # WAY TO THE MACRO
  # A buffer beside the copy drives the way across, a repeater stands every SRAM_CLOCK_REPEAT um along it, first
  # across and then up or down, and a buffer beside the macro drives its clock pins, so no wire sets the slew.
  lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set span_x [expr {double($pin_x - $source_x) / $dbu}]
  set span_y [expr {double($pin_y - $source_y) / $dbu}]
  set steps [expr {int((abs($span_x) + abs($span_y)) / $::env(SRAM_CLOCK_REPEAT)) + 1}]
  set net $source_net
  for {set step 0} {$step <= $steps} {incr step} {
    set name [expr {$step == 0 ? "clkbuf_sram_${count}_drive" : ($step == $steps ? "clkbuf_sram_$count" \
      : "clkbuf_sram_${count}_repeat_$step")}]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set along [expr {double($step) / $steps * (abs($span_x) + abs($span_y))}]
    if {$along <= abs($span_x)} {
      set x [expr {$source_x + round(($span_x < 0 ? -$along : $along) * $dbu)}]
      set y $source_y
    } else {
      set x $pin_x
      set rest [expr {$along - abs($span_x)}]
      set y [expr {$source_y + round(($span_y < 0 ? -$rest : $rest) * $dbu)}]
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  puts "Clock tree: $macro_name clocked through [expr {$gate eq "NULL" ? "the trunk" : "a copy of [$gate getName]"}]"
  incr count
}
detailed_placement
build_trunk $trunk_net

# REGISTER ROOT DELAY
# The trunk reaches the farthest copies about as late as the register tree reaches its registers. The register
# tree alone therefore starts behind a chain of buffers at the port (REGISTER_ROOT_BUFFERS). The chain delays every
# register alike, so paths between registers keep their skew and the port budgets follow the registers, while
# every SRAM leads its registers by the chain's delay more.
set chain {}
for {set index 0} {$index < $::env(REGISTER_ROOT_BUFFERS)} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "clkbuf_register_root_$index"]
  set net [odb::dbNet_create $block "clknet_register_root_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation $root_x [expr {$port_y + $root_direction * round((4 + $index) * $row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend chain $buffer
}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] ne $trunk_root} {
    $iterm disconnect
    $iterm connect [[[lindex $chain end] findITerm X] getNet]
  }
}
set input $clock_port_net
foreach buffer $chain {
  [$buffer findITerm A] connect $input
  set input [[$buffer findITerm X] getNet]
}
detailed_placement
puts "Clock tree: [dict size $macro_pins] SRAMs clocked through gate copies on their trunk, registers behind\
  $::env(REGISTER_ROOT_BUFFERS) buffers"
