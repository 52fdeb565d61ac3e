# ======================================================================
# culebra_tru.common.sdc
# Boundary, derates and crossing bounds of every mode
# ======================================================================

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so their delays and
# checks take 10% in place of the 5% of the characterized cells.
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_masters
set_timing_derate -cell_delay -late  1.10 $sram_masters
set_timing_derate -cell_check -early 1.10 $sram_masters
set_timing_derate -cell_check -late  1.10 $sram_masters

# ---------------------------------------------------------------- resets
# rst_n and presetn assert asynchronously and reach only the clear pins of
# the reset synchronizers and the output gates behind them, so they get a
# bound of one clk period in place of a port budget.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay 714 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------- clk and pclk crossings
# Each toggle enters the other domain only at the first stage of a
# two-stage synchronizer. Its delay is bounded to one clk period without
# the clock latencies, and hold is dropped because the receiving edge has
# no fixed phase to the launching one.
set sync_inputs [get_pins {*u_*sync*stage_1*/D}]
set_max_delay 714 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The held configuration is stable for four pclk periods after each
# toggle, and the live copy loads only on a synchronized toggle change.
set live_inputs [get_pins {*live_config*/D}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to $live_inputs
set_false_path -hold -from [get_clocks pclk] -to $live_inputs

# The held status is stable for 64 clk cycles after each toggle, and the
# pclk capture registers load only on a synchronized toggle change.
set captured_inputs [get_pins {*captured_*/D}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to $captured_inputs
set_false_path -hold -from [get_clocks clk] -to $captured_inputs
