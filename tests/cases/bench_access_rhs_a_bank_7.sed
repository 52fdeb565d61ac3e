# ======================================================================
# bench_access_rhs_a_bank_7.sed
# tru_rhs_buffers.sv with RHS buffer A bank 7 always requested
# ======================================================================

s/^\(    assign request_a\[bank\] *= write_a\[bank\] || read_a\);$/\1 || (bank == 7);/
