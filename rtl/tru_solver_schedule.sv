// ======================================================================
// tru_solver_schedule.sv
// Pass command register and slot order of the solver
// ======================================================================

module tru_solver_schedule
  import tru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       decide,
  input  logic       drained,

  // Pass command
  input  logic       pass_valid,
  output logic       pass_ready,
  input  logic [2:0] pass_level,
  input  logic [1:0] pass_kind,
  input  logic       pass_colour,
  input  logic       pass_zero_start,
  input  logic       pass_buffer,

  // Item of the next slot
  output logic       next_valid,
  output logic [2:0] next_level,
  output logic [1:0] next_kind,
  output logic       next_colour,
  output logic       next_zero_start,
  output logic       next_buffer,
  output logic [5:0] next_group,
  output logic [3:0] next_word,

  output logic       mean_clear,
  output logic       busy
);

  // ====================================================================
  // Command register
  // ====================================================================

  logic       command_valid;
  logic [2:0] command_level;
  logic [1:0] command_kind;
  logic       command_colour;
  logic       command_zero_start;
  logic       command_buffer;
  logic       start;

  assign pass_ready = !rst && !command_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else if (pass_valid && pass_ready) begin
      command_valid <= 1'b1;
    end else if (start) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid && pass_ready) begin
      command_level      <= pass_level;
      command_kind       <= pass_kind;
      command_colour     <= pass_colour;
      command_zero_start <= pass_zero_start;
      command_buffer     <= pass_buffer;
    end
  end

  // ====================================================================
  // Pass start
  // ====================================================================

  logic       running;
  logic [1:0] gap;
  logic [2:0] last_level;
  logic [1:0] last_kind;
  logic       chain;

  // Passes that follow at once: a relaxation or residual after a
  // relaxation of its own level, a relaxation after the correction of
  // level 0 or 2, and the correction of level 0 or 1 after the relaxation
  // above it. Each reads a word at least five slots after its last write
  // and meets none of the previous pass's writes on a bank. Every other
  // change waits for the writes still to come.
  assign chain = ((command_level == last_level)
                  && (last_kind == PASS_RELAX)
                  && (command_kind != PASS_CORRECT))
              || ((command_level == last_level)
                  && (last_kind == PASS_CORRECT)
                  && (command_kind == PASS_RELAX)
                  && (command_level == 3'd0 || command_level == 3'd2))
              || ((command_level + 3'd1 == last_level)
                  && (last_kind == PASS_RELAX)
                  && (command_kind == PASS_CORRECT)
                  && (command_level <= 3'd1));

  assign start = decide && !running && (gap == 2'd0) && command_valid && (drained || chain);

  // ====================================================================
  // Slot order
  // ====================================================================

  logic [2:0] level;
  logic [1:0] kind;
  logic       colour;
  logic       zero_start;
  logic       buffer;
  logic [5:0] group;
  logic [3:0] slot;
  logic [2:0] item_level;
  logic [1:0] item_kind;
  logic [5:0] item_group;
  logic [3:0] item_slot;
  logic [4:0] words;
  logic [4:0] slots;
  logic [6:0] groups;
  logic       last_slot;
  logic       last_group;

  assign item_level = start ? command_level : level;
  assign item_kind  = start ? command_kind : kind;
  assign item_group = start ? 6'd0 : group;
  assign item_slot  = start ? 4'd0 : slot;

  // Slots per group equal the words per row, but the level-3 correction
  // takes three so that its writes never meet its own cycle-1 reads
  always_comb begin
    words  = 5'd16 >> item_level;
    slots  = words;
    groups = (item_level == 3'd0) ? 7'(128 / LANES) : (7'd64 >> item_level);
    if (item_level == 3'd3 && item_kind == PASS_CORRECT) begin
      slots = 5'd3;
    end
  end

  assign last_slot  = (5'(item_slot) == slots - 5'd1);
  assign last_group = (7'(item_group) == groups - 7'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      gap        <= 2'd0;
      last_level <= 3'd0;
      last_kind  <= PASS_CORRECT;
    end else if (decide) begin
      if (running || start) begin
        running <= !(last_slot && last_group);
        if (last_slot && last_group && item_level == 3'd4) begin
          gap <= 2'd2;
        end
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (start) begin
        last_level <= command_level;
        last_kind  <= command_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      level      <= command_level;
      kind       <= command_kind;
      colour     <= command_colour;
      zero_start <= command_zero_start;
      buffer     <= command_buffer;
    end
    if (decide && (running || start)) begin
      if (last_slot) begin
        slot  <= 4'd0;
        group <= item_group + 6'd1;
      end else begin
        slot  <= item_slot + 4'd1;
        group <= item_group;
      end
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  assign next_valid      = (running || start) && (5'(item_slot) < words);
  assign next_level      = item_level;
  assign next_kind       = item_kind;
  assign next_colour     = start ? command_colour : colour;
  assign next_zero_start = start ? command_zero_start : zero_start;
  assign next_buffer     = start ? command_buffer : buffer;
  assign next_group      = item_group;
  assign next_word       = item_slot;

  assign mean_clear = start && (command_level == 3'd3) && (command_kind == PASS_RESIDUAL);
  assign busy       = running || (gap != 2'd0) || command_valid;

endmodule
