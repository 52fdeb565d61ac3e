// ======================================================================
// tru_cdc.sv
// Live configuration load and status hand-back on clk
// ======================================================================

module tru_cdc
  import tru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  tru_config_t held_config,
  input  logic        config_toggle,
  output tru_config_t live_config,
  output logic        config_loaded,

  input  logic        status_change,
  input  logic [7:0]  tiles,
  input  logic        last_early,
  input  logic        last_missing,
  input  logic        last_pit,
  input  logic [23:0] solve_time,

  output logic        status_toggle,
  output logic [7:0]  status_tiles,
  output logic        status_early,
  output logic        status_missing,
  output logic        status_pit,
  output logic [23:0] status_solve_time
);

  // ====================================================================
  // Configuration load
  // ====================================================================

  logic config_sync;
  logic config_reference;
  logic config_load;
  logic config_load_q;

  tru_sync u_config_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_toggle),
    .q     (config_sync)
  );

  // The reference follows the synchronized toggle in reset too, so a
  // toggle that lands during reset is absorbed and only the fresh one
  // sent after the release loads the held set.
  assign config_load = !rst && (config_sync != config_reference);

  always_ff @(posedge clk) begin
    config_reference <= config_sync;
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      live_config <= held_config;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_loaded <= 1'b0;
      config_load_q <= 1'b0;
    end else begin
      config_loaded <= config_loaded || config_load;
      config_load_q <= config_load;
    end
  end

  // ====================================================================
  // Status hand-back
  // ====================================================================

  // Held status stays unchanged for 64 clk cycles (45.7 ns) after each
  // toggle, longer than the 4 pclk periods that the pclk side needs to
  // synchronize the toggle and copy the data.
  localparam int unsigned HOLD_CYCLES = 64;

  logic       send_request;
  logic       send_pending;
  logic       send_now;
  logic [5:0] hold_count;

  assign send_request = status_change || config_load_q;
  assign send_now     = (send_request || send_pending) && (hold_count == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_pending  <= 1'b0;
      status_toggle <= 1'b0;
      hold_count    <= 6'd0;
    end else begin
      send_pending <= (send_request || send_pending) && !send_now;
      if (send_now) begin
        status_toggle <= !status_toggle;
        hold_count    <= 6'(HOLD_CYCLES - 1);
      end else if (hold_count != 6'd0) begin
        hold_count <= hold_count - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_tiles      <= 8'd0;
      status_early      <= 1'b0;
      status_missing    <= 1'b0;
      status_pit        <= 1'b0;
      status_solve_time <= 24'd0;
    end else if (send_now) begin
      status_tiles      <= tiles;
      status_early      <= last_early;
      status_missing    <= last_missing;
      status_pit        <= last_pit;
      status_solve_time <= solve_time;
    end
  end

endmodule
