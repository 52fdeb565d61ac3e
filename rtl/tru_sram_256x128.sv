// ======================================================================
// tru_sram_256x128.sv
// 256x128 RHS and height bank with port registers
// ======================================================================

module tru_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         req_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_q;
  logic [127:0] macro_rdata;

  // Port registers at the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q  <= 1'b0;
      we_q   <= 1'b0;
      read_q <= 1'b0;
    end else begin
      req_q  <= req;
      we_q   <= we;
      read_q <= req_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (req_q)
  );

  // Read register, loaded only by a read
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
