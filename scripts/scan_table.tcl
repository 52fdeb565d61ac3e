# ======================================================================
# scan_table.tcl
# Scan chains of the final layout as a table
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set table_db     $::env(TABLE_DB)
set table_file   $::env(TABLE_FILE)
set table_commit $::env(TABLE_COMMIT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $table_db

set block [ord::get_db_block]

# ---------------------------------------------------------------- procs
# Driving output pin of a net, or the port that feeds it
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port that a clock net comes from, through buffers and gates
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set source [net_source $net]
  switch -- [lindex $source 0] {
    port    { set root [lindex $source 1] }
    pin     {
      set driver [[lindex $source 1] getInst]
      set root ""
      foreach input {CLK A} {
        set iterm [$driver findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set root [clock_root [$iterm getNet]]
          break
        }
      }
    }
    default { set root "" }
  }
  if {$root eq ""} {
    error "scan_table.tcl: clock net $name reaches no port"
  }
  dict set clock_roots $name $root
  return $root
}

# ---------------------------------------------------------------- trace
# Each chain is traced back from its scan_out port to a scan_in port,
# through buffers and inverters, scan flops (SI) and lockup latches (D).
# Any other cell on the way stops the table.
set clock_roots [dict create]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
if {$chain_count == 0} {
  error "scan_table.tcl: no scan_out ports"
}

set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops     [dict create clk 0 pclk 0]
  set inversions 0
  set buffers    0
  set inverters  0
  set lockups    {}
  set start ""
  set steps 0
  while {$start eq ""} {
    if {[incr steps] > 100000} {
      error "scan_table.tcl: chain $chain does not end at a scan_in port"
    }
    set source [net_source $net]
    if {[lindex $source 0] eq "port"} {
      set start [lindex $source 1]
      break
    }
    if {$source eq ""} {
      error "scan_table.tcl: net [$net getName] of chain $chain has no driver"
    }
    set iterm  [lindex $source 1]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [[$iterm getMTerm] getName]
    switch -glob -- $master {
      SDFH* {
        dict incr flops [clock_root [[$inst findITerm CLK] getNet]]
        if {$output eq "QN"} {
          incr inversions
        }
        set next SI
      }
      DLL* {
        lappend lockups [$inst getName]
        set next D
      }
      BUF* - HB* - CKBUF* {
        incr buffers
        set next A
      }
      INV* - CKINV* {
        incr inverters
        incr inversions
        set next A
      }
      default {
        error "scan_table.tcl: chain $chain passes through [$inst getName] ($master)"
      }
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      error "scan_table.tcl: [$inst getName]/$next of chain $chain is open"
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    error "scan_table.tcl: scan_out\[$chain\] is reached from $start"
  }

  set clocks {}
  foreach clock {clk pclk} {
    if {[dict get $flops $clock] > 0} {
      lappend clocks $clock
    }
  }
  set length [expr {[dict get $flops clk] + [dict get $flops pclk]}]
  lappend rows [list $chain $length [dict get $flops clk] [dict get $flops pclk] \
    [expr {[llength $lockups] ? [join $lockups ", "] : "--"}] \
    $buffers $inverters [expr {$inversions % 2 ? "inverted" : "true"}]]
  puts [format "chain %2d: %d flops (%s), %d buffers, %d inverters, %d inversions" \
    $chain $length [join $clocks ,] $buffers $inverters $inversions]
}

# ---------------------------------------------------------------- table
set header {chain length "clk flops" "pclk flops" "lockup latch" buffers inverters polarity}
set widths [lmap title $header {string length $title}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc table_line {cells widths} {
  return [string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set handle [open $table_file w]
puts $handle ".. [string repeat = 70]"
puts $handle ".. [file tail $table_file]"
puts $handle ".. Scan chains of the routed block"
puts $handle ".. [string repeat = 70]"
puts $handle ".. Generated by scripts/scan_table.tcl (make scan_table) from"
puts $handle ".. [file tail $table_db] of commit $table_commit. Do not edit."
puts $handle ""
puts $handle $rule
puts $handle [table_line $header $widths]
puts $handle $rule
foreach row $rows {
  puts $handle [table_line $row $widths]
}
puts $handle $rule
close $handle
puts "scan table: $chain_count chains written to $table_file"
