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
  input  logic         colour,
  input  logic         zero_start,
  input  logic         bottom_level,
  input  logic         row_odd,
  input  logic         top_edge,
  input  logic         bottom_edge,
  input  logic         first_word,
  input  logic         last_word,
  input  logic         coarse_half,
  input  logic         coarse_first,
  input  logic         coarse_last,
  input  logic         own_from_rhs,
  input  logic [15:0]  mean,

  // Height window
  input  logic [127:0] up_word,
  input  logic [127:0] center_word,
  input  logic [127:0] down_word,
  input  logic [15:0]  center_prev,
  input  logic [15:0]  center_next,
  input  logic [127:0] rhs_word,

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
  // Stage 1: operands and first sums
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
  logic signed [19:0] first_in    [8][3];
  logic signed [19:0] second_in   [8][3];
  logic signed [20:0] spare_sum   [8];
  logic signed [20:0] third       [8];
  logic signed [16:0] negative_mean;
  logic               is_correct;

  assign is_correct    = (kind == PASS_CORRECT);
  assign negative_mean = -17'(signed'(mean));

  // Heights read as zero in a zero-start pass, ghosts included
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      height[p] = zero_start ? 16'sd0 : center_word[16*p +: 16];
      above[p]  = top_edge ? height[p] : (zero_start ? 16'sd0 : up_word[16*p +: 16]);
      below[p]  = bottom_edge ? height[p] : (zero_start ? 16'sd0 : down_word[16*p +: 16]);
      rhs[p]    = rhs_word[16*p +: 16];
      own[p]    = own_from_rhs ? rhs_word[16*p +: 16] : center_word[16*p +: 16];
    end
    for (int p = 1; p < 8; p++) begin
      left[p] = height[p-1];
    end
    for (int p = 0; p < 7; p++) begin
      right[p] = height[p+1];
    end
    left[0]  = first_word ? height[0] : (zero_start ? 16'sd0 : center_prev);
    right[7] = last_word ? height[7] : (zero_start ? 16'sd0 : center_next);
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
      automatic int  position      = 4 * coarse_half + p / 2;
      automatic int  side          = (p % 2 == 1) ? position + 1 : position - 1;
      automatic logic column_valid = !((side < 0 && coarse_first) || (side > 7 && coarse_last));
      coarse_a[p] = parent[position];
      coarse_b[p] = neighbour_valid ? neighbour[position] : parent[position];
      coarse_c[p] = column_valid ? parent[side] : parent[position];
      coarse_d[p] = (neighbour_valid && column_valid) ? neighbour[side] : parent[position];
    end
  end

  // Every kind ends in one three-input sum in stage 2. Constants and
  // negations are folded into the stage-1 operands, and the correction
  // adds 16 h there, since (q + 16 h) >>> 4 equals (q >>> 4) + h.
  //   relax      (above + below + 3) + (left + right) + ~rhs
  //   residual   (~above + ~below + f) + (~left + ~right + 4 h) + 4
  //   correction (9 a + 2 b) + (3 c + d) + (b + 16 h + 8)
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (is_correct) begin
        spare_sum[p] = 21'(coarse_b[p]) + 21'(signed'({own[p], 4'b1000}));
      end else begin
        spare_sum[p] = 21'(rhs[p]) + 21'(negative_mean);
      end
      case (kind)
        PASS_CORRECT: begin
          first_in[p][0]  = 20'(coarse_a[p]) <<< 3;
          first_in[p][1]  = 20'(coarse_a[p]);
          first_in[p][2]  = 20'(coarse_b[p]) <<< 1;
          second_in[p][0] = 20'(coarse_c[p]) <<< 1;
          second_in[p][1] = 20'(coarse_c[p]);
          second_in[p][2] = 20'(coarse_d[p]);
          third[p]        = spare_sum[p];
        end
        PASS_RESIDUAL: begin
          first_in[p][0]  = 20'(~above[p]);
          first_in[p][1]  = 20'(~below[p]);
          first_in[p][2]  = 20'(rhs[p]);
          second_in[p][0] = 20'(~left[p]);
          second_in[p][1] = 20'(~right[p]);
          second_in[p][2] = 20'(height[p]) <<< 2;
          third[p]        = 21'sd4;
        end
        default: begin
          first_in[p][0]  = 20'(above[p]);
          first_in[p][1]  = 20'(below[p]);
          first_in[p][2]  = 20'sd3;
          second_in[p][0] = 20'(left[p]);
          second_in[p][1] = 20'(right[p]);
          second_in[p][2] = 20'sd0;
          if (bottom_level) begin
            third[p] = 21'(~sat16(22'(spare_sum[p])));
          end else begin
            third[p] = 21'(~rhs[p]);
          end
        end
      endcase
    end
  end

  logic signed [19:0] stage1_first   [8];
  logic signed [19:0] stage1_second  [8];
  logic signed [20:0] stage1_third   [8];
  logic signed [15:0] stage1_height  [8];
  logic [1:0]         stage1_kind;
  logic [7:0]         stage1_update;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      stage1_first[p]  <= first_in[p][0] + first_in[p][1] + first_in[p][2];
      stage1_second[p] <= second_in[p][0] + second_in[p][1] + second_in[p][2];
      stage1_third[p]  <= third[p];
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
      stage2_total[p]  <= 21'(stage1_first[p]) + 21'(stage1_second[p]) + stage1_third[p];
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
