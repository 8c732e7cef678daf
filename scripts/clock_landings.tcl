set odb_file [expr {[info exists ::env(CLOCK_LANDINGS_ODB)] ? $::env(CLOCK_LANDINGS_ODB) : ""}]
set report_file [expr {[info exists ::env(CLOCK_LANDINGS_REPORT)] ? $::env(CLOCK_LANDINGS_REPORT) : ""}]
set clock_ports {clk apb_clk}
# the router's Metal4 step off the track grid; the share of wires on it is
# printed, so a change of router shows
set metal4_step 0.415

proc fail {text} {
  puts "clock landings: FAIL, $text"
  exit 1
}

foreach file [list $odb_file $report_file] {
  if {![file readable $file]} {
    fail "cannot read '$file'"
  }
}

# rule report
# Every line under the clock shape count must be a landing at one cell pin,
# and the report must list them all (RULE_SHOWN=all).
set offenders {}
set lengths {}
set stated ""
set in_section 0
set decimal {-?[0-9]+\.[0-9]+}
set offender_pattern "^  (segment|via|patch) of (\\S+) (Metal\[123\]) \\(($decimal) ($decimal)\\) \\(($decimal) ($decimal)\\), beyond its landing \\((\\S+) (\\S+)\\)$"
set stream [open $report_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^landing length less end enclosure on (Metal\d): (.*) um$} $line -> layer_name text]} {
    foreach {cut_name length} [string map {, {}} $text] {
      dict set lengths $layer_name $cut_name $length
    }
  } elseif {[regexp {^clock shapes on Metal1 to Metal3 outside pin access: (\d+)$} $line -> stated]} {
    set in_section 1
  } elseif {$in_section && [string match "  *" $line]} {
    if {[regexp {^  and \d+ more$} $line]} {
      fail "$report_file lists only some of its clock shapes (run the rule report with RULE_SHOWN=all)"
    }
    if {![regexp $offender_pattern $line -> kind net_name layer_name x1 y1 x2 y2 master pin]} {
      fail "offender line not understood: [string trim $line]"
    }
    lappend offenders [list $kind $net_name $layer_name [list $x1 $y1 $x2 $y2] $master $pin]
  } else {
    set in_section 0
  }
}
close $stream
if {$stated eq ""} {
  fail "no clock shape count in $report_file"
}
if {[llength $offenders] != $stated} {
  fail "$report_file counts $stated clock shapes and lists [llength $offenders]"
}
foreach name {Metal2 Metal3} {
  if {![dict exists $lengths $name]} {
    fail "no landing length for $name in $report_file"
  }
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc signed {value} {
  format %+.3f [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc rect_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc show_rect {rect} {
  lassign $rect x1 y1 x2 y2
  return "([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

proc show_point {point} {
  lassign $point x y
  return "([um $x] [um $y])"
}

proc touches {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc inside {rect outer} {
  lassign $rect x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}
}

# edge-to-edge gap, diagonal at corners
proc gap {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
  expr {round(hypot($dx, $dy))}
}

# how far a rectangle passes another on its worst side
proc beyond {rect outer} {
  lassign $rect x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  expr {max($ox1 - $x1, $x2 - $ox2, $oy1 - $y1, $y2 - $oy2, 0)}
}

proc centre {rect} {
  lassign $rect x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# Shapes of a routed wire as {kind layer x1 y1 x2 y2}, read as the rule
# report reads them, so that its rectangles are found again exactly.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set rule NULL
  set previous {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op <= $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set rule NULL
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getNonDefaultRule]
      if {[$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $previous]} {
        lassign $previous px py pext
        set half [expr {$width / 2}]
        if {$py == $y && $px != $x} {
          set left [expr {$px < $x ? $px - $pext : $x - $extension}]
          set right [expr {$px < $x ? $x + $extension : $px + $pext}]
          lappend shapes [list segment $layer $left [expr {$y - $half}] $right [expr {$y + $half}]]
        } elseif {$px == $x && $py != $y} {
          set bottom [expr {$py < $y ? $py - $pext : $y - $extension}]
          set top [expr {$py < $y ? $y + $extension : $py + $pext}]
          lappend shapes [list segment $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        lappend shapes [list via [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
      set previous [list $x $y [expr {$width / 2}]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # getRect returns through reference arguments, so the offsets are read
      # from the wire data
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx1 dy1 dx2 dy2
      lassign $previous x y
      lappend shapes [list patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list wire [$box getTechLayer] {*}[rect_of $box]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        lappend shapes [list via [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
  }
  return $shapes
}

# clock tree levels
# A net's level counts the tree cells from its clock port to its driver, so
# the port's own net is level 0.
proc tree_cell {inst} {
  regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]
}

set levels {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found"
  }
  set queue [list [$bterm getNet] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net level]
    if {[dict exists $levels [$net getName]]} continue
    dict set levels [$net getName] $level
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$level + 1}]
        }
      }
    }
  }
}

proc net_kind {net} {
  if {[$net isSpecial]} {
    return power
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    return trunk
  }
  if {[dict exists $::levels [$net getName]]} {
    return clock
  }
  return signal
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list "port [$bterm getName]" -]
  }
  return {- -}
}

# tracks, steps and spacing
proc track_pattern {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer_name"
  }
  $grid getGridPattern$axis 0
}

proc on_grid {value origin step} {
  expr {($value - $origin) % $step == 0}
}

lassign [track_pattern Metal2 X] x_origin -> x_step
lassign [track_pattern Metal3 Y] y_origin -> y_step
set metal4_step [dbu $metal4_step]

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  fail "no clock_trunk rule in $odb_file"
}
set spacing {}
foreach name {Metal2 Metal3 Metal4} {
  set layer [$tech findLayer $name]
  set value [$layer getSpacing]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule ne "NULL"} {
    set value [expr {max($value, [$layer_rule getSpacing])}]
  }
  dict set spacing $name $value
}
puts "spacing beside a clock trunk net: [join [lmap name {Metal2 Metal3 Metal4} { format "%s %s um" $name [um [dict get $spacing $name]] }] {, }]"
puts "landing reach past the cut edge: Metal2 and Metal3 [dict get $lengths Metal3 Via3] um less the cut, as the rule report gives"

# the shapes below Metal4 that join one shape, directly or through others
proc stack_group {shapes start} {
  set stack_layers [lmap name {Metal1 Via1 Metal2 Via2 Metal3 Via3} { $::tech findLayer $name }]
  set members [list $start]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue index]
    set layer [lindex $shapes $index 1]
    set rect [lrange [lindex $shapes $index] 2 5]
    set count 0
    foreach shape $shapes {
      set other [lindex $shape 1]
      if {$count ni $members && $other in $stack_layers &&
          ($other eq $layer || $other eq [$layer getUpperLayer] || $other eq [$layer getLowerLayer]) &&
          [touches $rect [lrange $shape 2 5]]} {
        lappend members $count
        lappend queue $count
      }
      incr count
    }
  }
  lmap index $members { lindex $shapes $index }
}

# offender shapes, their stacks and pins
set sites {}
foreach offender $offenders {
  lassign $offender kind net_name layer_name shown master_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "no routed net $net_name"
  }
  set layer [$tech findLayer $layer_name]
  set rect [lmap value $shown { dbu $value }]
  set shapes [wire_shapes [$net getWire]]
  set start [lsearch -exact $shapes [list $kind $layer {*}$rect]]
  if {$start < 0} {
    fail "no $kind of $net_name on $layer_name at $shown"
  }
  set group [stack_group $shapes $start]

  set iterm NULL
  foreach candidate [$net getITerms] {
    if {[[[$candidate getInst] getMaster] getName] ne $master_name || [[$candidate getMTerm] getName] ne $pin_name} continue
    foreach geometry [$candidate getGeometries] {
      lassign $geometry pin_layer pin_box
      foreach shape $group {
        if {[lindex $shape 1] eq $pin_layer && [touches [lrange $shape 2 5] [rect_of $pin_box]]} {
          set iterm $candidate
        }
      }
    }
  }
  if {$iterm eq "NULL"} {
    fail "no $master_name $pin_name of $net_name under the stack of $shown"
  }

  set cuts {}
  foreach shape $group {
    if {[[lindex $shape 1] getType] eq "CUT"} {
      dict lappend cuts [[lindex $shape 1] getName] [lrange $shape 2 5]
    }
  }
  set pin_cut {}
  set pin_rect [rect_of [$iterm getBBox]]
  foreach cut [expr {[dict exists $cuts Via1] ? [dict get $cuts Via1] : {}}] {
    if {[touches $cut $pin_rect]} {
      set pin_cut $cut
    }
  }
  if {![llength $pin_cut]} {
    fail "no Via1 in $master_name $pin_name of $net_name"
  }
  lappend sites [dict create kind $kind net $net layer $layer rect $rect shapes $shapes group $group \
    iterm $iterm cuts $cuts pin_cut $pin_cut]
}

# every other net's shapes near the pins, and the grids that routed wires keep
# Shapes on Metal2 to Metal4 and Via3 are kept when they fall in a 10 um bin
# that lies within 3 um of a pin.
set window [dbu 3.0]
set bin [dbu 10.0]
set near_layers [lmap name {Metal2 Metal3 Metal4 Via3} { $tech findLayer $name }]
set bins {}
set number 0
foreach site $sites {
  lassign [centre [dict get $site pin_cut]] x y
  for {set bx [expr {($x - $window) / $bin}]} {$bx <= ($x + $window) / $bin} {incr bx} {
    for {set by [expr {($y - $window) / $bin}]} {$by <= ($y + $window) / $bin} {incr by} {
      dict lappend bins "$bx $by" $number
    }
  }
  incr number
}

set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set grid_counts {}
set remainders {}
set nearby {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    set shapes [special_shapes $net]
  } elseif {[$net getWire] ne "NULL"} {
    set shapes [wire_shapes [$net getWire]]
  } else {
    continue
  }
  foreach shape $shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {$layer ni $near_layers} continue
    if {$kind eq "segment"} {
      lassign [centre [lrange $shape 2 5]] x y
      if {$layer eq $metal2 && $x2 - $x1 < $y2 - $y1} {
        dict incr grid_counts "Metal2 x [on_grid $x $x_origin $x_step]"
      } elseif {$layer eq $metal3 && $x2 - $x1 > $y2 - $y1} {
        dict incr grid_counts "Metal3 y [on_grid $y $y_origin $y_step]"
      } elseif {$layer eq $metal4 && $x2 - $x1 < $y2 - $y1} {
        dict incr grid_counts "Metal4 x [on_grid $x $x_origin $x_step]"
        dict incr remainders [expr {$x % $metal4_step}]
      }
    }
    set numbers {}
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {[dict exists $bins "$bx $by"]} {
          lappend numbers {*}[dict get $bins "$bx $by"]
        }
      }
    }
    foreach number [lsort -unique $numbers] {
      dict lappend nearby $number [list $net {*}$shape]
    }
  }
}

proc share {name axis} {
  set on [expr {[dict exists $::grid_counts "$name $axis 1"] ? [dict get $::grid_counts "$name $axis 1"] : 0}]
  set off [expr {[dict exists $::grid_counts "$name $axis 0"] ? [dict get $::grid_counts "$name $axis 0"] : 0}]
  if {$on + $off == 0} {
    fail "no $name wires to measure"
  }
  format "%.1f%% of %d" [expr {100.0 * $on / ($on + $off)}] [expr {$on + $off}]
}

lassign [lsort -stride 2 -index 1 -integer -decreasing $remainders] metal4_origin metal4_on
set metal4_total [tcl::mathop::+ {*}[dict values $remainders]]
puts "Metal2 wires on the x tracks ([um $x_step] um): [share Metal2 x]"
puts "Metal3 wires on the y tracks ([um $y_step] um): [share Metal3 y]"
puts "Metal4 wires on the x tracks: [share Metal4 x]; on a [um $metal4_step] um step from [um $metal4_origin] um:\
  [format "%.1f%%" [expr {100.0 * $metal4_on / $metal4_total}]]"

# other-net shapes on a layer closer than the spacing to any of the
# rectangles, nearest first and then by name, as {gap net rect name}
proc neighbours {rects others net layer spacing} {
  set found {}
  foreach other $others {
    set other_rect [lassign $other other_net kind other_layer]
    if {$other_net eq $net || $other_layer ne $layer} continue
    foreach rect $rects {
      set distance [gap $rect $other_rect]
      if {$distance < $spacing} {
        lappend found [list $distance $other_net $other_rect [$other_net getName]]
      }
    }
  }
  lsort -integer -index 0 [lsort -index 3 $found]
}

# own shapes on the upper layer of a cut, moved by dx dy and kept within a
# landing length of the moved cut
set landing_length [dbu [dict get $lengths Metal3 Via3]]

proc moved_landing {shapes layer cut dx dy} {
  lassign [centre $cut] x y
  set lx1 [expr {$x + $dx - $::landing_length}]
  set ly1 [expr {$y + $dy - $::landing_length}]
  set lx2 [expr {$x + $dx + $::landing_length}]
  set ly2 [expr {$y + $dy + $::landing_length}]
  set moved {}
  foreach shape $shapes {
    if {[lindex $shape 1] ne $layer || ![touches [lrange $shape 2 5] $cut]} continue
    lassign [lrange $shape 2 5] x1 y1 x2 y2
    set rect [list [expr {max($x1 + $dx, $lx1)}] [expr {max($y1 + $dy, $ly1)}] \
      [expr {min($x2 + $dx, $lx2)}] [expr {min($y2 + $dy, $ly2)}]]
    if {[lindex $rect 0] <= [lindex $rect 2] && [lindex $rect 1] <= [lindex $rect 3]} {
      lappend moved $rect
    }
  }
  return $moved
}

# A blocker is another pin's stack when a Via3 of its net lies within a
# landing length of the blocking shape. Its owner is the landing cell, a cell
# within 2 um of it, or neither.
proc owner {blocker rect inst others} {
  set role wire
  foreach other $others {
    set other_rect [lassign $other other_net kind other_layer]
    if {$other_net eq $blocker && [$other_layer getName] eq "Via3" && [gap $rect $other_rect] <= $::landing_length} {
      set role stack
    }
  }
  set outline [rect_of [$inst getBBox]]
  set where passing
  foreach iterm [$blocker getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} {
      return "$role of the same cell"
    }
    if {[gap [rect_of [$other getBBox]] $outline] <= [dbu 2.0]} {
      set where "of neighbour [$other getName]"
    }
  }
  expr {$where eq "passing" ? "passing $role" : "$role $where"}
}

proc nearest_cut {cuts name point} {
  if {![dict exists $cuts $name]} {
    return {}
  }
  lassign $point px py
  set best {}
  foreach cut [dict get $cuts $name] {
    lassign [centre $cut] x y
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $cut]
    }
  }
  lindex $best 1
}

proc cut_text {cuts name} {
  if {![dict exists $cuts $name]} {
    return "$name -"
  }
  return "$name [join [lmap cut [dict get $cuts $name] { show_point [centre $cut] }] {, }]"
}

# A jog shorter than the layer's minimum area allows is drawn out at one end
# or the other, and either will do.
proc jog_clear {rect layer vertical minimum others net} {
  lassign $rect x1 y1 x2 y2
  set length [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
  set short [expr {max($minimum - $length, 0)}]
  if {$vertical} {
    set variants [list [list [expr {$x1 - $short}] $y1 $x2 $y2] [list $x1 $y1 [expr {$x2 + $short}] $y2]]
  } else {
    set variants [list [list $x1 [expr {$y1 - $short}] $x2 $y2] [list $x1 $y1 $x2 [expr {$y2 + $short}]]]
  }
  foreach variant $variants {
    if {![llength [neighbours [list $variant] $others $net $layer [dict get $::spacing [$layer getName]]]]} {
      return 1
    }
  }
  return 0
}

# each shape
set rows {}
set groups {}
set near_edge {}
set number 0
foreach site $sites {
  dict with site {}
  incr number
  set name [$net getName]
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  set pin_name [[$iterm getMTerm] getName]
  set level [expr {[dict exists $levels $name] ? [dict get $levels $name] : "-"}]
  lassign [driver_of $net] driver driver_master
  set outline [rect_of [$inst getBBox]]
  set pin_rect [rect_of [$iterm getBBox]]
  set others [expr {[dict exists $nearby [expr {$number - 1}]] ? [dict get $nearby [expr {$number - 1}]] : {}}]
  set pin_point [centre $pin_cut]
  lassign $pin_point pin_x pin_y
  lassign $outline ox1 oy1 ox2 oy2
  lassign $pin_rect qx1 qy1 qx2 qy2
  lassign $rect x1 y1 x2 y2
  set on_x [on_grid $pin_x $x_origin $x_step]
  set on_y [on_grid $pin_y $y_origin $y_step]

  # the cell edge that the shape passes, and the pin's distance to it
  set edge ""
  foreach {side passing pin_gap} [list west [expr {$ox1 - $x1}] [expr {$qx1 - $ox1}] east [expr {$x2 - $ox2}] [expr {$ox2 - $qx2}] \
      south [expr {$oy1 - $y1}] [expr {$qy1 - $oy1}] north [expr {$y2 - $oy2}] [expr {$oy2 - $qy2}]] {
    if {$edge eq "" || $passing > $edge_passing} {
      lassign [list $side $passing $pin_gap] edge edge_passing edge_gap
    }
  }

  # how far the shape passes its nearest cut
  set layer_name [$layer getName]
  set past ""
  foreach cut_layer [list [$layer getLowerLayer] [$layer getUpperLayer]] {
    set cut_name [$cut_layer getName]
    if {![dict exists $cuts $cut_name]} continue
    foreach cut [dict get $cuts $cut_name] {
      set distance [beyond $rect $cut]
      if {$past eq "" || $distance < $past} {
        set past $distance
        lassign $cut cx1 cy1 cx2 cy2
        set cut_size [expr {max($cx2 - $cx1, $cy2 - $cy1)}]
        set allowed [expr {[dbu [dict get $lengths $layer_name $cut_name]] - $cut_size}]
        set nearest_cut $cut
      }
    }
  }

  # the shortest metal that the minimum area allows, from the end enclosure
  # of the nearest cut's via
  set enclosure 0
  lassign $nearest_cut cx1 cy1 cx2 cy2
  foreach shape $shapes {
    lassign $shape shape_kind shape_layer bx1 by1 bx2 by2
    if {$shape_kind eq "via" && $shape_layer eq $layer && [inside $nearest_cut [lrange $shape 2 5]]} {
      set enclosure [expr {max($enclosure, $cx1 - $bx1, $bx2 - $cx2, $cy1 - $by1, $by2 - $cy2)}]
    }
  }
  set minimum [expr {$allowed + $cut_size + $enclosure}]
  set width [$layer getWidth]
  set reach [expr {$allowed + $cut_size / 2 - $width / 2}]

  puts ""
  puts "shape $number: $kind of $name $layer_name [show_rect $rect]"
  puts "  net: level $level, driven by $driver ($driver_master), [net_kind $net]"
  puts "  landing: $pin_name of [$inst getName] ($master_name, [$inst getOrient], [show_rect $outline])"
  puts "  past the nearest cut [um $past] um ([um $allowed] allowed), past the $edge cell edge [um $edge_passing] um;\
    pin [um $edge_gap] um from that edge"
  puts "  stack: [cut_text $cuts Via1]; [cut_text $cuts Via2]; [cut_text $cuts Via3]"
  puts "  pin via on a Metal2 track (x) [expr {$on_x ? "yes" : "no"}], on a Metal3 track (y) [expr {$on_y ? "yes" : "no"}]"

  # straight stack on the pin, Metal3 and Metal4 landings
  set straight {}
  foreach {cut_name above_name} {Via2 Metal3 Via3 Metal4} {
    set cut [nearest_cut $cuts $cut_name $pin_point]
    if {![llength $cut]} {
      dict set straight $above_name [list "no $cut_name in the stack" {}]
      continue
    }
    lassign [centre $cut] cx cy
    set above [$tech findLayer $above_name]
    set landing [moved_landing $shapes $above $cut [expr {$pin_x - $cx}] [expr {$pin_y - $cy}]]
    set found [neighbours $landing $others $net $above [dict get $spacing $above_name]]
    if {[llength $found]} {
      lassign [lindex $found 0] blocker_gap blocker blocker_rect
      set role [owner $blocker $blocker_rect $inst $others]
      dict set straight $above_name [list "taken by [$blocker getName] ([net_kind $blocker], $role) at [um $blocker_gap] um" \
        [list $blocker $role]]
      puts "  straight stack, $above_name on the pin: [lindex [dict get $straight $above_name] 0], [show_rect $blocker_rect]"
    } else {
      dict set straight $above_name [list clear {}]
      puts "  straight stack, $above_name on the pin: clear within [um [dict get $spacing $above_name]] um"
    }
  }

  # the cuts below and above the shape
  set lower_name [[$layer getLowerLayer] getName]
  set upper_name [[$layer getUpperLayer] getName]
  set above [[$layer getUpperLayer] getUpperLayer]
  set above_name [$above getName]
  set lower [nearest_cut $cuts $lower_name $pin_point]
  set upper [nearest_cut $cuts $upper_name [centre $rect]]
  set free {}
  set complete [expr {[llength $lower] && [llength $upper]}]
  if {$complete} {
    lassign [centre $lower] lower_x lower_y
    lassign [centre $upper] upper_x upper_y
    set needed [dict get $spacing $above_name]
    set vertical [expr {[$above getDirection] eq "VERTICAL"}]

    # landing as routed
    set jog [expr {$vertical ? $upper_x - $lower_x : $upper_y - $lower_y}]
    set routed [moved_landing $shapes $above $upper 0 0]
    set closest [neighbours $routed $others $net $above [dbu 2.0]]
    set routed_text "$upper_name [signed $jog] um from $lower_name"
    if {[llength $closest]} {
      lassign [lindex $closest 0] closest_gap closest_net closest_rect
      set routed_text "$routed_text, nearest $above_name [$closest_net getName] ([net_kind $closest_net]) at [um $closest_gap] um"
      lassign $closest_rect cx1 cy1 cx2 cy2
      if {$vertical && $cx2 - $cx1 == [$above getWidth] && $cy1 < $upper_y + $landing_length && $cy2 > $upper_y - $landing_length} {
        set distance [expr {abs(($cx1 + $cx2) / 2 - $upper_x)}]
        set routed_text "$routed_text, [um $distance] um centre to centre ([format %.2f [expr {double($distance) / $metal4_step}]] steps)"
      }
    }
    puts "  landing as routed: $routed_text"

    # Free landings that the rule accepts: the jog stays within reach of the
    # lower cut or inside the cell, and both the jog and the landing above
    # keep their spacing. Metal4 takes the router's step, Metal3 its tracks.
    if {$vertical} {
      set origin $metal4_origin
      set step $metal4_step
      set low [expr {$ox1 - $reach}]
      set high [expr {$ox2 + $reach}]
    } else {
      set origin $y_origin
      set step $y_step
      set low [expr {$oy1 - $reach}]
      set high [expr {$oy2 + $reach}]
    }
    for {set position [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]} {$position <= $high} {incr position $step} {
      set offset [expr {$position - ($vertical ? $lower_x : $lower_y)}]
      if {$vertical} {
        set jog_rect [list [expr {min($lower_x, $position) - $width / 2}] [expr {$lower_y - $width / 2}] \
          [expr {max($lower_x, $position) + $width / 2}] [expr {$lower_y + $width / 2}]]
        set moved [moved_landing $shapes $above $upper [expr {$position - $upper_x}] [expr {$lower_y - $upper_y}]]
      } else {
        set jog_rect [list [expr {$lower_x - $width / 2}] [expr {min($lower_y, $position) - $width / 2}] \
          [expr {$lower_x + $width / 2}] [expr {max($lower_y, $position) + $width / 2}]]
        set moved [moved_landing $shapes $above $upper [expr {$lower_x - $upper_x}] [expr {$position - $upper_y}]]
      }
      if {abs($offset) > $reach && ![inside $jog_rect $outline]} continue
      if {![jog_clear $jog_rect $layer $vertical $minimum $others $net]} continue
      if {[llength [neighbours $moved $others $net $above $needed]]} continue
      lappend free $offset
    }
    set free [lsort -command {apply {{a b} { expr {abs($a) - abs($b)} }}} $free]
    if {[llength $free]} {
      set nearest [lindex $free 0]
      set where [expr {abs($nearest) <= $reach ? "within reach" : "inside the cell"}]
      set free_text "[signed $nearest] ([lindex $where end])"
      puts "  free landings that the rule accepts: [llength $free], nearest $upper_name at [signed $nearest] um from $lower_name, $where"
    } else {
      set free_text none
      puts "  free landings that the rule accepts: none"
    }
  } else {
    set free_text "-"
    puts "  no $lower_name or $upper_name in the stack"
  }

  # cause and remedy
  # A Metal2 shape is judged by the Metal3 above the pin and a Metal3 shape
  # by the Metal4 above it.
  set via3_count [expr {[dict exists $cuts Via3] ? [llength [dict get $cuts Via3]] : 0}]
  set judged [expr {$layer_name eq "Metal2" ? "Metal3" : "Metal4"}]
  lassign [dict get $straight $judged] text blocker_role
  lassign $blocker_role blocker role
  if {!$complete} {
    set cause "stack without $lower_name or $upper_name"
  } elseif {$kind eq "patch"} {
    set cause "(d) patch"
  } elseif {$via3_count > 1} {
    set cause "stack joins $via3_count Metal4 branches through Metal2 and Metal3"
  } elseif {$blocker ne ""} {
    set letter [expr {$judged eq "Metal4" ? "a" : "b"}]
    set cause "($letter) $judged above the pin taken by a [net_kind $blocker] [regsub {of neighbour \S+} $role {of a neighbour}]"
  } elseif {!$on_x || !$on_y} {
    set cause "(c) access point off the track crossing, $judged above it clear"
  } else {
    set cause "$judged above the pin clear"
  }
  if {[llength $free]} {
    set verdict "yes, a free landing within the rule"
  } elseif {$via3_count > 1} {
    set verdict "yes, branches joined above Metal3"
  } elseif {$blocker eq ""} {
    set verdict "not established"
  } elseif {![string match "stack*" $role]} {
    set verdict "yes, once the blocking wire moves"
  } else {
    set verdict "no, the cell or the blocking stack must move"
  }
  if {$edge_gap < $reach} {
    lappend near_edge $number
  }
  puts "  cause: $cause; routing alone: $verdict"
  dict lappend groups "$cause | $verdict" $number
  lappend rows [list $number $name $level "$master_name $pin_name" [$inst getOrient] $layer_name [um $past] \
    [um $edge_passing] "$edge [um $edge_gap]" "[expr {$on_x ? "on" : "off"}]/[expr {$on_y ? "on" : "off"}]" \
    $free_text "$judged $text"]
}

# summary
puts ""
set format "%3s  %-36s %5s  %-20s %-4s %-6s %6s %7s %-11s %-7s  %-14s %s"
puts [format $format shape net level pin orient layer "cut" outline "pin to edge" grid free "straight stack"]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
puts "groups (cause | routing alone):"
foreach {key members} [lsort -stride 2 -index 1 -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups] {
  puts [format "  %2d  %s: shapes %s" [llength $members] $key [join $members {, }]]
}
puts "  (e) pin within reach of the cell edge that the shape passes, in any group: [llength $near_edge], shapes [join $near_edge {, }]"
puts "clock landings: [llength $sites] shapes from [file tail $report_file] on [file tail $odb_file]"
