// ======================================================================
// tru_attr_box.sv
// Box pass of the attribute extractor
// ======================================================================

module tru_attr_box (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,

  input  logic [6:0]          box_x0,
  input  logic [6:0]          box_x1,
  input  logic [6:0]          box_y0,
  input  logic [6:0]          box_y1,
  input  logic [15:0]         threshold,
  input  logic signed [31:0]  slope_x,
  input  logic signed [31:0]  slope_y,
  input  logic signed [43:0]  plane_start,

  output logic                active,
  output logic                rb_req,
  output logic [6:0]          rb_row,
  output logic [3:0]          rb_word,
  input  logic                rb_valid,
  input  logic [127:0]        rb_data,

  output logic                done,
  output logic signed [48:0]  volume,
  output logic signed [17:0]  peak_high,
  output logic signed [17:0]  peak_low,
  output logic [14:0]         area_high,
  output logic [14:0]         area_low
);

  localparam logic signed [17:0] D_MAX = 18'sh1ffff;
  localparam logic signed [17:0] D_MIN = {1'b1, 17'd0};

  logic [3:0]          first_word;
  logic [3:0]          last_word;
  logic signed [43:0]  row_step;
  logic signed [43:0]  word_step;
  logic signed [43:0]  half_step;
  logic signed [43:0]  pixel_step;

  logic                requesting;
  logic                request_wait;
  logic                returning;
  logic                returned;
  logic [6:0]          return_row;
  logic [3:0]          return_word;
  logic signed [43:0]  plane_row;
  logic signed [43:0]  plane_word;

  logic                fetched_first;
  logic                fetched_second;
  logic                fetched_last;
  logic [7:0]          fetched_mask;
  logic [127:0]        fetched_data;
  logic signed [43:0]  fetched_plane;
  logic [3:0]          half_mask;
  logic [63:0]         half_data;

  logic                plane_valid;
  logic                plane_last;
  logic [3:0]          plane_mask;
  logic signed [15:0]  plane_z [4];
  logic signed [35:0]  plane_value [4];

  logic                difference_valid;
  logic                difference_last;
  logic [3:0]          difference_mask;
  logic signed [35:0]  difference [4];

  logic                height_valid;
  logic                height_last;
  logic signed [36:0]  height_pair [2];
  logic signed [17:0]  height_high [4];
  logic signed [17:0]  height_low [4];
  logic [3:0]          height_above;
  logic [3:0]          height_below;

  logic                half_valid;
  logic                half_last;
  logic signed [37:0]  half_volume;
  logic signed [17:0]  half_high;
  logic signed [17:0]  half_low;
  logic [2:0]          half_above;
  logic [2:0]          half_below;

  logic signed [17:0]  pair_high [2];
  logic signed [17:0]  pair_low [2];

  assign first_word = box_x0[6:3];
  assign last_word  = box_x1[6:3];
  assign row_step   = 44'(slope_y) <<< 1;
  assign word_step  = 44'(slope_x) <<< 4;
  assign half_step  = 44'(slope_x) <<< 3;
  assign pixel_step = 44'(slope_x) <<< 1;

  // ----------------------------------------------------------------------
  // Requests, raster order over the words that meet the box
  // ----------------------------------------------------------------------

  // A word takes two cycles, four pixels each, so a request goes out every
  // other cycle and no returned word has to wait.
  assign rb_req = requesting && !request_wait;
  assign active = requesting || returning;

  always_ff @(posedge clk) begin
    if (rst) begin
      requesting   <= 1'b0;
      request_wait <= 1'b0;
      rb_row       <= '0;
      rb_word      <= '0;
    end else if (start) begin
      requesting   <= 1'b1;
      request_wait <= 1'b0;
      rb_row       <= box_y0;
      rb_word      <= first_word;
    end else begin
      request_wait <= rb_req;
      if (rb_req) begin
        if (rb_word == last_word) begin
          rb_word <= first_word;
          if (rb_row == box_y1) begin
            requesting <= 1'b0;
          end else begin
            rb_row <= rb_row + 7'd1;
          end
        end else begin
          rb_word <= rb_word + 4'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Returned words and plane at their first pixel
  // ----------------------------------------------------------------------

  assign returned = rb_valid && returning;

  always_ff @(posedge clk) begin
    if (rst) begin
      returning   <= 1'b0;
      return_row  <= '0;
      return_word <= '0;
    end else if (start) begin
      returning   <= 1'b1;
      return_row  <= box_y0;
      return_word <= first_word;
    end else if (returned) begin
      if (return_word == last_word) begin
        return_word <= first_word;
        if (return_row == box_y1) begin
          returning <= 1'b0;
        end else begin
          return_row <= return_row + 7'd1;
        end
      end else begin
        return_word <= return_word + 4'd1;
      end
    end
  end

  // Plane sums step by 2c a row and 16b a word.
  always_ff @(posedge clk) begin
    if (start) begin
      plane_row  <= plane_start;
      plane_word <= plane_start;
    end else if (returned) begin
      if (return_word == last_word) begin
        plane_row  <= plane_row + row_step;
        plane_word <= plane_row + row_step;
      end else begin
        plane_word <= plane_word + word_step;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fetched word, pixels 0 to 3 then 4 to 7
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_first  <= 1'b0;
      fetched_second <= 1'b0;
      fetched_last   <= 1'b0;
    end else begin
      fetched_first  <= returned;
      fetched_second <= fetched_first;
      if (returned) begin
        fetched_last <= (return_word == last_word) && (return_row == box_y1);
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_fetch
    logic [6:0] column;

    assign column = {return_word, 3'(i)};

    always_ff @(posedge clk) begin
      if (returned) begin
        fetched_mask[i] <= (column >= box_x0) && (column <= box_x1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      fetched_data <= rb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      fetched_plane <= plane_word;
    end else if (fetched_first) begin
      fetched_plane <= fetched_plane + half_step;
    end
  end

  assign half_mask  = fetched_second ? fetched_mask[7:4] : fetched_mask[3:0];
  assign half_data  = fetched_second ? fetched_data[127:64] : fetched_data[63:0];

  // ----------------------------------------------------------------------
  // Plane per pixel
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_valid <= 1'b0;
      plane_last  <= 1'b0;
    end else begin
      plane_valid <= fetched_first || fetched_second;
      plane_last  <= fetched_second && fetched_last;
    end
  end

  always_ff @(posedge clk) begin
    plane_mask <= half_mask;
  end

  for (genvar i = 0; i < 4; i++) begin : g_plane
    localparam logic signed [43:0] INDEX = 44'(i);

    logic signed [43:0] sum;

    assign sum = fetched_plane + pixel_step * INDEX;

    always_ff @(posedge clk) begin
      plane_z[i]     <= $signed(half_data[16*i +: 16]);
      plane_value[i] <= 36'(sum >>> 8);
    end
  end

  // ----------------------------------------------------------------------
  // Height above the plane
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      difference_last  <= 1'b0;
      height_valid     <= 1'b0;
      height_last      <= 1'b0;
    end else begin
      difference_valid <= plane_valid;
      difference_last  <= plane_last;
      height_valid     <= difference_valid;
      height_last      <= difference_last;
    end
  end

  always_ff @(posedge clk) begin
    difference_mask <= plane_mask;
  end

  for (genvar i = 0; i < 4; i++) begin : g_difference
    always_ff @(posedge clk) begin
      difference[i] <= 36'(plane_z[i]) - plane_value[i];
    end
  end

  // d stays exact for the volume. Peak and area use d clamped to 18 bits,
  // which gives the same sat16 peak and the same comparisons with T. The
  // comparisons read d itself, since T lies well inside the clamp range.
  // Pixels outside the box take the value that loses the peak search.
  for (genvar i = 0; i < 4; i++) begin : g_height
    logic signed [17:0] clamped;

    always_comb begin
      if (difference[i] > 36'sd131071) begin
        clamped = D_MAX;
      end else if (difference[i] < -36'sd131072) begin
        clamped = D_MIN;
      end else begin
        clamped = 18'(difference[i]);
      end
    end

    always_ff @(posedge clk) begin
      height_high[i]  <= difference_mask[i] ? clamped : D_MIN;
      height_low[i]   <= difference_mask[i] ? clamped : D_MAX;
      height_above[i] <= difference_mask[i] && (difference[i] >= $signed({20'd0, threshold}));
      height_below[i] <= difference_mask[i] && (difference[i] <= -$signed({20'd0, threshold}));
    end
  end

  // Volume in pairs of pixels
  for (genvar i = 0; i < 2; i++) begin : g_volume
    always_ff @(posedge clk) begin
      height_pair[i] <= (difference_mask[2*i] ? 37'(difference[2*i]) : 37'sd0)
                      + (difference_mask[2*i+1] ? 37'(difference[2*i+1]) : 37'sd0);
    end
  end

  // ----------------------------------------------------------------------
  // Half-word reduction
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_pair
    assign pair_high[i] = (height_high[2*i] > height_high[2*i+1]) ? height_high[2*i] : height_high[2*i+1];
    assign pair_low[i]  = (height_low[2*i] < height_low[2*i+1]) ? height_low[2*i] : height_low[2*i+1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_last  <= 1'b0;
    end else begin
      half_valid <= height_valid;
      half_last  <= height_last;
    end
  end

  always_ff @(posedge clk) begin
    half_volume <= 38'(height_pair[0]) + 38'(height_pair[1]);
    half_high   <= (pair_high[0] > pair_high[1]) ? pair_high[0] : pair_high[1];
    half_low    <= (pair_low[0] < pair_low[1]) ? pair_low[0] : pair_low[1];
    half_above  <= 3'(height_above[0]) + 3'(height_above[1]) + 3'(height_above[2]) + 3'(height_above[3]);
    half_below  <= 3'(height_below[0]) + 3'(height_below[1]) + 3'(height_below[2]) + 3'(height_below[3]);
  end

  // ----------------------------------------------------------------------
  // Box totals
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= half_valid && half_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      volume    <= '0;
      peak_high <= D_MIN;
      peak_low  <= D_MAX;
      area_high <= '0;
      area_low  <= '0;
    end else if (half_valid) begin
      volume    <= volume + 49'(half_volume);
      area_high <= area_high + 15'(half_above);
      area_low  <= area_low + 15'(half_below);
      if (half_high > peak_high) begin
        peak_high <= half_high;
      end
      if (half_low < peak_low) begin
        peak_low <= half_low;
      end
    end
  end

endmodule
