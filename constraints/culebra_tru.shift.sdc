# ======================================================================
# culebra_tru.shift.sdc
# Scan shift mode constraints for sign-off
# ======================================================================

# ---------------------------------------------------------------- clocks
# The tester drives clk and pclk from one 100 MHz source, in phase at the
# pins, so the two clocks are timed as synchronous in this mode.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ---------------------------------------------------------------- mode
# Shift holds the scan controls high, which selects the SI pins of the
# scan flops and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] culebra_tru.common.sdc]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl

set clk_arrival  [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

set clk_inputs   [get_ports {det_valid det_data[*] det_last hgt_tready att_ready scan_in[*]}]
set clk_outputs  [get_ports {det_ready hgt_tvalid hgt_tdata[*] hgt_tlast att_valid att_data[*] scan_out[*]}]
set pclk_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$clk_arrival  -max 3000 $clk_inputs
set_input_delay  {*}$clk_arrival  -min 0    $clk_inputs
set_output_delay {*}$clk_arrival  -max 3000 $clk_outputs
set_output_delay {*}$clk_arrival  -min 0    $clk_outputs
set_input_delay  {*}$pclk_arrival -max 3000 $pclk_inputs
set_input_delay  {*}$pclk_arrival -min 0    $pclk_inputs
set_output_delay {*}$pclk_arrival -max 3000 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0    $pclk_outputs
