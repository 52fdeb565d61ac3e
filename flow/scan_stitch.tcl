# ======================================================================
# scan_stitch.tcl
# Stitches the scan flops into chains by location
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/6_place.odb
read_sdc $flow_sdc
source $kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- procs
# Clock root port of a net, traced back through buffers and clock gates
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  if {$root eq ""} {
    error "clock net $name reaches no clock port"
  }
  dict set clock_roots $name $root
  return $root
}

# Splits flops {inst x y} into one region per capacity by alternate cuts
# across the longer side. The first capacity always goes to the side of
# the point toward, which is where the pclk flops sit.
proc split_regions {flops capacities toward} {
  if {[llength $capacities] == 1} {
    return [list $flops]
  }
  set half  [expr {[llength $capacities] / 2}]
  set first [lrange $capacities 0 [expr {$half - 1}]]
  set rest  [lrange $capacities $half end]
  set count [tcl::mathop::+ {*}$first]

  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]

  set boundary [lindex $sorted [expr {$count - 1}] $axis]
  if {[lindex $toward [expr {$axis - 1}]] > $boundary} {
    set cut [expr {[llength $sorted] - $count}]
    set first_flops [lrange $sorted $cut end]
    set rest_flops  [lrange $sorted 0 [expr {$cut - 1}]]
  } else {
    set first_flops [lrange $sorted 0 [expr {$count - 1}]]
    set rest_flops  [lrange $sorted $count end]
  }
  return [concat [split_regions $first_flops $first $toward] \
                 [split_regions $rest_flops $rest $toward]]
}

# Boustrophedon order over horizontal stripes. The stripe height sqrt(3wh/n)
# balances the x steps within a stripe against the y spread of the stripe.
proc stripe_order {flops upward} {
  global row_height
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, $row_height)}]
  set rows   [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $flops]) / $row_height))}]
  set stripe [expr {$rows * $row_height}]

  set stripes [dict create]
  foreach flop [lsort -real -index 1 $flops] {
    dict lappend stripes [expr {int(([lindex $flop 2] - $y_low) / $stripe)}] $flop
  }
  set keys [lsort -integer [dict keys $stripes]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set members [dict get $stripes $key]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Up the west half and down the east half, so that both ends of the
# segment lie on its south side, nearest the scan ports.
proc snake_order {flops} {
  set sorted [lsort -real -index 1 $flops]
  set half   [expr {[llength $sorted] / 2}]
  set order  [concat [stripe_order [lrange $sorted 0 [expr {$half - 1}]] 1] \
                     [stripe_order [lrange $sorted $half end] 0]]

  # A synchronizer's first stage goes just ahead of its own second stage,
  # or else to the head of the segment. Its output then reaches no flop of
  # another stage, and no chain ends on it, which the crossing check fails.
  set names [lmap element $order {[lindex $element 0] getName}]
  foreach first [lsearch -all -inline -glob $names {u_*sync*.stage_1*}] {
    set from    [lsearch -exact $names $first]
    set element [lindex $order $from]
    set order   [lreplace $order $from $from]
    set names   [lreplace $names $from $from]
    set to [lsearch -exact $names [string map {stage_1 stage_2} $first]]
    if {$to < 0} {
      set to 0
    }
    set order [linsert $order $to $element]
    set names [linsert $names $to $first]
  }
  return $order
}

# Net driven by an output pin, created if the pin is open
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc pin_centre {port} {
  global block dbu
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------- flops
set clock_roots [dict create]
set domains     [dict create clk {} pclk {}]
set unscanned   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend unscanned [list [$inst getName] $master]
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set clk_flops  [dict get $domains clk]
set pclk_flops [dict get $domains pclk]
set flop_count [expr {[llength $clk_flops] + [llength $pclk_flops]}]

# ---------------------------------------------------------------- lengths
# Chain lengths differ by at most one. The pclk flops close the chain of
# the first region, which holds correspondingly fewer clk flops.
set chain_count 24
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}
set capacities [lreplace $lengths 0 0 [expr {[lindex $lengths 0] - [llength $pclk_flops]}]]

set pclk_x [expr {[tcl::mathop::+ {*}[lmap flop $pclk_flops {lindex $flop 1}]] / [llength $pclk_flops]}]
set pclk_y [expr {[tcl::mathop::+ {*}[lmap flop $pclk_flops {lindex $flop 2}]] / [llength $pclk_flops]}]
set regions [split_regions $clk_flops $capacities [list $pclk_x $pclk_y]]

# ---------------------------------------------------------------- ports
# Regions are matched to chains west to east in the order of the scan_in
# pins, so the ends of neighbouring chains do not cross.
set region_order [lsort -real -index 1 [lmap region $regions index [lsearch -all $regions *] {
  list $index [expr {[tcl::mathop::+ {*}[lmap flop $region {lindex $flop 1}]] / [llength $region]}]
}]]
set port_order [lsort -real -index 1 [lmap chain [lsearch -all $lengths *] {
  list $chain [lindex [pin_centre "scan_in\[$chain\]"] 0]
}]]
set chain_of_region [dict create]
foreach region $region_order port $port_order {
  dict set chain_of_region [lindex $region 0] [lindex $port 0]
}

# ---------------------------------------------------------------- stitch
set port_master  [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set chain_list {}
set lockups {}

foreach index [lsearch -all $regions *] {
  set chain [dict get $chain_of_region $index]
  set order [snake_order [lindex $regions $index]]
  set clock_of [dict create]
  foreach flop $order {
    dict set clock_of [lindex $flop 0] clk
  }

  # Scan input buffer at the pin
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $port_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous [output_net $buffer Y]
  lassign [pin_centre "scan_in\[$chain\]"] x y
  place_at $buffer $x $core_low

  # pclk segment behind a lockup latch
  if {$index == 0} {
    set last_clk [lindex $order end 0]
    set pclk_order [snake_order $pclk_flops]
    set first_pclk [lindex $pclk_order 0]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm CLK] connect [[$last_clk findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net $last_clk QN]
    output_net $latch Q
    place_at $latch [expr {([lindex $order end 1] + [lindex $first_pclk 1]) / 2.0}] \
                    [expr {([lindex $order end 2] + [lindex $first_pclk 2]) / 2.0}]
    lappend order [list $latch] {*}$pclk_order
    dict set clock_of $latch clk
    foreach flop $pclk_order {
      dict set clock_of [lindex $flop 0] pclk
    }
    lappend lockups [list $chain [$latch getName] [$last_clk getName] [[lindex $first_pclk 0] getName]]
  }

  # Flop to flop
  set position 0
  foreach element $order {
    set inst [lindex $element 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set previous [output_net $inst Q]
    } else {
      reconnect $inst SI $previous
      set previous [output_net $inst QN]
    }
    lappend chain_list [list $chain $position [$inst getName] \
      [dict get $clock_of $inst] [[$inst getMaster] getName]]
    incr position
  }

  # Last output to the scan_out port buffer, off the RTL tie
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  reconnect $out_buffer A $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# ---------------------------------------------------------------- lockup constraint
set scan_sdc [file join [file dirname [info script]] .. constraints culebra_tru.scan.sdc]
read_sdc $scan_sdc

# ---------------------------------------------------------------- scan enable
# The placement repair buffers scan_en. A flat net here means that it did
# not, and the enable would break the slew limit.
set se_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr se_nets [[[$inst findITerm SE] getNet] getName]
  }
}
set se_fanout [tcl::mathfunc::max {*}[dict values $se_nets]]
if {$se_fanout > 64} {
  error "scan_en reaches $se_fanout SE pins on one net, no buffer tree"
}

# ---------------------------------------------------------------- repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- chain list
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# Written by flow/scan_stitch.tcl from 7_stitch.odb."
puts $handle [format "# %-5s  %-5s  %-70s  %-5s  %s" chain order instance clock cell]
set chain_list [lsort -integer -index 0 $chain_list]
foreach entry $chain_list {
  puts $handle [format "  %-5d  %-5d  %-70s  %-5s  %s" {*}$entry]
}
close $handle

# ---------------------------------------------------------------- report
set report [open $build_dir/stitch.rpt w]
puts $report [format "scan flops        %6d" $flop_count]
puts $report [format "clk flops         %6d" [llength $clk_flops]]
puts $report [format "pclk flops        %6d" [llength $pclk_flops]]
puts $report [format "chains            %6d" $chain_count]
puts $report [format "shortest chain    %6d" [tcl::mathfunc::min {*}$lengths]]
puts $report [format "longest chain     %6d" [tcl::mathfunc::max {*}$lengths]]
puts $report [format "SE nets           %6d" [dict size $se_nets]]
puts $report [format "SE fanout max     %6d" $se_fanout]
foreach lockup $lockups {
  puts $report [format "lockup            chain %d %s, after %s, before %s" {*}$lockup]
}
foreach flop $unscanned {
  puts $report [format "unscanned         %s (%s)" {*}$flop]
}
puts $report [format "setup WNS ps      %6.1f" [sta::worst_slack -max]]
set chain_wire [dict create]
set longest_hop 0.0
foreach entry $chain_list {
  lassign $entry chain position name
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$position == 0} {
    dict set chain_wire $chain 0.0
  } else {
    set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set longest_hop [expr {max($longest_hop, $hop)}]
    dict set chain_wire $chain [expr {[dict get $chain_wire $chain] + $hop}]
  }
  set last_x $x
  set last_y $y
}
puts $report [format "longest hop um    %6.1f" $longest_hop]
foreach chain [lsort -integer [dict keys $chain_wire]] {
  set members [lsearch -all -inline -index 0 -exact $chain_list $chain]
  set flops   [llength [lsearch -all -index 4 -glob $members SDFH*]]
  set clocks  [lsort -unique [lmap entry $members {lindex $entry 3}]]
  puts $report [format "chain %2d          %6d flops  %-9s  %8.0f um flop to flop" \
    $chain $flops [join $clocks ,] [dict get $chain_wire $chain]]
}
close $report

write_db $build_dir/7_stitch.odb
