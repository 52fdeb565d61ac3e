# ======================================================================
# scan_cut.tcl
# Cuts the stitched netlist down to the shift path
# ======================================================================
#
# Run as: tclsh scripts/scan_cut.tcl NETLIST CHAIN_LIST CUT_NETLIST LENGTHS

lassign $argv netlist_path chains_path cut_path lengths_path

# ---------------------------------------------------------------- cell kinds
# Model, and the input pins that shift depends on, by master name
set kinds {
  SDFH* {scan_flop    {CLK SE SI}}
  DLL*  {lockup_latch {CLK D}}
  ICG*  {clock_gate   {CLK SE}}
  BUF*  {buffer       {A}}
  HB*   {buffer       {A}}
  INV*  {inverter     {A}}
  CKINV* {inverter    {A}}
}
set output_pins {Y Q QN GCLK CON SN H L}

proc kind_of {master} {
  global kinds
  foreach {pattern kind} $kinds {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return ""
}

# ---------------------------------------------------------------- chain lengths
set lengths [dict create]
set handle [open $chains_path]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(\d+)\s+\d+\s+\S+\s+\S+\s+(\S+)} $line -> chain cell]} {
    continue
  }
  dict incr lengths $chain 0
  if {[string match SDFH* $cell]} {
    dict incr lengths $chain
  }
}
close $handle
set chain_count [dict size $lengths]

set handle [open $lengths_path w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle [format %x [dict get $lengths $chain]]
}
close $handle

# ---------------------------------------------------------------- read netlist
set handle [open $netlist_path]
set text [read $handle]
close $handle

set masters [dict create]
set pins    [dict create]
set drivers [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  set connections [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    dict set connections $pin $net
    if {$pin in $output_pins} {
      dict set drivers $net $name
    }
  }
  dict set masters $name $master
  dict set pins $name $connections
}

# ---------------------------------------------------------------- trace
# Every flop, latch and clock gate is kept. Their shift inputs are traced
# back through buffers and inverters to a kept cell or a port, and any
# other driver is left out, so its net floats in the simulation.
set ports [list clk pclk scan_en scan_mode]
set kept  [dict create]
set queue {}
dict for {name master} $masters {
  set kind [kind_of $master]
  if {$kind ne "" && [lindex $kind 0] ni {buffer inverter}} {
    dict set kept $name [lindex $kind 0]
    foreach pin [lindex $kind 1] {
      if {[dict exists $pins $name $pin]} {
        lappend queue [dict get $pins $name $pin]
      }
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend queue "scan_out\[$chain\]"
}

set seen  [dict create]
set cut   0
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net [lindex $queue $index]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  if {![dict exists $drivers $net]} {
    continue
  }
  set driver [dict get $drivers $net]
  if {[dict exists $kept $driver]} {
    continue
  }
  set kind [kind_of [dict get $masters $driver]]
  if {[lindex $kind 0] in {buffer inverter}} {
    dict set kept $driver [lindex $kind 0]
    lappend queue [dict get $pins $driver A]
  } else {
    incr cut
  }
}

# ---------------------------------------------------------------- write
proc is_port {net} {
  global ports chain_count
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $net -> - bit]} {
    return [expr {$bit < $chain_count}]
  }
  return [expr {$net in $ports}]
}

proc net_name {net} {
  if {[is_port $net]} {
    return $net
  }
  if {[string index $net 0] ne "\\" && [regexp {[^\w]} $net]} {
    return "\\$net "
  }
  if {[string index $net 0] eq "\\"} {
    return "$net "
  }
  return $net
}

set wires  [dict create]
set cells  {}
set counts [dict create]
dict for {name model} $kept {
  set master [dict get $masters $name]
  set kind [kind_of $master]
  set used [concat [lindex $kind 1] $output_pins]
  set connections {}
  dict for {pin net} [dict get $pins $name] {
    if {$pin ni $used} {
      continue
    }
    set written [net_name $net]
    if {![is_port $net]} {
      dict set wires $written 1
    }
    lappend connections ".$pin\($written\)"
  }
  lappend cells "  $model [net_name $name] ([join $connections {, }]);  // $master"
  dict incr counts $model
}

set handle [open $cut_path w]
puts $handle "// Written by scripts/scan_cut.tcl from [file tail $netlist_path]."
puts $handle "module culebra_tru_scan (clk, pclk, scan_en, scan_mode, scan_in, scan_out);"
puts $handle "  input clk;"
puts $handle "  input pclk;"
puts $handle "  input scan_en;"
puts $handle "  input scan_mode;"
puts $handle "  input \[[expr {$chain_count - 1}]:0\] scan_in;"
puts $handle "  output \[[expr {$chain_count - 1}]:0\] scan_out;"
foreach wire [dict keys $wires] {
  puts $handle "  wire $wire;"
}
puts $handle [join $cells \n]
puts $handle "endmodule"
close $handle

# ---------------------------------------------------------------- summary
dict for {model count} $counts {
  puts [format "cut: %-14s %6d" $model $count]
}
puts [format "cut: %-14s %6d" "nets left out" $cut]
foreach chain [lsort -integer [dict keys $lengths]] {
  puts [format "cut: chain %-8d %6d flops" $chain [dict get $lengths $chain]]
}
