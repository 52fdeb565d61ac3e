# ======================================================================
# power_corner.tcl
# Routed power at one corner on a workload activity
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner        $::env(POWER_CORNER)
set activity_file $::env(POWER_ACTIVITY)
set power_db      $::env(POWER_DB)
set limits_file   [file join [file dirname [info script]] .. signoff $design.limits.toml]

# ---------------------------------------------------------------- kit
# The SRAM views exist at the typical corner only and are read at every
# corner, so their share of each figure is an estimate.
switch -- $corner {
  ss      { set corner_libs $slow_libs }
  tt      { set corner_libs [lmap lib $slow_libs {regsub {_SS_} $lib {_TT_}}] }
  ff      { set corner_libs [lmap lib $slow_libs {regsub {_SS_} $lib {_FF_}}] }
  default { error "power_corner.tcl: no libraries for corner '$corner'" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $power_db

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $design.func.sdc]
read_sdc [file join [file dirname [info script]] .. constraints $design.scan.sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
source $kit_rc
set spef_file $build_dir/power_$corner.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# ---------------------------------------------------------------- activity
# The activity file sets one array entry per pin or port, with the toggle
# density per second and the duty, and then applies them with commands of
# its own. Only the array is taken: the file is read in a child interpreter
# whose get_pins and get_ports find nothing, so its own loop sets nothing.
if {![file readable $activity_file]} {
  error "power_corner.tcl: activity file $activity_file is not readable"
}
set reader [interp create]
$reader eval {
  namespace eval ::so {}
  proc get_pins {args} { return {} }
  proc get_ports {args} { return {} }
}
$reader eval [list source $activity_file]
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
if {[array size activity] == 0} {
  error "power_corner.tcl: no activity in $activity_file"
}

# Pins and ports sharing one density and duty are set in one command.
set seconds_per_unit [sta::time_ui_sta 1]
set pin_groups  [dict create]
set port_groups [dict create]
set counted 0
set annotated_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr counted
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    dict lappend pin_groups [list [expr {$density * $seconds_per_unit}] $duty] $pin
    incr annotated_pins
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    dict lappend port_groups [list [expr {$density * $seconds_per_unit}] $duty] $port
  }
}
dict for {values pins} $pin_groups {
  set_power_activity -pins $pins -density [lindex $values 0] -duty [lindex $values 1]
}
dict for {values ports} $port_groups {
  set_power_activity -input_ports $ports -density [lindex $values 0] -duty [lindex $values 1]
}

set annotated [expr {$counted > 0 ? double($annotated_pins) / $counted : 0.0}]
puts [format "activity: %d of %d connected pins annotated (%.1f%%), %d ports" \
  $annotated_pins $counted [expr {100.0 * $annotated}] [tcl::mathop::+ 0 {*}[lmap ports [dict values $port_groups] {llength $ports}]]]
if {$annotated < 0.95} {
  error "power_corner.tcl: only [format %.1f [expr {100.0 * $annotated}]]% of the pins have an activity"
}

# ---------------------------------------------------------------- macro adders
# The limits count a fixed power per active macro on top of its Liberty
# power, which sign-off adds to the total and to the drop analysis.
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
set adders [dict create]
foreach {- master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits_text] {
  dict set adders $master $milliwatts
}
if {[dict size $adders] == 0} {
  error "power_corner.tcl: no macro_mw entries in $limits_file"
}
set adder_mw 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $adders $master]} {
    error "power_corner.tcl: macro $master has no macro_mw entry"
  }
  set adder_mw [expr {$adder_mw + [dict get $adders $master]}]
  incr macro_count
}

# ---------------------------------------------------------------- power
with_output_to_variable power_text {report_power -digits 6}
set groups [dict create]
foreach line [split $power_text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    foreach kind {internal switching leakage total} {
      dict set groups $group $kind [expr {[set $kind] * 1e3}]
    }
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group total]} {
    error "power_corner.tcl: report_power gave no $group group"
  }
}

set report_file $build_dir/power_$corner.rpt
set handle [open $report_file w]
puts $handle "# power at $corner of $power_db, activity $activity_file"
foreach group {Sequential Combinational Clock Macro Total} {
  puts $handle [format "%-4s %-14s internal_mw %9.3f  switching_mw %9.3f  leakage_mw %8.4f  total_mw %9.3f" \
    $corner [string tolower $group] {*}[lmap kind {internal switching leakage total} {dict get $groups $group $kind}]]
}
set cell_leakage [expr {[dict get $groups Total leakage] - [dict get $groups Macro leakage]}]
puts $handle [format "%-4s %-14s %9.3f  on %d macros" $corner macro_adder_mw $adder_mw $macro_count]
puts $handle [format "%-4s %-14s %9.3f" $corner macro_mw [expr {[dict get $groups Macro total] + $adder_mw}]]
puts $handle [format "%-4s %-14s %9.3f" $corner total_mw [expr {[dict get $groups Total total] + $adder_mw}]]
puts $handle [format "%-4s %-14s %9.4f" $corner cell_leakage_mw $cell_leakage]
puts $handle [format "%-4s %-14s %9.4f" $corner leakage_mw [dict get $groups Total leakage]]
close $handle

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
