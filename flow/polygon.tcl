# A polygon's corners as {x y} pairs, once each. Database bindings give them either as pairs or as a vector of
# points that repeats the first corner at the end.
proc polygon_points {polygon} {
  set points [$polygon getPoints]
  if {[llength [lindex $points 0]] == 2} {
    return $points
  }
  set pairs {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend pairs [list [$point x] [$point y]]
  }
  if {[lindex $pairs 0] eq [lindex $pairs end]} {
    set pairs [lrange $pairs 0 end-1]
  }
  return $pairs
}
