# ======================================================================
# culebra_tru.func.sdc
# Functional mode constraints for sign-off
# ======================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 714   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ---------------------------------------------------------------- mode
# Functional operation holds the scan controls low, which selects the D
# pins of the scan flops and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] culebra_tru.common.sdc]
source [file join [file dirname [info script]] culebra_tru.ports.sdc]

