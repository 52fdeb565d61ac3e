// ======================================================================
// lane_clock_probe.sv
// Lane clock edge probe of the top-level testbench
// ======================================================================

// The probe is bound to every lane and counts the edges of its gated
// clock. An edge in a cycle in which the solver reports idle, outside
// rst, is an error of the testbench. The solver's idle flag is sampled on
// the falling edge of clk, so that it is read before the rising edge that
// it would race. rst is read there and again at the edge, because rst_n
// asserts it between two edges and the gates open at once.
module culebra_tru_tb_lane_clock_probe (
  input logic clk
);

  int     lane = -1;
  bit     idle_cycle;
  longint idle_edges;
  longint tile_edges;
  longint tile_idle_edges;
  int     tiles;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = int'(path.getc(i + 7)) - int'("0");
  end

  // Idle and reset, read mid-cycle
  always @(negedge culebra_tru_tb.dut.u_solver.clk)
    idle_cycle = culebra_tru_tb.dut.u_solver.solver_idle === 1'b1
              && culebra_tru_tb.dut.u_solver.rst === 1'b0;

  always @(posedge clk) begin
    tile_edges++;
    if (idle_cycle && culebra_tru_tb.dut.u_solver.rst === 1'b0) begin
      idle_edges++;
      tile_idle_edges++;
      if (idle_edges <= 3)
        culebra_tru_tb.report($sformatf("lane clocks: lane %0d clocked while the solver was idle", lane));
    end
  end

  // Per-tile line at each accepted record
  always @(posedge culebra_tru_tb.dut.clk) begin
    if (culebra_tru_tb.dut.att_valid === 1'b1 && culebra_tru_tb.dut.att_ready === 1'b1) begin
      $display("lane clocks: lane %0d, tile %0d, %0d edges, %0d while idle",
               lane, tiles, tile_edges, tile_idle_edges);
      tiles++;
      tile_edges      = 0;
      tile_idle_edges = 0;
    end
  end

endmodule

bind tru_lane culebra_tru_tb_lane_clock_probe u_lane_clock_probe (.clk(clk));
