# ======================================================================
# view_sdc_reference.tcl
# Reference registers of the port budgets: func mode against the view SDC
# ======================================================================

# At one corner, reads the func and scan SDC, whose port budgets count
# from the register nearest the mean clock arrival at that corner, and
# prints the reference register of each clock with its early and late
# clock arrival, next to those of the hand-off SDC of that corner. It then reports the worst setup path of the
# scan ports under each, which shows the clock path that the launching
# register shares with the reference register.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corner.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(PROBE_DIR)
set side     $::env(PROBE_SIDE)

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/${design}_$corner.spef

set ::clock_tree_built 1
if {$side eq "func"} {
  set constraint_dir [file join [file dirname [info script]] .. constraints]
  read_sdc $constraint_dir/$design.func.sdc
  read_sdc $constraint_dir/$design.scan.sdc
  set sdc_file $work_dir/func_$corner.sdc
  write_sdc $sdc_file
} elseif {$side eq "view"} {
  set sdc_file $view_dir/${design}_$corner.sdc
  read_sdc $sdc_file
} else {
  error "view_sdc_reference: PROBE_SIDE must be func or view, not '$side'"
}

# Each distinct reference pin of the port delays, with how many port
# delays name it.
set handle [open $sdc_file]
set references [dict create]
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
  dict incr references $pin
}
close $handle
if {[dict size $references] == 0} {
  error "view_sdc_reference: no reference pin in $sdc_file"
}
dict for {pin count} $references {
  set object [get_pins $pin]
  set late  [get_property $object arrival_max_rise]
  set early [get_property $object arrival_min_rise]
  puts [format "reference %s %s: %d port delays, clock arrival early %.2f late %.2f mid %.2f ps" \
    $side $corner $count $early $late [expr {($early + $late) / 2}]]
  puts "reference pin $pin"
}

set worst 1e30
set worst_port ""
foreach port [get_ports scan_*] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack] && $slack < $worst} {
    set worst $slack
    set worst_port [get_full_name $port]
  }
}
if {$worst_port eq ""} {
  error "view_sdc_reference: no timed scan port"
}
puts [format "worst scan setup %s %s: %s %.2f ps" $side $corner $worst_port $worst]
report_checks -path_delay max -through [get_ports $worst_port] -format full_clock_expanded -digits 2
