# grid of the kit, in um
set site_width 0.48
set row_height 3.78
set track_pitch 0.42
set grid_pitch [expr {2 * $row_height}]
set margin_x [expr {16 * $site_width}]
set margin_y $grid_pitch

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc microns_to_dbu {values} {
  lmap value $values { ord::microns_to_dbu $value }
}

proc dbu_to_microns {values} {
  lmap value $values { ord::dbu_to_microns $value }
}

proc rect_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# gap between two rectangles, the larger of the x and y gaps
proc gap {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2, 0)}
}

proc grow {rect amount} {
  lassign $rect x1 y1 x2 y2
  list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]
}

# instances of a master whose names match a pattern, sorted by name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no $master matches $pattern"
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# the index in a generate name such as g_bank[3], escaped or not
proc name_index {inst prefix} {
  if {![regexp "${prefix}\\\\?\\\[(\\d+)" [$inst getName] -> index]} {
    error "[$inst getName] has no $prefix index"
  }
  return $index
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  $inst setLocation $x $y
  # the location is the origin, which a mirrored macro has at its top
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.2f %.2f" [$inst getName] $orient [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
}

# rows split around rectangles given in um
# Pieces shorter than a grid strap pitch are dropped, since their rails would
# reach no strap.
proc cut_rows {rects min_length} {
  set block [ord::get_db_block]
  set cuts [lmap rect $rects { microns_to_dbu $rect }]
  foreach row [$block getRows] {
    lassign [rect_of [$row getBBox]] row_x1 row_y1 row_x2 row_y2
    set spans {}
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      if {$y1 < $row_y2 && $y2 > $row_y1 && $x1 < $row_x2 && $x2 > $row_x1} {
        lappend spans [list $x1 $x2]
      }
    }
    if {![llength $spans]} continue
    set site [$row getSite]
    set step [$site getWidth]
    set orient [$row getOrient]
    set name [$row getName]
    set free {}
    set start $row_x1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $start} {
        lappend free [list $start $x1]
      }
      set start [expr {max($start, $x2)}]
    }
    if {$start < $row_x2} {
      lappend free [list $start $row_x2]
    }
    odb::dbRow_destroy $row
    set piece 0
    set min_sites [expr {int(ceil([ord::microns_to_dbu $min_length] / double($step)))}]
    foreach span $free {
      lassign $span x1 x2
      set first [expr {$row_x1 + int(ceil(double($x1 - $row_x1) / $step)) * $step}]
      set sites [expr {($x2 - $first) / $step}]
      if {$sites < $min_sites} continue
      odb::dbRow_create $block ${name}_$piece $site $first $row_y1 $orient HORIZONTAL $sites $step
      incr piece
    }
  }
}
