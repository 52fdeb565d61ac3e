// ======================================================================
// access_probe.sv
// Macro access probe of the top-level testbench
// ======================================================================

// The probe is bound to the macro models. Their instances keep the bank
// in their names through synthesis and routing, so the same probe serves
// the RTL and the netlists.
module culebra_tru_tb_access_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int bank = -1;

  // Index just past the first match of pattern in path, or -1
  function automatic int after(string path, string pattern);
    for (int i = 0; i + pattern.len() <= path.len(); i++)
      if (path.substr(i, i + pattern.len() - 1) == pattern)
        return i + pattern.len();
    return -1;
  endfunction

  // Bank numbers of the testbench's access check
  function automatic int bank_of(string path);
    string arrays [4] = '{"rhs_a_bank[", "rhs_b_bank[", "fine_bank[", "coarse_bank["};
    int    first  [4] = '{0, 8, 16, 24};
    int    size   [4] = '{8, 8, 8, 6};
    int    place;
    int    digit;

    for (int a = 0; a < 4; a++) begin
      place = after(path, arrays[a]);
      if (place >= 0 && place + 1 < path.len() && path.getc(place + 1) == "]") begin
        digit = int'(path.getc(place)) - int'("0");
        if (digit >= 0 && digit < size[a])
          return first[a] + digit;
      end
    end
    if (after(path, "line_buffer") >= 0)
      return 30;
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    bank = bank_of(path);
    if (bank < 0)
      culebra_tru_tb.access_unmapped = path;
    else if (culebra_tru_tb.access_probe[bank] != "")
      culebra_tru_tb.access_duplicate = path;
    else
      culebra_tru_tb.access_probe[bank] = path;
  end

  always_ff @(posedge clk) begin
    if (culebra_tru_tb.access_counting && bank >= 0 && ce_in === 1'b1) begin
      if (we_in === 1'b1)
        culebra_tru_tb.access_writes[bank]++;
      else
        culebra_tru_tb.access_reads[bank]++;
    end
  end

endmodule

bind fakeram_256x128 culebra_tru_tb_access_probe u_access_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 culebra_tru_tb_access_probe u_access_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
