# ======================================================================
# eco.tcl
# Input buffer on presetn on the routed database
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build_dir/10_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M6-M7
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- edit
# Port buffering left presetn driving the clear pins of its reset
# synchronizer directly, and sign-off wants a buffer behind every port.
# Every placed cell is locked, so that only the new buffer moves.
set eco_ports  {presetn}
set eco_buffer BUFx2_ASAP7_75t_R

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
set touched {}
foreach port $eco_ports {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]
  set buffer [insert_buffer -net $port -buffer_cell $eco_buffer -location [list $x $y] \
    -buffer_name ${port}_input -net_name ${port}_buffered]
  lappend touched $port
  puts "eco: [$buffer getName] on $port at $x $y"
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of the port net end at pins that it no longer drives.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_violations.rpt -verbose 1
check_wiring

write_db $build_dir/10_eco.odb

# ---------------------------------------------------------------- reports
set extraction_rules $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
set handle [open $build_dir/eco.rpt w]
report_stage_slack $handle
close $handle
