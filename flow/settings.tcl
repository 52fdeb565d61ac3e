# ======================================================================
# settings.tcl
# Layout settings of culebra_tru by stage
# ======================================================================

set design    culebra_tru
set build_dir $::env(BUILD_DIR)
set kit_dir   $::env(KIT_DIR)
set rules_dir $build_dir/rules

# ---------------------------------------------------------------- kit
set tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $kit_dir/lef/fakeram_256x128.lef \
  $kit_dir/lef/fakeram7_128x64.lef]
set slow_libs  $::env(SLOW_LIBS)
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc     $kit_dir/setRC.tcl
set site       asap7sc7p5t
set row_height 0.270
set site_width 0.054

# ---------------------------------------------------------------- constraints
set flow_sdc   $::env(FLOW_SDC)

# ---------------------------------------------------------------- floorplan
set macro_area      42496.0
set start_util      0.60
set aspect          1.2

# The synthesis of the frozen RTL sized the core at 60% starting utilization
# and 1.2:1 (run record "RTL freeze"). Later RTL changes keep that outline,
# which the chip has planned for, and the outline check judges their
# utilization in it.
set core_outline    {342.684 285.660}
set die_margin      2.16
set macro_width     16.720
set macro_height    84.000
set least_channel   7.0
set macro_halo_x    1.0
set macro_halo_y    1.08
set line_buffer_gap 4.32
set signal_layers   M2-M7

# Pin layers and pitches (um)
set side_pin_layer    M4
set edge_pin_layer    M5
set clock_pin_layer   M7
set side_pin_pitch    0.480
set edge_pin_pitch    0.960

# ---------------------------------------------------------------- taps
set tap_master    TAPCELL_ASAP7_75t_L
set tap_distance  25
set narrow_row    14.0

# ---------------------------------------------------------------- power grid
set power_net      VDD
set ground_net     VSS
set rail_width     0.018
set m8_width       1.760
set m8_pitch       6.400
set m9_width       1.760
set m9_pitch       8.192
set m8_to_m9_cut   0.114
# Straps stay below 1.805 um, above which the technology LEF asks for two
# cuts in every via that reaches them from below.
# M9 strap centres sit on M7 tracks of index 2 modulo 4, midway between
# reserved ones, so that the stacks below them cross M7 on a free track.
set m9_centre_phase 0.144
set m9_centre_step  0.256
# Columns of macro stacks that end on M8, between the M9 straps
set macro_stack_step 2.048

# ---------------------------------------------------------------- scan swap
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ---------------------------------------------------------------- placement
set place_density   0.70
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}

# ---------------------------------------------------------------- hold repair
# The kit's delay cells fall under the *xp* pattern above. Hold repair
# alone may use them, since one of them replaces two to four buffers.
set hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
