# ======================================================================
# lef_reader.tcl
# Small LEF text readers for the rule scripts
# ======================================================================

# Pin count of every macro in a cell LEF, supply pins included
proc lef_pin_counts {path} {
  set counts [dict create]
  set master ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set master [lindex $words 1]
        dict set counts $master 0
      }
      PIN {
        if {$master ne ""} {
          dict incr counts $master
        }
      }
      END {
        if {[lindex $words 1] eq $master} {
          set master ""
        }
      }
    }
  }
  close $handle
  return $counts
}

# WIDTH, SPACING and wide-shape spacing of one routing layer in a
# technology LEF
proc lef_layer_rules {path layer} {
  set rules [dict create]
  set inside 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} [lindex [split $line #] 0]]
    # Layers are defined ahead of the vias, whose LAYER lines are no
    # definitions
    if {[lindex $words 0] in {VIA VIARULE}} {
      break
    }
    if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
      set inside [expr {[lindex $words 1] eq $layer}]
      continue
    }
    if {!$inside} {
      continue
    }
    # The last column of a spacing table row is the spacing for wide shapes
    if {[lindex $words 0] eq "WIDTH" && [llength $words] >= 3} {
      if {[lindex $words 1] > 0} {
        dict set rules wide_spacing [lindex $words end]
      }
      continue
    }
    switch -- [lindex $words 0] {
      WIDTH     { if {![dict exists $rules width]}     { dict set rules width     [lindex $words 1] } }
      SPACING   { if {![dict exists $rules spacing]}   { dict set rules spacing   [lindex $words 1] } }
      DIRECTION { dict set rules direction [string tolower [lindex $words 1]] }
      END       { if {[lindex $words 1] eq $layer} { set inside 0 } }
    }
  }
  close $handle
  foreach key {width spacing direction} {
    if {![dict exists $rules $key]} {
      error "no $key for layer $layer in $path"
    }
  }
  if {![dict exists $rules wide_spacing]} {
    dict set rules wide_spacing [dict get $rules spacing]
  }
  return $rules
}

# Track offset and pitch of a layer across its direction, from the kit's
# make_tracks script
proc kit_track_grid {path layer direction} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "make_tracks" || [lindex $words 1] ne $layer} {
      continue
    }
    array unset option
    array set option [lrange $words 2 end]
    if {$direction eq "horizontal"} {
      return [list $option(-y_offset) $option(-y_pitch)]
    }
    return [list $option(-x_offset) $option(-x_pitch)]
  }
  error "no tracks for layer $layer in $path"
}
