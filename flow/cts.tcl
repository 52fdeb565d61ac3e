# ======================================================================
# cts.tcl
# Clock tree, trunk rule and timing repair
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build_dir/7_stitch.odb
read_flow_constraints
source $kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
source $rules_dir/padding.tcl

# Placement already created the trunk rule, which the database keeps, so
# the rule file is read here without its create_ndr line.
set handle [open $rules_dir/trunk.tcl]
eval [regsub -line -all {^create_ndr .*$} [read $handle] {}]
close $handle

# ---------------------------------------------------------------- tree
set clock_buffers     {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_limit  40

# The skew limit is set, because otherwise the builder spends skew on
# timing. The trunk rule replaces the builder's own rules.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_skew_limit -apply_ndr none
set trunk_nets [assign_trunk_rule]

# The clock layer range leaves short trunk nets between neighbouring
# buffers to the lower layers, so every trunk net is held to M6 and M7 by
# name as well.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_names [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_names]

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Chains in order of the tree's leaves
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

set handle [open $build_dir/cts_tree.rpt w]
puts $handle [format "trunk_nets       %8d" $trunk_nets]
report_clock_figures clk {ss ff} $handle
report_clock_figures pclk {ss ff} $handle
report_stage_slack $handle
close $handle
report_cts -out_file $build_dir/cts_buffers.rpt

# ---------------------------------------------------------------- repair
set hold_margin 5

repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
set handle [open $build_dir/cts.rpt w]
report_stage_slack $handle
report_clock_figures clk {ss ff} $handle
report_clock_figures pclk {ss ff} $handle
report_cell_mix $handle
report_stage_cost $handle
close $handle

write_db $build_dir/8_cts.odb
