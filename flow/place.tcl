# ======================================================================
# place.tcl
# Timing-driven placement with padding and design repair
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/5_scan.odb
read_sdc $flow_sdc
source $kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
source $rules_dir/trunk.tcl
source $rules_dir/padding.tcl

# ---------------------------------------------------------------- placement
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 0 -pad_right 0

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area_placed 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area_placed [expr {$macro_area_placed + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set report [open $build_dir/place.rpt w]
puts $report [format "cells            %d" $cells]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area_placed]
puts $report [format "core_area_um2    %.1f" $core_area]
puts $report [format "utilization_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area_placed) / $core_area}]]
puts $report [format "setup_wns_ps     %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps     %.1f" [sta::total_negative_slack -max]]
close $report

report_worst_slack -max > $build_dir/place_timing.rpt
report_tns               >> $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format short >> $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $build_dir/place_timing.rpt

write_db $build_dir/6_place.odb
