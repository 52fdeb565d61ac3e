// ======================================================================
// sequencer_96.sv
// Equivalence properties of sequencer mutant 96
// ======================================================================

// Inserted before endmodule of a copy of tru_sequencer.sv. The register
// below follows the mutated load of vcycle_last, so the proof needs the
// RTL only once.
`ifdef FORMAL
  logic [3:0] vcycle_last_mutant;
  logic [3:0] vcycle_last_expected;
  logic       past_valid = 1'b0;

  always_ff @(posedge clk) begin
    if (!solve_begin) begin
      vcycle_last_mutant <= (solve_config.vcycles == 4'd0) ? 4'd0 : solve_config.vcycles - 4'd1;
    end
  end

  assign vcycle_last_expected = (solve_config.vcycles == 4'd0) ? 4'd0 : solve_config.vcycles - 4'd1;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Reset first, then the builder's order of tile_start and tile_done
  always_comb begin
    if (!past_valid)
      assume (rst);
    assume (!(start_a && state_a != BUFFER_FREE));
    assume (!(start_b && state_b != BUFFER_FREE));
    assume (!(tile_done && !done_buffer && state_a != BUFFER_FILLING));
    assume (!(tile_done && done_buffer && state_b != BUFFER_FILLING));
  end

  // schedule_end, the only reader of vcycle_last, acts only in the solve
  // state, so equal values there make the mutant equivalent.
  always_comb begin
    if (past_valid) begin
      assert (solve_select == solve_pointer);
      if (engine == ENGINE_SOLVE || engine == ENGINE_DRAIN)
        assert ((solve_pointer ? state_b : state_a) != BUFFER_FREE);
      if (engine == ENGINE_SOLVE)
        assert (vcycle_last == vcycle_last_expected);
      if (engine == ENGINE_SOLVE)
        assert (vcycle_last_mutant == vcycle_last);
    end
  end

  // A solve that ends by its V-cycle count
  always_comb begin
    cover (past_valid && engine == ENGINE_SOLVE && advance && schedule_end && vcycle_last == 4'd1);
  end
`endif
