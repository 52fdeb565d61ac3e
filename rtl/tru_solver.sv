// ======================================================================
// tru_solver.sv
// Multigrid solver with its height banks and lanes
// ======================================================================

module tru_solver
  import tru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Pass command
  input  logic                pass_valid,
  output logic                pass_ready,
  input  logic [2:0]          pass_level,
  input  logic [1:0]          pass_kind,
  input  logic                pass_colour,
  input  logic                pass_zero_start,
  input  logic                pass_buffer,
  output logic                solver_idle,

  // Owned RHS buffer
  output logic [7:0]          rhs_rd_req,
  output logic [8*8-1:0]      rhs_rd_addr,
  output logic                rhs_rd_buffer,
  input  logic [8*128-1:0]    rhs_rd_data,

  // Readback of the fine heights
  input  logic                rb_req,
  input  logic [6:0]          rb_row,
  input  logic [3:0]          rb_word,
  output logic                rb_valid,
  output logic [127:0]        rb_data
);

  localparam int ROWS_A = LANES + 2;
  localparam int ROWS_E = LANES / 2 + 2;
  localparam int DEPTH  = 17;

  // Lanes pair up for the restriction and fill whole 8-bank octets
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "tru_solver supports LANES = 2 or 4");
  end

  // ====================================================================
  // Items and helpers
  // ====================================================================

  typedef struct packed {
    logic       valid;
    logic [2:0] level;
    logic [1:0] kind;
    logic       colour;
    logic       zero_start;
    logic       buffer;
    logic [5:0] group;
    logic [3:0] word;
  } item_t;

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic int lanes_at(input logic [2:0] level);
    return (level == 3'd0) ? LANES : 2;
  endfunction

  function automatic int first_row(input logic [2:0] level, input logic [5:0] group);
    return int'(group) * lanes_at(level);
  endfunction

  function automatic int rows_at(input logic [2:0] level);
    return 128 >> level;
  endfunction

  function automatic int words_at(input logic [2:0] level);
    return 16 >> level;
  endfunction

  function automatic logic [7:0] height_base(input logic [2:0] level);
    case (level)
      3'd2:    return 8'd128;
      3'd3:    return 8'd160;
      3'd4:    return 8'd168;
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [7:0] field_base(input logic [2:0] level);
    case (level)
      3'd3:    return 8'd208;
      3'd4:    return 8'd216;
      default: return 8'd176;
    endcase
  endfunction

  function automatic int field_shift(input logic [2:0] level);
    return (level >= 3'd3) ? 2 : 0;
  endfunction

  function automatic logic [7:0] coarse_address(input logic [7:0] base, input logic [2:0] level,
                                                input int row, input int word);
    return base + 8'(((row >> 2) << (4 - level)) + word);
  endfunction

  // ====================================================================
  // Slot phase and schedule
  // ====================================================================

  // Reads in even cycles and writes in odd ones, phase high in the odd
  logic  phase;
  logic  drained;
  item_t next_item;
  item_t issue;
  item_t slot;
  logic  mean_clear;
  logic  schedule_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Capture and window registers load once a slot. Gating their clock by
  // the phase avoids a hold mux on each of their 4,000 bits.
  logic read_cycle_clk;
  logic write_cycle_clk;

  tru_clock_gate u_read_cycle_gate (
    .clk         (clk),
    .enable      (!phase || rst),
    .test_enable (scan_en),
    .gated_clk   (read_cycle_clk)
  );

  tru_clock_gate u_write_cycle_gate (
    .clk         (clk),
    .enable      (phase || rst),
    .test_enable (scan_en),
    .gated_clk   (write_cycle_clk)
  );

  tru_solver_schedule #(
    .LANES (LANES)
  ) u_schedule (
    .clk             (clk),
    .rst             (rst),
    .decide          (!phase),
    .drained         (drained),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_level      (pass_level),
    .pass_kind       (pass_kind),
    .pass_colour     (pass_colour),
    .pass_zero_start (pass_zero_start),
    .pass_buffer     (pass_buffer),
    .next_valid      (next_item.valid),
    .next_level      (next_item.level),
    .next_kind       (next_item.kind),
    .next_colour     (next_item.colour),
    .next_zero_start (next_item.zero_start),
    .next_buffer     (next_item.buffer),
    .next_group      (next_item.group),
    .next_word       (next_item.word),
    .mean_clear      (mean_clear),
    .busy            (schedule_busy)
  );

  // The schedule decides a cycle ahead, so that the bank addresses are
  // formed from a register in the cycle before the reads
  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= '0;
      slot  <= '0;
    end else if (phase) begin
      slot <= issue;
    end else begin
      issue <= next_item;
    end
  end

  // Item pipeline, meta[d] read its first banks d cycles ago. Only the
  // valid bits are reset, because every other field is read under them
  // and a reset of all 272 bits made the reset net the longest path.
  item_t meta [1:DEPTH];

  always_ff @(posedge clk) begin
    meta[1] <= phase ? '0 : slot;
    for (int d = 2; d <= DEPTH; d++) begin
      meta[d] <= meta[d-1];
    end
    if (rst) begin
      for (int d = 1; d <= DEPTH; d++) begin
        meta[d].valid <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Read requests of the first cycle
  // ====================================================================

  logic [7:0]       fine_read_next;
  logic [7:0]       fine_read_address_next [8];
  logic [5:0]       coarse_read_first;
  logic [7:0]       coarse_read_address_first [6];

  always_comb begin
    automatic int first = first_row(issue.level, issue.group);
    automatic int row;
    automatic int k;
    automatic int base;
    fine_read_next    = '0;
    coarse_read_first = '0;
    for (int b = 0; b < 8; b++) begin
      k   = (b - first + 1) & 7;
      row = first - 1 + k;
      fine_read_address_next[b] = {4'(row >> 3), issue.word};
      if (issue.valid && issue.level == 3'd0 && row >= 0 && row <= 127) begin
        if (issue.kind == PASS_CORRECT) begin
          fine_read_next[b] = (k >= 1) && (k <= LANES);
        end else begin
          fine_read_next[b] = !issue.zero_start && (k <= LANES + 1);
        end
      end
    end
    for (int b = 0; b < 6; b++) begin
      coarse_read_address_first[b] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      if (issue.level == 3'd0) begin
        base = (LANES / 2) * int'(issue.group) - 1;
        k    = (b - base) & 3;
        row  = base + k;
        coarse_read_address_first[b] = coarse_address(8'd0, 3'd1, row, int'(issue.word) >> 1);
        coarse_read_first[b] = issue.valid && issue.kind == PASS_CORRECT
                            && (k <= LANES / 2 + 1) && row >= 0 && row < 64;
      end else if (issue.kind == PASS_CORRECT) begin
        base = int'(issue.group) - 1;
        k    = (b - base) & 3;
        row  = base + k;
        coarse_read_address_first[b] = coarse_address(height_base(issue.level + 3'd1),
                                                      issue.level + 3'd1, row,
                                                      int'(issue.word) >> 1);
        coarse_read_first[b] = issue.valid && (k <= 2)
                            && row >= 0 && row < rows_at(issue.level + 3'd1);
      end else begin
        base = 2 * int'(issue.group) - 1;
        k    = (b - base) & 3;
        row  = base + k;
        coarse_read_address_first[b] = coarse_address(height_base(issue.level),
                                                      issue.level, row, int'(issue.word));
        coarse_read_first[b] = issue.valid && !issue.zero_start
                            && row >= 0 && row < rows_at(issue.level);
      end
    end
  end

  // ====================================================================
  // Read requests of the second cycle
  // ====================================================================

  logic [7:0] rhs_read_second;
  logic [7:0] rhs_read_address_second [8];
  logic [5:0] coarse_read_second;
  logic [7:0] coarse_read_address_second [6];

  always_comb begin
    automatic int first = first_row(slot.level, slot.group);
    automatic int i;
    automatic int row;
    rhs_read_second    = '0;
    coarse_read_second = '0;
    for (int b = 0; b < 8; b++) begin
      i   = (b - first) & 7;
      row = first + i;
      rhs_read_address_second[b] = {4'(row >> 3), slot.word};
      rhs_read_second[b] = slot.valid && slot.level == 3'd0 && slot.kind != PASS_CORRECT
                        && (i < LANES);
    end
    for (int b = 0; b < 6; b++) begin
      coarse_read_address_second[b] = '0;
    end
    for (int b = 4; b < 6; b++) begin
      coarse_read_address_second[b] = {slot.group[4:0], slot.word[2:0]};
      coarse_read_second[b] = slot.valid && slot.level == 3'd1 && slot.kind != PASS_CORRECT;
    end
    for (int b = 0; b < 4; b++) begin
      if (slot.kind == PASS_CORRECT) begin
        i   = (b - first) & 3;
        row = first + i;
        coarse_read_address_second[b] = coarse_address(height_base(slot.level), slot.level,
                                                       row, int'(slot.word));
        coarse_read_second[b] = slot.valid && slot.level != 3'd0 && (i < 2);
      end else begin
        i   = (b - first - field_shift(slot.level)) & 3;
        row = first + i;
        coarse_read_address_second[b] = coarse_address(field_base(slot.level), slot.level,
                                                       row, int'(slot.word));
        coarse_read_second[b] = slot.valid && slot.level >= 3'd2 && (i < 2);
      end
    end
  end

  // ====================================================================
  // Read request registers
  // ====================================================================

  logic [7:0] fine_read;
  logic [7:0] fine_read_address [8];
  logic [5:0] coarse_read;
  logic [7:0] coarse_read_address [6];
  logic [7:0] rhs_read;
  logic [7:0] rhs_read_address [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_read   <= '0;
      coarse_read <= '0;
      rhs_read    <= '0;
    end else if (phase) begin
      fine_read   <= fine_read_next;
      coarse_read <= coarse_read_first;
      rhs_read    <= '0;
    end else begin
      fine_read   <= '0;
      coarse_read <= coarse_read_second;
      rhs_read    <= rhs_read_second;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      coarse_read_address <= coarse_read_address_first;
    end else begin
      coarse_read_address <= coarse_read_address_second;
    end
  end

  always_ff @(posedge write_cycle_clk) begin
    fine_read_address <= fine_read_address_next;
  end

  always_ff @(posedge read_cycle_clk) begin
    rhs_read_address <= rhs_read_address_second;
    rhs_rd_buffer    <= slot.buffer;
  end

  assign rhs_rd_req = rhs_read;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rhs_rd_addr[8*b +: 8] = rhs_read_address[b];
    end
  end

  // ====================================================================
  // Banks
  // ====================================================================

  logic [7:0]         fine_req;
  logic [7:0]         fine_we;
  logic [7:0][7:0]    fine_addr;
  logic [7:0][127:0]  fine_wdata;
  logic [7:0][127:0]  fine_rdata;
  logic [5:0]         coarse_req;
  logic [5:0]         coarse_we;
  logic [5:0][7:0]    coarse_addr;
  logic [5:0][127:0]  coarse_wdata;
  logic [5:0][127:0]  coarse_rdata;

  tru_sram_256x128 u_fine_bank [7:0] (
    .clk   (clk),
    .rst   (rst),
    .req   (fine_req),
    .we    (fine_we),
    .addr  (fine_addr),
    .wdata (fine_wdata),
    .rdata (fine_rdata)
  );

  tru_sram_256x128 u_coarse_bank [5:0] (
    .clk   (clk),
    .rst   (rst),
    .req   (coarse_req),
    .we    (coarse_we),
    .addr  (coarse_addr),
    .wdata (coarse_wdata),
    .rdata (coarse_rdata)
  );

  // ====================================================================
  // Capture of the shared read registers
  // ====================================================================

  // The bank select of the loop: one register stage between the bank
  // read registers and the lanes. Heights land in odd cycles, right-hand
  // sides and own coarse heights one cycle later.
  logic [127:0] a_next [ROWS_A];
  logic [127:0] a_cur  [ROWS_A];
  logic [15:0]  a_prev [ROWS_A];
  logic [127:0] e_next [ROWS_E];
  logic [127:0] e_cur  [ROWS_E];
  logic [15:0]  e_prev [ROWS_E];
  logic [127:0] b_word [LANES];

  always_ff @(posedge write_cycle_clk) begin
    automatic int first_a = first_row(meta[3].level, meta[3].group);
    automatic int base_e  = (meta[3].level == 3'd0) ? (LANES / 2) * int'(meta[3].group) - 1
                                                    : int'(meta[3].group) - 1;
    for (int k = 0; k < ROWS_A; k++) begin
      if (meta[3].level == 3'd0) begin
        a_next[k] <= fine_rdata[(first_a - 1 + k) & 7];
      end else begin
        a_next[k] <= coarse_rdata[(first_a - 1 + k) & 3];
      end
    end
    for (int k = 0; k < ROWS_E; k++) begin
      e_next[k] <= coarse_rdata[(base_e + k) & 3];
    end
  end

  // The field shift is a variable, not a call in the select, because the
  // simulator's coverage build otherwise reads the index before the call.
  always_ff @(posedge read_cycle_clk) begin
    automatic int first_b = first_row(meta[4].level, meta[4].group);
    automatic int shift_b = field_shift(meta[4].level);
    for (int i = 0; i < LANES; i++) begin
      if (meta[4].level == 3'd0) begin
        b_word[i] <= rhs_rd_data[128*((first_b + i) & 7) +: 128];
      end else if (meta[4].kind == PASS_CORRECT) begin
        b_word[i] <= coarse_rdata[(first_b + i) & 3];
      end else if (meta[4].level == 3'd1) begin
        b_word[i] <= coarse_rdata[4 + (i & 1)];
      end else begin
        b_word[i] <= coarse_rdata[(first_b + i + shift_b) & 3];
      end
    end
    for (int k = 0; k < ROWS_A; k++) begin
      a_cur[k]  <= a_next[k];
      a_prev[k] <= a_cur[k][127:112];
    end
    for (int k = 0; k < ROWS_E; k++) begin
      e_cur[k]  <= e_next[k];
      e_prev[k] <= e_cur[k][127:112];
    end
  end

  // ====================================================================
  // Lanes
  // ====================================================================

  logic [15:0]          mean;
  logic [LANES-1:0]     lane_enable;
  logic [LANES*128-1:0] lane_result;
  item_t                control_item;
  int                   control_first;

  // Lane controls are decoded from meta[5] and held in registers of each
  // lane, so that stage 1 starts from flops and not from the shared item.
  assign control_item  = meta[5];
  assign control_first = first_row(control_item.level, control_item.group);

  // Each lane's clock runs only while one of its three stages holds an item
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_enable[i] = rst;
      for (int d = 6; d <= 8; d++) begin
        if (meta[d].valid && i < lanes_at(meta[d].level)) begin
          lane_enable[i] = 1'b1;
        end
      end
    end
  end

  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane

      localparam int PARENT    = i / 2 + 1;
      localparam int NEIGHBOUR = (i % 2 == 1) ? PARENT + 1 : PARENT - 1;

      logic         gated_clk;
      logic [1:0]   kind;
      logic         colour;
      logic         zero_start;
      logic         bottom_level;
      logic         top_edge;
      logic         bottom_edge;
      logic         first_word;
      logic         last_word;
      logic [7:0]   coarse_half;
      logic [7:0]   pixel_correct;
      logic [7:0]   pixel_residual;
      logic         coarse_first;
      logic         coarse_last;
      logic         own_from_rhs;
      logic         neighbour_valid;
      logic [127:0] bottom_rhs;

      always_ff @(posedge write_cycle_clk) begin
        automatic logic top    = (control_first + i == 0);
        automatic logic bottom = (control_first + i == rows_at(control_item.level) - 1);
        kind            <= control_item.kind;
        colour          <= control_item.colour;
        zero_start      <= control_item.zero_start;
        bottom_level    <= (control_item.level == 3'd4);
        top_edge        <= top;
        bottom_edge     <= bottom;
        first_word      <= (control_item.word == 4'd0);
        last_word       <= (int'(control_item.word) == words_at(control_item.level) - 1);
        coarse_half     <= {8{control_item.word[0]}};
        pixel_correct   <= {8{control_item.kind == PASS_CORRECT}};
        pixel_residual  <= {8{control_item.kind == PASS_RESIDUAL}};
        coarse_first    <= (control_item.word[3:1] == 3'd0);
        coarse_last     <= (int'(control_item.word) >> 1) == words_at(control_item.level) / 2 - 1;
        own_from_rhs    <= (control_item.level != 3'd0);
        neighbour_valid <= (i % 2 == 1) ? !bottom : !top;
      end

      // Level 4 relaxes with sat16(f_4 - mean4). It is formed in the free
      // cycle between the capture of b_word and lane stage 1, and only
      // lanes 0 and 1 work on level 4.
      if (i < 2) begin : g_bottom_rhs
        always_ff @(posedge write_cycle_clk) begin
          for (int p = 0; p < 8; p++) begin
            bottom_rhs[16*p +: 16] <= sat16(18'(signed'(b_word[i][16*p +: 16])) - 18'(signed'(mean)));
          end
        end
      end else begin : g_no_bottom_rhs
        assign bottom_rhs = b_word[i];
      end

      tru_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_enable[i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      tru_lane u_lane (
        .clk             (gated_clk),
        .kind            (kind),
        .pixel_correct   (pixel_correct),
        .pixel_residual  (pixel_residual),
        .colour          (colour),
        .zero_start      (zero_start),
        .bottom_level    (bottom_level),
        .row_odd         (1'(i % 2)),
        .top_edge        (top_edge),
        .bottom_edge     (bottom_edge),
        .first_word      (first_word),
        .last_word       (last_word),
        .coarse_half     (coarse_half),
        .coarse_first    (coarse_first),
        .coarse_last     (coarse_last),
        .own_from_rhs    (own_from_rhs),
        .up_word         (a_cur[i]),
        .center_word     (a_cur[i+1]),
        .down_word       (a_cur[i+2]),
        .center_prev     (a_prev[i+1]),
        .center_next     (a_next[i+1][15:0]),
        .rhs_word        (b_word[i]),
        .bottom_rhs_word (bottom_rhs),
        .parent_word     (e_cur[PARENT]),
        .parent_prev     (e_prev[PARENT]),
        .parent_next     (e_next[PARENT][15:0]),
        .neighbour_word  (e_cur[NEIGHBOUR]),
        .neighbour_prev  (e_prev[NEIGHBOUR]),
        .neighbour_next  (e_next[NEIGHBOUR][15:0]),
        .neighbour_valid (neighbour_valid),
        .result          (lane_result[128*i +: 128])
      );

    end
  endgenerate

  // ====================================================================
  // Level-1 correction write delay
  // ====================================================================

  // The level-1 correction reads its own rows in the write cycle, so its
  // writes are held four more slots to fall on the other bank pair.
  logic [255:0] delay_line [4];

  always_ff @(posedge write_cycle_clk) begin
    delay_line[0] <= lane_result[255:0];
    for (int n = 1; n < 4; n++) begin
      delay_line[n] <= delay_line[n-1];
    end
  end

  // ====================================================================
  // Restriction
  // ====================================================================

  logic         queue_write;
  logic [2:0]   queue_bank;
  logic [7:0]   queue_address;
  logic [127:0] queue_data;
  logic         direct_write;
  logic [7:0]   direct_address;
  logic [127:0] direct_data;
  logic [5:0]   bank_busy;
  logic         restrict_busy;

  tru_solver_restrict #(
    .LANES (LANES)
  ) u_restrict (
    .clk            (clk),
    .rst            (rst),
    .write_cycle    (phase),
    .item_valid     (meta[9].valid && meta[9].kind == PASS_RESIDUAL),
    .item_level     (meta[9].level),
    .item_group     (meta[9].group),
    .item_word      (meta[9].word),
    .lane_result    (lane_result),
    .bank_busy      (bank_busy),
    .queue_write    (queue_write),
    .queue_bank     (queue_bank),
    .queue_address  (queue_address),
    .queue_data     (queue_data),
    .direct_write   (direct_write),
    .direct_address (direct_address),
    .direct_data    (direct_data),
    .mean_clear     (mean_clear),
    .mean           (mean),
    .busy           (restrict_busy)
  );

  // ====================================================================
  // Write select
  // ====================================================================

  logic [7:0]   fine_write;
  logic [7:0]   fine_write_address;
  logic [3:0]   lane_coarse_write;
  logic [3:0]   delay_coarse_write;
  logic [7:0]   lane_coarse_address [4];
  logic [7:0]   delay_coarse_address [4];

  always_comb begin
    automatic int first_w = first_row(meta[9].level, meta[9].group);
    automatic int first_d = first_row(meta[17].level, meta[17].group);
    automatic int i;
    automatic logic lane_writes;
    automatic logic delay_writes;
    lane_writes = meta[9].valid && meta[9].kind != PASS_RESIDUAL
               && !(meta[9].level == 3'd1 && meta[9].kind == PASS_CORRECT);
    delay_writes = meta[17].valid && meta[17].level == 3'd1 && meta[17].kind == PASS_CORRECT;
    fine_write_address = {4'(first_w >> 3), meta[9].word};
    for (int b = 0; b < 8; b++) begin
      i = (b - first_w) & 7;
      fine_write[b] = lane_writes && meta[9].level == 3'd0 && (i < LANES);
    end
    for (int b = 0; b < 4; b++) begin
      i = (b - first_w) & 3;
      lane_coarse_write[b]   = lane_writes && meta[9].level != 3'd0 && (i < 2);
      lane_coarse_address[b] = coarse_address(height_base(meta[9].level), meta[9].level,
                                              first_w + i, int'(meta[9].word));
      i = (b - first_d) & 3;
      delay_coarse_write[b]   = delay_writes && (i < 2);
      delay_coarse_address[b] = coarse_address(height_base(3'd1), 3'd1,
                                               first_d + i, int'(meta[17].word));
    end
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bank_busy[b] = coarse_read[b];
    end
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = coarse_read[b] || lane_coarse_write[b] || delay_coarse_write[b];
    end
    bank_busy[5] = coarse_read[5] || direct_write;
  end

  // ====================================================================
  // Readback
  // ====================================================================

  logic       rb_request;
  logic [2:0] rb_bank;
  logic [7:0] rb_address;
  logic [2:0] rb_pending;
  logic [2:0] rb_pending_bank [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_request <= 1'b0;
      rb_pending <= '0;
      rb_valid   <= 1'b0;
    end else begin
      rb_request <= rb_req;
      rb_pending <= {rb_pending[1:0], rb_request};
      rb_valid   <= rb_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    rb_bank            <= rb_row[2:0];
    rb_address         <= {rb_row[6:3], rb_word};
    rb_pending_bank[0] <= rb_bank;
    rb_pending_bank[1] <= rb_pending_bank[0];
    rb_pending_bank[2] <= rb_pending_bank[1];
    if (rb_pending[2]) begin
      rb_data <= fine_rdata[rb_pending_bank[2]];
    end
  end

  // ====================================================================
  // Bank ports
  // ====================================================================

  logic [7:0] rb_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rb_hit[b]     = rb_request && (rb_bank == 3'(b));
      fine_req[b]   = fine_read[b] || fine_write[b] || rb_hit[b];
      fine_we[b]    = fine_write[b];
      fine_wdata[b] = lane_result[128*(b % LANES) +: 128];
      if (fine_write[b]) begin
        fine_addr[b] = fine_write_address;
      end else if (fine_read[b]) begin
        fine_addr[b] = fine_read_address[b];
      end else begin
        fine_addr[b] = rb_address;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      coarse_req[b]   = coarse_read[b];
      coarse_we[b]    = 1'b0;
      coarse_addr[b]  = coarse_read_address[b];
      coarse_wdata[b] = queue_data;
      if (queue_write && queue_bank == 3'(b)) begin
        coarse_req[b]  = 1'b1;
        coarse_we[b]   = 1'b1;
        coarse_addr[b] = queue_address;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (lane_coarse_write[b]) begin
        coarse_req[b]   = 1'b1;
        coarse_we[b]    = 1'b1;
        coarse_addr[b]  = lane_coarse_address[b];
        coarse_wdata[b] = lane_result[128*(b % 2) +: 128];
      end else if (delay_coarse_write[b]) begin
        coarse_req[b]   = 1'b1;
        coarse_we[b]    = 1'b1;
        coarse_addr[b]  = delay_coarse_address[b];
        coarse_wdata[b] = delay_line[3][128*(b % 2) +: 128];
      end
    end
    if (direct_write) begin
      coarse_req[5]   = 1'b1;
      coarse_we[5]    = 1'b1;
      coarse_addr[5]  = direct_address;
      coarse_wdata[5] = direct_data;
    end
  end

  // ====================================================================
  // Idle and drain
  // ====================================================================

  logic pipe_busy;
  logic writes_pending;

  always_comb begin
    pipe_busy = issue.valid || slot.valid || restrict_busy;
    for (int d = 1; d <= DEPTH; d++) begin
      pipe_busy = pipe_busy || meta[d].valid;
    end
  end

  // A pass decided now reads from the cycle after next, so it may start
  // once no write of the previous pass comes later than the next cycle.
  // Lane writes leave at meta[9], restriction writes after it, and
  // level-1 correction writes at meta[17].
  always_comb begin
    writes_pending = issue.valid || slot.valid || restrict_busy;
    for (int d = 1; d <= 7; d++) begin
      writes_pending = writes_pending || meta[d].valid;
    end
    writes_pending = writes_pending || (meta[9].valid && meta[9].kind == PASS_RESIDUAL);
    for (int d = 9; d < DEPTH; d++) begin
      writes_pending = writes_pending
                    || (meta[d].valid && meta[d].level == 3'd1 && meta[d].kind == PASS_CORRECT);
    end
  end

  assign drained = !writes_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_idle <= 1'b0;
    end else begin
      solver_idle <= !pipe_busy && !schedule_busy;
    end
  end

  // ====================================================================
  // Bank conflict checks
  // ====================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        assert ($onehot0({fine_read[b], fine_write[b], rb_hit[b]}))
          else $error("fine bank %0d has two requests", b);
      end
      for (int b = 0; b < 4; b++) begin
        assert ($onehot0({coarse_read[b], lane_coarse_write[b], delay_coarse_write[b],
                          queue_write && queue_bank == 3'(b)}))
          else $error("coarse bank %0d has two requests", b);
      end
      for (int b = 4; b < 6; b++) begin
        assert ($onehot0({coarse_read[b], queue_write && queue_bank == 3'(b),
                          direct_write && b == 5}))
          else $error("coarse bank %0d has two requests", b);
      end
      assert (!(|fine_write) || phase)
        else $error("fine write in a read cycle");
      assert (!(rb_req && !solver_idle))
        else $error("readback while the solver is busy");
      assert (!(pass_valid && pass_ready && pass_level == 3'd4 && pass_kind != PASS_RELAX))
        else $error("level 4 takes relaxation passes only");
    end
  end
`endif

endmodule
