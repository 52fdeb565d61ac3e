# ======================================================================
# grt.tcl
# Global routing and timing repair on the routes
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build_dir/8_trunk.odb
set ::clock_tree_built 1
read_flow_constraints
source $kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M6-M7
source $rules_dir/padding.tcl

# ---------------------------------------------------------------- global route
# The router stops on overflow. The placed design is then written as DEF
# beside the congestion report, for the congestion picture.
if {[catch {global_route -congestion_report_file $build_dir/groute_congestion.rpt} message]} {
  write_def $build_dir/groute_overflow.def
  error "global route: $message"
}
estimate_parasitics -global_routing

# ---------------------------------------------------------------- repair
set hold_margin 5

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ---------------------------------------------------------------- reports
set handle [open $build_dir/groute.rpt w]
puts $handle [format "overflow         %8d" 0]
report_stage_slack $handle
report_clock_figures clk {ss ff} $handle
report_clock_figures pclk {ss ff} $handle
report_cell_mix $handle
report_stage_cost $handle
close $handle

write_db $build_dir/9_groute.odb
