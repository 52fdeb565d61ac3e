# ======================================================================
# check_reserved_tracks.tcl
# Counts shapes on or near reserved M6 and M7 tracks
# ======================================================================

if {[info exists ::env(CHECK_DB)] && [catch {ord::get_db_block} loaded] == 0 && $loaded ne "NULL"} {
  set check_block $loaded
} else {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  source [file join [file dirname [info script]] .. flow load.tcl]
  read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_place.odb"}]
  set check_block [ord::get_db_block]
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
source $::env(BUILD_DIR)/rules/reserved_tracks.tcl

set check_dbu [$check_block getDbUnitsPerMicron]

# ---------------------------------------------------------------- shapes
# Each entry: layer, x1 y1 x2 y2 in database units, and what it is
set check_shapes {}

foreach net [$check_block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend check_shapes [list [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "supply [$net getName]"]
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        lappend check_shapes [list [[$box getTechLayer] getName] \
          [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
          [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}] "via [$via getName] of [$net getName]"]
      }
    }
  }
}

foreach bterm [$check_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend check_shapes [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
    }
  }
}

# ---------------------------------------------------------------- routed shapes
# Signal and clock wires, their vias, fill and cell geometry, on the
# reserved layers only. Before routing these are empty.
set reserved_layers {}
foreach track $reserved_tracks {
  lappend reserved_layers [lindex $track 0]
}

set supply_count [llength $check_shapes]
set via_boxes [dict create]
set wire_shape    [odb::dbShape]
set wire_iterator [odb::dbWireShapeItr]
foreach net [$check_block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $wire_iterator begin $wire
  while {[$wire_iterator next $wire_shape]} {
    if {![$wire_shape isVia]} {
      set layer [[$wire_shape getTechLayer] getName]
      if {$layer in $reserved_layers} {
        lappend check_shapes [list $layer [$wire_shape xMin] [$wire_shape yMin] \
          [$wire_shape xMax] [$wire_shape yMax] "wire [$net getName]"]
      }
      continue
    }
    set via [$wire_shape getTechVia]
    if {$via eq "NULL"} {
      set via [$wire_shape getVia]
    }
    set via_name [$via getName]
    if {![dict exists $via_boxes $via_name]} {
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $reserved_layers} {
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set via_boxes $via_name $boxes
    }
    lassign [$wire_shape getViaXY] via_x via_y
    foreach box [dict get $via_boxes $via_name] {
      lassign $box layer x1 y1 x2 y2
      lappend check_shapes [list $layer [expr {$via_x + $x1}] [expr {$via_y + $y1}] \
        [expr {$via_x + $x2}] [expr {$via_y + $y2}] "via $via_name of [$net getName]"]
    }
  }
}

set wire_count [expr {[llength $check_shapes] - $supply_count}]

# A routed database must give wires, or the check read the wrong stage.
if {[info exists ::env(CHECK_ROUTED)] && $wire_count == 0} {
  puts "FAIL reserved tracks: no routed wire on [join $reserved_layers { or }]"
  error "reserved-track check failed"
}

foreach fill [$check_block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $reserved_layers} {
    set rect [$fill getRect]
    lappend check_shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "fill"]
  }
}

# Cell geometry on the reserved layers, by master, placed through each
# instance transform
set master_boxes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $reserved_layers} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $reserved_layers} {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[llength $boxes] > 0} {
      dict set master_boxes [$master getName] $boxes
    }
  }
}
if {[dict size $master_boxes] > 0} {
  foreach inst [$check_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $master_boxes $master_name] || ![$inst isPlaced]} {
      continue
    }
    set transform [$inst getTransform]
    foreach box [dict get $master_boxes $master_name] {
      lassign $box layer x1 y1 x2 y2
      set rect [odb::Rect $x1 $y1 $x2 $y2]
      $transform apply $rect
      lappend check_shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
        "cell [$inst getName]"]
    }
  }
}

puts [format "supply and pin shapes %9d" $supply_count]
puts [format "wire and via shapes  %9d" $wire_count]
puts [format "fill and cell shapes %9d" [expr {[llength $check_shapes] - $supply_count - $wire_count}]]

# ---------------------------------------------------------------- count
set check_failures 0
set check_listed 0
foreach track $reserved_tracks {
  lassign $track layer_name direction offset pitch every width spacing wide_spacing
  set step   [expr {round($pitch * $every * $check_dbu)}]
  set first  [expr {round($offset * $check_dbu)}]
  set half   [expr {round($width * $check_dbu / 2.0)}]
  set narrow [expr {round($width * $check_dbu)}]
  set count 0
  foreach shape $check_shapes {
    lassign $shape layer x1 y1 x2 y2 what
    if {$layer ne $layer_name} {
      continue
    }
    set shape_width [expr {min($x2 - $x1, $y2 - $y1)}]
    set gap [expr {round(($shape_width > $narrow ? $wide_spacing : $spacing) * $check_dbu)}]
    if {$direction eq "horizontal"} {
      set low $y1
      set high $y2
    } else {
      set low $x1
      set high $x2
    }
    # Reserved tracks whose wire, widened by the spacing, the shape reaches
    set lowest  [expr {int(ceil(double($low - $half - $gap - $first) / $step))}]
    set highest [expr {int(floor(double($high + $half + $gap - $first) / $step))}]
    for {set k $lowest} {$k <= $highest} {incr k} {
      set track_position [expr {$first + $k * $step}]
      if {$low < $track_position + $half + $gap && $high > $track_position - $half - $gap} {
        incr count
        if {$check_listed < 20} {
          puts [format "reserved %s track at %.3f um: %s (%.3f %.3f %.3f %.3f)" $layer_name \
            [expr {$track_position / double($check_dbu)}] $what \
            [expr {$x1 / double($check_dbu)}] [expr {$y1 / double($check_dbu)}] \
            [expr {$x2 / double($check_dbu)}] [expr {$y2 / double($check_dbu)}]]
          incr check_listed
        }
        break
      }
    }
  }
  puts "reserved tracks $layer_name: $count shapes too near"
  incr check_failures $count
}

if {$check_failures > 0} {
  puts "FAIL reserved tracks: $check_failures shapes of [llength $check_shapes]"
  error "reserved-track check failed"
}
puts "PASS reserved tracks: 0 of [llength $check_shapes] shapes"
