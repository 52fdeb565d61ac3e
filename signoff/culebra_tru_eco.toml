# ------------------------------------------------------------------------
# culebra_tru_eco.toml
# Sign-off configuration of the det_valid engineering change
# ------------------------------------------------------------------------

include = [
  "signoff/culebra_tru.limits.toml",
  "signoff/culebra_tru.power.toml",
  "signoff/culebra_tru.block.toml",
]
design  = "design.json"

# The change leaves the function as it is, so the synthesized netlist of
# the release stays the reference of the equivalence check.
[files]
synth = "build/culebra_tru/1_synth.v"
def   = "build/culebra_tru_eco/final.def"
gds   = "build/culebra_tru_eco/final.gds"

# ---------------------------------------------------------------- frozen
# The change moves one input pin of one cell to another net and adds,
# removes, resizes or moves no cell, so nothing stands under except.
# The start is the release's final DEF, written with its final database:
# the sign-off command's OpenROAD reads an older database schema than the
# one the layout stages write (see the tools' notes).
[frozen]
start  = "build/culebra_tru/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "metal change on the final database of release 1.1, one input pin moved to another net"

# ---------------------------------------------------------------- goals
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"            # the net that loses the pin and the net that gains it
min    = 2
max    = 2
