# ======================================================================
# scan_reorder.tcl
# Scan chain order by clock leaf after the tree
# ======================================================================

# The chains are stitched by location before the tree exists, so most
# neighbours in a chain end up on different leaves, and every hop into a
# later leaf needs hold buffers at the fast corner. Once the tree is built,
# the flops between two fixed points of a chain are put in order of
# falling clock arrival, leaf by leaf, and by location within a leaf.
# Chain ends, the lockup latch and its neighbours, links through a buffer
# and synchronizer stages keep their places.

set reorder_block [ord::get_db_block]
set reorder_dbu   [$reorder_block getDbUnitsPerMicron]
set reorder_corner ff

# ---------------------------------------------------------------- procs
proc scan_next {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend links [list $inst direct]
    }
  }
  if {[llength $links] > 0} {
    return $links
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach link [scan_next [[$inst findITerm Y] getNet]] {
        lappend links [list [lindex $link 0] buffered]
      }
    }
  }
  return $links
}

proc scan_output {inst} {
  set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
  return [[$inst findITerm $pin] getNet]
}

proc inst_centre {inst} {
  global reorder_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $reorder_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $reorder_dbu}]]
}

proc clock_arrival {inst} {
  global reorder_corner
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text [list report_arrival -scene $reorder_corner -digits 2 $pin]
  foreach clock {clk pclk} {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return $late
    }
  }
  error "scan reorder: no clock arrival at [$inst getName]/CLK"
}

# Nearest neighbour path through flops {inst x y}, from a point
proc nearest_path {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [lrange $flop 1 2] x y
  }
  return $order
}

# ---------------------------------------------------------------- chains
set reorder_chains {}
for {set chain 0} {[set head [$reorder_block findInst scan_in_buffer_$chain]] ne "NULL"} {incr chain} {
  set elements {}
  set links {}
  set net [[$head findITerm Y] getNet]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan reorder: chain $chain forks at [$net getName]"
    }
    lassign [lindex $next 0] inst link
    lappend elements $inst
    lappend links $link
    set net [scan_output $inst]
  }
  lappend reorder_chains $elements $links
}

# ---------------------------------------------------------------- reorder
set leaf_arrival [dict create]
set moved 0
set runs 0
set chain 0
set chain_list {}
foreach {elements links} $reorder_chains {
  set count [llength $elements]
  set fixed [lrepeat $count 0]
  lset fixed 0 1
  lset fixed end 1
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $elements $index]
    set name [$inst getName]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        if {$neighbour >= 0 && $neighbour < $count} {
          lset fixed $neighbour 1
        }
      }
    }
    if {[lindex $links $index] eq "buffered"} {
      lset fixed $index 1
      if {$index > 0} {
        lset fixed [expr {$index - 1}] 1
      }
    }
    if {[string match {*sync*stage_*} $name]} {
      lset fixed $index 1
      if {$index + 1 < $count} {
        lset fixed [expr {$index + 1}] 1
      }
    }
  }

  set order {}
  set index 0
  while {$index < $count} {
    if {[lindex $fixed $index]} {
      lappend order [lindex $elements $index]
      incr index
      continue
    }
    set run {}
    while {$index < $count && ![lindex $fixed $index]} {
      lappend run [lindex $elements $index]
      incr index
    }
    incr runs

    # Leaves in order of falling arrival, each walked from the last flop
    set leaves [dict create]
    foreach inst $run {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $leaf_arrival $leaf]} {
        dict set leaf_arrival $leaf [clock_arrival $inst]
      }
      dict lappend leaves $leaf [list $inst {*}[inst_centre $inst]]
    }
    set leaf_order [lsort -real -decreasing -command {apply {{a b} {
      expr {[dict get $::leaf_arrival $a] < [dict get $::leaf_arrival $b] ? -1 :
            [dict get $::leaf_arrival $a] > [dict get $::leaf_arrival $b] ? 1 : 0}
    }}} [dict keys $leaves]]
    lassign [inst_centre [lindex $order end]] x y
    foreach leaf $leaf_order {
      foreach flop [nearest_path [dict get $leaves $leaf] $x $y] {
        lappend order [lindex $flop 0]
        lassign [lrange $flop 1 2] x y
      }
    }
  }

  # Every SI whose predecessor changed is connected anew
  for {set index 1} {$index < $count} {incr index} {
    set inst [lindex $order $index]
    if {[lindex $order $index] eq [lindex $elements $index] && [lindex $order [expr {$index - 1}]] eq [lindex $elements [expr {$index - 1}]]} {
      continue
    }
    if {[lindex $fixed [lsearch -exact $elements $inst]] && [lindex $links [lsearch -exact $elements $inst]] eq "buffered"} {
      continue
    }
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [scan_output [lindex $order [expr {$index - 1}]]]
    incr moved
  }

  set clock clk
  set position 0
  foreach inst $order {
    lappend chain_list [list $chain $position [$inst getName] $clock [[$inst getMaster] getName]]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set clock pclk
    }
    incr position
  }
  incr chain
}

# ---------------------------------------------------------------- chain list
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# Written by flow/scan_reorder.tcl during the clock tree stage."
puts $handle [format "# %-5s  %-5s  %-70s  %-5s  %s" chain order instance clock cell]
foreach entry $chain_list {
  puts $handle [format "  %-5d  %-5d  %-70s  %-5s  %s" {*}$entry]
}
close $handle
puts [format "scan reorder: %d chains, %d runs, %d leaves, %d SI pins connected anew" \
  $chain $runs [dict size $leaf_arrival] $moved]
