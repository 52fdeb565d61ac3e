# ======================================================================
# pin_table.tcl
# Signal pins of the final layout with their budgets
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]

set table_db     $::env(TABLE_DB)
set table_file   $::env(TABLE_FILE)
set table_commit $::env(TABLE_COMMIT)

read_db $table_db
read_sdc [file join [file dirname [info script]] .. constraints $design.func.sdc]
read_sdc [file join [file dirname [info script]] .. constraints $design.scan.sdc]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------- budgets
# The constraints are written back as the timer holds them, one delay per
# port, and read from there, so that later commands override earlier ones
# as they do in timing.
set sdc_file $build_dir/pin_table.sdc
write_sdc $sdc_file
set handle [open $sdc_file]
set sdc_text [string map [list "\\\n" " "] [read $handle]]
close $handle

set budgets   [dict create]
set bounds    [dict create]
set constants [dict create]
set sources   [dict create]
foreach line [split $sdc_text \n] {
  if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\].*-(min|max).*\[get_ports \{(\S+)\}\]\s*$} \
         $line -> - value clock bound port]} {
    dict set budgets $port clock $clock
    dict set budgets $port $bound $value
  } elseif {[string match "set_max_delay *-from *" $line]} {
    set from [lindex [split [string map {" -to " \x01} $line] \x01] 0]
    regexp {(\S+)\s*$} $line -> value
    foreach {- port} [regexp -all -inline {get_ports \{(\S+)\}} $from] {
      dict set bounds $port $value
    }
  } elseif {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{(\S+)\}\]} $line -> value port]} {
    dict set constants $port $value
  } elseif {[regexp {^create_clock\s+-name\s+(\S+)\s.*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
    dict set sources $port $clock
  }
}

# Clocks at the ends of the paths from a port that only has a bound
proc end_clocks {port} {
  set clocks {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    if {$clock ne "NULL"} {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

proc format_ps {value} {
  return [string trimright [string trimright [format %.1f $value] 0] .]
}

# ---------------------------------------------------------------- pins
set track_positions [dict create]
foreach grid [$block getTrackGrids] {
  dict set track_positions [[$grid getTechLayer] getName] x [$grid getGridX]
  dict set track_positions [[$grid getTechLayer] getName] y [$grid getGridY]
}

set side_order {west north east south}
set rows {}
set off_track {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin_table.tcl: port $name has [llength $bpins] pins, one shape expected"
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along $y
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set along $x
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set along $x
  } else {
    error "pin_table.tcl: port $name does not touch the outline"
  }
  set axis [expr {$side in {west east} ? "y" : "x"}]
  if {[lsearch -exact -integer [dict get $track_positions $layer $axis] $along] < 0} {
    lappend off_track $name
  }

  set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  if {[dict exists $budgets $name]} {
    set clock  [dict get $budgets $name clock]
    set budget [format_ps [dict get $budgets $name max]]
    if {[dict exists $budgets $name min] && [dict get $budgets $name min] != 0} {
      append budget " (min [format_ps [dict get $budgets $name min]])"
    }
  } elseif {[dict exists $sources $name]} {
    set clock  [dict get $sources $name]
    set budget "clock"
  } elseif {[dict exists $constants $name]} {
    set clock  "--"
    set budget "constant [dict get $constants $name]"
  } elseif {[dict exists $bounds $name]} {
    set clock  [join [end_clocks $name] ", "]
    set budget "bound [format_ps [dict get $bounds $name]]"
  } else {
    error "pin_table.tcl: port $name has no budget, bound or clock in the func constraints"
  }
  lappend rows [list [lsearch -exact $side_order $side] $along $name $direction $layer $side \
    [format %.3f [expr {$along / double($dbu)}]] $clock $budget]
}
if {[llength $rows] == 0} {
  error "pin_table.tcl: no signal ports"
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

puts "pin table: [llength $rows] signal pins, [llength $off_track] off the track grid of their layer"
foreach name $off_track {
  puts "off track: $name"
}
foreach side $side_order index {0 1 2 3} {
  set count [llength [lsearch -all -index 0 -integer $rows $index]]
  puts "pin table: $count on the $side edge"
}

# ---------------------------------------------------------------- table
set header {port dir layer edge "position (um)" clock "budget (ps)"}
set rows [lmap row $rows {lrange $row 2 end}]
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc table_line {cells widths} {
  return [string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set handle [open $table_file w]
puts $handle ".. [string repeat = 70]"
puts $handle ".. [file tail $table_file]"
puts $handle ".. Signal pins of the routed block"
puts $handle ".. [string repeat = 70]"
puts $handle ".. Generated by scripts/pin_table.tcl (make pin_table) from"
puts $handle ".. [file tail $table_db] of commit $table_commit. Do not edit."
puts $handle ""
puts $handle $rule
puts $handle [table_line $header $widths]
puts $handle $rule
foreach row $rows {
  puts $handle [table_line $row $widths]
}
puts $handle $rule
close $handle
puts "pin table written to $table_file"
