set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/geometry.tcl
load_design cts
set_dont_use $dont_use_cells
source flow/padding.tcl
source flow/clock_padding.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# clock trunk rule
# Every clock net that drives another tree cell (a buffer or a clock gate)
# gets double spacing on Metal4 and Metal5, its only layers.
create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2}
set trunk_nets [lmap net [trunk_nets] { $net getName }]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "route: [llength $trunk_nets] clock trunk nets on the trunk rule"

# The layer range of set_routing_layers -clock does not reach every trunk
# net, so the router's own hook, where the make include names one, holds
# each of them to Metal4 and Metal5.
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# global route
# Metal2 carries most pin access, so it keeps the most room. Metal3 and
# Metal5 are the only free horizontal layers along the cache channels.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
# Overflow is accepted, so that a layout that does not yet route cleanly
# still reaches sign-off and shows its violations there.
global_route -allow_congestion -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt

estimate_parasitics -global_routing
report_timing_summary

# repair on global routes
global_route -start_incremental
# Sign-off extracts with 12% more capacitance, so slew and load keep a
# margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement -verbose

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary

# fill before detailed routing
# Decap cells would break rule M1.b, so the rows get plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
# A route that has not closed after 45 minutes is stopped and reported.
detailed_route -output_drc $build/route_drc.rpt -droute_time_limit 2700 -verbose 1 {*}$via_in_pin
check_antennas

# The database is saved before extraction, which drops the router's patches.
save_stage route

set stage route
source flow/final_timing.tcl
