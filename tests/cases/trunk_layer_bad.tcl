# ======================================================================
# trunk_layer_bad.tcl
# Clock trunk piece routed on M4
# ======================================================================

# A 10 um M4 piece added to the root net of the clk tree in memory only,
# well away from its pins.
set bad_block [ord::get_db_block]
set bad_net   [$bad_block findNet clknet_0_clk]
set bad_encoder [odb::dbWireEncoder]
$bad_encoder append [$bad_net getWire]
$bad_encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$bad_encoder addPoint 100000 100008
$bad_encoder addPoint 110000 100008
$bad_encoder end
