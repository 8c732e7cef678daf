set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/geometry.tcl
read_abstracts
read_def $::env(LANDING_DEF)
read_sdc $func_sdc
source $platform/setRC.tcl
kit_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# The spliced layout must route clean as it stands: the router finds
# nothing to mend on it, so it moves no wire. A wire that it moves, such as
# a trunk wire written as TAPER where a routed landing took its double
# spacing, fails the stage.
detailed_route -output_drc $build/landing_drc.rpt -droute_time_limit 900 -verbose 1 {*}$via_in_pin
set violations [router_violations $build/landing_drc.rpt]
set antenna_nets [check_antennas]
puts "landing eco: $violations router violations, $antenna_nets antenna nets"
if {$violations || $antenna_nets} {
  error "landing eco: the spliced layout has $violations router violations and $antenna_nets antenna nets"
}
write_def $build/landing_checked.def
if {[catch {exec python3 flow/landing_def.py moved $::env(LANDING_DEF) $build/landing_checked.def} result]} {
  puts $result
  error "landing eco: the check route moved wires of the spliced layout"
}
puts $result
file delete $build/landing_checked.def

save_stage landing

set stage landing
source flow/final_timing.tcl
