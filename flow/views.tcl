# ======================================================================
# views.tcl
# Timing view and parasitics of one corner
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# ---------------------------------------------------------------- kit
# Only this corner's libraries are read. With several corners in one
# session the fast view got the slow clock-to-output, which hides hold at
# the top.
source [file join [file dirname [info script]] views_corner.tcl]
set corner_libs [corner_libraries $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}

read_db $build_dir/11_final.odb

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $design.views.sdc]

# ---------------------------------------------------------------- parasitics
set spef_file $view_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- timing model
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# ---------------------------------------------------------------- read back
# The supplies are pg_pins in the model, so only signal ports are compared.
read_liberty $lib_file
set port_names {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni [list $power_net $ground_net]} {
    lappend port_names [get_full_name $port]
  }
}
set port_names  [lsort $port_names]
set model_names [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]]
if {$model_names ne $port_names} {
  puts "FAIL timing view $corner: [llength $model_names] pins in the model against [llength $port_names] ports"
  error "timing view check failed"
}
puts "PASS timing view $corner: [llength $model_names] pins"
