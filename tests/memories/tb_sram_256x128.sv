// ======================================================================
// tb_sram_256x128.sv
// Read register timing and hold of the 256x128 wrapper
// ======================================================================

module tb_sram_256x128;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         req = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;

  always #1 clk = !clk;

  tru_sram_256x128 dut (
    .clk   (clk),
    .rst   (rst),
    .req   (req),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // Reference memory and read data due three cycles after a read
  logic [127:0] model [256];
  logic [127:0] due_data [8];
  bit           due [8];
  logic [127:0] held;
  bit           held_valid;
  int           cycle;
  int           errors;
  int           reads;
  int           writes;
  int           checks;
  int           writes_while_held;

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Inputs are driven and rdata is checked on the falling edge, so every
  // value stands for the cycle that the next rising edge ends.
  task automatic step(bit request, bit write, logic [7:0] address);
    @(negedge clk);
    cycle++;

    if (due[cycle % 8]) begin
      held       = due_data[cycle % 8];
      held_valid = 1'b1;
      due[cycle % 8] = 1'b0;
    end
    if (held_valid) begin
      checks++;
      if (rdata !== held) begin
        errors++;
        if (errors <= 5)
          $display("ERROR at cycle %0d: rdata %h, the last read gave %h", cycle, rdata, held);
      end
    end

    req   = request;
    we    = request && write;
    addr  = address;
    wdata = random_word();
    if (request && write) begin
      model[address] = wdata;
      writes++;
      if (held_valid)
        writes_while_held++;
    end else if (request) begin
      due[(cycle + 3) % 8]      = 1'b1;
      due_data[(cycle + 3) % 8] = model[address];
      reads++;
    end
  endtask

  initial begin
    int choice;

    repeat (4)
      step(1'b0, 1'b0, 8'd0);
    rst = 1'b0;

    // Every word written once
    for (int a = 0; a < 256; a++)
      step(1'b1, 1'b1, 8'(a));

    // Read, then writes to the same word and idle cycles
    step(1'b1, 1'b0, 8'd17);
    step(1'b1, 1'b1, 8'd17);
    step(1'b1, 1'b1, 8'd18);
    repeat (6)
      step(1'b0, 1'b0, 8'd17);
    step(1'b1, 1'b1, 8'd17);

    // Random mix on a few addresses, so that writes meet read words
    for (int n = 0; n < CYCLES; n++) begin
      choice = $urandom_range(0, 9);
      step(choice < 8, choice >= 4, 8'($urandom_range(0, 7)));
    end

    repeat (4)
      step(1'b0, 1'b0, 8'd0);

    $display("%0d reads, %0d writes (%0d after a read), rdata checked in %0d cycles, %0d errors",
             reads, writes, writes_while_held, checks, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
