# ======================================================================
# floorplan.tcl
# Outline, macro rows, pins and reserved tracks
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
  }
}

lassign $core_outline core_width core_height
set channel [expr {($core_width - 15 * $macro_width) / 8.0}]
puts [format "floorplan: %d cells, %.1f um2 of cells, core %.3f x %.3f um, %.2f%% starting utilization, channel %.2f um" \
  $cell_count $cell_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $channel]
if {$channel < $least_channel} {
  error [format "channel of %.2f um is under the %.1f um floor" $channel $least_channel]
}

set core_left   $die_margin
set core_bottom $die_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $die_margin}]
set die_top     [expr {$core_top + $die_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit_tracks

# ---------------------------------------------------------------- macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query '$pattern' matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc bank_pattern {bank index} {
  return "(^|\[./\])${bank}\\\\?\\\[${index}\\\\?\\\]\[./\]"
}

# West to east: eight RHS banks, four fine banks, three coarse banks
set north_row {}
set south_row {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend north_row [bank_pattern u_rhs_a_bank $index]
  lappend south_row [bank_pattern u_rhs_b_bank $index]
}
foreach index {0 1 2 3} {
  lappend north_row [bank_pattern u_fine_bank $index]
  lappend south_row [bank_pattern u_fine_bank [expr {$index + 4}]]
}
foreach index {0 1 2} {
  lappend north_row [bank_pattern u_coarse_bank $index]
  lappend south_row [bank_pattern u_coarse_bank [expr {$index + 3}]]
}

# Pairs face each other across one channel, and the fifteenth macro has a
# channel of its own on its west side. The pins lie on the west edge of
# the master and near its top, so MY and R180 turn them east, and the
# north row is mirrored so that they face the street.
# Positions are worked out in nanometres, so that back-to-back macros abut
# exactly.
set macro_nm   [expr {round($macro_width * 1000)}]
set channel_nm [expr {int(floor($channel * 1000))}]
set left_nm    [expr {round($core_left * 1000)}]
set pair_nm    [expr {2 * $macro_nm + $channel_nm}]
set south_y    $core_bottom
# Macro M4 pins sit 0.060 um from the master edge, and the mirrored north
# row is lowered onto the M4 track grid.
set north_y    [expr {floor(($core_top - $macro_height - 0.036) / 0.048) * 0.048 + 0.024}]
for {set slot 0} {$slot < 15} {incr slot} {
  set pair [expr {$slot / 2}]
  if {$slot == 14} {
    set x_nm [expr {$left_nm + 7 * $pair_nm + $channel_nm}]
    set faces_east 0
  } elseif {$slot % 2 == 0} {
    set x_nm [expr {$left_nm + $pair * $pair_nm}]
    set faces_east 1
  } else {
    set x_nm [expr {$left_nm + $pair * $pair_nm + $macro_nm + $channel_nm}]
    set faces_east 0
  }
  set x [expr {$x_nm / 1000.0}]
  set north [find_macro [lindex $north_row $slot]]
  set south [find_macro [lindex $south_row $slot]]
  place_macro -macro_name [$north getName] -location [list $x $north_y] \
    -orientation [expr {$faces_east ? "R180" : "MX"}] -exact
  place_macro -macro_name [$south getName] -location [list $x $south_y] \
    -orientation [expr {$faces_east ? "MY" : "R0"}] -exact
}

# Line buffer at the west end of the street, pins turned east, under the
# north row so that the detector pins below it stay free
set line_buffer [find_macro {u_line_buffer[./]}]
set street_bottom [expr {$south_y + $macro_height}]
set street_top    $north_y
set line_buffer_height [expr {[[$line_buffer getMaster] getHeight] / double($dbu)}]
set line_buffer_y [expr {floor(($street_top - $line_buffer_gap - $line_buffer_height) / 0.048) * 0.048}]
place_macro -macro_name [$line_buffer getName] \
  -location [list $core_left $line_buffer_y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- pins
# Edge pins are spread at a fixed pitch around a centre; every port is
# placed here, in order.
proc place_pin_row {ports layer edge centre pitch} {
  global die_right die_top
  set count [llength $ports]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set offset [expr {$first + $index * $pitch}]
    switch -- $edge {
      west  { set location [list 0 $offset] }
      east  { set location [list $die_right $offset] }
      north { set location [list $offset $die_top] }
      south { set location [list $offset 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set street_centre [expr {($street_bottom + $street_top) / 2.0}]
set detector_centre [expr {($street_bottom + $line_buffer_y) / 2.0}]

set west_ports [concat det_valid det_ready det_last [bus_bits det_data 56]]
place_pin_row $west_ports $side_pin_layer west $detector_centre $side_pin_pitch

set east_ports [concat hgt_tvalid hgt_tready hgt_tlast [bus_bits hgt_tdata 128] \
  att_valid att_ready [bus_bits att_data 64]]
place_pin_row $east_ports $side_pin_layer east $street_centre $side_pin_pitch

set north_centre [expr {$die_right / 2.0}]
set apb_ports [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32]]
place_pin_row [concat rst_n $apb_ports presetn] $edge_pin_layer north $north_centre $edge_pin_pitch

set scan_ports [concat scan_en scan_mode [bus_bits scan_in 24] [bus_bits scan_out 24]]
place_pin_row $scan_ports $edge_pin_layer south $north_centre $edge_pin_pitch

# The clock pins go on M7 tracks of index 2 modulo 4, which keep a
# double-spaced trunk clear of the reserved tracks on both sides.
set m7_track_group [expr {4 * 0.064}]
set clock_x [expr {(floor(($north_centre - 0.016) / $m7_track_group) * 4 + 2) * 0.064 + 0.016}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x $die_top] -force_to_die_boundary
set pclk_x [expr {$clock_x + 40 * $m7_track_group}]
place_pin -pin_name pclk -layer $clock_pin_layer -location [list $pclk_x $die_top] -force_to_die_boundary

# ---------------------------------------------------------------- reserved tracks
source $rules_dir/reserved_tracks.tcl
set blockages 0
foreach track $reserved_tracks {
  lassign $track layer_name direction offset pitch every width
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set step  [expr {round($pitch * $every * $dbu)}]
  set first [expr {round($offset * $dbu)}]
  set half  [expr {round($width * $dbu / 2.0)}]
  if {$direction eq "horizontal"} {
    for {set y $first} {$y < [[$block getDieArea] yMax]} {incr y $step} {
      odb::dbObstruction_create $block $layer 0 [expr {$y - $half}] [[$block getDieArea] xMax] [expr {$y + $half}]
      incr blockages
    }
  } else {
    for {set x $first} {$x < [[$block getDieArea] xMax]} {incr x $step} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] [[$block getDieArea] yMax]
      incr blockages
    }
  }
}
puts "floorplan: $blockages reserved-track blockages"

# ---------------------------------------------------------------- results
set_routing_layers -signal $signal_layers
report_design_area
write_db $build_dir/2_floorplan.odb

set report [open $build_dir/floorplan.rpt w]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "core_width_um    %.3f" $core_width]
puts $report [format "core_height_um   %.3f" $core_height]
puts $report [format "channel_um       %.3f" $channel]
puts $report [format "street_um        %.3f" [expr {$street_top - $street_bottom}]]
close $report
