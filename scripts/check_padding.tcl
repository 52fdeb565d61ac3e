# ======================================================================
# check_padding.tcl
# Free sites beside every padded cell
# ======================================================================

if {[catch {ord::get_db_block} check_block] || $check_block eq "NULL"} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  source [file join [file dirname [info script]] .. flow load.tcl]
  read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_final.odb"}]
  set check_block [ord::get_db_block]
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ---------------------------------------------------------------- padded masters
set handle [open $::env(BUILD_DIR)/rules/padding.tcl]
set padding_text [read $handle]
close $handle
set padded_masters [dict create]
foreach {match masters} [regexp -all -inline -- {-masters \{([^\}]*)\}} $padding_text] {
  foreach master $masters {
    dict set padded_masters $master 1
  }
}
if {[dict size $padded_masters] == 0} {
  error "no padded master in $::env(BUILD_DIR)/rules/padding.tcl"
}

# Only these fillers hold no devices and may stand in a padding site.
set free_fillers {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

set check_dbu  [$check_block getDbUnitsPerMicron]
set site_width [[[lindex [$check_block getRows] 0] getSite] getWidth]

# ---------------------------------------------------------------- cells by row
# Each entry: x1 x2 name padded free
set rows [dict create]
set widest 0
foreach inst [$check_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [$master getName]
  set free 0
  foreach pattern $free_fillers {
    if {[string match $pattern $name]} {
      set free 1
    }
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] \
    [dict exists $padded_masters $name] $free]
  set widest [expr {max($widest, [$box xMax] - [$box xMin])}]
}

# ---------------------------------------------------------------- sides
set padded_count 0
set filler_sides 0
set violations 0
dict for {row_y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x1 x2 name padded
    if {!$padded} {
      continue
    }
    incr padded_count
    set left_low   [expr {$x1 - $site_width}]
    set right_high [expr {$x2 + $site_width}]
    set blocked {}
    set filled  {}

    # Left site, from cells that start up to one master width before
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $cells $j] other_x1 other_x2 other_name other_padded other_free
      if {$other_x1 < $left_low - $widest} {
        break
      }
      if {$other_x2 > $left_low && $other_x1 < $x1} {
        if {$other_free} {
          lappend filled left
        } else {
          lappend blocked "left $other_name"
        }
      }
    }

    # Right site
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $cells $j] other_x1 other_x2 other_name other_padded other_free
      if {$other_x1 >= $right_high} {
        break
      }
      if {$other_x2 > $x2 && $other_x1 < $right_high} {
        if {$other_free} {
          lappend filled right
        } else {
          lappend blocked "right $other_name"
        }
      }
    }

    incr filler_sides [llength [lsort -unique $filled]]
    foreach side $blocked {
      if {$violations < 20} {
        puts [format "padding of %s at (%.3f %.3f): %s" $name \
          [expr {$x1 / double($check_dbu)}] [expr {$row_y / double($check_dbu)}] $side]
      }
      incr violations
    }
  }
}

# ---------------------------------------------------------------- result
puts [format "padded cells  %8d" $padded_count]
puts [format "filler sides  %8d" $filler_sides]
puts [format "violations    %8d" $violations]
if {$padded_count == 0} {
  puts "FAIL padding: no padded cell found"
  error "padding check failed"
}
if {$violations > 0} {
  puts "FAIL padding: $violations sides of $padded_count padded cells hold a device"
  error "padding check failed"
}
puts "PASS padding: 0 violations on $padded_count padded cells"
