# ------------------------------------------------------------------------
# culebra_tru.limits.toml
# Sign-off targets of the specification
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                     # ceiling, twice the 80,000 planned

[limits]
ir_drop_pct = 3                    # each rail

[timing]
max_delay_ns = 0.714               # crossings and asynchronous inputs

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.714             # 1,400 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = ["det_*"]              # detector stream, west
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["hgt_*"]              # heights, east
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["att_*"]              # attribute records, east
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = ["apb_*"]              # APB, north
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]                  # every port in scan shift
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------- power
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5

# ---------------------------------------------------------------- routing
[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # supply straps on M8 and M9

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_tile_cycles"       # four V-cycles and the attribute pass
max    = 65536

[[goal]]
figure = "vcycle_lane_cycles"
value  = "bench_vcycle_cycles * bench_lanes"
max    = 60000

[[goal]]
figure = "die_area_um2"            # outline of the frozen RTL at 60% starting utilization, 1.2:1
min    = 100550
max    = 100700
