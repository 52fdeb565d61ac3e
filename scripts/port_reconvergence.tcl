# ======================================================================
# port_reconvergence.tcl
# Input ports that reconverge before their first registers
# ======================================================================

# For every input port but the clocks, the cells between the port and its
# first registers are found by walking the nets forward. A cell with two or
# more inputs in the same port's fan-out is listed with the arrival from
# that port at each of those inputs: the late arrival at SS and the early
# one at FF, on parasitics extracted from the database. REPORT_DB names the
# database, REPORT_FILE the report. The run fails on any input whose
# arrival cannot be read, since the list would then be incomplete.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set report_db [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/11_final.odb"}]
read_db $report_db
set ::clock_tree_built 1
read_flow_constraints
source $kit_rc
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# ---------------------------------------------------------------- stops
source [file join [file dirname [info script]] .. flow port_cone.tcl]
set stop_cells [cone_stop_cells $block]
set clock_ports [lsort -unique [lmap clock [all_clocks] {
  lmap source [get_property $clock sources] {get_full_name $source}
}]]
set clock_ports [concat {*}$clock_ports]

# ---------------------------------------------------------------- cones
set input_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
    lappend input_ports [$bterm getName]
  }
}
set input_ports [lsort -dictionary $input_ports]

set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build_dir/port_reconvergence.rpt"}]
set handle [open $report_file w]
puts $handle "Cells with two or more inputs in one input port's fan-out, $report_db"
puts $handle [format "%-18s %-14s %-24s %-8s %10s %10s" port cell master pin "ss late" "ff early"]

set listed   0
set unread   0
set summary  {}
set cone_sum 0
foreach port $input_ports {
  set cone_pins [port_cone_pins $block $port $stop_cells]
  incr cone_sum [dict size $cone_pins]
  set port_listed 0
  set port_late   0.0
  set port_early  0.0

  dict for {name pins} $cone_pins {
    set pins [lsort -unique $pins]
    if {[llength $pins] < 2 || [dict exists $stop_cells $name]} {
      continue
    }
    incr listed
    incr port_listed
    set master [[[$block findInst $name] getMaster] getName]
    set late  {}
    set early {}
    foreach pin $pins {
      set ss [port_arrival $port $name/$pin ss max]
      set ff [port_arrival $port $name/$pin ff min]
      if {$ss eq "" || $ff eq ""} {
        puts "port_reconvergence: no arrival from $port at $name/$pin"
        incr unread
        set ss -
        set ff -
      } else {
        lappend late $ss
        lappend early $ff
      }
      puts $handle [format "%-18s %-14s %-24s %-8s %10s %10s" $port $name $master $pin $ss $ff]
    }
    if {[llength $late] >= 2} {
      set late  [lsort -real $late]
      set early [lsort -real $early]
      set late_spread  [expr {[lindex $late end] - [lindex $late 0]}]
      set early_spread [expr {[lindex $early end] - [lindex $early 0]}]
      puts $handle [format "%-18s %-14s %-24s %-8s %10.2f %10.2f" $port $name $master spread \
        $late_spread $early_spread]
      set port_late  [expr {max($port_late, $late_spread)}]
      set port_early [expr {max($port_early, $early_spread)}]
    }
  }
  if {$port_listed > 0} {
    lappend summary [format "%-18s %6d %6d %10.2f %10.2f" $port [dict size $cone_pins] $port_listed \
      $port_late $port_early]
  }
}
puts $handle ""
puts $handle "Ports with listed cells: cone cells, listed cells, widest spread in ps"
puts $handle [format "%-18s %6s %6s %10s %10s" port cone listed "ss late" "ff early"]
foreach line $summary {
  puts $handle $line
}
puts $handle "[llength $input_ports] input ports, $cone_sum cone cells, $listed listed"
close $handle

puts "Ports with listed cells: cone cells, listed cells, widest spread in ps"
foreach line $summary {
  puts $line
}
if {$unread > 0} {
  puts "FAIL port_reconvergence: $unread inputs without an arrival"
  exit 1
}
puts "port_reconvergence: $listed cells listed in $report_file"
