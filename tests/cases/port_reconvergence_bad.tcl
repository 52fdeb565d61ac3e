# ======================================================================
# port_reconvergence_bad.tcl
# AND2 joining two branches of det_data[0]
# ======================================================================

# In memory only, a new AND2 takes the output of the det_data[0] input
# buffer and the net that fed the port register, and drives the register
# in place of that net. Both inputs then lie on timed paths from the port.
# The three nets are routed again, because the extraction that follows
# refuses a net whose metal misses a pin.
source [file join [file dirname [info script]] .. .. flow port_cone.tcl]

set bad_port  det_data\[0\]
set bad_block [ord::get_db_block]
set bad_dbu   [$bad_block getDbUnitsPerMicron]

# ---------------------------------------------------------------- branches
set bad_stops [cone_stop_cells $bad_block]
set bad_cone  [port_cone_pins $bad_block $bad_port $bad_stops]
set bad_register ""
dict for {name pins} $bad_cone {
  if {[dict exists $bad_stops $name]} {
    if {$bad_register ne "" || $pins ne "D"} {
      error "port_reconvergence_bad: $bad_port does not end at exactly one register D pin"
    }
    set bad_register [$bad_block findInst $name]
  } elseif {[llength [lsort -unique $pins]] > 1} {
    error "port_reconvergence_bad: $bad_port already reconverges at $name"
  }
}
if {$bad_register eq ""} {
  error "port_reconvergence_bad: no register in the fan-out of $bad_port"
}

set bad_loads {}
foreach iterm [[[$bad_block findBTerm $bad_port] getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend bad_loads $iterm
  }
}
if {[llength $bad_loads] != 1} {
  error "port_reconvergence_bad: $bad_port has [llength $bad_loads] loads, not one input buffer"
}
set bad_buffer [[lindex $bad_loads 0] getInst]
set bad_first_net [[$bad_buffer findITerm Y] getNet]

set bad_data      [$bad_register findITerm D]
set bad_last_net  [$bad_data getNet]
set bad_last_cell [[$bad_last_net getFirstOutput] getInst]
if {$bad_last_cell eq $bad_buffer} {
  error "port_reconvergence_bad: the input buffer of $bad_port drives its register directly"
}

# ---------------------------------------------------------------- location
# The nearest site run, within ten rows and 20 um of the register, where
# the cell and one padding site on each side cover no cell but fillers.
# The fillers under the cell itself are removed.
set bad_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set bad_width  [$bad_master getWidth]
set bad_rows   [$bad_block getRows]
set bad_site   [[[lindex $bad_rows 0] getSite] getWidth]
set bad_height [[[lindex $bad_rows 0] getSite] getHeight]
set bad_base   [[$bad_block getCoreArea] yMin]
set bad_anchor [$bad_register getBBox]
set bad_x      [expr {([$bad_anchor xMin] + [$bad_anchor xMax]) / 2}]
set bad_y      [$bad_anchor yMin]
set bad_reach  [expr {20 * $bad_dbu}]
set bad_low    [expr {$bad_y - 10 * $bad_height}]
set bad_high   [expr {$bad_y + 11 * $bad_height}]

set bad_blockers [dict create]
set bad_fillers  [dict create]
foreach inst [$bad_block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box yMax] <= $bad_low || [$box yMin] >= $bad_high
      || [$box xMax] <= $bad_x - $bad_reach - $bad_width || [$box xMin] >= $bad_x + $bad_reach + $bad_width} {
    continue
  }
  set kind [expr {[string match FILLER* [[$inst getMaster] getName]] ? "bad_fillers" : "bad_blockers"}]
  for {set y [expr {$bad_base + ([$box yMin] - $bad_base) / $bad_height * $bad_height}]} {$y < [$box yMax]} {incr y $bad_height} {
    dict lappend $kind $y [list [$box xMin] [$box xMax] $inst]
  }
}
foreach blockage [$bad_block getBlockages] {
  set box [$blockage getBBox]
  for {set y [expr {$bad_base + ([$box yMin] - $bad_base) / $bad_height * $bad_height}]} {$y < [$box yMax]} {incr y $bad_height} {
    dict lappend bad_blockers $y [list [$box xMin] [$box xMax] $blockage]
  }
}

set bad_best ""
foreach row $bad_rows {
  set row_box [$row getBBox]
  set row_y   [$row_box yMin]
  if {$row_y < $bad_low || $row_y >= $bad_high} {
    continue
  }
  set blockers [expr {[dict exists $bad_blockers $row_y] ? [dict get $bad_blockers $row_y] : {}}]
  set first [expr {max([$row_box xMin] + $bad_site, $bad_x - $bad_reach)}]
  set first [expr {[$row_box xMin] + ($first - [$row_box xMin] + $bad_site - 1) / $bad_site * $bad_site}]
  set last  [expr {min([$row_box xMax] - $bad_site - $bad_width, $bad_x + $bad_reach)}]
  for {set x $first} {$x <= $last} {incr x $bad_site} {
    set cost [expr {abs($x + $bad_width / 2 - $bad_x) + abs($row_y - $bad_y)}]
    if {$bad_best ne "" && $cost >= [lindex $bad_best 0]} {
      continue
    }
    set free 1
    foreach blocker $blockers {
      if {[lindex $blocker 1] > $x - $bad_site && [lindex $blocker 0] < $x + $bad_width + $bad_site} {
        set free 0
        break
      }
    }
    if {$free} {
      set bad_best [list $cost $x $row]
    }
  }
}
if {$bad_best eq ""} {
  error "port_reconvergence_bad: no free sites within 20 um of [$bad_register getName]"
}
lassign $bad_best -> bad_x bad_row
set bad_y [[$bad_row getBBox] yMin]
set bad_core [$bad_block getCoreArea]
if {$bad_x < [$bad_core xMin] || $bad_x + $bad_width > [$bad_core xMax]
    || $bad_y < [$bad_core yMin] || $bad_y + $bad_height > [$bad_core yMax]} {
  error "port_reconvergence_bad: chosen location is outside the core"
}

# ---------------------------------------------------------------- cell
set_routing_layers -signal $::signal_layers -clock M6-M7
global_route -start_incremental

set bad_removed 0
if {[dict exists $bad_fillers $bad_y]} {
  foreach filler [dict get $bad_fillers $bad_y] {
    lassign $filler left right inst
    if {$right > $bad_x && $left < $bad_x + $bad_width} {
      odb::dbInst_destroy $inst
      incr bad_removed
    }
  }
}

set bad_inst [odb::dbInst_create $bad_block $bad_master port_reconvergence_bad]
$bad_inst setOrient [$bad_row getOrient]
$bad_inst setLocation $bad_x $bad_y
$bad_inst setPlacementStatus PLACED
[$bad_inst findITerm VDD] connect [$bad_block findNet VDD]
[$bad_inst findITerm VSS] connect [$bad_block findNet VSS]

foreach net [list $bad_first_net $bad_last_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set bad_net [odb::dbNet_create $bad_block port_reconvergence_bad_output]
$bad_net setSigType SIGNAL
$bad_data disconnect
$bad_data connect $bad_net
[$bad_inst findITerm Y] connect $bad_net
[$bad_inst findITerm A] connect $bad_first_net
[$bad_inst findITerm B] connect $bad_last_net

global_route -end_incremental
detailed_route -verbose 0

puts [format "port_reconvergence_bad: %s at %.3f %.3f um, %d fillers removed" [$bad_master getName] \
  [expr {$bad_x / double($bad_dbu)}] [expr {$bad_y / double($bad_dbu)}] $bad_removed]
puts "port_reconvergence_bad: A from [$bad_first_net getName] ([$bad_buffer getName]),\
  B from [$bad_last_net getName] ([$bad_last_cell getName]), Y to [$bad_register getName]/D"
