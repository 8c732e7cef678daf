# SRAM clock leaves
# Each SRAM clock pin gets its own buffer beside the pin, fed from the trunk
# net whose arrival lies nearest the register leaves' mean arrival less the
# offset. The early clock gives the 6.4 to 6.7 ns read its room, and covers
# most of the SRAM input hold.
set sram_clock_offset 0.8
set leaf_delay 0.15
set feed_reach 900.0
set wire_delay 0.0002
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set halo [expr {5.0 + $row_height}]

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean arrival at the register clock pins of clk
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [pin_arrival $pin]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_arrival [expr {$total / $count}]
set target [expr {$register_arrival - $sram_clock_offset - $leaf_delay}]
puts [format "sram clocks: register mean arrival %.3f ns over %d pins, feed target %.3f ns" $register_arrival $count $target]

# ungated trunk nets of clk
# The walk from the clk port passes buffers only, so no feed lies behind a
# clock gate. A net's load count includes the leaves added below, so that no
# net passes Liberty's fanout limit of 8.
set fanout_limit 8
set feeds {}
set feed_loads [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  if {$driver eq "" || $loads >= $fanout_limit} continue
  set arrival [pin_arrival [get_pins [[$driver getInst] getName]/X]]
  if {$arrival eq ""} continue
  lappend feeds [list $net $arrival {*}[iterm_center $driver]]
  dict set feed_loads [$net getName] $loads
}
puts "sram clocks: [llength $feeds] trunk nets of clk with room for a load"

set index 0
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  lassign [iterm_center $pin] pin_x pin_y

  # beside the pin, in the first row past the macro halo
  set box [dbu_to_microns [rect_of [$macro getBBox]]]
  lassign $box macro_x1 macro_y1 macro_x2 macro_y2
  if {$pin_y < ($macro_y1 + $macro_y2) / 2} {
    set leaf_y [expr {$macro_y1 - $halo - $row_height}]
  } else {
    set leaf_y [expr {$macro_y2 + $halo}]
  }

  set best ""
  set best_cost 1e9
  foreach feed $feeds {
    lassign $feed net arrival x y
    if {[dict get $feed_loads [$net getName]] >= $fanout_limit} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $leaf_y)}]
    if {$distance > $feed_reach} continue
    set cost [expr {abs($arrival + $distance * $wire_delay - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $feed
    }
  }
  # past the reach, the nearest net with room serves
  if {$best eq ""} {
    foreach feed $feeds {
      lassign $feed net arrival x y
      if {[dict get $feed_loads [$net getName]] >= $fanout_limit} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $leaf_y)}]
      if {$distance < $best_cost} {
        set best_cost $distance
        set best $feed
      }
    }
  }
  if {$best eq ""} {
    error "sram clocks: no trunk net of clk has room for the leaf of [$macro getName]"
  }
  lassign $best feed_net feed_arrival
  dict incr feed_loads [$feed_net getName]

  set leaf [odb::dbInst_create $block $leaf_master "sram_clock_leaf_$index"]
  set leaf_net [odb::dbNet_create $block "sram_clock_$index"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $feed_net
  [$leaf findITerm X] connect $leaf_net
  $pin connect $leaf_net
  $leaf setLocation [ord::microns_to_dbu [snap_down $pin_x $site_width]] [ord::microns_to_dbu $leaf_y]
  $leaf setPlacementStatus PLACED
  puts [format "sram clocks: %s fed from %s at %.3f ns" [$macro getName] [$feed_net getName] $feed_arrival]
  incr index
}
detailed_placement

# the leaves stay as built through repair
estimate_parasitics -placement
for {set i 0} {$i < $index} {incr i} {
  set_dont_touch [get_cells sram_clock_leaf_$i]
  set_dont_touch [get_nets sram_clock_$i]
}
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/A_CLK
  puts [format "sram clocks: %s arrives %.3f ns, %.3f ns before the register mean" $name \
    [pin_arrival [get_pins $name]] [expr {$register_arrival - [pin_arrival [get_pins $name]]}]]
}
