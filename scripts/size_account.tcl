# ======================================================================
# size_account.tcl
# Cell count and area by unit and by stage
# ======================================================================
#
# Run as: the layout tool once a stage with SIZE_INPUT naming its netlist
# or database, which lists its instances, then once without it, which
# writes the account from the lists to SIZE_REPORT.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]

set size_dir $build_dir/size
file mkdir $size_dir
set size_stages {1_synth 5_scan 6_place 8_cts 9_groute 10_route 11_final}

set flop_pattern  {^(DFF|SDF)}
set gate_pattern  {^ICG}
set sync_pattern  {^u_(rst|presetn|clk_reset)_sync\.}

# Unit of a sequential cell or macro by its hierarchical name
proc unit_of_name {name master} {
  global gate_pattern sync_pattern
  set name [string map {\\ ""} $name]
  if {[regexp $gate_pattern $master] || [regexp $sync_pattern $name]} {
    return sync_gates
  }
  if {[regexp {^u_solver\.g_lane\[([0-9]+)\]\.} $name -> lane]} {
    return "u_solver lane $lane"
  }
  if {[regexp {^u_solver\.} $name]} {
    return "u_solver rest"
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Joins the units that one cell serves: a single unit stands, lanes and
# the rest of the solver join into the rest of the solver, anything else
# is glue at the top. An empty entry serves ports only and is passed over.
proc join_units {units} {
  set units [lsort -unique [lsearch -all -inline -not -exact $units ""]]
  if {[llength $units] <= 1} {
    return [lindex $units 0]
  }
  foreach unit $units {
    if {![string match "u_solver *" $unit]} {
      return top
    }
  }
  return "u_solver rest"
}

# ---------------------------------------------------------------- stage list
if {[info exists ::env(SIZE_INPUT)]} {
  set input $::env(SIZE_INPUT)
  set stage [file rootname [file tail $input]]
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $design
  } else {
    read_db $input
  }
  set block [ord::get_db_block]
  if {[llength [$block getInsts]] == 0} {
    error "size account: no instance in $input"
  }

  # A combinational cell of the synthesized netlist belongs to the unit
  # whose registers and macros it drives. A cell that drives ports alone
  # belongs to the unit that drives it.
  array set cell_unit {}
  proc is_anchor {inst} {
    global flop_pattern gate_pattern
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp "$flop_pattern|$gate_pattern|^DLL" [$master getName]]}]
  }
  proc forward_unit {inst} {
    global cell_unit cell_method
    set name [$inst getName]
    if {[info exists cell_unit($name)]} {
      return $cell_unit($name)
    }
    if {[is_anchor $inst]} {
      set cell_unit($name) [unit_of_name $name [[$inst getMaster] getName]]
      return $cell_unit($name)
    }
    set cell_unit($name) ""
    set units {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend units [forward_unit [$sink getInst]]
        }
      }
    }
    set cell_unit($name) [join_units $units]
    if {[llength [lsort -unique [lsearch -all -inline -not -exact $units ""]]] > 1} {
      set cell_method($name) shared
    }
    return $cell_unit($name)
  }
  proc backward_unit {inst depth} {
    global cell_unit
    set name [$inst getName]
    if {$cell_unit($name) ne "" || $depth > 200} {
      return $cell_unit($name)
    }
    set units {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} {
          lappend units [backward_unit [$source getInst] [expr {$depth + 1}]]
        }
      }
    }
    return [join_units $units]
  }

  set traced [expr {$stage eq "1_synth"}]
  if {$traced} {
    interp recursionlimit {} 20000
    foreach inst [$block getInsts] {
      forward_unit $inst
    }
    set port_only {}
    foreach inst [$block getInsts] {
      if {$cell_unit([$inst getName]) eq ""} {
        lappend port_only $inst
      }
    }
    foreach inst $port_only {
      set unit [backward_unit $inst 0]
      set cell_unit([$inst getName]) [expr {$unit eq "" ? "top" : $unit}]
      set cell_method([$inst getName]) sources
    }
  }

  # name, master, master type, area in square database units, unit and
  # how the unit was found
  set handle [open $size_dir/$stage.lst w]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set unit   -
    set method -
    if {$traced} {
      set unit $cell_unit($name)
      if {[info exists cell_method($name)]} {
        set method $cell_method($name)
      } else {
        set method [expr {[is_anchor $inst] ? "name" : "loads"}]
      }
    }
    puts $handle [list $name [$master getName] [$master getType] \
      [expr {wide([$master getWidth]) * [$master getHeight]}] $unit $method]
  }
  close $handle
  puts "size account: [llength [$block getInsts]] instances of $stage in $size_dir/$stage.lst"
  exit 0
}

# ---------------------------------------------------------------- report
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

foreach stage $size_stages {
  if {![file exists $size_dir/$stage.lst]} {
    error "size account: no list of stage $stage in $size_dir"
  }
  set handle [open $size_dir/$stage.lst]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  set lists($stage) [dict create]
  foreach row $rows {
    lassign $row name master type cell_area unit method
    dict set lists($stage) $name [list $master $type $cell_area $unit $method]
  }
}

# Classes of the layout by master type and by the names that the flow's
# steps give their cells
set classes {
  synthesized  "synthesized cells"
  port         "port buffers (placement)"
  tie          "tie cells split per load (placement)"
  repair       "repair buffers (placement, tree and route stages)"
  remap        "gates rebuilt by setup repair"
  scan         "scan stitching buffers and lockup latch"
  clock        "clock tree buffers and inverters"
  hold         "hold buffers"
  eco          "ECO buffer"
  other        "other"
}
proc cell_class {name master type synthesized} {
  if {$synthesized} {
    return synthesized
  }
  if {[string match CORE_TIE* $type]} {
    return tie
  }
  set family [regexp {^(BUF|INV|CKINV|HB)} $master]
  if {$family && [regexp {^(input|output)[0-9]+$} $name]} {
    return port
  }
  if {$family && [regexp {^(rebuffer|load_slew|split|wire|max_length|fanout)[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return remap
  }
  if {[regexp {^scan_(in_buffer|lockup)_[0-9]+$} $name]} {
    return scan
  }
  if {$family && [regexp {^clk(buf|inv|load)_} $name]} {
    return clock
  }
  if {$family && [regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {$family && [regexp {^[A-Za-z0-9_]+_input[0-9]*$} $name]} {
    return eco
  }
  return other
}

set synthesized $lists(1_synth)
set report [open [expr {[info exists ::env(SIZE_REPORT)] ? $::env(SIZE_REPORT) : "$build_dir/size_account.rpt"}] w]
proc out {text} {
  global report
  puts $report $text
  puts $text
}
proc um2 {area} {
  global square
  return [format %.1f [expr {$area / $square}]]
}

# ---------------------------------------------------------------- units
set unit_order {u_frontend u_rhs_builder u_rhs_buffers {u_solver lane 0} {u_solver lane 1} {u_solver lane 2}
  {u_solver lane 3} {u_solver rest} u_attr u_hgt_out u_sequencer u_apb_regs u_cdc sync_gates top}
set unit_labels {
  {u_solver lane 0} u_solver.g_lane[0]
  {u_solver lane 1} u_solver.g_lane[1]
  {u_solver lane 2} u_solver.g_lane[2]
  {u_solver lane 3} u_solver.g_lane[3]
  {u_solver rest}   "u_solver, rest"
  sync_gates        "reset synchronizers, clock gates"
  top               "top glue"
}
array set unit_cells {}
array set unit_area {}
array set unit_flops {}
set methods [dict create name 0 loads 0 shared 0 sources 0]
dict for {name entry} $synthesized {
  lassign $entry master type area unit method
  if {$type eq "BLOCK"} {
    continue
  }
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_area($unit)  0
    set unit_flops($unit) 0
    if {$unit ni $unit_order} {
      lappend unit_order $unit
    }
  }
  incr unit_cells($unit)
  incr unit_area($unit) $area
  if {[regexp $flop_pattern $master]} {
    incr unit_flops($unit)
  }
  dict incr methods $method
}

out "units of the synthesized netlist"
out [format "%-50s %8d" "registers and clock gates, by name" [dict get $methods name]]
out [format "%-50s %8d" "cells by the registers and macros they drive" [dict get $methods loads]]
out [format "%-50s %8d" "cells that drive several units (rest, glue)" [dict get $methods shared]]
out [format "%-50s %8d" "cells that drive ports only, by their drivers" [dict get $methods sources]]
out [format "%-34s %9s %11s %8s" unit cells area_um2 flops]
set total_cells 0
set total_area  0
set total_flops 0
foreach unit $unit_order {
  set label [expr {[dict exists $unit_labels $unit] ? [dict get $unit_labels $unit] : $unit}]
  if {![info exists unit_cells($unit)]} {
    out [format "%-34s %9d %11s %8d" $label 0 0.0 0]
    continue
  }
  out [format "%-34s %9d %11s %8d" $label $unit_cells($unit) [um2 $unit_area($unit)] $unit_flops($unit)]
  incr total_cells $unit_cells($unit)
  incr total_area  $unit_area($unit)
  incr total_flops $unit_flops($unit)
}
out [format "%-34s %9d %11s %8d" total $total_cells [um2 $total_area] $total_flops]

# ---------------------------------------------------------------- stages
# Cells leave out taps, fillers and macros, which are counted apart. A
# synthesized flop that is an SDF cell now counts as swapped, and its area
# change is that of the swap stage. Resizing and removal count against the
# cells as the swap left them.
set class_names [dict keys $classes]
foreach stage $size_stages {
  foreach class [concat $class_names {taps fillers macros removed swapped resized}] {
    set class_count($stage,$class) 0
    set class_area($stage,$class) 0
  }
  set reference [expr {$stage eq "1_synth" ? $synthesized : $lists(5_scan)}]
  dict for {name entry} $lists($stage) {
    lassign $entry master type cell_area
    switch -glob -- $type {
      CORE_WELLTAP { set class taps }
      CORE_SPACER  { set class fillers }
      BLOCK        { set class macros }
      default      { set class [cell_class $name $master $type [dict exists $synthesized $name]] }
    }
    incr class_count($stage,$class)
    incr class_area($stage,$class) $cell_area
    if {$class ne "synthesized"} {
      continue
    }
    lassign [dict get $synthesized $name] first_master - first_area
    if {[regexp {^DFF} $first_master] && [regexp {^SDF} $master]} {
      incr class_count($stage,swapped)
    }
    lassign [dict get $reference $name] swap_master - swap_area
    if {$master ne $swap_master} {
      incr class_count($stage,resized)
      incr class_area($stage,resized) [expr {$cell_area - $swap_area}]
    }
  }
  dict for {name entry} $reference {
    lassign $entry master type cell_area
    if {[dict exists $synthesized $name] && $type ne "BLOCK" && ![dict exists $lists($stage) $name]} {
      incr class_count($stage,removed)
      incr class_area($stage,removed) $cell_area
    }
  }
}
set swap_area [expr {$class_area(5_scan,synthesized) - $class_area(1_synth,synthesized)}]

out ""
out "cells present at each stage, by class"
set header [format "%-50s" class]
foreach stage $size_stages {
  append header [format " %9s" $stage]
}
out "$header [format %11s final_um2]"
foreach class $class_names {
  set line [format "%-50s" [dict get $classes $class]]
  foreach stage $size_stages {
    append line [format " %9d" $class_count($stage,$class)]
  }
  out "$line [format %11s [um2 $class_area(11_final,$class)]]"
}
set line [format "%-50s" "cells"]
set areas_line [format "%-50s" "cell area um2"]
foreach stage $size_stages {
  set stage_cells 0
  set stage_area  0
  foreach class $class_names {
    incr stage_cells $class_count($stage,$class)
    incr stage_area  $class_area($stage,$class)
  }
  set cells_at($stage) $stage_cells
  set area_at($stage)  $stage_area
  append line [format " %9d" $stage_cells]
  append areas_line [format " %9s" [um2 $stage_area]]
}
out $line
out $areas_line
foreach {class label} {swapped "synthesized flops swapped to scan flops" resized "synthesized cells resized"
                       removed "synthesized cells removed by repair" taps "taps (not in cells)"
                       fillers "fillers (not in cells)" macros "macros (not in cells)"} {
  set line [format "%-50s" $label]
  foreach stage $size_stages {
    append line [format " %9d" $class_count($stage,$class)]
  }
  out $line
}

# ---------------------------------------------------------------- growth
# The cell area of the final layout is the synthesized area plus the
# change of each class, and the account must close on it.
set first_area $class_area(1_synth,synthesized)
out ""
out "growth from synthesis to the final layout"
out [format "%-50s %9s %11s" item cells area_um2]
out [format "%-50s %9d %11s" "synthesized netlist" $cells_at(1_synth) [um2 $first_area]]
out [format "%-50s %9s %11s" "scan swap ($class_count(5_scan,swapped) flops)" 0 [um2 $swap_area]]
out [format "%-50s %9s %11s" "resizing of synthesized cells ($class_count(11_final,resized))" 0 \
  [um2 $class_area(11_final,resized)]]
out [format "%-50s %9d %11s" "synthesized cells removed by repair" [expr {-$class_count(11_final,removed)}] \
  [um2 [expr {-$class_area(11_final,removed)}]]]
set closing [expr {$first_area + $swap_area + $class_area(11_final,resized) - $class_area(11_final,removed)}]
set closing_cells [expr {$cells_at(1_synth) - $class_count(11_final,removed)}]
foreach class [lrange $class_names 1 end] {
  out [format "%-50s %9d %11s" [dict get $classes $class] $class_count(11_final,$class) [um2 $class_area(11_final,$class)]]
  incr closing $class_area(11_final,$class)
  incr closing_cells $class_count(11_final,$class)
}
out [format "%-50s %9d %11s" "final layout" $cells_at(11_final) [um2 $area_at(11_final)]]
out [format "%-50s %9d %11s" "taps (not in cells)" $class_count(11_final,taps) [um2 $class_area(11_final,taps)]]
out [format "%-50s %9d %11s" "fillers (not in cells)" $class_count(11_final,fillers) [um2 $class_area(11_final,fillers)]]
close $report

if {$closing != $area_at(11_final) || $closing_cells != $cells_at(11_final)} {
  error "size account: the classes do not add up to the final layout"
}
if {$class_count(11_final,other) > 0} {
  puts "size account: $class_count(11_final,other) cells match no class and stand as other"
}
