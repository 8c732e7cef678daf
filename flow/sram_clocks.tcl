# SRAM clock offset
# Each SRAM clock pin is reported against the register mean of clk, which the
# plan wants at least 0.4 ns later at the slow corner.
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] in $sram_masters} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_arrival [expr {$total / $count}]
puts [format "sram clocks: register mean arrival %.3f ns over %d pins" $register_arrival $count]
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/A_CLK
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "sram clocks: %s arrives %.3f ns, %.3f ns before the register mean" $name $arrival \
    [expr {$register_arrival - $arrival}]]
}
