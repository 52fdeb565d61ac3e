# ======================================================================
# views_sdc.tcl
# Func constraints of the routed block for integration
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corner.tcl]

# ---------------------------------------------------------------- kit
# One session for each corner, with only that corner's libraries read, so
# that each port budget counts from the register nearest the mean clock
# arrival at that corner, as the func mode picks it. One SDC for all
# corners named a register that, at SS, shared a different part of the
# clock tree and left port slacks up to 7.3 ps off func.
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

read_db $build_dir/11_final.odb

set view_dir       $::env(VIEW_DIR)
set sdc_file       $view_dir/${design}_$corner.sdc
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
  "# ${design}_$corner.sdc" \
  "# Func constraints of the routed block at the $corner corner" \
  "# ======================================================================" \
  "" \
  "# Written by the flow's views_handoff target from the func and scan SDC" \
  "# of the block, read on the routed database at the $corner corner alone." \
  "# Driving cells name no library, so that they bind to the library of" \
  "# the corner that is read." \
  "# Port delays count from the clk or pclk pin of the register named by" \
  "# -reference_pin, the one nearest the mean clock arrival at this" \
  "# corner. Edit the block's SDC and rebuild rather than this file." \
  ""] \n]

# write_sdc names the corner's library in every set_driving_cell. The cell
# name alone binds to the library of the corner that the top reads, as in
# the func SDC.
set written [open $sdc_file.written]
set body [regsub -all -line {^(set_driving_cell) -library \S+ } [read $written] {\1 }]
close $written
set output [open $sdc_file w]
puts -nonewline $output "$banner\n$body"
close $output
file delete $sdc_file.written
