// ======================================================================
// tru_attr_ring.sv
// Ring sums of the reference plane fit
// ======================================================================

module tru_attr_ring (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,

  input  logic [6:0]          box_x0,
  input  logic [6:0]          box_x1,
  input  logic [6:0]          box_y0,
  input  logic [6:0]          box_y1,
  input  logic [6:0]          ring_x0,
  input  logic [6:0]          ring_x1,
  input  logic [6:0]          ring_y0,
  input  logic [6:0]          ring_y1,
  input  logic [7:0]          centre_x,
  input  logic [7:0]          centre_y,

  // Offered words come straight from registers.
  input  logic                offer_valid,
  input  logic [6:0]          offer_row,
  input  logic [3:0]          offer_word,
  input  logic [127:0]        offer_data,

  output logic                done,
  output logic [14:0]         count,
  output logic signed [29:0]  sum_z,
  output logic signed [22:0]  sum_x,
  output logic signed [22:0]  sum_y,
  output logic [29:0]         sum_xx,
  output logic [29:0]         sum_yy,
  output logic signed [37:0]  sum_xz,
  output logic signed [37:0]  sum_yz
);

  logic                row_in_ring;
  logic                row_in_box;
  logic [7:0]          pixel_in_ring;
  logic signed [8:0]   offer_x;
  logic signed [8:0]   offer_y;
  logic [7:0]          masked_x_magnitude;
  logic [7:0]          masked_y_magnitude;

  logic                masked_valid;
  logic                masked_last;
  logic signed [15:0]  masked_z [8];
  logic [7:0]          masked_pixels;
  logic signed [8:0]   masked_x;
  logic signed [8:0]   masked_y;

  logic                word_valid;
  logic                word_last;
  logic signed [18:0]  word_z;
  logic signed [17:0]  word_z_bit0;
  logic signed [17:0]  word_z_bit1;
  logic signed [17:0]  word_z_bit2;
  logic [3:0]          word_count;
  logic [4:0]          word_index;
  logic [7:0]          word_index_square;
  logic signed [8:0]   word_x;
  logic [15:0]         word_xx;
  logic signed [8:0]   word_y;
  logic [15:0]         word_yy;

  logic                product_valid;
  logic                product_last;
  logic [3:0]          product_count;
  logic signed [18:0]  product_z;
  logic signed [20:0]  product_index_z;
  logic signed [23:0]  product_xz_high;
  logic signed [23:0]  product_xz_low;
  logic signed [23:0]  product_yz_high;
  logic signed [23:0]  product_yz_low;
  logic signed [12:0]  product_x;
  logic [4:0]          product_index;
  logic [19:0]         product_xx;
  logic signed [13:0]  product_x_index;
  logic [7:0]          product_index_square;
  logic signed [12:0]  product_y;
  logic [19:0]         product_yy;

  // ----------------------------------------------------------------------
  // Ring mask
  // ----------------------------------------------------------------------

  // Pixel i of a word has X = X0 + 2i, with X0 = 16 w - (x0 + x1), so
  // the X sums need only X0 and the mask. Y is the same for the whole word.
  assign row_in_ring = offer_valid && (offer_row >= ring_y0) && (offer_row <= ring_y1);
  assign row_in_box  = (offer_row >= box_y0) && (offer_row <= box_y1);

  assign offer_x = {1'b0, offer_word, 4'b0000} - {1'b0, centre_x};
  assign offer_y = {1'b0, offer_row, 1'b0} - {1'b0, centre_y};

  for (genvar i = 0; i < 8; i++) begin : g_pixel
    logic [6:0] column;
    logic       column_in_ring;
    logic       column_in_box;

    assign column           = {offer_word, 3'(i)};
    assign column_in_ring   = (column >= ring_x0) && (column <= ring_x1);
    assign column_in_box    = (column >= box_x0) && (column <= box_x1);
    assign pixel_in_ring[i] = row_in_ring && column_in_ring && !(row_in_box && column_in_box);

    always_ff @(posedge clk) begin
      masked_z[i] <= pixel_in_ring[i] ? $signed(offer_data[16*i +: 16]) : 16'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      masked_valid <= 1'b0;
      masked_last  <= 1'b0;
    end else begin
      masked_valid <= offer_valid;
      masked_last  <= offer_valid && (offer_row == 7'd127) && (offer_word == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    masked_pixels <= pixel_in_ring;
    masked_x      <= offer_x;
    masked_y      <= offer_y;
  end

  // ----------------------------------------------------------------------
  // Word sums
  // ----------------------------------------------------------------------

  assign masked_x_magnitude = masked_x[8] ? 8'(-masked_x) : 8'(masked_x);
  assign masked_y_magnitude = masked_y[8] ? 8'(-masked_y) : 8'(masked_y);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= masked_valid;
      word_last  <= masked_last;
    end
  end

  // The bit sums give the sum of i z over the word without multipliers.
  always_ff @(posedge clk) begin
    word_z            <= 19'(masked_z[0]) + 19'(masked_z[1]) + 19'(masked_z[2]) + 19'(masked_z[3])
                       + 19'(masked_z[4]) + 19'(masked_z[5]) + 19'(masked_z[6]) + 19'(masked_z[7]);
    word_z_bit0       <= 18'(masked_z[1]) + 18'(masked_z[3]) + 18'(masked_z[5]) + 18'(masked_z[7]);
    word_z_bit1       <= 18'(masked_z[2]) + 18'(masked_z[3]) + 18'(masked_z[6]) + 18'(masked_z[7]);
    word_z_bit2       <= 18'(masked_z[4]) + 18'(masked_z[5]) + 18'(masked_z[6]) + 18'(masked_z[7]);
    word_count        <= 4'(masked_pixels[0]) + 4'(masked_pixels[1]) + 4'(masked_pixels[2])
                       + 4'(masked_pixels[3]) + 4'(masked_pixels[4]) + 4'(masked_pixels[5])
                       + 4'(masked_pixels[6]) + 4'(masked_pixels[7]);
    word_index        <= (masked_pixels[1] ? 5'd1 : 5'd0) + (masked_pixels[2] ? 5'd2 : 5'd0)
                       + (masked_pixels[3] ? 5'd3 : 5'd0) + (masked_pixels[4] ? 5'd4 : 5'd0)
                       + (masked_pixels[5] ? 5'd5 : 5'd0) + (masked_pixels[6] ? 5'd6 : 5'd0)
                       + (masked_pixels[7] ? 5'd7 : 5'd0);
    word_index_square <= (masked_pixels[1] ? 8'd1 : 8'd0) + (masked_pixels[2] ? 8'd4 : 8'd0)
                       + (masked_pixels[3] ? 8'd9 : 8'd0) + (masked_pixels[4] ? 8'd16 : 8'd0)
                       + (masked_pixels[5] ? 8'd25 : 8'd0) + (masked_pixels[6] ? 8'd36 : 8'd0)
                       + (masked_pixels[7] ? 8'd49 : 8'd0);
    word_x            <= masked_x;
    word_xx           <= masked_x_magnitude * masked_x_magnitude;
    word_y            <= masked_y;
    word_yy           <= masked_y_magnitude * masked_y_magnitude;
  end

  // ----------------------------------------------------------------------
  // Word products
  // ----------------------------------------------------------------------

  // X0 z and Y z are split at bit 4 into two short products, which the
  // accumulators add, to keep a 9 x 19 multiplier out of one stage.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= word_valid;
      product_last  <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    product_count        <= word_count;
    product_z            <= word_z;
    product_index_z      <= 21'(word_z_bit0) + (21'(word_z_bit1) <<< 1) + (21'(word_z_bit2) <<< 2);
    product_xz_high      <= 24'($signed(word_x[8:4])) * 24'(word_z);
    product_xz_low       <= $signed({20'd0, word_x[3:0]}) * 24'(word_z);
    product_yz_high      <= 24'($signed(word_y[8:4])) * 24'(word_z);
    product_yz_low       <= $signed({20'd0, word_y[3:0]}) * 24'(word_z);
    product_x            <= $signed({9'd0, word_count}) * 13'(word_x);
    product_index        <= word_index;
    product_xx           <= word_count * word_xx;
    product_x_index      <= $signed({9'd0, word_index}) * 14'(word_x);
    product_index_square <= word_index_square;
    product_y            <= $signed({9'd0, word_count}) * 13'(word_y);
    product_yy           <= word_count * word_yy;
  end

  // ----------------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------------

  // Sum of X^2 over a word is n X0^2 + 4 X0 sum(i) + 4 sum(i^2), with
  // i the masked pixel indices.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      done <= 1'b0;
    end else if (product_valid && product_last) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count  <= '0;
      sum_z  <= '0;
      sum_x  <= '0;
      sum_y  <= '0;
      sum_xx <= '0;
      sum_yy <= '0;
      sum_xz <= '0;
      sum_yz <= '0;
    end else if (product_valid) begin
      count  <= count + 15'(product_count);
      sum_z  <= sum_z + 30'(product_z);
      sum_x  <= sum_x + 23'(product_x) + (23'($signed({1'b0, product_index})) <<< 1);
      sum_y  <= sum_y + 23'(product_y);
      sum_xx <= sum_xx + 30'(product_xx) + 30'(unsigned'(30'(product_x_index) <<< 2))
                + 30'({product_index_square, 2'b00});
      sum_yy <= sum_yy + 30'(product_yy);
      sum_xz <= sum_xz + (38'(product_xz_high) <<< 4) + 38'(product_xz_low)
                + (38'(product_index_z) <<< 1);
      sum_yz <= sum_yz + (38'(product_yz_high) <<< 4) + 38'(product_yz_low);
    end
  end

endmodule
