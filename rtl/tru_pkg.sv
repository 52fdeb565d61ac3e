// ======================================================================
// tru_pkg.sv
// Shared types and sizes of Culebra-TRU
// ======================================================================

package tru_pkg;

  // Tile and word sizes
  localparam int TILE_SIZE   = 128;
  localparam int TILE_PIXELS = 16384;
  localparam int WORD_PIXELS = 8;
  localparam int ROW_WORDS   = 16;

  // Pass kinds
  localparam logic [1:0] PASS_RELAX    = 2'd0;
  localparam logic [1:0] PASS_RESIDUAL = 2'd1;
  localparam logic [1:0] PASS_CORRECT  = 2'd2;

  // Configuration of one tile
  typedef struct packed {
    logic [15:0] gain_a;
    logic [15:0] gain_b;
    logic [15:0] gain_c;
    logic [15:0] gain_d;
    logic [13:0] offset_a;
    logic [13:0] offset_b;
    logic [13:0] offset_c;
    logic [13:0] offset_d;
    logic [15:0] m00;
    logic [15:0] m01;
    logic [15:0] m10;
    logic [15:0] m11;
    logic [6:0]  box_x0;
    logic [6:0]  box_y0;
    logic [6:0]  box_x1;
    logic [6:0]  box_y1;
    logic [3:0]  vcycles;
    logic [2:0]  pre_sweeps;
    logic [2:0]  post_sweeps;
    logic [5:0]  bottom_sweeps;
    logic [3:0]  ring_width;
    logic [15:0] area_threshold;
  } tru_config_t;

  // Register reset values
  localparam tru_config_t CONFIG_RESET = '{
    gain_a:         16'h1000,
    gain_b:         16'h1000,
    gain_c:         16'h1000,
    gain_d:         16'h1000,
    offset_a:       14'd0,
    offset_b:       14'd0,
    offset_c:       14'd0,
    offset_d:       14'd0,
    m00:            16'd1024,
    m01:            16'd0,
    m10:            16'd0,
    m11:            16'd1024,
    box_x0:         7'd48,
    box_y0:         7'd48,
    box_x1:         7'd79,
    box_y1:         7'd79,
    vcycles:        4'd4,
    pre_sweeps:     3'd2,
    post_sweeps:    3'd1,
    bottom_sweeps:  6'd24,
    ring_width:     4'd4,
    area_threshold: 16'd16
  };

endpackage
