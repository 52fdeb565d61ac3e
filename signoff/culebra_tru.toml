# ------------------------------------------------------------------------
# culebra_tru.toml
# Sign-off configuration of the flat block
# ------------------------------------------------------------------------

include = [
  "signoff/culebra_tru.limits.toml",
  "signoff/culebra_tru.power.toml",
  "signoff/culebra_tru.block.toml",
]
design  = "design.json"

[files]
synth = "build/culebra_tru/1_synth.v"
def   = "build/culebra_tru/final.def"
gds   = "build/culebra_tru/final.gds"
