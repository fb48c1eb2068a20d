source flow/polygon.tcl
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach path [concat $::env(TECH_LEF) $::env(LEF_FILE) $::env(PIN_FILE) $::env(DEF_FILE) $::env(LEF_FILES)] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL missing view: $path"
    exit 1
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ABSTRACT
# The L on the OVERLAP layer, and every signal and grid layer closed.
read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)
set db [ord::get_db]
set design $::env(DESIGN)
set master [$db findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "FAIL [file tail $::env(LEF_FILE)] holds no block $design"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
}
set counts [lmap {layer boxes} $obstructions { format "%s %d" $layer [llength $boxes] }]
puts "abstract: block $design, [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um,\
  [llength [$master getMTerms]] pins, obstructions [join $counts {, }]"
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $obstructions $layer]} {
    fail "the abstract has no obstruction on $layer"
  }
}

# PIN CHANNELS
# Each pin shape of the table must be in the abstract, and no obstruction of its layer may reach into its channel.
set table [open $::env(PIN_FILE)]
gets $table
set channels 0
while {[gets $table line] >= 0} {
  lassign [split $line ,] name direction layer edge gap x0 y0 x1 y1 cx0 cy0 cx1 cy1
  set pin [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  set channel [lmap value [list $cx0 $cy0 $cx1 $cy1] { expr {round($value * $dbu)} }]
  set mterm [$master findMTerm $name]
  set found 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer && [box_of $box] eq $pin} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "$name: no $layer pin shape at $x0 $y0 $x1 $y1 in the abstract"
  }
  foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    if {[overlaps $box $channel]} {
      fail "$name: the $layer obstruction at [lmap value $box { expr {$value / double($dbu)} }] closes its channel"
    }
  }
  incr channels
}
close $table
puts "pin channels: $channels pin shapes checked against the obstructions of their layers"

# DEF
# The same ports and outline as the abstract.
foreach path $::env(LEF_FILES) {
  read_lef $path
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "the DEF holds [$block getName], not $design"
}
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
if {$ports ne $pins} {
  fail "the DEF's [llength $ports] ports differ from the abstract's [llength $pins] pins"
}

# The die polygon's area by the shoelace formula, against the OVERLAP boxes of the abstract.
set points [polygon_points [$block getDieAreaPolygon]]
set twice 0.0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
}
set die_area [expr {abs($twice) / 2 / $dbu / $dbu}]
set overlap_area 0.0
foreach box [dict get $obstructions OVERLAP] {
  lassign $box x0 y0 x1 y1
  set overlap_area [expr {$overlap_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
puts [format "DEF: design %s, %d instances, %d ports, die of %d corners and %.1f um2, abstract outline %.1f um2" \
  [$block getName] [llength [$block getInsts]] [llength $ports] [llength $points] $die_area $overlap_area]
if {abs($die_area - $overlap_area) > 1e-3 * $die_area} {
  fail "the abstract's outline differs from the DEF's die"
}

if {$failures} {
  puts "LAYOUT READ-BACK FAIL: $failures faults"
  exit 1
}
puts "LAYOUT READ-BACK PASS"
