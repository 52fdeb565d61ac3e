// ======================================================================
// sequencer_98.sv
// Equivalence properties of sequencer mutant 98
// ======================================================================

// Inserted before endmodule of a copy of tru_sequencer.sv. The register
// below follows the mutated drain_guard, which is loaded with 3 in every
// solve cycle rather than only on the accepted last pass.
`ifdef FORMAL
  logic [1:0] drain_guard_mutant;
  logic       past_valid = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_guard_mutant <= 2'd0;
    end else if (engine == ENGINE_SOLVE) begin
      drain_guard_mutant <= 2'd3;
    end else if (engine == ENGINE_DRAIN && drain_guard_mutant != 2'd0) begin
      drain_guard_mutant <= drain_guard_mutant - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid)
      assume (rst);
  end

  // drain_guard is read only in the drain state, by the countdown and by
  // solve_end, so equal values there make the mutant equivalent.
  always_comb begin
    if (past_valid && engine == ENGINE_DRAIN)
      assert (drain_guard_mutant == drain_guard);
  end

  // The mutant's guard differs while a solve runs, and a drain ends
  always_comb begin
    cover (past_valid && engine == ENGINE_SOLVE && drain_guard_mutant != drain_guard);
    cover (past_valid && solve_end);
  end
`endif
