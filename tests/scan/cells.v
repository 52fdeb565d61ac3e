// ======================================================================
// cells.v
// Shift models of the chain cells
// ======================================================================

`timescale 1ns / 1ps

// The outputs of flops and latches change 20 ps after their clock, because
// the models of clock gates and buffers have no delay and gated flops would
// otherwise see the new value of an ungated neighbour.

// SDFH: QN is the complement of the selected input
module scan_flop (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);
  always @(posedge CLK)
    QN <= #0.020 ~(SE ? SI : D);
endmodule

// DLL: transparent while CLK is low
module lockup_latch (
  input      CLK,
  input      D,
  output reg Q
);
  always @(CLK or D)
    if (!CLK)
      Q <= #0.020 D;
endmodule

// ICG: enable latched while CLK is low
module clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module buffer (
  input  A,
  output Y
);
  assign Y = A;
endmodule

module inverter (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule
