set corner $::env(CLOCK_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl

read_db $build/final.odb
read_spef $::env(CLOCK_SPEF)
read_sdc $build/views/$design.func.sdc

# The figures are the layout's own, so the SDC's derates come off. The clock
# pins are driven by an ideal edge, as in the timing views.
unset_timing_derate

proc summary {corner clock kind pins} {
  if {![llength $pins]} {
    error "no $kind sinks on $clock"
  }
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts [format "clock %s %s %s %d: min %.3f mean %.3f max %.3f skew %.3f ns" $corner $clock $kind \
    [llength $arrivals] $first [expr {$total / [llength $arrivals]}] $last [expr {$last - $first}]]
}

# flops and SRAM clock pins apart, since the SRAMs are clocked early on purpose
foreach clock {clk apb_clk} {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  summary $corner $clock flops $flops
  if {[llength $srams]} {
    summary $corner $clock srams $srams
  }
}
