# ======================================================================
# mutant_98.sed
# tru_sequencer.sv loading drain_guard in every solve cycle
# ======================================================================

# The load moves ahead of the end-of-schedule test, so engine and
# pass_valid keep their condition.
/^        ENGINE_SOLVE: begin$/,/^        end$/{
  s/^\(          \)\(if (advance && schedule_end) begin\)$/\1drain_guard <= 2'd3;\n\1\2/
  /^            drain_guard <= 2'd3;$/d
}
