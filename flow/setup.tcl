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

# detailed routing options
# Vias from Metal1 to Metal3 stand inside their pins, so that a clock pin is
# reached by its via stack alone, never by a Metal1 jog to a via beside the
# cell.
set via_in_pin {-via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal3}

# the technology, cell and SRAM abstracts, for a session that starts from a
# netlist or a DEF
proc read_abstracts {} {
  global sram_masters platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
}

# a stage starts from the netlist or from the stage before
proc load_design {stage} {
  global design build func_sdc platform
  if {$stage eq "synth"} {
    read_abstracts
    read_verilog $build/synth.v
    link_design $design
  } else {
    read_db $build/$stage.odb
  }
  read_sdc $func_sdc
  source $platform/setRC.tcl
  kit_via_resistance
}

# via resistances of the technology LEF
# The platform's wire values set the cuts at a tenth of the technology LEF's
# resistance. Sign-off extracts with the LEF's values, so every stage takes
# them too.
proc kit_via_resistance {} {
  global platform
  set tech [ord::get_db_tech]
  set stream [open $platform/lef/sg13g2_tech.lef]
  set layer NULL
  while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
      set layer NULL
    } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $stream
}

# violations in a detailed route's report
proc router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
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

# rectangles of a routed net's wires and via landings on the given layers,
# each as layer, kind (wire or via) and box in database units
proc wire_shapes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op <= $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous] && $layer in $layers} {
        lassign $previous px py
        set half [expr {[$layer getWidth] / 2}]
        lappend shapes [list $layer wire [list [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
          [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]]
      }
      set previous [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] in $layers} {
          lappend shapes [list [$box getTechLayer] via [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
      }
      set layer [$decoder getLayer]
    }
  }
  return $shapes
}

# extraction of the routed layout, with a copy of the parasitics for each
# corner read for that corner
# The kit has one set of extraction rules. Sign-off scales the capacitance by
# the factors below, through the unit in the header, and keeps the resistance
# nominal.
proc read_extracted {name} {
  global build corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  set capacitance_scales {slow 1.12 typical 1.0 fast 0.88}
  foreach corner $corners {
    set source [open $build/$name.spef]
    set target [open $build/${name}_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * [dict get $capacitance_scales $corner]}] $unit"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}
