# ======================================================================
# picture.tcl
# Pictures of the placed and routed layout
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]

# The supply mesh and the reserved-track blockages on M6 and M7 would
# hide the cells, so those are left out.
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false}]

# The routed picture shows the clock nets alone, on M6 and M7, over the
# cells and macros. The lower layers and the fill are left out, since cell
# pins and fill would cover the rows.
if {[info exists ::env(PICTURE_DEF)]} {
  foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {{Instances/Physical/Fill cell} false}
} else {
  lappend options \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false}
}

save_image -width 2800 {*}$options $::env(PICTURE)
