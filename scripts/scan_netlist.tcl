# ======================================================================
# scan_netlist.tcl
# Final netlist for the shift simulation
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $build_dir/11_final.odb

# A bad-input case edits the database before the netlist is written.
if {[info exists ::env(SCAN_CASE)]} {
  source $::env(SCAN_CASE)
}

write_verilog $::env(SCAN_NETLIST)
