// ======================================================================
// tru_solver_restrict.sv
// Restriction sums, write queue and level-4 mean
// ======================================================================

module tru_solver_restrict #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               write_cycle,

  // Residual item leaving the lanes
  input  logic               item_valid,
  input  logic [2:0]         item_level,
  input  logic [5:0]         item_group,
  input  logic [3:0]         item_word,
  input  logic [LANES*128-1:0] lane_result,

  // Coarse banks taken by other requests in this cycle
  input  logic [5:0]         bank_busy,

  // Coarse right-hand-side writes
  output logic               queue_write,
  output logic [2:0]         queue_bank,
  output logic [7:0]         queue_address,
  output logic [127:0]       queue_data,
  output logic               direct_write,
  output logic [7:0]         direct_address,
  output logic [127:0]       direct_data,

  input  logic               mean_clear,
  output logic [15:0]        mean,
  output logic               busy
);

  localparam int PAIRS = LANES / 2;
  localparam int DEPTH = 4;

  function automatic logic [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ====================================================================
  // Vertical pair sums
  // ====================================================================

  logic              half_valid;
  logic [2:0]        half_level;
  logic [5:0]        half_group;
  logic [3:0]        half_word;
  logic [63:0]       half_value [PAIRS];

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_level <= item_level;
    half_group <= item_group;
    half_word  <= item_word;
    for (int j = 0; j < PAIRS; j++) begin
      for (int x = 0; x < 4; x++) begin
        half_value[j][16*x +: 16] <= sat16(22'(signed'(lane_result[(2*j)*128 + 21*x +: 21]))
                                          + 22'(signed'(lane_result[(2*j+1)*128 + 21*x +: 21])));
      end
    end
  end

  // ====================================================================
  // Word assembly
  // ====================================================================

  logic [63:0]  low_half [PAIRS];
  logic         word_done;
  logic [6:0]   coarse_row [PAIRS];
  logic [2:0]   word_bank [PAIRS];
  logic [7:0]   word_address [PAIRS];
  logic [7:0]   field_base;
  logic [2:0]   word_shift;

  assign word_done = half_valid && half_word[0];

  // f_1 in banks 4 and 5, f_3 and f_4 two banks on from their heights
  always_comb begin
    case (half_level)
      3'd1:    field_base = 8'd176;
      3'd2:    field_base = 8'd208;
      default: field_base = 8'd216;
    endcase
    word_shift = 3'd3 - half_level;
    for (int j = 0; j < PAIRS; j++) begin
      coarse_row[j] = 7'((half_level == 3'd0 ? PAIRS : 1) * half_group + j);
      if (half_level == 3'd0) begin
        word_bank[j]    = 3'd4 + 3'(coarse_row[j][0]);
        word_address[j] = {coarse_row[j][5:1], 3'b000} + 8'(half_word[3:1]);
      end else begin
        word_bank[j]    = 3'((coarse_row[j] + ((half_level >= 3'd2) ? 7'd2 : 7'd0)) & 7'd3);
        word_address[j] = field_base + ((8'(coarse_row[j]) >> 2) << word_shift) + 8'(half_word[3:1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      if (half_valid && !half_word[0]) begin
        low_half[j] <= half_value[j];
      end
    end
  end

  // ====================================================================
  // Queue of the first pair
  // ====================================================================

  // Writes of f_{l+1} share the coarse banks with the pass's own reads and
  // height writes, so they wait here for a write cycle whose bank is free.
  logic [127:0] entry_data    [DEPTH];
  logic [2:0]   entry_bank    [DEPTH];
  logic [7:0]   entry_address [DEPTH];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   count;
  logic         push;
  logic         pop;

  assign push = word_done;
  assign pop  = write_cycle && (count != 3'd0) && !bank_busy[entry_bank[head]];

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail]    <= {half_value[0], low_half[0]};
      entry_bank[tail]    <= word_bank[0];
      entry_address[tail] <= word_address[0];
    end
  end

  assign queue_write   = pop;
  assign queue_bank    = entry_bank[head];
  assign queue_address = entry_address[head];
  assign queue_data    = entry_data[head];

  // ====================================================================
  // Second pair, level 0 only
  // ====================================================================

  // The second pair writes f_1 rows of odd index into bank 5, which no
  // other request uses on level 0, so it needs no queue.
  logic direct_valid;

  generate
    if (PAIRS > 1) begin : g_direct

      always_ff @(posedge clk) begin
        if (rst) begin
          direct_valid <= 1'b0;
        end else begin
          direct_valid <= word_done && (half_level == 3'd0);
        end
      end

      always_ff @(posedge clk) begin
        if (word_done) begin
          direct_data    <= {half_value[1], low_half[1]};
          direct_address <= word_address[1];
        end
      end

    end else begin : g_no_direct

      assign direct_valid   = 1'b0;
      assign direct_data    = '0;
      assign direct_address = '0;

    end
  endgenerate

  assign direct_write = direct_valid;

  // ====================================================================
  // Level-4 mean
  // ====================================================================

  logic               part_valid;
  logic signed [17:0] part_sum;
  logic signed [21:0] total;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= half_valid && (half_level == 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    part_sum <= 18'(signed'(half_value[0][15:0])) + 18'(signed'(half_value[0][31:16]))
              + 18'(signed'(half_value[0][47:32])) + 18'(signed'(half_value[0][63:48]));
  end

  always_ff @(posedge clk) begin
    if (mean_clear) begin
      total <= '0;
    end else if (part_valid) begin
      total <= total + 22'(part_sum);
    end
  end

  always_ff @(posedge clk) begin
    mean <= 16'((total + 22'sd32) >>> 6);
  end

  assign busy = half_valid || part_valid || (count != 3'd0) || direct_valid;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == 3'(DEPTH) && !pop))
        else $error("restriction queue overflow");
    end
  end
`endif

endmodule
