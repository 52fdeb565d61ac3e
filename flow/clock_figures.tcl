# ======================================================================
# clock_figures.tcl
# Insertion delay and skew of a clock by corner
# ======================================================================

# Sinks are the register and macro clock pins. Clock gates launch ahead of
# their flops by design, so they are left out.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Writes the latest insertion delay and the spread of the late latencies at
# each corner. Early against late would count the derates as skew too.
proc report_clock_figures {clock corners handle} {
  set sinks [clock_sinks $clock]
  set head "($clock ^) r "
  foreach corner $corners {
    set latest -1e9
    set soonest 1e9
    set worst_pin ""
    set macro_latest -1e9
    foreach pin $sinks {
      with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        continue
      }
      if {$late > $latest} {
        set latest $late
        set worst_pin [get_full_name $pin]
      }
      if {$late < $soonest} {
        set soonest $late
      }
      set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
      if {[$master isBlock] && $late > $macro_latest} {
        set macro_latest $late
      }
    }
    set macro_text [expr {$macro_latest > -1e9 ? [format %.1f $macro_latest] : "--"}]
    puts $handle [format "%-4s %-6s sinks %6d  insertion_ps %7.1f  skew_ps %6.1f  macro_latest_ps %7s  latest %s" \
      $corner $clock [llength $sinks] $latest [expr {$latest - $soonest}] $macro_text $worst_pin]
  }
}
