# ======================================================================
# check_trunk_layers.tcl
# Clock trunk wire below M6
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
if {$total_length > 0 || $total_vias > 0} {
  puts [format "FAIL trunk layers: %.3f um and %d vias below M6 on %d of %d trunk nets" \
    [expr {$total_length / double($check_dbu)}] $total_vias $failing_nets [llength $trunk_nets]]
  error "trunk-layer check failed"
}
puts "PASS trunk layers: 0 um below M6 on [llength $trunk_nets] trunk nets"
