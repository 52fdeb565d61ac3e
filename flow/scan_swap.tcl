# ======================================================================
# scan_swap.tcl
# Replaces plain flops by SDFH scan flops
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Until the chains are stitched after global placement, SE is driven by
# scan_en and SI by the flop's own QN. SI then starts no path from another
# register, so no crossing between clk and pclk appears that the
# constraints do not cover, and no tie cell is added that stitching would
# have to remove.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# ---------------------------------------------------------------- swap
set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9])_ASAP7_75t_(L|R|SL)$} $old_name -> base flavour]} {
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    dict incr kept $old_name
    continue
  }
  set new_name "[dict get $scan_flop_map $base]_ASAP7_75t_$flavour"
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "no scan master $new_name for $old_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [$scan_flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_loop"]
  }
  [$scan_flop findITerm SI] connect [$output getNet]
  dict incr swapped $new_name
}

# ---------------------------------------------------------------- report
set total 0
dict for {master count} $swapped {
  puts [format "scan: %-24s %6d" $master $count]
  incr total $count
}
dict for {master count} $kept {
  puts [format "scan: kept %-19s %6d (no scan twin)" $master $count]
}
puts "scan: $total flops swapped"

global_connect
write_db $build_dir/5_scan.odb
