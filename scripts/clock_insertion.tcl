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

set listed 3

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# tree cells from the clock port down to a sink, with the arrival at each
# output and its fanout
proc clock_path {pin} {
  set steps {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    set fanout [llength [$net getITerms]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set steps [linsert $steps 0 "[$net getName] 0.000 ($fanout)"]
      break
    }
    incr fanout -1
    set inst [$driver getInst]
    set output [sta::db_to_sta_pin $driver]
    set name [get_full_name [$output instance]]
    set steps [linsert $steps 0 [format "%s %.3f (%d)" $name [arrival $output] $fanout]]
    set iterm ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      if {[llength [get_property [sta::db_to_sta_pin $input] clocks]]} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} break
  }
  join $steps " > "
}

proc driver_of {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return port
  }
  get_full_name [[sta::db_to_sta_pin $driver] instance]
}

# register name without its bit, and the unit as the first two levels of
# hierarchy above it, lanes and slots folded together
proc register_of {pin} {
  regsub {\$.*} [get_full_name [$pin instance]] "" name
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

proc unit_of {pin} {
  set levels [lrange [split [register_of $pin] .] 0 end-1]
  set unit [join [lrange $levels 0 1] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  if {$unit eq ""} {
    return top
  }
  return $unit
}

proc spread {arrivals} {
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  format "min %.3f mean %.3f max %.3f" [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]
}

proc summary {clock kind pins} {
  global corner listed
  if {![llength $pins]} {
    error "no $kind sinks on $clock"
  }
  set label "clock $corner $clock $kind"

  set sinks [lsort -real -index 1 [lmap pin $pins { list $pin [arrival $pin] }]]
  set first [lindex $sinks 0 1]
  set last [lindex $sinks end 1]
  puts [format "%s %d: %s skew %.3f ns" $label [llength $sinks] \
    [spread [lmap sink $sinks { lindex $sink 1 }]] [expr {$last - $first}]]

  # both ends of the spread
  set earliest [lrange $sinks 0 [expr {$listed - 1}]]
  set latest [lreverse [lrange $sinks end-[expr {$listed - 1}] end]]
  foreach {end group} [list earliest $earliest latest $latest] {
    foreach sink $group {
      lassign $sink pin value
      puts [format "%s %s %.3f %s from %s" $label $end $value [get_full_name $pin] [driver_of $pin]]
    }
  }
  foreach {end sink} [list earliest [lindex $sinks 0] latest [lindex $sinks end]] {
    puts "$label path to $end: [clock_path [lindex $sink 0]]"
  }

  # sinks by leaf buffer or clock gate, and by unit
  set by_driver [dict create]
  set by_unit [dict create]
  foreach sink $sinks {
    lassign $sink pin value
    dict lappend by_driver [driver_of $pin] [list $value [register_of $pin]]
    dict lappend by_unit [unit_of $pin] $value
  }
  set drivers {}
  dict for {driver members} $by_driver {
    set values [lmap member $members { lindex $member 0 }]
    set registers [dict create]
    foreach member $members {
      dict incr registers [lindex $member 1]
    }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $registers] 0]
    lappend drivers [list $driver [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $values] $main [dict get $registers $main]]
  }
  set early_drivers [lrange [lsort -real -index 1 $drivers] 0 [expr {$listed - 1}]]
  set late_drivers [lrange [lsort -real -index 2 -decreasing $drivers] 0 [expr {$listed - 1}]]
  puts "$label drivers [llength $drivers]"
  foreach {end group} [list earliest $early_drivers latest $late_drivers] {
    foreach entry $group {
      lassign $entry driver low high count main main_count
      puts [format "%s %s driver %s %d sinks %.3f to %.3f, %d of them %s" $label $end $driver $count $low $high \
        $main_count $main]
    }
  }
  if {[dict size $by_unit] > 1} {
    set units {}
    dict for {unit values} $by_unit {
      lappend units [list $unit [llength $values] [tcl::mathfunc::max {*}$values] [spread $values]]
    }
    foreach entry [lsort -real -index 2 -decreasing $units] {
      lassign $entry unit count high text
      puts [format "%s unit %s %d: %s" $label $unit $count $text]
    }
  }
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
  summary $clock flops $flops
  if {[llength $srams]} {
    summary $clock srams $srams
  }
}
