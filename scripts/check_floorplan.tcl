set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# the routed segments and vias of a net, as {layer x1 y1 x2 y2} in um
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set point [list [um $x] [um $y]]
      if {$last eq ""} {
        set last $point
      }
      lassign $last x1 y1
      lassign $point x2 y2
      lappend boxes [list [$decoder getLayer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA && $last ne ""} {
      set via [$decoder getTechVia]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [concat [list $layer] $last $last]
      }
    }
  }
  return $boxes
}

lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# outline
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.3) > 0.01} {
  fail [format "outline: width to height %.3f, not 1.3" $aspect]
}

# keep-out
# The monitor's 300 um square is centred at 60% of the width and 40% of the
# height, within one site and one track.
set keepout_size 300.0
set centre_x [expr {0.6 * $die_width}]
set centre_y [expr {0.4 * $die_height}]
set keepout {}
foreach blockage [$block getBlockages] {
  set rect [box_um [$blockage getBBox]]
  lassign $rect x1 y1 x2 y2
  if {abs(($x1 + $x2) / 2 - $centre_x) <= 0.48 && abs(($y1 + $y2) / 2 - $centre_y) <= 0.42} {
    set keepout $rect
  }
}
if {$keepout eq ""} {
  fail "keep-out: no placement blockage centred at [format {%.2f %.2f} $centre_x $centre_y]"
} else {
  lassign $keepout x1 y1 x2 y2
  # a nanometre of slack for the conversion from database units
  if {$x2 - $x1 < $keepout_size - 1e-6 || $y2 - $y1 < $keepout_size - 1e-6} {
    fail "keep-out: $keepout is smaller than $keepout_size um"
  }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set rect [box_um [$obstruction getBBox]]
    if {$rect eq $keepout} {
      lappend blocked_layers [[$obstruction getBBox] getTechLayer]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && $layer ni $blocked_layers} {
      fail "keep-out: no routing blockage on [$layer getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
      fail "keep-out: instance [$inst getName] inside"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
      fail "keep-out: row [$row getName] inside"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlaps [box_um $sbox] $keepout]} {
          fail "keep-out: [$net getName] grid shape inside"
        }
      }
    }
    foreach box [wire_boxes $net] {
      if {[overlaps [lrange $box 1 4] $keepout]} {
        fail "keep-out: [$net getName] routed inside"
        break
      }
    }
  }
}

# macros
# Every SRAM stands in R0 or MX, so its pin edge (bottom in R0) faces up or
# down. The 55 um in front of that edge must lie in the die and hold no other
# macro, so the pins open onto logic.
set pin_reach 55.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 15} {
  fail "macros: [llength $macros] found, 15 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set rect [box_um [$inst getBBox]]
  lassign $rect x1 y1 x2 y2
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {$orient ni {R0 MX}} {
    fail "macro $name in $orient"
    continue
  }
  if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
    fail "macro $name outside the die"
  }
  if {$orient eq "R0"} {
    set front [list $x1 [expr {$y1 - $pin_reach}] $x2 $y1]
  } else {
    set front [list $x1 $y2 $x2 [expr {$y2 + $pin_reach}]]
  }
  lassign $front fx1 fy1 fx2 fy2
  if {$fy1 < $die_y1 || $fy2 > $die_y2} {
    fail "macro $name faces the edge of the die"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_um [$other getBBox]] $rect]} {
      fail "macro $name overlaps [$other getName]"
    }
    if {$other ne $inst && [overlaps [box_um [$other getBBox]] $front]} {
      fail "macro $name has [$other getName] in front of its pins"
    }
  }
}

# pin sides
set axi_left [expr {min(2300.0, $die_width - 640.0)}]
set middle [expr {$die_height / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      lassign [box_um $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4}} {
        fail "pin $name on $layer"
      }
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      if {[string match m_axi_* $name]} {
        set good [expr {$y2 >= $die_y2 && $x >= $axi_left && $x <= $axi_left + 640.0}]
      } elseif {[string match hdr_* $name]} {
        set good [expr {$x2 >= $die_x2 && $y <= $middle}]
      } elseif {[string match pred_* $name]} {
        set good [expr {$x2 >= $die_x2 && $y >= $middle}]
      } else {
        set good [expr {$y1 <= $die_y1}]
      }
      if {!$good} {
        fail [format "pin %s at %.2f %.2f on the wrong edge" $name $x $y]
      }
    }
  }
  if {!$placed} {
    fail "pin $name not placed"
  }
}

# clock ports on metal4 alone
foreach name {clk apb_clk} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    fail "clock pin $name has no shape"
  } elseif {$layers ne "Metal4"} {
    fail "clock pin $name on {$layers}, not Metal4 alone"
  }
}

# metal5 reservation
# Track k is reserved when k mod 9 is 3, 4 or 5, counted from the first row's
# lower edge. Nothing of the block may touch the strip from half a pitch below
# track 3 to half a pitch above track 5, and a blockage must cover the tracks.
set track_pitch 0.42
set row_height 3.78
set metal5 [$tech findLayer Metal5]
proc reserved_hit {y1 y2} {
  global core_y1 track_pitch row_height
  set first [expr {int(floor(($y1 - $core_y1) / $row_height)) - 1}]
  set last [expr {int(floor(($y2 - $core_y1) / $row_height)) + 1}]
  for {set row $first} {$row <= $last} {incr row} {
    set low [expr {$core_y1 + ($row * 9 + 2.5) * $track_pitch}]
    set high [expr {$core_y1 + ($row * 9 + 5.5) * $track_pitch}]
    if {$y1 < $high - 1e-6 && $y2 > $low + 1e-6} {
      return 1
    }
  }
  return 0
}
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5} {
    lassign [box_um $box] x1 y1 x2 y2
    if {$x1 <= $die_x1 && $x2 >= $die_x2} {
      incr covered
    }
  }
}
set expected [expr {int(($die_height - 1.0) / $row_height)}]
if {$covered < $expected} {
  fail "metal5: $covered reserved strips blocked across the die, $expected expected"
}
set grid_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $metal5} {
            lappend layers [list [um [expr {$via_y + [$via_box yMin]}]] [um [expr {$via_y + [$via_box yMax]}]]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $metal5} {
        lappend layers [list [um [$sbox yMin]] [um [$sbox yMax]]]
      }
      foreach span $layers {
        if {[reserved_hit {*}$span]} {
          incr grid_hits
        }
      }
    }
  }
}
if {$grid_hits} {
  fail "metal5: $grid_hits grid shapes on reserved tracks"
}

# routing layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        fail "layers: [$net getName] on TopMetal2"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach box [wire_boxes $net] {
    set layer [lindex $box 0]
    if {[$layer getRoutingLevel] > [$metal5 getRoutingLevel]} {
      fail "layers: signal [$net getName] on [$layer getName]"
      break
    }
  }
}

# utilization
# Cells and macros over the core less the keep-out: 55% at the floorplan,
# and the repair of placement may add a few points.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set usable [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_size * $keepout_size}]
set utilization [expr {($cell_area + $macro_area) / $usable}]
puts [format "utilization %.1f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros)" [expr {100 * $utilization}] $cell_count $cell_area $macro_area]
set ceiling [expr {$stage eq "floorplan" ? 0.56 : 0.62}]
if {$utilization < 0.50 || $utilization > $ceiling} {
  fail [format "utilization %.3f outside 0.50 to %.2f" $utilization $ceiling]
}

# padding
# A cell with five or more signal pins keeps one free site on each side.
if {$stage ne "floorplan"} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set padded_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {![$master isBlock] && $signal_pins >= 5} {
        dict set padded_masters [$master getName] 1
      }
    }
  }
  set by_row {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded_masters [$master getName]] [$inst getName]]
  }
  set crowded 0
  dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left_padded left_name
      lassign [lindex $cells $i] right_x1 right_x2 right_padded right_name
      if {($left_padded || $right_padded) && $right_x1 - $left_x2 < $site_width} {
        incr crowded
        if {$crowded <= 5} {
          puts "padding: $left_name and $right_name are closer than one site"
        }
      }
    }
  }
  if {$crowded} {
    fail "padding: $crowded padded cells with a neighbour within one site"
  }
}

# scan chains
# Each chain runs from scan_in[i] through SCD and Q of its flops to an AND
# gate with scan_en that drives scan_out[i]. Chain 0 holds the apb_clk flops.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# buffers that placement repair may put on a chain
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# input pins that a net reaches, through buffers
proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the port or the output pin behind a net, through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

if {$stage ne "floorplan"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    }
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set net $in_net
    set gate ""
    while {1} {
      set next ""
      foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
        } elseif {[string match sg13g2_and2_* [[$inst getMaster] getName]]} {
          set gate $inst
        }
      }
      if {$next eq ""} break
      if {[llength $flops] > [dict size $scan_flops]} {
        fail "scan chain $chain loops"
        break
      }
      set gate ""
      lappend flops $next
      dict incr scan_flops [$next getName]
      dict set clocks [clock_root [$next findITerm CLK]] 1
      set net [[$next findITerm Q] getNet]
    }
    if {![llength $flops]} {
      fail "scan chain $chain is empty"
      continue
    }
    set last [lindex $flops end]
    if {$gate eq ""} {
      fail "scan chain $chain ends in no AND gate"
    } else {
      set inputs [lmap pin {A B} { source_of [[$gate findITerm $pin] getNet] }]
      if {"scan_en" ni $inputs || [source_of $out_net] ne [$gate findITerm X]} {
        fail "scan chain $chain: [$gate getName] is not scan_en AND the last Q into scan_out\[$chain\]"
      }
    }
    if {[string match *stage1* [$last getName]]} {
      fail "scan chain $chain ends on the first stage [$last getName]"
    }
    set roots [dict keys $clocks]
    set wanted [expr {$chain == 0 ? "apb_clk" : "clk"}]
    if {$roots ne [list $wanted]} {
      fail "scan chain $chain is clocked by {$roots}, not $wanted"
    }
    puts "scan chain $chain: [llength $flops] flops on $roots"
  }
  dict for {name count} $scan_flops {
    if {$count != 1} {
      fail "scan flop $name is in $count chains"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
