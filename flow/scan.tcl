proc synchronizer_paths {netlist top} {
  set children {}
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
      set module $name
    } elseif {[regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\($} $line -> cell instance]} {
      dict lappend children $module [list $cell [string map {\\ {}} $instance]]
    }
  }
  close $file
  set paths {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {![dict exists $children $module]} {
      continue
    }
    foreach child [dict get $children $module] {
      lassign $child cell instance
      set child_path [string trimleft "$path/$instance" /]
      if {[regexp {^nuc_(reset_)?sync} $cell]} {
        lappend paths $child_path
      } elseif {[dict exists $children $cell]} {
        lappend pending [list $cell $child_path]
      }
    }
  }
  return $paths
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc scan_units {flops synchronizers} {
  set prefix_of {}
  foreach inst $flops {
    set name [plain_name [$inst getName]]
    foreach path $synchronizers {
      if {[string first "$path/" $name] == 0} {
        dict set prefix_of [$inst getName] $path
      }
    }
  }
  set next {}
  set led {}
  foreach name [dict keys $prefix_of] {
    set inst [[ord::get_db_block] findInst $name]
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [$driver getName]
    if {[dict exists $prefix_of $driver_name] && [dict get $prefix_of $driver_name] eq [dict get $prefix_of $name]} {
      dict set next $driver_name $name
      dict set led $name 1
    }
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $led $name]} {
      continue
    }
    set unit [list $name]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend unit $name
    }
    lappend units $unit
  }
  return $units
}
