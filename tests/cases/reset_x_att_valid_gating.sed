# ======================================================================
# reset_x_att_valid_gating.sed
# culebra_tru.sv with att_valid not gated by the reset
# ======================================================================
s/^  assign att_valid  = att_valid_unit && rst_sync_n;$/  assign att_valid  = att_valid_unit;/
