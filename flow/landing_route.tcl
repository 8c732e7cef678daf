# One round of the landing ECO: routes the listed nets in the scratch layout,
# where every other net is held as fixed shapes.
#
# LANDING_SCRATCH     scratch DEF (flow/landing_def.py hold)
# LANDING_NETS        nets to route, one a line
# LANDING_HELD_RULES  held nets that had the trunk rule, with the rule's name
# LANDING_REPORTS     rule reports of this and earlier rounds, for the windows
# LANDING_DRC         the router's violation report
# LANDING_ROUTED      output DEF
# LANDING_COMPLETE    1 where the listed nets keep their wiring and only
#                     their cut landings are routed again
# LANDING_FAILED      with LANDING_COMPLETE, the listed nets left with
#                     violations
source flow/setup.tcl
read_abstracts
read_def $::env(LANDING_SCRATCH)
source flow/geometry.tcl
source flow/landing_windows.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The routed nets run on Metal4 and Metal5 alone, below them only to reach
# their pins: a landing's stack then ends on its pin.
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5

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

set rules [$block getNonDefaultRules]
if {[llength $rules] != 1} {
  error "landing route: [llength $rules] non-default rules in the layout, the trunk rule alone expected"
}
set trunk_rule [lindex $rules 0]
set complete [expr {[info exists ::env(LANDING_COMPLETE)] && $::env(LANDING_COMPLETE)}]

# A routed wire that the router writes as TAPER keeps no spacing to a
# blockage (one was seen 10 nm from a blockage), so each reserved strip is
# laid again widened by the trunk rule's Metal5 spacing, which keeps every
# routed wire at double spacing from the strip's tracks, and so are the held
# trunk wires below. Where a net keeps its wiring, that wiring already lies
# at the rule's spacing from its neighbours and the strips, and a blockage
# grown into it would make the router rip it up. There the strips and held
# trunk shapes are grown only near the counted shapes, where the new
# landings run, and only where the grown shape stays a layer's spacing clear
# of the kept wiring; the check route judges the rest on the real layout.
set margin [ord::microns_to_dbu 10.0]
lassign [rect_of [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set kept {}
set metal4 [$tech findLayer Metal4]
if {$complete} {
  set areas {}
  foreach shape [report_shapes [split [string trim $::env(LANDING_REPORTS)]]] {
    if {[lindex $shape 0] in $names} {
      lappend areas [grow [lindex $shape 2] $margin]
    }
  }
  foreach name $names {
    foreach shape [wire_shapes [$block findNet $name] [list $metal4 $metal5]] {
      lassign $shape layer kind rect
      foreach area $areas {
        if {[gap $rect $area] == 0} {
          lappend kept [list $layer $rect]
          break
        }
      }
    }
  }
} else {
  set areas [list [list $die_x1 $die_y1 $die_x2 $die_y2]]
}

# whether a held shape, grown, lies near a landing and clear of kept wiring
proc may_grow {layer rect} {
  global areas kept
  set near 0
  foreach area $areas {
    if {[gap $rect $area] == 0} {
      set near 1
      break
    }
  }
  if {!$near} {
    return 0
  }
  foreach shape $kept {
    lassign $shape kept_layer kept_rect
    if {$kept_layer eq $layer && [gap $rect $kept_rect] < [$layer getSpacing]} {
      return 0
    }
  }
  return 1
}

set strip_extra [[$trunk_rule getLayerRule $metal5] getSpacing]
set widened 0
foreach strip $strips {
  lassign $strip sy1 sy2
  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    set rect [list [expr {max($die_x1, $ax1)}] [expr {$sy1 - $strip_extra}] [expr {min($die_x2, $ax2)}] [expr {$sy2 + $strip_extra}]]
    if {![may_grow $metal5 $rect]} continue
    odb::dbObstruction_create $block $metal5 {*}$rect
    incr widened
  }
}
puts "landing route: $widened pieces of [llength $strips] reserved strips widened by [ord::dbu_to_microns $strip_extra] um"

# windows
# A counted landing gets its landing window (flow/landing_windows.tcl). Other
# counted shapes get a window over the shape, and trunk wires near a reserved
# strip get the reserved ECO's window. Windows of earlier rounds are laid
# again, so that no landing comes back.
# A window stops short of the pins of the other nets routed here, so that it
# takes no pin's access from them.
proc trim_window {window name layer} {
  global block names
  set metal [[ord::get_db_tech] findLayer $layer]
  set spacing [$metal getSpacing]
  lassign $window wx1 wy1 wx2 wy2
  foreach other $names {
    if {$other eq $name} continue
    foreach iterm [[$block findNet $other] getITerms] {
      set pin [grow [rect_of [$iterm getBBox]] $spacing]
      if {[gap $pin [list $wx1 $wy1 $wx2 $wy2]] > 0} continue
      lassign $pin px1 py1 px2 py2
      # cut the window on the side that leaves most of it
      set keep [lsort -integer -decreasing -index 0 [list \
        [list [expr {max(0, $px1 - $wx1) * ($wy2 - $wy1)}] [list $wx1 $wy1 [expr {min($wx2, $px1)}] $wy2]] \
        [list [expr {max(0, $wx2 - $px2) * ($wy2 - $wy1)}] [list [expr {max($wx1, $px2)}] $wy1 $wx2 $wy2]] \
        [list [expr {max(0, $py1 - $wy1) * ($wx2 - $wx1)}] [list $wx1 $wy1 $wx2 [expr {min($wy2, $py1)}]]] \
        [list [expr {max(0, $wy2 - $py2) * ($wx2 - $wx1)}] [list $wx1 [expr {max($wy1, $py2)}] $wx2 $wy2]]]]
      lassign [lindex $keep 0] area kept
      if {$area <= 0} {
        return {}
      }
      lassign $kept wx1 wy1 wx2 wy2
    }
  }
  return [list $wx1 $wy1 $wx2 $wy2]
}

set windows 0
set trimmed 0
foreach shape [report_shapes [split [string trim $::env(LANDING_REPORTS)]]] {
  lassign $shape name layer rect kind extra
  if {$kind eq "landing"} {
    set window [landing_window $name $layer $rect {*}$extra]
    set kept [trim_window $window $name $layer]
    if {$kept ne $window} {
      incr trimmed
    }
    if {$kept ne {}} {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$kept
    }
  } elseif {[regexp {^: .* track} $extra]} {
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
puts "landing route: [llength $names] nets to route, $windows windows, $trimmed of them trimmed from other routed nets' pins"

# held trunk-rule wires
# A held net is special here and keeps no non-default rule, and a routed
# wire written as TAPER keeps no spacing to a blockage. Each Metal4 and
# Metal5 wire and via landing of a held net that had the trunk rule is
# therefore laid again as an obstruction grown by the rule's spacing: a
# routed wire then keeps the held trunk's double spacing, wherever the route
# takes it.

# Metal4 and Metal5 rectangles of a special net, wires and via landings
proc upper_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {Metal4 Metal5}} {
            lappend shapes [list $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
          }
        }
      } elseif {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] in {Metal4 Metal5}} {
        lappend shapes [list [$wire getTechLayer] [rect_of $wire]]
      }
    }
  }
  return $shapes
}

set held_rules [dict create]
foreach line [split [string trim [read_file $::env(LANDING_HELD_RULES)]] "\n"] {
  if {$line ne ""} {
    dict set held_rules {*}$line
  }
}
set extra {}
foreach layer_name {Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  dict set extra $layer [[$trunk_rule getLayerRule $layer] getSpacing]
}
set grown 0
dict for {name rule_name} $held_rules {
  if {$rule_name ne [$trunk_rule getName]} {
    error "landing route: $name has the rule $rule_name, not the trunk rule"
  }
  foreach shape [upper_shapes [$block findNet $name]] {
    lassign $shape layer rect
    set rect [grow $rect [dict get $extra $layer]]
    if {![may_grow $layer $rect]} continue
    odb::dbObstruction_create $block $layer {*}$rect
    incr grown
  }
}
puts "landing route: $grown Metal4 and Metal5 shapes of [dict size $held_rules] held trunk-rule nets laid again with the rule's spacing"

# route
# Cut landings are routed without guides, so that the router only closes
# the opens and leaves the rest of the wiring where it is.
if {!$complete} {
  global_route -allow_congestion
}
# The router stops after its first passes: one that cannot settle a
# violation against a window would otherwise rip up and lead round every
# routed net for dozens of passes, down to Metal2.
detailed_route -output_drc $::env(LANDING_DRC) -droute_end_iter 10 -bottom_routing_layer Metal4 -droute_time_limit 900 \
  -verbose 1 {*}$via_in_pin
# Violations among the held shapes are the scratch layout's own (shapes
# that the router would have merged), and for whole routes those against a
# window go with the window, so only those between a routed net and other
# wiring count. A cut landing with any violation, against an obstruction
# too, is left out of the splice (LANDING_FAILED), so that its net keeps the
# wiring it had.
set file [open $::env(LANDING_DRC)]
set violations 0
set failed {}
foreach entry [lrange [split [string map {"violation type:" \x01} [read $file]] \x01] 1 end] {
  if {!$complete && [string match "*obstruction:*" $entry]} continue
  set counted 0
  foreach source [regexp -all -inline {net:\S+} $entry] {
    set name [string range $source 4 end]
    if {$name in $names} {
      set counted 1
      if {$name ni $failed} {
        lappend failed $name
      }
    }
  }
  incr violations $counted
}
close $file
puts "landing route: $violations router violations on the routed nets"
if {$violations && !$complete} {
  error "landing route: $violations router violations on the routed nets, see $::env(LANDING_DRC)"
}
if {$complete} {
  set file [open $::env(LANDING_FAILED) w]
  puts -nonewline $file [join [lmap name $failed { string cat $name "\n" }] ""]
  close $file
  puts "landing route: [llength $failed] cut landings left as they were: $failed"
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
