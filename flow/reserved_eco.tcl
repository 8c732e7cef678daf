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

set trunk_nets [trunk_nets]

# Metal5 rectangles of a routed net: segments and via landings
proc metal5_rects {net} {
  global metal5
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set half 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op <= $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous] && $layer eq $metal5} {
        lassign $previous px py
        lappend rects [list [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
          [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]
      }
      set previous [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal5} {
          lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
    }
  }
  return $rects
}

# offending rectangles of the trunk nets, each with its strip
proc reserved_offenders {} {
  global trunk_nets strips metal5
  set offenders {}
  foreach net $trunk_nets {
    foreach rect [metal5_rects $net] {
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
  global block metal5 pitch window_margin window_scale
  lassign $offender net rect strip
  lassign $rect x1 y1 x2 y2
  lassign $strip sy1 sy2
  set margin [expr {$window_margin * $window_scale}]
  odb::dbObstruction_create $block $metal5 [expr {$x1 - $margin}] [expr {$sy1 - $pitch}] \
    [expr {$x2 + $margin}] [expr {$sy2 + $pitch}]
}
