# ======================================================================
# check_views_sdc.tcl
# Hand-off SDC against the func mode on the routed netlist
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corner.tcl]

set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set table_file $::env(CHECK_TABLE)
set side       $::env(CHECK_SIDE)
set sdc_file   [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$view_dir/${design}_$corner.sdc"}]
set failures   {}

# Slacks may differ by this much (ps). Each corner's view SDC names the
# reference registers that the func mode picks at that corner, so the two
# should agree; the margin covers the view netlist and SPEF against the
# routed database.
set slack_tolerance 2.0

# ---------------------------------------------------------------- self-contained
# Every command must be one of SDC's own, so that the file needs nothing
# of the flow or of the sign-off command, and sources nothing.
set sdc_commands {
  create_clock create_generated_clock create_voltage_area current_design group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_level_shifter_strategy
  set_level_shifter_threshold set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout
  set_max_leakage_power set_max_time_borrow set_max_transition set_min_capacitance
  set_min_delay set_min_porosity set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units
  set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
set sdc_queries {
  all_clocks all_inputs all_outputs all_registers current_design current_instance
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports list
}

if {$side eq "view"} {
  set handle [open $sdc_file]
  set text [regsub -all {\\\n} [read $handle] " "]
  close $handle
  set foreign {}
  set count 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    incr count
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {$command ni $sdc_commands && !($command eq "set" && [lindex $line 1] eq "sdc_version")} {
      lappend foreign $command
    }
    # Object names in braces may hold brackets of their own.
    set bare [regsub -all {\{[^{}]*\}} $line {{}}]
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$query ni $sdc_queries} {
        lappend foreign $query
      }
    }
  }
  set foreign [lsort -unique $foreign]
  if {$count == 0} {
    lappend failures "self-contained: $sdc_file holds no command"
  } elseif {[llength $foreign] > 0} {
    lappend failures "self-contained: commands outside SDC: [join $foreign {, }]"
  } else {
    puts "self-contained: $count commands, all of SDC"
  }
}

# ---------------------------------------------------------------- netlist
# The routed netlist and parasitics of the hand-off, with this corner's
# libraries alone, as sign-off times each corner.
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/${design}_$corner.spef

# ---------------------------------------------------------------- constraints
# Each warning or error while the constraints are read counts against the
# view, since a warning there comes from an object that matched nothing.
set ::clock_tree_built 1
if {$side eq "view"} {
  set sdc_files [list $sdc_file]
} else {
  set constraint_dir [file join [file dirname [info script]] .. constraints]
  set sdc_files [list $constraint_dir/$design.func.sdc $constraint_dir/$design.scan.sdc]
}
set messages {}
foreach file $sdc_files {
  if {[catch {with_output_to_variable text {read_sdc $file}} error]} {
    lappend messages "error: $error"
  } else {
    foreach line [split $text \n] {
      if {[regexp {\[(WARNING|ERROR)} $line]} {
        lappend messages $line
      }
    }
  }
}
foreach message $messages {
  puts "read_sdc: $message"
}
if {$side eq "view"} {
  if {[llength $messages] > 0} {
    lappend failures "unmatched: [llength $messages] warnings or errors while reading $sdc_file"
  } else {
    puts "unmatched: none, $sdc_file reads cleanly on the routed netlist"
  }
}

# ---------------------------------------------------------------- slacks
# Worst setup and hold slack of every path group, and of every port group
# of the interface specification (Ports).
set slacks [dict create]
foreach {check delay} {setup max hold min} {
  with_output_to_variable text {report_checks -path_delay $delay -format slack_only}
  foreach line [split $text \n] {
    if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack] && $group ne "Group"} {
      dict set slacks "$check group $group" $slack
    }
  }
}

set port_groups {
  detector {det_*}
  heights  {hgt_*}
  records  {att_*}
  apb      {apb_*}
  scan     {scan_*}
  resets   {rst_n presetn}
}
foreach {group patterns} $port_groups {
  foreach {check property} {setup slack_max hold slack_min} {
    set values {}
    foreach port [get_ports $patterns] {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend values $slack
      }
    }
    if {[llength $values] > 0} {
      dict set slacks "$check ports $group" [format %.3f [tcl::mathfunc::min {*}$values]]
    }
  }
}

if {[dict size $slacks] == 0} {
  puts "FAIL sdc $corner: no slack was reported"
  error "constraint view check failed"
}

if {$side eq "func"} {
  set table [open $table_file w]
  dict for {item slack} $slacks {
    puts $table [list $item $slack]
  }
  close $table
  puts "func slacks of $corner written to $table_file"
  exit 0
}

# ---------------------------------------------------------------- compare
set func_slacks [dict create]
set table [open $table_file]
while {[gets $table line] >= 0} {
  dict set func_slacks {*}$line
}
close $table

puts ""
puts "Worst slacks at $corner, in ps"
puts [format "%-26s %10s %10s %8s" item "view SDC" "func SDC" difference]
foreach item [lsort -unique [concat [dict keys $func_slacks] [dict keys $slacks]]] {
  set view_slack [expr {[dict exists $slacks $item] ? [dict get $slacks $item] : "-"}]
  set func_slack [expr {[dict exists $func_slacks $item] ? [dict get $func_slacks $item] : "-"}]
  if {$view_slack eq "-" || $func_slack eq "-"} {
    puts [format "%-26s %10s %10s %8s" $item $view_slack $func_slack --]
    lappend failures "slack: $item only in the [expr {$view_slack eq {-} ? {func} : {view}}] session"
    continue
  }
  set difference [expr {$view_slack - $func_slack}]
  puts [format "%-26s %10.2f %10.2f %8.2f" $item $view_slack $func_slack $difference]
  if {abs($difference) > $slack_tolerance} {
    lappend failures [format "slack: %s %.2f ps with the view SDC, %.2f ps in func" $item $view_slack $func_slack]
  }
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL sdc $corner: $failure"
  }
  error "constraint view check failed"
}
puts "PASS sdc $corner: self-contained, no unmatched object, worst slacks within $slack_tolerance ps of func"
