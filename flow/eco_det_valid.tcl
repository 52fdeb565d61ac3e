# ======================================================================
# eco_det_valid.tcl
# Engineering change: one det_valid branch into the port register
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] port_cone.tcl]

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_db $build_dir/11_final.odb
set ::clock_tree_built 1
read_flow_constraints
source $kit_rc
set_routing_layers -signal $signal_layers -clock M6-M7

set block [ord::get_db_block]
set extraction_rules $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules

# ---------------------------------------------------------------- find
# An AND2 whose two inputs are each an AND2 of det_valid with another
# signal x1 or x2 computes det_valid AND x1 AND x2 from two branches of
# the port. The branch that arrives earlier at FF is cut and that input
# takes its x directly, which leaves the function as it is.
set eco_port det_valid
set stop_cells [cone_stop_cells $block]
set cone_pins  [port_cone_pins $block $eco_port $stop_cells]

proc is_and2 {inst} {
  return [regexp {^AND2x[0-9]+_} [[$inst getMaster] getName]]
}

set edits {}
dict for {name pins} $cone_pins {
  set pins [lsort -unique $pins]
  set inst [$block findInst $name]
  if {[dict exists $stop_cells $name] || [llength $pins] != 2 || ![is_and2 $inst]} {
    continue
  }
  set branches {}
  foreach pin $pins {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_and2 [$driver getInst]]} {
      break
    }
    set branch [$driver getInst]
    if {![dict exists $cone_pins [$branch getName]]
        || [llength [lsort -unique [dict get $cone_pins [$branch getName]]]] != 1} {
      break
    }
    set port_pin [lindex [dict get $cone_pins [$branch getName]] 0]
    set side_pin [expr {$port_pin eq "A" ? "B" : "A"}]
    set early [port_arrival $eco_port $name/$pin ff min]
    if {$early eq ""} {
      error "eco: no arrival from $eco_port at $name/$pin"
    }
    lappend branches [list $pin $early [[$branch findITerm $side_pin] getNet]]
  }
  if {[llength $branches] == 2} {
    set branches [lsort -real -index 1 $branches]
    lassign [lindex $branches 0] cut_pin early side_net
    lappend edits [list $name $cut_pin $side_net]
    puts [format "eco: %s/%s (%s ps at FF) cut from %s, kept %s/%s (%s ps)" $name $cut_pin $early \
      $eco_port $name [lindex $branches 1 0] [lindex $branches 1 1]]
  }
}
if {[llength $edits] != 1} {
  error "eco: [llength $edits] reconverging AND2 cells on $eco_port, where the change expects one"
}

# ---------------------------------------------------------------- edit
global_route -start_incremental
set rerouted {}
foreach edit $edits {
  lassign $edit name pin side_net
  set iterm   [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $side_net
  puts "eco: $name/$pin moved from [$old_net getName] to [$side_net getName]"
  lappend rerouted $old_net $side_net
}

# No cell is added, removed or moved, so placement stays as it is.
check_placement -verbose

# Only the two nets whose pins changed lose their wires.
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_det_valid_violations.rpt -verbose 1
check_wiring

set handle [open $eco_dir/eco_nets.txt w]
foreach net $rerouted {
  puts $handle [$net getName]
}
close $handle

# ---------------------------------------------------------------- views
write_db  $eco_dir/11_final.odb
write_def $eco_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/final.v

# ---------------------------------------------------------------- reports
set violations 0
set handle [open $eco_dir/eco_det_valid_violations.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    incr violations
  }
}
close $handle

extract_parasitics -for_timing -ext_model_file $extraction_rules
set handle [open $eco_dir/eco_det_valid.rpt w]
puts $handle [format "router_violations %7d" $violations]
puts $handle [format "cells_edited      %7d" [llength $edits]]
puts $handle [format "nets_rerouted     %7d" [llength $rerouted]]
report_stage_slack $handle
close $handle
set handle [open $eco_dir/eco_det_valid.rpt]
puts [read $handle]
close $handle
report_checks -from [get_ports $eco_port] -path_delay max -group_path_count 5 -format end > $eco_dir/eco_det_valid_timing.rpt
report_checks -from [get_ports $eco_port] -path_delay min -group_path_count 5 -format end >> $eco_dir/eco_det_valid_timing.rpt
