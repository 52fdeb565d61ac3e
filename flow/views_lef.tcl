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

# ---------------------------------------------------------------- read back
# The abstract is read back as a library cell and held to the block.
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
set failures {}

if {$master eq "NULL"} {
  puts "FAIL abstract: $lef_file holds no macro $design"
  error "abstract check failed"
}
if {![$master isBlock]} {
  lappend failures "class is [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures [format "size %.3f x %.3f um against the die's %.3f x %.3f um" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

set port_names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set pin_names  [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {$port_names ne $pin_names} {
  lappend failures "[llength $pin_names] pins against [llength $port_names] ports, or other names"
}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend failures "pin [$mterm getName] has no shape"
  }
}

# Every routing layer of the block is obstructed, and no obstruction or
# pin reaches into a reserved track.
set obstruction_count [dict create]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict incr obstruction_count [[$box getTechLayer] getName]
  }
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstruction_count $layer_name]} {
    lappend failures "no obstruction on $layer_name"
  }
}

set boxes [$master getObstructions]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
}
set open_tracks {}
foreach track $reserved_tracks {
  lassign $track layer_name direction offset pitch every width spacing
  set step  [expr {round($pitch * $every * $dbu)}]
  set first [expr {round($offset * $dbu)}]
  set keep  [expr {round(($width / 2.0 + $spacing) * $dbu)}]
  set span  [expr {$direction eq "horizontal" ? [$die dy] : [$die dx]}]
  set tracks [expr {($span - $first + $step - 1) / $step}]
  set closed_tracks [dict create]
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {$direction eq "horizontal"} {
      set low  [$box yMin]
      set high [$box yMax]
    } else {
      set low  [$box xMin]
      set high [$box xMax]
    }
    set lowest  [expr {max(0, int(ceil(double($low - $keep - $first) / $step)))}]
    set highest [expr {int(floor(double($high + $keep - $first) / $step))}]
    for {set index $lowest} {$index <= $highest} {incr index} {
      set centre [expr {$first + $index * $step}]
      if {$low < $centre + $keep && $high > $centre - $keep} {
        dict set closed_tracks $index 1
      }
    }
  }
  if {[dict size $closed_tracks] > 0} {
    lappend failures "[dict size $closed_tracks] of $tracks reserved $layer_name tracks closed"
  }
  lappend open_tracks "$tracks $layer_name"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL abstract: $failure"
  }
  error "abstract check failed"
}
puts [format "PASS abstract: %d pins, %d obstruction shapes, reserved tracks open (%s)" \
  [llength $pin_names] [llength [$master getObstructions]] [join $open_tracks {, }]]
