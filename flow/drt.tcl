# ======================================================================
# drt.tcl
# Detailed routing and repair on extracted wires
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build_dir/9_groute.odb
set ::clock_tree_built 1
read_flow_constraints
source $kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M6-M7
source $rules_dir/padding.tcl

# ---------------------------------------------------------------- detailed route
set extraction_rules $kit_dir/rcx_patterns.rules
# Sign-off times hold at the SRAM inputs up to 5 ps worse than the flow's
# extraction does, so the routed repair keeps 10 ps.
set hold_margin 10

detailed_route -output_drc $build_dir/route_violations.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $extraction_rules
set handle [open $build_dir/route_first.rpt w]
report_stage_slack $handle
close $handle

unset_dont_use $hold_cells
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -output_drc $build_dir/route_violations.rpt]
set_dont_use $hold_cells
check_wiring

# The database is written ahead of the last extraction, which would drop
# the patches that the router laid.
write_db $build_dir/10_route.odb

# ---------------------------------------------------------------- violations
# Markers on signal nets are counted apart from those on the supply nets
# alone, which come from the power grid.
set violations 0
set supply_violations 0
set handle [open $build_dir/route_violations.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    incr violations
    if {![regexp {net:(?!VDD\M|VSS\M)} $sources]} {
      incr supply_violations
    }
  }
}
close $handle

# ---------------------------------------------------------------- reports
extract_parasitics -for_timing -ext_model_file $extraction_rules

set handle [open $build_dir/route.rpt w]
puts $handle [format "router_violations %7d" $violations]
puts $handle [format "on_supply_only   %8d" $supply_violations]
report_stage_slack $handle
report_clock_figures clk {ss ff} $handle
report_clock_figures pclk {ss ff} $handle
report_cell_mix $handle
report_stage_cost $handle
close $handle

report_checks -path_delay max -group_path_count 5 -format end > $build_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/route_timing.rpt
