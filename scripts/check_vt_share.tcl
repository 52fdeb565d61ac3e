# ======================================================================
# check_vt_share.tcl
# SLVT share of the final standard cells
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_final.odb"}]
read_db $check_db
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set slvt_limit 0.25

# ---------------------------------------------------------------- count
# Every standard cell with a function counts, tie cells, clock tree, hold
# and port buffers included. Physical-only cells (LEF classes CORE SPACER,
# CORE WELLTAP, CORE ANTENNACELL and ENDCAP, that is fill, decap, tap,
# antenna and boundary cells) and the macros are counted apart and left out
# of the share.
set vt_names  {L LVT R RVT SL SLVT}
set counts    [dict create LVT 0 RVT 0 SLVT 0]
set physical  [dict create]
set unknown   [dict create]
set macros    0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  switch -glob -- $type {
    CORE_SPACER      { dict incr physical "fill and decap"; continue }
    CORE_WELLTAP     { dict incr physical tap; continue }
    CORE_ANTENNACELL { dict incr physical antenna; continue }
    ENDCAP*          { dict incr physical boundary; continue }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    dict incr counts [dict get $vt_names $suffix]
  } else {
    dict incr unknown [$master getName]
  }
}

set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]

# ---------------------------------------------------------------- table
puts "Vt share of $check_db"
puts [format "%-18s %9s  %s" class cells share]
dict for {vt count} $counts {
  puts [format "%-18s %9d  %5.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "%-18s %9d  %5.1f%%" "standard cells" $total 100.0]
dict for {kind count} $physical {
  puts [format "%-18s %9d  not counted" $kind $count]
}
puts [format "%-18s %9d  not counted" macros $macros]

# ---------------------------------------------------------------- verdict
if {[dict size $unknown] > 0} {
  puts "FAIL vt_class: no Vt in the name of [join [dict keys $unknown] {, }]"
  error "Vt check failed"
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $check_db"
  error "Vt check failed"
}
set share [expr {double([dict get $counts SLVT]) / $total}]
set detail [format "SLVT %.1f%% of %d standard cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  puts "FAIL slvt_share: $detail"
  error "Vt check failed"
}
puts "PASS slvt_share: $detail"
