# Nets that the landing ECO routes again, by query on a layout.
#
# SCOPE_DEF       the layout
# SCOPE_REPORTS   rule reports of that layout (RULE_SHOWN=all)
# SCOPE_BLOCKERS  optional: the clock landing report of the same layout,
#                 whose blockers join the nets
# SCOPE_OUT       output: one line a net, with its reason and the net of the
#                 counted shape that brings it in
#
# A net comes in for one of three reasons: it has a counted shape ("shape");
# its wire blocks a counted landing's straight via stack ("blocker", from the
# clock landing report); or it is a trunk-rule net with Metal4 or Metal5
# wire within its non-default spacing of a counted landing's window or pin
# ("spacing"). A routed landing's via from Metal4 comes down within that
# window or on the pin, so a trunk-rule net held there would lose its
# double spacing.
source flow/setup.tcl
source flow/geometry.tcl
read_abstracts
read_def $::env(SCOPE_DEF)
source flow/landing_windows.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set reports [split [string trim $::env(SCOPE_REPORTS)]]
set shapes [report_shapes $reports]
if {![llength $shapes]} {
  puts "landing scope: no counted shape in $reports"
}

# regions of each counted shape: the landing's window and its pin, or the
# shape itself
set regions {}
set lines {}
foreach shape $shapes {
  lassign $shape name layer rect kind extra
  lappend lines [list $name shape $name]
  if {$kind eq "landing"} {
    lassign $extra master pin
    lappend regions [list $name [landing_window $name $layer $rect $master $pin]]
    lappend regions [list $name [landing_pin $name $master $pin $rect]]
  } else {
    lappend regions [list $name $rect]
  }
}

# blockers named by the clock landing report: the net of each numbered
# shape and the net that takes the layer above its pin
if {[info exists ::env(SCOPE_BLOCKERS)] && $::env(SCOPE_BLOCKERS) ne ""} {
  set blockers 0
  foreach line [split [read_file $::env(SCOPE_BLOCKERS)] "\n"] {
    if {[regexp {^\s*[0-9]+\s+(\S+)\s.*\staken by (\S+) \(} $line -> name blocker]} {
      if {$blocker ne $name} {
        lappend lines [list $blocker blocker $name]
      }
      incr blockers
    }
  }
  puts "landing scope: $blockers blocked landings in $::env(SCOPE_BLOCKERS)"
}

# trunk-rule nets within their non-default spacing of a region
set trunk_layers [list [$tech findLayer Metal4] [$tech findLayer Metal5]]
set near 0
foreach net [trunk_nets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set name [$net getName]
  set found {}
  foreach wire_shape [wire_shapes $net $trunk_layers] {
    lassign $wire_shape layer kind rect
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set spacing [$layer_rule getSpacing]
    foreach region $regions {
      lassign $region owner box
      if {$owner ne $name && $owner ni $found && [gap $rect $box] < $spacing} {
        lappend found $owner
      }
    }
  }
  foreach owner $found {
    lappend lines [list $name spacing $owner]
    incr near
  }
}

set lines [lsort -unique $lines]
set nets [lsort -unique [lmap line $lines { lindex $line 0 }]]
set file [open $::env(SCOPE_OUT) w]
foreach line $lines {
  puts $file [join $line]
}
close $file
puts "landing scope: [llength $shapes] counted shapes, [llength $nets] nets, $near trunk-rule nets within their spacing of a landing"
