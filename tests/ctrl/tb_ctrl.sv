// ======================================================================
// tb_ctrl.sv
// Unit bench of registers, crossings and sequencer
// ======================================================================

`timescale 1ps / 1ps

module tb_ctrl;

  import tru_pkg::*;

  localparam int CLK_HALF  = 357;
  localparam int PCLK_HALF = 5000;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_BUILD      = 12'h004;
  localparam logic [11:0] ADDR_GAIN_AB    = 12'h010;
  localparam logic [11:0] ADDR_GAIN_CD    = 12'h014;
  localparam logic [11:0] ADDR_OFFSET_AB  = 12'h018;
  localparam logic [11:0] ADDR_OFFSET_CD  = 12'h01C;
  localparam logic [11:0] ADDR_MATRIX_0   = 12'h020;
  localparam logic [11:0] ADDR_MATRIX_1   = 12'h024;
  localparam logic [11:0] ADDR_BOX        = 12'h028;
  localparam logic [11:0] ADDR_SOLVE      = 12'h02C;
  localparam logic [11:0] ADDR_ATTR       = 12'h030;
  localparam logic [11:0] ADDR_COMMIT     = 12'h040;
  localparam logic [11:0] ADDR_STATUS     = 12'h044;
  localparam logic [11:0] ADDR_SOLVE_TIME = 12'h048;

  // ====================================================================
  // Clocks, resets and harness
  // ====================================================================

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Power-up: both resets fall at once, so the asynchronous clears see an edge
  initial begin
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  logic rst_sync_n;
  logic presetn_sync;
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
    .q     (presetn_sync)
  );

  tru_sync #(.RESET_SYNC(1)) u_clk_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_reset_done)
  );

  assign rst  = !rst_sync_n;
  assign prst = !presetn_sync;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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

  logic        tile_start = 1'b0;
  logic        tile_buffer = 1'b0;
  logic        tile_done = 1'b0;
  logic        done_buffer = 1'b0;
  logic        done_early = 1'b0;
  logic        done_missing = 1'b0;
  tru_config_t cfg_a;
  tru_config_t cfg_b;
  logic        next_buffer;
  logic        buffer_available;
  logic        filling;

  logic        pass_valid;
  logic        pass_ready = 1'b0;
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
  logic        hgt_done = 1'b0;
  logic        attr_idle = 1'b1;
  logic        record_accepted = 1'b0;
  logic        record_pit = 1'b0;

  logic        status_change;
  logic [7:0]  tiles;
  logic        last_early;
  logic        last_missing;
  logic        last_pit;
  logic [23:0] solve_time;

  tru_apb_regs #(.LANES(4)) u_apb_regs (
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
    .record_pit       (record_pit),
    .status_change    (status_change),
    .tiles            (tiles),
    .last_early       (last_early),
    .last_missing     (last_missing),
    .last_pit         (last_pit),
    .solve_time       (solve_time)
  );

  // ====================================================================
  // Checking
  // ====================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ====================================================================
  // APB master
  // ====================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (!apb_pready) begin
      fail("apb_pready low");
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write to 0x%03h gave pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h gave pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("0x%03h read 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // ====================================================================
  // Configuration functions
  // ====================================================================

  function automatic tru_config_t random_config(input bit short_solve);
    tru_config_t c;
    c.gain_a         = 16'($urandom);
    c.gain_b         = 16'($urandom);
    c.gain_c         = 16'($urandom);
    c.gain_d         = 16'($urandom);
    c.offset_a       = 14'($urandom);
    c.offset_b       = 14'($urandom);
    c.offset_c       = 14'($urandom);
    c.offset_d       = 14'($urandom);
    c.m00            = 16'($urandom);
    c.m01            = 16'($urandom);
    c.m10            = 16'($urandom);
    c.m11            = 16'($urandom);
    c.box_x0         = 7'($urandom);
    c.box_y0         = 7'($urandom);
    c.box_x1         = 7'($urandom);
    c.box_y1         = 7'($urandom);
    c.vcycles        = short_solve ? 4'($urandom_range(0, 2)) : 4'($urandom);
    c.pre_sweeps     = short_solve ? 3'($urandom_range(0, 2)) : 3'($urandom);
    c.post_sweeps    = short_solve ? 3'($urandom_range(0, 2)) : 3'($urandom);
    c.bottom_sweeps  = short_solve ? 6'($urandom_range(0, 3)) : 6'($urandom);
    c.ring_width     = 4'($urandom);
    c.area_threshold = 16'($urandom);
    return c;
  endfunction

  // Register images of a configuration, with unlisted bits at 0
  function automatic logic [31:0] register_image(input tru_config_t c, input logic [11:0] address);
    case (address)
      ADDR_GAIN_AB:   return {c.gain_b, c.gain_a};
      ADDR_GAIN_CD:   return {c.gain_d, c.gain_c};
      ADDR_OFFSET_AB: return {2'd0, c.offset_b, 2'd0, c.offset_a};
      ADDR_OFFSET_CD: return {2'd0, c.offset_d, 2'd0, c.offset_c};
      ADDR_MATRIX_0:  return {c.m01, c.m00};
      ADDR_MATRIX_1:  return {c.m11, c.m10};
      ADDR_BOX:       return {1'b0, c.box_y1, 1'b0, c.box_x1, 1'b0, c.box_y0, 1'b0, c.box_x0};
      ADDR_SOLVE:     return {10'd0, c.bottom_sweeps, 5'd0, c.post_sweeps, 1'b0, c.pre_sweeps, c.vcycles};
      ADDR_ATTR:      return {c.area_threshold, 12'd0, c.ring_width};
      default:        return 32'd0;
    endcase
  endfunction

  localparam logic [11:0] CONFIG_ADDRESSES [9] = '{
    ADDR_GAIN_AB, ADDR_GAIN_CD, ADDR_OFFSET_AB, ADDR_OFFSET_CD, ADDR_MATRIX_0,
    ADDR_MATRIX_1, ADDR_BOX, ADDR_SOLVE, ADDR_ATTR
  };

  // Unlisted bits are written as ones, so a read-back shows they are dropped
  task automatic write_config(input tru_config_t c);
    foreach (CONFIG_ADDRESSES[i]) begin
      logic [31:0] image;
      image = register_image(c, CONFIG_ADDRESSES[i]);
      apb_write(CONFIG_ADDRESSES[i], image | ~register_image('1, CONFIG_ADDRESSES[i]));
    end
  endtask

  task automatic expect_shadow(input tru_config_t c);
    foreach (CONFIG_ADDRESSES[i]) begin
      apb_expect(CONFIG_ADDRESSES[i], register_image(c, CONFIG_ADDRESSES[i]));
    end
  endtask

  task automatic commit();
    apb_write(ADDR_COMMIT, 32'h1);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // A committed set must be live within 4 pclk periods plus 8 clk periods
  task automatic expect_live(input tru_config_t c, input string label);
    #(4 * 2 * PCLK_HALF + 8 * 2 * CLK_HALF);
    if (live_config !== c) begin
      fail($sformatf("%s: live configuration differs from the committed set", label));
    end
  endtask

  // ====================================================================
  // Expected pass list
  // ====================================================================

  typedef logic [7:0] pass_code_t;

  function automatic pass_code_t pass_code(input logic [2:0] level, input logic [1:0] kind,
                                           input logic colour, input logic zero, input logic buffer);
    return {level, kind, colour, zero, buffer};
  endfunction

  pass_code_t expected_passes [$];

  function automatic void push_vcycle(input int level, input bit first, input int pre, input int post,
                                      input int bottom, input logic buffer);
    if (level == 4) begin
      for (int s = 0; s < bottom; s++) begin
        expected_passes.push_back(pass_code(3'd4, PASS_RELAX, 1'b0, s == 0, buffer));
        expected_passes.push_back(pass_code(3'd4, PASS_RELAX, 1'b1, 1'b0, buffer));
      end
      return;
    end
    for (int s = 0; s < pre; s++) begin
      expected_passes.push_back(pass_code(3'(level), PASS_RELAX, 1'b0, s == 0 && (level > 0 || first), buffer));
      expected_passes.push_back(pass_code(3'(level), PASS_RELAX, 1'b1, 1'b0, buffer));
    end
    expected_passes.push_back(pass_code(3'(level), PASS_RESIDUAL, 1'b0, 1'b0, buffer));
    push_vcycle(level + 1, first, pre, post, bottom, buffer);
    expected_passes.push_back(pass_code(3'(level), PASS_CORRECT, 1'b0, 1'b0, buffer));
    for (int s = 0; s < post; s++) begin
      expected_passes.push_back(pass_code(3'(level), PASS_RELAX, 1'b0, 1'b0, buffer));
      expected_passes.push_back(pass_code(3'(level), PASS_RELAX, 1'b1, 1'b0, buffer));
    end
  endfunction

  function automatic void build_expected(input tru_config_t c, input logic buffer);
    int v;
    int pre;
    int bottom;
    v      = (c.vcycles == 0) ? 1 : int'(c.vcycles);
    pre    = (c.pre_sweeps == 0) ? 1 : int'(c.pre_sweeps);
    bottom = (c.bottom_sweeps == 0) ? 1 : int'(c.bottom_sweeps);
    expected_passes.delete();
    for (int i = 0; i < v; i++) begin
      push_vcycle(0, i == 0, pre, int'(c.post_sweeps), bottom, buffer);
    end
  endfunction

  // ====================================================================
  // Tile source (front end and builder stand-in)
  // ====================================================================

  typedef struct {
    tru_config_t config_copy;
    logic        buffer;
    logic        early;
    logic        missing;
  } tile_t;

  tile_t       tiles_in_flight [$];
  int          tiles_to_send = 0;
  int          tiles_sent = 0;
  int          fill_count = 0;
  logic        filling_buffer = 1'b0;
  tile_t       new_tile;

  always @(posedge clk) begin
    tile_start <= 1'b0;
    tile_done  <= 1'b0;
    if (rst) begin
      fill_count <= 0;
      tiles_in_flight.delete();
    end else if (fill_count > 1) begin
      fill_count <= fill_count - 1;
    end else if (fill_count == 1) begin
      fill_count   <= 0;
      tile_done    <= 1'b1;
      done_buffer  <= filling_buffer;
      done_early   <= tiles_in_flight[tiles_in_flight.size() - 1].early;
      done_missing <= tiles_in_flight[tiles_in_flight.size() - 1].missing;
    end else if (tiles_to_send > 0 && buffer_available && !tile_start) begin
      tiles_to_send  <= tiles_to_send - 1;
      tiles_sent     <= tiles_sent + 1;
      tile_start     <= 1'b1;
      tile_buffer    <= next_buffer;
      filling_buffer <= next_buffer;
      fill_count     <= $urandom_range(20, 300);
      // The frozen copy is the live set of the cycle before tile_start
      new_tile.config_copy = live_config;
      new_tile.buffer      = next_buffer;
      new_tile.early       = 1'($urandom);
      new_tile.missing     = 1'($urandom);
      tiles_in_flight.push_back(new_tile);
    end
  end

  // ====================================================================
  // Solver stand-in
  // ====================================================================

  pass_code_t seen_passes [$];
  int         busy_count = 0;
  int         first_pass_time = 0;
  int         cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign solver_idle = (busy_count == 0);

  always @(posedge clk) begin
    if (rst) begin
      pass_ready <= 1'b0;
      busy_count <= 0;
      seen_passes.delete();
    end else begin
      pass_ready <= 1'($urandom_range(0, 3) != 0);
      if (pass_valid && pass_ready) begin
        if (seen_passes.size() == 0) begin
          first_pass_time = cycle;
        end
        seen_passes.push_back(pass_code(pass_level, pass_kind, pass_colour, pass_zero_start, pass_buffer));
        busy_count <= $urandom_range(1, 12);
      end else if (busy_count > 0) begin
        busy_count <= busy_count - 1;
      end
      if (pass_valid && !(pass_buffer ? solver_owns_b : solver_owns_a)) begin
        fail("pass issued for a buffer that the solver does not own");
      end
      if (solver_owns_a && solver_owns_b) begin
        fail("solver owns both buffers");
      end
    end
  end

  // ====================================================================
  // Output stand-in (height stream and attribute extractor)
  // ====================================================================

  int   output_count = 0;
  int   record_count = 0;
  int   tiles_completed = 0;
  logic output_early;
  logic output_missing;
  logic expected_early;
  logic expected_missing;
  logic expected_pit;
  bit   check_config = 1'b1;

  always @(posedge clk) begin
    hgt_done        <= 1'b0;
    record_accepted <= 1'b0;
    if (rst) begin
      output_count    <= 0;
      record_count    <= 0;
      attr_idle       <= 1'b1;
      tiles_completed <= 0;
    end else if (out_start) begin
      tile_t finished;
      if (tiles_in_flight.size() == 0) begin
        fail("output phase without a tile");
      end else begin
        finished = tiles_in_flight.pop_front();
        build_expected(finished.config_copy, finished.buffer);
        if (seen_passes.size() != expected_passes.size()) begin
          fail($sformatf("tile %0d: %0d passes, expected %0d", tiles_completed, seen_passes.size(), expected_passes.size()));
        end else begin
          foreach (expected_passes[i]) begin
            if (seen_passes[i] !== expected_passes[i]) begin
              fail($sformatf("tile %0d pass %0d: 0x%02h, expected 0x%02h", tiles_completed, i, seen_passes[i], expected_passes[i]));
              break;
            end
          end
        end
        if (check_config && out_config !== finished.config_copy) begin
          fail($sformatf("tile %0d: output configuration differs from the set at its first beat", tiles_completed));
        end
        if (out_early !== finished.early || out_missing !== finished.missing) begin
          fail($sformatf("tile %0d: flags differ", tiles_completed));
        end
        if (out_tile !== 6'(tiles_completed)) begin
          fail($sformatf("record tile number %0d, expected %0d", out_tile, tiles_completed));
        end
        output_early   = finished.early;
        output_missing = finished.missing;
        // SOLVE_TIME also counts the cycles before the first pass was taken
        if (solve_time < 24'(cycle - first_pass_time) || solve_time > 24'(cycle - first_pass_time + 20)) begin
          fail($sformatf("solve time %0d, stand-in saw %0d", solve_time, cycle - first_pass_time));
        end
      end
      seen_passes.delete();
      attr_idle    <= 1'b0;
      output_count <= $urandom_range(5, 60);
    end else if (output_count > 1) begin
      output_count <= output_count - 1;
    end else if (output_count == 1) begin
      output_count <= 0;
      hgt_done     <= 1'b1;
      record_count <= $urandom_range(3, 40);
    end else if (record_count > 1) begin
      record_count <= record_count - 1;
    end else if (record_count == 1) begin
      record_count    <= 0;
      record_accepted <= 1'b1;
      record_pit      <= 1'($urandom);
      tiles_completed <= tiles_completed + 1;
    end else if (record_accepted) begin
      expected_pit     <= record_pit;
      expected_early   <= output_early;
      expected_missing <= output_missing;
      attr_idle        <= 1'b1;
    end
  end

  // ====================================================================
  // Scenario tasks
  // ====================================================================

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((tiles_to_send > 0 || tiles_in_flight.size() > 0 || out_active) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400000) begin
      fail("traffic did not finish");
    end
  endtask

  task automatic expect_status(input int count);
    logic [31:0] expected;
    // Held status crosses within 64 clk cycles of hold and a pclk synchronizer
    #(100 * 2 * CLK_HALF + 4 * 2 * PCLK_HALF);
    expected = {21'd0, expected_pit, expected_missing, expected_early, 8'(count)};
    if (count == 0) begin
      expected = 32'd0;
    end
    apb_expect(ADDR_STATUS, expected);
  endtask

  task automatic release_resets();
    fork
      begin
        #($urandom_range(0, 2 * CLK_HALF));
        rst_n = 1'b1;
      end
      begin
        #($urandom_range(0, 2 * PCLK_HALF));
        presetn = 1'b1;
      end
    join
  endtask

  // ====================================================================
  // Scenarios
  // ====================================================================

  tru_config_t committed;
  tru_config_t other;
  logic [31:0] data;
  logic        error;
  int          seed;
  int          count_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Power-up with both resets
    #(20 * 2 * PCLK_HALF);
    release_resets();
    #(6 * 2 * PCLK_HALF);

    // Identification and reset values
    apb_expect(ADDR_ID, 32'h5452_5531);
    apb_expect(ADDR_BUILD, 32'd4);
    expect_shadow(CONFIG_RESET);
    apb_expect(ADDR_COMMIT, 32'd0);
    apb_expect(ADDR_STATUS, 32'd0);
    apb_expect(ADDR_SOLVE_TIME, 32'd0);

    // Unmapped addresses
    apb_access(1'b0, 12'h008, 32'd0, data, error);
    if (!error || data !== 32'd0) begin
      fail("read of 0x008 did not give pslverr and 0");
    end
    apb_access(1'b0, 12'h011, 32'd0, data, error);
    if (!error) begin
      fail("read of 0x011 did not give pslverr");
    end
    apb_access(1'b1, 12'hFFC, 32'hFFFF_FFFF, data, error);
    if (!error) begin
      fail("write to 0xFFC did not give pslverr");
    end
    apb_write(ADDR_ID, 32'd0);
    apb_expect(ADDR_ID, 32'h5452_5531);
    if (!config_loaded || !buffer_available || live_config !== CONFIG_RESET) begin
      fail("reset configuration not loaded after power-up");
    end

    // Shadow writes act on nothing until COMMIT
    committed = random_config(1'b1);
    write_config(committed);
    expect_shadow(committed);
    #(20 * 2 * PCLK_HALF);
    if (live_config !== CONFIG_RESET) begin
      fail("shadow write reached the live set without COMMIT");
    end
    commit();
    expect_live(committed, "commit");
    $display("registers and COMMIT done");

    // Tiles with random schedules, changing the set between tiles
    for (int t = 0; t < 6; t++) begin
      tiles_to_send = 1;
      committed = random_config(1'b1);
      write_config(committed);
      commit();
      wait_clk($urandom_range(0, 400));
    end
    wait_quiet();
    expect_status(tiles_completed);
    $display("tile flow done, %0d tiles", tiles_completed);

    // Back-to-back tiles with both buffers owned
    tiles_to_send = 5;
    wait_quiet();
    expect_status(tiles_completed);

    // rst_n alone in mid-solve
    tiles_to_send = 3;
    wait (pass_valid);
    wait_clk($urandom_range(1, 50));
    #($urandom_range(1, 2 * CLK_HALF - 1));
    count_before = tiles_completed;
    rst_n = 1'b0;
    tiles_to_send = 0;
    wait_clk(2);
    if (buffer_available || pass_valid || solver_owns_a || solver_owns_b || out_active) begin
      fail("clk-domain state survived rst_n");
    end
    // APB during rst_n: writes land, STATUS reads the last status received
    apb_expect(ADDR_STATUS, {21'd0, expected_pit, expected_missing, expected_early, 8'(count_before)});
    other = random_config(1'b1);
    write_config(other);
    expect_shadow(other);
    wait_clk(16);
    #($urandom_range(1, 2 * CLK_HALF - 1));
    rst_n = 1'b1;
    // det_ready stand-in: no buffer is offered before the held set reloads
    while (!config_loaded) begin
      @(posedge clk);
      if (buffer_available) begin
        fail("buffer offered before the reload after rst_n");
      end
    end
    if (live_config !== committed) begin
      fail("reload after rst_n did not give the committed set");
    end
    expect_status(0);
    tiles_to_send = 2;
    wait_quiet();
    expect_status(tiles_completed);
    $display("rst_n alone done");

    // presetn alone while a tile solves
    committed = random_config(1'b1);
    write_config(committed);
    commit();
    expect_live(committed, "commit before presetn");
    tiles_to_send = 2;
    wait (pass_valid);
    @(posedge pclk);
    #($urandom_range(1, 2 * PCLK_HALF - 1));
    presetn = 1'b0;
    #(4 * 2 * PCLK_HALF);
    presetn = 1'b1;
    expect_shadow(CONFIG_RESET);
    expect_live(CONFIG_RESET, "presetn");
    wait_quiet();
    expect_status(tiles_completed);
    $display("presetn alone done");

    // First access after presetn, set up on the cycle of release
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    #(4 * 2 * PCLK_HALF);
    presetn = 1'b1;
    apb_expect(ADDR_ID, 32'h5452_5531);
    apb_write(ADDR_BOX, 32'h0102_0304);
    apb_expect(ADDR_BOX, 32'h0102_0304);

    // rst_n at each clk cycle of a configuration transfer
    for (int offset = 0; offset < 48; offset++) begin
      committed = random_config(1'b1);
      write_config(committed);
      fork
        commit();
        begin
          @(posedge pclk);
          @(posedge pclk);
          @(posedge pclk);
          wait_clk(offset);
          #($urandom_range(1, 2 * CLK_HALF - 1));
          rst_n = 1'b0;
          wait_clk(16);
          rst_n = 1'b1;
        end
      join
      wait (config_loaded);
      expect_live(committed, $sformatf("rst_n at clk offset %0d", offset));
    end
    $display("rst_n across configuration transfers done");

    // presetn at each pclk cycle of a status transfer
    for (int offset = 0; offset < 8; offset++) begin
      tiles_to_send = 1;
      wait (status_change);
      repeat (offset) @(posedge pclk);
      #($urandom_range(1, 2 * PCLK_HALF - 1));
      presetn = 1'b0;
      #(4 * 2 * PCLK_HALF);
      presetn = 1'b1;
      wait_quiet();
      expect_status(tiles_completed);
    end
    $display("presetn across status transfers done");

    // Both resets at minimum length from the middle of traffic
    tiles_to_send = 2;
    wait_clk($urandom_range(100, 2000));
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(4 * 2 * PCLK_HALF);
    release_resets();
    #(6 * 2 * PCLK_HALF);
    expect_shadow(CONFIG_RESET);
    if (live_config !== CONFIG_RESET || !config_loaded) begin
      fail("both resets: reset set not loaded");
    end
    tiles_to_send = 2;
    wait_quiet();
    expect_status(tiles_completed);

    if (errors == 0) begin
      $display("PASS tb_ctrl seed %0d", seed);
    end else begin
      $display("FAIL tb_ctrl: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Overall time limit
  initial begin
    #(2_000_000_000);
    $display("FAIL tb_ctrl: time limit");
    $fatal(1);
  end

endmodule
