set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/geometry.tcl
load_design route
set_dont_use $dont_use_cells
source flow/padding.tcl
source flow/clock_padding.tcl
read_spef $build/route.spef
set block [ord::get_db_block]
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# rerouted nets keep the route stage's vias in pins, and trunk nets its layers
set via_in_pin {-via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal3}
set trunk_nets [lmap net [trunk_nets] { $net getName }]
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# what the routed layout misses
report_timing_summary
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set antenna_misses [check_antennas]
puts "eco: setup $setup_misses, hold $hold_misses, slew $slew_misses, capacitance $capacitance_misses, antenna nets $antenna_misses"

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]@[[[$iterm getInst] getMaster] getName]
  }
  lsort $pins
}

# A repair round is worth a new detailed route only on a clean route.
proc router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set router_violations [router_violations $build/route_drc.rpt]
puts "eco: router violations $router_violations"

if {!$router_violations && ($setup_misses || $hold_misses || $slew_misses || $capacitance_misses || $antenna_misses)} {
  # repair round on the routed layout
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_signature $net]
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  check_placement -verbose

  # wires of every net whose pins changed or moved are routed again
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/eco_drc.rpt -droute_time_limit 2400 -verbose 1 {*}$via_in_pin
  check_antennas
}

source flow/reserved_eco.tcl
source flow/clock_layer_eco.tcl

# trunk nets routed again
# Both kinds of window are set in the same round, since a net routed away
# from one can run into the other. Windows on Metal5 grow with each round,
# so a net that only moved along the strip is pushed further. Windows on the
# lower layers keep their size, as they lie over cells whose pins need them.
set trunk_rounds 6
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  set window_scale $round
  set reserved [reserved_offenders]
  set jogs [jog_offenders]
  puts "trunk eco: round $round, [llength $reserved] shapes within double spacing of a reserved strip, [llength $jogs] jogs on Metal2 and Metal3"
  if {![llength $reserved] && ![llength $jogs]} break

  set windows {}
  set nets [dict create]
  foreach offender $reserved {
    dict set nets [[lindex $offender 0] getName] [lindex $offender 0]
    lappend windows [reserved_window $offender]
  }
  foreach offender $jogs {
    dict set nets [[lindex $offender 0] getName] [lindex $offender 0]
    set window [jog_window [lindex $offender 1]]
    if {$window ne ""} {
      lappend windows $window
    }
  }
  puts "trunk eco: [dict size $nets] nets routed again inside [llength $windows] windows"
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/trunk_eco_drc.rpt -droute_time_limit 900 -verbose 1 {*}$via_in_pin
  foreach window $windows {
    odb::dbObstruction_destroy $window
  }

  # Violations against a window are gone with it, and the rest get one more
  # route. A round that still leaves the route unclean ends the stage.
  if {[router_violations $build/trunk_eco_drc.rpt]} {
    detailed_route -output_drc $build/trunk_eco_drc.rpt -droute_time_limit 900 -verbose 1 {*}$via_in_pin
  }
  set left [router_violations $build/trunk_eco_drc.rpt]
  if {$left} {
    error "trunk eco: round $round left $left router violations, see $build/trunk_eco_drc.rpt"
  }
}
set reserved_misses [llength [reserved_offenders]]
set jog_misses [llength [jog_offenders]]
puts "trunk eco: left $reserved_misses shapes within double spacing of a reserved strip, $jog_misses jogs on Metal2 and Metal3"

# clock nets over Liberty's fanout limit
# Repair does not buffer clock nets, so a clock net over 8 loads here comes
# from the tree or the SRAM feeds and is reported for sign-off's electrical
# check.
set clock_fanout_misses 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > 8} {
    puts "eco: clock net [$net getName] drives $loads pins"
    incr clock_fanout_misses
  }
}
puts "eco: clock nets over a fanout of 8: $clock_fanout_misses"

save_stage eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_timing_summary
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
