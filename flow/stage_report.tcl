# ======================================================================
# stage_report.tcl
# Slack, run time and memory of a layout stage
# ======================================================================

set stage_start [clock milliseconds]

proc peak_memory_mb {} {
  set handle [open /proc/self/status]
  set status [read $handle]
  close $handle
  if {[regexp {VmHWM:\s+(\d+) kB} $status -> kilobytes]} {
    return [expr {$kilobytes / 1024}]
  }
  return -1
}

# Slack at both corners, then the run time and peak memory of the stage.
proc report_stage_slack {handle} {
  foreach corner {ss ff} {
    puts $handle [format "%-4s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

proc report_stage_cost {handle} {
  puts $handle [format "run_time_s       %8.1f" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  puts $handle [format "peak_memory_mb   %8d" [peak_memory_mb]]
}

# Standard cells without taps and fillers, and the SLVT share of them.
proc report_cell_mix {handle} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match {*_SL} [$master getName]]} {
      incr slvt
    }
  }
  puts $handle [format "cells            %8d" $cells]
  puts $handle [format "slvt_pct         %8.1f" [expr {100.0 * $slvt / $cells}]]
}
