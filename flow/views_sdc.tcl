# ======================================================================
# views_sdc.tcl
# Func constraints of the routed block for integration
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corner.tcl]

# ---------------------------------------------------------------- kit
# Every hand-off corner is loaded, so that each port budget counts from
# the register nearest the mean clock arrival at all three together.
set view_corners {ss ff tt}
define_corners {*}$view_corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $view_corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

read_db $build_dir/11_final.odb

set view_dir       $::env(VIEW_DIR)
set sdc_file       $view_dir/$design.sdc
set constraint_dir [file join [file dirname [info script]] .. constraints]

# ---------------------------------------------------------------- parasitics
# The register nearest the mean clock arrival is picked on the extracted
# wires.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $constraint_dir/$design.func.sdc
read_sdc $constraint_dir/$design.scan.sdc

# ---------------------------------------------------------------- write
write_sdc $sdc_file.written

set banner [join [list \
  "# ======================================================================" \
  "# $design.sdc" \
  "# Func constraints of the routed block" \
  "# ======================================================================" \
  "" \
  "# Written by the flow's views_handoff target from the func and scan SDC" \
  "# of the block, read on the routed database at the ss, ff and tt" \
  "# corners. Driving cells name no library, so that they bind to the" \
  "# library of the corner that is read." \
  "# Port delays count from the clk or pclk pin of the register named by" \
  "# -reference_pin, the one nearest the mean clock arrival. Edit the" \
  "# block's SDC and rebuild rather than this file." \
  ""] \n]

# write_sdc names the slow library in every set_driving_cell, which a
# session of the fast or typical corner alone can't find. The cell name
# alone binds to the library of each corner, as in the func SDC.
set written [open $sdc_file.written]
set body [regsub -all -line {^(set_driving_cell) -library \S+ } [read $written] {\1 }]
close $written
set output [open $sdc_file w]
puts -nonewline $output "$banner\n$body"
close $output
file delete $sdc_file.written
