// ======================================================================
// tb_attr.sv
// Unit testbench of the height stream and attribute extractor
// ======================================================================

module tb_attr
  import tru_pkg::*;
#(
  parameter int READBACK_LATENCY = 4,
  parameter int RANDOM_TILES     = 60
);

  localparam int WORDS = 2048;

  // ----------------------------------------------------------------------
  // Clock, reset and ports
  // ----------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         start = 1'b0;
  tru_config_t  start_config = CONFIG_RESET;
  logic         start_early = 1'b0;
  logic         start_missing = 1'b0;
  logic [5:0]   start_tile = '0;

  logic         hgt_busy;
  logic         hgt_done;
  logic         hgt_rb_req;
  logic [6:0]   hgt_rb_row;
  logic [3:0]   hgt_rb_word;
  logic         attr_rb_req;
  logic [6:0]   attr_rb_row;
  logic [3:0]   attr_rb_word;
  logic         attr_rb_active;
  logic         rb_req;
  logic [6:0]   rb_row;
  logic [3:0]   rb_word;
  logic         rb_valid;
  logic [127:0] rb_data;

  logic         offer_valid;
  logic [6:0]   offer_row;
  logic [3:0]   offer_word;
  logic [127:0] offer_data;

  logic         hgt_tvalid;
  logic         hgt_tready = 1'b1;
  logic [127:0] hgt_tdata;
  logic         hgt_tlast;
  logic         att_valid;
  logic         att_ready = 1'b1;
  logic [63:0]  att_data;
  logic         attr_idle;

  always #0.357 clk = ~clk;

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------

  tru_hgt_out #(
    .READBACK_LATENCY (READBACK_LATENCY)
  ) u_hgt_out (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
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
    .hgt_tvalid  (hgt_tvalid),
    .hgt_tready  (hgt_tready),
    .hgt_tdata   (hgt_tdata),
    .hgt_tlast   (hgt_tlast)
  );

  tru_attr u_attr (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .start_config   (start_config),
    .start_early    (start_early),
    .start_missing  (start_missing),
    .start_tile     (start_tile),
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
    .att_valid      (att_valid),
    .att_ready      (att_ready),
    .att_data       (att_data),
    .idle           (attr_idle)
  );

  logic               divider_start = 1'b0;
  logic signed [63:0] divider_numerator;
  logic [45:0]        divider_denominator;
  logic               divider_done;
  logic signed [31:0] divider_quotient;

  tru_attr_divider u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divider_start),
    .numerator   (divider_numerator),
    .denominator (divider_denominator),
    .done        (divider_done),
    .quotient    (divider_quotient)
  );

  // ----------------------------------------------------------------------
  // Readback port model
  // ----------------------------------------------------------------------

  logic [127:0] heights [WORDS];
  logic         pipe_valid [READBACK_LATENCY];
  logic [127:0] pipe_data [READBACK_LATENCY];

  assign rb_req   = attr_rb_active ? attr_rb_req : hgt_rb_req;
  assign rb_row   = attr_rb_active ? attr_rb_row : hgt_rb_row;
  assign rb_word  = attr_rb_active ? attr_rb_word : hgt_rb_word;
  assign rb_valid = pipe_valid[READBACK_LATENCY-1];
  assign rb_data  = pipe_data[READBACK_LATENCY-1];

  always_ff @(posedge clk) begin
    for (int i = READBACK_LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] <= rst ? 1'b0 : pipe_valid[i-1];
      pipe_data[i]  <= pipe_data[i-1];
    end
    pipe_valid[0] <= rst ? 1'b0 : rb_req;
    pipe_data[0]  <= rb_req ? heights[{rb_row, rb_word}] : 'x;
  end

  function automatic logic signed [15:0] height_at(int row, int column);
    return $signed(heights[row * 16 + column / 8][16 * (column % 8) +: 16]);
  endfunction

  task automatic set_height(int row, int column, int value);
    heights[row * 16 + column / 8][16 * (column % 8) +: 16] = 16'(value);
  endtask

  // ----------------------------------------------------------------------
  // Reference of the attribute arithmetic
  // ----------------------------------------------------------------------

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // n/d to nearest, halves away from zero, 0 for d = 0
  function automatic longint round_divide(longint n, longint d);
    longint n_magnitude;
    longint d_magnitude;
    longint q;
    if (d == 0) begin
      return 0;
    end
    n_magnitude = (n < 0) ? -n : n;
    d_magnitude = (d < 0) ? -d : d;
    q = (2 * n_magnitude + d_magnitude) / (2 * d_magnitude);
    return ((n < 0) != (d < 0)) ? -q : q;
  endfunction

  function automatic logic [63:0] expected_record(tru_config_t cfg, logic early, logic missing,
                                                  logic [5:0] tile);
    int     x0;
    int     x1;
    int     y0;
    int     y1;
    int     ring;
    longint n;
    longint sz;
    longint sx;
    longint sy;
    longint sxx;
    longint syy;
    longint sxz;
    longint syz;
    longint b;
    longint c;
    longint a;
    longint plane;
    longint d;
    longint volume;
    longint high;
    longint low;
    longint above;
    longint below;
    longint peak;
    logic   pit;
    logic [14:0] area;

    x0 = (cfg.box_x0 < cfg.box_x1) ? int'(cfg.box_x0) : int'(cfg.box_x1);
    x1 = (cfg.box_x0 < cfg.box_x1) ? int'(cfg.box_x1) : int'(cfg.box_x0);
    y0 = (cfg.box_y0 < cfg.box_y1) ? int'(cfg.box_y0) : int'(cfg.box_y1);
    y1 = (cfg.box_y0 < cfg.box_y1) ? int'(cfg.box_y1) : int'(cfg.box_y0);
    ring = (cfg.ring_width == 0) ? 1 : int'(cfg.ring_width);

    n = 0;
    sz = 0;
    sx = 0;
    sy = 0;
    sxx = 0;
    syy = 0;
    sxz = 0;
    syz = 0;
    for (int r = 0; r < 128; r++) begin
      for (int col = 0; col < 128; col++) begin
        logic in_box;
        logic in_ring;
        longint x;
        longint y;
        longint z;
        in_box  = (col >= x0) && (col <= x1) && (r >= y0) && (r <= y1);
        in_ring = (col >= x0 - ring) && (col <= x1 + ring) && (r >= y0 - ring) && (r <= y1 + ring);
        if (in_ring && !in_box) begin
          x = 2 * col - (x0 + x1);
          y = 2 * r - (y0 + y1);
          z = longint'(height_at(r, col));
          n += 1;
          sz += z;
          sx += x;
          sy += y;
          sxx += x * x;
          syy += y * y;
          sxz += x * z;
          syz += y * z;
        end
      end
    end

    b = saturate(round_divide(256 * (n * sxz - sx * sz), n * sxx - sx * sx), 32);
    c = saturate(round_divide(256 * (n * syz - sy * sz), n * syy - sy * sy), 32);
    a = saturate(round_divide(256 * sz - b * sx - c * sy, n), 32);

    volume = 0;
    high = -(longint'(1) <<< 40);
    low = longint'(1) <<< 40;
    above = 0;
    below = 0;
    for (int r = y0; r <= y1; r++) begin
      for (int col = x0; col <= x1; col++) begin
        plane = (a + b * (2 * col - (x0 + x1)) + c * (2 * r - (y0 + y1)) + 128) >>> 8;
        d = longint'(height_at(r, col)) - plane;
        volume += d;
        if (d > high) begin
          high = d;
        end
        if (d < low) begin
          low = d;
        end
        if (d >= longint'(cfg.area_threshold)) begin
          above += 1;
        end
        if (d <= -longint'(cfg.area_threshold)) begin
          below += 1;
        end
      end
    end

    volume = saturate(volume, 32);
    pit = (volume < 0);
    peak = pit ? low : high;
    area = pit ? 15'(below) : 15'(above);
    return {tile, missing, early, pit, area, 24'(saturate(volume, 24)), 16'(saturate(peak, 16))};
  endfunction

  // ----------------------------------------------------------------------
  // Stream and record checks
  // ----------------------------------------------------------------------

  int          errors = 0;
  int          stream_index = 0;
  int          tiles_checked = 0;
  logic [63:0] record_expected;
  logic        record_pending = 1'b0;
  logic        held_tvalid = 1'b0;
  logic [127:0] held_tdata;
  logic        held_tlast;
  logic        held_att_valid = 1'b0;
  logic [63:0] held_att_data;
  int          ready_mode = 0;
  int          stall_count = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (hgt_tvalid && hgt_tready) begin
        if (hgt_tdata !== heights[stream_index]) begin
          $error("height word %0d: got %h, expected %h", stream_index, hgt_tdata, heights[stream_index]);
          errors++;
        end
        if (hgt_tlast !== (stream_index == WORDS - 1)) begin
          $error("hgt_tlast %b on word %0d", hgt_tlast, stream_index);
          errors++;
        end
        stream_index++;
      end
      if (held_tvalid && (!hgt_tvalid || hgt_tdata !== held_tdata || hgt_tlast !== held_tlast)) begin
        $error("height word changed or dropped before it was accepted");
        errors++;
      end
      if (att_valid && att_ready) begin
        if (!record_pending) begin
          $error("record without a tile");
          errors++;
        end else if (att_data !== record_expected) begin
          $error("record: got %h, expected %h", att_data, record_expected);
          errors++;
        end
        if (stream_index != WORDS) begin
          $error("record sent after %0d height words", stream_index);
          errors++;
        end
        record_pending = 1'b0;
        tiles_checked++;
      end
      if (held_att_valid && (!att_valid || att_data !== held_att_data)) begin
        $error("record changed or dropped before it was accepted");
        errors++;
      end
      if (hgt_rb_req && attr_rb_active) begin
        $error("height stream requested during the box pass");
        errors++;
      end
      if (attr_rb_req && !attr_rb_active) begin
        $error("box pass requested without attr_rb_active");
        errors++;
      end
    end
    held_tvalid    <= !rst && hgt_tvalid && !hgt_tready;
    held_tdata     <= hgt_tdata;
    held_tlast     <= hgt_tlast;
    held_att_valid <= !rst && att_valid && !att_ready;
    held_att_data  <= att_data;
  end

  // Receivers: always ready, random, or in long stalls
  always_ff @(posedge clk) begin
    case (ready_mode)
      0: begin
        hgt_tready <= 1'b1;
        att_ready  <= 1'b1;
      end
      1: begin
        hgt_tready <= ($urandom_range(0, 99) < 60);
        att_ready  <= ($urandom_range(0, 99) < 30);
      end
      3: begin
        // stall the last words for longer than the box pass
        hgt_tready <= (stream_index < WORDS - 3) || (stall_count > 3000);
        att_ready  <= 1'b1;
        stall_count <= (stream_index < WORDS - 3) ? 0 : stall_count + 1;
      end
      default: begin
        if ($urandom_range(0, 99) < 3) begin
          hgt_tready <= !hgt_tready;
        end
        if ($urandom_range(0, 99) < 2) begin
          att_ready <= !att_ready;
        end
      end
    endcase
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  int fit_cycles_max = 0;
  int fit_cycles = 0;
  int tile_count = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_attr.fit_start) begin
      fit_cycles <= 0;
    end else if (u_attr.state == u_attr.FIT) begin
      fit_cycles <= fit_cycles + 1;
      if (fit_cycles + 1 > fit_cycles_max) begin
        fit_cycles_max <= fit_cycles + 1;
      end
    end
  end

  task automatic fill_random();
    for (int w = 0; w < WORDS; w++) begin
      heights[w] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  task automatic fill_smooth();
    int slope_column;
    int slope_row;
    int base;
    int bump;
    int centre_row;
    int centre_column;
    int radius;
    slope_column  = $urandom_range(0, 60) - 30;
    slope_row     = $urandom_range(0, 60) - 30;
    base          = $urandom_range(0, 20000) - 10000;
    bump          = $urandom_range(0, 4000) - 2000;
    centre_row    = $urandom_range(0, 127);
    centre_column = $urandom_range(0, 127);
    radius        = $urandom_range(1, 30);
    for (int r = 0; r < 128; r++) begin
      for (int col = 0; col < 128; col++) begin
        int value;
        value = base + slope_column * col + slope_row * r + $urandom_range(0, 20) - 10;
        if ((r - centre_row) * (r - centre_row) + (col - centre_column) * (col - centre_column) < radius * radius) begin
          value += bump;
        end
        set_height(r, col, value);
      end
    end
  endtask

  function automatic tru_config_t random_config();
    tru_config_t cfg;
    int size_x;
    int size_y;
    cfg = CONFIG_RESET;
    if ($urandom_range(0, 1) == 0) begin
      size_x = $urandom_range(1, 40);
      size_y = $urandom_range(1, 40);
      cfg.box_x0 = 7'($urandom_range(0, 128 - size_x));
      cfg.box_y0 = 7'($urandom_range(0, 128 - size_y));
      cfg.box_x1 = 7'(cfg.box_x0 + size_x - 1);
      cfg.box_y1 = 7'(cfg.box_y0 + size_y - 1);
    end else begin
      cfg.box_x0 = 7'($urandom_range(0, 127));
      cfg.box_y0 = 7'($urandom_range(0, 127));
      cfg.box_x1 = 7'($urandom_range(0, 127));
      cfg.box_y1 = 7'($urandom_range(0, 127));
    end
    cfg.ring_width = 4'($urandom_range(0, 15));
    cfg.area_threshold = ($urandom_range(0, 3) == 0) ? 16'($urandom()) : 16'($urandom_range(0, 300));
    return cfg;
  endfunction

  function automatic tru_config_t box_config(int x0, int y0, int x1, int y1, int ring, int threshold);
    tru_config_t cfg;
    cfg = CONFIG_RESET;
    cfg.box_x0 = 7'(x0);
    cfg.box_y0 = 7'(y0);
    cfg.box_x1 = 7'(x1);
    cfg.box_y1 = 7'(y1);
    cfg.ring_width = 4'(ring);
    cfg.area_threshold = 16'(threshold);
    return cfg;
  endfunction

  // One tile through both units, waiting for its record
  task automatic run_tile(tru_config_t cfg, logic [63:0] expected);
    int cycles;
    while (!(attr_idle && !hgt_busy && !record_pending)) begin
      @(posedge clk);
    end
    stream_index    = 0;
    record_expected = expected;
    record_pending  = 1'b1;
    start          <= 1'b1;
    start_config   <= cfg;
    start_early    <= expected[56];
    start_missing  <= expected[57];
    start_tile     <= expected[63:58];
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    while (record_pending) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        $error("tile %0d timed out", tile_count);
        errors++;
        record_pending = 1'b0;
      end
    end
    tile_count++;
  endtask

  task automatic run_checked(tru_config_t cfg);
    logic early;
    logic missing;
    early   = 1'($urandom());
    missing = 1'($urandom());
    run_tile(cfg, expected_record(cfg, early, missing, 6'(tile_count)));
  endtask

  // Known answers, independent of the reference function
  task automatic run_known_answers();
    tru_config_t cfg;
    cfg = box_config(58, 48, 65, 55, 4, 16);
    for (int r = 0; r < 128; r++) begin
      for (int col = 0; col < 128; col++) begin
        set_height(r, col, ((r >= 50) && (r <= 52) && (col >= 60) && (col <= 63)) ? 1200 : 1000);
      end
    end
    // peak 200, volume 2400, area 12, bump
    run_tile(cfg, {6'(tile_count), 1'b0, 1'b0, 1'b0, 15'd12, 24'd2400, 16'd200});
    for (int r = 0; r < 128; r++) begin
      for (int col = 0; col < 128; col++) begin
        set_height(r, col, ((r >= 50) && (r <= 52) && (col >= 60) && (col <= 63)) ? 800 : 1000);
      end
    end
    // peak -200, volume -2400, area 12, pit
    run_tile(cfg, {6'(tile_count), 1'b0, 1'b0, 1'b1, 15'd12, 24'hff_f6a0, 16'hff38});
    for (int r = 0; r < 128; r++) begin
      for (int col = 0; col < 128; col++) begin
        set_height(r, col, 1000 + 3 * col - 2 * r);
      end
    end
    // a tilted plane is fitted exactly
    run_tile(cfg, {6'(tile_count), 1'b0, 1'b0, 1'b0, 15'd0, 24'd0, 16'd0});
    // box over the whole tile, empty ring, volume at the sat24 limits
    cfg = box_config(0, 0, 127, 127, 4, 16);
    for (int w = 0; w < WORDS; w++) begin
      heights[w] = {8{16'd512}};
    end
    run_tile(cfg, {6'(tile_count), 1'b0, 1'b0, 1'b0, 15'd16384, 24'h7f_ffff, 16'd512});
    for (int w = 0; w < WORDS; w++) begin
      heights[w] = {8{-16'sd512}};
    end
    run_tile(cfg, {6'(tile_count), 1'b0, 1'b0, 1'b1, 15'd16384, 24'h80_0000, 16'hfe00});
  endtask

  // Divider alone, including quotients beyond 32 bits
  task automatic check_divider(int vectors);
    longint numerator;
    longint denominator;
    longint expected;
    for (int v = 0; v < vectors; v++) begin
      numerator   = longint'({$urandom(), $urandom()}) >>> $urandom_range(3, 62);
      denominator = longint'({$urandom(), $urandom()} >> $urandom_range(18, 63));
      if ($urandom_range(0, 9) == 0) begin
        denominator = $urandom_range(0, 3);
      end
      expected = saturate(round_divide(numerator, denominator), 32);
      divider_numerator   <= numerator;
      divider_denominator <= 46'(denominator);
      divider_start       <= 1'b1;
      @(posedge clk);
      divider_start <= 1'b0;
      @(posedge clk iff divider_done);
      if (longint'(divider_quotient) != expected) begin
        $error("divider: %0d / %0d gave %0d, expected %0d", numerator, denominator, divider_quotient, expected);
        errors++;
      end
    end
  endtask

  // Control outputs are known after reset, also in a four-state simulator
  task automatic check_known();
    if ($isunknown({hgt_busy, hgt_done, hgt_rb_req, hgt_tvalid, hgt_tlast, offer_valid,
                    attr_rb_active, attr_rb_req, att_valid, attr_idle})) begin
      $error("control output unknown after reset");
      errors++;
    end
  endtask

  task automatic pulse_reset(int cycles);
    rst <= 1'b1;
    repeat (cycles) begin
      @(posedge clk);
    end
    rst <= 1'b0;
    record_pending = 1'b0;
    stream_index = 0;
    @(posedge clk);
    check_known();
    if (hgt_tvalid || att_valid || rb_req || !attr_idle || hgt_busy) begin
      $error("outputs active after reset");
      errors++;
    end
  endtask

  int stream_start;
  int stream_cycles;
  int record_cycles;

  initial begin
    fill_random();
    repeat (16) begin
      @(posedge clk);
    end
    rst <= 1'b0;
    @(posedge clk);
    check_known();

    check_divider(3000);

    // Known answers
    run_known_answers();

    // Default box on smooth surfaces, receivers always ready
    for (int t = 0; t < 4; t++) begin
      fill_smooth();
      run_checked(CONFIG_RESET);
    end

    // Edges, corners, degenerate rings
    fill_random();
    run_checked(box_config(0, 0, 0, 0, 1, 0));
    run_checked(box_config(127, 127, 127, 127, 15, 100));
    run_checked(box_config(0, 127, 127, 0, 3, 50));
    run_checked(box_config(0, 0, 127, 127, 4, 16));
    run_checked(box_config(0, 60, 127, 70, 0, 1000));
    run_checked(box_config(60, 0, 70, 127, 2, 65535));
    run_checked(box_config(1, 0, 127, 127, 4, 16));
    run_checked(box_config(0, 0, 126, 127, 4, 16));
    run_checked(box_config(120, 3, 7, 125, 15, 0));
    run_checked(box_config(7, 8, 8, 7, 1, 16));

    // Steep ring: two columns of opposite extremes
    for (int r = 0; r < 128; r++) begin
      for (int col = 0; col < 128; col++) begin
        set_height(r, col, (col == 127) ? 32767 : ((col == 126) ? -32768 : int'($urandom_range(0, 2000)) - 1000));
      end
    end
    run_checked(box_config(0, 0, 125, 127, 2, 16));
    run_checked(box_config(0, 5, 125, 120, 2, 16));
    for (int r = 0; r < 128; r++) begin
      set_height(r, 126, 32767);
      set_height(r, 127, -32768);
    end
    run_checked(box_config(0, 0, 125, 127, 2, 16));
    run_checked(box_config(0, 5, 125, 120, 2, 16));

    // Extreme flat heights
    for (int w = 0; w < WORDS; w++) begin
      heights[w] = {8{16'h7fff}};
    end
    run_checked(box_config(10, 10, 100, 100, 15, 0));
    for (int w = 0; w < WORDS; w++) begin
      heights[w] = {8{16'h8000}};
    end
    run_checked(box_config(10, 10, 100, 100, 15, 0));
    for (int r = 0; r < 128; r++) begin
      for (int col = 0; col < 128; col++) begin
        set_height(r, col, ((r >= 20) && (r <= 107) && (col >= 20) && (col <= 107)) ? 32767 : -32768);
      end
    end
    run_checked(box_config(20, 20, 107, 107, 15, 0));
    run_checked(box_config(0, 0, 127, 127, 1, 0));

    // Stream rate with receivers always ready
    fill_random();
    stream_start = 0;
    fork
      run_checked(CONFIG_RESET);
      begin
        @(posedge clk iff start);
        stream_start = cycle;
        @(posedge clk iff hgt_done);
        stream_cycles = cycle - stream_start;
        @(posedge clk iff (att_valid && att_ready));
        record_cycles = cycle - stream_start;
      end
    join
    $display("stream: %0d cycles for %0d words, record after %0d cycles", stream_cycles, WORDS, record_cycles);
    if (stream_cycles > WORDS + READBACK_LATENCY + 8) begin
      $error("height stream slower than one word a cycle");
      errors++;
    end

    // Random tiles under back-pressure
    for (int t = 0; t < RANDOM_TILES; t++) begin
      ready_mode = t % 4;
      if ($urandom_range(0, 2) == 0) begin
        fill_smooth();
      end else begin
        fill_random();
      end
      run_checked(random_config());
    end

    // Reset in mid-tile, then a good tile
    for (int t = 0; t < 4; t++) begin
      ready_mode = t % 3;
      fill_random();
      stream_index   = 0;
      start         <= 1'b1;
      start_config  <= random_config();
      start_early   <= 1'b0;
      start_missing <= 1'b0;
      start_tile    <= '0;
      @(posedge clk);
      start <= 1'b0;
      repeat ($urandom_range(1, 2300)) begin
        @(posedge clk);
      end
      pulse_reset(16);
      tile_count = 0;
      run_checked(random_config());
    end

    $display("fit: at most %0d cycles", fit_cycles_max);
    if (errors == 0) begin
      $display("PASS: %0d tiles checked", tiles_checked);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
