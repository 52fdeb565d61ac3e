# ======================================================================
# clock_latency_bad.tcl
# One clk flop reached 100 ps late
# ======================================================================

# The wire to the clock pin of the first clk flop is given 100 ps in
# memory, which breaks the skew limit at both corners and the insertion
# limit at SS. Delays are in the library unit (ps).
set bad_pin    [lindex [all_registers -clock clk -edge_triggered -clock_pins] 0]
set bad_driver [get_pins -of_objects [get_nets -of_objects $bad_pin] -filter "direction == output"]
foreach bad_scene {ss ff} {
  set_assigned_delay -net -scene $bad_scene -from $bad_driver -to $bad_pin 100
}
