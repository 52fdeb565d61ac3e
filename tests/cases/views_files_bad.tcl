# ======================================================================
# views_files_bad.tcl
# View folder with a wrong netlist and a short GDS
# ======================================================================

# tclsh views_files_bad.tcl VIEW_DIR BAD_DIR
# Every view is linked from VIEW_DIR but the netlist, which gets the
# apb_prdata[0] output buffer turned into an inverter, and the GDS, of
# which only the first megabyte is copied.
lassign $argv view_dir bad_dir
set case_dir [file dirname [file normalize [info script]]]

foreach path [glob -directory $view_dir *] {
  set name [file tail $path]
  if {$name eq "MANIFEST"} {
    continue
  }
  switch -glob -- $name {
    *.v {
      exec sed -f $case_dir/equiv_routed_bad_gate.sed $path > $bad_dir/$name
      if {[exec sha256sum $path | cut -d " " -f 1] eq [exec sha256sum $bad_dir/$name | cut -d " " -f 1]} {
        error "views_files_bad.tcl: the netlist edit changed nothing"
      }
    }
    *.gds {
      set input [open $path rb]
      set output [open $bad_dir/$name wb]
      puts -nonewline $output [read $input 1048576]
      close $input
      close $output
    }
    default {
      file link -symbolic $bad_dir/$name [file normalize $path]
    }
  }
}
