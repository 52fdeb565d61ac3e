# ======================================================================
# check_clock.tcl
# Routed clk insertion delay and skew by corner
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_figures.tcl]

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_final.odb"}]
set ::clock_tree_built 1
read_flow_constraints
source $kit_rc

# ---------------------------------------------------------------- parasitics
set spef_file $build_dir/clock_check.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# ---------------------------------------------------------------- figures
set insertion_limit_ps 380.0
set skew_limit_ps      60.0
set corners            {ss ff}

set report_file $build_dir/clock_check.rpt
set handle [open $report_file w]
report_clock_figures clk $corners $handle
report_clock_figures pclk $corners $handle
close $handle

set handle [open $report_file]
set lines [split [string trim [read $handle]] \n]
close $handle

# ---------------------------------------------------------------- limits
# The limits hold for clk. pclk is printed for the record only.
set failures 0
set judged   {}
foreach line $lines {
  puts $line
  if {![regexp {^(\S+)\s+clk\s+sinks\s+(\d+)\s+insertion_ps\s+(\S+)\s+skew_ps\s+(\S+)} $line \
          -> corner sinks insertion skew]} {
    continue
  }
  lappend judged $corner
  if {$sinks == 0 || $insertion > $insertion_limit_ps || $skew > $skew_limit_ps} {
    puts [format "clk at %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
      $corner $insertion $insertion_limit_ps $skew $skew_limit_ps]
    incr failures
  }
}
foreach corner $corners {
  if {$corner ni $judged} {
    puts "clk at $corner: no figure"
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL clock: $failures of [llength $corners] corners over the limits or unmeasured"
  error "clock check failed"
}
puts "PASS clock: insertion within $insertion_limit_ps ps and skew within $skew_limit_ps ps at $corners"
