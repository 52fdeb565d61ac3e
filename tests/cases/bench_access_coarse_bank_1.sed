# ======================================================================
# bench_access_coarse_bank_1.sed
# tru_solver.sv with coarse bank 1 always requested
# ======================================================================

s/^\(      coarse_req\[b\] *= coarse_read\[b\]\);$/\1 || (b == 1);/
