// ======================================================================
// tru_attr_divider.sv
// Sequential rounded division with 32-bit saturation
// ======================================================================

module tru_attr_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [63:0] numerator,
  input  logic [45:0]        denominator,
  output logic               done,
  output logic signed [31:0] quotient
);

  typedef enum logic [2:0] {
    IDLE,
    BIAS,
    CHECK,
    DIVIDE,
    FINISH
  } state_t;

  state_t       state;
  logic         negative;
  logic [63:0]  magnitude;
  logic [45:0]  divisor;
  logic [45:0]  remainder;
  logic [46:0]  trial;
  logic [30:0]  low_bits;
  logic [29:0]  result;
  logic [4:0]   steps_left;

  // Halves round away from zero: |q| = (|n| + floor(d / 2)) div d.
  // Every caller has |n| < 2^62, so the biased magnitude cannot overflow.
  assign trial = {remainder, low_bits[30]} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= BIAS;
          end
        end
        BIAS: begin
          state <= CHECK;
        end
        CHECK: begin
          if ((divisor == '0) || (46'(magnitude[63:31]) >= divisor)) begin
            state <= FINISH;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (steps_left == 5'd0) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        negative  <= numerator[63];
        magnitude <= numerator[63] ? 64'(-numerator) : 64'(numerator);
        divisor   <= denominator;
      end
      BIAS: begin
        magnitude <= magnitude + 64'(divisor[45:1]);
      end
      CHECK: begin
        remainder  <= 46'(magnitude[63:31]);
        low_bits   <= magnitude[30:0];
        result     <= '0;
        steps_left <= 5'd30;
        if (divisor == '0) begin
          quotient <= '0;
        end else if (negative) begin
          quotient <= 32'sh8000_0000;
        end else begin
          quotient <= 32'sh7fff_ffff;
        end
      end
      DIVIDE: begin
        if (!trial[46]) begin
          remainder <= trial[45:0];
        end else begin
          remainder <= {remainder[44:0], low_bits[30]};
        end
        result     <= {result[28:0], !trial[46]};
        low_bits   <= {low_bits[29:0], 1'b0};
        steps_left <= steps_left - 5'd1;
        if (steps_left == 5'd0) begin
          if (negative) begin
            quotient <= -$signed({1'b0, result[29:0], !trial[46]});
          end else begin
            quotient <= $signed({1'b0, result[29:0], !trial[46]});
          end
        end
      end
      default: begin
      end
    endcase
  end

endmodule
