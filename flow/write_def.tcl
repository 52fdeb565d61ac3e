# ======================================================================
# write_def.tcl
# Placed design as DEF for the early sign-off run
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/7_stitch.odb
write_def $build_dir/placed.def
