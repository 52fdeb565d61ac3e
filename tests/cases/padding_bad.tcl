# ======================================================================
# padding_bad.tcl
# Logic cell placed in a padding site
# ======================================================================

# A copy of the first flop, placed against its right side in memory only,
# so that the padding site between them holds a device.
set bad_block [ord::get_db_block]
foreach inst [$bad_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    break
  }
}
set bad_box  [$inst getBBox]
set bad_inst [odb::dbInst_create $bad_block [$inst getMaster] padding_bad_neighbour]
$bad_inst setOrient [$inst getOrient]
$bad_inst setLocation [$bad_box xMax] [$bad_box yMin]
$bad_inst setPlacementStatus PLACED
