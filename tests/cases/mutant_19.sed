# ======================================================================
# mutant_19.sed
# tru_apb_regs.sv with the read data clear taken in every cycle
# ======================================================================

s/^\(    end else if (\)!apb_psel) begin$/\11'b1) begin/
