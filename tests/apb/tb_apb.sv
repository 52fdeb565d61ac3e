// ======================================================================
// tb_apb.sv
// Unit testbench of APB read data and error timing
// ======================================================================

`timescale 1ps / 1ps

module tb_apb;

  import tru_pkg::*;

  localparam int PCLK_HALF = 5000;
  localparam int TRANSFERS = 2000;

  // ====================================================================
  // Clock, reset and registers
  // ====================================================================

  logic pclk           = 1'b0;
  logic prst           = 1'b1;
  logic clk_reset_done = 1'b1;

  always #(PCLK_HALF) pclk = !pclk;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  tru_config_t held_config;
  logic        config_toggle;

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
    .status_toggle     (1'b0),
    .status_tiles      (8'd0),
    .status_early      (1'b0),
    .status_missing    (1'b0),
    .status_pit        (1'b0),
    .status_solve_time (24'd0)
  );

  // ====================================================================
  // Register model
  // ====================================================================

  // Address, writable bits and reset value of every listed register.
  // STATUS and SOLVE_TIME read 0 because no status arrives.
  localparam int REGISTERS = 14;

  localparam logic [11:0] ADDRESS [REGISTERS] = '{
    12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
    12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h048
  };

  localparam logic [31:0] WRITABLE [REGISTERS] = '{
    32'h0000_0000, 32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'h7F7F_7F7F, 32'h003F_077F, 32'hFFFF_000F, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h5452_5531, 32'h0000_0004, 32'h1000_1000, 32'h1000_1000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0400,
    32'h0400_0000, 32'h4F4F_3030, 32'h0018_0124, 32'h0010_0004, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  logic [31:0] model [REGISTERS];

  function automatic int index_of(input logic [11:0] address);
    for (int i = 0; i < REGISTERS; i++)
      if (ADDRESS[i] == address)
        return i;
    return -1;
  endfunction

  // The held set that a COMMIT of the model's shadow registers gives
  function automatic tru_config_t model_config();
    tru_config_t set;
    set.gain_a         = model[2][15:0];
    set.gain_b         = model[2][31:16];
    set.gain_c         = model[3][15:0];
    set.gain_d         = model[3][31:16];
    set.offset_a       = model[4][13:0];
    set.offset_b       = model[4][29:16];
    set.offset_c       = model[5][13:0];
    set.offset_d       = model[5][29:16];
    set.m00            = model[6][15:0];
    set.m01            = model[6][31:16];
    set.m10            = model[7][15:0];
    set.m11            = model[7][31:16];
    set.box_x0         = model[8][6:0];
    set.box_y0         = model[8][14:8];
    set.box_x1         = model[8][22:16];
    set.box_y1         = model[8][30:24];
    set.vcycles        = model[9][3:0];
    set.pre_sweeps     = model[9][6:4];
    set.post_sweeps    = model[9][10:8];
    set.bottom_sweeps  = model[9][21:16];
    set.ring_width     = model[10][3:0];
    set.area_threshold = model[10][31:16];
    return set;
  endfunction

  function automatic logic [11:0] random_address();
    if ($urandom_range(0, 4) == 0)
      return 12'($urandom);
    return ADDRESS[$urandom_range(0, REGISTERS - 1)];
  endfunction

  // ====================================================================
  // Checking
  // ====================================================================

  int errors = 0;
  int checked_access = 0;
  int checked_after = 0;
  int checked_idle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // Each cycle is judged at the falling edge, from the inputs and outputs
  // of that cycle and the kind of the cycle before it. prst changes just
  // after rising edges, as the synchronizer output does.
  logic        was_access = 1'b0;
  logic        was_idle = 1'b0;
  logic        was_reset = 1'b1;
  logic [11:0] access_address;
  logic [31:0] access_prdata;
  logic        access_pslverr;

  // The held set may only change to the shadow set of the last COMMIT
  // access, however long the spacing holds that COMMIT back.
  tru_config_t committed = CONFIG_RESET;
  tru_config_t last_held = CONFIG_RESET;
  int          commit_age = 0;
  int          checked_commit = 0;
  bit          pready_reported = 1'b0;

  always @(negedge pclk) begin
    int index;

    // apb_pready follows prst, with one message for each reset so that
    // later faults are shown
    if (!was_reset)
      pready_reported = 1'b0;
    if (apb_pready !== !prst && !pready_reported) begin
      fail($sformatf("apb_pready is %b with prst %b", apb_pready, prst));
      pready_reported = prst;
    end

    // Access phase that completes at the next rising edge
    if (apb_pready && apb_psel && apb_penable) begin
      index = index_of(apb_paddr);
      checked_access++;
      if (apb_pslverr !== (index < 0))
        fail($sformatf("apb_pslverr %b in the access to 0x%03h", apb_pslverr, apb_paddr));
      if (!apb_pwrite && apb_prdata !== ((index < 0) ? 32'd0 : model[index]))
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", apb_paddr, apb_prdata,
                       (index < 0) ? 32'd0 : model[index]));
      if (apb_pwrite && apb_paddr == 12'h040 && apb_pwdata[0]) begin
        committed  = model_config();
        commit_age = 0;
      end
      if (apb_pwrite && index >= 0)
        model[index] = (model[index] & ~WRITABLE[index]) | (apb_pwdata & WRITABLE[index]);
    end

    // Cycle after an access phase
    if (!prst && was_access) begin
      checked_after++;
      if (apb_prdata !== access_prdata || apb_pslverr !== access_pslverr)
        fail($sformatf("apb_prdata 0x%08h and apb_pslverr %b in the cycle after the access to 0x%03h, expected 0x%08h and %b",
                       apb_prdata, apb_pslverr, access_address, access_prdata, access_pslverr));
    end

    // Cycle after one without apb_psel
    if (!prst && !was_reset && was_idle) begin
      checked_idle++;
      if (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0)
        fail($sformatf("apb_prdata 0x%08h and apb_pslverr %b after a cycle without apb_psel, expected 0",
                       apb_prdata, apb_pslverr));
    end

    // Held set against the last COMMIT
    if (prst) begin
      foreach (model[i])
        model[i] = RESET_VALUE[i];
      committed  = CONFIG_RESET;
      commit_age = 0;
    end else begin
      if (held_config !== last_held && held_config !== committed)
        fail($sformatf("held set changed to one that no COMMIT gave (box 0x%02h 0x%02h 0x%02h 0x%02h, committed 0x%02h 0x%02h 0x%02h 0x%02h)",
                       held_config.box_x0, held_config.box_y0, held_config.box_x1, held_config.box_y1,
                       committed.box_x0, committed.box_y0, committed.box_x1, committed.box_y1));
      if (commit_age == 8) begin
        checked_commit++;
        if (held_config !== committed)
          fail("held set is not the shadow set of the last COMMIT 8 pclk periods after it");
      end
      commit_age++;
    end
    last_held = held_config;

    was_access     = apb_pready && apb_psel && apb_penable;
    was_idle       = !apb_psel;
    was_reset      = prst;
    access_address = apb_paddr;
    access_prdata  = apb_prdata;
    access_pslverr = apb_pslverr;
  end

  // ====================================================================
  // APB master
  // ====================================================================

  // apb_pready is taken at the falling edges of the access phase, where
  // prst is steady
  task automatic setup_phase(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < 32) begin
      waits++;
      @(negedge pclk);
    end
    if (waits == 32)
      fail($sformatf("access to 0x%03h still waits after %0d pclk periods", address, waits));
    @(posedge pclk);
    #1;
  endtask

  task automatic idle(input int cycles);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // Hold prst or clk_reset_done for four cycles. Either releases on the
  // fourth rising edge, which stands for edge 2 after the reset input rises.
  task automatic reset_pulse(input bit clk_reset);
    if (clk_reset)
      clk_reset_done = 1'b0;
    else
      prst = 1'b1;
    repeat (4) @(posedge pclk);
    #1;
    clk_reset_done = 1'b1;
    prst           = 1'b0;
  endtask

  task automatic write_shadows();
    for (int i = 2; i <= 10; i++)
      setup_phase(1'b1, ADDRESS[i], $urandom);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (model[i])
      model[i] = RESET_VALUE[i];

    repeat (4) @(posedge pclk);
    #1;
    prst = 1'b0;
    idle(2);

    // ID read followed by idle cycles, then an unmapped read
    setup_phase(1'b0, 12'h000, 32'd0);
    idle(3);
    setup_phase(1'b0, 12'h00C, 32'd0);
    idle(3);

    // Back-to-back reads of nonzero values, then a random mix with gaps
    // of zero to three cycles
    for (int i = 0; i < REGISTERS; i++)
      setup_phase(1'b0, ADDRESS[i], 32'd0);
    for (int t = 0; t < TRANSFERS; t++) begin
      setup_phase(1'($urandom_range(0, 2) == 0), random_address(), $urandom);
      if ($urandom_range(0, 1) == 0)
        idle($urandom_range(1, 3));
    end
    idle(3);

    // COMMIT with its setup phase ending on edge 1 to 5 after the reset
    // port rises, then a BOX write on the next access
    for (int clk_reset = 0; clk_reset < 2; clk_reset++) begin
      for (int setup_edge = 1; setup_edge <= 5; setup_edge++) begin
        write_shadows();
        idle(2);
        @(posedge pclk);
        #1;
        fork
          reset_pulse(1'(clk_reset));
          begin
            idle(setup_edge + 1);
            setup_phase(1'b1, 12'h040, 32'd1);
            setup_phase(1'b1, 12'h028, $urandom);
          end
        join
        idle(12);
      end
    end

    // Two COMMITs 4 pclk periods apart, with BOX writes after each
    for (int setup_edge = 3; setup_edge <= 5; setup_edge++) begin
      write_shadows();
      idle(2);
      @(posedge pclk);
      #1;
      fork
        reset_pulse(1'b0);
        begin
          idle(setup_edge + 1);
          setup_phase(1'b1, 12'h040, 32'd1);
          setup_phase(1'b1, 12'h028, $urandom);
          setup_phase(1'b1, 12'h040, 32'd1);
          setup_phase(1'b1, 12'h028, $urandom);
        end
      join
      idle(12);
    end

    // Accesses that start inside prst or at its release
    for (int start = 0; start < 6; start++) begin
      for (int write = 0; write < 2; write++) begin
        @(posedge pclk);
        #1;
        fork
          reset_pulse(1'b0);
          begin
            repeat (start) @(posedge pclk);
            #1;
            setup_phase(1'(write), 12'h014, $urandom);
          end
        join
        setup_phase(1'b0, 12'h014, 32'd0);
        idle(4);
      end
    end

    if (checked_after < TRANSFERS || checked_idle == 0 || checked_commit < 13)
      fail($sformatf("too few cycles checked: %0d after an access, %0d after idle, %0d COMMITs",
                     checked_after, checked_idle, checked_commit));
    $display("checked %0d access phases, %0d cycles after one, %0d cycles after idle, %0d COMMITs",
             checked_access, checked_after, checked_idle, checked_commit);
    if (errors == 0) begin
      $display("PASS tb_apb seed %0d", seed);
    end else begin
      $display("FAIL tb_apb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
