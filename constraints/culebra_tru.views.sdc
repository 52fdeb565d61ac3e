# ======================================================================
# culebra_tru.views.sdc
# Func constraints for the timing views, without drivers
# ======================================================================

# The func constraints are read as they stand, and their set_driving_cell
# lines are stripped at run time by a stand-in that does nothing. A timing
# model can count the clock port's driver into every arc, and the top
# drives the ports through its own netlist.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

try {
  source [file join [file dirname [info script]] culebra_tru.func.sdc]
  source [file join [file dirname [info script]] culebra_tru.scan.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
