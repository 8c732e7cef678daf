# Landing windows of the landing ECO, shared by its scope query and its
# routing sessions. Needs flow/setup.tcl and flow/geometry.tcl, and a design
# whose nets carry their pins.

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Each shape that a rule report lists, as net name, layer name, rectangle in
# database units, and the master and pin of the landing it passes (empty for
# a shape without one) or the report's reason.
proc report_shapes {reports} {
  set number {(-?[0-9.]+)}
  set shapes {}
  foreach report $reports {
    foreach line [split [read_file $report] "\n"] {
      if {![regexp "^  (?:segment|via|patch) of (\\S+) (Metal\[1-5\]) \\($number $number\\) \\($number $number\\)(.*)\$" \
          $line -> name layer x1 y1 x2 y2 reason]} continue
      set rect [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
      if {[regexp {^, beyond its landing \((\S+) (\S+)\)$} $reason -> master pin]} {
        lappend shapes [list $name $layer $rect landing [list $master $pin]]
      } else {
        lappend shapes [list $name $layer $rect other $reason]
      }
    }
  }
  return $shapes
}

# cut size and end enclosure of the via that comes down onto a metal layer,
# in database units: the smallest of the technology's default vias whose
# bottom layer it is
proc landing_via {metal} {
  set best {}
  foreach via [[ord::get_db_tech] getVias] {
    if {![$via isDefault] || [$via getBottomLayer] ne $metal} continue
    set cut {}
    set bottom {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getType] eq "CUT"} {
        set cut [list [$box getDX] [$box getDY]]
      } elseif {$layer eq $metal} {
        set bottom [list [$box getDX] [$box getDY]]
      }
    }
    if {$cut eq {} || $bottom eq {}} continue
    lassign $cut cx cy
    lassign $bottom mx my
    set size [expr {max($cx, $cy)}]
    set end [expr {max(($mx - $cx) / 2, ($my - $cy) / 2)}]
    if {$best eq {} || $size + $end < [lindex $best 0] + [lindex $best 1]} {
      set best [list $size $end]
    }
  }
  if {$best eq {}} {
    error "landing windows: no default via lands on [$metal getName]"
  }
  return $best
}

# pin box of a net's pin on a master, the one nearest a rectangle
proc landing_pin {name master pin rect} {
  set block [ord::get_db_block]
  set pin_box {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq $pin} {
      set candidate [rect_of [$iterm getBBox]]
      if {$pin_box eq {} || [gap $candidate $rect] < [gap $pin_box $rect]} {
        set pin_box $candidate
      }
    }
  }
  if {$pin_box eq {}} {
    error "landing windows: no pin $master $pin on $name"
  }
  return $pin_box
}

# A counted landing gets a window on its layer, on the side where its shape
# leaves the pin, from where a minimum-area landing on a cut at the pin's
# edge would end, plus the spacing, and across the pin. The router must then
# bring the via above down within the landing.
proc landing_window {name layer rect master pin} {
  set metal [[ord::get_db_tech] findLayer $layer]
  lassign $rect sx1 sy1 sx2 sy2
  lassign [landing_pin $name $master $pin $rect] px1 py1 px2 py2
  lassign [landing_via $metal] cut end_enclosure
  set gap [expr {[$metal getArea] / [$metal getWidth] - $end_enclosure - $cut + [$metal getSpacing]}]
  set depth [ord::microns_to_dbu 2.0]
  set side [$metal getSpacing]
  if {$sx2 - $sx1 > $sy2 - $sy1} {
    set low [expr {min($sy1, $py1) - $side}]
    set high [expr {max($sy2, $py2) + $side}]
    if {$sx2 - $px2 >= $px1 - $sx1} {
      return [list [expr {$px2 + $gap}] $low [expr {max($sx2, $px2 + $gap + $depth)}] $high]
    }
    return [list [expr {min($sx1, $px1 - $gap - $depth)}] $low [expr {$px1 - $gap}] $high]
  }
  set low [expr {min($sx1, $px1) - $side}]
  set high [expr {max($sx2, $px2) + $side}]
  if {$sy2 - $py2 >= $py1 - $sy1} {
    return [list $low [expr {$py2 + $gap}] $high [expr {max($sy2, $py2 + $gap + $depth)}]]
  }
  return [list $low [expr {min($sy1, $py1 - $gap - $depth)}] $high [expr {$py1 - $gap}]]
}
