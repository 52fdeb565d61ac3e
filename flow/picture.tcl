# ======================================================================
# picture.tcl
# Picture of the placed layout
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]

# The supply mesh and the reserved-track blockages on M6 and M7 would
# hide the cells, so those are left out.
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  $::env(PICTURE)
