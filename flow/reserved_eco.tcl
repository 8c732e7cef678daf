# trunk wires beside the reserved Metal5 strips
# The router keeps the trunk rule's double spacing to other wires but only
# single spacing to a blockage, so a trunk wire can end up on the track next
# to a reserved strip. Each such net is routed again while the strip is
# widened by one track on both sides around the offending wire. Signal wires
# on those tracks inside the window move with it.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set pitch [ord::microns_to_dbu $track_pitch]
set window_margin [ord::microns_to_dbu 5.0]

set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box getDX] >= [ord::microns_to_dbu 2000]} {
    lappend strips [list [$box yMin] [$box yMax]]
  }
}
set strips [lsort -integer -index 0 $strips]
puts "reserved eco: [llength $strips] reserved strips"

# offending rectangles of the trunk nets, each with its strip
proc reserved_offenders {} {
  global strips metal5
  set offenders {}
  foreach net [trunk_nets] {
    foreach shape [wire_shapes $net [list $metal5]] {
      set rect [lindex $shape 2]
      lassign $rect x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set spacing [expr {2 * [$metal5 findV55Spacing [expr {max($width, [$metal5 getWidth])}] [expr {$x2 - $x1}]]}]
      foreach strip $strips {
        lassign $strip sy1 sy2
        if {$sy1 > $y2 + $spacing} break
        if {$y1 - $sy2 < $spacing && $sy1 - $y2 < $spacing} {
          lappend offenders [list $net $rect $strip]
        }
      }
    }
  }
  return $offenders
}

# a window on Metal5 that widens the strip by one track on both sides
proc reserved_window {offender} {
  global block metal5 pitch window_margin
  lassign $offender net rect strip
  lassign $rect x1 y1 x2 y2
  lassign $strip sy1 sy2
  odb::dbObstruction_create $block $metal5 [expr {$x1 - $window_margin}] [expr {$sy1 - $pitch}] \
    [expr {$x2 + $window_margin}] [expr {$sy2 + $pitch}]
}
