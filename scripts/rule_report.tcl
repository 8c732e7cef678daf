# openroad -exit -no_init scripts/rule_report.tcl, with RULE_DEF set to the routed DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file [expr {[info exists ::env(RULE_DEF)] ? $::env(RULE_DEF) : ""}]
set clock_ports {clk apb_clk}
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# offenders printed for each count; RULE_SHOWN=all prints every one
set shown [expr {[info exists ::env(RULE_SHOWN)] ? $::env(RULE_SHOWN) : 5}]
if {$shown eq "all"} {
  set shown 1000000000
}

proc verdict {text code} {
  puts "rule report: $text"
  exit $code
}

if {![file readable $def_file]} {
  verdict "FAIL, cannot read $def_file" 1
}

read_liberty $liberty
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc inside {rect outer} {
  lassign $rect x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}
}

proc show_rect {rect} {
  lassign $rect x1 y1 x2 y2
  return "([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

# a master's rectangle as placed, by the instance's orientation and origin
proc placed_rect {inst rect} {
  lassign $rect x1 y1 x2 y2
  lassign [$inst getOrigin] ox oy
  set corners {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      MX { lappend corners $x [expr {-$y}] }
      MY { lappend corners [expr {-$x}] $y }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R90 { lappend corners [expr {-$y}] $x }
      R270 { lappend corners $y [expr {-$x}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $corners ax ay bx by
  list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] [expr {max($ay, $by) + $oy}]
}

# layer and rectangle of each box of a via placed at x y
proc via_rects {via x y} {
  set rects {}
  foreach box [$via getBoxes] {
    lappend rects [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $rects
}

# Shapes of a routed net as {kind layer x1 y1 x2 y2}, kind being segment,
# via or patch. Each path starts afresh, and a segment joins two points of
# one path on one layer, extended by half its width unless the point gives
# its own extension.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set rule NULL
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op <= $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set rule NULL
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getNonDefaultRule]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set width [$layer_rule getWidth]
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
      foreach rect [via_rects $via $x $y] {
        lappend shapes [linsert $rect 0 via]
      }
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
      set previous [list $x $y [expr {$width / 2}]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # getRect returns through reference arguments, which Tcl cannot pass,
      # so the four offsets are read from the wire data at the patch
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx1 dy1 dx2 dy2
      lassign $previous x y
      lappend shapes [list patch $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

# shapes of a special net as {kind layer x1 y1 x2 y2}
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach rect [via_rects $via $x $y] {
          lappend shapes [linsert $rect 0 via]
        }
      } else {
        lappend shapes [list wire [$sbox getTechLayer] {*}[rect_of $sbox]]
      }
    }
  }
  return $shapes
}

lassign [rect_of [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set rows [$block getRows]
set insts [$block getInsts]
if {![llength $rows] || ![llength $insts]} {
  verdict "FAIL, $def_file has no rows or no instances" 1
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  verdict "FAIL, $def_file holds no signal routing" 1
}

# cell kinds from the liberty
set tree_masters {}
foreach cell [get_lib_cells */*] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    dict set tree_masters [get_name $cell] 1
  }
}
set stream [open $liberty]
set cell_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
    set cell_name $name
  } elseif {[string match *clock_gating_integrated_cell* $line] && $cell_name ne ""} {
    dict set tree_masters $cell_name 1
  }
}
close $stream
if {![dict size $tree_masters]} {
  verdict "FAIL, no buffer, inverter or clock gate found in $liberty" 1
}

# clock network
# Every net reached from a clock port through buffers, inverters and clock
# gates is a clock net. Dummy loads that the tree builder hangs on a net for
# balance have no load of their own and do not make it an upper net.
proc tree_cell {inst} {
  dict exists $::tree_masters [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set clock_nets {}
set upper_nets {}
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict "FAIL, clock port $port not found" 1
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![tree_cell $inst]} continue
    foreach next [output_nets $inst] {
      if {[has_loads $next]} {
        dict set upper_nets [$net getName] $net
        lappend queue $next
      }
    }
  }
}

# clock shapes below Metal4
# An upper clock net comes down to each cell pin on Metal1 through a via
# stack. A shape on Metal1 to Metal3 is pin access when it lies within the
# footprint of a cell or port pin that the net connects, or when it belongs to
# the stack on one pin: the group of touching shapes and cuts below Metal4
# that holds it touches that pin and no other, and it lies within the reach
# of a cut of the group that a landing of minimum area needs. Every other
# shape, wire, landing or patch, counts.
set low_layers {}
foreach name {Metal1 Metal2 Metal3} {
  lappend low_layers [$tech findLayer $name]
}
set stack_layers $low_layers
foreach name {Via1 Via2 Via3} {
  lappend stack_layers [$tech findLayer $name]
}

# end enclosure of each cut layer on the metal below and above, from the
# technology LEF's ENCLOSURE rules (the larger value of a rule binds at the
# end of a minimum-width landing)
set enclosures {}
set stream [open $platform/lef/sg13g2_tech.lef]
set cut_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set cut_name $name
  } elseif {[regexp {^\s*ENCLOSURE\s+(BELOW\s+|ABOVE\s+)?([0-9.]+)\s+([0-9.]+)\s*;} $line -> side first second]} {
    set sides [expr {[string trim $side] eq "" ? {BELOW ABOVE} : [string trim $side]}]
    foreach side $sides {
      dict set enclosures $cut_name $side [expr {max($first, $second)}]
    }
  }
}
close $stream

# length of a minimum-area landing at minimum width less the end enclosure,
# in dbu, for each metal and adjacent cut layer; the cut's own size comes off
# at each cut
set reaches {}
foreach layer $low_layers {
  set area [$layer getArea]
  set width [ord::dbu_to_microns [$layer getWidth]]
  foreach {cut side} [list [$layer getLowerLayer] ABOVE [$layer getUpperLayer] BELOW] {
    if {$cut ni $stack_layers} continue
    if {![dict exists $enclosures [$cut getName] $side] || $area <= 0} {
      verdict "FAIL, no enclosure or minimum area for [$layer getName] over [$cut getName] in the technology LEF" 1
    }
    set reach [expr {$area / $width - [dict get $enclosures [$cut getName] $side]}]
    dict set reaches [$layer getName] [$cut getName] [ord::microns_to_dbu $reach]
  }
}
foreach layer $low_layers {
  set text {}
  dict for {cut reach} [dict get $reaches [$layer getName]] {
    lappend text "$cut [um $reach]"
  }
  puts "landing length less end enclosure on [$layer getName]: [join $text {, }] um"
}

proc touches {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc joined {first_layer second_layer} {
  expr {$first_layer eq $second_layer || [$first_layer getLowerLayer] eq $second_layer ||
    [$first_layer getUpperLayer] eq $second_layer}
}

proc group_of {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

# pins of a net as {label layer x1 y1 x2 y2}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    set label "[[$inst getMaster] getName] [$mterm getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list $label $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list "port [$bterm getName]" [$box getTechLayer] {*}[rect_of $box]]
      }
    }
  }
  return $pins
}

set clock_offenders {}
set offender_kinds {}
set footprint_count 0
set stack_count 0
set access_longest 0
set access_longest_net ""
dict for {name net} $upper_nets {
  set footprints {}
  foreach iterm [$net getITerms] {
    lappend footprints [rect_of [[$iterm getInst] getBBox]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend footprints [rect_of $box]
      }
    }
  }

  # groups of touching shapes and cuts below Metal4
  set shapes {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 1] in $stack_layers} {
      lappend shapes $shape
    }
  }
  set count [llength $shapes]
  set parents {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parents $index
  }
  for {set first 0} {$first < $count} {incr first} {
    set first_rect [lrange [lindex $shapes $first] 2 5]
    set first_layer [lindex $shapes $first 1]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      if {![joined $first_layer [lindex $shapes $second 1]]} continue
      if {![touches $first_rect [lrange [lindex $shapes $second] 2 5]]} continue
      set first_group [group_of $parents $first]
      set second_group [group_of $parents $second]
      if {$first_group != $second_group} {
        lset parents $second_group $first_group
      }
    }
  }

  # pins and cuts of each group
  set group_pins {}
  set group_cuts {}
  set pins [net_pins $net]
  for {set index 0} {$index < $count} {incr index} {
    set group [group_of $parents $index]
    set rect [lassign [lindex $shapes $index] kind layer]
    if {[$layer getType] eq "CUT"} {
      dict lappend group_cuts $group [list [$layer getName] {*}$rect]
      continue
    }
    foreach pin $pins {
      set pin_rect [lassign $pin label pin_layer]
      if {$pin_layer eq $layer && [touches $rect $pin_rect]} {
        dict set group_pins $group $label 1
      }
    }
  }

  for {set index 0} {$index < $count} {incr index} {
    set rect [lassign [lindex $shapes $index] kind layer]
    if {$layer ni $low_layers} continue
    set covered 0
    foreach footprint $footprints {
      if {[inside $rect $footprint]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      incr footprint_count
      lassign $rect x1 y1 x2 y2
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      if {$length > $access_longest} {
        set access_longest $length
        set access_longest_net $name
      }
      continue
    }
    set group [group_of $parents $index]
    set touched [expr {[dict exists $group_pins $group] ? [dict keys [dict get $group_pins $group]] : {}}]
    set reason ""
    if {[llength $touched] == 0} {
      set reason "on no pin"
    } elseif {[llength $touched] > 1} {
      set reason "joins [llength $touched] pins"
    } else {
      set reason "beyond its landing"
      set cuts [expr {[dict exists $group_cuts $group] ? [dict get $group_cuts $group] : {}}]
      foreach cut $cuts {
        set cut_rect [lassign $cut cut_name]
        if {![dict exists $reaches [$layer getName] $cut_name]} continue
        lassign $cut_rect cx1 cy1 cx2 cy2
        set reach [expr {[dict get $reaches [$layer getName] $cut_name] - max($cx2 - $cx1, $cy2 - $cy1)}]
        if {[inside $rect [list [expr {$cx1 - $reach}] [expr {$cy1 - $reach}] [expr {$cx2 + $reach}] [expr {$cy2 + $reach}]]]} {
          set reason ""
          break
        }
      }
    }
    if {$reason eq ""} {
      incr stack_count
      continue
    }
    set where [expr {[llength $touched] ? [join $touched { and }] : "no pin"}]
    lappend clock_offenders "$kind of $name [$layer getName] [show_rect $rect], $reason ($where)"
    dict incr offender_kinds "$reason, [lindex $touched 0]"
  }
}
puts "clock pin access: $footprint_count shapes on Metal1 to Metal3 within a connected footprint, longest [um $access_longest] um ($access_longest_net); $stack_count more in the via stack on one pin"

# padding
# Cells with five or more signal pins keep one free site on each side in
# their row. Fill and decap cells (class CORE SPACER) do not count as neighbours.
set site_width [[[lindex $rows 0] getSite] getWidth]
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      dict set padded [$master getName] 1
    }
  }
}
if {![dict size $padded]} {
  verdict "FAIL, no cell with five or more signal pins in the LEF" 1
}
set row_members {}
set macros {}
foreach inst $insts {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
  set rect [rect_of [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macros [list $inst $rect]
  } else {
    dict lappend row_members [lindex $rect 1] [list [lindex $rect 0] [lindex $rect 2] $inst]
  }
}
set padding_offenders {}
dict for {y members} $row_members {
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  set reach -1e18
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $members $index] x1 x2 inst
    if {[dict exists $padded [[$inst getMaster] getName]]} {
      set gaps {}
      if {$x1 - $reach < $site_width} {
        lappend gaps "[um [expr {$x1 - $reach}]] um on the left"
      }
      if {$index + 1 < $count && [lindex $members $index+1 0] - $x2 < $site_width} {
        lappend gaps "[um [expr {[lindex $members $index+1 0] - $x2}]] um on the right"
      }
      set grown [list [expr {$x1 - $site_width}] $y [expr {$x2 + $site_width}] [expr {[[$inst getBBox] yMax]}]]
      foreach macro $macros {
        if {[overlaps $grown [lindex $macro 1]]} {
          lappend gaps "macro [[lindex $macro 0] getName] within a site"
        }
      }
      if {[llength $gaps]} {
        lappend padding_offenders "[$inst getName] ([[$inst getMaster] getName]) at [show_rect [rect_of [$inst getBBox]]]: [join $gaps {, }]"
      }
    }
    set reach [expr {max($reach, $x2)}]
  }
}

# reserved tracks and keep-out, in one pass over every shape
# A minimum-width wire is assumed on every reserved Metal5 track. A shape
# keeps the spacing that the spacing table gives for its width and run
# length from that wire, and a shape of an upper clock net twice that, since
# the double spacing of the yield rules binds the clock nets above the leaf
# buffers.
set metal5 [$tech findLayer Metal5]
set track_pitch [ord::microns_to_dbu 0.42]
set track_half [expr {[$metal5 getWidth] / 2}]
set row_origin [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMin }]] 0]
set reserved_offenders {}

proc check_reserved {owner shape clock} {
  global metal5 track_pitch track_half row_origin die_y1 die_y2 reserved_offenders
  lassign $shape x1 y1 x2 y2
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set spacing [$metal5 findV55Spacing [expr {max($width, 2 * $track_half)}] [expr {$x2 - $x1}]]
  if {$clock} {
    set spacing [expr {2 * $spacing}]
  }
  set reach [expr {$spacing + $track_half}]
  set first [expr {int(floor(double($y1 - $reach - $row_origin) / $track_pitch))}]
  set last [expr {int(ceil(double($y2 + $reach - $row_origin) / $track_pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    if {$track % 9 < 3 || $track % 9 > 5} continue
    set centre [expr {$row_origin + $track * $track_pitch}]
    if {$centre < $die_y1 || $centre > $die_y2} continue
    set gap [expr {max($y1 - $centre - $track_half, $centre - $track_half - $y2)}]
    if {$gap < $spacing} {
      set distance [expr {$gap < 0 ? "overlaps" : "[um $gap] um from"}]
      lappend reserved_offenders "$owner Metal5 [show_rect $shape]: $distance track $track, [um $spacing] um needed"
      return
    }
  }
}

set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set keepout_half [expr {[ord::microns_to_dbu 300.0] / 2.0}]
set keepout_x [expr {$die_x1 + 0.6 * $die_width}]
set keepout_y [expr {$die_y1 + 0.4 * $die_height}]
set keepout [list [expr {$keepout_x - $keepout_half}] [expr {$keepout_y - $keepout_half}] \
  [expr {$keepout_x + $keepout_half}] [expr {$keepout_y + $keepout_half}]]
set keepout_offenders {}

proc check_keepout {description rect} {
  global keepout keepout_offenders
  if {[overlaps $rect $keepout]} {
    lappend keepout_offenders "$description [show_rect $rect]"
  }
}

foreach inst $insts {
  if {![$inst isPlaced]} continue
  check_keepout "instance [$inst getName]" [rect_of [$inst getBBox]]
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  # metal5 obstructions and pins of macros
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $metal5} continue
    check_reserved "instance [$inst getName]" [placed_rect $inst [rect_of $box]] 0
  }
}
foreach row $rows {
  check_keepout "row [$row getName]" [rect_of [$row getBBox]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [rect_of $box]
      check_keepout "pin [$bterm getName]" $rect
      if {[$box getTechLayer] eq $metal5} {
        check_reserved "pin [$bterm getName]" $rect [dict exists $upper_nets [[$bterm getNet] getName]]
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set clock [dict exists $upper_nets $name]
  foreach shape [concat [special_shapes $net] [wire_shapes $net]] {
    set rect [lassign $shape kind layer]
    if {$layer eq $metal5} {
      check_reserved "$kind of $name" $rect $clock
    }
    check_keepout "$kind of $name on [$layer getName]" $rect
  }
}

# report
set counts {}
foreach {title offenders} [list \
    "clock shapes on Metal1 to Metal3 outside pin access" $clock_offenders \
    "padded cells with a neighbour within a site" $padding_offenders \
    "Metal5 shapes too close to a reserved track" $reserved_offenders \
    "objects in the keep-out [show_rect $keepout]" $keepout_offenders] {
  set count [llength $offenders]
  lappend counts $count
  puts "$title: $count"
  foreach line [lrange $offenders 0 $shown-1] {
    puts "  $line"
  }
  if {$count > $shown} {
    puts "  and [expr {$count - $shown}] more"
  }
}
if {[dict size $offender_kinds]} {
  puts "clock shapes by cause and pin:"
  foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $offender_kinds] {
    puts "  $number $kind"
  }
}
lassign $counts clock_count padding_count reserved_count keepout_count
set summary "clock shapes $clock_count, unpadded cells $padding_count, reserved-track shapes $reserved_count, keep-out objects $keepout_count ([dict size $upper_nets] upper clock nets, [dict size $padded] padded cell types)"
if {$clock_count + $padding_count + $reserved_count + $keepout_count} {
  verdict "FAIL, $summary" 1
}
verdict "PASS, $summary" 0
