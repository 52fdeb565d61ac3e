# ------------------------------------------------------------------------
# culebra_tru.block.toml
# Modes, macros, crossings and exceptions of the flat block
# ------------------------------------------------------------------------

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/culebra_tru.func.sdc", "constraints/culebra_tru.scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/culebra_tru.shift.sdc"]

# ---------------------------------------------------------------- macros
# Views from the platform; the behavioural models are the project's own,
# since the platform ships none for fakeram7_128x64.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous resets, each released by two-stage reset synchronizers on clk and pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["*config_toggle*", "*status_toggle*"]
reason = "configuration and status toggles, each through a two-stage tru_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["*held_config*", "*status_tiles*", "*status_early*", "*status_missing*", "*status_pit*", "*status_solve_time*"]
reason = "held configuration and status, stable while the receiving side loads them on a synchronized toggle change"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_16"]
reason = "lockup latch where scan chain 16 passes from clk to pclk flops; transparent while clk is low"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode is read by no logic; shift is selected by scan_en alone, and the port is kept for the chip's test-mode pin"

# ---------------------------------------------------------------- retimed
# Synthesis moves part of the carry-save addition across the lane's first
# pipeline registers, so bits 18 to 20 of some elements have no partner of
# the same name. The project's own equivalence job proves the synthesized
# netlist against the RTL.
[[retimed]]
registers = ["u_solver.g_lane*.u_lane.stage1_sum*"]
reason    = "synthesis moves part of the carry-save addition across the lane's stage-1 registers"

# ---------------------------------------------------------------- scan ports in func
# The specification budgets the scan ports only in shift. In func their
# paths still exist once the chains are stitched, so they get 100 ps against
# clk, and chain 16, which ends on pclk flops, the APB budget against pclk.
[[timing.port]]
name      = ["scan_out[16]"]
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
