# ======================================================================
# synth.tcl
# gatesyn synthesis of the flat block
# ======================================================================
#
# Run as: gatesyn tools/synth.tcl, with TOP, RTL_FILES, LIB_FILES,
# FLOW_SDC, SIGNOFF_SDC_DIR, SYNTH_DIR and THREADS in the environment.

set top       $::env(TOP)
set synth_dir $::env(SYNTH_DIR)
file mkdir $synth_dir

# ---------------------------------------------------------------- libraries
# The first library sets the units, so the slow LVT views come first and
# the macro views last.
set_thread_count $::env(THREADS)
read_liberty {*}$::env(LIB_FILES)

# DFFHQx4 has no scan twin, so the netlist keeps to DFFHQN, which the scan
# swap replaces by SDFH.
set_dont_use {DFFHQx4_ASAP7_75t_*}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Registers and clock gates otherwise come out in RVT, which leaks least.
# LVT is the main Vt, so the RVT sequential cells are barred.
set_dont_use {DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# ---------------------------------------------------------------- design
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers stay as written, so that the sign-off RTL check and eqcheck
# pair every flop by name with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The port budgets use the sign-off helper at_mean_arrival, so its folder
# must be readable too.
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FLOW_SDC)

# ---------------------------------------------------------------- build
synthesize -stages $synth_dir/stages

# ---------------------------------------------------------------- results
write_netlist -flat $synth_dir/$top.v
report_cell_usage -flat > $synth_dir/cells.rpt
report_design_area      > $synth_dir/area.rpt
report_checks -path_count 20 > $synth_dir/timing.rpt
report_estimate              > $synth_dir/estimate.rpt
