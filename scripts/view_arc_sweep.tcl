# ======================================================================
# view_arc_sweep.tcl
# Input hold arc of a timing view against the block
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corner.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set port     $::env(SWEEP_PORT)
set derates  [expr {[info exists ::env(SWEEP_DERATES)] ? $::env(SWEEP_DERATES) : 1}]
set report   $::env(SWEEP_REPORT)
set hook     [expr {[info exists ::env(SWEEP_HOOK)] ? $::env(SWEEP_HOOK) : ""}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/11_final.odb

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $design.views.sdc]
read_spef $view_dir/${design}_$corner.spef

# Without derates both sides are plain delays, which tells a derate
# effect from one of the model writer.
if {!$derates} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
  foreach kind {-cell_delay -cell_check} {
    set_timing_derate $kind -early 1.0 $sram_masters
    set_timing_derate $kind -late  1.0 $sram_masters
  }
}

# A timer setting under test, read before the model is written, so that
# the model and the block both run under it.
if {$hook ne ""} {
  source $hook
}

# ---------------------------------------------------------------- model
set model_file [file rootname $report].lib
write_timing_model -library_name sweep_$corner -cell_name $design $model_file

# Liberty text from the first mark after start, up to the next end mark
proc text_after {text start mark end_mark} {
  set from [string first $mark $text $start]
  if {$from < 0} {
    error "no '$mark' in the model"
  }
  set from [expr {$from + [string length $mark]}]
  set to [string first $end_mark $text $from]
  return [list $to [string range $text $from [expr {$to - 1}]]]
}

proc table_values {text} {
  return [lmap row [regexp -all -inline {"[^"]*"} $text] {split [string trim $row "\""] ,}]
}

set channel [open $model_file]
set model [read $channel]
close $channel
set pin_start [string first "pin(\"$port\")" $model]
if {$pin_start < 0} {
  error "no pin $port in $model_file"
}
lassign [text_after $model $pin_start "timing_type : hold_rising;" "setup_rising"] -> hold_text
foreach edge {rise fall} {
  lassign [text_after $hold_text 0 "${edge}_constraint(" ")"] -> template($edge)
  lassign [text_after $hold_text 0 "${edge}_constraint(" ";"] -> body
  set table($edge) [table_values $body]
}
set template_start [string first "lu_table_template($template(rise))" $model]
lassign [text_after $model $template_start "index_1(" ")"] -> clock_index
lassign [text_after $model $template_start "index_2(" ")"] -> data_index
set clock_index [split [string trim $clock_index "\""] ,]
set data_index  [split [string trim $data_index "\""] ,]

# ---------------------------------------------------------------- sweep
# The view's hold table has clock slew in rows and data slew in columns,
# so the first row is swept against the data slew and the first column
# against the clock slew.
# The model leaves out clock uncertainty, so the block does too.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set sweep_port [get_ports $port]
set clock_port [get_ports [lindex $::env(SWEEP_CLOCK) 0]]
set out [open $report w]
puts $out "Hold arc of $port at $corner, derates [expr {$derates ? "on" : "off"}][expr {$hook eq "" ? "" : ", [file tail $hook]"}], in ps"
puts $out [format "%-6s %-10s %9s %9s %9s   %9s %9s %9s" axis slew "view rise" "block" diff "view fall" "block" diff]
foreach axis {data clock} index [list $data_index $clock_index] {
  foreach slew $index position [lsearch -all $index *] {
    set_input_transition 0 $sweep_port
    set_input_transition 0 $clock_port
    set_input_transition $slew [expr {$axis eq "data" ? $sweep_port : $clock_port}]
    set row {}
    foreach edge {rise fall} {
      set block [get_property $sweep_port required_min_$edge]
      set view [expr {$axis eq "data" ? [lindex $table($edge) 0 $position] : [lindex $table($edge) $position 0]}]
      lappend row $view $block [expr {$view - $block}]
    }
    puts $out [format "%-6s %-10s %9.2f %9.2f %9.2f   %9.2f %9.2f %9.2f" $axis $slew {*}$row]
  }
}
close $out
