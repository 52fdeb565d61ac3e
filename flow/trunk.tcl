# ======================================================================
# trunk.tcl
# Clock trunk nets drawn on their own tracks
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build_dir/8_cts.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- track plan
# M6 rows are the kit's M6 tracks counted from the die's lower edge and M7
# columns its M7 tracks counted from the left edge, both at 16 + 64 k nm.
# Every fifth row and fourth column is reserved. Trunks use rows 2 and 3 of
# each group of five and column 2 of each group of four, so that the
# reserved track is two pitches away on both sides.
set track_offset 16
set track_pitch  64
set wire_half    16
set trunk_rows    {2 3}
set trunk_columns {2}

# A trunk shape keeps twice the minimum spacing from every shape of another
# net on M6 and M7.
set trunk_space 64

# Pin stacks below M6 stay inside the pin's box grown by this reach, which
# is the via-stack allowance of the trunk rule.
set stack_reach 200

# Lower layers: track offset and pitch across the layer, wire width and the
# spacing that the stack keeps from other shapes, minimum length of a piece
set lower_grid [dict create \
  M3 {9 36 18 36 37} \
  M4 {12 48 24 48 84} \
  M5 {12 48 24 48 84}]
set m2_row_tracks {81 117 153 189}
set row_height_dbu [expr {round($row_height * 1000)}]

set via_12 [$tech findVia VIA12]
set via_23 [$tech findVia VIA23]
set via_34 [$tech findVia VIA34]
set via_45 [$tech findVia VIA45]
set via_56 [$tech findVia VIA56]
set via_67 [$tech findVia VIA67]

set core [$block getCoreArea]
set core_low_row  [expr {int(ceil(double([$core yMin] - $track_offset) / $track_pitch))}]
set core_high_row [expr {int(floor(double([$core yMax] - $track_offset) / $track_pitch))}]

proc row_y {row} {
  return [expr {$::track_offset + $row * $::track_pitch}]
}
proc column_x {column} {
  return [expr {$::track_offset + $column * $::track_pitch}]
}
proc nearest_track {value offset pitch} {
  return [expr {$offset + round(double($value - $offset) / $pitch) * $pitch}]
}

# ---------------------------------------------------------------- trunk nets
# A trunk net is a clock net that drives a clock buffer or inverter. The
# walk starts at the clock ports and passes buffers, inverters and clock
# gates.
set buffer_pattern {^(BUF|INV|CKINV|HB)}
set gate_pattern   {^ICG}

set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    lappend queue [$bterm getNet]
  }
}
set seen [dict create]
set trunk_nets {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp $buffer_pattern [$master getName]]} {
      set drives_buffer 1
    } elseif {![regexp $gate_pattern [$master getName]]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  if {$drives_buffer} {
    lappend trunk_nets $net
  }
}
puts "trunk: [llength $trunk_nets] trunk nets"

# Every cell on a trunk net keeps its place and size from here on, since
# the drawn stacks end on its pins.
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------- obstacles
# Shapes are kept in bins of 1 um by layer, each with the name of its net.
set bin_size 1000
array set bins {}

proc add_shape {layer x1 y1 x2 y2 owner} {
  global bins bin_size
  set entry [list $x1 $y1 $x2 $y2 $owner]
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      lappend bins($layer,$bx,$by) $entry
    }
  }
}

# Shapes of a pin's stack and stub are held as NET|PIN.
proc net_of {owner} {
  return [lindex [split $owner |] 0]
}

proc remove_shape {layer x1 y1 x2 y2 owner} {
  global bins bin_size
  set entry [list $x1 $y1 $x2 $y2 $owner]
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      set index [lsearch -exact $bins($layer,$bx,$by) $entry]
      if {$index >= 0} {
        set bins($layer,$bx,$by) [lreplace $bins($layer,$bx,$by) $index $index]
      }
    }
  }
}

# Smallest gap from a box to any shape on the layer that none of OWNERS
# holds, up to LIMIT. Returns 1 when every gap is at least LIMIT.
# Two convex corners on M4 to M7 also need 40 nm in x or in y, which the
# round distance alone lets pass where the pin stacks keep 48 nm.
set corner_space 40
set corner_layers {M4 M5 M6 M7}

proc box_clear {layer x1 y1 x2 y2 owners limit} {
  global bins bin_size blocker corner_space corner_layers
  set corner [expr {$layer in $corner_layers ? $corner_space : 0}]
  for {set bx [expr {($x1 - $limit) / $bin_size}]} {$bx <= ($x2 + $limit) / $bin_size} {incr bx} {
    for {set by [expr {($y1 - $limit) / $bin_size}]} {$by <= ($y2 + $limit) / $bin_size} {incr by} {
      if {![info exists bins($layer,$bx,$by)]} {
        continue
      }
      foreach entry $bins($layer,$bx,$by) {
        lassign $entry sx1 sy1 sx2 sy2 sowner
        if {$sowner in $owners} {
          continue
        }
        set dx [expr {max($sx1 - $x2, $x1 - $sx2, 0)}]
        set dy [expr {max($sy1 - $y2, $y1 - $sy2, 0)}]
        if {$dx * $dx + $dy * $dy < $limit * $limit || max($dx, $dy) < $corner} {
          set blocker "$layer $sowner"
          return 0
        }
      }
    }
  }
  return 1
}

set obstacle_layers {M2 M3 M4 M5 M6 M7}

# Supply straps, stacks and rails. The M2 rails are left out, because pin
# stacks land on the middle M2 tracks of a row only.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $obstacle_layers && $layer ne "M2"} {
          add_shape $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]
        }
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $obstacle_layers && [$layer getName] ne "M2"} {
          add_shape [$layer getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}] [$net getName]
        }
      }
    }
  }
}

# Block pins and blockages
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $obstacle_layers} {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $obstacle_layers} {
    add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
  }
}

# Cell pins and obstructions from M2 up, through each instance transform
set master_shapes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set shapes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $obstacle_layers} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $obstacle_layers} {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              [$mterm getName]]
          }
        }
      }
    }
    if {[llength $shapes] > 0} {
      dict set master_shapes [$master getName] $shapes
    }
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $master_shapes $name] || ![$inst isPlaced]} {
    continue
  }
  set transform [$inst getTransform]
  foreach shape [dict get $master_shapes $name] {
    lassign $shape layer x1 y1 x2 y2 pin
    set owner ""
    if {$pin ne "" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set owner [[[$inst findITerm $pin] getNet] getName]
    }
    set rect [odb::Rect $x1 $y1 $x2 $y2]
    $transform apply $rect
    add_shape $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
  }
}

# M7 columns that carry a supply stack are left to the supply.
array set supply_column {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
          lassign [$sbox getViaXY] via_x via_y
          set supply_column([expr {round(double($via_x - $track_offset) / $track_pitch)}]) 1
          break
        }
      }
    }
  }
}

# ---------------------------------------------------------------- pin stacks
# A stack climbs from the pin to an M6 row through one jog on each of M2,
# M4 and M6, because the kit's vertical layers have different grids. Each
# piece is at least as long as the layer's minimum area needs.

# Pin shapes of an instance terminal in die coordinates, by layer
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc within {box reach} {
  lassign $box x1 y1 x2 y2
  lassign $reach rx1 ry1 rx2 ry2
  return [expr {$x1 >= $rx1 && $y1 >= $ry1 && $x2 <= $rx2 && $y2 <= $ry2}]
}

# Candidate stacks of one cell pin, cheapest first. Each is a dict with the
# via points, the M6 row and the boxes to check and to keep.
# Stacks keep their spacing from the other stacks of the same net too, so
# each is held under the name of its pin.
proc stack_candidates {iterm owner {m4_steps {0}}} {
  global lower_grid m2_row_tracks row_height_dbu stack_reach trunk_rows track_offset track_pitch
  set shapes [pin_shapes $iterm]
  set stack_owner "$owner|[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set m1 {}
  set m2 {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "M1" && ($m1 eq {} || $y2 - $y1 > [lindex $m1 3] - [lindex $m1 1])} {
      set m1 [lrange $shape 1 end]
    }
    if {$layer eq "M2" && ($m2 eq {} || $x2 - $x1 > [lindex $m2 2] - [lindex $m2 0])} {
      set m2 [lrange $shape 1 end]
    }
  }
  set bbox [$iterm getBBox]
  set reach [list [expr {[$bbox xMin] - $stack_reach}] [expr {[$bbox yMin] - $stack_reach}] \
                  [expr {[$bbox xMax] + $stack_reach}] [expr {[$bbox yMax] + $stack_reach}]]
  set row_base [[[$iterm getInst] getBBox] yMin]
  lassign [dict get $lower_grid M3] m3_offset m3_pitch
  lassign [dict get $lower_grid M4] m4_offset m4_pitch
  lassign [dict get $lower_grid M5] m5_offset m5_pitch

  # Start points: a V1 on the M1 strip at each middle M2 track, or a V2 on
  # an M2 pin
  set starts {}
  if {$m2 ne {}} {
    lassign $m2 x1 y1 x2 y2
    set y2c [expr {($y1 + $y2) / 2}]
    set first [expr {$m3_offset + int(ceil(double($x1 + 9 - $m3_offset) / $m3_pitch)) * $m3_pitch}]
    for {set x3 $first} {$x3 <= $x2 - 9} {incr x3 $m3_pitch} {
      lappend starts [list M2 $x3 $y2c $x3]
    }
  } elseif {$m1 ne {}} {
    lassign $m1 x1 y1 x2 y2
    set xv [expr {($x1 + $x2) / 2}]
    foreach offset $m2_row_tracks {
      set y2c [expr {$row_base + $offset}]
      if {$y2c - 11 < $y1 || $y2c + 11 > $y2} {
        continue
      }
      set x3_near [nearest_track $xv $m3_offset $m3_pitch]
      foreach x3 [list $x3_near [expr {$x3_near + ($x3_near < $xv ? $m3_pitch : -$m3_pitch)}]] {
        lappend starts [list M1 $xv $y2c $x3]
      }
    }
  }

  set pin_centre_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set cell_box [[$iterm getInst] getBBox]
  set cell_centre_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
  set candidates {}
  foreach start $starts {
    lassign $start first_layer xv y2c x3
    set x5_near [nearest_track $x3 $m5_offset $m5_pitch]
    set x5_choices {}
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
      lappend x5_choices [expr {$x5_near + $step * $m5_pitch}]
    }
    foreach m4_step $m4_steps {
      set y4 [expr {[nearest_track $y2c $m4_offset $m4_pitch] + $m4_step * $m4_pitch}]
      foreach x5 $x5_choices {
        # Rows inside the reach, nearest to the pin first
        set rows {}
        set low  [expr {int(ceil(double([lindex $reach 1] + 27 - $track_offset) / $track_pitch))}]
        set high [expr {int(floor(double([lindex $reach 3] - 27 - $track_offset) / $track_pitch))}]
        for {set row $low} {$row <= $high} {incr row} {
          if {[expr {$row % 5}] in $trunk_rows && abs([row_y $row] - $y4) >= 40} {
            lappend rows [list $row [expr {abs([row_y $row] - $pin_centre_y)}]]
          }
        }
        foreach entry [lsort -integer -index 1 $rows] {
          set row [lindex $entry 0]
          set y6 [row_y $row]
          set boxes {}
          # M2 jog from the V1 (or the M2 pin) to the M3 track
          if {$first_layer eq "M1"} {
            set m2_low  [expr {min($xv, $x3) - 14}]
            set m2_high [expr {max($xv, $x3) + 14}]
            if {$m2_high - $m2_low < 38} {
              set extra [expr {(38 - ($m2_high - $m2_low) + 1) / 2}]
              incr m2_low -$extra
              incr m2_high $extra
            }
            lappend boxes [list M2 $m2_low [expr {$y2c - 9}] $m2_high [expr {$y2c + 9}]]
          }
          # M3 from the M2 track to the M4 track
          set m3_low  [expr {min($y2c, $y4) - 17}]
          set m3_high [expr {max($y2c, $y4) + 17}]
          if {$m3_high - $m3_low < 38} {
            set extra [expr {(38 - ($m3_high - $m3_low) + 1) / 2}]
            incr m3_low -$extra
            incr m3_high $extra
          }
          lappend boxes [list M3 [expr {$x3 - 9}] $m3_low [expr {$x3 + 9}] $m3_high]
          # M4 from the M3 track to the M5 track
          set m4_low  [expr {min($x3, $x5) - 23}]
          set m4_high [expr {max($x3, $x5) + 23}]
          if {$m4_high - $m4_low < 86} {
            set extra [expr {(86 - ($m4_high - $m4_low) + 1) / 2}]
            incr m4_low -$extra
            incr m4_high $extra
          }
          lappend boxes [list M4 $m4_low [expr {$y4 - 12}] $m4_high [expr {$y4 + 12}]]
          # M5 from the M4 track to the row
          set m5_low  [expr {min($y4, $y6) - 27}]
          set m5_high [expr {max($y4, $y6) + 27}]
          lappend boxes [list M5 [expr {$x5 - 12}] $m5_low [expr {$x5 + 12}] $m5_high]

          set candidate [dict create]
          set fits 1
          foreach box $boxes {
            lassign $box layer bx1 by1 bx2 by2
            lassign [dict get $lower_grid [expr {$layer eq "M2" ? "M3" : $layer}]] - - - space
            if {![within [lrange $box 1 end] $reach]} {
              dict incr ::stack_misses "$layer reach"
              set fits 0
              break
            }
            if {![box_clear $layer $bx1 $by1 $bx2 $by2 [list $owner $stack_owner] $space]} {
              dict incr ::stack_misses $::blocker
              set fits 0
              break
            }
          }
          if {!$fits} {
            continue
          }
          dict set candidate first_layer $first_layer
          dict set candidate points [list $xv $y2c $x3 $y4 $x5 $y6]
          dict set candidate row $row
          dict set candidate x $x5
          dict set candidate boxes $boxes
          dict set candidate stack_owner $stack_owner
          dict set candidate cost [expr {abs($y6 - $pin_centre_y) + abs($x5 - $x3)}]
          dict set candidate away [expr {$x5 >= $cell_centre_x ? 1 : -1}]
          lappend candidates $candidate
        }
      }
    }
  }
  return [lsort -integer -command {apply {{a b} {expr {[dict get $a cost] - [dict get $b cost]}}}} $candidates]
}

# ---------------------------------------------------------------- trunk shapes
# M6 and M7 boxes of wires and vias, as kept in the bins
proc m6_wire {x_a x_b row} {
  set y [row_y $row]
  return [list M6 [expr {min($x_a, $x_b) - $::wire_half}] [expr {$y - $::wire_half}] \
                  [expr {max($x_a, $x_b) + $::wire_half}] [expr {$y + $::wire_half}]]
}
proc m7_wire {y_a y_b column} {
  set x [column_x $column]
  return [list M7 [expr {$x - $::wire_half}] [expr {min($y_a, $y_b) - $::wire_half}] \
                  [expr {$x + $::wire_half}] [expr {max($y_a, $y_b) + $::wire_half}]]
}
proc via_67_boxes {x y} {
  return [list [list M6 [expr {$x - 27}] [expr {$y - 16}] [expr {$x + 27}] [expr {$y + 16}]] \
               [list M7 [expr {$x - 16}] [expr {$y - 27}] [expr {$x + 16}] [expr {$y + 27}]]]
}
proc via_56_box {x y} {
  return [list M6 [expr {$x - 23}] [expr {$y - 16}] [expr {$x + 23}] [expr {$y + 16}]]
}

# The stubs of one net, planned but not yet drawn, keep the trunk spacing
# from each other.
proc planned_clear {boxes planned} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach other $planned {
      lassign $other other_layer ox1 oy1 ox2 oy2
      if {$other_layer ne $layer} {
        continue
      }
      set dx [expr {max($ox1 - $x2, $x1 - $ox2, 0)}]
      set dy [expr {max($oy1 - $y2, $y1 - $oy2, 0)}]
      if {$dx * $dx + $dy * $dy < $::trunk_space * $::trunk_space} {
        return 0
      }
    }
  }
  return 1
}

proc trunk_clear {boxes owners} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {![box_clear $layer $x1 $y1 $x2 $y2 $owners $::trunk_space]} {
      return 0
    }
  }
  return 1
}

# Columns near x for a drop between two rows, nearest first
# Columns on the side AWAY from the cell centre come first, so that the
# stubs of a cell's input and output never meet over the cell.
proc drop_columns {x {away 0}} {
  global track_offset track_pitch supply_column trunk_columns
  set base [expr {round(double($x - $track_offset) / $track_pitch)}]
  set columns {}
  for {set step -40} {$step <= 40} {incr step} {
    set column [expr {$base + $step}]
    if {[expr {$column % 4}] ni $trunk_columns || [info exists supply_column($column)]} {
      continue
    }
    if {abs([column_x $column] - $x) < 30} {
      continue
    }
    set cost [expr {abs([column_x $column] - $x)}]
    if {$away != 0 && ([column_x $column] - $x) * $away < 0} {
      incr cost 2000
    }
    lappend columns [list $column $cost]
  }
  return [lmap entry [lsort -integer -index 1 $columns] {lindex $entry 0}]
}

# ---------------------------------------------------------------- drawing
# Each net is a bus on one M6 row with an M7 drop and a short M6 stub to
# each pin whose stack lands on another row. A port on M7 drops straight
# from its pin.
proc plan_net {net} {
  global track_offset track_pitch trunk_rows
  set owner [$net getName]

  # Pins: cell pins with their stack candidates, ports with their column
  set pins {}
  foreach iterm [$net getITerms] {
    set key "$owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set candidates [dict get $::pin_candidates $key]
    if {[llength $candidates] == 0} {
      return [list fail "no stack at [lindex $key 1] ([dict get $::pin_misses $key])"]
    }
    lappend pins [list iterm $iterm $candidates]
  }
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "M7"} {
      return [list fail "port [$bterm getName] is not on M7"]
    }
    set column [expr {round(double(([$box xMin] + [$box xMax]) / 2 - $track_offset) / $track_pitch)}]
    lappend pins [list bterm $bterm [list $column [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # The bus may pass over the net's own stacks and stubs, since its drops
  # keep every stub two rows away.
  set own_holders [list $owner]
  foreach pin $pins {
    lassign $pin kind object data
    if {$kind eq "iterm"} {
      lappend own_holders [dict get [lindex $data 0] stack_owner]
    }
  }

  set x_low  1e12
  set x_high -1e12
  foreach pin $pins {
    lassign $pin kind object data
    if {$kind eq "iterm"} {
      set x [dict get [lindex $data 0] x]
    } else {
      set x [column_x [lindex $data 0]]
    }
    set x_low  [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
  }

  # Bus rows by distance from the median landing row of the pins, which
  # keeps the drops short
  set landing {}
  foreach pin $pins {
    lassign $pin kind object data
    if {$kind eq "iterm"} {
      lappend landing [row_y [dict get [lindex $data 0] row]]
    } else {
      lappend landing [lindex $data 1]
    }
  }
  set landing [lsort -integer $landing]
  set median_y [lindex $landing [expr {[llength $landing] / 2}]]
  set centre_row [expr {round(double($median_y - $track_offset) / $track_pitch)}]
  set centre_row [expr {max($::core_low_row, min($::core_high_row, $centre_row))}]
  set bus_rows {}
  for {set step 0} {$step <= 400} {incr step} {
    foreach row [list [expr {$centre_row - $step}] [expr {$centre_row + $step}]] {
      if {[expr {$row % 5}] in $trunk_rows && $row ni $bus_rows && $row >= $::core_low_row && $row <= $::core_high_row} {
        lappend bus_rows $row
      }
    }
  }

  set ::bus_misses [dict create]
  foreach bus_row $bus_rows {
    set bus_y [row_y $bus_row]
    if {![trunk_clear [list [m6_wire $x_low $x_high $bus_row]] $own_holders]} {
      continue
    }
    set plan {}
    set planned {}
    set used_columns {}
    set bus_low  1e12
    set bus_high -1e12
    set ok 1
    foreach pin $pins {
      lassign $pin kind object data
      if {$kind eq "bterm"} {
        lassign $data column pin_y
        set x [column_x $column]
        if {![trunk_clear [list [m7_wire $pin_y $bus_y $column] {*}[via_67_boxes $x $bus_y]] [list $owner]]} {
          set ok 0
          break
        }
        lappend plan [list bterm $object $column $pin_y]
        lappend used_columns $column
        set bus_low  [expr {min($bus_low, $x)}]
        set bus_high [expr {max($bus_high, $x)}]
        continue
      }
      set chosen {}
      foreach candidate $data {
        set row [dict get $candidate row]
        set x5  [dict get $candidate x]
        set y6  [row_y $row]
        set stack_owner [dict get $candidate stack_owner]
        if {$row == $bus_row} {
          if {[trunk_clear [list [via_56_box $x5 $y6]] $own_holders]} {
            set chosen [list $candidate {}]
            break
          }
          continue
        }
        if {abs($row - $bus_row) < 2} {
          continue
        }
        foreach column [drop_columns $x5 [dict get $candidate away]] {
          if {$column in $used_columns} {
            continue
          }
          set x [column_x $column]
          lassign [via_67_boxes $x $y6] stub_via rise_via
          set stub [list [via_56_box $x5 $y6] [m6_wire $x5 $x $row] $stub_via]
          set rise [list $rise_via [m7_wire $y6 $bus_y $column] {*}[via_67_boxes $x $bus_y]]
          if {[trunk_clear $stub $own_holders] && [trunk_clear $rise $own_holders] &&
              [planned_clear $stub $planned]} {
            set chosen [list $candidate $column]
            lappend planned {*}$stub
            break
          }
        }
        if {$chosen ne {}} {
          break
        }
      }
      if {$chosen eq {}} {
        dict incr ::bus_misses "[[$object getInst] getName]/[[$object getMTerm] getName] $::blocker"
        set ok 0
        break
      }
      lassign $chosen candidate column
      lappend used_columns $column
      lappend plan [list iterm $object $candidate $column]
      set x [expr {$column eq {} ? [dict get $candidate x] : [column_x $column]}]
      set bus_low  [expr {min($bus_low, $x)}]
      set bus_high [expr {max($bus_high, $x)}]
    }
    if {!$ok} {
      continue
    }
    # The bus is at least as long as the minimum area of M6 needs.
    if {$bus_high - $bus_low < 40} {
      set bus_low  [expr {$bus_low - 20}]
      set bus_high [expr {$bus_high + 20}]
    }
    if {![trunk_clear [list [m6_wire $bus_low $bus_high $bus_row]] $own_holders]} {
      continue
    }
    return [list ok [list $bus_row $bus_low $bus_high $plan]]
  }
  set worst [lrange [lsort -integer -decreasing -stride 2 -index 1 $::bus_misses] 0 5]
  return [list fail "no free bus row ($worst)"]
}

# Writes the planned net as one wire tree, rooted at the bus, and keeps
# its shapes as obstacles for the nets that follow.
proc draw_net {net layout} {
  global tech via_12 via_23 via_34 via_45 via_56 via_67
  lassign $layout bus_row bus_low bus_high plan
  set owner [$net getName]
  set bus_y [row_y $bus_row]
  set m6 [$tech findLayer M6]

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire

  # Bus with a junction at every join, in x order
  set joins {}
  foreach entry $plan {
    lassign $entry kind object data column
    if {$kind eq "bterm"} {
      lappend joins [column_x $data]
    } elseif {$column eq {}} {
      lappend joins [dict get $data x]
    } else {
      lappend joins [column_x $column]
    }
  }
  set points [lsort -integer -unique [concat $joins [list $bus_low $bus_high]]]
  $encoder newPath $m6 FIXED
  set junction [dict create]
  foreach x $points {
    dict set junction $x [$encoder addPoint $x $bus_y]
  }
  add_shape {*}[m6_wire $bus_low $bus_high $bus_row] $owner

  foreach entry $plan {
    lassign $entry kind object data column
    if {$kind eq "bterm"} {
      set pin_y $column
      set x [column_x $data]
      $encoder newPath [dict get $junction $x] FIXED
      $encoder addTechVia $via_67
      $encoder addPoint $x $pin_y
      add_shape {*}[m7_wire $bus_y $pin_y $data] $owner
      foreach box [via_67_boxes $x $bus_y] {
        add_shape {*}$box $owner
      }
      continue
    }
    lassign [dict get $data points] xv y2c x3 y4 x5 y6
    set row [dict get $data row]
    if {$column eq {}} {
      $encoder newPath [dict get $junction $x5] FIXED
      add_shape {*}[via_56_box $x5 $y6] $owner
    } else {
      set x [column_x $column]
      $encoder newPath [dict get $junction $x] FIXED
      $encoder addTechVia $via_67
      $encoder addPoint $x $y6
      $encoder addTechVia $via_67
      $encoder addPoint $x5 $y6
      # The stub is held under its pin, so that the stubs of other pins of
      # the net keep the trunk spacing from it.
      set stack_owner [dict get $data stack_owner]
      lassign [via_67_boxes $x $y6] stub_via rise_via
      add_shape {*}[m7_wire $y6 $bus_y $column] $owner
      add_shape {*}$rise_via $owner
      foreach box [via_67_boxes $x $bus_y] {
        add_shape {*}$box $owner
      }
      add_shape {*}[m6_wire $x5 $x $row] $stack_owner
      add_shape {*}$stub_via $stack_owner
      add_shape {*}[via_56_box $x5 $y6] $stack_owner
    }
    # Pieces too short for the minimum area get a patch of the size
    # that the stack planned.
    set lower [dict create]
    foreach box [dict get $data boxes] {
      dict set lower [lindex $box 0] [lrange $box 1 end]
    }
    # A jog of zero length is left out and the two vias stack, since the
    # router reads a zero-length segment as an open.
    $encoder addTechVia $via_56
    $encoder addPoint $x5 $y4
    $encoder addTechVia $via_45
    $encoder addPoint $x3 $y4
    lassign [dict get $lower M4] x1 y1 x2 y2
    $encoder addRect [expr {$x1 - $x3}] [expr {$y1 - $y4}] [expr {$x2 - $x3}] [expr {$y2 - $y4}]
    $encoder addTechVia $via_34
    if {$y2c != $y4} {
      $encoder addPoint $x3 $y2c
    }
    lassign [dict get $lower M3] x1 y1 x2 y2
    $encoder addRect [expr {$x1 - $x3}] [expr {$y1 - $y2c}] [expr {$x2 - $x3}] [expr {$y2 - $y2c}]
    $encoder addTechVia $via_23
    if {[dict get $data first_layer] eq "M1"} {
      if {$xv != $x3} {
        $encoder addPoint $xv $y2c
      }
      lassign [dict get $lower M2] x1 y1 x2 y2
      $encoder addRect [expr {$x1 - $xv}] [expr {$y1 - $y2c}] [expr {$x2 - $xv}] [expr {$y2 - $y2c}]
      $encoder addTechVia $via_12
    }
    foreach box [dict get $data boxes] {
      add_shape {*}$box [dict get $data stack_owner]
    }
  }
  $encoder end
}

# ---------------------------------------------------------------- pin reservation
# Every pin first gets its stack, its landing and a stub to a column, kept
# as obstacles, so that no bus or stub of another net can take the few rows
# inside a pin's reach.
set pin_candidates [dict create]
set pin_misses     [dict create]
array set reservations {}
foreach net $trunk_nets {
  set owner [$net getName]
  foreach iterm [$net getITerms] {
    set key "$owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set stack_misses [dict create]
    set candidates [stack_candidates $iterm $owner]
    # Where both trunk rows in reach lie too close to the M4 track nearest
    # the pin for the V45 and V56 to stand apart, the M4 track above or
    # below takes the jog.
    if {[llength $candidates] == 0} {
      set candidates [stack_candidates $iterm $owner {1 -1}]
    }
    dict set pin_candidates $key $candidates
    dict set pin_misses $key $stack_misses
    foreach candidate $candidates {
      lassign [dict get $candidate points] xv y2c x3 y4 x5 y6
      set row [dict get $candidate row]
      set reserved {}
      foreach column [drop_columns $x5 [dict get $candidate away]] {
        set x [column_x $column]
        set boxes [list [via_56_box $x5 $y6] [m6_wire $x5 $x $row] {*}[via_67_boxes $x $y6]]
        if {[trunk_clear $boxes [list $owner [dict get $candidate stack_owner]]]} {
          set reserved $boxes
          break
        }
      }
      if {$reserved eq {}} {
        continue
      }
      foreach box [dict get $candidate boxes] {
        add_shape {*}$box [dict get $candidate stack_owner]
        lappend reservations($owner) [list $box [dict get $candidate stack_owner]]
      }
      foreach box $reserved {
        add_shape {*}$box [dict get $candidate stack_owner]
        lappend reservations($owner) [list $box [dict get $candidate stack_owner]]
      }
      # The reserved candidate is tried first when the net is drawn.
      set rest [lsearch -all -inline -not -exact $candidates $candidate]
      dict set pin_candidates $key [concat [list $candidate] $rest]
      break
    }
  }
}

# ---------------------------------------------------------------- draw
# Nets with the widest span go first, because their bus needs a row that
# is free over the whole span.
proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}
set order [lsort -integer -increasing -command {apply {{a b} {expr {[net_span $a] - [net_span $b]}}}} $trunk_nets]

set drawn 0
set failed {}
foreach net $order {
  lassign [plan_net $net] status result
  if {$status ne "ok"} {
    lappend failed [list [$net getName] $result]
    puts "trunk: [$net getName] not drawn: $result"
    continue
  }
  # The net's reservations give way to what is drawn, so that an unused
  # one leaves no hole in the keep-outs.
  if {[info exists reservations([$net getName])]} {
    foreach entry $reservations([$net getName]) {
      lassign $entry box holder
      remove_shape {*}$box $holder
    }
  }
  draw_net $net $result
  incr drawn
}
puts "trunk: [llength $trunk_nets] trunk nets, $drawn drawn, [llength $failed] not drawn"

# ---------------------------------------------------------------- keep-outs
# The router keeps only the LEF spacing from wires that it did not draw, so
# the tracks beside every trunk shape are blocked while the other nets
# route. Each band starts 49 nm beside the shape or 52 nm ahead of its
# end, outside the end-of-line rules of M6 and M7 (up to 40 nm aside and
# 50 nm ahead), and reaches 64 nm, which bars the next track. A band that would
# come within the minimum spacing of any other shape is cut back there.
# The final stage removes the bands.
set keepout_near 49
set keepout_end  52
set keepout_far  64
set keepout_past 56
set min_space    32

proc trunk_shapes {} {
  global bins
  set shapes [dict create]
  foreach key [array names bins M6,*] {
    foreach entry $bins($key) {
      if {[dict exists $::trunk_owner [net_of [lindex $entry 4]]]} {
        dict set shapes [concat M6 $entry] 1
      }
    }
  }
  foreach key [array names bins M7,*] {
    foreach entry $bins($key) {
      if {[dict exists $::trunk_owner [net_of [lindex $entry 4]]]} {
        dict set shapes [concat M7 $entry] 1
      }
    }
  }
  return [dict keys $shapes]
}

# Line ends of a trunk shape that are not inside other metal of its net.
# On M6 the ends are the left and right edges, on M7 the lower and upper.
proc open_ends {layer x1 y1 x2 y2 owner} {
  global bins bin_size
  set ends {}
  if {$layer eq "M6"} {
    set edges [list low $x1 high $x2]
  } else {
    set edges [list low $y1 high $y2]
  }
  foreach {side edge} $edges {
    set buried 0
    if {$layer eq "M6"} {
      set key "$layer,[expr {$edge / $bin_size}],[expr {$y1 / $bin_size}]"
    } else {
      set key "$layer,[expr {$x1 / $bin_size}],[expr {$edge / $bin_size}]"
    }
    if {[info exists bins($key)]} {
      foreach entry $bins($key) {
        lassign $entry tx1 ty1 tx2 ty2 towner
        if {[net_of $towner] ne [net_of $owner] || [list $tx1 $ty1 $tx2 $ty2] eq [list $x1 $y1 $x2 $y2]} {
          continue
        }
        if {$layer eq "M6"} {
          set covers [expr {$ty1 <= $y1 && $ty2 >= $y2 && ($side eq "low" ? ($tx1 < $edge && $tx2 >= $edge) : ($tx2 > $edge && $tx1 <= $edge))}]
        } else {
          set covers [expr {$tx1 <= $x1 && $tx2 >= $x2 && ($side eq "low" ? ($ty1 < $edge && $ty2 >= $edge) : ($ty2 > $edge && $ty1 <= $edge))}]
        }
        if {$covers} {
          set buried 1
          break
        }
      }
    }
    if {!$buried} {
      lappend ends $side
    }
  }
  return $ends
}

# Pieces of a band along AXIS (x or y) that keep the minimum spacing from
# every shape but the one it guards, and stay out of the end-of-line zones
# of every other trunk shape, since the router flags a blockage there even
# where it only touches. The zone of an open line end reaches 64 nm ahead
# and 48 nm to each side.
proc band_pieces {layer band axis parent owner} {
  global bins bin_size min_space keepout_end keepout_far
  lassign $band x1 y1 x2 y2
  set cuts {}
  set seen [dict create]
  set reach [expr {$keepout_end + 40}]
  for {set bx [expr {($x1 - $reach) / $bin_size}]} {$bx <= ($x2 + $reach) / $bin_size} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bin_size}]} {$by <= ($y2 + $reach) / $bin_size} {incr by} {
      if {![info exists bins($layer,$bx,$by)]} {
        continue
      }
      foreach entry $bins($layer,$bx,$by) {
        if {[lrange $entry 0 3] eq $parent || [dict exists $seen $entry]} {
          continue
        }
        dict set seen $entry 1
        lassign $entry sx1 sy1 sx2 sy2 sowner
        set zones {}
        set dx [expr {max($sx1 - $x2, $x1 - $sx2, 0)}]
        set dy [expr {max($sy1 - $y2, $y1 - $sy2, 0)}]
        if {$dx * $dx + $dy * $dy < $min_space * $min_space} {
          lappend zones [list [expr {$sx1 - $min_space}] [expr {$sy1 - $min_space}] \
            [expr {$sx2 + $min_space}] [expr {$sy2 + $min_space}]]
        }
        if {[dict exists $::trunk_owner [net_of $sowner]]} {
          foreach side [open_ends $layer $sx1 $sy1 $sx2 $sy2 $sowner] {
            if {$layer eq "M6" && $side eq "low"} {
              lappend zones [list [expr {$sx1 - $keepout_far}] [expr {$sy1 - 48}] $sx1 [expr {$sy2 + 48}]]
            } elseif {$layer eq "M6"} {
              lappend zones [list $sx2 [expr {$sy1 - 48}] [expr {$sx2 + $keepout_far}] [expr {$sy2 + 48}]]
            } elseif {$side eq "low"} {
              lappend zones [list [expr {$sx1 - 48}] [expr {$sy1 - $keepout_far}] [expr {$sx2 + 48}] $sy1]
            } else {
              lappend zones [list [expr {$sx1 - 48}] $sy2 [expr {$sx2 + 48}] [expr {$sy2 + $keepout_far}]]
            }
          }
        }
        foreach zone $zones {
          lassign $zone zx1 zy1 zx2 zy2
          if {$zx2 <= $x1 || $zx1 >= $x2 || $zy2 <= $y1 || $zy1 >= $y2} {
            continue
          }
          if {$axis eq "x"} {
            lappend cuts [list $zx1 $zx2]
          } else {
            lappend cuts [list $zy1 $zy2]
          }
        }
      }
    }
  }
  set low  [expr {$axis eq "x" ? $x1 : $y1}]
  set high [expr {$axis eq "x" ? $x2 : $y2}]
  set pieces [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend kept $piece
        continue
      }
      if {$cut_low > $a} {
        lappend kept [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend kept [list $cut_high $b]
      }
    }
    set pieces $kept
  }
  set boxes {}
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a < 16} {
      continue
    }
    if {$axis eq "x"} {
      lappend boxes [list $a $y1 $b $y2]
    } else {
      lappend boxes [list $x1 $a $x2 $b]
    }
  }
  return $boxes
}

set trunk_names [lmap net $trunk_nets {$net getName}]
set trunk_owner [dict create]
foreach name $trunk_names {
  dict set trunk_owner $name 1
}
set keepouts 0
foreach shape [trunk_shapes] {
  lassign $shape layer x1 y1 x2 y2 owner
  set parent [list $x1 $y1 $x2 $y2]
  if {$layer eq "M6"} {
    set bands [list \
      [list x [list [expr {$x1 - $keepout_past}] [expr {$y2 + $keepout_near}] [expr {$x2 + $keepout_past}] [expr {$y2 + $keepout_far}]]] \
      [list x [list [expr {$x1 - $keepout_past}] [expr {$y1 - $keepout_far}] [expr {$x2 + $keepout_past}] [expr {$y1 - $keepout_near}]]] \
      [list y [list [expr {$x1 - $keepout_far}] $y1 [expr {$x1 - $keepout_end}] $y2]] \
      [list y [list [expr {$x2 + $keepout_end}] $y1 [expr {$x2 + $keepout_far}] $y2]]]
  } else {
    set bands [list \
      [list y [list [expr {$x2 + $keepout_near}] [expr {$y1 - $keepout_past}] [expr {$x2 + $keepout_far}] [expr {$y2 + $keepout_past}]]] \
      [list y [list [expr {$x1 - $keepout_far}] [expr {$y1 - $keepout_past}] [expr {$x1 - $keepout_near}] [expr {$y2 + $keepout_past}]]] \
      [list x [list $x1 [expr {$y1 - $keepout_far}] $x2 [expr {$y1 - $keepout_end}]]] \
      [list x [list $x1 [expr {$y2 + $keepout_end}] $x2 [expr {$y2 + $keepout_far}]]]]
  }
  # A buried end continues into other metal of the net and gets no band.
  set ends [open_ends $layer $x1 $y1 $x2 $y2 $owner]
  if {"high" ni $ends} {
    set bands [lreplace $bands 3 3]
  }
  if {"low" ni $ends} {
    set bands [lreplace $bands 2 2]
  }
  foreach entry $bands {
    lassign $entry axis band
    foreach box [band_pieces $layer $band $axis $parent $owner] {
      set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
      odb::dbBoolProperty_create $obstruction trunk_keepout 1
      incr keepouts
    }
  }
}
puts "trunk: $keepouts keep-out bands beside the trunks"

# ---------------------------------------------------------------- reports
# Clock figures wait for the routed stages, since the estimate of the
# placement does not read the drawn wires.
set wire_length 0
set half_perimeter 0
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
  set box [$net getTermBBox]
  incr half_perimeter [expr {[$box dx] + [$box dy]}]
}
set handle [open $build_dir/trunk.rpt w]
puts $handle [format "trunk_nets       %8d" [llength $trunk_nets]]
puts $handle [format "drawn_nets       %8d" $drawn]
puts $handle [format "undrawn_nets     %8d" [llength $failed]]
puts $handle [format "keepout_bands    %8d" $keepouts]
puts $handle [format "wire_um          %10.1f" [expr {$wire_length / 1000.0}]]
puts $handle [format "half_perim_um    %10.1f" [expr {$half_perimeter / 1000.0}]]
foreach entry $failed {
  puts $handle [format "undrawn_net      %s  %s" {*}$entry]
}
report_stage_cost $handle
close $handle

# A trunk net that could not be drawn would be routed below M6 and at
# single spacing, so the stage fails on it.
if {[llength $failed] > 0} {
  error "trunk: [llength $failed] trunk nets could not be drawn"
}

write_db $build_dir/8_trunk.odb
