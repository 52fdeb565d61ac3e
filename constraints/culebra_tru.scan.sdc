# ======================================================================
# culebra_tru.scan.sdc
# Scan chain constraints once the chains are stitched
# ======================================================================

source /opt/signoff/sdc.tcl

set clk_arrival  [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# ---------------------------------------------------------------- scan ports
# The scan ports carry no functional data, so in func their budget only
# bounds the paths, at 100 ps against clk. Every chain starts on clk flops.
# Chain 16 ends on the pclk flops, so its output counts against pclk.
set scan_inputs      [get_ports {scan_in[*]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay  {*}$clk_arrival  -max 100  $scan_inputs
set_input_delay  {*}$clk_arrival  -min 0    $scan_inputs
set_output_delay {*}$clk_arrival  -max 100  $scan_clk_outputs
set_output_delay {*}$clk_arrival  -min 0    $scan_clk_outputs
set_output_delay {*}$pclk_arrival -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_arrival -min 0    [get_ports {scan_out[16]}]

# ---------------------------------------------------------------- lockup latch
# The lockup latch hands chain 16's shift data from its clk flops to its
# pclk flops. Outside shift mode the path crosses between the unrelated
# clocks, so it is bounded like every other crossing.
set_max_delay 714 -ignore_clock_latency -from [get_cells scan_lockup_*]
set_false_path -hold -from [get_cells scan_lockup_*]
