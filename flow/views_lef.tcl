# ======================================================================
# views_lef.tcl
# Abstract LEF of the routed block
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source $rules_dir/reserved_tracks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/11_final.odb

set view_dir    $::env(VIEW_DIR)
set lef_file    $view_dir/$design.lef
set closed_file $view_dir/$design.closed.lef
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set die         [$block getDieArea]

# ---------------------------------------------------------------- abstract
write_abstract_lef $closed_file

# ---------------------------------------------------------------- reserved tracks
# The abstract merges neighbouring shapes, which closes M6 and M7 over the
# whole outline. Those two layers are replaced by strips that cover every
# track but the reserved ones, each left open by its wire width and
# spacing, so that the chip buses can cross. DESIGNRULEWIDTH has the top
# space its wires from the strips as from minimum-width wires, because the
# wider block shapes already keep the wide spacing to a reserved track.
set open_layers {}
set strip_lines {}
foreach track $reserved_tracks {
  lassign $track layer_name direction offset pitch every width spacing
  lappend open_layers $layer_name
  set step  [expr {round($pitch * $every * $dbu)}]
  set first [expr {round($offset * $dbu)}]
  set keep  [expr {round(($width / 2.0 + $spacing) * $dbu)}]
  if {$direction eq "horizontal"} {
    set span_low  [$die yMin]
    set span_high [$die yMax]
  } else {
    set span_low  [$die xMin]
    set span_high [$die xMax]
  }

  lappend strip_lines [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name $width]
  set low $span_low
  for {set centre $first} {$low < $span_high} {incr centre $step} {
    set high [expr {min($centre - $keep, $span_high)}]
    if {$high > $low} {
      if {$direction eq "horizontal"} {
        set rect [list [$die xMin] $low [$die xMax] $high]
      } else {
        set rect [list $low [$die yMin] $high [$die yMax]]
      }
      lappend strip_lines [format "     RECT  %s ;" [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]]]
    }
    set low [expr {max($low, $centre + $keep)}]
  }
}

set closed [open $closed_file]
set output [open $lef_file w]
set in_obstructions 0
set skip_layer 0
while {[gets $closed line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    puts $output [join $strip_lines \n]
    set in_obstructions 0
    set skip_layer 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set skip_layer [expr {$layer_name in $open_layers}]
  }
  if {!($in_obstructions && $skip_layer)} {
    puts $output $line
  }
}
close $closed
close $output
file delete $closed_file
