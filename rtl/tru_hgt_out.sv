// ======================================================================
// tru_hgt_out.sv
// Height stream from the fine banks
// ======================================================================

module tru_hgt_out #(
  parameter int READBACK_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  output logic         busy,
  output logic         done,

  output logic         rb_req,
  output logic [6:0]   rb_row,
  output logic [3:0]   rb_word,
  input  logic         rb_valid,
  input  logic [127:0] rb_data,

  output logic         offer_valid,
  output logic [6:0]   offer_row,
  output logic [3:0]   offer_word,
  output logic [127:0] offer_data,

  output logic         hgt_tvalid,
  input  logic         hgt_tready,
  output logic [127:0] hgt_tdata,
  output logic         hgt_tlast
);

  // Returned words are registered before the FIFO, and the output register
  // counts as one slot. With two more FIFO entries than the readback latency,
  // requests go out every cycle while hgt_tready is high.
  localparam int FIFO_DEPTH   = READBACK_LATENCY + 2;
  localparam int SLOTS        = FIFO_DEPTH + 1;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS   = $clog2(SLOTS + 1);

  localparam logic [10:0] LAST_WORD = 11'd2047;

  logic                    requesting;
  logic [10:0]             request_count;
  logic [COUNT_BITS-1:0]   outstanding;
  logic                    receiving;
  logic [10:0]             return_count;
  logic                    returned;
  logic [10:0]             returned_count;
  logic [127:0]            returned_data;
  logic                    accept;

  logic [127:0]            fifo_data [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    fifo_empty;
  logic                    fifo_full;
  logic                    load_output;
  logic                    take_fifo;
  logic                    bypass;
  logic [127:0]            next_data;
  logic                    push;
  logic [10:0]             load_count;

  // ----------------------------------------------------------------------
  // Tile state
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= accept && hgt_tlast;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (accept && hgt_tlast) begin
        busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Readback requests
  // ----------------------------------------------------------------------

  assign accept  = hgt_tvalid && hgt_tready;
  assign rb_req  = requesting && (outstanding < COUNT_BITS'(SLOTS));
  assign rb_row  = request_count[10:4];
  assign rb_word = request_count[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      requesting    <= 1'b0;
      request_count <= '0;
    end else if (start && !busy) begin
      requesting    <= 1'b1;
      request_count <= '0;
    end else if (rb_req) begin
      request_count <= request_count + 11'd1;
      if (request_count == LAST_WORD) begin
        requesting <= 1'b0;
      end
    end
  end

  // Words requested and not yet accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      case ({rb_req, accept})
        2'b10:   outstanding <= outstanding + COUNT_BITS'(1);
        2'b01:   outstanding <= outstanding - COUNT_BITS'(1);
        default: outstanding <= outstanding;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Returned words
  // ----------------------------------------------------------------------

  assign offer_valid = returned;
  assign offer_row   = returned_count[10:4];
  assign offer_word  = returned_count[3:0];
  assign offer_data  = returned_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving    <= 1'b0;
      return_count <= '0;
      returned     <= 1'b0;
    end else begin
      returned <= rb_valid && receiving;
      if (start && !busy) begin
        receiving    <= 1'b1;
        return_count <= '0;
      end else if (rb_valid && receiving) begin
        return_count <= return_count + 11'd1;
        if (return_count == LAST_WORD) begin
          receiving <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    returned_count <= return_count;
    returned_data  <= rb_data;
  end

  // ----------------------------------------------------------------------
  // FIFO
  // ----------------------------------------------------------------------

  assign fifo_empty  = (fifo_count == '0);
  assign fifo_full   = (fifo_count == COUNT_BITS'(FIFO_DEPTH));
  assign load_output = !hgt_tvalid || hgt_tready;
  assign take_fifo   = load_output && !fifo_empty;
  assign bypass      = load_output && fifo_empty && returned;
  assign push        = returned && !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        if (write_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + POINTER_BITS'(1);
        end
      end
      if (take_fifo) begin
        if (read_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + POINTER_BITS'(1);
        end
      end
      case ({push, take_fifo})
        2'b10:   fifo_count <= fifo_count + COUNT_BITS'(1);
        2'b01:   fifo_count <= fifo_count - COUNT_BITS'(1);
        default: fifo_count <= fifo_count;
      endcase
    end
  end

  // The free entry at the write pointer loads every cycle, so the enables
  // do not wait for the returned valid.
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if ((write_pointer == POINTER_BITS'(k)) && !fifo_full) begin
        fifo_data[k] <= returned_data;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stream port register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      hgt_tvalid <= 1'b0;
      hgt_tlast  <= 1'b0;
      load_count <= '0;
    end else begin
      if (start && !busy) begin
        load_count <= '0;
      end else if (take_fifo || bypass) begin
        load_count <= load_count + 11'd1;
      end
      if (load_output) begin
        hgt_tvalid <= take_fifo || bypass;
        hgt_tlast  <= (take_fifo || bypass) && (load_count == LAST_WORD);
      end
    end
  end

  // hgt_tready arrives late, so it only selects between holding the
  // register and loading a word that was chosen without it.
  assign next_data = fifo_empty ? returned_data : fifo_data[read_pointer];

  always_ff @(posedge clk) begin
    if (load_output) begin
      hgt_tdata <= next_data;
    end
  end

`ifndef SYNTHESIS
  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy))
        else $error("tru_hgt_out: start while a tile is streaming");
      assert (!(push && fifo_full))
        else $error("tru_hgt_out: FIFO overflow");
    end
  end
`endif

endmodule
