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
