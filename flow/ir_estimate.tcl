# ======================================================================
# ir_estimate.tcl
# Static drop estimate at the bump feed points
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build_dir/11_final.odb"}]
read_db $database
read_sdc $flow_sdc
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- resistance
# Sheet resistance from the kit's per-micron figures at minimum width, and
# per cut for the vias. The kit gives M8 and M9 none, so they take M7's.
#           layer  ohm/um  width
foreach {layer per_um width} {
            M1     70.4175  0.018
            M2     46.2311  0.018
            M3     36.3251  0.018
            M4     20.3083  0.024
            M5     19.3005  0.024
            M6     11.8619  0.032
            M7     12.5311  0.032
            M8     12.5311  0.032
            M9     12.5311  0.032} {
  [$tech findLayer $layer] setResistance [expr {$per_um * $width}]
}
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

# ---------------------------------------------------------------- power
# Cells and macros at the switching activity below, which gives about the
# total that sign-off reads on its workload. Each macro gets the figure that
# the specification counts for it on top of its Liberty power.
set activity 0.15
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set extra 3.0e-3 }
    fakeram7_128x64 { set extra 1.5e-3 }
    default         { continue }
  }
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] end]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $extra}]
}

# ---------------------------------------------------------------- sources
# The feed points are the ones that the sign-off configuration lists.
proc feed_points {toml net} {
  set text [read [set handle [open $toml]]]
  close $handle
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    error "no sources for $net in $toml"
  }
  return [regexp -all -inline {\d+\.\d+, \d+\.\d+} $body]
}

set toml [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/culebra_tru.power.toml"}]
foreach {net volts} [list $power_net 0.7 $ground_net 0.0] {
  set vsrc $build_dir/ir_$net.vsrc
  set handle [open $vsrc w]
  foreach point [feed_points $toml $net] {
    lassign [split [string map {" " ""} $point] ,] x y
    puts $handle "$x, $y, 1.6, $volts"
  }
  close $handle
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $build_dir/ir_$net.csv
}
