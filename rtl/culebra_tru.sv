// ======================================================================
// culebra_tru.sv
// Culebra-TRU topography reconstruction unit, top level
// ======================================================================

module culebra_tru
  import tru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [55:0]  det_data,
  input  logic         det_last,

  output logic         hgt_tvalid,
  input  logic         hgt_tready,
  output logic [127:0] hgt_tdata,
  output logic         hgt_tlast,

  output logic         att_valid,
  input  logic         att_ready,
  output logic [63:0]  att_data,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Readback latency of the solver, from rb_req to rb_valid
  localparam int READBACK_LATENCY = 5;

  // ====================================================================
  // Resets
  // ====================================================================

  logic rst_sync_n;
  logic presetn_sync_n;
  logic clk_reset_done;
  logic rst;
  logic prst;

  tru_sync #(.RESET_SYNC(1)) u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  tru_sync #(.RESET_SYNC(1)) u_presetn_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (presetn_sync_n)
  );

  // The pclk side sees rst_n through its own synchronizer, so it can send
  // a fresh configuration toggle after the clk domain leaves reset.
  tru_sync #(.RESET_SYNC(1)) u_clk_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_reset_done)
  );

  assign rst  = !rst_sync_n;
  assign prst = !presetn_sync_n;

  // ====================================================================
  // Registers and crossings
  // ====================================================================

  tru_config_t held_config;
  tru_config_t live_config;
  logic        config_toggle;
  logic        config_loaded;
  logic        status_toggle;
  logic [7:0]  status_tiles;
  logic        status_early;
  logic        status_missing;
  logic        status_pit;
  logic [23:0] status_solve_time;
  logic        status_change;
  logic [7:0]  tiles;
  logic        last_early;
  logic        last_missing;
  logic        last_pit;
  logic [23:0] solve_time;

  tru_apb_regs #(.LANES(LANES)) u_apb_regs (
    .pclk              (pclk),
    .prst              (prst),
    .clk_reset_done    (clk_reset_done),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .held_config       (held_config),
    .config_toggle     (config_toggle),
    .status_toggle     (status_toggle),
    .status_tiles      (status_tiles),
    .status_early      (status_early),
    .status_missing    (status_missing),
    .status_pit        (status_pit),
    .status_solve_time (status_solve_time)
  );

  tru_cdc u_cdc (
    .clk               (clk),
    .rst               (rst),
    .held_config       (held_config),
    .config_toggle     (config_toggle),
    .live_config       (live_config),
    .config_loaded     (config_loaded),
    .status_change     (status_change),
    .tiles             (tiles),
    .last_early        (last_early),
    .last_missing      (last_missing),
    .last_pit          (last_pit),
    .solve_time        (solve_time),
    .status_toggle     (status_toggle),
    .status_tiles      (status_tiles),
    .status_early      (status_early),
    .status_missing    (status_missing),
    .status_pit        (status_pit),
    .status_solve_time (status_solve_time)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================

  tru_config_t cfg_a;
  tru_config_t cfg_b;
  logic        next_buffer;
  logic        buffer_available;
  logic        filling;
  logic        tile_start;
  logic        tile_buffer;
  logic        tile_done;
  logic        done_buffer;
  logic        done_early;
  logic        done_missing;

  logic        pass_valid;
  logic        pass_ready;
  logic [2:0]  pass_level;
  logic [1:0]  pass_kind;
  logic        pass_colour;
  logic        pass_zero_start;
  logic        pass_buffer;
  logic        solver_idle;
  logic        solver_owns_a;
  logic        solver_owns_b;

  logic        out_start;
  logic        out_active;
  tru_config_t out_config;
  logic        out_early;
  logic        out_missing;
  logic [5:0]  out_tile;
  logic        hgt_done;
  logic        attr_idle;
  logic        record_accepted;

  tru_sequencer u_sequencer (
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
    .cfg_a            (cfg_a),
    .cfg_b            (cfg_b),
    .next_buffer      (next_buffer),
    .buffer_available (buffer_available),
    .filling          (filling),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_level       (pass_level),
    .pass_kind        (pass_kind),
    .pass_colour      (pass_colour),
    .pass_zero_start  (pass_zero_start),
    .pass_buffer      (pass_buffer),
    .solver_idle      (solver_idle),
    .solver_owns_a    (solver_owns_a),
    .solver_owns_b    (solver_owns_b),
    .out_start        (out_start),
    .out_active       (out_active),
    .out_config       (out_config),
    .out_early        (out_early),
    .out_missing      (out_missing),
    .out_tile         (out_tile),
    .hgt_done         (hgt_done),
    .attr_idle        (attr_idle),
    .record_accepted  (record_accepted),
    .record_pit       (att_data[55]),
    .status_change    (status_change),
    .tiles            (tiles),
    .last_early       (last_early),
    .last_missing     (last_missing),
    .last_pit         (last_pit),
    .solve_time       (solve_time)
  );

  // ====================================================================
  // Unit clock gates
  // ====================================================================

  logic det_valid_q;
  logic det_ready_unit;
  logic pix_valid;
  logic front_clk;
  logic builder_clk;
  logic hgt_clk;
  logic attr_clk;

  // The front end runs while a beat is offered, in the cycle after one,
  // while a tile fills, and in reset. The cycle after a beat covers the
  // tile_start pulse before the filling state is registered. It also runs
  // when a buffer has come free behind a low det_ready, so det_ready rises
  // without waiting for det_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid_q <= 1'b0;
    end else begin
      det_valid_q <= det_valid;
    end
  end

  tru_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (rst || det_valid || det_valid_q || filling || (buffer_available && !det_ready_unit)),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  tru_clock_gate u_builder_gate (
    .clk         (clk),
    .enable      (rst || pix_valid || filling),
    .test_enable (scan_en),
    .gated_clk   (builder_clk)
  );

  tru_clock_gate u_hgt_gate (
    .clk         (clk),
    .enable      (rst || out_active),
    .test_enable (scan_en),
    .gated_clk   (hgt_clk)
  );

  tru_clock_gate u_attr_gate (
    .clk         (clk),
    .enable      (rst || out_active),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  // ====================================================================
  // Front end and RHS builder
  // ====================================================================

  logic         pix_buffer;
  logic [15:0]  pix_sx;
  logic [15:0]  pix_sy;
  logic         pix_close;
  logic         pix_early;
  logic         pix_missing;
  logic         fill_busy;
  logic         rhs_we;
  logic         rhs_buffer;
  logic [2:0]   rhs_bank;
  logic [7:0]   rhs_addr;
  logic [127:0] rhs_wdata;

  tru_frontend u_frontend (
    .clk              (front_clk),
    .rst              (rst),
    .det_valid        (det_valid),
    .det_data         (det_data),
    .det_last         (det_last),
    .det_ready        (det_ready_unit),
    .cfg_a            (cfg_a),
    .cfg_b            (cfg_b),
    .next_buffer      (next_buffer),
    .buffer_available (buffer_available),
    .fill_busy        (fill_busy),
    .tile_start       (tile_start),
    .tile_buffer      (tile_buffer),
    .pix_valid        (pix_valid),
    .pix_buffer       (pix_buffer),
    .pix_sx           (pix_sx),
    .pix_sy           (pix_sy),
    .pix_close        (pix_close),
    .pix_early        (pix_early),
    .pix_missing      (pix_missing)
  );

  tru_rhs_builder u_rhs_builder (
    .clk          (builder_clk),
    .rst          (rst),
    .pix_valid    (pix_valid),
    .pix_buffer   (pix_buffer),
    .pix_sx       (pix_sx),
    .pix_sy       (pix_sy),
    .pix_close    (pix_close),
    .pix_early    (pix_early),
    .pix_missing  (pix_missing),
    .rhs_we       (rhs_we),
    .rhs_buffer   (rhs_buffer),
    .rhs_bank     (rhs_bank),
    .rhs_addr     (rhs_addr),
    .rhs_wdata    (rhs_wdata),
    .fill_busy    (fill_busy),
    .tile_done    (tile_done),
    .done_buffer  (done_buffer),
    .done_early   (done_early),
    .done_missing (done_missing)
  );

  // ====================================================================
  // RHS buffers and solver
  // ====================================================================

  logic [7:0]       rhs_rd_req;
  logic [8*8-1:0]   rhs_rd_addr;
  logic             rhs_rd_buffer;
  logic [8*128-1:0] rhs_rd_data;
  logic             rb_req;
  logic [6:0]       rb_row;
  logic [3:0]       rb_word;
  logic             rb_valid;
  logic [127:0]     rb_data;

  tru_rhs_buffers u_rhs_buffers (
    .clk           (clk),
    .rst           (rst),
    .solver_owns_a (solver_owns_a),
    .solver_owns_b (solver_owns_b),
    .rhs_we        (rhs_we),
    .rhs_buffer    (rhs_buffer),
    .rhs_bank      (rhs_bank),
    .rhs_addr      (rhs_addr),
    .rhs_wdata     (rhs_wdata),
    .rhs_rd_req    (rhs_rd_req),
    .rhs_rd_addr   (rhs_rd_addr),
    .rhs_rd_data   (rhs_rd_data)
  );

  tru_solver #(.LANES(LANES)) u_solver (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_level      (pass_level),
    .pass_kind       (pass_kind),
    .pass_colour     (pass_colour),
    .pass_zero_start (pass_zero_start),
    .pass_buffer     (pass_buffer),
    .solver_idle     (solver_idle),
    .rhs_rd_req      (rhs_rd_req),
    .rhs_rd_addr     (rhs_rd_addr),
    .rhs_rd_buffer   (rhs_rd_buffer),
    .rhs_rd_data     (rhs_rd_data),
    .rb_req          (rb_req),
    .rb_row          (rb_row),
    .rb_word         (rb_word),
    .rb_valid        (rb_valid),
    .rb_data         (rb_data)
  );

  // ====================================================================
  // Height stream and attribute extractor
  // ====================================================================

  logic         hgt_tvalid_unit;
  logic         hgt_busy;
  logic         hgt_rb_req;
  logic [6:0]   hgt_rb_row;
  logic [3:0]   hgt_rb_word;
  logic         offer_valid;
  logic [6:0]   offer_row;
  logic [3:0]   offer_word;
  logic [127:0] offer_data;
  logic         att_valid_unit;
  logic         attr_rb_active;
  logic         attr_rb_req;
  logic [6:0]   attr_rb_row;
  logic [3:0]   attr_rb_word;

  tru_hgt_out #(.READBACK_LATENCY(READBACK_LATENCY)) u_hgt_out (
    .clk         (hgt_clk),
    .rst         (rst),
    .start       (out_start),
    .busy        (hgt_busy),
    .done        (hgt_done),
    .rb_req      (hgt_rb_req),
    .rb_row      (hgt_rb_row),
    .rb_word     (hgt_rb_word),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .offer_valid (offer_valid),
    .offer_row   (offer_row),
    .offer_word  (offer_word),
    .offer_data  (offer_data),
    .hgt_tvalid  (hgt_tvalid_unit),
    .hgt_tready  (hgt_tready),
    .hgt_tdata   (hgt_tdata),
    .hgt_tlast   (hgt_tlast)
  );

  tru_attr u_attr (
    .clk            (attr_clk),
    .rst            (rst),
    .start          (out_start),
    .start_config   (out_config),
    .start_early    (out_early),
    .start_missing  (out_missing),
    .start_tile     (out_tile),
    .offer_valid    (offer_valid),
    .offer_row      (offer_row),
    .offer_word     (offer_word),
    .offer_data     (offer_data),
    .heights_done   (hgt_done),
    .attr_rb_active (attr_rb_active),
    .rb_req         (attr_rb_req),
    .rb_row         (attr_rb_row),
    .rb_word        (attr_rb_word),
    .rb_valid       (rb_valid),
    .rb_data        (rb_data),
    .att_valid      (att_valid_unit),
    .att_ready      (att_ready),
    .att_data       (att_data),
    .idle           (attr_idle)
  );

  // Readback port owner
  assign rb_req  = attr_rb_active ? attr_rb_req : hgt_rb_req;
  assign rb_row  = attr_rb_active ? attr_rb_row : hgt_rb_row;
  assign rb_word = attr_rb_active ? attr_rb_word : hgt_rb_word;

  // ====================================================================
  // Port handshakes
  // ====================================================================

  // Ready and valid drop with rst_n at once, without waiting for an edge
  assign det_ready  = det_ready_unit && rst_sync_n;
  assign hgt_tvalid = hgt_tvalid_unit && rst_sync_n;
  assign att_valid  = att_valid_unit && rst_sync_n;

  assign record_accepted = att_valid && att_ready;

  // ====================================================================
  // Scan
  // ====================================================================

  assign scan_out = 24'd0;

endmodule
