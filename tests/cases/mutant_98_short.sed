# ======================================================================
# mutant_98_short.sed
# Mutant 98 with drain_guard loaded with 1 instead of 3
# ======================================================================

# Applies to the mutant copy and to the mutant 98 properties alike.
s/^\( *drain_guard\(_mutant\)\{0,1\} <= \)2'd3;$/\12'd1;/
