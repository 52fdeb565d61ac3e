# ======================================================================
# check_outline.tcl
# Starting utilization and core ratio of the floorplan
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/2_floorplan.odb"}]
read_db $check_db
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# The targets are written here rather than taken from the flow settings,
# so that a changed setting is caught and not followed.
set target_utilization 0.60
set utilization_margin 0.01
set target_ratio       1.2
set ratio_margin       0.02

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---------------------------------------------------------------- cell area
# The database holds the synthesized netlist before taps and scan flops.
# Physical-only cells would not belong to the first synthesis, so any
# found are reported and left out of the area.
set cell_count  0
set cell_area   0.0
set macro_count 0
set macro_area  0.0
set physical    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    incr physical
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------- outline
set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0}]
set ratio       [expr {$core_height > 0 ? $core_width / $core_height : 0}]

puts "outline of $check_db"
puts [format "%-22s %s" quantity value]
puts [format "%-22s %d" "standard cells" $cell_count]
puts [format "%-22s %.1f um2" "standard-cell area" $cell_area]
puts [format "%-22s %d" "macros" $macro_count]
puts [format "%-22s %.1f um2" "macro area" $macro_area]
puts [format "%-22s %d" "physical-only cells" $physical]
puts [format "%-22s %.3f x %.3f um" "core" $core_width $core_height]
puts [format "%-22s %.3f x %.3f um" "die" $die_width $die_height]
puts [format "%-22s %.1f um2" "core area" $core_area]
puts [format "%-22s %.2f%%" "starting utilization" [expr {100 * $utilization}]]
puts [format "%-22s %.3f:1" "core ratio" $ratio]

# ---------------------------------------------------------------- verdict
set failures 0
foreach {name value target margin} [list \
    starting_utilization $utilization $target_utilization $utilization_margin \
    core_ratio           $ratio       $target_ratio       $ratio_margin] {
  set detail [format "%.3f, target %.2f within %.2f" $value $target $margin]
  if {$cell_count > 0 && abs($value - $target) <= $margin} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
if {$failures > 0} {
  error "outline check: $failures failed"
}
puts "outline check: all passed"
