# ======================================================================
# views_sdc_bad.tcl
# Hand-off SDC with three faults appended
# ======================================================================

# tclsh views_sdc_bad.tcl GOOD.sdc BAD.sdc
# The copy sources the sign-off helper, bounds a path to a register that
# does not exist, and raises the clk setup uncertainty from 25 to 40 ps.
lassign $argv good_file bad_file

set input [open $good_file]
set text [read $input]
close $input

set output [open $bad_file w]
puts -nonewline $output $text
puts $output "source /opt/signoff/sdc.tcl"
puts $output "set_false_path -to \[get_pins {u_missing_register/D}\]"
puts $output "set_clock_uncertainty -setup 40 \[get_clocks clk\]"
close $output
