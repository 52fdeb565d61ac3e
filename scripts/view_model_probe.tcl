# ======================================================================
# view_model_probe.tcl
# Timing view of one corner written with a timer setting file
# ======================================================================

# Writes the timing view as flow/views.tcl does, on the hand-off
# parasitics of the corner, with the Tcl file PROBE_HOOK read just before
# the model is written, into PROBE_DIR. The hand-off views stay as they
# are.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corner.tcl]

set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
set probe_dir $::env(PROBE_DIR)
set hook      $::env(PROBE_HOOK)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/11_final.odb

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $design.views.sdc]
read_spef $view_dir/${design}_$corner.spef

if {![file readable $hook]} {
  error "view_model_probe: no timer setting file '$hook'"
}
source $hook
puts "timer settings read from $hook"

file mkdir $probe_dir
set lib_file $probe_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
puts "probe view of $corner written to $lib_file"
