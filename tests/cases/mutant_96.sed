# ======================================================================
# mutant_96.sed
# tru_sequencer.sv loading vcycle_last in every cycle but solve start
# ======================================================================

# The inverted condition moves vcycle_last into an if of its own, so
# the other pass counts keep their load on solve_begin.
/^  \/\/ Pass counts/,/^  end$/{
  s/^    if (solve_begin) begin$/    if (!solve_begin) begin/
  s/^\(      vcycle_last <= .*\)$/\1\n    end\n    if (solve_begin) begin/
}
