// ======================================================================
// tru_frontend.sv
// Segment correction, normalized differences and calibration
// ======================================================================

module tru_frontend
  import tru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        det_valid,
  input  logic [55:0] det_data,
  input  logic        det_last,
  output logic        det_ready,
  input  tru_config_t cfg_a,
  input  tru_config_t cfg_b,
  input  logic        next_buffer,
  input  logic        buffer_available,
  input  logic        fill_busy,
  output logic        tile_start,
  output logic        tile_buffer,
  output logic        pix_valid,
  output logic        pix_buffer,
  output logic [15:0] pix_sx,
  output logic [15:0] pix_sy,
  output logic        pix_close,
  output logic        pix_early,
  output logic        pix_missing
);

  localparam int DIVIDER_STAGES = 15;

  // ====================================================================
  // Input stage and tile tracking
  // ====================================================================

  logic        accept;
  logic [13:0] pixel_count;
  logic        last_pixel;
  logic        close;
  logic        early;
  logic        tile_open;
  logic        tile_owner;
  logic        open_next;
  logic        fill_wait;
  logic        fill_seen;
  logic        fill_wait_next;

  assign accept     = det_valid && det_ready;
  assign last_pixel = pixel_count == 14'd16383;
  assign close      = det_last || last_pixel;
  assign early      = det_last && !last_pixel;
  assign open_next  = accept ? !close : tile_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_count <= '0;
      tile_open   <= 1'b0;
      tile_owner  <= 1'b0;
    end else if (accept) begin
      pixel_count <= close ? 14'd0 : pixel_count + 14'd1;
      tile_open   <= !close;
      if (!tile_open) begin
        tile_owner <= next_buffer;
      end
    end
  end

  // An early close stops the stream until the builder has filled the rest
  // of the tile. The builder raises fill_busy only when the closing pixel
  // leaves this pipeline, so wait for it to rise and then to fall.
  always_comb begin
    fill_wait_next = fill_wait;
    if (accept && early) begin
      fill_wait_next = 1'b1;
    end else if (fill_seen && !fill_busy) begin
      fill_wait_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_wait <= 1'b0;
      fill_seen <= 1'b0;
      det_ready <= 1'b0;
    end else begin
      fill_wait <= fill_wait_next;
      fill_seen <= fill_wait_next && (fill_seen || fill_busy);
      det_ready <= !fill_wait_next && (open_next || buffer_available);
    end
  end

  // Port registers
  logic        port_valid;
  logic [55:0] port_raw;
  logic        port_buffer;
  logic        port_close;
  logic        port_early;
  logic        port_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      tile_start <= 1'b0;
    end else begin
      port_valid <= accept;
      tile_start <= accept && !tile_open;
    end
  end

  always_ff @(posedge clk) begin
    port_raw     <= det_data;
    port_buffer  <= tile_open ? tile_owner : next_buffer;
    port_close   <= close;
    port_early   <= early;
    port_missing <= last_pixel && !det_last;
  end

  assign tile_buffer = port_buffer;

  // Transport stage. The buffer configuration is captured on tile_start,
  // so no stage before the offsets may use it.
  logic        route_valid;
  logic [55:0] route_raw;
  logic        route_buffer;
  logic        route_close;
  logic        route_early;
  logic        route_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    route_raw     <= port_raw;
    route_buffer  <= port_buffer;
    route_close   <= port_close;
    route_early   <= port_early;
    route_missing <= port_missing;
  end

  // ====================================================================
  // Segment correction
  // ====================================================================

  // Offset subtraction. The gains of the pixel are selected here too and
  // registered beside it, so that the multipliers start from local flops.
  tru_config_t        offset_config;
  logic [13:0]        offset_select [4];
  logic [15:0]        gain_select [4];
  logic [15:0]        offset_gain [4];
  logic               offset_valid;
  logic               offset_buffer;
  logic               offset_close;
  logic               offset_early;
  logic               offset_missing;
  logic signed [14:0] offset_diff [4];

  assign offset_config    = route_buffer ? cfg_b : cfg_a;
  assign offset_select[0] = offset_config.offset_a;
  assign offset_select[1] = offset_config.offset_b;
  assign offset_select[2] = offset_config.offset_c;
  assign offset_select[3] = offset_config.offset_d;
  assign gain_select[0]   = offset_config.gain_a;
  assign gain_select[1]   = offset_config.gain_b;
  assign gain_select[2]   = offset_config.gain_c;
  assign gain_select[3]   = offset_config.gain_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= route_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_buffer  <= route_buffer;
    offset_close   <= route_close;
    offset_early   <= route_early;
    offset_missing <= route_missing;
    for (int k = 0; k < 4; k++) begin
      offset_diff[k] <= signed'({1'b0, route_raw[14*k +: 14]}) - signed'({1'b0, offset_select[k]});
      offset_gain[k] <= gain_select[k];
    end
  end

  // Gain products, one for each nibble of the gain
  logic               product_valid;
  logic               product_buffer;
  logic               product_close;
  logic               product_early;
  logic               product_missing;
  logic signed [18:0] product_nibble [4][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_buffer  <= offset_buffer;
    product_close   <= offset_close;
    product_early   <= offset_early;
    product_missing <= offset_missing;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        product_nibble[k][n] <= offset_diff[k] * signed'({1'b0, offset_gain[k][4*n +: 4]});
      end
    end
  end

  // Rounded sum, shifted by 12
  logic               scaled_valid;
  logic               scaled_buffer;
  logic               scaled_close;
  logic               scaled_early;
  logic               scaled_missing;
  logic signed [30:0] scaled_sum [4];
  logic signed [18:0] scaled [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled_sum[k] = 31'(product_nibble[k][0]) + (31'(product_nibble[k][1]) <<< 4) + (31'(product_nibble[k][2]) <<< 8) + (31'(product_nibble[k][3]) <<< 12) + 31'sd2048;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_buffer  <= product_buffer;
    scaled_close   <= product_close;
    scaled_early   <= product_early;
    scaled_missing <= product_missing;
    for (int k = 0; k < 4; k++) begin
      scaled[k] <= scaled_sum[k][30:12];
    end
  end

  // Clamp to 14 bits unsigned
  logic        corrected_valid;
  logic        corrected_buffer;
  logic        corrected_close;
  logic        corrected_early;
  logic        corrected_missing;
  logic [13:0] corrected [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    corrected_buffer  <= scaled_buffer;
    corrected_close   <= scaled_close;
    corrected_early   <= scaled_early;
    corrected_missing <= scaled_missing;
    for (int k = 0; k < 4; k++) begin
      if (scaled[k][18]) begin
        corrected[k] <= 14'd0;
      end else if (scaled[k][17:14] != 4'd0) begin
        corrected[k] <= 14'h3fff;
      end else begin
        corrected[k] <= scaled[k][13:0];
      end
    end
  end

  // ====================================================================
  // Normalized differences
  // ====================================================================

  // Segment sum and opposing differences as sign and magnitude
  logic [15:0] segment_sum;
  logic [14:0] difference_ac;
  logic [14:0] difference_ca;
  logic [14:0] difference_bd;
  logic [14:0] difference_db;
  logic        normal_valid;
  logic        normal_buffer;
  logic        normal_close;
  logic        normal_early;
  logic        normal_missing;
  logic [15:0] normal_divisor;
  logic [13:0] normal_magnitude_x;
  logic [13:0] normal_magnitude_y;
  logic        normal_negative_x;
  logic        normal_negative_y;

  assign segment_sum   = 16'(corrected[0]) + 16'(corrected[1]) + 16'(corrected[2]) + 16'(corrected[3]);
  assign difference_ac = {1'b0, corrected[0]} - {1'b0, corrected[2]};
  assign difference_ca = {1'b0, corrected[2]} - {1'b0, corrected[0]};
  assign difference_bd = {1'b0, corrected[1]} - {1'b0, corrected[3]};
  assign difference_db = {1'b0, corrected[3]} - {1'b0, corrected[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= corrected_valid;
    end
  end

  // A zero sum comes only with zero differences, so dividing by 1 instead
  // gives the zero quotient that a zero sum requires.
  always_ff @(posedge clk) begin
    normal_buffer      <= corrected_buffer;
    normal_close       <= corrected_close;
    normal_early       <= corrected_early;
    normal_missing     <= corrected_missing;
    normal_divisor     <= (segment_sum == 16'd0) ? 16'd1 : segment_sum;
    normal_negative_x  <= difference_ac[14];
    normal_negative_y  <= difference_bd[14];
    normal_magnitude_x <= difference_ac[14] ? difference_ca[13:0] : difference_ac[13:0];
    normal_magnitude_y <= difference_bd[14] ? difference_db[13:0] : difference_bd[13:0];
  end

  // Divider
  logic [14:0] quotient_magnitude_x;
  logic [14:0] quotient_magnitude_y;

  tru_frontend_divider u_divider (
    .clk         (clk),
    .numerator_x (normal_magnitude_x),
    .numerator_y (normal_magnitude_y),
    .divisor     (normal_divisor),
    .quotient_x  (quotient_magnitude_x),
    .quotient_y  (quotient_magnitude_y)
  );

  // Pixel control beside the divider
  logic       divide_valid [DIVIDER_STAGES];
  logic [5:0] divide_side [DIVIDER_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DIVIDER_STAGES; i++) begin
        divide_valid[i] <= 1'b0;
      end
    end else begin
      divide_valid[0] <= normal_valid;
      for (int i = 1; i < DIVIDER_STAGES; i++) begin
        divide_valid[i] <= divide_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    divide_side[0] <= {normal_negative_y, normal_negative_x, normal_missing, normal_early, normal_close, normal_buffer};
    for (int i = 1; i < DIVIDER_STAGES; i++) begin
      divide_side[i] <= divide_side[i-1];
    end
  end

  // Apply the signs, and register the matrix of the pixel beside it
  tru_config_t        matrix_config;
  logic signed [15:0] quotient_m00;
  logic signed [15:0] quotient_m01;
  logic signed [15:0] quotient_m10;
  logic signed [15:0] quotient_m11;
  logic               quotient_valid;
  logic               quotient_buffer;
  logic               quotient_close;
  logic               quotient_early;
  logic               quotient_missing;
  logic signed [15:0] quotient_x;
  logic signed [15:0] quotient_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= divide_valid[DIVIDER_STAGES-1];
    end
  end

  assign matrix_config = divide_side[DIVIDER_STAGES-1][0] ? cfg_b : cfg_a;

  always_ff @(posedge clk) begin
    quotient_m00     <= matrix_config.m00;
    quotient_m01     <= matrix_config.m01;
    quotient_m10     <= matrix_config.m10;
    quotient_m11     <= matrix_config.m11;
    quotient_buffer  <= divide_side[DIVIDER_STAGES-1][0];
    quotient_close   <= divide_side[DIVIDER_STAGES-1][1];
    quotient_early   <= divide_side[DIVIDER_STAGES-1][2];
    quotient_missing <= divide_side[DIVIDER_STAGES-1][3];
    quotient_x       <= divide_side[DIVIDER_STAGES-1][4] ? -signed'({1'b0, quotient_magnitude_x}) : signed'({1'b0, quotient_magnitude_x});
    quotient_y       <= divide_side[DIVIDER_STAGES-1][5] ? -signed'({1'b0, quotient_magnitude_y}) : signed'({1'b0, quotient_magnitude_y});
  end

  // ====================================================================
  // Calibration matrix
  // ====================================================================

  // Partial products, one for each nibble of the quotients. The top
  // nibble carries the sign.
  logic               partial_valid;
  logic               partial_buffer;
  logic               partial_close;
  logic               partial_early;
  logic               partial_missing;
  logic signed [4:0]  nibble_x [4];
  logic signed [4:0]  nibble_y [4];
  logic signed [19:0] partial_00 [4];
  logic signed [19:0] partial_01 [4];
  logic signed [19:0] partial_10 [4];
  logic signed [19:0] partial_11 [4];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      nibble_x[n] = signed'({1'b0, quotient_x[4*n +: 4]});
      nibble_y[n] = signed'({1'b0, quotient_y[4*n +: 4]});
    end
    nibble_x[3] = signed'({quotient_x[15], quotient_x[15:12]});
    nibble_y[3] = signed'({quotient_y[15], quotient_y[15:12]});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_buffer  <= quotient_buffer;
    partial_close   <= quotient_close;
    partial_early   <= quotient_early;
    partial_missing <= quotient_missing;
    for (int n = 0; n < 4; n++) begin
      partial_00[n] <= quotient_m00 * nibble_x[n];
      partial_01[n] <= quotient_m01 * nibble_y[n];
      partial_10[n] <= quotient_m10 * nibble_x[n];
      partial_11[n] <= quotient_m11 * nibble_y[n];
    end
  end

  // Coefficient products
  logic               term_valid;
  logic               term_buffer;
  logic               term_close;
  logic               term_early;
  logic               term_missing;
  logic signed [30:0] term_00;
  logic signed [30:0] term_01;
  logic signed [30:0] term_10;
  logic signed [30:0] term_11;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_buffer  <= partial_buffer;
    term_close   <= partial_close;
    term_early   <= partial_early;
    term_missing <= partial_missing;
    term_00      <= 31'(partial_00[0]) + (31'(partial_00[1]) <<< 4) + (31'(partial_00[2]) <<< 8) + (31'(partial_00[3]) <<< 12);
    term_01      <= 31'(partial_01[0]) + (31'(partial_01[1]) <<< 4) + (31'(partial_01[2]) <<< 8) + (31'(partial_01[3]) <<< 12);
    term_10      <= 31'(partial_10[0]) + (31'(partial_10[1]) <<< 4) + (31'(partial_10[2]) <<< 8) + (31'(partial_10[3]) <<< 12);
    term_11      <= 31'(partial_11[0]) + (31'(partial_11[1]) <<< 4) + (31'(partial_11[2]) <<< 8) + (31'(partial_11[3]) <<< 12);
  end

  // Rounded sums, shifted by 14
  logic signed [31:0] slope_sum_x;
  logic signed [31:0] slope_sum_y;
  logic               slope_valid;
  logic               slope_buffer;
  logic               slope_close;
  logic               slope_early;
  logic               slope_missing;
  logic signed [17:0] slope_x;
  logic signed [17:0] slope_y;

  assign slope_sum_x = 32'(term_00) + 32'(term_01) + 32'sd8192;
  assign slope_sum_y = 32'(term_10) + 32'(term_11) + 32'sd8192;

  always_ff @(posedge clk) begin
    if (rst) begin
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    slope_buffer  <= term_buffer;
    slope_close   <= term_close;
    slope_early   <= term_early;
    slope_missing <= term_missing;
    slope_x       <= slope_sum_x[31:14];
    slope_y       <= slope_sum_y[31:14];
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= slope_valid;
    end
  end

  always_ff @(posedge clk) begin
    pix_buffer  <= slope_buffer;
    pix_close   <= slope_close;
    pix_early   <= slope_early;
    pix_missing <= slope_missing;
    if (slope_x[17:15] == 3'b000 || slope_x[17:15] == 3'b111) begin
      pix_sx <= slope_x[15:0];
    end else begin
      pix_sx <= slope_x[17] ? 16'h8000 : 16'h7fff;
    end
    if (slope_y[17:15] == 3'b000 || slope_y[17:15] == 3'b111) begin
      pix_sy <= slope_y[15:0];
    end else begin
      pix_sy <= slope_y[17] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
