source flow/setup.tcl
proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(LANDING_SCRATCH)
source flow/geometry.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# nets to route, each held to the trunk layers where it is a trunk net
set names [split [string trim [read_file $::env(LANDING_NETS)]] "\n"]
set trunk_nets {}
foreach net [trunk_nets] {
  if {[$net getName] in $names} {
    lappend trunk_nets [$net getName]
  }
}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
source flow/reserved_eco.tcl
set cells [llength [$block getInsts]]

# windows
# A counted landing gets a window on its layer, on the side where its shape
# leaves the pin, from where a minimum-area landing on a cut at the pin's
# edge would end, plus the spacing, and across the pin. The router must then
# bring the via above down within the landing. Other counted shapes get a
# window over the shape, and trunk wires near a reserved strip get the
# reserved ECO's window. Windows of earlier rounds are laid again, so that no
# landing comes back.
proc landing_window {name layer rect master pin} {
  global block tech
  set metal [$tech findLayer $layer]
  set pin_box {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq $pin} {
      set box [$iterm getBBox]
      set candidate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$pin_box eq {} || [distance $candidate $rect] < [distance $pin_box $rect]} {
        set pin_box $candidate
      }
    }
  }
  if {$pin_box eq {}} {
    error "landing route: no pin $master $pin on $name"
  }
  lassign $rect sx1 sy1 sx2 sy2
  lassign $pin_box px1 py1 px2 py2
  set cut [ord::microns_to_dbu 0.19]
  set end_enclosure [ord::microns_to_dbu 0.05]
  set gap [expr {[$metal getArea] / [$metal getWidth] - $end_enclosure - $cut + [$metal getSpacing]}]
  set depth [ord::microns_to_dbu 2.0]
  set side [$metal getSpacing]
  if {$sx2 - $sx1 > $sy2 - $sy1} {
    set low [expr {min($sy1, $py1) - $side}]
    set high [expr {max($sy2, $py2) + $side}]
    if {$sx2 - $px2 >= $px1 - $sx1} {
      set window [list [expr {$px2 + $gap}] $low [expr {max($sx2, $px2 + $gap + $depth)}] $high]
    } else {
      set window [list [expr {min($sx1, $px1 - $gap - $depth)}] $low [expr {$px1 - $gap}] $high]
    }
  } else {
    set low [expr {min($sx1, $px1) - $side}]
    set high [expr {max($sx2, $px2) + $side}]
    if {$sy2 - $py2 >= $py1 - $sy1} {
      set window [list $low [expr {$py2 + $gap}] $high [expr {max($sy2, $py2 + $gap + $depth)}]]
    } else {
      set window [list $low [expr {min($sy1, $py1 - $gap - $depth)}] $high [expr {$py1 - $gap}]]
    }
  }
  odb::dbObstruction_create $block $metal {*}$window
}

proc distance {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2, 0)}
}

set number {(-?[0-9.]+)}
set windows 0
foreach report [split [string trim $::env(LANDING_REPORTS)]] {
  foreach line [split [read_file $report] "\n"] {
    if {![regexp "^  (?:segment|via|patch) of (\\S+) (Metal\[1-5\]) \\($number $number\\) \\($number $number\\)(.*)\$" \
        $line -> name layer x1 y1 x2 y2 reason]} continue
    set rect [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
    if {[regexp {^, beyond its landing \((\S+) (\S+)\)$} $reason -> master pin]} {
      landing_window $name $layer $rect $master $pin
    } elseif {[regexp {^: .* track} $reason]} {
      set centre [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]
      set nearest [lindex [lsort -integer -index 0 [lmap strip $strips {
        list [expr {abs(([lindex $strip 0] + [lindex $strip 1]) / 2 - $centre)}] $strip
      }]] 0 1]
      reserved_window [list [$block findNet $name] $rect $nearest]
    } else {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect
    }
    incr windows
  }
}
puts "landing route: [llength $names] nets to route, $windows windows"

# route
global_route -allow_congestion
detailed_route -output_drc $::env(LANDING_DRC) -droute_time_limit 900 -verbose 1 {*}$via_in_pin
# Violations among the held shapes are the scratch layout's own (shapes
# that the router would have merged), and those against a window go with
# the window, so only those between a routed net and other wiring count.
set file [open $::env(LANDING_DRC)]
set violations 0
foreach entry [lrange [split [string map {"violation type:" \x01} [read $file]] \x01] 1 end] {
  if {[string match "*obstruction:*" $entry]} continue
  foreach source [regexp -all -inline {net:\S+} $entry] {
    if {[string range $source 4 end] in $names} {
      incr violations
      break
    }
  }
}
close $file
puts "landing route: $violations router violations on the routed nets"
if {$violations} {
  error "landing route: $violations router violations on the routed nets, see $::env(LANDING_DRC)"
}
set unrouted {}
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "landing route: not routed: $unrouted"
}
if {[llength [$block getInsts]] != $cells} {
  error "landing route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
write_def $::env(LANDING_ROUTED)
