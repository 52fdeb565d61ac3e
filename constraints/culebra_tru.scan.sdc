# ======================================================================
# culebra_tru.scan.sdc
# Scan chain constraints once the chains are stitched
# ======================================================================

# ---------------------------------------------------------------- lockup latch
# The lockup latch hands the shift data of one chain from its clk flops to
# its pclk flops. That path carries data only in shift, where one 100 MHz
# tester clock drives both clocks, so outside shift mode it gets the shift
# period as its bound instead of an edge pair of the two unrelated clocks.
set_max_delay 10000 -from [get_cells scan_lockup_*]
