// ======================================================================
// tru_frontend_divider.sv
// Pipelined divider pair for the normalized differences
// ======================================================================

module tru_frontend_divider (
  input  logic        clk,
  input  logic [13:0] numerator_x,
  input  logic [13:0] numerator_y,
  input  logic [15:0] divisor,
  output logic [14:0] quotient_x,
  output logic [14:0] quotient_y
);

  localparam int STEPS = 15;

  // One quotient bit a stage, most significant first. The numerator never
  // exceeds the divisor, so the first step compares without a shift and
  // every remainder stays below the divisor.
  generate
    for (genvar step = 0; step < STEPS; step++) begin : g_step

      logic [16:0] partial_x;
      logic [16:0] partial_y;
      logic [15:0] divisor_in;
      logic [17:0] trial_x;
      logic [17:0] trial_y;
      logic [step:0] quotient_x_q;
      logic [step:0] quotient_y_q;

      // Step inputs
      if (step == 0) begin : g_first
        assign partial_x  = {3'b000, numerator_x};
        assign partial_y  = {3'b000, numerator_y};
        assign divisor_in = divisor;
      end else begin : g_next
        assign partial_x  = {g_step[step-1].g_carry.remainder_x, 1'b0};
        assign partial_y  = {g_step[step-1].g_carry.remainder_y, 1'b0};
        assign divisor_in = g_step[step-1].g_carry.divisor_q;
      end

      // Subtract and select
      assign trial_x = {1'b0, partial_x} - {2'b00, divisor_in};
      assign trial_y = {1'b0, partial_y} - {2'b00, divisor_in};

      if (step < STEPS - 1) begin : g_carry
        logic [15:0] divisor_q;
        logic [15:0] remainder_x;
        logic [15:0] remainder_y;

        always_ff @(posedge clk) begin
          divisor_q   <= divisor_in;
          remainder_x <= trial_x[17] ? partial_x[15:0] : trial_x[15:0];
          remainder_y <= trial_y[17] ? partial_y[15:0] : trial_y[15:0];
        end
      end

      // Quotient bits so far
      if (step == 0) begin : g_first_bit
        always_ff @(posedge clk) begin
          quotient_x_q <= !trial_x[17];
          quotient_y_q <= !trial_y[17];
        end
      end else begin : g_next_bit
        always_ff @(posedge clk) begin
          quotient_x_q <= {g_step[step-1].quotient_x_q, !trial_x[17]};
          quotient_y_q <= {g_step[step-1].quotient_y_q, !trial_y[17]};
        end
      end

    end
  endgenerate

  assign quotient_x = g_step[STEPS-1].quotient_x_q;
  assign quotient_y = g_step[STEPS-1].quotient_y_q;

endmodule
