# ======================================================================
# check_views_lib.tcl
# Timing view of one corner against the routed block
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corner.tcl]

set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set table_file $::env(CHECK_TABLE)
set side       $::env(CHECK_SIDE)

# Both sessions put the same load on every output and time without
# clock uncertainty, so that each figure below is the arc itself.
set port_load 10.0

# Port groups of the interface specification (Ports)
set port_groups {
  detector {det_*}
  heights  {hgt_*}
  records  {att_*}
  apb      {apb_*}
  scan     {scan_*}
  resets   {rst_n presetn}
}

proc port_group {name} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Early and late latency of each clock and edge, read off the report
proc clock_latencies {options} {
  with_output_to_variable text {report_clock_latency {*}$options}
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set found $clock $edge [list $early $late]
    }
  }
  return $found
}

proc minimum_periods {} {
  with_output_to_variable text {report_clock_min_period}
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) period_min = (-?[0-9.]+)} $line -> clock period]} {
      dict set found $clock $period
    }
  }
  return $found
}

# Setup and hold arcs of an input, or the late and early clock-to-output
# of an output, rise and fall, from the times at the port. Launch is at
# the clock edge at 0, so a required time is the period less the setup
# arc, and a hold requirement is the hold arc.
proc port_arcs {port period} {
  if {[get_property $port direction] eq "input"} {
    set arcs {}
    foreach edge {rise fall} {
      set required [get_property $port required_max_$edge]
      lappend arcs [expr {[finite $required] ? [format %.3f [expr {$period - $required}]] : "-"}]
    }
    foreach edge {rise fall} {
      set required [get_property $port required_min_$edge]
      lappend arcs [expr {[finite $required] ? [format %.3f $required] : "-"}]
    }
  } else {
    set arcs {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $port arrival_${side}_$edge]
        lappend arcs [expr {[finite $arrival] ? [format %.3f $arrival] : "-"}]
      }
    }
  }
  return $arcs
}

# ---------------------------------------------------------------- block
# The routed block as the view was written from it: this corner's
# libraries, the view constraints and the view's own parasitics.
if {$side eq "block"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build_dir/11_final.odb

  set ::clock_tree_built 1
  read_sdc [file join [file dirname [info script]] .. constraints $design.views.sdc]
  read_spef $view_dir/${design}_$corner.spef

  set table [open $table_file w]
  foreach clock [all_clocks] {
    puts $table [list clock [get_name $clock] [get_property $clock period]]
  }
  dict for {clock period} [minimum_periods] {
    puts $table [list min_period $clock $period]
  }
  dict for {clock edges} [clock_latencies {}] {
    dict for {edge times} $edges {
      puts $table [list latency $clock $edge {*}$times]
    }
  }

  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_load $port_load [all_outputs]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[port_group $name] eq ""} {
      continue
    }
    set domains [lmap clock [get_property $port clock_domains] {get_name $clock}]
    if {[llength $domains] == 1} {
      set arcs [port_arcs $port [get_property [get_clocks $domains] period]]
    } else {
      set arcs {- - - -}
    }
    puts $table [list port $name [get_property $port direction] $domains $arcs]
  }
  close $table
  puts "block timing of $corner written to $table_file"
  exit 0
}

# ---------------------------------------------------------------- model
# The view is read as the top reads it: one instance of the library cell
# in a netlist of its own, clocks propagated from the top's ports, and
# the 5% OCV derates of sign-off on the model's delay arcs.
set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$view_dir/${design}_$corner.lib"}]
set table [open $table_file]
set block_clocks  [dict create]
set block_periods [dict create]
set block_latency [dict create]
set block_ports   {}
while {[gets $table line] >= 0} {
  switch -- [lindex $line 0] {
    clock      { dict set block_clocks [lindex $line 1] [lindex $line 2] }
    min_period { dict set block_periods [lindex $line 1] [lindex $line 2] }
    latency    { dict set block_latency [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
    port       { lappend block_ports [lrange $line 1 end] }
  }
}
close $table
if {[llength $block_ports] == 0} {
  puts "FAIL liberty $corner: no port in $table_file"
  error "timing view check failed"
}

# Top netlist from the port list of the view netlist
set netlist [open $view_dir/$design.v]
set names        {}
set declarations {}
set connections  {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
    lappend names $name
  } elseif {[llength $declarations] > 0} {
    break
  }
}
close $netlist
set top_file [file rootname $table_file].top.v
set top [open $top_file w]
puts $top "module view_top ([join $names {, }]);"
puts $top [join $declarations \n]
puts $top "  $design u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_liberty $lib_file
read_verilog $top_file
link_design view_top

dict for {clock period} $block_clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set view_latency [clock_latencies -include_internal_latency]
set view_periods [dict create]
with_output_to_variable text {report_check_types -min_period -verbose -max_count 10}
foreach line [split $text \n] {
  if {[regexp {^Pin: u_block/(\S+)} $line -> clock]} {
  } elseif {[regexp {^\s*-(\S+)\s+min period} $line -> period]} {
    dict set view_periods $clock $period
  }
}

set early_derate 0.95
set late_derate  1.05
set_timing_derate -early $early_derate
set_timing_derate -late  $late_derate
set_load $port_load [all_outputs]
foreach entry $block_ports {
  lassign $entry name direction domains
  if {[llength $domains] != 1} {
    continue
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $domains [get_ports $name]
  } else {
    set_output_delay 0 -clock $domains [get_ports $name]
  }
}

# ---------------------------------------------------------------- compare
proc agree {view block} {
  if {$view eq "-" || $block eq "-"} {
    return [expr {$view eq $block}]
  }
  return [expr {abs($view - $block) <= max(3.0, 0.02 * abs($block))}]
}

# CHECK_PORTS can name ports whose every arc is printed, view and block.
set listed_ports [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : {}}]

set failures {}
set input_labels  {setup_rise setup_fall hold_rise hold_fall}
set output_labels {late_rise late_fall early_rise early_fall}
set summary [dict create]
foreach entry $block_ports {
  lassign $entry name direction domains block_arcs
  set group [port_group $name]
  set port [get_ports $name]
  set view_arcs [expr {[llength $domains] == 1 ? [port_arcs $port [dict get $block_clocks $domains]] : {- - - -}}]
  if {![dict exists $summary $group]} {
    dict set summary $group [dict create ports 0 arcs 0 difference -1]
  }
  dict set summary $group ports [expr {[dict get $summary $group ports] + 1}]
  foreach label [expr {$direction eq "input" ? $input_labels : $output_labels}] view $view_arcs block $block_arcs {
    if {$view eq "-" && $block eq "-"} {
      continue
    }
    if {$name in $listed_ports} {
      puts [format "arc %s %s %s: view %s, block %s" $corner $name $label $view $block]
    }
    dict set summary $group arcs [expr {[dict get $summary $group arcs] + 1}]
    if {$block ne "-"} {
      set kind [lindex [split $label _] 0]
      set values [expr {[dict exists $summary $group $kind] ? [dict get $summary $group $kind] : {}}]
      dict set summary $group $kind [lappend values $block]
    }
    # A missing arc counts as the largest difference.
    set difference [expr {$view eq "-" || $block eq "-" ? 1e9 : abs($view - $block)}]
    if {$difference > [dict get $summary $group difference]} {
      dict set summary $group difference $difference
      dict set summary $group where "$name $label"
    }
    if {![agree $view $block]} {
      lappend failures [format "%s %s: view %s, block %s" $name $label \
        [expr {$view eq "-" ? "no arc" : [format %.2f $view]}] [expr {$block eq "-" ? "no arc" : [format %.2f $block]}]]
    }
  }
}

# The resets carry no port delay in either session, since the block
# bounds them by a maximum delay alone. Every other group must be timed,
# or a session that lost its clocks would pass.
foreach {group patterns} $port_groups {
  if {$group ne "resets" && (![dict exists $summary $group] || [dict get $summary $group arcs] == 0)} {
    lappend failures "$group: no arc compared"
  }
}

proc span {values} {
  if {[llength $values] == 0} {
    return "--"
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts ""
puts "Timing view $corner ($lib_file) against the routed block, in ps"
puts [format "%-9s %5s %5s  %-16s %-16s %-16s %-16s  %s" group ports arcs setup hold "late output" "early output" "largest difference"]
foreach {group patterns} $port_groups {
  if {![dict exists $summary $group]} {
    continue
  }
  set row [dict get $summary $group]
  set spans [lmap kind {setup hold late early} {span [expr {[dict exists $row $kind] ? [dict get $row $kind] : {}}]}]
  set difference [dict get $row difference]
  if {$difference < 0} {
    set largest "no arc on either side"
  } elseif {$difference >= 1e9} {
    set largest "arc missing at [dict get $row where]"
  } else {
    set largest [format "%.2f at %s" $difference [dict get $row where]]
  }
  puts [format "%-9s %5d %5d  %-16s %-16s %-16s %-16s  %s" $group [dict get $row ports] [dict get $row arcs] {*}$spans $largest]
}

# ---------------------------------------------------------------- clocks
# The view carries each clock's insertion delay without derates, which
# the top adds as it does to every delay arc.
puts ""
puts "Clock insertion delay carried by the view $corner, and the block's, in ps"
puts [format "%-5s %-5s %9s %9s   %9s %9s   %s" clock edge early late "block" "" "derated view"]
dict for {clock period} $block_clocks {
  foreach edge {rise fall} {
    if {![dict exists $block_latency $clock $edge]} {
      lappend failures "clock $clock $edge: no insertion delay in the block"
      continue
    }
    lassign [dict get $block_latency $clock $edge] block_early block_late
    if {![dict exists $view_latency $clock $edge]} {
      lappend failures "clock $clock $edge: no insertion delay in the view"
      continue
    }
    lassign [dict get $view_latency $clock $edge] view_early view_late
    set derated_early [expr {$view_early * $early_derate}]
    set derated_late  [expr {$view_late * $late_derate}]
    puts [format "%-5s %-5s %9.2f %9.2f   %9.2f %9.2f   %.2f %.2f" $clock $edge $view_early $view_late \
      $block_early $block_late $derated_early $derated_late]
    if {![agree $derated_early $block_early] || ![agree $derated_late $block_late]} {
      lappend failures [format "clock %s %s insertion: view %.2f to %.2f derated, block %.2f to %.2f" \
        $clock $edge $derated_early $derated_late $block_early $block_late]
    }
  }
}

dict for {clock clock_period} $block_clocks {
  set period      [expr {[dict exists $block_periods $clock] ? [dict get $block_periods $clock] : "-"}]
  set view_period [expr {[dict exists $view_periods $clock] ? [dict get $view_periods $clock] : "-"}]
  puts "minimum period of $clock: view $view_period ps, block $period ps"
  if {$period eq "-" || ![agree $view_period $period]} {
    lappend failures "clock $clock minimum period: view $view_period, block $period"
  }
}

puts ""
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 29] {
    puts "FAIL liberty $corner: $failure"
  }
  puts "liberty check $corner: [llength $failures] items off by more than 2% or 3 ps, or missing"
  error "timing view check failed"
}
puts "PASS liberty $corner: every arc within 2% or 3 ps of the routed block"
