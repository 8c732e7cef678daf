# openroad -exit -no_init scripts/sram_timing.tcl, with SRAM_MODE (func or shift),
# SRAM_CORNER (slow, typical or fast) and SIGNOFF_OUT (sign-off's output folder)
# Worst setup and hold slack of the paths into and out of the SRAM pins, on
# sign-off's layout and parasitics, with each SRAM's clock arrival against
# the mean of the register clock pins.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(SRAM_MODE)
set corner $::env(SRAM_CORNER)
set out $::env(SIGNOFF_OUT)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $views $corner] cell_view sram_view parasitics
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

proc verdict {text code} {
  puts "sram timing: $text"
  exit $code
}

set odb $out/layout/final.odb
set spef $out/parasitics/$parasitics.spef
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    verdict "FAIL, cannot read $file" 1
  }
}

read_liberty $platform/lib/$cell_view.lib
foreach master $masters {
  read_liberty $platform/lib/${master}_$sram_view.lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $parasitics
set ::clock_tree_built 1
read_sdc constraints/vp8_inter.$mode.sdc
set_propagated_clock [all_clocks]

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    lappend srams [$inst getName]
  }
}
if {![llength $srams]} {
  verdict "FAIL, no SRAM in $odb" 1
}

# mean arrival at the register clock pins of clk
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {!$count} {
  verdict "FAIL, no register clock pin of clk has an arrival" 1
}
set mean [expr {$total / $count}]

# worst slack over the path groups, one path each
# In the shift mode the SRAM pins may lie on no timed path, which is
# reported as such.
proc worst {args} {
  set slacks [lmap path [find_timing_paths {*}$args] { get_property $path slack }]
  if {![llength $slacks]} {
    return "no timed path"
  }
  format "%.3f ns" [tcl::mathfunc::min {*}$slacks]
}

set offsets {}
set into {}
set from {}
foreach name $srams {
  lappend offsets [expr {$mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
  lappend into {*}[get_pins -filter "direction == input" $name/*]
  lappend from {*}[get_pins -filter "direction == output" $name/*]
}
puts [format "sram timing: %s %s, register mean %.3f ns, SRAM clocks %.3f to %.3f ns before it" $mode $corner \
  $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts "sram timing: $mode $corner, into the SRAM pins setup [worst -path_delay max -to $into], hold [worst -path_delay min -to $into]"
puts "sram timing: $mode $corner, from the SRAM pins setup [worst -path_delay max -through $from], hold [worst -path_delay min -through $from]"
verdict "PASS, $mode $corner" 0
