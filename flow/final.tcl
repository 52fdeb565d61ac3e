# ======================================================================
# final.tcl
# Fillers, supply connections and the final views
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/10_eco.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- trunk keep-outs
# The bands beside the drawn trunks served the router only.
set keepouts 0
foreach obstruction [$block getObstructions] {
  if {[odb::dbBoolProperty_find $obstruction trunk_keepout] ne "NULL"} {
    odb::dbObstruction_destroy $obstruction
    incr keepouts
  }
}
puts "final: $keepouts trunk keep-out bands removed"

# ---------------------------------------------------------------- fillers
# Only the device-free fillers go in, because the padding sites beside the
# padded masters must stay without devices. Each Vt needs its own, since
# the implant of the gap follows its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ---------------------------------------------------------------- views
write_db      $build_dir/11_final.odb
write_def     $build_dir/final.def

# Fillers and taps have no function and no timing view, so the netlist
# leaves them out by master name.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
