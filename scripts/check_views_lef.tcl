# ======================================================================
# check_views_lef.tcl
# Reads the abstract back against the block and pin plan
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source $rules_dir/reserved_tracks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_final.odb"}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0
set items    0

proc verdict {name ok detail} {
  global failures items
  incr items
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# ---------------------------------------------------------------- read
# The abstract is read as a library cell, as the top reads it.
set lef_file [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$::env(VIEW_DIR)/$design.lef"}]
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL abstract: $lef_file holds no macro $design"
  error "abstract check failed"
}
set width  [$master getWidth]
set height [$master getHeight]

# ---------------------------------------------------------------- size
verdict class [$master isBlock] "class [$master getType]"
verdict size [expr {$width == [$die dx] && $height == [$die dy]}] \
  "[um $width] x [um $height] um against the die's [um [$die dx]] x [um [$die dy]] um"

# ---------------------------------------------------------------- pins
set port_names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set pin_names  [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
verdict pin_names [expr {$port_names eq $pin_names}] \
  "[llength $pin_names] pins against [llength $port_names] ports of the block"

# Edge, layers and centre along the edge of each pin, from its shapes
set pin_shape [dict create]
foreach mterm [$master getMTerms] {
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] == 0} {
    dict set pin_shape [$mterm getName] [list none {} 0 [$mterm getSigType]]
    continue
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$x1 == 0} {
    set edge west
    set centre [expr {($y1 + $y2) / 2}]
  } elseif {$x2 == $width} {
    set edge east
    set centre [expr {($y1 + $y2) / 2}]
  } elseif {$y2 == $height} {
    set edge north
    set centre [expr {($x1 + $x2) / 2}]
  } elseif {$y1 == 0} {
    set edge south
    set centre [expr {($x1 + $x2) / 2}]
  } else {
    set edge inside
    set centre 0
  }
  dict set pin_shape [$mterm getName] [list $edge [lsort -unique $layers] $centre [$mterm getSigType]]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pin plan of the specification (Floorplan, Pins). Each row is placed in
# order from the south or west end of its edge. On the north M5 row the
# APB ports may come in any order between rst_n and presetn.
set apb_ports [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32]]
set pin_plan [list \
  [list west  M4 0.480 [concat det_valid det_ready det_last [bus_bits det_data 56]]] \
  [list east  M4 0.480 [concat hgt_tvalid hgt_tready hgt_tlast [bus_bits hgt_tdata 128] \
                             att_valid att_ready [bus_bits att_data 64]]] \
  [list north M5 0.960 [concat rst_n $apb_ports presetn]] \
  [list north M7 10.240 {clk pclk}] \
  [list south M5 0.960 [concat scan_en scan_mode [bus_bits scan_in 24] [bus_bits scan_out 24]]]]

set planned {}
foreach row $pin_plan {
  lassign $row edge layer pitch ports
  set misplaced {}
  foreach port $ports {
    lappend planned $port
    if {![dict exists $pin_shape $port]} {
      lappend misplaced "$port missing"
      continue
    }
    lassign [dict get $pin_shape $port] pin_edge pin_layers
    if {$pin_edge ne $edge || $pin_layers ne [list $layer]} {
      lappend misplaced "$port on $pin_edge [join $pin_layers /]"
    }
  }

  set placed {}
  foreach port $ports {
    if {[dict exists $pin_shape $port]} {
      lappend placed [list $port [lindex [dict get $pin_shape $port] 2]]
    }
  }
  set order [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
  if {$layer eq "M5" && $edge eq "north"} {
    set in_order [expr {[lindex $order 0] eq "rst_n" && [lindex $order end] eq "presetn" \
      && [lsort [lrange $order 1 end-1]] eq [lsort $apb_ports]}]
  } else {
    set in_order [expr {$order eq $ports}]
  }
  if {!$in_order} {
    lappend misplaced "order differs from the plan"
  }

  set step [expr {round($pitch * $dbu)}]
  set centres [lmap port $order {lindex [dict get $pin_shape $port] 2}]
  set gaps {}
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    if {abs($high - $low - $step) > 1} {
      lappend gaps [um [expr {$high - $low}]]
    }
  }
  if {[llength $gaps] > 0} {
    lappend misplaced "pitch [lindex $gaps 0] um in place of $pitch um ([llength $gaps] gaps)"
  }
  verdict "pins $edge $layer" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "[llength $ports] pins in order at $pitch um"}]
}

# The clock pins sit on M7 tracks of index 2 modulo 4, so that their
# double-spaced trunks keep clear of the reserved tracks on both sides.
foreach track $reserved_tracks {
  lassign $track layer_name direction offset pitch every
  if {$layer_name eq "M7"} {
    foreach port {clk pclk} {
      set centre [lindex [dict get $pin_shape $port] 2]
      set index  [expr {round(($centre - $offset * $dbu) / ($pitch * $dbu))}]
      set on_track [expr {abs($centre - round($offset * $dbu) - $index * round($pitch * $dbu)) <= 1}]
      verdict "clock pin $port" [expr {$on_track && $index % $every == 2}] \
        "M7 track $index (index modulo $every is [expr {$index % $every}]) at [um $centre] um"
    }
  }
}

# Supply pins on the M9 straps
foreach {port type} {VDD POWER VSS GROUND} {
  set found [dict exists $pin_shape $port]
  if {$found} {
    lassign [dict get $pin_shape $port] pin_edge pin_layers centre sig_type
    verdict "supply pin $port" [expr {$sig_type eq $type && $pin_layers eq "M9"}] "$sig_type on [join $pin_layers /]"
  } else {
    verdict "supply pin $port" 0 "missing"
  }
}

set unplanned {}
foreach port $pin_names {
  if {$port ni $planned && $port ni {VDD VSS}} {
    lappend unplanned $port
  }
}
verdict unplanned_pins [expr {[llength $unplanned] == 0}] \
  [expr {[llength $unplanned] ? [join [lrange $unplanned 0 9] ", "] : "every pin is in the plan"}]

# ---------------------------------------------------------------- obstructions
set obstruction_count [dict create]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict incr obstruction_count [[$box getTechLayer] getName]
  }
}
set bare {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstruction_count $layer_name]} {
    lappend bare $layer_name
  }
}
verdict obstructions [expr {[llength $bare] == 0}] \
  [expr {[llength $bare] ? "none on [join $bare {, }]" : "[llength [$master getObstructions]] shapes, every layer from M1 to M7 covered"}]

# ---------------------------------------------------------------- reserved tracks
# No obstruction or pin may come within half the wire width plus the
# minimum spacing of a reserved track, so that a chip bus can run on it.
set boxes [$master getObstructions]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
}
foreach track $reserved_tracks {
  lassign $track layer_name direction offset pitch every wire_width spacing
  set step  [expr {round($pitch * $every * $dbu)}]
  set first [expr {round($offset * $dbu)}]
  set keep  [expr {round(($wire_width / 2.0 + $spacing) * $dbu)}]
  set span  [expr {$direction eq "horizontal" ? $height : $width}]
  set tracks [expr {($span - $first + $step - 1) / $step}]
  set closed_tracks [dict create]
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {$direction eq "horizontal"} {
      set low  [$box yMin]
      set high [$box yMax]
    } else {
      set low  [$box xMin]
      set high [$box xMax]
    }
    set lowest  [expr {max(0, int(ceil(double($low - $keep - $first) / $step)))}]
    set highest [expr {int(floor(double($high + $keep - $first) / $step))}]
    for {set index $lowest} {$index <= $highest} {incr index} {
      set centre [expr {$first + $index * $step}]
      if {$low < $centre + $keep && $high > $centre - $keep} {
        dict set closed_tracks $index [um $centre]
      }
    }
  }
  set closed [dict size $closed_tracks]
  verdict "reserved $layer_name tracks" [expr {$closed == 0}] \
    [expr {$closed ? "$closed of $tracks closed, first at [lindex [dict values $closed_tracks] 0] um" : "all $tracks open"}]
}

if {$failures > 0} {
  puts "abstract check: $failures of $items items failed on $lef_file"
  error "abstract check failed"
}
puts "abstract check: all $items items passed on $lef_file"
