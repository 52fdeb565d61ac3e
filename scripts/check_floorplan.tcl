# ======================================================================
# check_floorplan.tcl
# Holds the placed design to its floorplan and scan targets
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_place.odb"}]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---------------------------------------------------------------- outline
set floorplan [dict create]
set handle [open $build_dir/floorplan.rpt]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict set floorplan {*}$line
  }
}
close $handle

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict aspect [expr {abs($ratio - $aspect) < 0.01}] [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $ratio]

set start [expr {([dict get $floorplan cell_area_um2] + $macro_area) / ($core_width * $core_height)}]
verdict start_utilization [expr {abs($start - $start_util) < 0.01}] \
  [format "%.1f%% of the core from the synthesized cells and macros" [expr {100 * $start}]]

set cell_area 0.0
set macros {}
set flops_plain 0
set flops_scan 0
set scan_enable_open 0

# Port that a net comes from through buffers and inverters, with the
# number of inversions on the way, or an empty list
set net_sources [dict create]
proc buffered_source {net} {
  global net_sources
  if {[dict exists $net_sources $net]} {
    return [dict get $net_sources $net]
  }
  set source {}
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set source [list [[lindex $bterms 0] getName] 0]
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} $master_name -> kind]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set upstream [buffered_source [$input getNet]]
          if {[llength $upstream] == 2} {
            set source [list [lindex $upstream 0] [expr {[lindex $upstream 1] + ($kind ne "BUF")}]]
          }
        }
      }
    }
  }
  dict set net_sources $net $source
  return $source
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {[string match DFFHQN* $name]} {
    incr flops_plain
  } elseif {[string match SDFH* $name]} {
    incr flops_scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr scan_enable_open
      continue
    }
    lassign [buffered_source $enable] port inversions
    if {$port ne "scan_en" || $inversions % 2 != 0} {
      incr scan_enable_open
    }
  }
}
set placed_util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict placed_utilization [expr {$placed_util < 0.85}] [format "%.1f%% of the core after placement" [expr {100 * $placed_util}]]

# ---------------------------------------------------------------- macros
# Expected row and orientation by instance name
set expected [dict create]
for {set index 0} {$index < 8} {incr index} {
  dict set expected u_rhs_a_bank\[$index\] [list north $index]
  dict set expected u_rhs_b_bank\[$index\] [list south $index]
}
for {set index 0} {$index < 4} {incr index} {
  dict set expected u_fine_bank\[$index\] [list north [expr {8 + $index}]]
  dict set expected u_fine_bank\[[expr {$index + 4}]\] [list south [expr {8 + $index}]]
}
for {set index 0} {$index < 3} {incr index} {
  dict set expected u_coarse_bank\[$index\] [list north [expr {12 + $index}]]
  dict set expected u_coarse_bank\[[expr {$index + 3}]\] [list south [expr {12 + $index}]]
}

set street_bottom [um [$core yMin]]
set street_top    [um [$core yMax]]
set rows [dict create north {} south {}]
set wrong {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[regexp {u_line_buffer} $name]} {
    if {[$inst getOrient] ne "MY" || [$box xMin] != [$core xMin]} {
      lappend wrong "$name [$inst getOrient]"
    }
    continue
  }
  if {![regexp {(u_[a-z_]+_bank\[[0-9]\])} $name -> key] || ![dict exists $expected $key]} {
    lappend wrong "$name unknown"
    continue
  }
  lassign [dict get $expected $key] row slot
  set faces_east [expr {$slot % 2 == 0 && $slot != 14}]
  if {$row eq "south"} {
    set orient [expr {$faces_east ? "MY" : "R0"}]
    set street_bottom [expr {max($street_bottom, [um [$box yMax]])}]
  } else {
    set orient [expr {$faces_east ? "R180" : "MX"}]
    set street_top [expr {min($street_top, [um [$box yMin]])}]
  }
  if {[$inst getOrient] ne $orient} {
    lappend wrong "$key [$inst getOrient] for $orient"
  }
  dict lappend rows $row [list [$box xMin] [$box xMax] $key]
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros, pins toward the street"}]

# Order from west to east, and channel width between facing pairs
set narrowest 1e9
set order_ok 1
foreach row {north south} {
  set sorted [lsort -integer -index 0 [dict get $rows $row]]
  for {set slot 0} {$slot < [llength $sorted]} {incr slot} {
    set key [lindex $sorted $slot 2]
    if {[lindex [dict get $expected $key] 1] != $slot} {
      set order_ok 0
    }
    if {$slot % 2 == 1 || $slot == 14} {
      set gap [um [expr {[lindex $sorted $slot 0] - [lindex $sorted [expr {$slot - 1}] 1]}]]
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
}
verdict macro_order $order_ok "RHS, fine and coarse banks from west to east"
verdict channel_width [expr {$narrowest >= $least_channel}] [format "narrowest %.2f um, floor %.1f um" $narrowest $least_channel]

# Standard cells keep the halo around every macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - round($macro_halo_x * $dbu) + 1 &&
        [$box xMin] < [$keep xMax] + round($macro_halo_x * $dbu) - 1 &&
        [$box yMax] > [$keep yMin] - round($macro_halo_y * $dbu) + 1 &&
        [$box yMin] < [$keep yMax] + round($macro_halo_y * $dbu) - 1} {
      incr intruders
      break
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# ---------------------------------------------------------------- pins
proc pin_side {bterm} {
  global die
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
  if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
  if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
  if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
  return [list inside $layer 0]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    det_*  { set side west;  set layer $side_pin_layer }
    hgt_*  -
    att_*  { set side east;  set layer $side_pin_layer }
    clk    -
    pclk   { set side north; set layer $clock_pin_layer }
    scan_* { set side south; set layer $edge_pin_layer }
    default { set side north; set layer $edge_pin_layer }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_side $bterm] actual_side actual_layer along
  if {$actual_side ne $side || $actual_layer ne $layer} {
    lappend misplaced "$name on $actual_side $actual_layer"
  } elseif {$side in {west east} && ([um $along] < $street_bottom || [um $along] > $street_top)} {
    lappend misplaced "$name outside the street"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "[llength [$block getBTerms]] ports on their edges and layers"}]

# ---------------------------------------------------------------- routing layers
set tech [ord::get_db_tech]
set top_pin_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_pin_layer [expr {max($top_pin_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set max_level [[$tech findLayer M7] getRoutingLevel]
verdict routing_layers [expr {$top_pin_layer <= $max_level && [$block getMaxRoutingLayer] == $max_level && [$block getMinRoutingLayer] == [[$tech findLayer M2] getRoutingLevel]}] \
  "signal layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], signal pins up to level $top_pin_layer"

# ---------------------------------------------------------------- scan
verdict scan_flops [expr {$flops_plain == 0 && $flops_scan > 0}] "$flops_scan scan flops, $flops_plain plain flops left"
verdict scan_enable [expr {$scan_enable_open == 0}] "$scan_enable_open scan flops whose SE is not driven from scan_en"

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  error "floorplan check failed"
}
puts "floorplan check: all passed"
