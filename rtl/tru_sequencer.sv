// ======================================================================
// tru_sequencer.sv
// RHS buffer ownership, V-cycle schedule and output phase
// ======================================================================

module tru_sequencer
  import tru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  tru_config_t live_config,
  input  logic        config_loaded,

  input  logic        tile_start,
  input  logic        tile_buffer,
  input  logic        tile_done,
  input  logic        done_buffer,
  input  logic        done_early,
  input  logic        done_missing,
  output tru_config_t cfg_a,
  output tru_config_t cfg_b,
  output logic        next_buffer,
  output logic        buffer_available,
  output logic        filling,

  output logic        pass_valid,
  input  logic        pass_ready,
  output logic [2:0]  pass_level,
  output logic [1:0]  pass_kind,
  output logic        pass_colour,
  output logic        pass_zero_start,
  output logic        pass_buffer,
  input  logic        solver_idle,
  output logic        solver_owns_a,
  output logic        solver_owns_b,

  output logic        out_start,
  output logic        out_active,
  output tru_config_t out_config,
  output logic        out_early,
  output logic        out_missing,
  output logic [5:0]  out_tile,
  input  logic        hgt_done,
  input  logic        attr_idle,
  input  logic        record_accepted,
  input  logic        record_pit,

  output logic        status_change,
  output logic [7:0]  tiles,
  output logic        last_early,
  output logic        last_missing,
  output logic        last_pit,
  output logic [23:0] solve_time
);

  // ====================================================================
  // Buffer states
  // ====================================================================

  typedef enum logic [1:0] {
    BUFFER_FREE    = 2'd0,
    BUFFER_FILLING = 2'd1,
    BUFFER_FULL    = 2'd2,
    BUFFER_SOLVING = 2'd3
  } buffer_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE   = 3'd0,
    ENGINE_SOLVE  = 3'd1,
    ENGINE_DRAIN  = 3'd2,
    ENGINE_STREAM = 3'd3,
    ENGINE_RECORD = 3'd4,
    ENGINE_FINISH = 3'd5
  } engine_state_t;

  buffer_state_t state_a;
  buffer_state_t state_b;
  buffer_state_t state_a_next;
  buffer_state_t state_b_next;
  engine_state_t engine;
  logic          fill_pointer;
  logic          solve_pointer;
  logic          solve_select;
  logic          early_a;
  logic          early_b;
  logic          missing_a;
  logic          missing_b;
  logic          solve_begin;
  logic          solve_end;
  logic          start_a;
  logic          start_b;

  assign start_a = tile_start && !tile_buffer;
  assign start_b = tile_start && tile_buffer;

  always_comb begin
    state_a_next = state_a;
    state_b_next = state_b;
    if (start_a) begin
      state_a_next = BUFFER_FILLING;
    end
    if (start_b) begin
      state_b_next = BUFFER_FILLING;
    end
    if (tile_done && !done_buffer) begin
      state_a_next = BUFFER_FULL;
    end
    if (tile_done && done_buffer) begin
      state_b_next = BUFFER_FULL;
    end
    if (solve_begin && !solve_pointer) begin
      state_a_next = BUFFER_SOLVING;
    end
    if (solve_begin && solve_pointer) begin
      state_b_next = BUFFER_SOLVING;
    end
    if (solve_end && !solve_pointer) begin
      state_a_next = BUFFER_FREE;
    end
    if (solve_end && solve_pointer) begin
      state_b_next = BUFFER_FREE;
    end
  end

  // Tiles fill and solve in arrival order, so both pointers alternate.
  // solve_select is a copy of solve_pointer that drives only the wide
  // configuration selects, so that their load stays off the state logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_a          <= BUFFER_FREE;
      state_b          <= BUFFER_FREE;
      fill_pointer     <= 1'b0;
      solve_pointer    <= 1'b0;
      solve_select     <= 1'b0;
      buffer_available <= 1'b0;
      filling          <= 1'b0;
      solver_owns_a    <= 1'b0;
      solver_owns_b    <= 1'b0;
    end else begin
      state_a          <= state_a_next;
      state_b          <= state_b_next;
      fill_pointer     <= fill_pointer ^ tile_start;
      solve_pointer    <= solve_pointer ^ solve_end;
      solve_select     <= solve_pointer ^ solve_end;
      buffer_available <= config_loaded && ((fill_pointer ^ tile_start) ? (state_b_next == BUFFER_FREE) : (state_a_next == BUFFER_FREE));
      filling          <= (state_a_next == BUFFER_FILLING) || (state_b_next == BUFFER_FILLING);
      solver_owns_a    <= state_a_next == BUFFER_SOLVING;
      solver_owns_b    <= state_b_next == BUFFER_SOLVING;
    end
  end

  assign next_buffer = fill_pointer;

  // Ownership checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start_a && state_a != BUFFER_FREE)) else $error("tile started in buffer A while it is not free");
      assert (!(start_b && state_b != BUFFER_FREE)) else $error("tile started in buffer B while it is not free");
      assert (!(tile_done && !done_buffer && state_a != BUFFER_FILLING)) else $error("tile done in buffer A while it is not filling");
      assert (!(tile_done && done_buffer && state_b != BUFFER_FILLING)) else $error("tile done in buffer B while it is not filling");
    end
  end
`endif

  // Tile close flags
  always_ff @(posedge clk) begin
    if (tile_done && !done_buffer) begin
      early_a   <= done_early;
      missing_a <= done_missing;
    end
    if (tile_done && done_buffer) begin
      early_b   <= done_early;
      missing_b <= done_missing;
    end
  end

  // ====================================================================
  // Configuration copies
  // ====================================================================

  // A free buffer's copy follows the live set and freezes on the cycle of
  // tile_start, so the copy equals the set that the front end saw from
  // the cycle after the first beat.
  always_ff @(posedge clk) begin
    if (state_a == BUFFER_FREE && !start_a) begin
      cfg_a <= live_config;
    end
    if (state_b == BUFFER_FREE && !start_b) begin
      cfg_b <= live_config;
    end
  end

  // ====================================================================
  // V-cycle schedule
  // ====================================================================

  typedef enum logic [2:0] {
    PHASE_PRE      = 3'd0,
    PHASE_RESIDUAL = 3'd1,
    PHASE_BOTTOM   = 3'd2,
    PHASE_CORRECT  = 3'd3,
    PHASE_POST     = 3'd4
  } phase_t;

  tru_config_t solve_config;
  phase_t      phase;
  phase_t      phase_next;
  logic [2:0]  level;
  logic [2:0]  level_next;
  logic [6:0]  pass_index;
  logic [6:0]  pass_index_next;
  logic [3:0]  vcycle;
  logic [3:0]  vcycle_next;
  logic        schedule_end;
  logic [3:0]  vcycle_last;
  logic [6:0]  pre_last;
  logic [6:0]  post_last;
  logic [6:0]  bottom_last;
  logic        post_none;
  logic        advance;

  assign solve_config = solve_select ? cfg_b : cfg_a;
  assign advance      = pass_valid && pass_ready;

  // Pass counts, with zero read as one where the register says so
  always_ff @(posedge clk) begin
    if (solve_begin) begin
      vcycle_last <= (solve_config.vcycles == 4'd0) ? 4'd0 : solve_config.vcycles - 4'd1;
      pre_last    <= (solve_config.pre_sweeps == 3'd0) ? 7'd1 : {3'd0, solve_config.pre_sweeps, 1'b0} - 7'd1;
      post_last   <= {3'd0, solve_config.post_sweeps, 1'b0} - 7'd1;
      post_none   <= solve_config.post_sweeps == 3'd0;
      bottom_last <= (solve_config.bottom_sweeps == 6'd0) ? 7'd1 : {solve_config.bottom_sweeps, 1'b0} - 7'd1;
    end
  end

  // Next pass of the V-cycle
  always_comb begin
    phase_next      = phase;
    level_next      = level;
    pass_index_next = pass_index + 7'd1;
    vcycle_next     = vcycle;
    schedule_end    = 1'b0;
    case (phase)
      PHASE_PRE: begin
        if (pass_index == pre_last) begin
          phase_next      = PHASE_RESIDUAL;
          pass_index_next = 7'd0;
        end
      end
      PHASE_RESIDUAL: begin
        level_next      = level + 3'd1;
        pass_index_next = 7'd0;
        phase_next      = (level == 3'd3) ? PHASE_BOTTOM : PHASE_PRE;
      end
      PHASE_BOTTOM: begin
        if (pass_index == bottom_last) begin
          phase_next      = PHASE_CORRECT;
          level_next      = 3'd3;
          pass_index_next = 7'd0;
        end
      end
      PHASE_CORRECT: begin
        pass_index_next = 7'd0;
        if (!post_none) begin
          phase_next = PHASE_POST;
        end else if (level != 3'd0) begin
          level_next = level - 3'd1;
        end else begin
          phase_next   = PHASE_PRE;
          vcycle_next  = vcycle + 4'd1;
          schedule_end = vcycle == vcycle_last;
        end
      end
      default: begin
        if (pass_index == post_last) begin
          pass_index_next = 7'd0;
          if (level != 3'd0) begin
            phase_next = PHASE_CORRECT;
            level_next = level - 3'd1;
          end else begin
            phase_next   = PHASE_PRE;
            vcycle_next  = vcycle + 4'd1;
            schedule_end = vcycle == vcycle_last;
          end
        end
      end
    endcase
  end

  // Schedule position
  always_ff @(posedge clk) begin
    if (solve_begin) begin
      phase      <= PHASE_PRE;
      level      <= 3'd0;
      pass_index <= 7'd0;
      vcycle     <= 4'd0;
    end else if (advance) begin
      phase      <= phase_next;
      level      <= level_next;
      pass_index <= pass_index_next;
      vcycle     <= vcycle_next;
    end
  end

  // Pass command. The first relaxation pass of each visit to a coarse
  // level starts from zero, and on level 0 only that of the first V-cycle.
  always_ff @(posedge clk) begin
    if (solve_begin) begin
      pass_level      <= 3'd0;
      pass_kind       <= PASS_RELAX;
      pass_colour     <= 1'b0;
      pass_zero_start <= 1'b1;
      pass_buffer     <= solve_pointer;
    end else if (advance) begin
      pass_level      <= level_next;
      pass_colour     <= pass_index_next[0];
      pass_zero_start <= (phase_next == PHASE_PRE || phase_next == PHASE_BOTTOM) && (pass_index_next == 7'd0) && (level_next != 3'd0);
      case (phase_next)
        PHASE_RESIDUAL: begin
          pass_kind <= PASS_RESIDUAL;
        end
        PHASE_CORRECT: begin
          pass_kind <= PASS_CORRECT;
        end
        default: begin
          pass_kind <= PASS_RELAX;
        end
      endcase
    end
  end

  // ====================================================================
  // Solve and output engine
  // ====================================================================

  logic [1:0]  drain_guard;
  logic [23:0] solve_count;
  logic        record_seen;

  assign solve_begin = (engine == ENGINE_IDLE) && ((solve_pointer ? state_b : state_a) == BUFFER_FULL);
  assign solve_end   = (engine == ENGINE_DRAIN) && (drain_guard == 2'd0) && solver_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine        <= ENGINE_IDLE;
      pass_valid    <= 1'b0;
      drain_guard   <= 2'd0;
      out_start     <= 1'b0;
      out_active    <= 1'b0;
      record_seen   <= 1'b0;
    end else begin
      out_start <= 1'b0;
      case (engine)
        ENGINE_IDLE: begin
          if (solve_begin) begin
            engine     <= ENGINE_SOLVE;
            pass_valid <= 1'b1;
          end
        end
        ENGINE_SOLVE: begin
          if (advance && schedule_end) begin
            engine      <= ENGINE_DRAIN;
            pass_valid  <= 1'b0;
            drain_guard <= 2'd3;
          end
        end
        ENGINE_DRAIN: begin
          // solver_idle is sampled only from the third cycle after the
          // last pass was accepted, so a late fall of it is not missed.
          if (drain_guard != 2'd0) begin
            drain_guard <= drain_guard - 2'd1;
          end else if (solver_idle) begin
            engine     <= ENGINE_STREAM;
            out_start  <= 1'b1;
            out_active <= 1'b1;
          end
        end
        ENGINE_STREAM: begin
          if (record_accepted) begin
            record_seen <= 1'b1;
          end
          if (hgt_done) begin
            engine <= ENGINE_RECORD;
          end
        end
        ENGINE_RECORD: begin
          if (record_accepted || record_seen) begin
            engine      <= ENGINE_FINISH;
            record_seen <= 1'b0;
          end
        end
        default: begin
          if (attr_idle) begin
            engine     <= ENGINE_IDLE;
            out_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // Output copy of the tile
  always_ff @(posedge clk) begin
    if (solve_end) begin
      out_config  <= solve_select ? cfg_b : cfg_a;
      out_early   <= solve_select ? early_b : early_a;
      out_missing <= solve_select ? missing_b : missing_a;
    end
  end

  assign out_tile = tiles[5:0];

  // ====================================================================
  // Solve time and status
  // ====================================================================

  always_ff @(posedge clk) begin
    if (solve_begin) begin
      solve_count <= 24'd1;
    end else if (solve_count != 24'hFF_FFFF) begin
      solve_count <= solve_count + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles         <= 8'd0;
      last_early    <= 1'b0;
      last_missing  <= 1'b0;
      last_pit      <= 1'b0;
      solve_time    <= 24'd0;
      status_change <= 1'b0;
    end else begin
      status_change <= 1'b0;
      if (solve_end) begin
        solve_time    <= solve_count;
        status_change <= 1'b1;
      end
      if (record_accepted && out_active) begin
        tiles         <= tiles + 8'd1;
        last_early    <= out_early;
        last_missing  <= out_missing;
        last_pit      <= record_pit;
        status_change <= 1'b1;
      end
    end
  end

endmodule
