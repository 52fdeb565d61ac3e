# ======================================================================
# views_sdc.tcl
# Func constraints of the routed block for integration
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/11_final.odb

set view_dir       $::env(VIEW_DIR)
set sdc_file       $view_dir/$design.sdc
set constraint_dir [file join [file dirname [info script]] .. constraints]

# ---------------------------------------------------------------- parasitics
# The port budgets count from the register nearest the mean clock arrival
# at both corners, which is picked on the extracted wires.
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
  "# of the block, read on the routed database at the ss and ff corners." \
  "# Port delays count from the clk or pclk pin of the register named by" \
  "# -reference_pin, the one nearest the mean clock arrival. Edit the" \
  "# block's SDC and rebuild rather than this file." \
  ""] \n]

set written [open $sdc_file.written]
set body [read $written]
close $written
set output [open $sdc_file w]
puts -nonewline $output "$banner\n$body"
close $output
file delete $sdc_file.written
