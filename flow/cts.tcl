set corners {slow fast}
source flow/setup.tcl
source flow/geometry.tcl
load_design placed
set_dont_use $dont_use_cells
source flow/padding.tcl

set block [ord::get_db_block]

# clock layers
# Clock nets above the leaf buffers are held to Metal4 and Metal5, leaf nets
# may use every signal layer.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# SRAM clock pins leave the tree
# The tree builder would balance the macros with the registers. Their pins
# are joined again below, each through a leaf buffer of its own.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held out of the tree"

# region roots and trunk, then the trees below them
# Liberty's fanout limit of 8 binds the leaves. The trunk rule is given
# before routing, since repair after the tree fails on ruled nets. The tree
# is built of buffers alone, because below the fixed trunk the builder chose
# inverters for the gated trees, and their small pins took Metal2 and Metal3
# landings where clock gates stand close together.
source flow/clock_structure.tcl
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none \
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach blockage $tree_blockages {
  odb::dbBlockage_destroy $blockage
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_regions

source flow/sram_clocks.tcl
source flow/clock_padding.tcl

# timing with the tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_timing_summary

# repair at both corners
# Hold into the SRAMs needs a margin of 0.1 ns, or sign-off's extraction
# takes it away.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary
report_checks -path_delay max -corner slow

save_stage cts
