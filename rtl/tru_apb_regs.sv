// ======================================================================
// tru_apb_regs.sv
// APB registers, held configuration and status capture
// ======================================================================

module tru_apb_regs
  import tru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk_reset_done,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output tru_config_t held_config,
  output logic        config_toggle,

  input  logic        status_toggle,
  input  logic [7:0]  status_tiles,
  input  logic        status_early,
  input  logic        status_missing,
  input  logic        status_pit,
  input  logic [23:0] status_solve_time
);

  // ====================================================================
  // Address map
  // ====================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_BUILD      = 12'h004;
  localparam logic [11:0] ADDR_GAIN_AB    = 12'h010;
  localparam logic [11:0] ADDR_GAIN_CD    = 12'h014;
  localparam logic [11:0] ADDR_OFFSET_AB  = 12'h018;
  localparam logic [11:0] ADDR_OFFSET_CD  = 12'h01C;
  localparam logic [11:0] ADDR_MATRIX_0   = 12'h020;
  localparam logic [11:0] ADDR_MATRIX_1   = 12'h024;
  localparam logic [11:0] ADDR_BOX        = 12'h028;
  localparam logic [11:0] ADDR_SOLVE      = 12'h02C;
  localparam logic [11:0] ADDR_ATTR       = 12'h030;
  localparam logic [11:0] ADDR_COMMIT     = 12'h040;
  localparam logic [11:0] ADDR_STATUS     = 12'h044;
  localparam logic [11:0] ADDR_SOLVE_TIME = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5452_5531;

  // A COMMIT waits this many pclk periods after a toggle flip, so the
  // clk side never copies a held set that is changing.
  localparam int unsigned SPACING = 4;

  tru_config_t shadow;
  logic        setup_phase;
  logic        wait_phase;
  logic        write_access;
  logic        mapped;
  logic [31:0] read_value;

  logic        status_sync;
  logic        status_reference;
  logic        status_capture;
  logic [7:0]  captured_tiles;
  logic        captured_early;
  logic        captured_missing;
  logic        captured_pit;
  logic [23:0] captured_solve_time;

  // No access completes while the pclk registers are held in reset: the
  // access phase waits until the presetn synchronizer releases them.
  assign apb_pready   = !prst;
  assign setup_phase  = apb_psel && !apb_penable;
  assign wait_phase   = apb_psel && apb_penable && prst;
  assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite && mapped;

  // ====================================================================
  // Decode and read data
  // ====================================================================

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_BUILD: begin
        read_value[3:0] = 4'(LANES);
      end
      ADDR_GAIN_AB: begin
        read_value = {shadow.gain_b, shadow.gain_a};
      end
      ADDR_GAIN_CD: begin
        read_value = {shadow.gain_d, shadow.gain_c};
      end
      ADDR_OFFSET_AB: begin
        read_value = {2'd0, shadow.offset_b, 2'd0, shadow.offset_a};
      end
      ADDR_OFFSET_CD: begin
        read_value = {2'd0, shadow.offset_d, 2'd0, shadow.offset_c};
      end
      ADDR_MATRIX_0: begin
        read_value = {shadow.m01, shadow.m00};
      end
      ADDR_MATRIX_1: begin
        read_value = {shadow.m11, shadow.m10};
      end
      ADDR_BOX: begin
        read_value = {1'b0, shadow.box_y1, 1'b0, shadow.box_x1, 1'b0, shadow.box_y0, 1'b0, shadow.box_x0};
      end
      ADDR_SOLVE: begin
        read_value = {10'd0, shadow.bottom_sweeps, 5'd0, shadow.post_sweeps, 1'b0, shadow.pre_sweeps, shadow.vcycles};
      end
      ADDR_ATTR: begin
        read_value = {shadow.area_threshold, 12'd0, shadow.ring_width};
      end
      ADDR_COMMIT: begin
        read_value = 32'd0;
      end
      ADDR_STATUS: begin
        read_value = {21'd0, captured_pit, captured_missing, captured_early, captured_tiles};
      end
      ADDR_SOLVE_TIME: begin
        read_value = {8'd0, captured_solve_time};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Read data and error are registered at the end of the setup phase, so
  // both are flop outputs for the whole access phase. An access phase that
  // waits for the reset to end loads them again at each edge, so the last
  // load, at the edge that releases the registers, reads their values.
  always_ff @(posedge pclk) begin
    if (setup_phase || wait_phase) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= !mapped;
    end else if (!apb_psel) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end
  end

  // ====================================================================
  // Shadow registers
  // ====================================================================

  always_ff @(posedge pclk) begin
    if (prst) begin
      shadow <= CONFIG_RESET;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_GAIN_AB: begin
          shadow.gain_a <= apb_pwdata[15:0];
          shadow.gain_b <= apb_pwdata[31:16];
        end
        ADDR_GAIN_CD: begin
          shadow.gain_c <= apb_pwdata[15:0];
          shadow.gain_d <= apb_pwdata[31:16];
        end
        ADDR_OFFSET_AB: begin
          shadow.offset_a <= apb_pwdata[13:0];
          shadow.offset_b <= apb_pwdata[29:16];
        end
        ADDR_OFFSET_CD: begin
          shadow.offset_c <= apb_pwdata[13:0];
          shadow.offset_d <= apb_pwdata[29:16];
        end
        ADDR_MATRIX_0: begin
          shadow.m00 <= apb_pwdata[15:0];
          shadow.m01 <= apb_pwdata[31:16];
        end
        ADDR_MATRIX_1: begin
          shadow.m10 <= apb_pwdata[15:0];
          shadow.m11 <= apb_pwdata[31:16];
        end
        ADDR_BOX: begin
          shadow.box_x0 <= apb_pwdata[6:0];
          shadow.box_y0 <= apb_pwdata[14:8];
          shadow.box_x1 <= apb_pwdata[22:16];
          shadow.box_y1 <= apb_pwdata[30:24];
        end
        ADDR_SOLVE: begin
          shadow.vcycles       <= apb_pwdata[3:0];
          shadow.pre_sweeps    <= apb_pwdata[6:4];
          shadow.post_sweeps   <= apb_pwdata[10:8];
          shadow.bottom_sweeps <= apb_pwdata[21:16];
        end
        ADDR_ATTR: begin
          shadow.ring_width     <= apb_pwdata[3:0];
          shadow.area_threshold <= apb_pwdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ====================================================================
  // COMMIT and configuration toggle
  // ====================================================================

  tru_config_t commit_set;
  logic       commit_access;
  logic       commit_pending;
  logic       copy_now;
  logic       copied;
  logic       prst_q;
  logic       clk_reset_done_q;
  logic       reset_released;
  logic [2:0] spacing_count;

  assign commit_access  = write_access && (apb_paddr == ADDR_COMMIT) && apb_pwdata[0];
  assign copy_now       = (commit_access || commit_pending) && (spacing_count == 3'd0);
  assign reset_released = prst_q || (clk_reset_done && !clk_reset_done_q);

  always_ff @(posedge pclk) begin
    prst_q           <= prst;
    clk_reset_done_q <= clk_reset_done;
  end

  // The shadow set as it stands at each COMMIT access. A COMMIT that must
  // wait for the spacing is copied from here, so shadow writes after it
  // act only at the next COMMIT. Read only while commit_pending is set,
  // which the same access sets, so it needs no reset.
  always_ff @(posedge pclk) begin
    if (commit_access) begin
      commit_set <= shadow;
    end
  end

  // Held set
  always_ff @(posedge pclk) begin
    if (prst) begin
      held_config <= CONFIG_RESET;
    end else if (copy_now) begin
      held_config <= commit_access ? shadow : commit_set;
    end
  end

  // Copy in one cycle, flip in the next
  always_ff @(posedge pclk) begin
    if (prst) begin
      commit_pending <= 1'b0;
      copied         <= 1'b0;
      config_toggle  <= 1'b0;
      spacing_count  <= 3'd0;
    end else begin
      commit_pending <= (commit_access || commit_pending) && !copy_now;
      copied         <= copy_now;
      if (copied || reset_released) begin
        config_toggle <= !config_toggle;
        spacing_count <= 3'(SPACING - 1);
      end else if (spacing_count != 3'd0) begin
        spacing_count <= spacing_count - 3'd1;
      end
    end
  end

  // ====================================================================
  // Status capture
  // ====================================================================

  tru_sync u_status_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (status_toggle),
    .q     (status_sync)
  );

  // Toggles seen while the clk domain is in reset are taken as the new
  // reference only, so STATUS keeps the last status received.
  assign status_capture = (status_sync != status_reference) && clk_reset_done;

  always_ff @(posedge pclk) begin
    status_reference <= status_sync;
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      captured_tiles      <= 8'd0;
      captured_early      <= 1'b0;
      captured_missing    <= 1'b0;
      captured_pit        <= 1'b0;
      captured_solve_time <= 24'd0;
    end else if (status_capture) begin
      captured_tiles      <= status_tiles;
      captured_early      <= status_early;
      captured_missing    <= status_missing;
      captured_pit        <= status_pit;
      captured_solve_time <= status_solve_time;
    end
  end

endmodule
