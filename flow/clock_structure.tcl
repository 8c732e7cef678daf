# core clock regions
# clk reaches one root buffer in each region over trunk buffers that this
# script places, on paths that stay out of the street between the bank
# columns and 20 um clear of the keep-out. The tree builder then builds each
# region's tree, and the trees behind the clock gates, below those roots.
set keepout_clearance 20.0
set root_master sg13g2_buf_16
set block [ord::get_db_block]

proc box_of_insts {insts} {
  set boxes [lmap inst $insts { dbu_to_microns [rect_of [$inst getBBox]] }]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  list $x1 $y1 $x2 $y2
}

# cache block, street and channels
set banks [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist {^u_win_asm}]
set window_upper [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {g_upper}]
lassign [box_of_insts [concat $banks $window_upper]] cache_x1 cache_y1 cache_x2 cache_y2
set west_column {}
set east_column {}
foreach inst [concat $banks $window_upper] {
  if {[ord::dbu_to_microns [[$inst getBBox] xMin]] < ($cache_x1 + $cache_x2) / 2} {
    lappend west_column $inst
  } else {
    lappend east_column $inst
  }
}
set street_x1 [lindex [box_of_insts $west_column] 2]
set street_x2 [lindex [box_of_insts $east_column] 0]

set row_spans {}
foreach inst $east_column {
  set box [dbu_to_microns [rect_of [$inst getBBox]]]
  lappend row_spans [list [lindex $box 1] [lindex $box 3]]
}
set row_spans [lsort -real -index 0 $row_spans]
set channels {}
for {set index 1} {$index < [llength $row_spans]} {incr index} {
  set y1 [lindex $row_spans [expr {$index - 1}] 1]
  set y2 [lindex $row_spans $index 0]
  lappend channels [list [expr {$y2 - $y1}] $y1 $y2]
}
# the two widest channels face the bank pins
set pin_channels [lsort -real -index 1 [lrange [lsort -real -decreasing -index 0 $channels] 0 1]]
set pin_channels [lmap channel $pin_channels { lrange $channel 1 2 }]
lassign $pin_channels channel_low channel_high
set cache_split [expr {([lindex $channel_low 1] + [lindex $channel_high 0]) / 2}]
puts [format "clock structure: cache x %.1f to %.1f from y %.1f, street x %.1f to %.1f, pin channels y %.1f-%.1f and %.1f-%.1f" \
  $cache_x1 $cache_x2 $cache_y1 $street_x1 $street_x2 {*}$channel_low {*}$channel_high]

# keep-out, the largest placement blockage
set keepout {}
set largest 0
foreach blockage [$block getBlockages] {
  set rect [dbu_to_microns [rect_of [$blockage getBBox]]]
  lassign $rect x1 y1 x2 y2
  if {($x2 - $x1) * ($y2 - $y1) > $largest} {
    set largest [expr {($x2 - $x1) * ($y2 - $y1)}]
    set keepout $rect
  }
}
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set die [dbu_to_microns [rect_of [$block getDieArea]]]
set clk_pin [dbu_to_microns [rect_of [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]]
set clk_x [expr {([lindex $clk_pin 0] + [lindex $clk_pin 2]) / 2}]

# regions
# The cache channels take the registers between and beside the banks, the
# street included, and are fed from the cache's east edge along their own
# Metal5 tracks. The lower one also takes the strip between the keep-out and
# the window buffer above it. The field under the cache is split at the
# street's axis, the east side at the keep-out's upper edge and the middle of
# the fetcher.
set street_axis [expr {($street_x1 + $street_x2) / 2}]
set fetch_split [expr {($keep_y2 + [lindex $die 3]) / 2}]
proc region_of {x y} {
  global cache_y1 cache_x2 cache_split keep_x1 keep_x2 keep_y2 street_axis fetch_split
  if {$y >= $cache_y1 && $x < $cache_x2} {
    return [expr {$y < $cache_split ? "channel_low" : "channel_high"}]
  }
  if {$x >= $cache_x2 && $y >= $keep_y2} {
    return [expr {$y < $fetch_split ? "fetch_low" : "fetch_high"}]
  }
  if {$x >= $keep_x1 && $y >= $keep_y2} {
    return channel_low
  }
  if {$x >= $keep_x2} {
    return east
  }
  if {$x < $keep_x1} {
    return [expr {$x < $street_axis ? "lanes_west" : "lanes_middle"}]
  }
  return south
}

# sinks of clk by region: register clock pins and clock gate inputs, the
# SRAM clock pins being off the net already
set clk_net [[$block findBTerm clk] getNet]
set region_pins [dict create]
set region_sums [dict create]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set region [region_of $x $y]
  dict lappend region_pins $region [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict lappend region_sums $region [list $x $y]
}

# root points
# A region's root stands at the mean of its sinks, moved out of the street
# and the keep-out's clearance. The cache channels' roots stand at the
# cache's east edge, at the middle of their pin channel.
proc clear_point {x y} {
  global keep_x1 keep_y1 keep_x2 keep_y2 keepout_clearance street_x1 street_x2 cache_y1
  set margin [expr {$keepout_clearance + 10.0}]
  if {$x > $keep_x1 - $margin && $x < $keep_x2 + $margin && $y > $keep_y1 - $margin && $y < $keep_y2 + $margin} {
    set moves [list \
      [list [expr {$keep_x1 - $margin}] $y [expr {$x - $keep_x1 + $margin}]] \
      [list [expr {$keep_x2 + $margin}] $y [expr {$keep_x2 + $margin - $x}]] \
      [list $x [expr {$keep_y1 - $margin}] [expr {$y - $keep_y1 + $margin}]] \
      [list $x [expr {$keep_y2 + $margin}] [expr {$keep_y2 + $margin - $y}]]]
    lassign [lindex [lsort -real -index 2 $moves] 0] x y
  }
  if {$y > $cache_y1 && $x > $street_x1 && $x < $street_x2} {
    set x [expr {$x < ($street_x1 + $street_x2) / 2 ? $street_x1 - 10.0 : $street_x2 + 10.0}]
  }
  list $x $y
}

set edge_x [expr {$cache_x2 + 20.0}]
set roots [dict create]
dict for {region points} $region_sums {
  switch $region {
    channel_low {
      set point [list $edge_x [expr {([lindex $channel_low 0] + [lindex $channel_low 1]) / 2}]]
    }
    channel_high {
      set point [list $edge_x [expr {([lindex $channel_high 0] + [lindex $channel_high 1]) / 2}]]
    }
    default {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set point [clear_point [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
  dict set roots $region $point
}

# region roots
dict for {region pins} $region_pins {
  set buffer [insert_buffer -buffer_cell $root_master -load_pins [get_pins $pins] \
    -location [dict get $roots $region] -buffer_name clkroot_$region -net_name clk_$region]
  dict set root_cells $region $buffer
  puts [format "clock structure: region %s, %d sinks, root at %.1f %.1f" $region [llength $pins] {*}[dict get $roots $region]]
}

# SRAM clock branches
# Each SRAM clock pin gets a leaf buffer of its own in the first row past the
# macro halo in front of the pin, so the Metal2 stub into A_CLK lies on a
# leaf net. The leaves of a region hang on an SRAM root beside that region's
# root, one level above the registers' trees, so the SRAMs are clocked about
# one tree depth earlier than their registers. That early clock gives the
# 6.4 to 6.7 ns read its room and covers most of the SRAM input hold.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set sram_root_master [[ord::get_db] findMaster sg13g2_buf_16]
set halo [expr {5.0 + $row_height}]
set sram_leaves [dict create]
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [dbu_to_microns [rect_of [$macro getBBox]]] macro_x1 macro_y1 macro_x2 macro_y2
  if {$pin_y < ($macro_y1 + $macro_y2) / 2} {
    set leaf_y [expr {$macro_y1 - $halo - $row_height}]
  } else {
    set leaf_y [expr {$macro_y2 + $halo}]
  }
  dict lappend sram_leaves [region_of $pin_x $leaf_y] [list $pin [snap_down $pin_x $site_width] $leaf_y]
}

set sram_roots [dict create]
set index 0
dict for {region leaves} $sram_leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach leaf $leaves {
    set sum_x [expr {$sum_x + [lindex $leaf 1]}]
    set sum_y [expr {$sum_y + [lindex $leaf 2]}]
  }
  # The banks' SRAM roots stand beside their channel's root, so that their
  # wires run along the channel and never up the street.
  if {$region in {channel_low channel_high}} {
    lassign [dict get $roots $region] root_x root_y
    set root_y [expr {$root_y + 2 * $row_height}]
  } else {
    lassign [clear_point [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]] root_x root_y
  }
  set root [odb::dbInst_create $block $sram_root_master sram_clock_root_$region]
  set root_net [odb::dbNet_create $block sram_clock_$region]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $clk_net
  [$root findITerm X] connect $root_net
  $root setLocation [ord::microns_to_dbu [snap_down $root_x $site_width]] [ord::microns_to_dbu [snap_down $root_y $row_height]]
  $root setPlacementStatus PLACED
  dict set sram_roots $region $root
  foreach leaf $leaves {
    lassign $leaf pin leaf_x leaf_y
    set buffer [odb::dbInst_create $block $leaf_master sram_clock_leaf_$index]
    set leaf_net [odb::dbNet_create $block sram_clock_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $leaf_net
    $pin connect $leaf_net
    $buffer setLocation [ord::microns_to_dbu $leaf_x] [ord::microns_to_dbu $leaf_y]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts [format "clock structure: SRAM root of %s at %.1f %.1f, %d leaves" $region $root_x $root_y [llength $leaves]]
}

# trunk
# The port's root buffer stands above the pin and feeds three hubs, each
# 60 um off a corner of the keep-out: west and east below it, and north
# above its upper right corner. Every region root is the third buffer from
# the port, so the regions start level.
set hub_offset 60.0
set hubs [dict create \
  west [list [expr {$keep_x1 - $hub_offset}] [expr {$keep_y1 - $hub_offset}] {lanes_west lanes_middle}] \
  east [list [expr {$keep_x2 + $hub_offset}] [expr {$keep_y1 - $hub_offset}] {east south}] \
  north [list [expr {$keep_x2 + $hub_offset}] [expr {$keep_y2 + $hub_offset}] {fetch_low fetch_high channel_low channel_high}]]
proc root_input {region} {
  global root_cells
  get_pins [get_name [dict get $root_cells $region]]/A
}
set hub_inputs {}
dict for {hub spec} $hubs {
  lassign $spec x y regions
  set loads [lmap region $regions { root_input $region }]
  foreach region $regions {
    if {[dict exists $sram_roots $region]} {
      lappend loads [get_pins [[dict get $sram_roots $region] getName]/A]
    }
  }
  set buffer [insert_buffer -buffer_cell $root_master -load_pins $loads -location [list $x $y] \
    -buffer_name clkhub_$hub -net_name clk_hub_$hub]
  lappend hub_inputs [get_pins [get_name $buffer]/A]
}
insert_buffer -buffer_cell $root_master -load_pins $hub_inputs -location [list $clk_x [expr {[lindex $die 1] + 20.0}]] \
  -buffer_name clkroot_port -net_name clk_trunk
detailed_placement

# tree cells out of the street and the keep-out's clearance
# These placement blockages hold while the tree builder places its cells,
# and are removed after it.
set tree_blockages [list \
  [odb::dbBlockage_create $block {*}[microns_to_dbu [list $street_x1 $cache_y1 $street_x2 [lindex $die 3]]]] \
  [odb::dbBlockage_create $block {*}[microns_to_dbu [grow $keepout $keepout_clearance]]]]

# The tree builder would otherwise take the trunk down and build its own.
# The region roots stay free, so that it can size and move them to balance
# the regions against each other, except the two channel roots: moved into
# the cache, they would draw the north hub's net up the street.
set_dont_touch [get_cells {clkroot_port* clkhub_* clkroot_channel_* sram_clock_root_* sram_clock_leaf_*}]
set_dont_touch [get_nets {clk_trunk* clk_hub_* sram_clock_*}]

# where the tree builder left each region root, and the mean and spread of
# the register arrivals in each region
proc report_clock_regions {} {
  global root_cells keep_x1 keep_y1 keep_x2 keep_y2 keepout_clearance street_x1 street_x2 cache_y1
  set misplaced 0
  dict for {region buffer} $root_cells {
    set inst [[ord::get_db_block] findInst [get_name $buffer]]
    lassign [dbu_to_microns [$inst getLocation]] x y
    set place [region_of $x $y]
    if {$x > $keep_x1 - $keepout_clearance && $x < $keep_x2 + $keepout_clearance &&
        $y > $keep_y1 - $keepout_clearance && $y < $keep_y2 + $keepout_clearance} {
      append place ", within the keep-out's clearance"
      incr misplaced
    }
    if {$y > $cache_y1 && $x > $street_x1 && $x < $street_x2} {
      append place ", in the street"
      incr misplaced
    }
    puts [format "clock structure: root of %s (%s) at %.1f %.1f, in %s" $region [[$inst getMaster] getName] $x $y $place]
  }
  puts "clock structure: $misplaced region roots in the street or the keep-out's clearance"

  global sram_masters
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] getName] in $sram_masters} continue
    lassign [dbu_to_microns [$inst getLocation]] x y
    dict lappend arrivals [region_of $x $y] $arrival
  }
  dict for {region values} $arrivals {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock structure: region %s, %d register pins, arrival %.3f to %.3f ns, mean %.3f ns" \
      $region [llength $values] [lindex $values 0] [lindex $values end] $mean]
  }
}
