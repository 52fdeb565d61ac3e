# ======================================================================
# check_trunk_layers.tcl
# Clock trunk wire below M6 and trunk spacing
# ======================================================================

if {[catch {ord::get_db_block} check_block] || $check_block eq "NULL"} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  source [file join [file dirname [info script]] .. flow load.tcl]
  read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_final.odb"}]
  set check_block [ord::get_db_block]
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set check_dbu    [$check_block getDbUnitsPerMicron]
set lowest_layer [[[ord::get_db_tech] findLayer M6] getRoutingLevel]

# Pin access can move the upper vias of a stack a few tracks off the pin,
# so shapes within 0.2 um of a pin of the net count as its via stack.
set stack_reach [expr {round(0.2 * $check_dbu)}]

set buffer_pattern {^(BUF|INV|CKINV|HB)}
set gate_pattern   {^ICG}

# ---------------------------------------------------------------- clock tree
# Walk from every clock port through buffers, inverters and clock gates.
# A net that drives clock gates as well as buffers is a trunk too, because
# it lies above the last buffer of the flops beyond.
set tree_nets {}
foreach bterm [$check_block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend tree_nets $net
  }
}
if {[llength $tree_nets] == 0} {
  puts "FAIL trunk layers: no clock port"
  error "trunk-layer check failed"
}

set visited [dict create]
set trunk_nets {}
set gate_nets {}
while {[llength $tree_nets] > 0} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set drives_buffer 0
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $buffer_pattern $master]} {
      set drives_buffer 1
    } elseif {[regexp $gate_pattern $master]} {
      set drives_sink 1
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
      set drives_sink 1
      continue
    } else {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend tree_nets [$out getNet]
      }
    }
  }
  if {$drives_buffer} {
    lappend trunk_nets $net
    if {$drives_sink} {
      lappend gate_nets [$net getName]
    }
  }
}

# ---------------------------------------------------------------- wires
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set total_length 0
set total_vias   0
set failing_nets 0
set unrouted     {}

puts [format "%-40s %10s %6s" net below_um vias]
foreach net $trunk_nets {
  set reach_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend reach_boxes [list [expr {[$box xMin] - $stack_reach}] [expr {[$box yMin] - $stack_reach}] \
      [expr {[$box xMax] + $stack_reach}] [expr {[$box yMax] + $stack_reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend reach_boxes [list [expr {[$box xMin] - $stack_reach}] [expr {[$box yMin] - $stack_reach}] \
          [expr {[$box xMax] + $stack_reach}] [expr {[$box yMax] + $stack_reach}]]
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set length 0
  set vias   0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getBottomLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level >= $lowest_layer} {
      continue
    }
    set in_stack 0
    foreach box $reach_boxes {
      lassign $box x1 y1 x2 y2
      if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
        set in_stack 1
        break
      }
    }
    if {$in_stack} {
      continue
    }
    if {[$shape isVia]} {
      incr vias
    } else {
      incr length [$shape getLength]
    }
  }

  set label [$net getName]
  if {[$net getName] in $gate_nets} {
    append label " (gate)"
  }
  puts [format "%-40s %10.3f %6d" $label [expr {$length / double($check_dbu)}] $vias]
  incr total_length $length
  incr total_vias $vias
  if {$length > 0 || $vias > 0} {
    incr failing_nets
  }
}

# ---------------------------------------------------------------- result
puts [format "trunk nets      %8d" [llength $trunk_nets]]
puts [format "also gate nets  %8d" [llength $gate_nets]]
puts [format "failing nets    %8d" $failing_nets]
puts [format "below_M6_um     %10.3f" [expr {$total_length / double($check_dbu)}]]
puts [format "below_M6_vias   %8d" $total_vias]
if {[llength $unrouted] > 0} {
  puts "FAIL trunk layers: [llength $unrouted] trunk nets without wires ([lrange $unrouted 0 4])"
  error "trunk-layer check failed"
}
set check_failed 0
if {$total_length > 0 || $total_vias > 0} {
  puts [format "FAIL trunk layers: %.3f um and %d vias below M6 on %d of %d trunk nets" \
    [expr {$total_length / double($check_dbu)}] $total_vias $failing_nets [llength $trunk_nets]]
  set check_failed 1
} else {
  puts "PASS trunk layers: 0 um below M6 on [llength $trunk_nets] trunk nets"
}

# ---------------------------------------------------------------- spacing
# Every trunk wire and via enclosure on M6 and M7 must keep twice the
# layer's minimum spacing from every shape of another net on that layer.
# Shapes of the trunk's own net, its via stacks and pins included, are not
# neighbours. The spacing is the distance between the two rectangles, so
# side, end and corner gaps all count.
set spacing_layers {M6 M7}
set spacing_limit  [dict create]
foreach name $spacing_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getSpacing] <= 0} {
    puts "FAIL trunk spacing: no minimum spacing of $name in the technology LEF"
    error "trunk-layer check failed"
  }
  dict set spacing_limit $name [expr {2 * [$layer getSpacing]}]
}

# Neighbours are looked for up to twice the limit, so that the smallest
# spacing is shown even where every shape keeps the limit.
set search_reach [expr {2 * max([dict get $spacing_limit M6], [dict get $spacing_limit M7])}]
set bin_size     [expr {round(1.0 * $check_dbu)}]

# Boxes of a via on the trunk layers, relative to its origin
set via_layer_boxes [dict create]
proc trunk_layer_via_boxes {via} {
  global via_layer_boxes spacing_layers
  set name [$via getName]
  if {![dict exists $via_layer_boxes $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $spacing_layers} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_layer_boxes $name $boxes
  }
  return [dict get $via_layer_boxes $name]
}

# Wire and via boxes of one routed net on the trunk layers
set spacing_shape    [odb::dbShape]
set spacing_iterator [odb::dbWireShapeItr]
proc trunk_layer_wire_boxes {wire} {
  global spacing_shape spacing_iterator spacing_layers
  set boxes {}
  $spacing_iterator begin $wire
  while {[$spacing_iterator next $spacing_shape]} {
    if {![$spacing_shape isVia]} {
      set layer [[$spacing_shape getTechLayer] getName]
      if {$layer in $spacing_layers} {
        lappend boxes [list $layer [$spacing_shape xMin] [$spacing_shape yMin] \
          [$spacing_shape xMax] [$spacing_shape yMax] wire]
      }
      continue
    }
    set via [$spacing_shape getTechVia]
    if {$via eq "NULL"} {
      set via [$spacing_shape getVia]
    }
    lassign [$spacing_shape getViaXY] via_x via_y
    foreach box [trunk_layer_via_boxes $via] {
      lassign $box layer x1 y1 x2 y2
      lappend boxes [list $layer [expr {$via_x + $x1}] [expr {$via_y + $y1}] \
        [expr {$via_x + $x2}] [expr {$via_y + $y2}] "via [$via getName]"]
    }
  }
  return $boxes
}

# Trunk shapes, binned on a 1 um grid over their search windows
set trunk_count 0
array set trunk_bins {}
foreach net $trunk_nets {
  foreach box [trunk_layer_wire_boxes [$net getWire]] {
    lassign $box layer x1 y1 x2 y2 kind
    set trunk_box($trunk_count)   [list $layer $x1 $y1 $x2 $y2]
    set trunk_net($trunk_count)   [$net getName]
    set trunk_kind($trunk_count)  $kind
    set trunk_gap($trunk_count)   ""
    for {set bx [expr {($x1 - $search_reach) / $bin_size}]} {$bx <= ($x2 + $search_reach) / $bin_size} {incr bx} {
      for {set by [expr {($y1 - $search_reach) / $bin_size}]} {$by <= ($y2 + $search_reach) / $bin_size} {incr by} {
        lappend trunk_bins($layer,$bx,$by) $trunk_count
      }
    }
    incr trunk_count
  }
}

# Spacing from one shape of the net OWNER to every trunk shape near it.
# The nearest neighbour of each trunk shape is kept, and every neighbour
# under the limit as a pair for the report.
set short_pairs {}
proc measure_neighbour {layer x1 y1 x2 y2 owner what} {
  global trunk_bins trunk_box trunk_net trunk_gap trunk_neighbour trunk_where bin_size \
    spacing_limit short_pairs
  set limit [dict get $spacing_limit $layer]
  set seen [dict create]
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      if {![info exists trunk_bins($layer,$bx,$by)]} {
        continue
      }
      foreach index $trunk_bins($layer,$bx,$by) {
        if {$trunk_net($index) eq $owner || [dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign $trunk_box($index) - tx1 ty1 tx2 ty2
        set dx [expr {max($tx1 - $x2, $x1 - $tx2, 0)}]
        set dy [expr {max($ty1 - $y2, $y1 - $ty2, 0)}]
        set gap [expr {hypot($dx, $dy)}]
        set where [list [expr {(max($tx1, $x1) + min($tx2, $x2)) / 2.0}] \
          [expr {(max($ty1, $y1) + min($ty2, $y2)) / 2.0}]]
        if {$trunk_gap($index) eq "" || $gap < $trunk_gap($index)} {
          set trunk_gap($index) $gap
          set trunk_neighbour($index) $what
          set trunk_where($index) $where
        }
        if {$gap < $limit} {
          lappend short_pairs [list $index $what $gap {*}$where]
        }
      }
    }
  }
}

# Signal, clock and trunk wires with their vias
set neighbour_count 0
foreach net [$check_block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set owner [$net getName]
  foreach box [trunk_layer_wire_boxes $wire] {
    lassign $box layer x1 y1 x2 y2 kind
    measure_neighbour $layer $x1 $y1 $x2 $y2 $owner "$kind $owner"
    incr neighbour_count
  }
}

# Supply straps and their via stacks
foreach net [$check_block getNets] {
  set owner [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $spacing_layers} {
          measure_neighbour $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $owner "strap $owner"
          incr neighbour_count
        }
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      lassign [$sbox getViaXY] via_x via_y
      foreach box [trunk_layer_via_boxes $via] {
        lassign $box layer x1 y1 x2 y2
        measure_neighbour $layer [expr {$via_x + $x1}] [expr {$via_y + $y1}] \
          [expr {$via_x + $x2}] [expr {$via_y + $y2}] $owner "supply via $owner"
        incr neighbour_count
      }
    }
  }
}

# Block pins, blockages and fill
foreach bterm [$check_block getBTerms] {
  set owner [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $spacing_layers} {
        measure_neighbour $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner "pin [$bterm getName]"
        incr neighbour_count
      }
    }
  }
}
foreach obstruction [$check_block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $spacing_layers} {
    measure_neighbour $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" "blockage"
    incr neighbour_count
  }
}
foreach fill [$check_block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $spacing_layers} {
    set rect [$fill getRect]
    measure_neighbour $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "" "fill"
    incr neighbour_count
  }
}

# Cell pins and obstructions on the trunk layers, through each instance
# transform. A pin belongs to the net on its instance terminal.
set master_boxes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $spacing_layers} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $spacing_layers} {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              [$mterm getName]]
          }
        }
      }
    }
    if {[llength $boxes] > 0} {
      dict set master_boxes [$master getName] $boxes
    }
  }
}
foreach inst [$check_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $master_boxes $master_name] || ![$inst isPlaced]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [dict get $master_boxes $master_name] {
    lassign $box layer x1 y1 x2 y2 pin
    set owner ""
    if {$pin ne "" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set owner [[[$inst findITerm $pin] getNet] getName]
    }
    set rect [odb::Rect $x1 $y1 $x2 $y2]
    $transform apply $rect
    measure_neighbour $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner "cell [$inst getName]"
    incr neighbour_count
  }
}

# ---------------------------------------------------------------- spacing result
puts [format "neighbour shapes %8d" $neighbour_count]
if {$neighbour_count == 0} {
  puts "FAIL trunk spacing: no shape of another net on [join $spacing_layers { or }]"
  error "trunk-layer check failed"
}

# Every pair under the limit, worst first
set shape_format "%-5s %-40s %-40s %9s %9s %8s"
set value_format "%-5s %-40s %-40s %9.3f %9.3f %8.3f"
puts [format "short pairs      %8d" [llength $short_pairs]]
if {[llength $short_pairs] > 0} {
  puts [format "short $shape_format" layer "trunk shape" neighbour x_um y_um spacing]
}
foreach pair [lsort -real -index 2 $short_pairs] {
  lassign $pair index what gap x y
  puts [format "short $value_format" [lindex $trunk_box($index) 0] "$trunk_net($index) $trunk_kind($index)" \
    $what [expr {$x / $check_dbu}] [expr {$y / $check_dbu}] [expr {$gap / double($check_dbu)}]]
}

foreach name $spacing_layers {
  set limit [dict get $spacing_limit $name]
  set checked 0
  set smallest ""
  set short {}
  for {set index 0} {$index < $trunk_count} {incr index} {
    if {[lindex $trunk_box($index) 0] ne $name} {
      continue
    }
    incr checked
    set gap $trunk_gap($index)
    if {$gap eq ""} {
      continue
    }
    if {$smallest eq "" || $gap < $smallest} {
      set smallest $gap
    }
    if {$gap < $limit} {
      lappend short [list $gap $index]
    }
  }

  puts ""
  puts [format "trunk spacing %s: limit %.3f um, twice the LEF minimum spacing" $name [expr {$limit / double($check_dbu)}]]
  puts [format "%s trunk shapes checked   %8d" $name $checked]
  if {$smallest eq ""} {
    puts [format "%s smallest spacing       none within %.3f um" $name [expr {$search_reach / double($check_dbu)}]]
  } else {
    puts [format "%s smallest spacing       %8.3f um" $name [expr {$smallest / double($check_dbu)}]]
  }
  puts [format "%s shapes short of limit  %8d" $name [llength $short]]
  if {[llength $short] > 0} {
    puts [format "  $shape_format" layer "trunk shape" "nearest neighbour" x_um y_um spacing]
  }
  foreach entry [lrange [lsort -real -index 0 $short] 0 9] {
    lassign $entry gap index
    lassign $trunk_where($index) x y
    puts [format "  $value_format" $name "$trunk_net($index) $trunk_kind($index)" $trunk_neighbour($index) \
      [expr {$x / $check_dbu}] [expr {$y / $check_dbu}] [expr {$gap / double($check_dbu)}]]
  }

  if {$checked == 0} {
    puts "FAIL trunk spacing $name: no trunk shape on $name, so nothing was measured"
    set check_failed 1
  } elseif {[llength $short] > 0} {
    puts [format "FAIL trunk spacing %s: %d of %d trunk shapes under %.3f um, smallest %.3f um" $name \
      [llength $short] $checked [expr {$limit / double($check_dbu)}] [expr {$smallest / double($check_dbu)}]]
    set check_failed 1
  } else {
    puts [format "PASS trunk spacing %s: 0 of %d trunk shapes under %.3f um, smallest %.3f um" $name $checked \
      [expr {$limit / double($check_dbu)}] [expr {$smallest / double($check_dbu)}]]
  }
}

if {$check_failed} {
  error "trunk-layer check failed"
}
