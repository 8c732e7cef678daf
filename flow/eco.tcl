set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/geometry.tcl
load_design route
set_dont_use $dont_use_cells
source flow/padding.tcl
source flow/clock_padding.tcl
foreach corner $corners {
  read_spef -corner $corner $build/route_$corner.spef
}
set block [ord::get_db_block]
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# rerouted nets keep the route stage's trunk layers
set trunk_nets [lmap net [trunk_nets] { $net getName }]
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]@[[[$iterm getInst] getMaster] getName]
  }
  lsort $pins
}

# nets that a detailed route report names
proc violation_nets {report} {
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  lmap name $names { string range $name 4 end }
}

# A route left with violations gets up to two more tries, each with the
# wires of every net that the report names destroyed and routed again.
proc route_clean {report limit} {
  global block via_in_pin
  for {set try 1} {$try <= 2 && [router_violations $report]} {incr try} {
    set nets {}
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    puts "eco: [router_violations $report] router violations, [llength $nets] nets routed again"
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_time_limit $limit -verbose 1 {*}$via_in_pin
  }
}

# repair rounds on the routed layout
# A second round takes what the first one's new wires left, such as a
# detour that breaks the slew limit, on a fresh extraction.
set repair_rounds 2
set drc_report $build/route_drc.rpt
for {set round 1} {$round <= $repair_rounds} {incr round} {
  report_timing_summary
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  set antenna_misses [check_antennas]
  # A repair round is worth a new detailed route only on a clean route.
  set router_violations [router_violations $drc_report]
  puts "eco: round $round, setup $setup_misses, hold $hold_misses, slew $slew_misses, capacitance $capacitance_misses, antenna nets $antenna_misses, router violations $router_violations"
  if {$router_violations || !($setup_misses || $hold_misses || $slew_misses || $capacitance_misses || $antenna_misses)} break

  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_signature $net]
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1

  # Unchanged cells hold their places while the new and resized ones are
  # legalized, so that only the nets of those are routed again.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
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
  set drc_report $build/eco_drc_$round.rpt
  detailed_route -output_drc $drc_report -droute_time_limit 2400 -verbose 1 {*}$via_in_pin
  route_clean $drc_report 900

  # Antenna violations left by the new wires are bridged on higher metal.
  if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 30 -jumper_only
    detailed_route -output_drc $drc_report -droute_time_limit 900 -verbose 1 {*}$via_in_pin
    route_clean $drc_report 900
    check_antennas
  }
  read_extracted eco_round_$round
}

source flow/reserved_eco.tcl

# trunk wires beside the reserved strips routed again
set reserved_rounds 3
for {set round 1} {$round <= $reserved_rounds} {incr round} {
  set offenders [reserved_offenders]
  puts "reserved eco: round $round, [llength $offenders] trunk shapes within double spacing of a reserved strip"
  if {![llength $offenders]} break

  set windows {}
  set nets [dict create]
  foreach offender $offenders {
    dict set nets [[lindex $offender 0] getName] [lindex $offender 0]
    lappend windows [reserved_window $offender]
  }
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reserved_eco_drc.rpt -droute_time_limit 900 -verbose 1 {*}$via_in_pin
  foreach window $windows {
    odb::dbObstruction_destroy $window
  }

  # Violations against a window are gone with it, and the rest get one more
  # route. A round that still leaves the route unclean ends the stage.
  if {[router_violations $build/reserved_eco_drc.rpt]} {
    detailed_route -output_drc $build/reserved_eco_drc.rpt -droute_time_limit 900 -verbose 1 {*}$via_in_pin
  }
  set left [router_violations $build/reserved_eco_drc.rpt]
  if {$left} {
    error "reserved eco: round $round left $left router violations, see $build/reserved_eco_drc.rpt"
  }
}
puts "reserved eco: [llength [reserved_offenders]] trunk shapes left within double spacing of a reserved strip"

# trunk wires on Metal2 and Metal3
# The layer hold on the trunk nets is a preference of the router, which can
# still step down where Metal4 and Metal5 are full. Such wires are counted
# here, and the rule report judges them.
set lower_layers [lmap name {Metal2 Metal3} { [ord::get_db_tech] findLayer $name }]
set lower_wires 0
foreach net [trunk_nets] {
  foreach shape [wire_shapes $net $lower_layers] {
    if {[lindex $shape 1] eq "wire"} {
      incr lower_wires
    }
  }
}
puts "eco: $lower_wires trunk wire segments on Metal2 and Metal3, pin landings included"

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

set stage eco
source flow/final_timing.tcl
