// ======================================================================
// culebra_tru_tb.sv
// Self-checking top-level testbench of Culebra-TRU
// ======================================================================

module culebra_tru_tb;

  // ====================================================================
  // Sizes and register map
  // ====================================================================

  localparam int  TILE_PIXELS    = 16384;
  localparam int  TILE_WORDS     = 2048;
  localparam int  MAX_SEGMENTS   = 64;
  localparam int  MAX_TILES      = 32;
  localparam int  MAX_BEATS      = MAX_TILES * TILE_PIXELS;
  localparam int  MAX_EXPECTED   = 4096;
  localparam int  MESSAGE_LIMIT  = 12;
  localparam int  CONFIG_COUNT   = 9;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  APB_WAIT_LIMIT = 32;

  // A solve adds a few cycles of start and end to its V-cycles. The margin
  // is kept small so that a pass which waits for a drain it could skip is
  // seen in SOLVE_TIME.
  localparam int  SOLVE_TIME_SPREAD = 16;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_BUILD      = 12'h004;
  localparam logic [11:0] ADDR_CONFIG     = 12'h010;
  localparam logic [11:0] ADDR_COMMIT     = 12'h040;
  localparam logic [11:0] ADDR_STATUS     = 12'h044;
  localparam logic [11:0] ADDR_SOLVE_TIME = 12'h048;
  localparam logic [31:0] ID_VALUE        = 32'h5452_5531;

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
  logic         det_valid   = 1'b0;
  logic         det_ready;
  logic [55:0]  det_data    = '0;
  logic         det_last    = 1'b0;
  logic         hgt_tvalid;
  logic         hgt_tready  = 1'b0;
  logic [127:0] hgt_tdata;
  logic         hgt_tlast;
  logic         att_valid;
  logic         att_ready   = 1'b0;
  logic [63:0]  att_data;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [23:0]  scan_in     = '0;
  logic [23:0]  scan_out;

  culebra_tru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
    .det_data    (det_data),
    .det_last    (det_last),
    .hgt_tvalid  (hgt_tvalid),
    .hgt_tready  (hgt_tready),
    .hgt_tdata   (hgt_tdata),
    .hgt_tlast   (hgt_tlast),
    .att_valid   (att_valid),
    .att_ready   (att_ready),
    .att_data    (att_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Run state
  // ====================================================================

  string       test_name       = "workload";
  string       case_name       = "workload";
  string       second_case     = "";
  string       case_root       = "tests/cases";
  real         clk_period_ns   = 0.714;
  real         pclk_phase_ns   = 3.1;
  int unsigned seed            = 1;
  int          sweep_positions = 3;
  longint      cycle_limit     = 8000000;
  longint      stall_limit     = 400000;

  longint      cycle           = 0;
  longint      last_progress   = 0;
  bit          checking        = 1'b0;
  int          errors          = 0;
  int          messages        = 0;
  logic [31:0] random_state    = 32'h1;
  int          lanes           = 0;

  // ====================================================================
  // Case data
  // ====================================================================

  logic [31:0]  counts   [0:3];
  logic [31:0]  segments [0:MAX_SEGMENTS*16-1];
  logic [63:0]  beats    [0:MAX_BEATS-1];
  logic [127:0] heights  [0:MAX_TILES*TILE_WORDS-1];
  logic [63:0]  records  [0:MAX_TILES-1];

  int segment_count  = 0;
  int beat_count     = 0;
  int tile_count     = 0;
  int case_tiles     = 0;
  int segment_first  [0:MAX_SEGMENTS-1];
  int segment_config [0:MAX_SEGMENTS-1];
  int tile_first     [0:MAX_TILES-1];
  int tile_length    [0:MAX_TILES-1];
  int tile_segment   [0:MAX_TILES-1];
  int tile_config    [0:MAX_TILES-1];
  bit tile_commit    [0:MAX_TILES-1];

  // ====================================================================
  // Expected output queue
  // ====================================================================

  // Tiles enter the queue when their first beat is accepted; rst_n drops
  // every entry still in flight.
  int     expected_tile       [0:MAX_EXPECTED-1];
  longint expected_last_beat  [0:MAX_EXPECTED-1];
  longint expected_record     [0:MAX_EXPECTED-1];
  int     expected_tail       = 0;
  int     height_head         = 0;
  int     record_head         = 0;
  int     height_word         = 0;
  int     records_since_reset = 0;
  int     heights_since_reset = 0;
  int     records_total       = 0;
  int     words_total         = 0;
  logic [63:0] last_record    = '0;

  // ====================================================================
  // Stream and bus control
  // ====================================================================

  bit     stream_abort      = 1'b0;
  int     streams_running   = 0;
  int     stream_beat       = 0;
  int     stream_copy       = 0;
  bit     first_beat_done   = 1'b0;
  bit     prefetch_busy     = 1'b0;
  int     live_config       = -1;
  real    commit_time       = 0.0;
  real    apb_done_time     = 0.0;
  int     apb_wait_states   = 0;
  real    stream_free_time  = -1.0;
  real    clk_release_time  = 0.0;
  real    apb_release_time  = 0.0;
  bit     apb_busy          = 1'b0;
  int     ready_mode        = 0;
  bit     hgt_hold          = 1'b0;
  bit     att_hold          = 1'b0;
  int     hgt_stall         = 0;
  int     att_stall         = 0;
  int     forced_hgt_stall  = 0;
  int     forced_att_stall  = 0;
  bit     throughput_armed  = 1'b0;
  int     throughput_stalls = 0;
  bit     reset_since_edge  = 1'b0;

  // ====================================================================
  // Messages and random numbers
  // ====================================================================

  function automatic void report(string text);
    errors++;
    if (messages < MESSAGE_LIMIT)
      $display("ERROR at cycle %0d: %s", cycle, text);
    else if (messages == MESSAGE_LIMIT)
      $display("ERROR: further messages suppressed");
    messages++;
  endfunction

  task automatic fail_now(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 100000) / 100000.0;
  endfunction

  // ====================================================================
  // Configuration sets
  // ====================================================================

  // Set -1 is the reset-value set; set s >= 0 is segment s of the case.
  function automatic logic [31:0] config_reset(int index);
    case (index)
      0, 1:    return 32'h1000_1000;
      2, 3:    return 32'h0000_0000;
      4:       return 32'h0000_0400;
      5:       return 32'h0400_0000;
      6:       return 32'h4F4F_3030;
      7:       return 32'h0018_0124;
      default: return 32'h0010_0004;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(int index);
    case (index)
      0, 1, 4, 5: return 32'hFFFF_FFFF;
      2, 3:       return 32'h3FFF_3FFF;
      6:          return 32'h7F7F_7F7F;
      7:          return 32'h003F_077F;
      default:    return 32'hFFFF_000F;
    endcase
  endfunction

  function automatic logic [31:0] config_value(int set, int index);
    if (set < 0)
      return config_reset(index);
    return segments[set*16 + 3 + index] & config_mask(index);
  endfunction

  function automatic bit config_same(int set_a, int set_b);
    for (int i = 0; i < CONFIG_COUNT; i++)
      if (config_value(set_a, i) != config_value(set_b, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int config_vcycles(int set);
    int count;
    count = int'(config_value(set, 7) & 32'hF);
    return (count == 0) ? 1 : count;
  endfunction

  // One V-cycle at the reset pass counts, from the solver's cycle budget
  function automatic int vcycle_budget();
    return (lanes == 2) ? 22441 : 14249;
  endfunction

  // ====================================================================
  // Case loading
  // ====================================================================

  task automatic load_file_check(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail_now($sformatf("case file %s cannot be read", path));
    $fclose(handle);
  endtask

  // A second case may be loaded behind the first; its tiles serve the reset
  // runs only, and playback covers the first case alone.
  task automatic load_case(input string name);
    string directory;
    int    segment_base;
    int    beat_base;
    int    tile_base;
    int    beat;
    int    pixel;
    int    segment;
    int    config_set;

    directory    = {case_root, "/", name};
    segment_base = segment_count;
    beat_base    = beat_count;
    tile_base    = tile_count;
    load_file_check({directory, "/counts.hex"});
    load_file_check({directory, "/segments.hex"});
    load_file_check({directory, "/beats.hex"});
    load_file_check({directory, "/heights.hex"});
    load_file_check({directory, "/records.hex"});
    $readmemh({directory, "/counts.hex"}, counts);
    if (counts[0] < 1 || segment_base + int'(counts[0]) > MAX_SEGMENTS)
      fail_now($sformatf("case %s has %0d segments", name, counts[0]));
    if (counts[1] < 1 || beat_base + int'(counts[1]) > MAX_BEATS)
      fail_now($sformatf("case %s has %0d beats", name, counts[1]));
    if (tile_base + int'(counts[2]) > MAX_TILES)
      fail_now($sformatf("case %s has %0d tiles, above %0d in all", name, counts[2], MAX_TILES));
    $readmemh({directory, "/segments.hex"}, segments, segment_base*16);
    $readmemh({directory, "/beats.hex"}, beats, beat_base);
    $readmemh({directory, "/heights.hex"}, heights, tile_base*TILE_WORDS);
    $readmemh({directory, "/records.hex"}, records, tile_base);
    segment_count = segment_base + int'(counts[0]);
    beat_count    = beat_base + int'(counts[1]);

    // Segment spans and their configuration sets
    beat       = beat_base;
    config_set = -1;
    for (int s = segment_base; s < segment_count; s++) begin
      segment_first[s] = beat;
      if (segments[s*16 + 2][0])
        config_set = s;
      segment_config[s] = config_set;
      beat += int'(segments[s*16]);
    end
    if (beat != beat_count)
      fail_now($sformatf("case %s: segments hold %0d beats, counts say %0d", name, beat - beat_base, counts[1]));

    // Tile boundaries, closed by det_last or at pixel 16,383
    pixel   = 0;
    segment = segment_base;
    for (int b = beat_base; b < beat_count; b++) begin
      while (segment + 1 < segment_count && b >= segment_first[segment + 1])
        segment++;
      if (pixel == 0) begin
        if (tile_count >= MAX_TILES)
          fail_now($sformatf("case %s has more than %0d tiles", name, MAX_TILES));
        tile_first[tile_count]   = b;
        tile_segment[tile_count] = segment;
        tile_config[tile_count]  = segment_config[segment];
        tile_commit[tile_count]  = (b == segment_first[segment]) && segments[segment*16 + 2][0];
      end else if (b == segment_first[segment] && segments[segment*16 + 2][0]) begin
        fail_now($sformatf("case %s: segment %0d changes the configuration inside a tile", name, segment - segment_base));
      end
      if (beats[b][56] || pixel == TILE_PIXELS - 1) begin
        tile_length[tile_count] = b - tile_first[tile_count] + 1;
        tile_count++;
        pixel = 0;
      end else begin
        pixel++;
      end
    end
    if (pixel != 0)
      fail_now($sformatf("case %s ends inside a tile", name));
    if (tile_count - tile_base != int'(counts[2]))
      fail_now($sformatf("case %s: beats close %0d tiles, counts say %0d", name, tile_count - tile_base, counts[2]));

    $display("case %s: %0d segments, %0d beats, %0d tiles", name, counts[0], counts[1], counts[2]);
  endtask

  // Tiles that the reset runs stream on their own, the shortest solve first
  function automatic int tile_with_config(int set);
    for (int k = 0; k < tile_count; k++)
      if (config_same(tile_config[k], set))
        return k;
    return -1;
  endfunction

  function automatic int tile_other_than(int set_a, int set_b);
    int best;
    best = -1;
    for (int k = 0; k < tile_count; k++)
      if (!config_same(tile_config[k], set_a) && !config_same(tile_config[k], set_b) &&
          tile_length[k] == TILE_PIXELS &&
          (best < 0 || config_vcycles(tile_config[k]) < config_vcycles(tile_config[best])))
        best = k;
    return best;
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // clk takes its period from the run; pclk is 10 ns with a phase of its
  // own, so the two never keep a fixed relation.
  task automatic start_clocks();
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join_none
  endtask

  always @(negedge clk)
    cycle = cycle + 1;

  // ====================================================================
  // APB master
  // ====================================================================

  // Inputs change on falling edges only, because the simulator may let a
  // design flop see a nonblocking drive made on the same rising edge. With
  // immediate set, the setup phase starts now instead, so that an access
  // can meet the first cycle after a reset, or follow the last one with no
  // idle cycle.
  //
  // apb_pready is taken on both sides of the rising edge: high at the
  // falling edge before it, so a synchronizer release at the edge is not
  // read early, and high at the edge, so a presetn fall in between is seen.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit immediate, output logic [31:0] read_data, output logic error);
    bit ready_before;

    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    if (!immediate)
      @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;

    // Access phase, with wait states
    apb_wait_states = 0;
    forever begin
      ready_before = apb_pready === 1'b1;
      @(posedge pclk);
      if (ready_before && apb_pready === 1'b1)
        break;
      if (apb_wait_states == APB_WAIT_LIMIT) begin
        report($sformatf("apb_pready low for %0d pclk edges in the access phase at 0x%03h",
                         APB_WAIT_LIMIT + 1, address));
        break;
      end
      apb_wait_states++;
      @(negedge pclk);
    end
    apb_done_time = $realtime;
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, 1'b0, read_data, error);
    if (error !== 1'b0)
      report($sformatf("APB write to 0x%03h gave pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error);
    if (error !== 1'b0)
      report($sformatf("APB read of 0x%03h gave pslverr %b", address, error));
  endtask

  // Setup phase at once, so that it follows the access just made with no
  // idle cycle
  task automatic apb_write_next(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, 1'b1, read_data, error);
    if (error !== 1'b0)
      report($sformatf("APB write to 0x%03h gave pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      report($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // ====================================================================
  // Configuration writes
  // ====================================================================

  task automatic write_shadows(input int set);
    for (int i = 0; i < CONFIG_COUNT; i++)
      apb_write(ADDR_CONFIG + 12'(4*i), config_value(set, i));
  endtask

  task automatic commit_config(input int set);
    apb_write(ADDR_COMMIT, 32'h1);
    commit_time = apb_done_time;
    live_config = set;
  endtask

  // A tile takes a COMMIT when its first beat is accepted later than
  // 8 pclk periods plus 8 clk periods after the access. The bound covers
  // a COMMIT that the block holds back for the 4 pclk periods after a
  // toggle.
  task automatic wait_commit_settle();
    real settle_time;
    settle_time = commit_time + 8.0*PCLK_PERIOD_NS + 8.0*clk_period_ns;
    while ($realtime <= settle_time)
      @(posedge clk);
  endtask

  // After a reset the pclk side sends a fresh toggle, which must not meet
  // a COMMIT or a first beat; 8 pclk plus 16 clk periods covers both
  // synchronizers and the 4 pclk periods that the held set stays still.
  task automatic wait_reset_settle();
    real settle_time;
    settle_time = ((clk_release_time > apb_release_time) ? clk_release_time : apb_release_time)
                  + 8.0*PCLK_PERIOD_NS + 16.0*clk_period_ns;
    while ($realtime <= settle_time)
      @(posedge clk);
  endtask

  task automatic load_config(input int set);
    write_shadows(set);
    commit_config(set);
    wait_commit_settle();
  endtask

  // ====================================================================
  // Detector stream
  // ====================================================================

  // Gap modes: 0 the segment's idle count, 1 random around it, 2 random
  // with long pauses, 3 none.
  function automatic int beat_gap(input int tile, input int gap_mode);
    int idle;
    idle = int'(segments[tile_segment[tile]*16 + 1]);
    case (gap_mode)
      0:       return idle;
      1:       return (random_range(0, 199) == 0) ? random_range(20, 300) : random_range(0, 2*idle + 1);
      2:       return (random_range(0, 99) == 0) ? random_range(50, 600) : random_range(0, 5);
      default: return 0;
    endcase
  endfunction

  // A tile starts on a falling edge, or at once when immediate is set or
  // when the previous tile ended on this falling edge.
  task automatic send_tile(input int tile, input int gap_mode, input bit immediate);
    int entry;
    int beat;
    int gap;

    entry = -1;
    first_beat_done = 1'b0;
    if (!immediate && $realtime != stream_free_time)
      @(negedge clk);
    for (int i = 0; i < tile_length[tile]; i++) begin
      beat = tile_first[tile] + i;
      stream_beat = i;
      det_valid = 1'b1;
      det_data  = beats[beat][55:0];
      det_last  = beats[beat][56];
      do
        @(posedge clk);
      while (det_ready !== 1'b1 && !stream_abort);
      if (stream_abort) begin
        det_valid = 1'b0;
        return;
      end

      // Beat accepted at this edge
      last_progress = cycle;
      if (i == 0) begin
        entry = expected_tail;
        expected_tile[entry]      = tile;
        expected_last_beat[entry] = 0;
        expected_record[entry]    = 0;
        expected_tail++;
        first_beat_done = 1'b1;
      end
      if (i == tile_length[tile] - 1) begin
        expected_last_beat[entry] = cycle;
        if (entry == 0 && test_name == "workload")
          throughput_armed = 1'b1;
      end

      // Idle cycles before the next beat
      gap = beat_gap(tile, gap_mode);
      @(negedge clk);
      if (gap > 0 || i == tile_length[tile] - 1)
        det_valid = 1'b0;
      for (int g = 0; g < gap && !stream_abort; g++)
        @(negedge clk);
      if (stream_abort)
        return;
    end
    stream_beat      = tile_length[tile];
    stream_free_time = $realtime;
  endtask

  task automatic start_stream(input int tile, input int copies, input int gap_mode, input bit immediate);
    streams_running++;
    fork
      automatic int stream_tile_index = tile;
      automatic int stream_copies     = copies;
      automatic int stream_gap_mode   = gap_mode;
      automatic bit stream_immediate  = immediate;
      begin
        for (int c = 0; c < stream_copies && !stream_abort; c++) begin
          stream_copy = c;
          send_tile(stream_tile_index, stream_gap_mode, stream_immediate && c == 0);
        end
        streams_running--;
      end
    join_none
  endtask

  task automatic wait_streams_done();
    while (streams_running != 0)
      @(posedge clk);
  endtask

  task automatic wait_records(input int count);
    while (records_since_reset < count)
      @(posedge clk);
  endtask

  // ====================================================================
  // Output ready
  // ====================================================================

  // Mode 0 is always ready, mode 1 mostly ready, mode 2 random with stalls
  // of thousands of cycles.
  always @(negedge clk) begin
    bit height_ready;
    bit record_ready;

    height_ready = 1'b1;
    record_ready = 1'b1;
    if (ready_mode == 1) begin
      height_ready = random_range(0, 9) != 0;
      record_ready = random_range(0, 3) != 0;
    end else if (ready_mode == 2) begin
      if (hgt_stall == 0 && random_range(0, 29999) == 0)
        hgt_stall = random_range(1000, 6000);
      if (att_stall == 0 && random_range(0, 29999) == 0)
        att_stall = random_range(1000, 6000);
      if (forced_hgt_stall > 0 && words_total >= 100) begin
        hgt_stall        = forced_hgt_stall;
        forced_hgt_stall = 0;
      end
      if (forced_att_stall > 0 && att_valid === 1'b1) begin
        att_stall        = forced_att_stall;
        forced_att_stall = 0;
      end
      height_ready = (hgt_stall == 0) && (random_range(0, 3) != 0);
      record_ready = (att_stall == 0) && (random_range(0, 1) != 0);
      if (hgt_stall > 0)
        hgt_stall--;
      if (att_stall > 0)
        att_stall--;
    end
    hgt_tready = height_ready && !hgt_hold;
    att_ready  = record_ready && !att_hold;
  end

  // ====================================================================
  // Output checks
  // ====================================================================

  logic         hold_height      = 1'b0;
  logic         hold_record      = 1'b0;
  logic [127:0] held_height_data = '0;
  logic         held_height_last = 1'b0;
  logic [63:0]  held_record_data = '0;

  always @(posedge clk) begin
    int          tile;
    logic [127:0] expected_word;
    logic [63:0]  expected_record_data;

    if (checking) begin

      // Nothing offered or accepted while rst_n is low
      if (rst_n === 1'b0 && (det_ready !== 1'b0 || hgt_tvalid !== 1'b0 || att_valid !== 1'b0))
        report($sformatf("det_ready %b, hgt_tvalid %b, att_valid %b while rst_n is low",
                         det_ready, hgt_tvalid, att_valid));

      // Control outputs known once out of reset
      if (rst_n === 1'b1 && $isunknown({det_ready, hgt_tvalid, att_valid, apb_pready}))
        report($sformatf("unknown control output: det_ready %b, hgt_tvalid %b, att_valid %b, apb_pready %b",
                         det_ready, hgt_tvalid, att_valid, apb_pready));

      // Valid holds its data until accepted
      if (hold_height && !reset_since_edge &&
          (hgt_tvalid !== 1'b1 || hgt_tdata !== held_height_data || hgt_tlast !== held_height_last))
        report("height word changed or withdrawn before it was accepted");
      if (hold_record && !reset_since_edge && (att_valid !== 1'b1 || att_data !== held_record_data))
        report("attribute record changed or withdrawn before it was accepted");
      hold_height      = hgt_tvalid === 1'b1 && hgt_tready !== 1'b1;
      hold_record      = att_valid === 1'b1 && att_ready !== 1'b1;
      held_height_data = hgt_tdata;
      held_height_last = hgt_tlast;
      held_record_data = att_data;
      reset_since_edge = 1'b0;

      // Detector stream at the workload rate
      if (throughput_armed && det_valid === 1'b1 && det_ready !== 1'b1) begin
        throughput_stalls++;
        if (throughput_stalls <= 4)
          report("det_ready held back the stream after the first tile was in");
      end

      // Height words in order
      if (hgt_tvalid === 1'b1 && hgt_tready === 1'b1) begin
        last_progress = cycle;
        words_total++;
        if (height_head >= expected_tail) begin
          report("height word with no tile in flight");
        end else begin
          tile          = expected_tile[height_head];
          expected_word = heights[tile*TILE_WORDS + height_word];
          if (hgt_tdata !== expected_word)
            report($sformatf("tile %0d word %0d: 0x%032h, expected 0x%032h",
                             tile, height_word, hgt_tdata, expected_word));
          if (hgt_tlast !== (height_word == TILE_WORDS - 1))
            report($sformatf("tile %0d word %0d: hgt_tlast is %b", tile, height_word, hgt_tlast));
          height_word++;
          if (height_word == TILE_WORDS) begin
            height_word = 0;
            height_head++;
            heights_since_reset++;
          end
        end
      end

      // Records after their heights, with the tile count since rst_n
      if (att_valid === 1'b1 && att_ready === 1'b1) begin
        last_progress = cycle;
        if (record_head >= expected_tail) begin
          report("attribute record with no tile in flight");
        end else begin
          tile = expected_tile[record_head];
          if (record_head >= height_head)
            report($sformatf("record of tile %0d before its last height word", tile));
          expected_record_data = {6'(records_since_reset), records[tile][57:0]};
          if (att_data !== expected_record_data)
            report($sformatf("tile %0d record: 0x%016h, expected 0x%016h", tile, att_data, expected_record_data));
          expected_record[record_head] = cycle;
          record_head++;
        end
        records_since_reset++;
        records_total++;
        last_record = att_data;
      end
    end
  end

  // ====================================================================
  // rst_n falling
  // ====================================================================

  // Every tile in flight is lost with rst_n, and the outputs must fall with
  // it rather than at the next edge.
  always @(negedge rst_n) begin
    stream_abort        = 1'b1;
    height_head         = expected_tail;
    record_head         = expected_tail;
    height_word         = 0;
    records_since_reset = 0;
    heights_since_reset = 0;
    hold_height         = 1'b0;
    hold_record         = 1'b0;
    reset_since_edge    = 1'b1;
    throughput_armed    = 1'b0;
    #0.001;
    if (checking && (det_ready !== 1'b0 || hgt_tvalid !== 1'b0 || att_valid !== 1'b0))
      report($sformatf("1 ps after rst_n fell: det_ready %b, hgt_tvalid %b, att_valid %b",
                       det_ready, hgt_tvalid, att_valid));
  end

  // ====================================================================
  // apb_pready through presetn
  // ====================================================================

  // No access may complete while presetn is low, nor before the second
  // pclk edge after it rises, where its synchronizer releases the
  // registers. Checks start with the first presetn pulse, and each pulse
  // reports once, so that later messages are not suppressed.
  bit apb_reset_seen     = 1'b0;
  bit apb_reset_reported = 1'b0;
  bit apb_reset_high     = 1'b1;
  int apb_reset_edges    = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1)
      apb_reset_edges = 0;
    else if (apb_reset_edges < 2)
      apb_reset_edges++;
  end

  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      if (apb_reset_high)
        apb_reset_reported = 1'b0;
      apb_reset_seen = 1'b1;
      if (checking && !apb_reset_reported && apb_pready !== 1'b0) begin
        report($sformatf("apb_pready is %b while presetn is low", apb_pready));
        apb_reset_reported = 1'b1;
      end
    end else if (checking && apb_reset_seen) begin
      if (apb_reset_edges < 2 && !apb_reset_reported && apb_pready !== 1'b0) begin
        report($sformatf("apb_pready is %b %0d pclk edges after presetn rose", apb_pready, apb_reset_edges));
        apb_reset_reported = 1'b1;
      end
      if (apb_reset_edges >= 2 && apb_pready !== 1'b1)
        report($sformatf("apb_pready is %b with the pclk domain out of reset", apb_pready));
    end
    apb_reset_high = presetn === 1'b1;
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  always @(posedge clk) begin
    if (checking && cycle - last_progress > stall_limit)
      fail_now($sformatf("watchdog: no transfer for %0d cycles", stall_limit));
    if (cycle > cycle_limit)
      fail_now($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // ====================================================================
  // Reset pulses
  // ====================================================================

  task automatic clk_reset_pulse(input real length_ns);
    checking = 1'b1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    clk_release_time = $realtime;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    apb_release_time = $realtime;
    live_config = -1;
  endtask

  // Fall at a random point of the clk period, or 5 ps before an edge
  task automatic align_reset(input bit before_edge);
    @(posedge clk);
    if (before_edge)
      #(clk_period_ns - 0.005);
    else
      #(clk_period_ns * (0.05 + 0.9 * random_fraction()));
  endtask

  // det_ready must stay low through the pclk side's own view of the release
  task automatic check_ready_after_release();
    real until_time;
    until_time = clk_release_time + PCLK_PERIOD_NS;
    while ($realtime < until_time) begin
      @(posedge clk);
      if (det_ready === 1'b1 && $realtime < until_time)
        report("det_ready high within one pclk period of the rst_n release");
    end
  endtask

  // Restart after rst_n alone: a beat is offered and an APB read is made in
  // the first cycle of each clock after the release.
  task automatic restart_after_clk_reset(input int tile, input int copies, input logic [31:0] shadow_value);
    logic [31:0] data;
    logic        error;

    stream_abort = 1'b0;
    start_stream(tile, copies, 3, 1'b1);
    fork
      check_ready_after_release();
    join_none
    apb_access(1'b0, ADDR_CONFIG, 32'h0, 1'b1, data, error);
    if (error !== 1'b0 || data !== (shadow_value & config_mask(0)))
      report($sformatf("GAIN_AB after rst_n reads 0x%08h (pslverr %b), expected the shadow 0x%08h",
                       data, error, shadow_value & config_mask(0)));
  endtask

  // rst_n alone, long enough for an APB write to complete inside it
  task automatic clk_reset_in_traffic(input bit before_edge, output logic [31:0] shadow_value);
    real length_ns;

    shadow_value = random_word();
    length_ns    = clk_period_ns * real'(random_range(64, 90));
    align_reset(before_edge);
    fork
      clk_reset_pulse(length_ns);
      begin
        apb_write(ADDR_CONFIG, shadow_value);
      end
    join
    wait_streams_done();
  endtask

  // ====================================================================
  // Status reads
  // ====================================================================

  longint solve_time_sum   = 0;
  int     solve_time_count = 0;
  int     status_reads     = 0;

  task automatic check_status(input int tile);
    logic [31:0] status;
    logic [31:0] solve_time;
    logic [31:0] expected;
    int          budget;

    expected = {21'b0, last_record[55], last_record[57], last_record[56], 8'(records_since_reset)};
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_SOLVE_TIME, solve_time);
    if (status !== expected)
      report($sformatf("STATUS reads 0x%08h, expected 0x%08h", status, expected));
    if (solve_time[31:24] !== 8'h0 || solve_time == 0)
      report($sformatf("SOLVE_TIME reads 0x%08h after a tile", solve_time));
    if (tile >= 0 && solve_time[31:24] == 8'h0) begin
      solve_time_sum += longint'(solve_time) / longint'(config_vcycles(tile_config[tile]));
      solve_time_count++;
    end
    if (tile >= 0 && config_value(tile_config[tile], 7) == config_reset(7)) begin
      budget = config_vcycles(tile_config[tile]) * vcycle_budget();
      if (solve_time < budget - SOLVE_TIME_SPREAD || solve_time > budget + SOLVE_TIME_SPREAD)
        report($sformatf("SOLVE_TIME reads %0d at the reset SOLVE value, expected %0d within %0d",
                         solve_time, budget, SOLVE_TIME_SPREAD));
    end
    status_reads++;
  endtask

  task automatic wait_status_reads(input int count);
    while (status_reads < count)
      @(posedge pclk);
  endtask

  // After each record, read STATUS and SOLVE_TIME once the status crossing
  // has settled.
  task automatic start_status_reads(input int count);
    fork
      automatic int status_count = count;
      begin
        int seen;
        int tile;
        seen = 0;
        while (seen < status_count) begin
          while (records_total <= seen)
            @(posedge pclk);
          tile = expected_tile[record_head - 1];
          seen = records_total;
          repeat (8)
            @(posedge pclk);
          check_status(tile);
        end
      end
    join_none
  endtask

  // ====================================================================
  // Case playback
  // ====================================================================

  // Shadow registers for the next segment are written while the current
  // tile streams; the COMMIT follows the current tile's last beat.
  task automatic play_case(input int gap_mode);
    bit shadows_ready;

    shadows_ready = 1'b0;
    for (int k = 0; k < case_tiles; k++) begin
      if (tile_commit[k]) begin
        while (prefetch_busy)
          @(posedge pclk);
        if (!shadows_ready)
          write_shadows(tile_config[k]);
        commit_config(tile_config[k]);
        wait_commit_settle();
      end
      shadows_ready = 1'b0;
      if (k + 1 < case_tiles && tile_commit[k + 1]) begin
        shadows_ready = 1'b1;
        prefetch_busy = 1'b1;
        fork
          automatic int next_config = tile_config[k + 1];
          begin
            while (!first_beat_done)
              @(posedge clk);
            write_shadows(next_config);
            prefetch_busy = 1'b0;
          end
        join_none
      end
      send_tile(k, gap_mode, 1'b0);
    end
  endtask

  // ====================================================================
  // Run: workload, configuration, edges, last, boxes, random
  // ====================================================================

  task automatic run_play(input int gap_mode);
    start_status_reads(case_tiles);
    play_case(gap_mode);
    wait_records(case_tiles);
    wait_status_reads(case_tiles);
  endtask

  task automatic run_workload();
    longint      tile_cycles;
    longint      start_cycle;
    longint      end_cycle;

    run_play(0);

    tile_cycles = 0;
    for (int e = 0; e < case_tiles; e++) begin
      start_cycle = expected_last_beat[e];
      if (e > 0 && expected_record[e - 1] > start_cycle)
        start_cycle = expected_record[e - 1];
      end_cycle = expected_record[e];
      if (end_cycle - start_cycle > tile_cycles)
        tile_cycles = end_cycle - start_cycle;
    end
    if (throughput_stalls > 0)
      report($sformatf("det_ready held back the stream in %0d cycles", throughput_stalls));
    if (solve_time_count != case_tiles)
      report($sformatf("%0d of %0d SOLVE_TIME reads were usable", solve_time_count, case_tiles));
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE vcycle_cycles %0d", (solve_time_count > 0) ? solve_time_sum / longint'(solve_time_count) : 0);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ====================================================================
  // Run: back-pressure
  // ====================================================================

  task automatic run_backpressure();
    ready_mode       = 2;
    forced_hgt_stall = 20000;
    forced_att_stall = 4000;
    run_play(2);
  endtask

  // ====================================================================
  // Run: APB registers
  // ====================================================================

  task automatic run_apb();
    logic [11:0] unmapped [0:9];
    logic [31:0] patterns [0:2];
    logic [31:0] data;
    logic        error;
    int          tile;

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_read(ADDR_BUILD, data);
    lanes = int'(data[3:0]);
    if (data[31:4] != 0 || lanes < 2 || lanes > 4)
      report($sformatf("BUILD reads 0x%08h", data));
    for (int i = 0; i < CONFIG_COUNT; i++)
      apb_expect(ADDR_CONFIG + 12'(4*i), config_reset(i), "reset value");
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    apb_expect(ADDR_SOLVE_TIME, 32'h0, "SOLVE_TIME after reset");

    // Shadow read-back
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = random_word();
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < CONFIG_COUNT; i++)
        apb_write(ADDR_CONFIG + 12'(4*i), patterns[p] ^ (32'h0101_0101 * i));
      for (int i = 0; i < CONFIG_COUNT; i++)
        apb_expect(ADDR_CONFIG + 12'(4*i), (patterns[p] ^ (32'h0101_0101 * i)) & config_mask(i), "read-back");
    end

    // Read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_BUILD, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_SOLVE_TIME, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_BUILD, 32'(lanes), "BUILD after a write");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    apb_expect(ADDR_SOLVE_TIME, 32'h0, "SOLVE_TIME after a write");

    // Unmapped addresses
    unmapped[0] = 12'h008;
    unmapped[1] = 12'h00C;
    unmapped[2] = 12'h034;
    unmapped[3] = 12'h03C;
    unmapped[4] = 12'h04C;
    unmapped[5] = 12'h050;
    unmapped[6] = 12'h100;
    unmapped[7] = 12'h810;
    unmapped[8] = 12'hFFC;
    unmapped[9] = 12'h011;
    for (int u = 0; u < 10; u++) begin
      apb_access(1'b1, unmapped[u], 32'hFFFF_FFFF, 1'b0, data, error);
      if (error !== 1'b1)
        report($sformatf("write to unmapped 0x%03h gave pslverr %b", unmapped[u], error));
      apb_access(1'b0, unmapped[u], 32'h0, 1'b0, data, error);
      if (error !== 1'b1 || data !== 32'h0)
        report($sformatf("read of unmapped 0x%03h gave 0x%08h, pslverr %b", unmapped[u], data, error));
    end
    for (int i = 0; i < CONFIG_COUNT; i++)
      apb_expect(ADDR_CONFIG + 12'(4*i), (patterns[2] ^ (32'h0101_0101 * i)) & config_mask(i),
                 "shadow after unmapped writes");

    // STATUS and SOLVE_TIME after tiles
    tile = tile_other_than(-1, -1);
    if (tile < 0)
      fail_now("the case has no tile off the reset-value set");
    load_config(tile_config[tile]);
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after a write");
    start_status_reads(2);
    start_stream(tile, 2, 3, 1'b0);
    wait_records(2);
    wait_streams_done();
    wait_status_reads(2);
  endtask

  // ====================================================================
  // Run: rst_n alone in mid-traffic
  // ====================================================================

  task automatic run_reset_clk();
    int          tile;
    int          point;
    logic [31:0] shadow_value;

    tile = tile_other_than(-1, -1);
    if (tile < 0)
      fail_now("the case has no tile off the reset-value set, so the reload after rst_n cannot be told apart");
    load_config(tile_config[tile]);

    // During the scan-in
    start_stream(tile, 1, 3, 1'b0);
    point = random_range(1000, TILE_PIXELS - 1000);
    while (stream_beat < point)
      @(posedge clk);
    $display("rst_n during the scan-in at cycle %0d", cycle);
    clk_reset_in_traffic(1'b1, shadow_value);
    restart_after_clk_reset(tile, 2, shadow_value);

    // During the solve of the second tile
    wait_records(1);
    wait_streams_done();
    point = random_range(100, 2000);
    for (int c = 0; c < point && hgt_tvalid !== 1'b1; c++)
      @(posedge clk);
    if (heights_since_reset != 1 || height_word != 0)
      report("the second tile left its solve before the reset point");
    $display("rst_n during the solve at cycle %0d", cycle);
    clk_reset_in_traffic(1'b0, shadow_value);
    restart_after_clk_reset(tile, 2, shadow_value);

    // During the height stream, with a word held
    point = random_range(1, TILE_WORDS - 2);
    while (heights_since_reset < 1 || height_word < point)
      @(posedge clk);
    hgt_hold = 1'b1;
    repeat (random_range(2, 5))
      @(posedge clk);
    if (hgt_tvalid !== 1'b1)
      report("no height word pending at the reset point");
    $display("rst_n during the height stream at cycle %0d", cycle);
    clk_reset_in_traffic(1'b1, shadow_value);
    hgt_hold = 1'b0;
    restart_after_clk_reset(tile, 2, shadow_value);

    // During a record
    wait_records(1);
    att_hold = 1'b1;
    while (att_valid !== 1'b1)
      @(posedge clk);
    repeat (random_range(0, 20))
      @(posedge clk);
    $display("rst_n during a record at cycle %0d", cycle);
    clk_reset_in_traffic(1'b0, shadow_value);
    att_hold = 1'b0;
    restart_after_clk_reset(tile, 1, shadow_value);

    // A good tile after the last reset
    wait_records(1);
    wait_streams_done();
  endtask

  // ====================================================================
  // Run: presetn alone in mid-traffic
  // ====================================================================

  task automatic run_reset_apb();
    int          tile;
    int          reset_tile;
    int          point;
    logic [31:0] data;
    logic        error;

    tile       = tile_other_than(-1, -1);
    reset_tile = tile_with_config(-1);
    if (tile < 0 || reset_tile < 0)
      fail_now("the case needs a tile on the reset-value set and one off it");

    // An even number of COMMITs leaves the toggle where presetn puts it
    write_shadows(tile_config[tile]);
    commit_config(tile_config[tile]);
    repeat (5)
      @(posedge pclk);
    commit_config(tile_config[tile]);
    wait_commit_settle();

    // presetn while the first tile solves and the second scans in
    start_stream(tile, 2, 3, 1'b0);
    point = random_range(1000, TILE_PIXELS - 1000);
    while (stream_copy < 1 || stream_beat < point)
      @(posedge clk);
    @(posedge pclk);
    #(PCLK_PERIOD_NS * random_fraction());
    $display("presetn at cycle %0d", cycle);
    apb_reset_pulse(PCLK_PERIOD_NS * (4.0 + 4.0 * random_fraction()));

    // First pclk cycle after the release, then every register
    apb_access(1'b0, ADDR_CONFIG, 32'h0, 1'b1, data, error);
    if (error !== 1'b0 || data !== config_reset(0))
      report($sformatf("GAIN_AB in the first cycle after presetn reads 0x%08h (pslverr %b)", data, error));
    apb_expect(ADDR_ID, ID_VALUE, "ID after presetn");
    apb_expect(ADDR_BUILD, 32'(lanes), "BUILD after presetn");
    for (int i = 0; i < CONFIG_COUNT; i++)
      apb_expect(ADDR_CONFIG + 12'(4*i), config_reset(i), "reset value after presetn");
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT after presetn");

    // Tiles in flight keep their set; the next takes the reset-value set
    wait_streams_done();
    wait_reset_settle();
    start_stream(reset_tile, 1, 3, 1'b0);
    wait_records(3);
    wait_streams_done();
    repeat (8)
      @(posedge pclk);
    check_status(-1);
  endtask

  // ====================================================================
  // Run: minimum-length resets
  // ====================================================================

  task automatic checked_tile(input int tile);
    int base;
    base = records_since_reset;
    wait_reset_settle();
    if (!config_same(live_config, tile_config[tile]))
      load_config(tile_config[tile]);
    start_stream(tile, 1, 3, 1'b0);
    wait_records(base + 1);
    wait_streams_done();
  endtask

  // Start a COMMIT at a rising pclk edge, so that it completes two edges later;
  // each reset then starts at its offset from that completion. presetn is
  // kept after the completion, since the bus is not used inside it.
  task automatic commit_with_reset(input int set, input bit clk_reset, input real clk_offset_ns,
                                   input bit apb_reset, input real apb_offset_ns);
    real completion;
    real clk_start;
    real apb_start;
    real now;

    write_shadows(set);
    @(posedge pclk);
    now        = $realtime;
    completion = now + 2.0*PCLK_PERIOD_NS;
    clk_start  = completion + clk_offset_ns;
    apb_start  = completion + apb_offset_ns;
    fork
      commit_config(set);
      if (clk_reset) begin
        #(clk_start - now);
        clk_reset_pulse(16.0*clk_period_ns);
      end
      if (apb_reset) begin
        #(apb_start - now);
        apb_reset_pulse(4.0*PCLK_PERIOD_NS);
      end
    join
    if (commit_time < completion - 0.002 || commit_time > completion + 0.002)
      report($sformatf("COMMIT completed at %0.3f ns, planned %0.3f ns", commit_time, completion));
    if (apb_reset)
      live_config = -1;
    wait_streams_done();
    stream_abort = 1'b0;
  endtask

  task automatic run_reset_min();
    int  tile_a;
    int  tile_b;
    int  reset_tile;
    int  set;
    real low;
    real high;
    real offset;

    tile_a     = tile_other_than(-1, -1);
    tile_b     = (tile_a < 0) ? -1 : tile_other_than(-1, tile_config[tile_a]);
    reset_tile = tile_with_config(-1);
    if (tile_a < 0 || tile_b < 0 || reset_tile < 0)
      fail_now("the case needs two sets off the reset values and a tile on them");

    // An odd number of COMMITs, then a first tile
    write_shadows(tile_config[tile_a]);
    for (int c = 0; c < 2*random_range(0, 1) + 1; c++) begin
      commit_config(tile_config[tile_a]);
      repeat (5)
        @(posedge pclk);
    end
    checked_tile(tile_a);

    // rst_n of 16 clk periods swept over the COMMIT crossing window
    low  = -16.0*clk_period_ns + 0.1;
    high = PCLK_PERIOD_NS + 8.0*clk_period_ns;
    for (int i = 0; i < sweep_positions; i++) begin
      set    = (i % 2 == 0) ? tile_config[tile_b] : tile_config[tile_a];
      offset = low + (real'(i) + random_fraction()) * (high - low) / real'(sweep_positions);
      $display("rst_n of 16 clk periods at %0.3f ns from a COMMIT, cycle %0d", offset, cycle);
      commit_with_reset(set, 1'b1, offset, 1'b0, 0.0);
      checked_tile((i % 2 == 0) ? tile_b : tile_a);
    end

    // presetn of 4 pclk periods over a COMMIT gives the reset-value set
    offset = 0.1 + random_fraction() * (PCLK_PERIOD_NS + 8.0*clk_period_ns);
    $display("presetn of 4 pclk periods at %0.3f ns from a COMMIT, cycle %0d", offset, cycle);
    commit_with_reset(tile_config[tile_a], 1'b0, 0.0, 1'b1, offset);
    checked_tile(reset_tile);

    // Both together, then a fresh COMMIT
    offset = low + random_fraction() * (high - low);
    $display("rst_n and presetn at minimum length at %0.3f ns from a COMMIT, cycle %0d", offset, cycle);
    commit_with_reset(tile_config[tile_b], 1'b1, offset, 1'b1, 0.1 + random_fraction() * high);
    checked_tile(tile_a);
  endtask

  // ====================================================================
  // Run: COMMIT held back after a reset
  // ====================================================================

  // Rising pclk edges after time start, up to and including time stop.
  // The first rising edge comes half a period after the phase.
  function automatic int pclk_edges(real start, real stop);
    real first;
    first = pclk_phase_ns + PCLK_PERIOD_NS / 2.0;
    return int'($floor((stop - first) / PCLK_PERIOD_NS + 0.0001))
         - int'($floor((start - first) / PCLK_PERIOD_NS + 0.0001));
  endfunction

  // Wait so that a reset of this length ends at the fraction of the pclk
  // period after a rising edge
  task automatic place_release(input real length_ns, input real fraction);
    real start;
    @(posedge pclk);
    start = fraction * PCLK_PERIOD_NS - length_ns;
    while (start < 0.0)
      start += PCLK_PERIOD_NS;
    #(start);
  endtask

  // A box that the set does not hold, away from its own
  function automatic logic [31:0] box_elsewhere(int set);
    logic [31:0] box;
    box = config_value(set, 6);
    return (box[6:0] < 7'd64) ? 32'h7870_6860 : 32'h1C14_0C08;
  endfunction

  task automatic commit_next(input int set, input real release_time, input int setup_edge);
    int access_edge;
    apb_write_next(ADDR_COMMIT, 32'h1);
    commit_time = apb_done_time;
    live_config = set;
    access_edge = pclk_edges(release_time, commit_time);
    $display("COMMIT setup phase ends on edge %0d, access completes on edge %0d", setup_edge, access_edge);
    if (access_edge != setup_edge + 1 + apb_wait_states)
      report($sformatf("COMMIT completed on pclk edge %0d after the release with %0d wait states, planned setup on edge %0d",
                       access_edge, apb_wait_states, setup_edge));
  endtask

  task automatic box_next(input logic [31:0] box, input real release_time);
    apb_write_next(ADDR_CONFIG + 12'(4*6), box);
    $display("BOX write 0x%08h completes on edge %0d", box, pclk_edges(release_time, apb_done_time));
  endtask

  // Reach the falling edge before the setup phase that ends on this pclk
  // edge after the release. The first edge is reached from the release
  // itself, which lies between two edges.
  task automatic wait_setup_edge(input int setup_edge);
    if (setup_edge > 1) begin
      repeat (setup_edge - 1)
        @(posedge pclk);
      @(negedge pclk);
    end
  endtask

  task automatic checked_stream(input int tile);
    int base;
    base = records_since_reset;
    start_stream(tile, 1, 3, 1'b0);
    wait_records(base + 1);
    wait_streams_done();
  endtask

  // rst_n or presetn at minimum length, then a COMMIT whose setup phase
  // ends on one pclk edge after the release and a BOX write on the next
  // access. The tile after it must run on the committed set whole.
  task automatic commit_after_reset(input int set, input int tile, input bit apb_reset, input int setup_edge);
    real release_time;

    // presetn clears these shadow writes, so the COMMIT gives the
    // reset-value set
    write_shadows(set);
    if (apb_reset) begin
      place_release(4.0*PCLK_PERIOD_NS, 0.2 + 0.6 * random_fraction());
      $display("presetn of 4 pclk periods, COMMIT setup on edge %0d, cycle %0d", setup_edge, cycle);
      apb_reset_pulse(4.0*PCLK_PERIOD_NS);
      release_time = apb_release_time;
      set = -1;
    end else begin
      place_release(16.0*clk_period_ns, 0.2 + 0.6 * random_fraction());
      $display("rst_n of 16 clk periods, COMMIT setup on edge %0d, cycle %0d", setup_edge, cycle);
      clk_reset_pulse(16.0*clk_period_ns);
      release_time = clk_release_time;
      stream_abort = 1'b0;
    end

    wait_setup_edge(setup_edge);
    commit_next(set, release_time, setup_edge);
    box_next(box_elsewhere(set), release_time);
    wait_commit_settle();
    checked_stream(tile);
  endtask

  task automatic run_commit_reset(input bit apb_reset);
    int tile_a;
    int tile_b;
    int reset_tile;
    int first_edge;
    int last_edge;

    tile_a     = tile_other_than(-1, -1);
    tile_b     = (tile_a < 0) ? -1 : tile_other_than(-1, tile_config[tile_a]);
    reset_tile = tile_with_config(-1);
    if (tile_a < 0 || tile_b < 0 || reset_tile < 0)
      fail_now("the case needs two sets off the reset values and a tile on them");
    first_edge = 1;
    last_edge  = 5;
    void'($value$plusargs("first_edge=%d", first_edge));
    void'($value$plusargs("last_edge=%d", last_edge));

    // Set A in use, then each point commits the other set
    load_config(tile_config[tile_a]);
    checked_stream(tile_a);
    for (int setup_edge = first_edge; setup_edge <= last_edge; setup_edge++) begin
      if (apb_reset) begin
        load_config(tile_config[tile_a]);
        commit_after_reset(tile_config[tile_b], reset_tile, 1'b1, setup_edge);
      end else if (config_same(live_config, tile_config[tile_a])) begin
        commit_after_reset(tile_config[tile_b], tile_b, 1'b0, setup_edge);
      end else begin
        commit_after_reset(tile_config[tile_a], tile_a, 1'b0, setup_edge);
      end
    end
  endtask

  // Two COMMITs at the least spacing after rst_n, with BOX written between
  // them and after the second. The tile must run on the second COMMIT's
  // set whole.
  task automatic run_commit_cascade();
    int          tile_a;
    int          tile_b;
    int          set;
    int          first_edge;
    int          last_edge;
    real         release_time;
    real         first_commit;
    real         spacing;
    logic [31:0] box;

    tile_a = tile_other_than(-1, -1);
    tile_b = (tile_a < 0) ? -1 : tile_other_than(-1, tile_config[tile_a]);
    if (tile_a < 0 || tile_b < 0)
      fail_now("the case needs two sets off the reset values");
    first_edge = 3;
    last_edge  = 5;
    void'($value$plusargs("first_edge=%d", first_edge));
    void'($value$plusargs("last_edge=%d", last_edge));

    load_config(tile_config[tile_a]);
    checked_stream(tile_a);
    for (int setup_edge = first_edge; setup_edge <= last_edge; setup_edge++) begin
      set = config_same(live_config, tile_config[tile_a]) ? tile_config[tile_b] : tile_config[tile_a];
      box = box_elsewhere(set);
      write_shadows(set);
      apb_write(ADDR_CONFIG + 12'(4*6), box);

      place_release(16.0*clk_period_ns, 0.2 + 0.6 * random_fraction());
      $display("rst_n of 16 clk periods, COMMIT pair from edge %0d, cycle %0d", setup_edge, cycle);
      clk_reset_pulse(16.0*clk_period_ns);
      release_time = clk_release_time;
      stream_abort = 1'b0;

      wait_setup_edge(setup_edge);
      commit_next(set, release_time, setup_edge);
      first_commit = commit_time;
      box_next(config_value(set, 6), release_time);
      commit_next(set, release_time, setup_edge + 4);
      spacing = commit_time - first_commit;
      if (spacing < 4.0*PCLK_PERIOD_NS - 0.001 || spacing > 4.0*PCLK_PERIOD_NS + 0.001)
        report($sformatf("the two COMMIT accesses are %0.3f ns apart, planned 4 pclk periods", spacing));
      box_next(box, release_time);
      wait_commit_settle();
      checked_stream((set == tile_config[tile_a]) ? tile_a : tile_b);
    end
  endtask

  // ====================================================================
  // Run: APB access while presetn holds the pclk domain
  // ====================================================================

  // presetn at minimum length, or up to 3 ns longer, with an access whose
  // setup phase starts within one clk period after the release, or at the
  // first falling pclk edge inside the reset. Either access must wait and
  // complete on the third pclk edge after the release, the first at which
  // the registers are out of reset.
  task automatic run_reset_apb_access();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    bit          write;
    bit          during_reset;
    string       kind;
    string       place;
    real         length_ns;
    int          done_edge;

    for (int v = 0; v < 6; v++) begin
      write        = v < 2;
      during_reset = v % 2 == 1;
      address      = (v < 4) ? ADDR_CONFIG + 12'h4 : ADDR_ID;
      value        = (v == 0) ? 32'h8FCA_2875 : random_word();
      apb_write(ADDR_CONFIG + 12'h4, random_word());

      length_ns = 4.0*PCLK_PERIOD_NS + ((v < 2) ? 0.0 : 3.0 * random_fraction());
      @(posedge pclk);
      #(PCLK_PERIOD_NS * (0.1 + 0.3 * random_fraction()));
      kind  = write ? "write" : "read";
      place = during_reset ? "inside the reset" : "in the release cycle";
      $display("presetn of %0.3f ns, %s of 0x%03h %s, cycle %0d", length_ns, kind, address, place, cycle);
      if (during_reset) begin
        fork
          apb_reset_pulse(length_ns);
          begin
            #0.1;
            apb_access(write, address, value, 1'b0, data, error);
          end
        join
      end else begin
        apb_reset_pulse(length_ns);
        #(clk_period_ns * random_fraction());
        apb_access(write, address, value, 1'b1, data, error);
      end

      done_edge = pclk_edges(apb_release_time, apb_done_time);
      $display("access completes on edge %0d after the release, %0d wait states", done_edge, apb_wait_states);
      if (done_edge != 3)
        report($sformatf("%s of 0x%03h %s completed on pclk edge %0d after presetn rose, expected edge 3",
                         kind, address, place, done_edge));
      if (error !== 1'b0)
        report($sformatf("access to 0x%03h after presetn gave pslverr %b", address, error));
      if (write)
        apb_expect(address, value, "write made while the pclk domain was in reset");
      else if (data !== ((address == ADDR_ID) ? ID_VALUE : config_reset(1)))
        report($sformatf("read of 0x%03h made while the pclk domain was in reset gave 0x%08h, expected 0x%08h",
                         address, data, (address == ADDR_ID) ? ID_VALUE : config_reset(1)));
      wait_reset_settle();
    end
  endtask

  // ====================================================================
  // Macro accesses against the schedule
  // ====================================================================

  // The counts come from the probe of tests/bench/access_probe.sv, bound to
  // the macro models in the project's own access runs (+access_counts). The
  // sign-off runs leave the probe out, because their testbench must not
  // reach inside the design.
  localparam int BANKS         = 31;
  localparam int RHS_A_BANK    = 0;
  localparam int FINE_BANK     = 16;
  localparam int COARSE_BANK   = 24;
  localparam int LINE_BANK     = 30;
  localparam int PASS_RELAX    = 0;
  localparam int PASS_RESIDUAL = 1;
  localparam int PASS_CORRECT  = 2;

  // Banks 0 to 7 are RHS buffer A, 8 to 15 buffer B, 16 to 23 the fine
  // heights, 24 to 29 the coarse banks and 30 the line buffer. The probes
  // note themselves in strings, because a gate-level run fills integers
  // that have no reset with random values.
  bit     access_check     = 1'b0;
  bit     access_counting  = 1'b0;
  int     access_reads     [BANKS];
  int     access_writes    [BANKS];
  string  access_probe     [BANKS];
  string  access_duplicate = "";
  string  access_unmapped  = "";
  longint expected_reads   [BANKS];
  longint expected_writes  [BANKS];
  int     access_entry     = 0;

  // Counts restart when rst_n is released; the tiles since then are checked
  always @(rst_n) begin
    if (rst_n === 1'b1) begin
      for (int b = 0; b < BANKS; b++) begin
        access_reads[b]  = 0;
        access_writes[b] = 0;
      end
      access_entry    = expected_tail;
      access_counting = 1'b1;
    end else begin
      access_counting = 1'b0;
    end
  end

  function automatic string bank_name(int bank);
    if (bank < 8)
      return $sformatf("RHS buffer A bank %0d", bank);
    if (bank < 16)
      return $sformatf("RHS buffer B bank %0d", bank - 8);
    if (bank < COARSE_BANK)
      return $sformatf("fine bank %0d", bank - FINE_BANK);
    if (bank < LINE_BANK)
      return $sformatf("coarse bank %0d", bank - COARSE_BANK);
    return "line buffer";
  endfunction

  function automatic void expect_read(int bank, longint count);
    expected_reads[bank] += count;
  endfunction

  function automatic void expect_write(int bank, longint count);
    expected_writes[bank] += count;
  endfunction

  // Coarse bank of row r of f_l
  function automatic int field_bank(int level, int row);
    if (level == 1)
      return 4 + row % 2;
    if (level == 2)
      return row % 4;
    return (row + 2) % 4;
  endfunction

  // Accesses of a number of like passes, item by item, from the bank use
  // of each slot. Rows outside the level are not read.
  function automatic void expect_passes(int level, int kind, bit zero_start, longint copies, int rhs_base);
    int size;
    int words;
    int groups;
    int first;

    if (copies == 0)
      return;
    size   = 128 >> level;
    words  = 16 >> level;
    groups = (level == 0) ? 128 / lanes : size / 2;
    for (int g = 0; g < groups; g++) begin
      for (int w = 0; w < words; w++) begin
        if (level == 0) begin
          first = lanes * g;
          if (kind == PASS_CORRECT) begin
            for (int r = first; r < first + lanes; r++) begin
              expect_read(FINE_BANK + r % 8, copies);
              expect_write(FINE_BANK + r % 8, copies);
            end
            for (int r = first / 2 - 1; r <= first / 2 + lanes / 2; r++)
              if (r >= 0 && r < 64)
                expect_read(COARSE_BANK + r % 4, copies);
          end else begin
            if (!zero_start)
              for (int r = first - 1; r <= first + lanes; r++)
                if (r >= 0 && r < 128)
                  expect_read(FINE_BANK + r % 8, copies);
            for (int r = first; r < first + lanes; r++) begin
              expect_read(rhs_base + r % 8, copies);
              if (kind == PASS_RELAX)
                expect_write(FINE_BANK + r % 8, copies);
            end
            if (kind == PASS_RESIDUAL && w % 2 == 1)
              for (int j = 0; j < lanes / 2; j++)
                expect_write(COARSE_BANK + field_bank(1, first / 2 + j), copies);
          end
        end else begin
          first = 2 * g;
          if (kind == PASS_CORRECT) begin
            for (int r = g - 1; r <= g + 1; r++)
              if (r >= 0 && r < size / 2)
                expect_read(COARSE_BANK + r % 4, copies);
            for (int r = first; r < first + 2; r++) begin
              expect_read(COARSE_BANK + r % 4, copies);
              expect_write(COARSE_BANK + r % 4, copies);
            end
          end else begin
            if (!zero_start)
              for (int r = first - 1; r <= first + 2; r++)
                if (r >= 0 && r < size)
                  expect_read(COARSE_BANK + r % 4, copies);
            for (int r = first; r < first + 2; r++) begin
              expect_read(COARSE_BANK + field_bank(level, r), copies);
              if (kind == PASS_RELAX)
                expect_write(COARSE_BANK + r % 4, copies);
            end
            if (kind == PASS_RESIDUAL && w % 2 == 1)
              expect_write(COARSE_BANK + field_bank(level + 1, g), copies);
          end
        end
      end
    end
  endfunction

  // Every access of one tile: its fill, its solve and its output
  function automatic void expect_tile(int tile, int buffer);
    logic [31:0] solve_value;
    logic [31:0] box_value;
    int          vcycles;
    int          pre;
    int          post;
    int          bottom;
    int          sweeps;
    int          rhs_base;
    int          x0;
    int          x1;
    int          y0;
    int          y1;

    solve_value = config_value(tile_config[tile], 7);
    box_value   = config_value(tile_config[tile], 6);
    vcycles     = config_vcycles(tile_config[tile]);
    pre         = (solve_value[6:4] == 0) ? 1 : int'(solve_value[6:4]);
    post        = int'(solve_value[10:8]);
    bottom      = (solve_value[21:16] == 0) ? 1 : int'(solve_value[21:16]);
    sweeps      = 2 * (pre + post);
    rhs_base    = RHS_A_BANK + 8 * buffer;

    // Fill
    for (int b = 0; b < 8; b++)
      expect_write(rhs_base + b, 256);
    expect_write(LINE_BANK, 128 * 64);
    expect_read(LINE_BANK, 127 * 64);

    // Solve
    expect_passes(0, PASS_RELAX, 1'b1, 1, rhs_base);
    expect_passes(0, PASS_RELAX, 1'b0, vcycles * sweeps - 1, rhs_base);
    expect_passes(0, PASS_RESIDUAL, 1'b0, vcycles, rhs_base);
    expect_passes(0, PASS_CORRECT, 1'b0, vcycles, rhs_base);
    for (int level = 1; level < 4; level++) begin
      expect_passes(level, PASS_RELAX, 1'b1, vcycles, rhs_base);
      expect_passes(level, PASS_RELAX, 1'b0, vcycles * (sweeps - 1), rhs_base);
      expect_passes(level, PASS_RESIDUAL, 1'b0, vcycles, rhs_base);
      expect_passes(level, PASS_CORRECT, 1'b0, vcycles, rhs_base);
    end
    expect_passes(4, PASS_RELAX, 1'b1, vcycles, rhs_base);
    expect_passes(4, PASS_RELAX, 1'b0, vcycles * (2 * bottom - 1), rhs_base);

    // Height stream and box readback
    x0 = int'(box_value[6:0]);
    y0 = int'(box_value[14:8]);
    x1 = int'(box_value[22:16]);
    y1 = int'(box_value[30:24]);
    if (x0 > x1) begin
      x0 = int'(box_value[22:16]);
      x1 = int'(box_value[6:0]);
    end
    if (y0 > y1) begin
      y0 = int'(box_value[30:24]);
      y1 = int'(box_value[14:8]);
    end
    for (int b = 0; b < 8; b++)
      expect_read(FINE_BANK + b, 256);
    for (int r = y0; r <= y1; r++)
      expect_read(FINE_BANK + r % 8, (x1 >> 3) - (x0 >> 3) + 1);
  endfunction

  // Every bank, reads and writes apart, against the tiles since the last
  // rst_n release
  task automatic check_accesses();
    int tiles;

    for (int b = 0; b < BANKS; b++) begin
      expected_reads[b]  = 0;
      expected_writes[b] = 0;
      if (access_probe[b] == "")
        report($sformatf("macro accesses: no macro found for %s", bank_name(b)));
    end
    if (access_duplicate != "")
      report($sformatf("macro accesses: %s is a second macro of its bank", access_duplicate));
    if (access_unmapped != "")
      report($sformatf("macro accesses: %s is outside the bank map", access_unmapped));

    tiles = expected_tail - access_entry;
    for (int e = access_entry; e < expected_tail; e++)
      expect_tile(expected_tile[e], (e - access_entry) % 2);

    for (int b = 0; b < BANKS; b++) begin
      if (longint'(access_reads[b]) != expected_reads[b])
        report($sformatf("macro accesses: %s read %0d times in %0d tiles, the schedule gives %0d",
                         bank_name(b), access_reads[b], tiles, expected_reads[b]));
      if (longint'(access_writes[b]) != expected_writes[b])
        report($sformatf("macro accesses: %s written %0d times in %0d tiles, the schedule gives %0d",
                         bank_name(b), access_writes[b], tiles, expected_writes[b]));
    end
    $display("macro accesses checked on %0d banks, %0d tiles since rst_n", BANKS, tiles);
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    logic [31:0] build;

    access_counting = 1'b0;
    access_check    = $test$plusargs("access_counts");
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("positions=%d", sweep_positions));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    random_state  = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 32'h1;
    pclk_phase_ns = 0.5 + 9.0 * random_fraction();
    $display("test %s, case %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns",
             test_name, case_name, seed, clk_period_ns, pclk_phase_ns);

    load_case(case_name);
    case_tiles = tile_count;
    if ($value$plusargs("case2=%s", second_case))
      load_case(second_case);
    start_clocks();

    // Both resets, released at unrelated times
    if (test_name == "reset_min") begin
      rst_n   = 1'b1;
      presetn = 1'b1;
      #(20.0 + 30.0 * random_fraction());
      fork
        automatic real clk_delay = 10.0 * random_fraction();
        automatic real apb_delay = 10.0 * random_fraction();
        begin
          #(clk_delay);
          clk_reset_pulse(16.0*clk_period_ns);
        end
        begin
          #(apb_delay);
          apb_reset_pulse(4.0*PCLK_PERIOD_NS);
        end
      join
    end else begin
      rst_n   = 1'b0;
      presetn = 1'b0;
      repeat (3)
        @(posedge clk);
      checking = 1'b1;
      fork
        begin
          #(20.0*clk_period_ns + clk_period_ns * random_fraction());
          rst_n = 1'b1;
          clk_release_time = $realtime;
        end
        begin
          #(5.0*PCLK_PERIOD_NS + PCLK_PERIOD_NS * random_fraction());
          presetn = 1'b1;
          apb_release_time = $realtime;
        end
      join
    end
    live_config  = -1;
    ready_mode   = (test_name == "random") ? 1 : 0;
    stream_abort = 1'b0;
    wait_reset_settle();
    last_progress = cycle;
    apb_read(ADDR_BUILD, build);
    lanes = int'(build[3:0]);

    case (test_name)
      "workload":         run_workload();
      "backpressure":     run_backpressure();
      "config":           run_play(0);
      "edges":            run_play(0);
      "last":             run_play(0);
      "boxes":            run_play(0);
      "random":           run_play(1);
      "apb":              run_apb();
      // Each reset run goes on to a COMMIT placed just after its own reset
      "reset_clk": begin
        run_reset_clk();
        run_commit_reset(1'b0);
        run_commit_cascade();
      end
      "reset_apb": begin
        run_reset_apb();
        run_commit_reset(1'b1);
        run_reset_apb_access();
      end
      "reset_min":        run_reset_min();
      "commit_reset_clk": run_commit_reset(1'b0);
      "commit_reset_apb": run_commit_reset(1'b1);
      "commit_cascade":   run_commit_cascade();
      "reset_apb_access": run_reset_apb_access();
      default:            fail_now($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may come out
    repeat (300)
      @(posedge clk);
    if (height_head != expected_tail || record_head != expected_tail)
      report($sformatf("%0d tiles still owed at the end", expected_tail - record_head));
    if (access_check)
      check_accesses();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d records and %0d height words checked, %0d errors", records_total, words_total, errors);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
