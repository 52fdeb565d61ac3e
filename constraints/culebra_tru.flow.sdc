# ======================================================================
# culebra_tru.flow.sdc
# Functional constraints for synthesis and layout
# ======================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 714   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

source [file join [file dirname [info script]] culebra_tru.common.sdc]
source [file join [file dirname [info script]] culebra_tru.ports.sdc]

# ---------------------------------------------------------------- scan ports
# scan_en and scan_mode stay free here, so that hold repair also sees the
# shift paths. The scan ports get the shift budget of 3.0 ns, and the paths
# from the scan inputs are bounded by the 10 ns shift period in place of
# the 714 ps functional one. The scan outputs are not: once the chains are
# stitched, the last flop of each chain drives its scan_out in func too,
# and the scan constraints then give it the functional budget.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$clk_arrival -max 3000 $scan_inputs
set_input_delay  {*}$clk_arrival -min 0    $scan_inputs
set_output_delay {*}$clk_arrival -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0    [get_ports {scan_out[*]}]

set_max_delay 10000 -from $scan_inputs
