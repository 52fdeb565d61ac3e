# ======================================================================
# taps.tcl
# Well taps, with own taps in narrow channel rows
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- stock taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- narrow rows
# The stock tap command can leave rows under 14 um beside a macro without
# taps, so every such row is given a tap at each end that has none.
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

set added 0
set narrow_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width_um [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  if {$width_um >= $narrow_row} {
    continue
  }
  incr narrow_rows
  set existing {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set existing [dict get $taps_by_row [$box yMin]]
  }
  foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
    set covered 0
    foreach span $existing {
      if {[lindex $span 0] < $x + $tap_width && [lindex $span 1] > $x} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set inst [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps: $added own taps in $narrow_rows rows under $narrow_row um"

# ---------------------------------------------------------------- results
write_db $build_dir/3_taps.odb
