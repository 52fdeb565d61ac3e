# ======================================================================
# corners.tcl
# Kit views at the slow and fast corners
# ======================================================================

define_corners ss ff

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The SRAM views exist at one corner only, so both corners read them.
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [regsub {_SS_} $lib {_FF_}]
}

# ---------------------------------------------------------------- constraints
# The scan constraints name the lockup latches, which exist once the
# chains are stitched.
proc read_flow_constraints {} {
  read_sdc $::flow_sdc
  read_sdc [file join [file dirname $::flow_sdc] culebra_tru.scan.sdc]
}
