# ======================================================================
# mutant_96_live.sed
# Mutant 96 properties with vcycle_last following the live set
# ======================================================================

/vcycle_last_mutant <= /s/solve_config/live_config/g
