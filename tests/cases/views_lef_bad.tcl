# ======================================================================
# views_lef_bad.tcl
# Abstract with a moved pin and a closed M7 track
# ======================================================================

# tclsh views_lef_bad.tcl GOOD.lef BAD.lef
# det_valid goes from M4 to M5, and an M7 obstruction is drawn over the
# whole height of reserved M7 track 400 (x = 25.616 um).
lassign $argv good_file bad_file

set input [open $good_file]
set output [open $bad_file w]
set in_pin ""
set in_obstructions 0
set edits 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> in_pin]} {
  } elseif {[regexp {^\s*END\s+\S+} $line]} {
    set in_pin ""
  }
  if {$in_pin eq "det_valid" && [regsub {LAYER M4 ;} $line {LAYER M5 ;} line]} {
    incr edits
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    puts $output "    LAYER M7 ;"
    puts $output "     RECT  25.600 0 25.632 289.98 ;"
    set in_obstructions 0
    incr edits
  }
  puts $output $line
}
close $input
close $output

if {$edits != 2} {
  error "views_lef_bad.tcl: $edits of 2 edits made in $good_file"
}
