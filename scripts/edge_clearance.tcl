# ======================================================================
# edge_clearance.tcl
# Nearest wires to the outline, per layer
# ======================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
set core [$block getCoreArea]
puts "die $width $height core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

proc edge_distance {box} {
  global width height
  return [expr {min([$box xMin], [$box yMin], $width - [$box xMax], $height - [$box yMax])}]
}

# ---------------------------------------------------------------- signal wires
# Wires of nets with a port are the pin wires, which run to the outline.
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
array set pin_min {}
array set other_min {}
array set other_where {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set is_pin [expr {[llength [$net getBTerms]] > 0}]
  $itr begin $wire
  while {[$itr next $shape]} {
    incr count
    if {[$shape isVia]} {
      set layer via
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    set box [$shape getBox]
    set distance [edge_distance $box]
    if {$is_pin} {
      if {![info exists pin_min($layer)] || $distance < $pin_min($layer)} {
        set pin_min($layer) $distance
      }
    } else {
      if {![info exists other_min($layer)] || $distance < $other_min($layer)} {
        set other_min($layer) $distance
        set other_where($layer) "[$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
puts "shapes $count"
puts "distances in database units of [[$block getTech] getDbUnitsPerMicron] per um"
foreach layer [lsort [array names pin_min]] {
  puts "pin    $layer $pin_min($layer)"
}
foreach layer [lsort [array names other_min]] {
  puts "other  $layer $other_min($layer) $other_where($layer)"
}

# ---------------------------------------------------------------- supply
foreach name {VDD VSS} {
  set net [$block findNet $name]
  array unset supply_min
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layer via
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      set distance [edge_distance $sbox]
      if {![info exists supply_min($layer)] || $distance < $supply_min($layer)} {
        set supply_min($layer) $distance
      }
    }
  }
  foreach layer [lsort [array names supply_min]] {
    puts "supply $name $layer $supply_min($layer)"
  }
}
