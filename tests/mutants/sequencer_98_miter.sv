// ======================================================================
// sequencer_98_miter.sv
// Sequencer against its mutant 98 copy
// ======================================================================

module sequencer_98_miter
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
  input  logic        pass_ready,
  input  logic        solver_idle,
  input  logic        hgt_done,
  input  logic        attr_idle,
  input  logic        record_accepted,
  input  logic        record_pit
);

  // Outputs of each copy
  typedef struct packed {
    tru_config_t cfg_a;
    tru_config_t cfg_b;
    logic        next_buffer;
    logic        buffer_available;
    logic        filling;
    logic        pass_valid;
    logic [2:0]  pass_level;
    logic [1:0]  pass_kind;
    logic        pass_colour;
    logic        pass_zero_start;
    logic        pass_buffer;
    logic        solver_owns_a;
    logic        solver_owns_b;
    logic        out_start;
    logic        out_active;
    tru_config_t out_config;
    logic        out_early;
    logic        out_missing;
    logic [5:0]  out_tile;
    logic        status_change;
    logic [7:0]  tiles;
    logic        last_early;
    logic        last_missing;
    logic        last_pit;
    logic [23:0] solve_time;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  tru_sequencer u_original (
    .clk              (clk),
    .rst              (rst),
    .live_config      (live_config),
    .config_loaded    (config_loaded),
    .tile_start       (tile_start),
    .tile_buffer      (tile_buffer),
    .tile_done        (tile_done),
    .done_buffer      (done_buffer),
    .done_early       (done_early),
    .done_missing     (done_missing),
    .cfg_a            (original.cfg_a),
    .cfg_b            (original.cfg_b),
    .next_buffer      (original.next_buffer),
    .buffer_available (original.buffer_available),
    .filling          (original.filling),
    .pass_valid       (original.pass_valid),
    .pass_ready       (pass_ready),
    .pass_level       (original.pass_level),
    .pass_kind        (original.pass_kind),
    .pass_colour      (original.pass_colour),
    .pass_zero_start  (original.pass_zero_start),
    .pass_buffer      (original.pass_buffer),
    .solver_idle      (solver_idle),
    .solver_owns_a    (original.solver_owns_a),
    .solver_owns_b    (original.solver_owns_b),
    .out_start        (original.out_start),
    .out_active       (original.out_active),
    .out_config       (original.out_config),
    .out_early        (original.out_early),
    .out_missing      (original.out_missing),
    .out_tile         (original.out_tile),
    .hgt_done         (hgt_done),
    .attr_idle        (attr_idle),
    .record_accepted  (record_accepted),
    .record_pit       (record_pit),
    .status_change    (original.status_change),
    .tiles            (original.tiles),
    .last_early       (original.last_early),
    .last_missing     (original.last_missing),
    .last_pit         (original.last_pit),
    .solve_time       (original.solve_time)
  );

  tru_sequencer_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .live_config      (live_config),
    .config_loaded    (config_loaded),
    .tile_start       (tile_start),
    .tile_buffer      (tile_buffer),
    .tile_done        (tile_done),
    .done_buffer      (done_buffer),
    .done_early       (done_early),
    .done_missing     (done_missing),
    .cfg_a            (mutant.cfg_a),
    .cfg_b            (mutant.cfg_b),
    .next_buffer      (mutant.next_buffer),
    .buffer_available (mutant.buffer_available),
    .filling          (mutant.filling),
    .pass_valid       (mutant.pass_valid),
    .pass_ready       (pass_ready),
    .pass_level       (mutant.pass_level),
    .pass_kind        (mutant.pass_kind),
    .pass_colour      (mutant.pass_colour),
    .pass_zero_start  (mutant.pass_zero_start),
    .pass_buffer      (mutant.pass_buffer),
    .solver_idle      (solver_idle),
    .solver_owns_a    (mutant.solver_owns_a),
    .solver_owns_b    (mutant.solver_owns_b),
    .out_start        (mutant.out_start),
    .out_active       (mutant.out_active),
    .out_config       (mutant.out_config),
    .out_early        (mutant.out_early),
    .out_missing      (mutant.out_missing),
    .out_tile         (mutant.out_tile),
    .hgt_done         (hgt_done),
    .attr_idle        (attr_idle),
    .record_accepted  (record_accepted),
    .record_pit       (record_pit),
    .status_change    (mutant.status_change),
    .tiles            (mutant.tiles),
    .last_early       (mutant.last_early),
    .last_missing     (mutant.last_missing),
    .last_pit         (mutant.last_pit),
    .solve_time       (mutant.solve_time)
  );

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid)
      assume (rst);
  end

  // Equal outputs
  always_comb begin
    if (past_valid)
      assert (mutant == original);
  end

  // A drain that ends
  always_comb begin
    cover (past_valid && original.out_start);
  end

endmodule
