// ======================================================================
// tb_cells.sv
// Bench of the clock gate and synchronizers
// ======================================================================

`timescale 1ps / 1ps

module tb_cells;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic rst_n = 1'b1;
  logic reset_q;
  logic level_d = 1'b0;
  logic level_q;
  int   errors = 0;
  int   gated_edges = 0;

  always #357 clk = !clk;

  tru_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  tru_sync #(.RESET_SYNC(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_q)
  );

  tru_sync u_level_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (level_d),
    .q     (level_q)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The gated clock is never high while the clock is low
  always @(gated_clk or clk) begin
    #1;
    if (gated_clk && !clk) begin
      $error("gated clock high while the clock is low");
      errors++;
    end
  end

  task automatic count_edges(int cycles, int expected, string label);
    int edges_start;
    edges_start = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - edges_start != expected) begin
      $error("%s: %0d gated edges, expected %0d", label, gated_edges - edges_start, expected);
      errors++;
    end
  endtask

  initial begin
    // Gate closed, open, and opened by the test enable
    @(negedge clk);
    count_edges(8, 0, "closed");
    enable = 1'b1;
    count_edges(8, 8, "open");
    enable = 1'b0;
    test_enable = 1'b1;
    count_edges(8, 8, "test enable");
    test_enable = 1'b0;
    count_edges(8, 0, "closed again");

    // Enable changing while the clock is high takes effect a cycle later
    @(posedge clk);
    #100;
    enable = 1'b1;
    #1;
    if (gated_clk) begin
      $error("gate opened while the clock was high");
      errors++;
    end
    @(posedge clk);
    #1;
    if (!gated_clk) begin
      $error("gate did not open at the next rising edge");
      errors++;
    end
    enable = 1'b0;

    // Reset synchronizer clears at once and releases on the second edge
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    #1;
    if (reset_q !== 1'b0) begin
      $error("reset synchronizer did not clear without a clock edge");
      errors++;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (reset_q !== 1'b0) begin
      $error("reset synchronizer released after one edge");
      errors++;
    end
    @(posedge clk);
    #1;
    if (reset_q !== 1'b1) begin
      $error("reset synchronizer not released after two edges");
      errors++;
    end

    // Level synchronizer delays by two edges
    @(negedge clk);
    level_d = 1'b1;
    @(posedge clk);
    #1;
    if (level_q !== 1'b0) begin
      $error("level passed after one edge");
      errors++;
    end
    @(posedge clk);
    #1;
    if (level_q !== 1'b1) begin
      $error("level not passed after two edges");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS: clock gate and synchronizers");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
