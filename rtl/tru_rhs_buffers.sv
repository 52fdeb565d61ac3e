// ======================================================================
// tru_rhs_buffers.sv
// RHS buffers A and B with fill and solve ports
// ======================================================================

module tru_rhs_buffers (
  input  logic           clk,
  input  logic           rst,

  input  logic           solver_owns_a,
  input  logic           solver_owns_b,

  input  logic           rhs_we,
  input  logic           rhs_buffer,
  input  logic [2:0]     rhs_bank,
  input  logic [7:0]     rhs_addr,
  input  logic [127:0]   rhs_wdata,

  input  logic [7:0]     rhs_rd_req,
  input  logic [8*8-1:0] rhs_rd_addr,
  output logic [8*128-1:0] rhs_rd_data
);

  logic [7:0]       request_a;
  logic [7:0]       request_b;
  logic [7:0]       write_a;
  logic [7:0]       write_b;
  logic [8*8-1:0]   address_a;
  logic [8*8-1:0]   address_b;
  logic [8*128-1:0] rdata_a;
  logic [8*128-1:0] rdata_b;

  // Bank port selects
  for (genvar bank = 0; bank < 8; bank++) begin : g_select

    logic read_a;
    logic read_b;

    assign write_a[bank]           = rhs_we && !rhs_buffer && (rhs_bank == 3'(bank));
    assign write_b[bank]           = rhs_we && rhs_buffer && (rhs_bank == 3'(bank));
    assign read_a                  = solver_owns_a && rhs_rd_req[bank];
    assign read_b                  = solver_owns_b && rhs_rd_req[bank];
    assign request_a[bank]         = write_a[bank] || read_a;
    assign request_b[bank]         = write_b[bank] || read_b;
    assign address_a[8*bank +: 8]  = write_a[bank] ? rhs_addr : rhs_rd_addr[8*bank +: 8];
    assign address_b[8*bank +: 8]  = write_b[bank] ? rhs_addr : rhs_rd_addr[8*bank +: 8];

  end

  // Banks
  tru_sram_256x128 u_rhs_a_bank [7:0] (
    .clk   (clk),
    .rst   (rst),
    .req   (request_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (rhs_wdata),
    .rdata (rdata_a)
  );

  tru_sram_256x128 u_rhs_b_bank [7:0] (
    .clk   (clk),
    .rst   (rst),
    .req   (request_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (rhs_wdata),
    .rdata (rdata_b)
  );

  // Read data leaves the wrapper's read register through one 2:1 select.
  // Each bank has its own copy of the select, one cycle behind the owner,
  // to keep its fanout at 128. The delay is safe because ownership changes
  // only while no read is in flight.
  logic [7:0] select_b;

  always_ff @(posedge clk) begin
    select_b <= {8{solver_owns_b}};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    assign rhs_rd_data[128*bank +: 128] = select_b[bank] ? rdata_b[128*bank +: 128] : rdata_a[128*bank +: 128];
  end

  // The builder never writes a buffer that the solver owns
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((|write_a) && solver_owns_a)) else $error("builder write into solving buffer A");
      assert (!((|write_b) && solver_owns_b)) else $error("builder write into solving buffer B");
    end
  end
`endif

endmodule
