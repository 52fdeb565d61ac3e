# ======================================================================
# hold_account.tcl
# Hold buffers by endpoint class, mode and corner
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set account_db  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_final.odb"}]
set account_rpt [expr {[info exists ::env(ACCOUNT_RPT)] ? $::env(ACCOUNT_RPT) : "$build_dir/hold_account.rpt"}]
read_db $account_db
set ::clock_tree_built 1
read_flow_constraints
source $kit_rc

set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}

# ---------------------------------------------------------------- classes
# A sink pin falls in one class. SI pins are the shift paths, and a
# synchronizer's first stage is a crossing.
proc sink_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro_input
  }
  if {[string match {ICG*} [$master getName]]} {
    return clock_gate
  }
  if {![$master isSequential]} {
    return logic
  }
  if {$pin eq "SI"} {
    return scan_in
  }
  if {[string match {*sync*stage_1*} [$inst getName]] || [string match {*_sync*.stage_1*} [$inst getName]]} {
    return crossing
  }
  if {$pin eq "D"} {
    return functional_d
  }
  return other_flop_pin
}

set classes {macro_input scan_in functional_d crossing clock_gate other_flop_pin output_port logic mixed}

# ---------------------------------------------------------------- buffers
# Each hold buffer is followed through further hold buffers to the pins
# that it finally serves.
set buffers [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set buffers [$inst getName] $inst
    dict incr masters [[$inst getMaster] getName]
  }
}

# Logic between a buffer and its endpoints is followed for a few levels,
# since the repair also buffers nets ahead of muxes and gates.
set logic_depth 8

proc served_classes {inst} {
  global hold_pattern logic_depth
  set found {}
  set queue [list [list $inst 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      foreach bterm [$net getBTerms] {
        lappend found output_port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set class [sink_class $iterm]
        if {[regexp $hold_pattern [[$iterm getInst] getName]]} {
          lappend queue [list [$iterm getInst] $depth]
        } elseif {$class eq "logic" && $depth < $logic_depth} {
          lappend queue [list [$iterm getInst] [expr {$depth + 1}]]
        } else {
          lappend found $class
        }
      }
    }
  }
  return [lsort -unique $found]
}

set buffer_count [dict create]
foreach class $classes {
  dict set buffer_count $class 0
}
dict for {name inst} $buffers {
  set served [served_classes $inst]
  if {[llength $served] == 1} {
    dict incr buffer_count [lindex $served 0]
  } elseif {[llength $served] > 1} {
    dict incr buffer_count mixed
  } else {
    dict incr buffer_count logic
  }
}

set handle [open $account_rpt w]
puts $handle "database $account_db"
puts $handle [format "hold_buffers     %8d" [dict size $buffers]]
dict for {master count} $masters {
  puts $handle [format "  master %-24s %8d" $master $count]
}
foreach class $classes {
  puts $handle [format "  serves %-24s %8d" $class [dict get $buffer_count $class]]
}

# ---------------------------------------------------------------- need
# With HOLD_NEED set, the hold buffers are taken out again and the hold
# misses that remain are counted by endpoint class at each corner, on
# placement parasitics. The SI pins are the shift paths and every other
# class is functional, since the kit's scan flops time SI without regard
# to the scan enable.
if {[info exists ::env(HOLD_NEED)]} {
  set names [dict keys $buffers]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  estimate_parasitics -placement
  set margin [expr {[info exists ::env(HOLD_NEED_MARGIN)] ? $::env(HOLD_NEED_MARGIN) : 0}]
  puts $handle [format "need: misses below %s ps, placement parasitics, %d buffers removed" $margin [llength $names]]
  foreach corner {ss ff} {
    set misses [dict create]
    set deficit [dict create]
    foreach class $classes {
      dict set misses $class 0
      dict set deficit $class 0.0
    }
    set worst 0
    set unparsed 0
    set report [file join [file dirname $account_rpt] hold_need_${corner}.txt]
    report_checks -path_delay min -scene $corner -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin > $report
    set input [open $report]
    foreach line [split [read $input] \n] {
      if {[regexp {^(min_delay|\s*Required|Endpoint|-+$|\s*$)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*\((MET|VIOLATED)\)$} $line -> endpoint master required arrival slack]} {
        incr unparsed
        continue
      }
      set class output_port
      if {$master ne ""} {
        set iterm [$block findITerm $endpoint]
        set class [expr {$iterm eq "NULL" ? "other_flop_pin" : [sink_class $iterm]}]
      }
      dict incr misses $class
      dict set deficit $class [expr {[dict get $deficit $class] + $margin - $slack}]
      set worst [expr {min($worst, $slack)}]
    }
    close $input
    if {$unparsed > 0} {
      puts $handle "FAIL need: $unparsed unparsed lines in $report"
      close $handle
      error "hold account: unparsed report lines"
    }
    set total 0
    dict for {class count} $misses {
      incr total $count
    }
    puts $handle [format "need %-2s endpoints %6d worst %7.1f ps" $corner $total $worst]
    foreach class $classes {
      if {[dict get $misses $class] > 0} {
        puts $handle [format "  need %-2s %-16s endpoints %6d  summed deficit %9.1f ps" $corner $class \
          [dict get $misses $class] [dict get $deficit $class]]
      }
    }
  }
}
close $handle
puts "hold account written to $account_rpt"
