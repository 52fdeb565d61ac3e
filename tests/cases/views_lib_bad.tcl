# ======================================================================
# views_lib_bad.tcl
# Timing view with one late output arc too long
# ======================================================================

# tclsh views_lib_bad.tcl GOOD.lib BAD.lib
# The late clock-to-output of hgt_tvalid (the rising_edge group without
# sdf_cond) gets 20 ps more in each of its cell_rise and cell_fall values.
lassign $argv good_file bad_file

set input [open $good_file]
set output [open $bad_file w]
set in_pin 0
set early 0
set in_delay 0
set edits 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
    set in_pin [expr {$name eq "hgt_tvalid"}]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set early 0
  } elseif {[regexp {^\s*sdf_cond} $line]} {
    set early 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
    set in_delay 1
  } elseif {[regexp {^\s*\}} $line]} {
    set in_delay 0
  }
  if {$in_pin && !$early && $in_delay && [regexp {"[-0-9.,]+"} $line values]} {
    set longer [join [lmap value [split [string trim $values \"] ,] {format %.2f [expr {$value + 20}]}] ,]
    set line [string map [list $values "\"$longer\""] $line]
    incr edits
  }
  puts $output $line
}
close $input
close $output

if {$edits == 0} {
  error "views_lib_bad.tcl: no late arc of hgt_tvalid found in $good_file"
}
