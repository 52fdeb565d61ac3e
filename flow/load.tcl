# ======================================================================
# load.tcl
# Reads the kit views and a saved stage
# ======================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
