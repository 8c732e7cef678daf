source flow/setup.tcl
source flow/geometry.tcl
load_design synth

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline
# The core holds the cell area after the scan swap and the macros at 55%
# utilization, plus the keep-out, in a 1.3:1 rectangle.
set utilization 0.55
set keepout_size 300.0
set aspect 1.3
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_map $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_map $name]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_size * $keepout_size}]
set core_width [snap_up [expr {sqrt($core_area * $aspect)}] $site_width]
set core_height [snap_up [expr {$core_width / $aspect}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# keep-out for the process and temperature monitor
# The square is widened outward to the site and track grid, so that it
# covers the exact 300 um square around the centre.
set keepout_x [snap_down [expr {0.6 * $die_width - $keepout_size / 2}] $site_width]
set keepout_y [snap_down [expr {0.4 * $die_height - $keepout_size / 2}] $track_pitch]
set keepout_right [snap_up [expr {0.6 * $die_width + $keepout_size / 2}] $site_width]
set keepout_top [snap_up [expr {0.4 * $die_height + $keepout_size / 2}] $track_pitch]
set keepout [list $keepout_x $keepout_y $keepout_right $keepout_top]
puts "keep-out: $keepout"
odb::dbBlockage_create $block {*}[microns_to_dbu $keepout]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {Cont GatPoly}} {
    odb::dbObstruction_create $block $layer {*}[microns_to_dbu $keepout]
  }
}
set row_cuts [list $keepout]

# cache banks
# Two columns of four, each column two facing pairs: MX below and R0 above a
# channel that holds the fill-data and read-data flops at the pins. The
# channel is 112 um before snapping to the grid straps (118.6 um placed),
# since at 60 um each one carried about 860 nets out of its east mouth
# against some 350 tracks. A wider one would push the upper window buffer
# into the keep-out.
set edge 10.0
set channel 112.0
set pair_gap 20.0
set bank_width 784.48
set bank_height 191.34
# The banks and the window buffer block every layer that runs upright, so
# the 80 um street between the two columns carries the wires between the
# channels, the lane field and the window buffer.
set street 80.0
set column_x [list $edge [snap_up [expr {$edge + $bank_width + $street}] $site_width]]
set top [expr {$die_height - $edge}]
set pair_y {}
for {set pair 1} {$pair >= 0} {incr pair -1} {
  set upper_y [snap_down [expr {$top - $bank_height}] $grid_pitch]
  set lower_y [snap_down [expr {$upper_y - $channel - $bank_height}] $grid_pitch]
  set pair_y [linsert $pair_y 0 [list $lower_y $upper_y]]
  set top [expr {$lower_y - $pair_gap}]
}
set cache_bottom [lindex $pair_y 0 0]
foreach inst [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist {^u_win_asm\.}] {
  set bank [name_index $inst g_bank]
  set pair [expr {$bank / 4}]
  set column [expr {$bank % 2}]
  set upper [expr {($bank % 4) / 2}]
  set y [lindex $pair_y $pair $upper]
  place_sram $inst [lindex $column_x $column] $y [expr {$upper ? "R0" : "MX"}]
}

# window buffer
# One half above the lane field with its pins down, the other below it with its pins up.
set buffer_height 118.78
set upper_y [snap_down [expr {$cache_bottom - $pair_gap - $buffer_height}] $grid_pitch]
set lower_y [snap_up $edge $grid_pitch]
foreach inst [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_pred_path\..*win_buf.*g_upper}] x $column_x {
  place_sram $inst $x $upper_y R0
}
foreach inst [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_pred_path\..*win_buf.*g_lower}] x $column_x {
  place_sram $inst $x $lower_y MX
}

# column store, south-east
# The lower two face each other across a channel and the top one faces the predictor.
set store_x [snap_down [expr {$die_width - $edge - $bank_width}] $site_width]
set store_y [snap_up $edge $grid_pitch]
set middle_y [snap_up [expr {$store_y + $buffer_height + $channel}] $grid_pitch]
set store_top_y [snap_up [expr {$middle_y + $buffer_height + $pair_gap}] $grid_pitch]
foreach inst [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_mv_pred\..*g_column}] {
  set column [name_index $inst g_column]
  set y [lindex [list $store_y $middle_y $store_top_y] $column]
  place_sram $inst $store_x $y [lindex {MX R0 MX} $column]
}

# no rows under the macros or in the keep-out
set macro_halo 5.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row_cuts [grow [dbu_to_microns [rect_of [$inst getBBox]]] $macro_halo]
  }
}
cut_rows $row_cuts 50.4

# pins
# AXI north under the fetcher, header and prediction east, the rest south under the control region.
set axi_left [expr {min(2300.0, $die_width - 640.0)}]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {m_axi_*} -region top:$axi_left-[expr {$axi_left + 640.0}]
set_io_pin_constraint -pin_names {hdr_*} -region right:0-$middle
set_io_pin_constraint -pin_names {pred_*} -region right:$middle-$die_height
set_io_pin_constraint -pin_names {apb_* scan_* test_mode clk rst_n} -region bottom:1600-2155
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# clock ports on metal4
# Each clock's port keeps the place found above and moves up to Metal4, so
# the net to its tree root runs on the trunk layers from the edge.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $port]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer Metal4 -location [dbu_to_microns $centre] -pin_size {0.2 0.72} -force_to_die_boundary
  }
}

source flow/scan_swap.tcl
source flow/pdn.tcl

# metal5 reservation
# Track k, counted from the first row's lower edge, is reserved for the chip
# when k mod 9 is 3, 4 or 5. The blockage covers those three minimum-width
# wires, so tracks 2 and 6 keep legal spacing to it. It is added after the
# grid, because the grid generator drops every strap near a Metal5 blockage.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set metal5 [$tech findLayer Metal5]
set half_width [expr {[ord::dbu_to_microns [$metal5 getWidth]] / 2}]
set first_row [expr {int(floor((0 - $core_bottom) / $row_height))}]
set last_row [expr {int(ceil(($die_height - $core_bottom) / $row_height))}]
set reserved 0
for {set row $first_row} {$row < $last_row} {incr row} {
  set low [expr {max(0.0, $core_bottom + ($row * 9 + 3) * $track_pitch - $half_width)}]
  set high [expr {min($die_height, $core_bottom + ($row * 9 + 5) * $track_pitch + $half_width)}]
  if {$high <= $low} continue
  odb::dbObstruction_create $block $metal5 {*}[microns_to_dbu [list 0 $low $die_width $high]]
  incr reserved
}
puts "metal5: $reserved reserved strips"

save_stage floorplan
