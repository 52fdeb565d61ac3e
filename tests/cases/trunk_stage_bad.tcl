# ======================================================================
# trunk_stage_bad.tcl
# Clock tree database with the root buffer boxed in
# ======================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow load.tcl]
read_db $::env(BAD_SOURCE)

# Blockages on every layer of a pin stack over the clk root buffer and
# 0.6 um around it, so that neither of its pins can get a stack.
set bad_block [ord::get_db_block]
set bad_box   [[$bad_block findInst clkbuf_0_clk] getBBox]
foreach layer {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $bad_block [[ord::get_db_tech] findLayer $layer] \
    [expr {[$bad_box xMin] - 600}] [expr {[$bad_box yMin] - 600}] \
    [expr {[$bad_box xMax] + 600}] [expr {[$bad_box yMax] + 600}]
}
puts "trunk_stage_bad: M2 to M7 blocked over clkbuf_0_clk"
write_db $::env(BAD_TARGET)
