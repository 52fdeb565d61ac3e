# ======================================================================
# reserved_track_bad.tcl
# Supply strap laid on a reserved M6 track
# ======================================================================

# A 1.6 um VDD strap centred on reserved M6 track 25 (y = 1.616 um),
# kept in memory only.
set bad_block [ord::get_db_block]
set bad_net   [$bad_block findNet VDD]
set bad_wire  [odb::dbSWire_create $bad_net ROUTED]
odb::dbSBox_create $bad_wire [[ord::get_db_tech] findLayer M6] 10000 816 60000 2416 STRIPE
