set design vp8_inter
set build $::env(BUILD)
# the flow platform's views, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set func_sdc constraints/vp8_inter.func.sdc
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(THREADS)

# libraries
# A stage reads the slow corner unless it sets its own list first. The SRAM
# views come from build/lib, where the read-data capacitance limit is
# corrected to the tables' range.
if {![info exists corners]} {
  set corners slow
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_view sram_view
  read_liberty -corner $corner $platform/lib/$cell_view.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $build/lib/${master}_$sram_view.lib
  }
}

# cells kept out of placement and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# a stage starts from the netlist or from the stage before
proc load_design {stage} {
  global design build sram_masters func_sdc platform
  if {$stage eq "synth"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
      read_lef $platform/lef/$master.lef
    }
    read_verilog $build/synth.v
    link_design $design
  } else {
    read_db $build/$stage.odb
  }
  read_sdc $func_sdc
  source $platform/setRC.tcl
}

# database for the next stage, DEF for sign-off and pictures
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# scan flop for each plain flop that synthesis may use
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# worst slack and total at each corner, setup and hold, and the skew
proc report_timing_summary {} {
  global corners
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst [worst_slack -$delay -corner $corner]
      set total [total_negative_slack -$delay -corner $corner]
      puts [format "timing %s %s: worst %.3f ns, total %.2f ns" $corner $check $worst $total]
    }
  }
  report_clock_skew
  report_design_area
}

# clock nets that drive another tree cell (a buffer, an inverter or a clock
# gate), which are routed on Metal4 and Metal5 under the trunk rule
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
