// ======================================================================
// tru_attr.sv
// Attribute extractor with ring plane and box figures
// ======================================================================

module tru_attr
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  tru_config_t  start_config,
  input  logic         start_early,
  input  logic         start_missing,
  input  logic [5:0]   start_tile,

  input  logic         offer_valid,
  input  logic [6:0]   offer_row,
  input  logic [3:0]   offer_word,
  input  logic [127:0] offer_data,
  input  logic         heights_done,

  output logic         attr_rb_active,
  output logic         rb_req,
  output logic [6:0]   rb_row,
  output logic [3:0]   rb_word,
  input  logic         rb_valid,
  input  logic [127:0] rb_data,

  output logic         att_valid,
  input  logic         att_ready,
  output logic [63:0]  att_data,

  output logic         idle
);

  typedef enum logic [2:0] {
    IDLE,
    RING,
    FIT,
    BOX,
    RECORD
  } state_t;

  state_t              state;
  logic                heights_sent;

  logic [6:0]          config_x0;
  logic [6:0]          config_x1;
  logic [6:0]          config_y0;
  logic [6:0]          config_y1;
  logic [3:0]          config_ring;
  logic [15:0]         threshold;
  logic                early;
  logic                missing;
  logic [5:0]          tile;

  logic [6:0]          box_x0;
  logic [6:0]          box_x1;
  logic [6:0]          box_y0;
  logic [6:0]          box_y1;
  logic [6:0]          ring_x0;
  logic [6:0]          ring_x1;
  logic [6:0]          ring_y0;
  logic [6:0]          ring_y1;
  logic [7:0]          centre_x;
  logic [7:0]          centre_y;
  logic signed [8:0]   first_x;
  logic signed [8:0]   first_y;

  logic [6:0]          sorted_x0;
  logic [6:0]          sorted_x1;
  logic [6:0]          sorted_y0;
  logic [6:0]          sorted_y1;
  logic [3:0]          ring_width;

  logic                ring_done;
  logic [14:0]         count;
  logic signed [29:0]  sum_z;
  logic signed [22:0]  sum_x;
  logic signed [22:0]  sum_y;
  logic [29:0]         sum_xx;
  logic [29:0]         sum_yy;
  logic signed [37:0]  sum_xz;
  logic signed [37:0]  sum_yz;

  logic                fit_start;
  logic                fit_done;
  logic signed [31:0]  slope_x;
  logic signed [31:0]  slope_y;
  logic signed [43:0]  plane_start;

  logic                box_start;
  logic                box_done;
  logic signed [48:0]  volume;
  logic signed [17:0]  peak_high;
  logic signed [17:0]  peak_low;
  logic [14:0]         area_high;
  logic [14:0]         area_low;

  logic                pit;
  logic signed [17:0]  peak;
  logic [15:0]         peak_field;
  logic [23:0]         volume_field;

  // ----------------------------------------------------------------------
  // Tile configuration
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start && (state == IDLE)) begin
      config_x0   <= start_config.box_x0;
      config_x1   <= start_config.box_x1;
      config_y0   <= start_config.box_y0;
      config_y1   <= start_config.box_y1;
      config_ring <= start_config.ring_width;
      threshold   <= start_config.area_threshold;
      early       <= start_early;
      missing     <= start_missing;
      tile        <= start_tile;
    end
  end

  // Box in order, ring clipped to the tile
  assign sorted_x0  = (config_x0 > config_x1) ? config_x1 : config_x0;
  assign sorted_x1  = (config_x0 > config_x1) ? config_x0 : config_x1;
  assign sorted_y0  = (config_y0 > config_y1) ? config_y1 : config_y0;
  assign sorted_y1  = (config_y0 > config_y1) ? config_y0 : config_y1;
  assign ring_width = (config_ring == 4'd0) ? 4'd1 : config_ring;

  // The first offered word is at least two cycles after start, so these
  // registers are settled before the ring sums use them.
  always_ff @(posedge clk) begin
    box_x0   <= sorted_x0;
    box_x1   <= sorted_x1;
    box_y0   <= sorted_y0;
    box_y1   <= sorted_y1;
    ring_x0  <= (sorted_x0 > 7'(ring_width)) ? sorted_x0 - 7'(ring_width) : 7'd0;
    ring_x1  <= (8'(sorted_x1) + 8'(ring_width) > 8'd127) ? 7'd127 : sorted_x1 + 7'(ring_width);
    ring_y0  <= (sorted_y0 > 7'(ring_width)) ? sorted_y0 - 7'(ring_width) : 7'd0;
    ring_y1  <= (8'(sorted_y1) + 8'(ring_width) > 8'd127) ? 7'd127 : sorted_y1 + 7'(ring_width);
    centre_x <= 8'(sorted_x0) + 8'(sorted_x1);
    centre_y <= 8'(sorted_y0) + 8'(sorted_y1);
    first_x  <= {1'b0, sorted_x0[6:3], 4'b0000} - 9'(8'(sorted_x0) + 8'(sorted_x1));
    first_y  <= {2'b00, sorted_y0} - {2'b00, sorted_y1};
  end

  // ----------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------

  assign idle      = (state == IDLE);
  assign fit_start = (state == RING) && ring_done;
  assign box_start = (state == FIT) && fit_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      heights_sent <= 1'b0;
      att_valid    <= 1'b0;
    end else begin
      if (start && (state == IDLE)) begin
        heights_sent <= 1'b0;
      end else if (heights_done) begin
        heights_sent <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= RING;
          end
        end
        RING: begin
          if (ring_done) begin
            state <= FIT;
          end
        end
        FIT: begin
          if (fit_done) begin
            state <= BOX;
          end
        end
        BOX: begin
          if (box_done) begin
            state <= RECORD;
          end
        end
        default: begin
          if (att_valid && att_ready) begin
            att_valid <= 1'b0;
            state     <= IDLE;
          end else if (heights_sent) begin
            att_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Ring sums, plane fit and box pass
  // ----------------------------------------------------------------------

  tru_attr_ring u_ring (
    .clk         (clk),
    .rst         (rst),
    .clear       (start && (state == IDLE)),
    .box_x0      (box_x0),
    .box_x1      (box_x1),
    .box_y0      (box_y0),
    .box_y1      (box_y1),
    .ring_x0     (ring_x0),
    .ring_x1     (ring_x1),
    .ring_y0     (ring_y0),
    .ring_y1     (ring_y1),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .offer_valid (offer_valid && (state == RING)),
    .offer_row   (offer_row),
    .offer_word  (offer_word),
    .offer_data  (offer_data),
    .done        (ring_done),
    .count       (count),
    .sum_z       (sum_z),
    .sum_x       (sum_x),
    .sum_y       (sum_y),
    .sum_xx      (sum_xx),
    .sum_yy      (sum_yy),
    .sum_xz      (sum_xz),
    .sum_yz      (sum_yz)
  );

  tru_attr_fit u_fit (
    .clk         (clk),
    .rst         (rst),
    .start       (fit_start),
    .count       (count),
    .sum_z       (sum_z),
    .sum_x       (sum_x),
    .sum_y       (sum_y),
    .sum_xx      (sum_xx),
    .sum_yy      (sum_yy),
    .sum_xz      (sum_xz),
    .sum_yz      (sum_yz),
    .first_x     (first_x),
    .first_y     (first_y),
    .done        (fit_done),
    .slope_x     (slope_x),
    .slope_y     (slope_y),
    .plane_start (plane_start)
  );

  tru_attr_box u_box (
    .clk         (clk),
    .rst         (rst),
    .start       (box_start),
    .box_x0      (box_x0),
    .box_x1      (box_x1),
    .box_y0      (box_y0),
    .box_y1      (box_y1),
    .threshold   (threshold),
    .slope_x     (slope_x),
    .slope_y     (slope_y),
    .plane_start (plane_start),
    .active      (attr_rb_active),
    .rb_req      (rb_req),
    .rb_row      (rb_row),
    .rb_word     (rb_word),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .done        (box_done),
    .volume      (volume),
    .peak_high   (peak_high),
    .peak_low    (peak_low),
    .area_high   (area_high),
    .area_low    (area_low)
  );

  // ----------------------------------------------------------------------
  // Record
  // ----------------------------------------------------------------------

  assign pit  = volume[48];
  assign peak = pit ? peak_low : peak_high;

  always_comb begin
    if (peak > 18'sd32767) begin
      peak_field = 16'h7fff;
    end else if (peak < -18'sd32768) begin
      peak_field = 16'h8000;
    end else begin
      peak_field = peak[15:0];
    end
    if (volume > 49'sd8388607) begin
      volume_field = 24'h7f_ffff;
    end else if (volume < -49'sd8388608) begin
      volume_field = 24'h80_0000;
    end else begin
      volume_field = volume[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (box_done) begin
      att_data <= {tile, missing, early, pit, (pit ? area_low : area_high), volume_field, peak_field};
    end
  end

`ifndef SYNTHESIS
  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && (state != IDLE)))
        else $error("tru_attr: start before the last record was accepted");
      assert (!(offer_valid && (state != RING)))
        else $error("tru_attr: height word offered outside the ring pass");
    end
  end
`endif

endmodule
