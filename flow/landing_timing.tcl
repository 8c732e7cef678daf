# Timing of a landing ECO layout at one corner and in one mode, from
# parasitics extracted before (flow/landing_extract.tcl or a stage's own).
#
# TIMING_DEF        layout
# TIMING_CORNER     slow or fast
# TIMING_MODE       func or shift
# TIMING_SPEF       parasitics scaled for the corner
# TIMING_NETS       nets whose wire length is written (scope of the ECO)
# TIMING_OUT        output prefix: .slack, .arrivals and .lengths
#
# One corner is loaded per session, as in sign-off: with both, a generated
# clock's latency mixes the corners.
set corner $::env(TIMING_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl
read_abstracts
read_def $::env(TIMING_DEF)
set block [ord::get_db_block]

# The SDC picks its reference register from the clock arrivals, so the
# parasitics are read before it, and again after it for the loads it sets.
read_spef $::env(TIMING_SPEF)
read_sdc constraints/$design.$::env(TIMING_MODE).sdc
read_spef $::env(TIMING_SPEF)

set out $::env(TIMING_OUT)
set file [open $out.slack w]
puts $file [format "setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
close $file

# clock arrival at each register
set file [open $out.arrivals w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  puts $file "[get_full_name $pin] $arrival"
}
close $file

# wire length of each net of the scope, in um
set file [open $out.lengths w]
set names [open $::env(TIMING_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  set wire [[$block findNet $name] getWire]
  puts $file "$name [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]"
}
close $names
close $file
puts "landing timing: $::env(TIMING_MODE) $corner written to $out"
