# ======================================================================
# floorplan_bad.tcl
# Faulty floorplan edits for the floorplan check
# ======================================================================

# Fine bank 0 turned away from the street, and det_valid moved to the
# east edge. Both edits stay in memory and are never written.
set bad_block [ord::get_db_block]
foreach inst [$bad_block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_fine_bank\\?\[0\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
  }
}
set bad_die [$bad_block getDieArea]
place_pin -pin_name det_valid -layer M4 \
  -location [list [expr {[$bad_die xMax] / 1000.0}] 150.0] -force_to_die_boundary
