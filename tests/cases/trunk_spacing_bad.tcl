# ======================================================================
# trunk_spacing_bad.tcl
# Signal wire one minimum spacing beside a trunk
# ======================================================================

# A 1 um M6 wire of a new net above the middle of the longest M6 piece of
# the clock tree's upper nets (clknet_N_*, whose loads are buffers), in
# memory only. Its edge lies one minimum spacing from the trunk, half of
# what the trunk rule asks for.
set bad_block [ord::get_db_block]
set bad_dbu   [$bad_block getDbUnitsPerMicron]
set bad_layer [[ord::get_db_tech] findLayer M6]

set bad_shape    [odb::dbShape]
set bad_iterator [odb::dbWireShapeItr]
set bad_length   0
foreach bad_candidate [$bad_block getNets] {
  if {![regexp {^clknet_[0-9]+_} [$bad_candidate getName]] || [$bad_candidate getWire] eq "NULL"} {
    continue
  }
  $bad_iterator begin [$bad_candidate getWire]
  while {[$bad_iterator next $bad_shape]} {
    if {![$bad_shape isVia] && [[$bad_shape getTechLayer] getName] eq "M6" && [$bad_shape getDX] > $bad_length} {
      set bad_length [$bad_shape getDX]
      set bad_trunk  $bad_candidate
      set bad_x   [expr {([$bad_shape xMin] + [$bad_shape xMax]) / 2}]
      set bad_top [$bad_shape yMax]
    }
  }
}
if {$bad_length < 2 * $bad_dbu} {
  error "trunk_spacing_bad: no upper clock net has an M6 piece of 2 um"
}

set bad_y    [expr {$bad_top + [$bad_layer getSpacing] + [$bad_layer getWidth] / 2}]
set bad_half [expr {$bad_dbu / 2}]
set bad_net  [odb::dbNet_create $bad_block trunk_spacing_bad]
$bad_net setSigType SIGNAL
set bad_encoder [odb::dbWireEncoder]
$bad_encoder begin [odb::dbWire_create $bad_net]
$bad_encoder newPath $bad_layer ROUTED
$bad_encoder addPoint [expr {$bad_x - $bad_half}] $bad_y
$bad_encoder addPoint [expr {$bad_x + $bad_half}] $bad_y
$bad_encoder end
puts [format "trunk_spacing_bad: M6 wire at y %.3f um from x %.3f to %.3f um beside %s" [expr {$bad_y / double($bad_dbu)}] \
  [expr {($bad_x - $bad_half) / double($bad_dbu)}] [expr {($bad_x + $bad_half) / double($bad_dbu)}] [$bad_trunk getName]]
