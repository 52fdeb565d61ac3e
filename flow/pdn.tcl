# ======================================================================
# pdn.tcl
# M8 and M9 mesh with stacks clear of reserved tracks
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/3_taps.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]

# ---------------------------------------------------------------- supplies
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# ---------------------------------------------------------------- mesh
# The generator lays the rails and the M8 and M9 straps only. No supply
# strap lies on M2 to M7, and the stacks between rails and straps are
# drawn below, because its own stacks would land on reserved tracks.
set first_m9_centre [expr {$m9_centre_phase + ceil(($core_left + 2.0 - $m9_centre_phase) / $m9_centre_step) * $m9_centre_step}]
# The generator counts a strap offset to the strap centre.
set m9_offset [expr {$first_m9_centre - $core_left}]
set m8_offset [expr {$m8_pitch / 4.0}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_to_m9_cut
pdngen

# ---------------------------------------------------------------- stack vias
# One cut for each layer pair, with metal sized to the minimum area of
# each layer, so that no patch wire is needed.
proc make_via {name lower lower_box cut cut_box upper upper_box} {
  global block tech dbu
  set via [odb::dbVia_create $block $name]
  foreach {layer box} [list $lower $lower_box $cut $cut_box $upper $upper_box] {
    lassign $box width height
    set half_x [expr {round($width * $dbu / 2.0)}]
    set half_y [expr {round($height * $dbu / 2.0)}]
    odb::dbBox_create $via [$tech findLayer $layer] [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
  }
  return $via
}

#                      lower  box           cut  box           upper  box
set via_23 [make_via stack_23 M2 {0.028 0.018} V2 {0.018 0.018} M3 {0.018 0.040}]
set via_34 [make_via stack_34 M3 {0.018 0.040} V3 {0.018 0.024} M4 {0.084 0.024}]
set via_45 [make_via stack_45 M4 {0.084 0.024} V4 {0.024 0.024} M5 {0.024 0.084}]
set via_56 [make_via stack_56 M5 {0.024 0.084} V5 {0.024 0.032} M6 {0.070 0.032}]
set via_67 [make_via stack_67 M6 {0.070 0.032} V6 {0.032 0.032} M7 {0.032 0.070}]
set via_78 [make_via stack_78 M7 {0.032 0.070} V7 {0.032 0.032} M8 {0.190 0.040}]
set via_89 [make_via stack_89 M8 {0.190 0.040} V8 {0.040 0.040} M9 {0.040 0.190}]

# ---------------------------------------------------------------- grid shapes
proc net_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

set nets [list [$block findNet $power_net] [$block findNet $ground_net]]
set m8_straps [dict create]
foreach net $nets {
  dict set m8_straps [$net getName] [net_shapes $net M8]
}

# Supply pin stripes of the macros on M4, in die coordinates
proc macro_stripes {net_name} {
  global block
  set stripes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          set x1 [$box xMin]
          set y1 [$box yMin]
          set x2 [$box xMax]
          set y2 [$box yMax]
          if {$orient eq "MY" || $orient eq "R180"} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          }
          if {$orient eq "MX" || $orient eq "R180"} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
          }
          lappend stripes [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
                                [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
        }
      }
    }
  }
  return $stripes
}

# ---------------------------------------------------------------- stack rules
# M6 tracks lie at 16 + 64 j nm, and every fifth one is reserved. A stack
# crosses M6 on a free track, so its 32 nm pad keeps the minimum spacing
# to a wire on the reserved one.
set m6_offset     [expr {round(0.016 * $dbu)}]
set m6_pitch      [expr {round(0.064 * $dbu)}]
set m5_offset     [expr {round(0.012 * $dbu)}]
set m5_pitch      [expr {round(0.048 * $dbu)}]
set m5_half_width [expr {round(0.012 * $dbu)}]
set m5_pad_half   [expr {round(0.042 * $dbu)}]
set m8_pad_half_x [expr {round(0.095 * $dbu)}]
set m8_pad_half_y [expr {round(0.020 * $dbu)}]
set m8_space      [expr {round(0.040 * $dbu)}]
set m9_pad_half_y [expr {round(0.095 * $dbu)}]

# Upper parts in one column stand four M6 pitches apart or more, because
# V7 (46 nm) and V8 (57 nm) cut spacing and the M8 pad spacing fail at one
# pitch. A stack that would land nearer joins the upper part already there.
set level_merge [expr {3 * $m6_pitch}]

# M5 pieces in one column are drawn as one wire where they come within
# 0.2 um, to avoid end-of-line spacing and keep-out faults between them.
set m5_merge [expr {round(0.200 * $dbu)}]

proc free_m6_track {y} {
  global m6_offset m6_pitch
  set index [expr {($y - $m6_offset) / $m6_pitch}]
  return [expr {$index % 5 != 0}]
}

# Where the M8 pad at (x, y) meets a strap: 0 clear, 1 inside one of the
# own net, -1 too near any other strap. A pad that only overlaps the edge
# of an own strap counts as too near, since it makes a minimum step and
# puts its cut beside the strap's via array.
proc m8_state {net_name x y} {
  global m8_straps m8_pad_half_x m8_pad_half_y m8_space
  set pad_x1 [expr {$x - $m8_pad_half_x}]
  set pad_x2 [expr {$x + $m8_pad_half_x}]
  set pad_y1 [expr {$y - $m8_pad_half_y}]
  set pad_y2 [expr {$y + $m8_pad_half_y}]
  set state 0
  dict for {name straps} $m8_straps {
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$name eq $net_name && $pad_x1 >= $x1 && $pad_x2 <= $x2 && $pad_y1 >= $y1 && $pad_y2 <= $y2} {
        set state 1
      } elseif {$pad_x2 + $m8_space > $x1 && $pad_x1 - $m8_space < $x2 &&
                $pad_y2 + $m8_space > $y1 && $pad_y1 - $m8_space < $y2} {
        return -1
      }
    }
  }
  return $state
}

# Nearest free M6 track to y whose M8 pad is clear and whose M9 pad stays
# inside the strap (low to high)
proc stack_level {net_name centre y low high} {
  global m6_offset m6_pitch
  set base [expr {$m6_offset + round(double($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
  for {set step 0} {$step < 64} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$base + $sign * $step * $m6_pitch}]
      if {$candidate >= $low && $candidate <= $high && [free_m6_track $candidate] &&
          [m8_state $net_name $centre $candidate] >= 0} {
        return $candidate
      }
    }
  }
  error "no free M6 track near y = $y for $net_name"
}

# Nearest free M6 track to y whose M8 pad lies inside a strap of the net
proc strap_level {net_name x y} {
  global m6_offset m6_pitch
  set base [expr {$m6_offset + round(double($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
  for {set step 0} {$step < 64} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$base + $sign * $step * $m6_pitch}]
      if {[free_m6_track $candidate] && [m8_state $net_name $x $candidate] == 1} {
        return $candidate
      }
    }
  }
  return {}
}

# ---------------------------------------------------------------- macro columns
# Columns between the M9 straps for the macro stripes, the ground net's
# shifted by half a step so that the two nets never share an M5 track,
# and none within half a step of any M9 strap centre.
set all_centres {}
foreach net $nets {
  foreach strap [net_shapes $net M9] {
    lassign $strap x1 y1 x2 y2
    lappend all_centres [expr {($x1 + $x2) / 2}]
  }
}
set column_step [expr {round($macro_stack_step * $dbu)}]
set column_keep [expr {$column_step / 4}]
set extra_columns [dict create]
set shift 0
foreach net $nets {
  set columns {}
  set x [expr {round($m9_centre_phase * $dbu) + $shift}]
  while {$x < [$core xMax]} {
    set clear 1
    foreach centre $all_centres {
      if {abs($centre - $x) < $column_keep} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend columns $x
    }
    incr x $column_step
  }
  dict set extra_columns [$net getName] $columns
  set shift [expr {$column_step / 2}]
}

# ---------------------------------------------------------------- stacks
set stacks 0
set uppers 0
set m5_wires 0
set margin [expr {round(0.3 * $dbu)}]
foreach net $nets {
  set net_name [$net getName]
  set swire [odb::dbSWire_create $net ROUTED]

  # M9 strap centres and the level range their pads allow
  set spans [dict create]
  foreach strap [net_shapes $net M9] {
    lassign $strap x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2}]
    set phase [expr {($centre - round($m9_centre_phase * $dbu)) % round($m9_centre_step * $dbu)}]
    if {$phase != 0} {
      error "M9 strap of $net_name at x = $centre is off the reserved-track windows"
    }
    dict set spans $centre [list [expr {$y1 + $m9_pad_half_y}] [expr {$y2 - $m9_pad_half_y}]]
  }
  set centres [lsort -integer [dict keys $spans]]

  set targets {}
  foreach rail [net_shapes $net M2] {
    lappend targets [concat M2 $rail]
  }
  foreach stripe [macro_stripes $net_name] {
    lappend targets [concat M4 $stripe]
  }

  set levels [dict create]
  set m5_pieces [dict create]
  foreach target $targets {
    lassign $target layer x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]

    # A macro draws its whole current through its stripes, so besides the
    # columns under the M9 straps each stripe gets stacks between them
    # that end on an M8 strap of the net.
    set columns {}
    foreach centre $centres {
      if {$centre - $margin >= $x1 && $centre + $margin <= $x2} {
        lappend columns [list $centre 1]
      }
    }
    if {$layer eq "M4"} {
      foreach x [dict get $extra_columns $net_name] {
        if {$x - $margin >= $x1 && $x + $margin <= $x2} {
          lappend columns [list $x 0]
        }
      }
    }

    foreach column $columns {
      lassign $column centre under_m9
      # M5 is on a 48 nm grid and M7 on a 64 nm one, so the lower part of
      # the stack stands on the M5 track nearest the strap centre.
      set x5 [expr {$m5_offset + round(double($centre - $m5_offset) / $m5_pitch) * $m5_pitch}]
      if {$under_m9} {
        lassign [dict get $spans $centre] low high
        set level [stack_level $net_name $centre $y $low $high]
      } else {
        set level [strap_level $net_name $centre $y]
        if {$level eq {}} {
          continue
        }
      }
      if {$layer eq "M2"} {
        odb::dbSBox_create $swire $via_23 $x5 $y STRIPE
        odb::dbSBox_create $swire $via_34 $x5 $y STRIPE
      }
      odb::dbSBox_create $swire $via_45 $x5 $y STRIPE
      incr stacks
      set used [expr {[dict exists $levels $centre] ? [dict get $levels $centre] : {}}]
      set nearest {}
      foreach other $used {
        set distance [expr {abs($other - $level)}]
        if {$distance <= $level_merge && ($nearest eq {} || $distance < abs($nearest - $level))} {
          set nearest $other
        }
      }
      if {$nearest ne {}} {
        set level $nearest
      }
      dict lappend m5_pieces $x5 [list [expr {min($y, $level) - $m5_pad_half}] [expr {max($y, $level) + $m5_pad_half}]]
      if {$nearest ne {}} {
        continue
      }

      dict lappend levels $centre $level
      odb::dbSBox_create $swire $via_56 $x5 $level STRIPE
      odb::dbSBox_create $swire $via_67 $centre $level STRIPE
      odb::dbSBox_create $swire $via_78 $centre $level STRIPE
      if {[m8_state $net_name $centre $level] == 0} {
        odb::dbSBox_create $swire $via_89 $centre $level STRIPE
      }
      incr uppers
    }
  }

  # M5 column wires
  dict for {x5 pieces} $m5_pieces {
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece low high
      if {[llength $merged] > 0 && $low - [lindex $merged end 1] < $m5_merge} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach piece $merged {
      lassign $piece low high
      odb::dbSBox_create $swire [$tech findLayer M5] \
        [expr {$x5 - $m5_half_width}] $low [expr {$x5 + $m5_half_width}] $high STRIPE
      incr m5_wires
    }
  }
}
puts "pdn: $stacks stacks, $uppers upper parts, $m5_wires M5 wires"

# ---------------------------------------------------------------- checks
check_power_grid -net $power_net
check_power_grid -net $ground_net
write_db $build_dir/4_pdn.odb

set ::env(CHECK_DB) $build_dir/4_pdn.odb
source [file join [file dirname [info script]] .. scripts check_reserved_tracks.tcl]
