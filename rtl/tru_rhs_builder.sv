// ======================================================================
// tru_rhs_builder.sv
// Slope divergence into the right-hand-side buffers
// ======================================================================

module tru_rhs_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         pix_valid,
  input  logic         pix_buffer,
  input  logic [15:0]  pix_sx,
  input  logic [15:0]  pix_sy,
  input  logic         pix_close,
  input  logic         pix_early,
  input  logic         pix_missing,
  output logic         rhs_we,
  output logic         rhs_buffer,
  output logic [2:0]   rhs_bank,
  output logic [7:0]   rhs_addr,
  output logic [127:0] rhs_wdata,
  output logic         fill_busy,
  output logic         tile_done,
  output logic         done_buffer,
  output logic         done_early,
  output logic         done_missing
);

  localparam int ALIGN_STAGES = 3;

  // ====================================================================
  // Pixel source and index
  // ====================================================================

  // After an early close the rest of the tile is made here, with zero
  // slopes, at one pixel a cycle. The front end holds the stream off
  // until fill_busy falls, so the two sources never meet.
  logic        fill_active;
  logic        fill_buffer;
  logic [13:0] next_index;
  logic        source_valid;

  assign source_valid = pix_valid || fill_active;
  assign fill_busy    = fill_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b0;
      next_index  <= '0;
    end else begin
      if (pix_valid && pix_close && pix_early) begin
        fill_active <= 1'b1;
      end else if (next_index == 14'd16383) begin
        fill_active <= 1'b0;
      end
      if (source_valid) begin
        next_index <= next_index + 14'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      fill_buffer <= pix_buffer;
    end
  end

  // Entry stage
  logic        entry_valid;
  logic [13:0] entry_index;
  logic [15:0] entry_sx;
  logic [15:0] entry_sy;
  logic        entry_buffer;
  logic        entry_early;
  logic        entry_missing;
  logic [6:0]  entry_row;
  logic [6:0]  entry_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_index   <= next_index;
    entry_sx      <= fill_active ? 16'd0 : pix_sx;
    entry_sy      <= fill_active ? 16'd0 : pix_sy;
    entry_buffer  <= fill_active ? fill_buffer : pix_buffer;
    entry_early   <= fill_active;
    entry_missing <= !fill_active && pix_missing;
  end

  assign entry_row    = entry_index[13:7];
  assign entry_column = entry_index[6:0];

  // ====================================================================
  // Line buffer
  // ====================================================================

  // An even pixel reads the column pair of the row above from the other
  // half, and an odd pixel writes the pair of its own row. Row 0 reads
  // nothing, so no word of an earlier tile or of reset reaches it.
  logic        line_read;
  logic        line_write;
  logic        line_req;
  logic [6:0]  line_addr;
  logic [63:0] line_wdata;
  logic [63:0] line_rdata;
  logic [15:0] pair_sx;
  logic [15:0] pair_sy;

  assign line_read  = entry_valid && !entry_column[0] && (entry_row != 7'd0);
  assign line_write = entry_valid && entry_column[0];
  assign line_req   = line_read || line_write;
  assign line_addr  = {entry_row[0] ^ !entry_column[0], entry_column[6:1]};
  assign line_wdata = {entry_sy, entry_sx, pair_sy, pair_sx};

  always_ff @(posedge clk) begin
    if (entry_valid && !entry_column[0]) begin
      pair_sx <= entry_sx;
      pair_sy <= entry_sy;
    end
  end

  tru_sram_128x64 u_line_buffer (
    .clk   (clk),
    .rst   (rst),
    .req   (line_req),
    .we    (line_write),
    .addr  (line_addr),
    .wdata (line_wdata),
    .rdata (line_rdata)
  );

  // Delay to the read data
  logic        align_valid [ALIGN_STAGES];
  logic [13:0] align_index [ALIGN_STAGES];
  logic [15:0] align_sx [ALIGN_STAGES];
  logic [15:0] align_sy [ALIGN_STAGES];
  logic [2:0]  align_flags [ALIGN_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ALIGN_STAGES; i++) begin
        align_valid[i] <= 1'b0;
      end
    end else begin
      align_valid[0] <= entry_valid;
      for (int i = 1; i < ALIGN_STAGES; i++) begin
        align_valid[i] <= align_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    align_index[0] <= entry_index;
    align_sx[0]    <= entry_sx;
    align_sy[0]    <= entry_sy;
    align_flags[0] <= {entry_missing, entry_early, entry_buffer};
    for (int i = 1; i < ALIGN_STAGES; i++) begin
      align_index[i] <= align_index[i-1];
      align_sx[i]    <= align_sx[i-1];
      align_sy[i]    <= align_sy[i-1];
      align_flags[i] <= align_flags[i-1];
    end
  end

  // ====================================================================
  // Divergence
  // ====================================================================

  // Slopes beyond the tile edge count as zero
  logic               here_valid;
  logic [13:0]        here_index;
  logic [6:0]         here_row;
  logic [6:0]         here_column;
  logic [15:0]        above_sy;
  logic signed [15:0] sx_here;
  logic signed [15:0] sx_left;
  logic signed [15:0] sy_here;
  logic signed [15:0] sy_above;
  logic signed [15:0] previous_sx;
  logic signed [17:0] divergence_sum;
  logic signed [15:0] divergence;

  assign here_valid  = align_valid[ALIGN_STAGES-1];
  assign here_index  = align_index[ALIGN_STAGES-1];
  assign here_row    = here_index[13:7];
  assign here_column = here_index[6:0];
  assign above_sy    = here_column[0] ? line_rdata[63:48] : line_rdata[31:16];

  assign sx_here  = (here_column == 7'd127) ? 16'sd0 : signed'(align_sx[ALIGN_STAGES-1]);
  assign sx_left  = (here_column == 7'd0) ? 16'sd0 : previous_sx;
  assign sy_here  = (here_row == 7'd127) ? 16'sd0 : signed'(align_sy[ALIGN_STAGES-1]);
  assign sy_above = (here_row == 7'd0) ? 16'sd0 : signed'(above_sy);

  assign divergence_sum = 18'(sx_here) - 18'(sx_left) + 18'(sy_here) - 18'(sy_above);

  always_comb begin
    if (divergence_sum[17:15] == 3'b000 || divergence_sum[17:15] == 3'b111) begin
      divergence = divergence_sum[15:0];
    end else begin
      divergence = divergence_sum[17] ? 16'sh8000 : 16'sh7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (here_valid) begin
      previous_sx <= signed'(align_sx[ALIGN_STAGES-1]);
    end
  end

  // ====================================================================
  // Word packing and RHS writes
  // ====================================================================

  logic        word_complete;
  logic [15:0] word_values [7];
  logic [1:0]  done_pending;

  assign word_complete = here_valid && (here_column[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (here_valid && !word_complete) begin
      word_values[here_column[2:0]] <= divergence;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rhs_we <= 1'b0;
    end else begin
      rhs_we <= word_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      rhs_wdata  <= {divergence, word_values[6], word_values[5], word_values[4], word_values[3], word_values[2], word_values[1], word_values[0]};
      rhs_bank   <= here_row[2:0];
      rhs_addr   <= {here_row[6:3], here_column[6:3]};
      rhs_buffer <= align_flags[ALIGN_STAGES-1][0];
    end
  end

  // Tile end
  always_ff @(posedge clk) begin
    if (word_complete && (here_index == 14'd16383)) begin
      done_buffer  <= align_flags[ALIGN_STAGES-1][0];
      done_early   <= align_flags[ALIGN_STAGES-1][1];
      done_missing <= align_flags[ALIGN_STAGES-1][2];
    end
  end

  // The last word reaches the macro at the end of the cycle after its
  // write, so tile_done follows rhs_we by two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 2'b00;
      tile_done    <= 1'b0;
    end else begin
      done_pending <= {done_pending[0], word_complete && (here_index == 14'd16383)};
      tile_done    <= done_pending[1];
    end
  end

endmodule
