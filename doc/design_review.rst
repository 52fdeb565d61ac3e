.. ======================================================================
.. design_review.rst
.. Review findings on the plan and what covers them
.. ======================================================================

=========================
Culebra-TRU design review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Every finding below was fixed in the plan or
in the specification. The last column names the testbench run, check or flow
run that covers it, and its result on the commit that carries this table.

The following table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Calibration or box written between tiles applies to half of a tile, because the tile is used again one tile period later while the next one scans in.
     - The whole configuration is captured at each tile's first beat and kept with its RHS buffer. The solver and attribute extractor use that copy.
     - Bench run config changes calibration, box, ring and V-cycle count before every tile while streaming, checked against the model: passes.
   * - DR-2
     - serious
     - Measured edge slopes of a tilted plane give an RHS that sums to 1,280, so no Neumann solution exists. Row 0 read stale line-buffer words.
     - Slopes at columns -1 and 127 and rows -1 and 127 count as zero, the level-4 RHS has its mean removed, and row 0 never reads the line buffer.
     - Bench run edges (a measured tilted plane and full-scale slopes at every pixel) against the model: passes. Model tests of the RHS edges.
   * - DR-3
     - serious
     - Eight sweeps at 8 x 8 leave a 20 LSB error on a ramp after four V-cycles.
     - 24 sweeps at level 4 by default.
     - Model run of specification section 4.7: 9.17 LSB on the tilted plane, set by integer rounding and not by the sweeps (listed as a weakness).
   * - DR-4
     - moderate
     - Coarse levels share six banks, so the V-cycle is longer than first budgeted.
     - Coarse map and per-cycle bank table in the specification, budget corrected.
     - RTL assertions that no bank sees two requests in one cycle (never fired); workload figure vcycle_cycles 14,249 against 15,000. Access runs (make bench_access): the reads and writes of every bank in each tile equal the schedule of specification section 7.9 in all 12 runs; seen failing on a stuck request in RHS bank A7 and in coarse bank 1.
   * - DR-5
     - minor
     - An even loop length writes a bank in its read cycle.
     - Nine-cycle loop, reads and writes on alternate cycles.
     - The same RTL bank-conflict assertions.
   * - DR-6
     - serious
     - A closed clock gate at power-up hides the synchronous reset from its registers.
     - Every clock gate is enabled in reset, and the reset length covers the latch and the reset pipeline.
     - Bench run reset_min (both resets at minimum length). Sign-off's gatesim check passes on the synthesized and routed netlists from three random starts and all ones. ``make reset_x``: a four-state simulation from an unknown state, rst_n held 16 clk periods and presetn 4 pclk periods, finds the six control outputs known at every clk and pclk edge through 600 clk cycles after release, and det_ready, hgt_tvalid and att_valid 0 throughout rst_n, on the RTL and the synthesized netlist. ``make reset_x_bad`` rejects three patched RTL cases. Only one reset order is run, and no tile passes in its window.
   * - DR-7
     - serious
     - A reset of one domain alone loses the toggle count, so the clk side runs on defaults while APB reads new values.
     - The clk side reloads the held set after either reset, and the pclk side sends one fresh toggle.
     - Bench runs reset_clk, reset_apb and reset_min, including resets swept over a configuration transfer: pass.
   * - DR-8
     - serious
     - A missing det_last wraps the pixel count onto the next tile, and a late one writes a buffer that the solver owns.
     - A tile closes at det_last or pixel 16,383. An early close completes with zero slopes, and both cases are flagged in the record.
     - Bench run last (early, late and missing det_last, each followed by a good tile): passes.
   * - DR-9
     - serious
     - Shift-mode hold on the crossings is never repaired, since the flow's case analysis stops the clocks.
     - Crossing bounds and hold exceptions kept in shift, and the flow SDC leaves scan_en and scan_mode free.
     - Early sign-off run of both modes passes; the flow repairs hold with scan_en free (routed FF hold +7.2 ps). The scan shift simulation through all 24 chains passes and fails on a broken chain.
   * - DR-10
     - serious
     - Ready and valid outputs stay high until the first edge after rst_n falls.
     - Each is ANDed after its flop with the asynchronously asserting synchronizer output.
     - Bench run reset_clk drops rst_n between edges during transfers on every port: passes.
   * - DR-11
     - serious
     - Channels of 10 um do not fit at the plan's area.
     - Channel width derived from the outline, at least 7 um.
     - Floorplan check: narrowest channel 11.48 um.
   * - DR-12
     - serious
     - Via stacks land M6 pads on reserved tracks.
     - Stacks cross M6 and M7 between reserved tracks, checked right after the grid.
     - Reserved-track check after the grid and on the routed design: 0 shapes; seen failing on a strap and on a wire laid on reserved tracks.
   * - DR-13
     - serious
     - Point sources 50 um apart overstate the IR drop.
     - Sources under each bump's 16 um pad, straps at 20 um or less.
     - Feed points in the sign-off configuration. The first whole run read 5.10% on VSS; with M8 straps at 6.4 um and macro stack columns (specification, section 12) the second whole run reads 2.56% on VDD and 2.41% on VSS against 3% (runs/second-signoff.rst).
   * - DR-14
     - moderate
     - The lanes do not fit under the fine banks.
     - About 140 um of street for the lanes.
     - Placed timing at SS: the lane stages are within 7 ps of the period (runs, placed timing closure).
   * - DR-15
     - moderate
     - Gated flops lag macro pins by about 100 ps.
     - Gated nets go to the tree builder, with matched delay on macro and ungated leaves.
     - Own clock check over flops and macro pins, gates left out, at SS and FF: 338.4 ps insertion and 34.4 ps skew at SS on commit cfacc4e; seen failing with 100 ps added to one flop. Sign-off's clocks check: 25.8 ps skew and 10.3 ps port register skew at SS.
   * - DR-16
     - moderate
     - Skew measured over clock gates cannot meet 60 ps.
     - Skew and insertion delay over flops and macro pins only.
     - Own clock check over flops and macro pins, gates left out, at SS and FF: 338.4 ps insertion and 34.4 ps skew at SS on commit cfacc4e; seen failing with 100 ps added to one flop. Sign-off's clocks check: 25.8 ps skew and 10.3 ps port register skew at SS.
   * - DR-17
     - minor
     - A pclk pin on M5 makes its trunk run below M6.
     - clk and pclk pins on M7.
     - Floorplan check of pin layers: passes.

2. Second review
================

A second reading of the plan found three more cases. Each held for the plan
and is fixed in the specification and the RTL.

The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - serious
     - Six APB writes set one calibration, so a tile that starts between two of them runs on a mixed set.
     - Shadow registers, and a COMMIT register that copies the whole set to the held registers and sends the toggle.
     - Bench run config writes the next tile's registers one by one while the current tile streams, so each tile meets a half-written shadow set, and commits them after its last beat: passes. Unit bench of the register block.
   * - SR-2
     - serious
     - After rst_n alone, det_ready rises before the fresh toggle arrives, so a tile runs on reset-value calibration.
     - det_ready stays low after rst_n until a toggle-qualified reload, and the pclk side sees rst_n through its own reset synchronizer.
     - Bench run reset_clk: the first tile after the reset uses the committed calibration: passes.
   * - SR-3
     - serious
     - No step sets the starting heights, so one tile's offset passes into the next.
     - Zero-start pass on the first pass of each tile and of each coarse visit.
     - Bench runs config and workload, with tiles of different heights back to back: pass.

3. Known weaknesses
===================

The following weaknesses were found by reasoning or by the checks and are not
fixed.

* The reconstruction error at the defaults is set by integer heights (section
  4.7 of the specification), about 0.7% of a plane's span.
* Two mutants survive in the sign-off draw: a stuck request on RHS bank A7
  and on coarse bank 1. Each only adds reads whose data no unit takes, so no
  port can show it, and the sign-off testbench may not look inside the
  design. The project's access runs count the accesses of every bank and
  kill both.
* The cell count (111,297 synthesized, 129,907 routed at 0d223c3) is above the planned
  80,000 and near the size that one sign-off run fits on this machine.
* Only the front end, builder, height stream and attribute extractor have unit
  clock gates; the sequencer and crossing logic run on the free clock.
* The falling det_valid hold arc of the FF and TT timing views is 3.8 and
  5.3 ps tighter than the block's own timing over the whole table, for a cause
  in the timing model writer that was not found (run record timing-view-arc).
  The top then spends hold margin on that input that the block does not need.
* The trunks are not kept on M6 and M7 alone (3.245 um and 41 vias on 16 of
  166 nets) and are not double-spaced at four router tapers (run record
  trunk-layers).
