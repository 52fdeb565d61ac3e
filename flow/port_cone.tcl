# ======================================================================
# port_cone.tcl
# Cells between an input port and its first registers
# ======================================================================

# The timer names registers with escapes that the database does not use,
# so they are matched by master. Registers, latches and macros end a
# cone, and so do clock gates, which hold a latch on their enable.
proc cone_stop_cells {block} {
  set stop_masters [dict create]
  foreach cell [all_registers -cells] {
    dict set stop_masters [get_property $cell ref_name] 1
  }
  set stop_cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $stop_masters [$master getName]] || [$master isBlock]
        || [string match ICG* [$master getName]]} {
      dict set stop_cells [$inst getName] 1
    }
  }
  return $stop_cells
}

# Input pins in the fan-out of PORT, as a dict of instance to pin names,
# first registers included.
proc port_cone_pins {block port stop_cells} {
  set cone_pins [dict create]
  set seen_nets [dict create]
  set pending   [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen_nets [$net getName]]} {
      continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      dict lappend cone_pins $name [[$iterm getMTerm] getName]
      if {[dict exists $stop_cells $name]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cone_pins
}

# The arrival from PORT at PIN is read off the worst path through both,
# so another start point on the same pin does not count. An empty result
# means that no timed path was found.
proc port_arrival {port pin corner delay} {
  set text [with_output_to_variable report {
    report_checks -from [get_ports $port] -through [get_pins $pin] \
      -path_delay $delay -corner $corner -fields {input_pins} -digits 2
  }]
  set pattern [format {^\s*\S+\s+(-?[0-9.]+)\s+[v^]\s+%s\s} [regsub -all {[][$.\\]} $pin {\\&}]]
  foreach line [split $report \n] {
    if {[regexp $pattern $line -> time]} {
      return $time
    }
  }
  return ""
}
