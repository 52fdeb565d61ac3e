// ======================================================================
// tru_sync.sv
// Two-stage synchronizer and reset synchronizer
// ======================================================================

module tru_sync #(
  parameter bit RESET_SYNC = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_1;
  logic stage_2;

  generate
    if (RESET_SYNC) begin : g_reset

      // Both stages clear with rst_n at once and release on clk
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_1 <= 1'b0;
          stage_2 <= 1'b0;
        end else begin
          stage_1 <= d;
          stage_2 <= stage_1;
        end
      end

    end else begin : g_level

      always_ff @(posedge clk) begin
        stage_1 <= d;
        stage_2 <= stage_1;
      end

    end
  endgenerate

  assign q = stage_2;

endmodule
