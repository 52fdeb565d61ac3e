// ======================================================================
// reset_x_tb.sv
// Control outputs known after reset from unknown state
// ======================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ====================================================================
  // Clocks, reset lengths and check window
  // ====================================================================

  localparam realtime CLK_PERIOD      = 0.714;
  localparam realtime PCLK_PERIOD     = 10.0;
  localparam int      RST_CYCLES      = 16;
  localparam int      PRESET_CYCLES   = 4;
  localparam int      CHECK_CYCLES    = 600;
  localparam int      MIN_PCLK_CHECKS = 20;
  localparam realtime TIME_LIMIT      = 2000.0;

  // The resets fall this long after a clk edge, so that neither falls or
  // rises on an edge of either clock.
  localparam realtime FALL_OFFSET = 0.3;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_GAIN_AB    = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h044;
  localparam logic [11:0] ADDR_SOLVE_TIME = 12'h048;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'hFFC;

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
  // Judged outputs
  // ====================================================================

  localparam int OUTPUTS = 6;
  localparam int DATA    = 4;

  typedef enum int {CLK_DOMAIN, PCLK_DOMAIN} domain_t;

  string   output_name   [OUTPUTS] = '{"det_ready", "hgt_tvalid", "hgt_tlast",
                                       "att_valid", "apb_pready", "apb_pslverr"};
  domain_t output_domain [OUTPUTS] = '{CLK_DOMAIN, CLK_DOMAIN, CLK_DOMAIN,
                                       CLK_DOMAIN, PCLK_DOMAIN, PCLK_DOMAIN};
  bit      output_gated  [OUTPUTS] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
  string   data_name     [DATA]    = '{"hgt_tdata", "att_data", "apb_prdata", "scan_out"};

  logic [OUTPUTS-1:0] control;

  assign control = {apb_pslverr, apb_pready, att_valid, hgt_tlast, hgt_tvalid, det_ready};

  int      checks          [OUTPUTS] = '{default: 0};
  int      unknowns        [OUTPUTS] = '{default: 0};
  int      highs           [OUTPUTS] = '{default: 0};
  int      gating_failures [OUTPUTS] = '{default: 0};
  int      settled_edges   [OUTPUTS] = '{default: 0};
  realtime first_unknown   [OUTPUTS];
  realtime first_high      [OUTPUTS];
  int      data_edges      [DATA]    = '{default: 0};
  int      data_seen_x     [DATA]    = '{default: 0};
  int      data_checks     [DATA]    = '{default: 0};
  int      data_unknowns   [DATA]    = '{default: 0};

  // ====================================================================
  // Reset progress
  // ====================================================================

  // Edges of each clock are counted from the fall of its own reset. An
  // output is judged once its reset has lasted the minimum length, and from
  // then on to the end, in reset and after it.
  bit rst_fallen      = 1'b0;
  bit preset_fallen   = 1'b0;
  bit rst_released    = 1'b0;
  bit preset_released = 1'b0;
  int rst_edges       = 0;
  int preset_edges    = 0;
  int clk_checked     = 0;
  int pclk_checked    = 0;
  int access_checked  = 0;
  int gating_samples  = 0;

  function automatic int own_edges(int index);
    return (output_domain[index] == CLK_DOMAIN) ? rst_edges : preset_edges;
  endfunction

  function automatic bit own_reset_fallen(int index);
    return (output_domain[index] == CLK_DOMAIN) ? rst_fallen : preset_fallen;
  endfunction

  function automatic bit judged(int index);
    if (output_domain[index] == CLK_DOMAIN) begin
      return rst_fallen && (rst_edges >= RST_CYCLES);
    end
    return preset_fallen && (preset_edges >= PRESET_CYCLES);
  endfunction

  // Every sample from the fall of its own reset on also gives the number of
  // edges of its own clock after which an output stays known, which shows
  // the margin against the minimum reset length.
  function automatic void check_controls(string where);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (own_reset_fallen(index) && $isunknown(control[index])) begin
        settled_edges[index] = own_edges(index) + 1;
      end
      if (judged(index)) begin
        checks[index]++;
        if ($isunknown(control[index])) begin
          if (unknowns[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("%0.3f ns: %s is %b %s", $realtime, output_name[index], control[index], where);
          end
          unknowns[index]++;
        end else if (control[index]) begin
          if (highs[index] == 0) begin
            first_high[index] = $realtime;
          end
          highs[index]++;
        end
      end
    end
  endfunction

  // det_ready, hgt_tvalid and att_valid must be 0 from the fall of rst_n to
  // its release. Every change in that window follows a clock or reset edge
  // of this bench, so the settled values are sampled 1 ps after the fall,
  // before every edge of either clock, and at the release.
  function automatic void check_gating(string where);
    if (rst_fallen && rst_n === 1'b0) begin
      gating_samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_gated[index] && control[index] !== 1'b0) begin
          if (gating_failures[index] == 0) begin
            $display("%0.3f ns: %s is %b %s while rst_n is low", $realtime, output_name[index],
                     control[index], where);
          end
          gating_failures[index]++;
        end
      end
    end
  endfunction

  function automatic void note_data(int index, logic [127:0] value, logic valid);
    data_edges[index]++;
    if ($isunknown(value)) begin
      data_seen_x[index]++;
    end
    if (valid === 1'b1) begin
      data_checks[index]++;
      if ($isunknown(value)) begin
        if (data_unknowns[index] == 0) begin
          $display("%0.3f ns: %s holds unknown bits while its valid is high", $realtime,
                   data_name[index]);
        end
        data_unknowns[index]++;
      end
    end
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // Outputs are sampled in the time step of each rising edge, before the
  // edge, which is the value that a receiving flop takes.
  always begin
    #(CLK_PERIOD / 2);
    check_gating("before a clk edge");
    if (rst_fallen) begin
      check_controls("at a clk edge");
      clk_checked += rst_released;
      note_data(0, hgt_tdata, hgt_tvalid);
      note_data(1, 128'(att_data), att_valid);
      note_data(3, 128'(scan_out), 1'b0);
    end
    clk = 1'b1;
    if (rst_fallen) begin
      rst_edges++;
    end
    #(CLK_PERIOD / 2);
    check_gating("before a clk edge");
    clk = 1'b0;
  end

  always begin
    #(PCLK_PERIOD / 2);
    check_gating("before a pclk edge");
    if (rst_fallen || preset_fallen) begin
      check_controls("at a pclk edge");
      pclk_checked += preset_released;
      note_data(2, 128'(apb_prdata), apb_psel && apb_penable && apb_pready);
      if (preset_edges >= PRESET_CYCLES && apb_psel && apb_penable) begin
        access_checked++;
      end
    end
    pclk = 1'b1;
    if (preset_fallen) begin
      preset_edges++;
    end
    #(PCLK_PERIOD / 2);
    check_gating("before a pclk edge");
    pclk = 1'b0;
  end

  // ====================================================================
  // APB reads
  // ====================================================================

  task automatic apb_read(logic [11:0] address);
    @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  realtime rst_release;
  realtime preset_release;
  int      rst_held;
  int      preset_held;

  initial begin
    // Power-up with both resets high and every register unknown. The resets
    // fall after the first clk edge, before the synchronizer could release
    // the clk domain from its unknown state.
    @(posedge clk);
    #(FALL_OFFSET);

    fork
      begin
        rst_fallen = 1'b1;
        rst_n      = 1'b0;
        #0.001;
        check_gating("after the fall");
        #(RST_CYCLES * CLK_PERIOD - 0.001);
        check_gating("at the release");
        check_controls("at the release");
        rst_held     = rst_edges;
        rst_n        = 1'b1;
        rst_released = 1'b1;
        rst_release  = $realtime;
      end
      begin
        preset_fallen = 1'b1;
        presetn       = 1'b0;
        #(PRESET_CYCLES * PCLK_PERIOD);
        check_controls("at the release");
        preset_held     = preset_edges;
        presetn         = 1'b1;
        preset_released = 1'b1;
        preset_release  = $realtime;
      end
    join

    // Reads of a constant, a shadow, the status and an unmapped address,
    // once the pclk domain has left reset
    fork
      begin
        repeat (3) @(posedge pclk);
        apb_read(ADDR_ID);
        apb_read(ADDR_GAIN_AB);
        apb_read(ADDR_STATUS);
        apb_read(ADDR_SOLVE_TIME);
        apb_read(ADDR_UNMAPPED);
      end
      begin
        // Receivers hold back for the first half of the window
        repeat (CHECK_CYCLES / 2) @(posedge clk);
        hgt_tready = 1'b1;
        att_ready  = 1'b1;
        repeat (CHECK_CYCLES - CHECK_CYCLES / 2) @(posedge clk);
      end
    join
    while (pclk_checked < MIN_PCLK_CHECKS) begin
      @(posedge pclk);
    end
    @(negedge clk);

    report();
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("FAIL: reset_x, time-out at %0.3f ns", $realtime);
    $fatal(1, "time-out");
  end

  // ====================================================================
  // Summary
  // ====================================================================

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 12) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void report();
    int    total_checks   = checks.sum();
    int    total_unknowns = unknowns.sum();
    int    total_gating   = gating_failures.sum();
    int    total_data     = data_unknowns.sum();
    int    failed_outputs = 0;
    string gating;
    string first;

    $display("");
    $display("control       checks  unknown     high  gating  known after  first unknown (ns)  first high (ns)");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] > 0 || gating_failures[index] > 0) begin
        failed_outputs++;
      end
      gating = output_gated[index] ? $sformatf("%0d", gating_failures[index]) : "-";
      first  = (unknowns[index] > 0) ? $sformatf("%0.3f", first_unknown[index]) : "-";
      $display("%s %7d %8d %8d %7s %12s %19s %16s", padded(output_name[index]), checks[index],
               unknowns[index], highs[index], gating,
               $sformatf("%0d %s", settled_edges[index],
                         (output_domain[index] == CLK_DOMAIN) ? "clk" : "pclk"),
               first,
               (highs[index] > 0) ? $sformatf("%0.3f", first_high[index]) : "-");
    end
    $display("");
    $display("data          edges  unknown  valid checks  unknown while valid");
    for (int index = 0; index < DATA; index++) begin
      $display("%s %7d %8d %13d %20d", padded(data_name[index]), data_edges[index],
               data_seen_x[index], data_checks[index], data_unknowns[index]);
    end
    $display("");
    $display("rst_n low over %0d clk edges, released at %0.3f ns", rst_held, rst_release);
    $display("presetn low over %0d pclk edges, released at %0.3f ns", preset_held, preset_release);
    $display("gating samples while rst_n is low: %0d", gating_samples);
    $display("APB access edges: %0d", access_checked);

    if (rst_held != RST_CYCLES || preset_held != PRESET_CYCLES) begin
      $display("FAIL: reset_x, resets held %0d clk and %0d pclk edges, not %0d and %0d",
               rst_held, preset_held, RST_CYCLES, PRESET_CYCLES);
      $fatal(1, "wrong reset lengths");
    end
    if (clk_checked < CHECK_CYCLES || pclk_checked < MIN_PCLK_CHECKS) begin
      $display("FAIL: reset_x, too few edges checked after the release (%0d clk, %0d pclk)",
               clk_checked, pclk_checked);
      $fatal(1, "too few checks");
    end

    if (total_unknowns == 0 && total_gating == 0 && total_data == 0) begin
      $display("PASS: reset_x, %0d control outputs known at %0d checks, %0d clk and %0d pclk edges after the release, gated outputs 0 at %0d samples in reset",
               OUTPUTS, total_checks, clk_checked, pclk_checked, gating_samples);
    end else begin
      $display("FAIL: reset_x, %0d of %0d control outputs failed, %0d unknown of %0d checks, %0d gating failures, %0d unknown data while valid",
               failed_outputs, OUTPUTS, total_unknowns, total_checks, total_gating, total_data);
      $fatal(1, "control outputs not known after reset");
    end
  endfunction

endmodule
