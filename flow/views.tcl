set view $::env(VIEW)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl
source flow/geometry.tcl

read_db $build/$::env(VIEW_LAYOUT).odb
set handoff $build/handoff
set views $build/views
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# abstract and netlist
if {$view eq "abstract"} {
  lassign [dbu_to_microns [rect_of [$block getDieArea]]] die_x1 die_y1 die_x2 die_y2
  set die_width [expr {$die_x2 - $die_x1}]
  set die_height [expr {$die_y2 - $die_y1}]
  set clearances [open $views/clearances.txt w]

  # keep-out, on every layer, widened to the grid as the floorplan does
  set keepout_size 300.0
  set keepout_x [snap_down [expr {0.6 * $die_width - $keepout_size / 2}] $site_width]
  set keepout_y [snap_down [expr {0.4 * $die_height - $keepout_size / 2}] $track_pitch]
  set keepout_right [snap_up [expr {0.6 * $die_width + $keepout_size / 2}] $site_width]
  set keepout_top [snap_up [expr {0.4 * $die_height + $keepout_size / 2}] $track_pitch]
  puts $clearances [format "* %.3f %.3f %.3f %.3f" $keepout_x $keepout_y $keepout_right $keepout_top]

  # reserved metal5 strips
  # Tracks 3 to 5 of every nine, counted from the first row's lower edge, are
  # left open with the spacing that the obstruction between two strips needs
  # from a minimum-width wire on them. That obstruction is lower than a row,
  # so the spacing for a row-high shape along the whole die covers it.
  set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set metal5 [$tech findLayer Metal5]
  set half_width [expr {[ord::dbu_to_microns [$metal5 getWidth]] / 2}]
  set spacing [ord::dbu_to_microns [$metal5 findV55Spacing [ord::microns_to_dbu $row_height] [ord::microns_to_dbu $die_width]]]
  set first_row [expr {int(floor(($die_y1 - $core_bottom) / $row_height))}]
  set last_row [expr {int(ceil(($die_y2 - $core_bottom) / $row_height))}]
  set strips 0
  for {set row $first_row} {$row < $last_row} {incr row} {
    set low [expr {max($die_y1, $core_bottom + ($row * 9 + 3) * $track_pitch - $half_width - $spacing)}]
    set high [expr {min($die_y2, $core_bottom + ($row * 9 + 5) * $track_pitch + $half_width + $spacing)}]
    if {$high <= $low} continue
    puts $clearances [format "Metal5 %.3f %.3f %.3f %.3f" $die_x1 $low $die_x2 $high]
    incr strips
  }
  close $clearances
  puts [format "abstract: keep-out %.3f %.3f %.3f %.3f, %d metal5 strips %.2f um high" $keepout_x $keepout_y $keepout_right $keepout_top $strips [expr {2 * $track_pitch + 2 * $half_width + 2 * $spacing}]]

  # The floorplan's obstructions on the keep-out and the strips only steer the
  # block's own tools. Left in, they count as used layers and close TopMetal2.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.bloated.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff/$design.v
}

# constraints of one mode, resolved on the routed tree at the slow corner
if {$view eq "constraints"} {
  set mode $::env(VIEW_MODE)
  read_spef $handoff/${design}_slow.spef
  read_sdc constraints/$design.$mode.sdc
  write_sdc $handoff/$design.$mode.sdc
}

# parasitics and timing model of one corner
# The kit has one set of extraction rules. Sign-off scales its capacitance for
# the corners, by the factors below, and leaves the resistance nominal.
if {$view eq "timing"} {
  read_sdc $views/$design.func.sdc

  kit_via_resistance

  set capacitance_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.nominal.spef

  # scale every capacitance by the unit in the header
  set source [open $views/${design}_$corner.nominal.spef]
  set target [open $handoff/${design}_$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $target "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  file delete $views/${design}_$corner.nominal.spef

  read_spef $handoff/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
}
