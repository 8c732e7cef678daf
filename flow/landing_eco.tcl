set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/geometry.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(LANDING_DEF)
read_sdc $func_sdc
source $platform/setRC.tcl
kit_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# The spliced layout must route clean as it stands: the router finds
# nothing to mend on it, so it moves no wire.
detailed_route -output_drc $build/landing_drc.rpt -droute_time_limit 900 -verbose 1 {*}$via_in_pin
set file [open $build/landing_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_nets [check_antennas]
puts "landing eco: $violations router violations, $antenna_nets antenna nets"
if {$violations || $antenna_nets} {
  error "landing eco: the spliced layout has $violations router violations and $antenna_nets antenna nets"
}

save_stage landing

set stage landing
source flow/final_timing.tcl
