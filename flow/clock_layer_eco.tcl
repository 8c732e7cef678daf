# trunk wires on metal2 and metal3
# The layer hold on the trunk nets is a preference, so the detailed router
# still takes a Metal2 or Metal3 jog where Metal4 or Metal5 is full: beside
# the keep-out, where the reserved strips leave Metal5 few tracks, and at pins
# whose Metal4 track is taken. Each such net is routed again while its jogs
# are blocked on their layer in a window around them. The window stops short
# of the pins that the jog starts from, so the via stack keeps its place.
set lower_layers {}
foreach name {Metal2 Metal3} {
  lappend lower_layers [[ord::get_db_tech] findLayer $name]
}
set jog_length [ord::microns_to_dbu 0.4]
set pin_gap [ord::microns_to_dbu 0.5]
set side_margin [ord::microns_to_dbu 1.0]
set end_margin [ord::microns_to_dbu 1.0]

proc inside {rect box} {
  lassign $rect x1 y1 x2 y2
  expr {$x1 >= [$box xMin] && $y1 >= [$box yMin] && $x2 <= [$box xMax] && $y2 <= [$box yMax]}
}

proc touches {x y box} {
  expr {$x >= [$box xMin] && $y >= [$box yMin] && $x <= [$box xMax] && $y <= [$box yMax]}
}

# metal2 and metal3 segments of a net longer than a landing and not inside
# one cell that the net connects, each as layer, ends and width
proc lower_jogs {net} {
  global lower_layers jog_length
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  set jogs {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op <= $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous] && $layer in $lower_layers} {
        lassign $previous px py
        set half [expr {[$layer getWidth] / 2}]
        set rect [list [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
          [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]
        set length [expr {abs($x - $px) + abs($y - $py)}]
        set within 0
        foreach box $boxes {
          if {[inside $rect $box]} {
            set within 1
            break
          }
        }
        if {$length > $jog_length && !$within} {
          lappend jogs [list $layer $px $py $x $y $half $boxes]
        }
      }
      set previous [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
    }
  }
  return $jogs
}

# window around a jog, cut back at an end that lies on a connected cell
proc jog_window {jog} {
  global block pin_gap side_margin end_margin
  lassign $jog layer x1 y1 x2 y2 half boxes
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $x1 $y1] x1 y1 x2 y2
  }
  set low [expr {-$end_margin}]
  set high $end_margin
  foreach box $boxes {
    if {[touches $x1 $y1 $box]} {
      set low $pin_gap
    }
    if {[touches $x2 $y2 $box]} {
      set high [expr {-$pin_gap}]
    }
  }
  if {$y1 == $y2} {
    set rect [list [expr {$x1 + $low}] [expr {$y1 - $half - $side_margin}] [expr {$x2 + $high}] [expr {$y1 + $half + $side_margin}]]
  } else {
    set rect [list [expr {$x1 - $half - $side_margin}] [expr {$y1 + $low}] [expr {$x1 + $half + $side_margin}] [expr {$y2 + $high}]]
  }
  lassign $rect wx1 wy1 wx2 wy2
  if {$wx2 <= $wx1 || $wy2 <= $wy1} {
    return ""
  }
  odb::dbObstruction_create $block $layer {*}$rect
}

proc jog_offenders {} {
  set offenders {}
  foreach net [trunk_nets] {
    foreach jog [lower_jogs $net] {
      lappend offenders [list $net $jog]
    }
  }
  return $offenders
}
