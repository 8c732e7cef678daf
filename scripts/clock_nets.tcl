# CLOCK_NETS_ODB names the routed database to read
set odb_file [expr {[info exists ::env(CLOCK_NETS_ODB)] ? $::env(CLOCK_NETS_ODB) : ""}]
set clock_ports {clk apb_clk}
set ring_width 20.0
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}

if {![file readable $odb_file]} {
  puts "clock nets: cannot read '$odb_file'"
  exit 1
}
read_db $odb_file
# rect_of and gap
source flow/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

proc show_rect {rect} {
  lassign $rect x1 y1 x2 y2
  return "[um $x1] [um $y1] [um $x2] [um $y2]"
}

proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc merge {first second} {
  if {![llength $first]} {
    return $second
  }
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]
}

# regions
# The keep-out is the 300 um square at 60% of the die width and 40% of its
# height. The street is the gap between the two cache bank columns, from the
# top of the upper window buffer to the die edge.
lassign [rect_of [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set half [expr {150.0 * $dbu}]
set centre_x [expr {$die_x1 + 0.6 * ($die_x2 - $die_x1)}]
set centre_y [expr {$die_y1 + 0.4 * ($die_y2 - $die_y1)}]
set keepout [lmap value [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $half}]] { expr {round($value)} }]
set ring_dbu [expr {round($ring_width * $dbu)}]

set banks {}
set window_top $die_y1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [rect_of [$inst getBBox]]
  } elseif {[string match *win_buf*g_upper* $name]} {
    set window_top [expr {max($window_top, [[$inst getBBox] yMax])}]
  }
}
if {[llength $banks] != 8 || $window_top == $die_y1} {
  puts "clock nets: expected eight cache banks and the upper window buffer, found [llength $banks] banks"
  exit 1
}
set west_edge [lindex [lsort -integer -index 0 $banks] 0 0]
set west_right $die_x1
set east_left $die_x2
foreach bank $banks {
  lassign $bank x1 y1 x2 y2
  if {$x1 == $west_edge} {
    set west_right [expr {max($west_right, $x2)}]
  } else {
    set east_left [expr {min($east_left, $x1)}]
  }
}
set street [list $west_right $window_top $east_left $die_y2]
puts "street: [show_rect $street]"
puts "keep-out: [show_rect $keepout], ring $ring_width um"

# clock tree
# Each net is reached from its clock port through buffers, inverters and
# clock gates. Its level counts the tree cells between the port and the net,
# so the port's own net is level 0. A trunk net drives another tree cell.
proc tree_cell {inst} {
  regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]
}

set levels {}
set clocks {}
set trunk {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock nets: clock port $port not found"
    exit 1
  }
  set queue [list [$bterm getNet] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net level]
    set name [$net getName]
    if {[dict exists $levels $name]} continue
    dict set levels $name $level
    dict set clocks $name $port
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} continue
      dict set trunk $name $net
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$level + 1}]
        }
      }
    }
  }
}

# every clock net with a tree cell load should have been reached
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $trunk [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
      lappend missed [$net getName]
      break
    }
  }
}
if {[llength $missed]} {
  puts "clock nets: [llength $missed] clock nets with tree cell loads not reached from the ports: [lrange $missed 0 9]"
}

# Routed length by layer, whether and how far it runs inside the street, and
# the smallest gap to the keep-out, from the wire's paths. Every point joins the one before it on
# the same layer, and a via changes the layer.
proc wire_figures {net} {
  global street keepout
  set lengths {}
  set street_length 0
  set in_street 0
  set keepout_gap ""
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0 0 ""]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  lassign $street sx1 sy1 sx2 sy2
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op <= $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        lassign $previous px py
        set rect [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
        dict incr lengths $layer [expr {abs($x - $px) + abs($y - $py)}]
        if {[overlaps $rect $street]} {
          lassign $rect x1 y1 x2 y2
          set inside [expr {max(min($x2, $sx2) - max($x1, $sx1), 0) + max(min($y2, $sy2) - max($y1, $sy1), 0)}]
          set street_length [expr {$street_length + $inside}]
          set in_street 1
        }
        set distance [gap $rect $keepout]
        if {$keepout_gap eq "" || $distance < $keepout_gap} {
          set keepout_gap $distance
        }
      }
      set previous [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
      lassign $previous x y
      set rect [list $x $y $x $y]
      set distance [gap $rect $keepout]
      if {$keepout_gap eq "" || $distance < $keepout_gap} {
        set keepout_gap $distance
      }
      if {[overlaps $rect $street]} {
        set in_street 1
      }
    }
  }
  list $lengths $street_length $in_street $keepout_gap
}

# driver, loads, extent and pins in the street of a net
proc pins_of {net} {
  global street
  set driver "port"
  set master "-"
  set extent {}
  set loads 0
  set tree_loads 0
  set street_pins 0
  foreach bterm [$net getBTerms] {
    set driver [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set extent [merge $extent [rect_of $box]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set rect [rect_of [$iterm getBBox]]
    set extent [merge $extent $rect]
    if {[overlaps $rect $street]} {
      incr street_pins
    }
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set master [[$inst getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      if {[tree_cell $inst]} {
        incr tree_loads
      }
    }
  }
  list $driver $master $extent $loads $tree_loads $street_pins
}

# figures by clock and level
proc add {clock level field amount} {
  global summary
  set value [expr {[dict exists $summary $clock $level $field] ? [dict get $summary $clock $level $field] : 0}]
  dict set summary $clock $level $field [expr {$value + $amount}]
}

# one line per trunk net
puts ""
puts [format "%-8s %5s  %-28s %-42s %-18s %5s %4s  %-31s %8s %8s %8s %8s %8s %9s %11s  %s" \
  clock level net driver master loads tree "driver and load box (um)" \
  {*}$layer_names "in street" "to keep-out" flags]
set summary {}
set flagged {}
set order {}
dict for {name net} $trunk {
  lappend order [list [lsearch $clock_ports [dict get $clocks $name]] [dict get $levels $name] $name]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $order]]]
foreach entry $order {
  set name [lindex $entry 2]
  set net [dict get $trunk $name]
  set clock [dict get $clocks $name]
  set level [dict get $levels $name]
  lassign [pins_of $net] driver master extent loads tree_loads street_pins
  lassign [wire_figures $net] lengths street_length in_street keepout_gap
  set columns {}
  set total 0
  foreach layer $layer_names {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    lappend columns [um $length]
    set total [expr {$total + $length}]
    add $clock $level $layer $length
  }
  set flags {}
  if {$total == 0} {
    lappend flags unrouted
  }
  if {$in_street} {
    lappend flags "street (pins there: $street_pins)"
  }
  if {$keepout_gap ne "" && $keepout_gap <= $ring_dbu} {
    lappend flags keepout
  }
  set gap_text [expr {$keepout_gap eq "" ? "-" : [um $keepout_gap]}]
  lassign $extent x1 y1 x2 y2
  add $clock $level nets 1
  add $clock $level loads $loads
  add $clock $level span [expr {($x2 - $x1) + ($y2 - $y1)}]
  add $clock $level street $in_street
  add $clock $level detour [expr {$in_street && $street_pins == 0}]
  add $clock $level keepout [expr {"keepout" in $flags}]
  set line [format "%-8s %5d  %-28s %-42s %-18s %5d %4d  %-31s %8s %8s %8s %8s %8s %9s %11s  %s" \
    $clock $level $name $driver $master $loads $tree_loads [show_rect $extent] {*}$columns \
    [um $street_length] $gap_text [join $flags ,]]
  puts $line
  if {[llength $flags]} {
    lappend flagged $line
  }
}

# summary by clock and level
puts ""
puts "street: nets with a wire inside the street (without a pin there); keepout: nets with a wire within $ring_width um of the keep-out"
puts [format "%-8s %5s %5s %6s %10s %9s %9s %9s %9s %9s %8s %7s" \
  clock level nets loads "mean span" {*}$layer_names street keepout]
dict for {clock by_level} $summary {
  foreach level [lsort -integer [dict keys $by_level]] {
    set figures [dict get $by_level $level]
    set nets [dict get $figures nets]
    set columns [lmap layer $layer_names { um [dict get $figures $layer] }]
    set counts [list "[dict get $figures street] ([dict get $figures detour])" [dict get $figures keepout]]
    puts [format "%-8s %5d %5d %6d %10s %9s %9s %9s %9s %9s %8s %7d" $clock $level $nets [dict get $figures loads] \
      [um [expr {[dict get $figures span] / $nets}]] {*}$columns {*}$counts]
  }
}

puts ""
puts "flagged trunk nets: [llength $flagged]"
foreach line $flagged {
  puts $line
}
puts "clock nets: [dict size $trunk] trunk nets of [dict size $levels] clock nets"
