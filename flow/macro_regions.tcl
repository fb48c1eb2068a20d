source flow/geometry.tcl
source flow/clock_sinks.tcl

# ACCESS AND CAPTURE REGISTERS BESIDE EACH MACRO
# A register that drives a macro input (straight or through up to two gates) or takes a macro output (straight
# or through buffers) belongs to that macro, unless another macro claims it too. The placer otherwise pulls the
# capture registers towards the logic that reads them, and the late read data then crosses the channel on a
# long, buffered wire. Each macro's pin edge is cut into windows of about 100 um, and every register is fenced
# beside the pins that it serves, in the first rows outside the macro's row halo.
set window_width 100.0
set region_density 0.5
set halo_y 7.56

proc signal_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc driver_registers {iterm depth} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {$depth == 0} {
      return {}
    }
    set registers {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend registers {*}[driver_registers $input [expr {$depth - 1}]]
      }
    }
    return $registers
  }
  return {}
}

proc load_registers {iterm} {
  set registers {}
  set pending [list [$iterm getNet]]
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
  return $registers
}

# OWNERS
# register name -> list of {macro pin_x}
set owners [dict create]
set macros {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lappend macros $macro
  foreach iterm [signal_pins $macro] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[$iterm isOutputSignal]} {
      set registers [load_registers $iterm]
    } else {
      set registers [driver_registers $iterm 2]
    }
    foreach register [lsort -unique $registers] {
      dict lappend owners [$register getName] [list [$macro getName] $pin_x]
    }
  }
}

# REGIONS
set region_count 0
set member_count 0
foreach macro $macros {
  set macro_name [$macro getName]
  set box [$macro getBBox]

  # Window of each register that this macro alone claims, by the mean of its pins' positions.
  set windows [dict create]
  set window_total [expr {int(ceil(([$box xMax] - [$box xMin]) / ($window_width * $dbu)))}]
  set window_size [expr {double([$box xMax] - [$box xMin]) / $window_total}]
  dict for {name claims} $owners {
    if {[llength [lsort -unique [lmap claim $claims {lindex $claim 0}]]] != 1 || [lindex $claims 0 0] ne $macro_name} {
      continue
    }
    set sum 0.0
    foreach claim $claims {
      set sum [expr {$sum + [lindex $claim 1]}]
    }
    set window [expr {int(($sum / [llength $claims] - [$box xMin]) / $window_size)}]
    set window [expr {max(0, min($window_total - 1, $window))}]
    set inst [$block findInst $name]
    if {[$inst getGroup] eq "NULL"} {
      dict lappend windows $window $inst
    }
  }

  # Pins face down unless the macro is mirrored about x.
  set faces_down [expr {[$macro getOrient] ne "MX"}]
  dict for {window members} $windows {
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set x0 [expr {round([$box xMin] + $window * $window_size)}]
    set x1 [expr {round([$box xMin] + ($window + 1) * $window_size)}]
    set rows [expr {max(2, int(ceil($area / ($region_density * ($x1 - $x0) / $dbu) / $row_height)))}]
    set depth [expr {round($rows * $row_height * $dbu)}]
    set halo [expr {round($halo_y * $dbu)}]
    if {$faces_down} {
      set y1 [expr {[$box yMin] - $halo}]
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 [expr {[$box yMax] + $halo}]
      set y1 [expr {$y0 + $depth}]
    }
    set name "macro_${region_count}"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    incr region_count
    incr member_count [llength $members]
  }
}
puts "Macro regions: $member_count access and capture registers in $region_count regions beside [llength $macros] macros"
