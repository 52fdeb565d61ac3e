// ======================================================================
// tru_lane.sv
// Three-stage word update of one solver lane
// ======================================================================

module tru_lane
  import tru_pkg::*;
(
  input  logic         clk,

  // Item controls
  input  logic [1:0]   kind,
  input  logic [7:0]   pixel_correct,
  input  logic [7:0]   pixel_residual,
  input  logic         colour,
  input  logic         zero_start,
  input  logic         bottom_level,
  input  logic         row_odd,
  input  logic         top_edge,
  input  logic         bottom_edge,
  input  logic         first_word,
  input  logic         last_word,
  input  logic [7:0]   coarse_half,
  input  logic         coarse_first,
  input  logic         coarse_last,
  input  logic         own_from_rhs,

  // Height window
  input  logic [127:0] up_word,
  input  logic [127:0] center_word,
  input  logic [127:0] down_word,
  input  logic [15:0]  center_prev,
  input  logic [15:0]  center_next,
  input  logic [127:0] rhs_word,
  input  logic [127:0] bottom_rhs_word,

  // Coarse window for the correction
  input  logic [127:0] parent_word,
  input  logic [15:0]  parent_prev,
  input  logic [15:0]  parent_next,
  input  logic [127:0] neighbour_word,
  input  logic [15:0]  neighbour_prev,
  input  logic [15:0]  neighbour_next,
  input  logic         neighbour_valid,

  output logic [127:0] result
);

  // ====================================================================
  // Saturation
  // ====================================================================

  function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end else if (value < -22'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ====================================================================
  // Stage 1: operands and carry-save sum
  // ====================================================================

  logic signed [15:0] height      [8];
  logic signed [15:0] above       [8];
  logic signed [15:0] below       [8];
  logic signed [15:0] left        [8];
  logic signed [15:0] right       [8];
  logic signed [15:0] rhs         [8];
  logic signed [15:0] own         [8];
  logic signed [15:0] parent      [-1:8];
  logic signed [15:0] neighbour   [-1:8];
  logic signed [15:0] coarse_a    [8];
  logic signed [15:0] coarse_b    [8];
  logic signed [15:0] coarse_c    [8];
  logic signed [15:0] coarse_d    [8];
  logic signed [20:0] operand     [8][8];
  logic signed [15:0] bottom_rhs  [8];
  logic signed [20:0] level_sum   [8][5];
  logic signed [20:0] level_carry [8][5];

  // Heights read as zero in a zero-start pass, ghosts included
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      height[p]     = zero_start ? 16'sd0 : center_word[16*p +: 16];
      above[p]      = zero_start ? 16'sd0 : (top_edge ? center_word[16*p +: 16] : up_word[16*p +: 16]);
      below[p]      = zero_start ? 16'sd0 : (bottom_edge ? center_word[16*p +: 16] : down_word[16*p +: 16]);
      rhs[p]        = rhs_word[16*p +: 16];
      bottom_rhs[p] = bottom_rhs_word[16*p +: 16];
      own[p]        = own_from_rhs ? rhs_word[16*p +: 16] : center_word[16*p +: 16];
    end
    for (int p = 1; p < 8; p++) begin
      left[p] = height[p-1];
    end
    for (int p = 0; p < 7; p++) begin
      right[p] = height[p+1];
    end
    left[0]  = zero_start ? 16'sd0 : (first_word ? center_word[15:0] : center_prev);
    right[7] = zero_start ? 16'sd0 : (last_word ? center_word[127:112] : center_next);
  end

  // Coarse row words with the neighbouring words' edge values
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      parent[x]    = parent_word[16*x +: 16];
      neighbour[x] = neighbour_word[16*x +: 16];
    end
    parent[-1]    = parent_prev;
    parent[8]     = parent_next;
    neighbour[-1] = neighbour_prev;
    neighbour[8]  = neighbour_next;
  end

  // Any coarse value outside the coarse grid is replaced by e(i, j)
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      automatic int  position      = 4 * coarse_half[p] + p / 2;
      automatic int  side          = (p % 2 == 1) ? position + 1 : position - 1;
      automatic logic column_valid = !((side < 0 && coarse_first) || (side > 7 && coarse_last));
      coarse_a[p] = parent[position];
      coarse_b[p] = neighbour_valid ? neighbour[position] : parent[position];
      coarse_c[p] = column_valid ? parent[side] : parent[position];
      coarse_d[p] = (neighbour_valid && column_valid) ? neighbour[side] : parent[position];
    end
  end

  // Each kind is a sum of eight operands, with constants and negations
  // folded in. The correction adds 16 h, since (q + 16 h) >>> 4 equals
  // (q >>> 4) + h. The kind and the coarse half come as one register copy
  // a pixel, to keep their load off stage 1.
  //   relax      above + below + left + right + 3 + ~rhs
  //   residual   ~above + ~below + ~left + ~right + 4 h + f + 4
  //   correction 8 a + a + 2 c + c + d + 2 b + b + (16 h + 8)
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (pixel_correct[p]) begin
        operand[p][0] = 21'(coarse_a[p]) <<< 3;
        operand[p][1] = 21'(coarse_a[p]);
        operand[p][2] = 21'(coarse_c[p]) <<< 1;
        operand[p][3] = 21'(coarse_c[p]);
        operand[p][4] = 21'(coarse_d[p]);
        operand[p][5] = 21'(coarse_b[p]) <<< 1;
        operand[p][6] = 21'(coarse_b[p]);
        operand[p][7] = 21'(signed'({own[p], 4'b1000}));
      end else if (pixel_residual[p]) begin
        operand[p][0] = 21'(~above[p]);
        operand[p][1] = 21'(~below[p]);
        operand[p][2] = 21'(~left[p]);
        operand[p][3] = 21'(~right[p]);
        operand[p][4] = 21'(height[p]) <<< 2;
        operand[p][5] = 21'(rhs[p]);
        operand[p][6] = 21'sd4;
        operand[p][7] = 21'sd0;
      end else begin
        operand[p][0] = 21'(above[p]);
        operand[p][1] = 21'(below[p]);
        operand[p][2] = 21'(left[p]);
        operand[p][3] = 21'(right[p]);
        operand[p][4] = 21'sd0;
        if (bottom_level) begin
          operand[p][5] = 21'(~bottom_rhs[p]);
        end else begin
          operand[p][5] = 21'(~rhs[p]);
        end
        operand[p][6] = 21'sd3;
        operand[p][7] = 21'sd0;
      end
    end
  end

  // Carry-save tree
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b,
                                           input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      {level_carry[p][0], level_sum[p][0]} = compress(operand[p][0], operand[p][1], operand[p][2]);
      {level_carry[p][1], level_sum[p][1]} = compress(operand[p][3], operand[p][4], operand[p][5]);
      {level_carry[p][2], level_sum[p][2]} = compress(level_sum[p][0], level_carry[p][0], level_sum[p][1]);
      {level_carry[p][3], level_sum[p][3]} = compress(level_carry[p][1], operand[p][6], operand[p][7]);
      {level_carry[p][4], level_sum[p][4]} = compress(level_sum[p][2], level_carry[p][2], level_sum[p][3]);
    end
  end

  logic signed [20:0] stage1_sum     [8];
  logic signed [20:0] stage1_carry   [8];
  logic signed [15:0] stage1_height  [8];
  logic [1:0]         stage1_kind;
  logic [7:0]         stage1_update;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      {stage1_carry[p], stage1_sum[p]} <= compress(level_sum[p][4], level_carry[p][4], level_carry[p][3]);
      stage1_height[p] <= height[p];
      stage1_update[p] <= ((row_odd ^ p[0]) == colour);
    end
    stage1_kind <= kind;
  end

  // ====================================================================
  // Stage 2: full sums
  // ====================================================================

  logic signed [20:0] stage2_total   [8];
  logic signed [15:0] stage2_height  [8];
  logic [1:0]         stage2_kind;
  logic [7:0]         stage2_update;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      stage2_total[p]  <= stage1_sum[p] + stage1_carry[p];
      stage2_height[p] <= stage1_height[p];
    end
    stage2_kind   <= stage1_kind;
    stage2_update <= stage1_update;
  end

  // ====================================================================
  // Stage 3: rounding, saturation and merge
  // ====================================================================

  logic [127:0] word_out;

  always_comb begin
    word_out = '0;
    case (stage2_kind)
      PASS_RESIDUAL: begin
        for (int j = 0; j < 4; j++) begin
          word_out[21*j +: 21] = stage2_total[2*j] + stage2_total[2*j+1];
        end
      end
      PASS_CORRECT: begin
        for (int p = 0; p < 8; p++) begin
          word_out[16*p +: 16] = sat16(22'(stage2_total[p] >>> 4));
        end
      end
      default: begin
        for (int p = 0; p < 8; p++) begin
          word_out[16*p +: 16] = stage2_update[p] ? sat16(22'(stage2_total[p] >>> 2)) : stage2_height[p];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    result <= word_out;
  end

endmodule
