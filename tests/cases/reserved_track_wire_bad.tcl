# ======================================================================
# reserved_track_wire_bad.tcl
# Signal wire routed along a reserved M7 track
# ======================================================================

# A 10 um M7 piece centred on reserved M7 track 400 (x = 25.616 um),
# added to the first routed signal net in memory only.
set bad_block [ord::get_db_block]
foreach bad_net [$bad_block getNets] {
  if {[$bad_net getSigType] eq "SIGNAL" && [$bad_net getWire] ne "NULL"} {
    break
  }
}
set bad_encoder [odb::dbWireEncoder]
$bad_encoder append [$bad_net getWire]
$bad_encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$bad_encoder addPoint 25616 50000
$bad_encoder addPoint 25616 60000
$bad_encoder end
