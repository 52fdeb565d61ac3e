// ======================================================================
// scan_shift_tb.sv
// Shift of a random pattern through every chain
// ======================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int TAIL   = 512;
  localparam int DEPTH  = 4096;

  logic              clock     = 1'b0;
  logic              scan_en   = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0] lengths [CHAINS];
  logic        sent    [CHAINS][DEPTH];
  int          errors  [CHAINS];
  string       lengths_file;
  int          longest;
  int          failed;
  logic        expected;

  culebra_tru_scan dut (
    .clk       (clock),
    .pclk      (clock),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One 100 MHz tester clock on clk and pclk
  always #5 clock = ~clock;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "no +lengths= file of chain lengths");
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] === 'x || lengths[chain] == 0)
        $fatal(1, "chain %0d has no length", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
      errors[chain] = 0;
    end
    if (longest + TAIL > DEPTH)
      $fatal(1, "chains of %0d flops exceed the pattern store", longest);

    scan_en   = 1'b1;
    scan_mode = 1'b1;

    // Sample and drive at the falling edge, half a period from capture
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      if (cycle > 0)
        @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          // Every SDFH inverts, so a chain of odd length returns the complement
          expected = sent[chain][cycle - lengths[chain]] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
        sent[chain][cycle] = 1'($urandom_range(1, 0));
        scan_in[chain]     = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %4d bits checked  %4d errors",
               chain, lengths[chain], longest + TAIL - lengths[chain], errors[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $error("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("scan shift PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
