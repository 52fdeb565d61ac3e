// ======================================================================
// tb_solver.sv
// Unit testbench of the solver against section 4 arithmetic
// ======================================================================

module tb_solver
  import tru_pkg::*;
#(
  parameter int LANES = 4
);

  // ====================================================================
  // Clock, reset and device
  // ====================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.357 clk = !clk;

  logic               pass_valid = 1'b0;
  logic               pass_ready;
  logic [2:0]         pass_level = '0;
  logic [1:0]         pass_kind = '0;
  logic               pass_colour = 1'b0;
  logic               pass_zero_start = 1'b0;
  logic               pass_buffer = 1'b0;
  logic               solver_idle;
  logic [7:0]         rhs_rd_req;
  logic [8*8-1:0]     rhs_rd_addr;
  logic               rhs_rd_buffer;
  logic [8*128-1:0]   rhs_rd_data;
  logic               rb_req = 1'b0;
  logic [6:0]         rb_row = '0;
  logic [3:0]         rb_word = '0;
  logic               rb_valid;
  logic [127:0]       rb_data;

  tru_solver #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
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
  // RHS buffer with the wrapper's read timing
  // ====================================================================

  logic [127:0] rhs_memory [8][256];
  logic [7:0]   rhs_req_q;
  logic [7:0]   rhs_addr_q [8];
  logic [7:0]   rhs_read_q;
  logic [127:0] rhs_macro [8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      rhs_req_q[b]  <= rhs_rd_req[b];
      rhs_addr_q[b] <= rhs_rd_addr[8*b +: 8];
      rhs_read_q[b] <= rhs_req_q[b];
      if (rhs_req_q[b]) begin
        rhs_macro[b] <= rhs_memory[b][rhs_addr_q[b]];
      end
      if (rhs_read_q[b]) begin
        rhs_rd_data[128*b +: 128] <= rhs_macro[b];
      end
    end
  end

  // ====================================================================
  // Reference arithmetic
  // ====================================================================

  int model_h [5][128][128];
  int model_f [5][128][128];
  int scratch [128][128];

  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int side(input int level);
    return 128 >> level;
  endfunction

  // Neighbour height with the Neumann ghost
  function automatic int neighbour(input int level, input int r, input int c, input int r0,
                                   input int c0, input bit zero_start);
    if (zero_start) begin
      return 0;
    end
    if (r < 0 || c < 0 || r >= side(level) || c >= side(level)) begin
      return model_h[level][r0][c0];
    end
    return model_h[level][r][c];
  endfunction

  function automatic int mean4();
    automatic int total = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        total += model_f[4][r][c];
      end
    end
    return (total + 32) >>> 6;
  endfunction

  function automatic int neighbour_sum(input int level, input int r, input int c, input bit zero_start);
    return neighbour(level, r - 1, c, r, c, zero_start) + neighbour(level, r + 1, c, r, c, zero_start)
         + neighbour(level, r, c - 1, r, c, zero_start) + neighbour(level, r, c + 1, r, c, zero_start);
  endfunction

  task automatic model_relax(input int level, input int colour, input bit zero_start);
    automatic int n = side(level);
    automatic int mean = (level == 4) ? mean4() : 0;
    for (int r = 0; r < n; r++) begin
      for (int c = 0; c < n; c++) begin
        if (((r + c) & 1) == colour) begin
          automatic int rhs = model_f[level][r][c];
          if (level == 4) begin
            rhs = sat16(rhs - mean);
          end
          scratch[r][c] = sat16((neighbour_sum(level, r, c, zero_start) - rhs + 2) >>> 2);
        end else begin
          scratch[r][c] = zero_start ? 0 : model_h[level][r][c];
        end
      end
    end
    for (int r = 0; r < n; r++) begin
      for (int c = 0; c < n; c++) begin
        model_h[level][r][c] = scratch[r][c];
      end
    end
  endtask

  task automatic model_residual(input int level);
    automatic int n = side(level);
    for (int i = 0; i < n / 2; i++) begin
      for (int j = 0; j < n / 2; j++) begin
        automatic longint total = 0;
        for (int r = 2 * i; r < 2 * i + 2; r++) begin
          for (int c = 2 * j; c < 2 * j + 2; c++) begin
            total += model_f[level][r][c] - (neighbour_sum(level, r, c, 0) - 4 * model_h[level][r][c]);
          end
        end
        model_f[level + 1][i][j] = sat16(total);
      end
    end
  endtask

  task automatic model_correct(input int level);
    automatic int n = side(level);
    automatic int m = n / 2;
    for (int r = 0; r < n; r++) begin
      for (int c = 0; c < n; c++) begin
        automatic int i  = r >> 1;
        automatic int j  = c >> 1;
        automatic int ii = (r % 2 == 0) ? i - 1 : i + 1;
        automatic int jj = (c % 2 == 0) ? j - 1 : j + 1;
        automatic bit row_in = (ii >= 0 && ii < m);
        automatic bit col_in = (jj >= 0 && jj < m);
        automatic int a = model_h[level + 1][i][j];
        automatic int b = row_in ? model_h[level + 1][ii][j] : a;
        automatic int d = col_in ? model_h[level + 1][i][jj] : a;
        automatic int e = (row_in && col_in) ? model_h[level + 1][ii][jj] : a;
        automatic int p = (9 * a + 3 * b + 3 * d + e + 8) >>> 4;
        model_h[level][r][c] = sat16(model_h[level][r][c] + p);
      end
    end
  endtask

  // ====================================================================
  // Pass list of spec section 4.6
  // ====================================================================

  typedef struct {
    int level;
    int kind;
    int colour;
    bit zero_start;
  } pass_t;

  pass_t passes [$];
  int    n_pre    = 2;
  int    n_post   = 1;
  int    n_bottom = 24;

  task automatic add_pass(input int level, input int kind, input int colour, input bit zero_start);
    pass_t entry;
    entry.level      = level;
    entry.kind       = kind;
    entry.colour     = colour;
    entry.zero_start = zero_start;
    passes.push_back(entry);
  endtask

  task automatic add_vcycle(input int level, input bit first_of_tile);
    if (level == 4) begin
      for (int s = 0; s < n_bottom; s++) begin
        add_pass(4, PASS_RELAX, 0, s == 0);
        add_pass(4, PASS_RELAX, 1, 0);
      end
      return;
    end
    for (int s = 0; s < n_pre; s++) begin
      add_pass(level, PASS_RELAX, 0, s == 0 && (level > 0 || first_of_tile));
      add_pass(level, PASS_RELAX, 1, 0);
    end
    add_pass(level, PASS_RESIDUAL, 0, 0);
    add_vcycle(level + 1, 0);
    add_pass(level, PASS_CORRECT, 0, 0);
    for (int s = 0; s < n_post; s++) begin
      add_pass(level, PASS_RELAX, 0, 0);
      add_pass(level, PASS_RELAX, 1, 0);
    end
  endtask

  task automatic model_pass(input pass_t entry);
    case (entry.kind)
      PASS_RELAX:    model_relax(entry.level, entry.colour, entry.zero_start);
      PASS_RESIDUAL: model_residual(entry.level);
      default:       model_correct(entry.level);
    endcase
  endtask

  // ====================================================================
  // Views of the device's banks
  // ====================================================================

  function automatic logic [127:0] fine_word(input int bank, input int address);
    case (bank)
      0:       return dut.u_fine_bank[0].u_macro.mem[address];
      1:       return dut.u_fine_bank[1].u_macro.mem[address];
      2:       return dut.u_fine_bank[2].u_macro.mem[address];
      3:       return dut.u_fine_bank[3].u_macro.mem[address];
      4:       return dut.u_fine_bank[4].u_macro.mem[address];
      5:       return dut.u_fine_bank[5].u_macro.mem[address];
      6:       return dut.u_fine_bank[6].u_macro.mem[address];
      default: return dut.u_fine_bank[7].u_macro.mem[address];
    endcase
  endfunction

  function automatic logic [127:0] coarse_word(input int bank, input int address);
    case (bank)
      0:       return dut.u_coarse_bank[0].u_macro.mem[address];
      1:       return dut.u_coarse_bank[1].u_macro.mem[address];
      2:       return dut.u_coarse_bank[2].u_macro.mem[address];
      3:       return dut.u_coarse_bank[3].u_macro.mem[address];
      4:       return dut.u_coarse_bank[4].u_macro.mem[address];
      default: return dut.u_coarse_bank[5].u_macro.mem[address];
    endcase
  endfunction

  localparam int HEIGHT_BASE [5] = '{0, 0, 128, 160, 168};
  localparam int FIELD_BASE  [5] = '{0, 0, 176, 208, 216};

  function automatic int device_height(input int level, input int r, input int c);
    automatic logic [127:0] word;
    if (level == 0) begin
      word = fine_word(r % 8, 16 * (r / 8) + c / 8);
    end else begin
      word = coarse_word(r % 4, HEIGHT_BASE[level] + (r / 4) * (16 >> level) + c / 8);
    end
    return int'($signed(word[16 * (c % 8) +: 16]));
  endfunction

  function automatic int device_field(input int level, input int r, input int c);
    automatic logic [127:0] word;
    if (level == 1) begin
      word = coarse_word(4 + r % 2, (r / 2) * 8 + c / 8);
    end else begin
      word = coarse_word((r + (level >= 3 ? 2 : 0)) % 4, FIELD_BASE[level] + (r / 4) * (16 >> level) + c / 8);
    end
    return int'($signed(word[16 * (c % 8) +: 16]));
  endfunction

  int errors = 0;
  task automatic compare_level(input int level, input bit field, input string what);
    automatic int bad = 0;
    for (int r = 0; r < side(level); r++) begin
      for (int c = 0; c < side(level); c++) begin
        automatic int got  = field ? device_field(level, r, c) : device_height(level, r, c);
        automatic int want = field ? model_f[level][r][c] : model_h[level][r][c];
        if (got != want) begin
          if (bad < 5) begin
            $display("MISMATCH %s level %0d (%0d, %0d): device %0d, model %0d", what, level, r, c, got, want);
          end
          bad++;
        end
      end
    end
    errors += bad;
  endtask

  // ====================================================================
  // Test inputs
  // ====================================================================

  // Divergence of the slopes of a tilted bump, built as in section 3
  task automatic load_surface(input int seed);
    automatic real height [128][128];
    automatic int  slope_x [128][128];
    automatic int  slope_y [128][128];
    automatic real centre_r = 40.0 + (seed % 50);
    automatic real centre_c = 70.0 - (seed % 30);
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 128; c++) begin
        automatic real dr = r - centre_r;
        automatic real dc = c - centre_c;
        height[r][c] = 3000.0 * $exp(-(dr * dr + dc * dc) / 450.0) + 6.0 * r - 4.0 * c;
      end
    end
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 128; c++) begin
        slope_x[r][c] = (c < 127) ? int'($rtoi(height[r][c + 1] - height[r][c])) : 0;
        slope_y[r][c] = (r < 127) ? int'($rtoi(height[r + 1][c] - height[r][c])) : 0;
      end
    end
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 128; c++) begin
        automatic int left = (c > 0) ? slope_x[r][c - 1] : 0;
        automatic int up   = (r > 0) ? slope_y[r - 1][c] : 0;
        model_f[0][r][c] = sat16(slope_x[r][c] - left + slope_y[r][c] - up);
      end
    end
  endtask

  // Full-scale noise, which drives every saturation
  task automatic load_noise(input int seed);
    automatic int unused = $urandom(seed);
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 128; c++) begin
        model_f[0][r][c] = int'($signed(16'($urandom())));
      end
    end
  endtask

  task automatic write_rhs();
    for (int r = 0; r < 128; r++) begin
      for (int w = 0; w < 16; w++) begin
        automatic logic [127:0] word;
        for (int i = 0; i < 8; i++) begin
          word[16 * i +: 16] = 16'(model_f[0][r][8 * w + i]);
        end
        rhs_memory[r % 8][16 * (r / 8) + w] = word;
      end
    end
  endtask

  // ====================================================================
  // Pass driver
  // ====================================================================

  task automatic send_pass(input pass_t entry);
    pass_valid      <= 1'b1;
    pass_level      <= 3'(entry.level);
    pass_kind       <= 2'(entry.kind);
    pass_colour     <= 1'(entry.colour);
    pass_zero_start <= entry.zero_start;
    @(posedge clk);
    while (!pass_ready) begin
      @(posedge clk);
    end
    pass_valid <= 1'b0;
  endtask

  task automatic wait_idle();
    repeat (4) @(posedge clk);
    while (!solver_idle) begin
      @(posedge clk);
    end
  endtask

  // Fine heights through the readback port, checked against the model
  task automatic check_readback();
    automatic int bad = 0;
    fork
      begin
        for (int r = 0; r < 128; r++) begin
          for (int w = 0; w < 16; w++) begin
            rb_req  <= 1'b1;
            rb_row  <= 7'(r);
            rb_word <= 4'(w);
            @(posedge clk);
          end
        end
        rb_req <= 1'b0;
      end
      begin
        for (int n = 0; n < 2048; n++) begin
          @(posedge clk);
          while (!rb_valid) begin
            @(posedge clk);
          end
          for (int i = 0; i < 8; i++) begin
            automatic int got  = int'($signed(rb_data[16 * i +: 16]));
            automatic int want = model_h[0][n / 16][8 * (n % 16) + i];
            if (got != want) begin
              if (bad < 5) begin
                $display("MISMATCH readback (%0d, %0d): device %0d, model %0d", n / 16, 8 * (n % 16) + i, got, want);
              end
              bad++;
            end
          end
        end
      end
    join
    errors += bad;
  endtask

  // ====================================================================
  // Test sequence
  // ====================================================================

  // Cycle of every pass start, for the budget by level
  longint pass_start [$];
  longint cycle = 0;

  int queue_peak = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (int'(dut.u_restrict.count) > queue_peak) begin
      queue_peak = int'(dut.u_restrict.count);
    end
    if (dut.u_schedule.start) begin
      pass_start.push_back(cycle);
    end
  end

  task automatic report_budget(input longint end_cycle, input int vcycles);
    automatic longint level_cycles [5][3];
    automatic int     level_passes [5][3];
    foreach (passes[n]) begin
      automatic longint finish = (n + 1 < pass_start.size()) ? pass_start[n + 1] : end_cycle;
      level_cycles[passes[n].level][passes[n].kind] += finish - pass_start[n];
      level_passes[passes[n].level][passes[n].kind] += 1;
    end
    $display("level  kind      passes  cycles a V-cycle");
    for (int l = 0; l < 5; l++) begin
      for (int k = 0; k < 3; k++) begin
        if (level_passes[l][k] != 0) begin
          $display("%0d      %s  %6d  %6d", l, k == 0 ? "relax   " : (k == 1 ? "residual" : "correct "),
                   level_passes[l][k] / vcycles, level_cycles[l][k] / vcycles);
        end
      end
    end
  endtask

  // RHS and final heights for the cross-check with the reference model
  task automatic write_dump(input string name);
    automatic int file = $fopen(name, "w");
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 128; c++) begin
        $fwrite(file, "%0d %0d\n", model_f[0][r][c], device_height(0, r, c));
      end
    end
    $fclose(file);
  endtask

  string dump_file;

  initial begin
    automatic int    seed    = 1;
    automatic int    vcycles = 4;
    automatic string mode    = "stream";
    automatic string inputs  = "surface";
    automatic longint start_cycle;
    automatic longint cycle_count;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vcycles=%d", vcycles));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("inputs=%s", inputs));
    void'($value$plusargs("n_pre=%d", n_pre));
    void'($value$plusargs("n_post=%d", n_post));
    void'($value$plusargs("n_bottom=%d", n_bottom));

    if (inputs == "noise") begin
      load_noise(seed);
    end else begin
      load_surface(seed);
    end
    write_rhs();
    for (int v = 0; v < vcycles; v++) begin
      add_vcycle(0, v == 0);
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    start_cycle = cycle;
    if (mode == "step") begin
      // One pass at a time, every level checked after every pass
      foreach (passes[n]) begin
        send_pass(passes[n]);
        wait_idle();
        model_pass(passes[n]);
        if (passes[n].kind == PASS_RESIDUAL) begin
          compare_level(passes[n].level + 1, 1, "f");
        end else if (passes[n].level > 0) begin
          compare_level(passes[n].level, 1, "f");
          compare_level(passes[n].level, 0, "h");
        end else begin
          compare_level(passes[n].level, 0, "h");
        end
        if (errors != 0) begin
          $display("FAIL at pass %0d (level %0d kind %0d colour %0d)", n, passes[n].level,
                   passes[n].kind, passes[n].colour);
          $finish;
        end
      end
    end else begin
      // Back to back, as the sequencer issues them
      foreach (passes[n]) begin
        send_pass(passes[n]);
      end
      wait_idle();
      foreach (passes[n]) begin
        model_pass(passes[n]);
      end
    end
    cycle_count = cycle - start_cycle;
    if (mode == "stream") begin
      report_budget(cycle, vcycles);
    end
    check_readback();

    if ($value$plusargs("dump=%s", dump_file)) begin
      write_dump(dump_file);
    end
    $display("LANES %0d, %0d V-cycles, %0d passes, %0d cycles, %0d cycles a V-cycle, queue peak %0d",
             LANES, vcycles, passes.size(), cycle_count, cycle_count / vcycles, queue_peak);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d mismatches", errors);
    end
    $finish;
  end

endmodule
