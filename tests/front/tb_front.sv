// ======================================================================
// tb_front.sv
// Unit bench of the front end and RHS builder
// ======================================================================

`timescale 1ps / 1ps

module tb_front;

  import tru_pkg::*;

  localparam int HALF_PERIOD = 357;
  localparam int WORDS       = 2048;

  // ====================================================================
  // Clock, reset and design
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #HALF_PERIOD clk = !clk;

  logic         det_valid = 1'b0;
  logic [55:0]  det_data = '0;
  logic         det_last = 1'b0;
  logic         det_ready;
  tru_config_t  cfg_a;
  tru_config_t  cfg_b;
  logic         next_buffer;
  logic         buffer_available;
  logic         fill_busy;
  logic         tile_start;
  logic         tile_buffer;
  logic         pix_valid;
  logic         pix_buffer;
  logic [15:0]  pix_sx;
  logic [15:0]  pix_sy;
  logic         pix_close;
  logic         pix_early;
  logic         pix_missing;
  logic         rhs_we;
  logic         rhs_buffer;
  logic [2:0]   rhs_bank;
  logic [7:0]   rhs_addr;
  logic [127:0] rhs_wdata;
  logic         tile_done;
  logic         done_buffer;
  logic         done_early;
  logic         done_missing;

  tru_frontend u_frontend (
    .clk              (clk),
    .rst              (rst),
    .det_valid        (det_valid),
    .det_data         (det_data),
    .det_last         (det_last),
    .det_ready        (det_ready),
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

  tru_rhs_builder u_builder (
    .clk          (clk),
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
  // Reference arithmetic
  // ====================================================================

  function automatic int clamp(longint value, longint low, longint high);
    if (value < low) begin
      return int'(low);
    end
    if (value > high) begin
      return int'(high);
    end
    return int'(value);
  endfunction

  function automatic void reference_slopes(input tru_config_t setting, input logic [55:0] raw, output int sx, output int sy);
    int     segment [4];
    int     gain [4];
    int     offset [4];
    int     sum;
    int     qx;
    int     qy;
    longint value;

    gain   = '{int'(setting.gain_a), int'(setting.gain_b), int'(setting.gain_c), int'(setting.gain_d)};
    offset = '{int'(setting.offset_a), int'(setting.offset_b), int'(setting.offset_c), int'(setting.offset_d)};
    for (int k = 0; k < 4; k++) begin
      value      = (longint'(int'(raw[14*k +: 14]) - offset[k]) * gain[k] + 2048) >>> 12;
      segment[k] = clamp(value, 0, 16383);
    end
    sum = segment[0] + segment[1] + segment[2] + segment[3];
    qx  = (sum == 0) ? 0 : ((segment[0] - segment[2]) * 16384) / sum;
    qy  = (sum == 0) ? 0 : ((segment[1] - segment[3]) * 16384) / sum;
    value = (longint'($signed(setting.m00)) * qx + longint'($signed(setting.m01)) * qy + 8192) >>> 14;
    sx    = clamp(value, -32768, 32767);
    value = (longint'($signed(setting.m10)) * qx + longint'($signed(setting.m11)) * qy + 8192) >>> 14;
    sy    = clamp(value, -32768, 32767);
  endfunction

  class tile_plan;
    tru_config_t  setting;
    int           beats;
    bit           last_flag;
    logic [55:0]  raw [];
    logic [127:0] words [WORDS];
    bit           early;
    bit           missing;
    int           buffer;

    // Slopes, then divergence with zero flux at the edges
    function void build();
      int sx [128][128];
      int sy [128][128];
      int value;

      early   = beats < 16384;
      missing = (beats == 16384) && !last_flag;
      for (int p = 0; p < 16384; p++) begin
        if (p < beats) begin
          reference_slopes(setting, raw[p], sx[p / 128][p % 128], sy[p / 128][p % 128]);
        end else begin
          sx[p / 128][p % 128] = 0;
          sy[p / 128][p % 128] = 0;
        end
      end
      for (int r = 0; r < 128; r++) begin
        for (int c = 0; c < 128; c++) begin
          value = (c == 127) ? 0 : sx[r][c];
          value -= (c == 0) ? 0 : sx[r][c-1];
          value += (r == 127) ? 0 : sy[r][c];
          value -= (r == 0) ? 0 : sy[r-1][c];
          words[r * 16 + c / 8][16 * (c % 8) +: 16] = 16'(clamp(longint'(value), -32768, 32767));
        end
      end
    endfunction
  endclass

  // ====================================================================
  // Stimulus generation
  // ====================================================================

  typedef enum int {SAMPLES_UNIFORM, SAMPLES_LEVEL, SAMPLES_ZERO, SAMPLES_POLAR, SAMPLES_MIXED} sample_kind_t;

  function automatic tru_config_t random_config(bit extreme);
    tru_config_t setting;
    setting = CONFIG_RESET;
    if (extreme) begin
      setting.gain_a   = 16'hffff;
      setting.gain_b   = 16'hffff;
      setting.gain_c   = 16'hffff;
      setting.gain_d   = 16'hffff;
      setting.offset_a = 14'd0;
      setting.offset_b = 14'd0;
      setting.offset_c = 14'd0;
      setting.offset_d = 14'd0;
      setting.m00      = 16'h8000;
      setting.m01      = ($urandom_range(1) == 1) ? 16'h7fff : 16'h8000;
      setting.m10      = ($urandom_range(1) == 1) ? 16'h7fff : 16'h8000;
      setting.m11      = 16'h8000;
      return setting;
    end
    if ($urandom_range(3) == 0) begin
      setting.gain_a = 16'($urandom);
      setting.gain_b = 16'($urandom);
      setting.gain_c = 16'($urandom);
      setting.gain_d = 16'($urandom);
    end else begin
      setting.gain_a = 16'(3500 + $urandom_range(1200));
      setting.gain_b = 16'(3500 + $urandom_range(1200));
      setting.gain_c = 16'(3500 + $urandom_range(1200));
      setting.gain_d = 16'(3500 + $urandom_range(1200));
    end
    setting.offset_a = 14'($urandom_range(($urandom_range(3) == 0) ? 16383 : 300));
    setting.offset_b = 14'($urandom_range(($urandom_range(3) == 0) ? 16383 : 300));
    setting.offset_c = 14'($urandom_range(($urandom_range(3) == 0) ? 16383 : 300));
    setting.offset_d = 14'($urandom_range(($urandom_range(3) == 0) ? 16383 : 300));
    setting.m00 = 16'($urandom);
    setting.m01 = 16'($urandom);
    setting.m10 = 16'($urandom);
    setting.m11 = 16'($urandom);
    return setting;
  endfunction

  function automatic logic [55:0] random_beat(sample_kind_t kind, int level);
    logic [55:0] raw;
    sample_kind_t pick;
    pick = kind;
    if (kind == SAMPLES_MIXED) begin
      pick = sample_kind_t'($urandom_range(2));
    end
    for (int k = 0; k < 4; k++) begin
      case (pick)
        SAMPLES_UNIFORM: raw[14*k +: 14] = 14'($urandom);
        SAMPLES_LEVEL:   raw[14*k +: 14] = 14'(level - 400 + $urandom_range(800));
        SAMPLES_POLAR:   raw[14*k +: 14] = ($urandom_range(1) == 1) ? 14'h3fff : 14'd0;
        default:         raw[14*k +: 14] = 14'd0;
      endcase
    end
    return raw;
  endfunction

  function automatic tile_plan make_tile(int beats, bit last_flag, sample_kind_t kind, bit extreme);
    tile_plan tile;
    int       level;
    tile           = new();
    tile.setting    = random_config(extreme);
    tile.beats     = beats;
    tile.last_flag = last_flag;
    tile.raw       = new[beats];
    level          = 1000 + $urandom_range(14000);
    for (int p = 0; p < beats; p++) begin
      tile.raw[p] = random_beat(kind, level);
    end
    tile.build();
    return tile;
  endfunction

  // ====================================================================
  // Buffer owner model
  // ====================================================================

  tile_plan planned [$];
  tile_plan started [$];
  int       errors = 0;
  bit       buffer_free [2];
  int       release_count [2];
  int       release_delay_max = 64;
  bit       loaded;
  int       load_count;

  assign buffer_available = loaded && buffer_free[next_buffer];

  // Release a buffer some time after its tile is done, standing in for the
  // solve and the output of the tile.
  always @(posedge clk) begin
    if (rst) begin
      buffer_free[0]   <= 1'b1;
      buffer_free[1]   <= 1'b1;
      release_count[0] <= 0;
      release_count[1] <= 0;
      next_buffer      <= 1'b0;
      loaded           <= 1'b0;
      load_count       <= 10 + $urandom_range(30);
    end else begin
      if (load_count > 0) begin
        load_count <= load_count - 1;
      end
      if (load_count == 1) begin
        loaded <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (release_count[b] > 0) begin
          release_count[b] <= release_count[b] - 1;
        end
        if (release_count[b] == 1) begin
          buffer_free[b] <= 1'b1;
        end
      end
      if (tile_done) begin
        release_count[done_buffer] <= 1 + $urandom_range(release_delay_max);
      end
      if (tile_start) begin
        if (planned.size() == 0) begin
          $error("tile_start with no tile planned");
          errors++;
        end else begin
          tile_plan tile;
          tile = planned.pop_front();
          tile.buffer = int'(tile_buffer);
          if (tile_buffer) begin
            cfg_b <= tile.setting;
          end else begin
            cfg_a <= tile.setting;
          end
          started.push_back(tile);
        end
        if (tile_buffer != next_buffer) begin
          $error("tile_start on buffer %0d, next buffer is %0d", tile_buffer, next_buffer);
          errors++;
        end
        buffer_free[tile_buffer] <= 1'b0;
        next_buffer              <= !tile_buffer;
      end
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Stream rules
  bit tile_open_seen;
  bit early_pending;
  bit fill_risen;
  bit measure_stalls;
  int stall_cycles;

  always @(posedge clk) begin
    if (rst) begin
      tile_open_seen <= 1'b0;
      early_pending  <= 1'b0;
      fill_risen     <= 1'b0;
    end else begin
      if (det_valid && det_ready) begin
        if (fill_busy || early_pending) begin
          $error("beat accepted while an early-closed tile is being filled");
          errors++;
        end
        if (!tile_open_seen && !buffer_available) begin
          $error("first beat of a tile accepted with no free buffer");
          errors++;
        end
      end
      if (det_valid && det_ready) begin
        tile_open_seen <= !det_last && !(u_frontend.pixel_count == 14'd16383);
      end
      if (det_valid && det_ready && det_last && (u_frontend.pixel_count != 14'd16383)) begin
        early_pending <= 1'b1;
        fill_risen    <= 1'b0;
      end else if (early_pending && fill_busy) begin
        fill_risen <= 1'b1;
      end else if (early_pending && fill_risen && !fill_busy) begin
        early_pending <= 1'b0;
      end
      if (measure_stalls && det_valid && !det_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
    end
  end

  // RHS words and tile ends
  int words_seen = 0;
  int tiles_checked = 0;

  always @(posedge clk) begin
    if (rst) begin
      words_seen <= 0;
    end else begin
      if (rhs_we) begin
        if (started.size() == 0) begin
          $error("RHS write with no tile started");
          errors++;
        end else begin
          tile_plan tile;
          int       row;
          int       word;
          tile = started[0];
          row  = words_seen / 16;
          word = words_seen % 16;
          if (words_seen >= WORDS) begin
            $error("more than %0d words in one tile", WORDS);
            errors++;
          end else if (rhs_buffer != tile.buffer[0] || rhs_bank != 3'(row % 8) || rhs_addr != 8'(16 * (row / 8) + word)) begin
            $error("word %0d at buffer %0d bank %0d address %0d, expected %0d %0d %0d", words_seen, rhs_buffer, rhs_bank, rhs_addr, tile.buffer, row % 8, 16 * (row / 8) + word);
            errors++;
          end else if (rhs_wdata !== tile.words[words_seen]) begin
            $error("word %0d (row %0d word %0d) is %h, expected %h", words_seen, row, word, rhs_wdata, tile.words[words_seen]);
            errors++;
          end
        end
        words_seen <= words_seen + 1;
      end
      if (tile_done) begin
        if (started.size() == 0) begin
          $error("tile_done with no tile started");
          errors++;
        end else begin
          tile_plan tile;
          tile = started.pop_front();
          if (words_seen != WORDS) begin
            $error("tile_done after %0d words", words_seen);
            errors++;
          end
          if (done_buffer != tile.buffer[0] || done_early != tile.early || done_missing != tile.missing) begin
            $error("tile_done buffer %0d early %0d missing %0d, expected %0d %0d %0d", done_buffer, done_early, done_missing, tile.buffer, tile.early, tile.missing);
            errors++;
          end
          tiles_checked++;
        end
        words_seen <= rhs_we ? 1 : 0;
      end
    end
  end

  // ====================================================================
  // Driver
  // ====================================================================

  // Beats change on the falling edge, so the ready seen there is the one
  // that the next rising edge samples.
  task automatic drive_tile(tile_plan tile, int valid_percent, int stop_after);
    int beat;
    int idle;
    bit taken;
    beat = 0;
    idle = 0;
    planned.push_back(tile);
    while (beat < tile.beats && beat != stop_after) begin
      if (idle > 100000) begin
        $fatal(1, "FAIL: det_ready low for %0d cycles at beat %0d", idle, beat);
      end
      @(negedge clk);
      det_valid = ($urandom_range(99) < valid_percent);
      det_data  = tile.raw[beat];
      det_last  = (beat == tile.beats - 1) && tile.last_flag;
      taken     = det_valid && det_ready;
      @(posedge clk);
      if (taken) begin
        beat++;
        idle = 0;
      end else begin
        idle++;
      end
    end
    @(negedge clk);
    det_valid = 1'b0;
    det_last  = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while ((started.size() != 0 || planned.size() != 0) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 200000) begin
      $error("timeout with %0d tiles outstanding", started.size() + planned.size());
      errors++;
    end
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst       = 1'b1;
    det_valid = 1'b0;
    det_last  = 1'b0;
    repeat (cycles) @(negedge clk);
    planned.delete();
    started.delete();
    rst = 1'b0;
  endtask

  int seed;
  int early_point;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cfg_a = random_config(0);
    cfg_b = random_config(0);
    measure_stalls = 1'b0;
    stall_cycles   = 0;

    apply_reset(16);

    // Full rate, normal closes: no stall once the first tile is in
    drive_tile(make_tile(16384, 1'b1, SAMPLES_LEVEL, 1'b0), 100, -1);
    measure_stalls = 1'b1;
    drive_tile(make_tile(16384, 1'b1, SAMPLES_MIXED, 1'b0), 100, -1);
    drive_tile(make_tile(16384, 1'b1, SAMPLES_UNIFORM, 1'b0), 100, -1);
    measure_stalls = 1'b0;
    if (stall_cycles != 0) begin
      $error("det_ready held back a full-rate stream for %0d cycles", stall_cycles);
      errors++;
    end
    $display("full rate: %0d stall cycles", stall_cycles);

    // Random rates, configurations and closes
    for (int t = 0; t < 6; t++) begin
      int beats;
      bit last_flag;
      case ($urandom_range(3))
        0:       beats = 16384;
        1:       beats = 1 + $urandom_range(300);
        default: beats = 1 + $urandom_range(16383);
      endcase
      last_flag = (beats < 16384) || ($urandom_range(1) == 1);
      drive_tile(make_tile(beats, last_flag, SAMPLES_MIXED, 1'b0), 20 + $urandom_range(80), -1);
    end

    // Late det_last: a missing close, then an early one
    drive_tile(make_tile(16384, 1'b0, SAMPLES_LEVEL, 1'b0), 70, -1);
    drive_tile(make_tile(21, 1'b1, SAMPLES_LEVEL, 1'b0), 70, -1);
    drive_tile(make_tile(16384, 1'b1, SAMPLES_UNIFORM, 1'b0), 90, -1);

    // Early close at the first and at the last pixel but one
    drive_tile(make_tile(1, 1'b1, SAMPLES_UNIFORM, 1'b0), 100, -1);
    drive_tile(make_tile(16383, 1'b1, SAMPLES_UNIFORM, 1'b0), 100, -1);

    // Saturating slopes and zero sums
    drive_tile(make_tile(16384, 1'b1, SAMPLES_POLAR, 1'b1), 100, -1);
    drive_tile(make_tile(16384, 1'b1, SAMPLES_ZERO, 1'b0), 100, -1);
    wait_idle();

    // Buffers held for longer than a tile
    release_delay_max = 40000;
    drive_tile(make_tile(16384, 1'b1, SAMPLES_MIXED, 1'b0), 100, -1);
    drive_tile(make_tile(300, 1'b1, SAMPLES_MIXED, 1'b0), 100, -1);
    drive_tile(make_tile(16384, 1'b0, SAMPLES_MIXED, 1'b0), 100, -1);
    drive_tile(make_tile(16384, 1'b1, SAMPLES_MIXED, 1'b0), 100, -1);
    wait_idle();
    release_delay_max = 64;

    // Reset in mid-tile and during an early fill
    drive_tile(make_tile(16384, 1'b1, SAMPLES_MIXED, 1'b0), 80, 5000 + $urandom_range(5000));
    apply_reset(16);
    drive_tile(make_tile(16384, 1'b1, SAMPLES_MIXED, 1'b0), 100, -1);
    early_point = 200 + $urandom_range(100);
    drive_tile(make_tile(early_point, 1'b1, SAMPLES_MIXED, 1'b0), 100, -1);
    repeat (40 + $urandom_range(200)) @(negedge clk);
    apply_reset(16);
    drive_tile(make_tile(16384, 1'b0, SAMPLES_MIXED, 1'b0), 100, -1);
    drive_tile(make_tile(16384, 1'b1, SAMPLES_MIXED, 1'b0), 60, -1);
    wait_idle();

    if (errors == 0) begin
      $display("PASS: %0d tiles checked, seed %0d", tiles_checked, seed);
    end else begin
      $fatal(1, "FAIL: %0d errors, %0d tiles checked, seed %0d", errors, tiles_checked, seed);
    end
    $finish;
  end

endmodule
