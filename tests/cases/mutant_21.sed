# ======================================================================
# mutant_21.sed
# Clock gate of solver lane 1 held open
# ======================================================================
# The enable of lane 1's gate is held high in the solver, which is the
# ENA pin of that one instance stuck at 1. Patching the gate module itself
# would open every clock gate of the block.
s/^\( *\)\.enable      (lane_enable\[i\]),$/\1.enable      (lane_enable[i] || (i == 1)),/
