// ======================================================================
// tru_attr_fit.sv
// Sequential least-squares fit of the ring plane
// ======================================================================

module tru_attr_fit (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,

  input  logic [14:0]         count,
  input  logic signed [29:0]  sum_z,
  input  logic signed [22:0]  sum_x,
  input  logic signed [22:0]  sum_y,
  input  logic [29:0]         sum_xx,
  input  logic [29:0]         sum_yy,
  input  logic signed [37:0]  sum_xz,
  input  logic signed [37:0]  sum_yz,
  input  logic signed [8:0]   first_x,
  input  logic signed [8:0]   first_y,

  output logic                done,
  output logic signed [31:0]  slope_x,
  output logic signed [31:0]  slope_y,
  output logic signed [43:0]  plane_start
);

  typedef enum logic [2:0] {
    OP_CLEAR,
    OP_LOAD_Z,
    OP_LOAD_OFFSET,
    OP_MAC,
    OP_NUMERATOR,
    OP_DIVIDE,
    OP_FINISH
  } op_t;

  logic [4:0]          step;
  logic                running;
  logic                phase;

  op_t                 op;
  logic signed [63:0]  op_multiplicand;
  logic signed [22:0]  op_multiplier;
  logic                op_subtract;
  logic                op_scale;
  logic [1:0]          op_target;

  logic signed [63:0]  accumulator;
  logic signed [63:0]  multiplicand;
  logic [22:0]         multiplier;
  logic                subtract;
  logic signed [63:0]  numerator;
  logic signed [31:0]  offset;

  logic                divider_start;
  logic [45:0]         divider_denominator;
  logic                divider_done;
  logic signed [31:0]  divider_quotient;

  // ----------------------------------------------------------------------
  // Program
  // ----------------------------------------------------------------------

  // b and c need n SXz - SX Sz over n SXX - SX^2 (and the same in y),
  // then a = (256 Sz - b SX - c SY) / n. The last three steps form the
  // plane sum a + 128 + c Y + b X at the first box word of the first row.
  always_comb begin
    op              = OP_FINISH;
    op_multiplicand = '0;
    op_multiplier   = '0;
    op_subtract     = 1'b0;
    op_scale        = 1'b0;
    op_target       = 2'd0;
    case (step)
      5'd0:  op = OP_CLEAR;
      5'd1:  begin
        op              = OP_MAC;
        op_multiplicand = 64'(sum_xz);
        op_multiplier   = $signed({8'd0, count});
      end
      5'd2:  begin
        op              = OP_MAC;
        op_multiplicand = 64'(sum_z);
        op_multiplier   = sum_x;
        op_subtract     = 1'b1;
      end
      5'd3:  begin
        op              = OP_NUMERATOR;
        op_scale        = 1'b1;
      end
      5'd4:  begin
        op              = OP_MAC;
        op_multiplicand = $signed({34'd0, sum_xx});
        op_multiplier   = $signed({8'd0, count});
      end
      5'd5:  begin
        op              = OP_MAC;
        op_multiplicand = 64'(sum_x);
        op_multiplier   = sum_x;
        op_subtract     = 1'b1;
      end
      5'd6:  begin
        op              = OP_DIVIDE;
        op_target       = 2'd0;
      end
      5'd7:  op = OP_CLEAR;
      5'd8:  begin
        op              = OP_MAC;
        op_multiplicand = 64'(sum_yz);
        op_multiplier   = $signed({8'd0, count});
      end
      5'd9:  begin
        op              = OP_MAC;
        op_multiplicand = 64'(sum_z);
        op_multiplier   = sum_y;
        op_subtract     = 1'b1;
      end
      5'd10: begin
        op              = OP_NUMERATOR;
        op_scale        = 1'b1;
      end
      5'd11: begin
        op              = OP_MAC;
        op_multiplicand = $signed({34'd0, sum_yy});
        op_multiplier   = $signed({8'd0, count});
      end
      5'd12: begin
        op              = OP_MAC;
        op_multiplicand = 64'(sum_y);
        op_multiplier   = sum_y;
        op_subtract     = 1'b1;
      end
      5'd13: begin
        op              = OP_DIVIDE;
        op_target       = 2'd1;
      end
      5'd14: op = OP_LOAD_Z;
      5'd15: begin
        op              = OP_MAC;
        op_multiplicand = 64'(slope_x);
        op_multiplier   = sum_x;
        op_subtract     = 1'b1;
      end
      5'd16: begin
        op              = OP_MAC;
        op_multiplicand = 64'(slope_y);
        op_multiplier   = sum_y;
        op_subtract     = 1'b1;
      end
      5'd17: op = OP_NUMERATOR;
      5'd18: begin
        op              = OP_DIVIDE;
        op_target       = 2'd2;
      end
      5'd19: op = OP_LOAD_OFFSET;
      5'd20: begin
        op              = OP_MAC;
        op_multiplicand = 64'(slope_y);
        op_multiplier   = 23'(first_y);
      end
      5'd21: begin
        op              = OP_MAC;
        op_multiplicand = 64'(slope_x);
        op_multiplier   = 23'(first_x);
      end
      default: op = OP_FINISH;
    endcase
  end

  // ----------------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------------

  // A multiply runs one cycle a multiplier bit and ends when no bit is left.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step    <= '0;
      phase   <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          step    <= '0;
          phase   <= 1'b0;
        end
      end else begin
        case (op)
          OP_MAC: begin
            if (!phase) begin
              phase <= 1'b1;
            end else if (multiplier == '0) begin
              phase <= 1'b0;
              step  <= step + 5'd1;
            end
          end
          OP_DIVIDE: begin
            if (!phase) begin
              phase <= 1'b1;
            end else if (divider_done) begin
              phase <= 1'b0;
              step  <= step + 5'd1;
            end
          end
          OP_FINISH: begin
            running <= 1'b0;
            done    <= 1'b1;
          end
          default: begin
            step <= step + 5'd1;
          end
        endcase
      end
    end
  end

  assign divider_start       = running && (op == OP_DIVIDE) && !phase;
  assign divider_denominator = (op_target == 2'd2) ? 46'(count) : accumulator[45:0];

  // ----------------------------------------------------------------------
  // Multiply-accumulate
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (running) begin
      case (op)
        OP_CLEAR: begin
          accumulator <= '0;
        end
        OP_LOAD_Z: begin
          accumulator <= 64'(sum_z) <<< 8;
        end
        OP_LOAD_OFFSET: begin
          accumulator <= 64'(offset) + 64'sd128;
        end
        OP_NUMERATOR: begin
          if (op_scale) begin
            numerator <= accumulator <<< 8;
          end else begin
            numerator <= accumulator;
          end
          accumulator <= '0;
        end
        OP_MAC: begin
          if (!phase) begin
            multiplicand <= op_multiplicand;
            subtract     <= op_subtract ^ op_multiplier[22];
            if (op_multiplier[22]) begin
              multiplier <= 23'(-op_multiplier);
            end else begin
              multiplier <= op_multiplier;
            end
          end else begin
            if (multiplier[0]) begin
              if (subtract) begin
                accumulator <= accumulator - multiplicand;
              end else begin
                accumulator <= accumulator + multiplicand;
              end
            end
            multiplicand <= multiplicand <<< 1;
            multiplier   <= multiplier >> 1;
          end
        end
        OP_DIVIDE: begin
          if (divider_done) begin
            case (op_target)
              2'd0:    slope_x <= divider_quotient;
              2'd1:    slope_y <= divider_quotient;
              default: offset  <= divider_quotient;
            endcase
          end
        end
        default: begin
          plane_start <= 44'(accumulator);
        end
      endcase
    end
  end

  tru_attr_divider u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divider_start),
    .numerator   (numerator),
    .denominator (divider_denominator),
    .done        (divider_done),
    .quotient    (divider_quotient)
  );

endmodule
