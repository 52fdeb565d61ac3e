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
     - Bench run reset_clk drops rst_n between edges during transfers on every port: passes. Every bench run checks apb_pready low while presetn is low and through the second pclk edge after it rises, and reset_apb starts writes and reads while presetn is low and in the pclk cycle in which it rises, each read back: passes, and failed before 8987f5c, when apb_pready was tied high and such accesses completed and were dropped.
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
     - Feed points in the sign-off configuration. The first whole run read 5.10% on VSS; with M8 straps at 6.4 um and macro stack columns (specification, section 12) the second whole run reads 2.56% on VDD and 2.41% on VSS against 3% (run record "Second whole sign-off run").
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
     - Bench run config writes the next tile's registers one by one while the current tile streams, so each tile meets a half-written shadow set, and commits them after its last beat: passes. Bench run reset_clk also commits with the setup phase ending on each of the pclk edges 1 to 5 after an rst_n release, writes BOX on the next access, and checks the tile against the committed set, and runs two COMMITs at the least spacing with a BOX write after each; reset_apb does the same after presetn: both pass, and failed on the register block before 8987f5c, whose held-back COMMIT copied the later write. Mutant 98 of the sign-off draw (drain guard) is proved equivalent (``make mutant_98_equivalent``). Unit bench of the register block, which checks the held set against the shadow set of the last COMMIT.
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

3. Trunk review
===============

The design of the drawn trunk (specification, section 10.2) was reviewed
against the requirements before it was committed, with concrete cases on
the kit's geometry. The following table lists each case, what was changed,
and the run that covers it. Version numbers refer to the run record "Drawn clock trunk".

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - TR-1
     - minor
     - A narrow buffer (BUFx4f) may get its input's M5 to the right of its output's, so choosing the stub's side from the cell centre alone does not keep the two stubs apart.
     - The side is a preference only. Every stub is checked at 64 nm against every other net's stub and stack, reserved or drawn, and the section says so.
     - Version 7: 0 short trunk shapes on M6 and M7, 0 router violations.
   * - TR-2
     - minor
     - A pin next to a supply stack column, or a macro clock pin, has no stated stack rule.
     - Standard-cell pins only: a stack keeps 48 nm on M5 from the supply column wire and uses any of eleven M5 tracks inside the reach. No trunk net drives a macro pin on this layout. A net that cannot be drawn stops the stage (TR-9).
     - Version 7: 166 of 166 nets drawn, 0 um below M6.
   * - TR-3
     - serious
     - Eleven M5 tracks reach 240 nm from the M3 track, beyond the 0.2 um stack allowance, so a stack there would count as trunk wire below M6.
     - Every piece below M6 is tested against the pin's reach and a candidate outside it is dropped. The section now says so.
     - Trunk check on version 7: 0 um and 0 vias below M6.
   * - TR-4
     - moderate
     - A bus that crosses supply columns finds few free rows, and the capacity was not derived.
     - The rows are read from the layout: 106 of the 688 trunk rows in the street are free over its whole width before any trunk is drawn. A bus takes the free row nearest the median landing row, within 25 um.
     - Version 7: every bus found a row.
   * - TR-5
     - serious
     - A signal wire on the next row that starts 20 nm past a trunk's line end is 37.7 nm from it, legal for the router but short of 64 nm.
     - Side bands run 56 nm past each end, so such a wire is at least 64 nm away. The distance is Euclidean between rectangles, as the trunk check measures it.
     - Version 7: 0 of 5,541 M6 and 0 of 3,339 M7 trunk shapes under 64 nm, 0.066 um at the least.
   * - TR-6
     - minor
     - Two pins of one net in abutting cells each take a column, so the second stub runs far.
     - Not changed. Pins of one net do not share a drop, and their stubs keep 64 nm from each other (version 7). The drawn wire is 1.59 times the half perimeter, listed as a weakness.
     - Version 7: clknet_5_5_0_clk (abutting driver and load) drawn; insertion 349.3 ps at SS.
   * - TR-7
     - minor
     - The clk pin's column could be a supply stack column, and the root buffer's place was stated wrongly.
     - The supply columns (k mod 64 = 2, and k mod 16 = 2 over the macros) and the clock pins' columns (2710 and 2870) are stated, and the root buffer lies in the macro channel nearest the pin.
     - Version 7: both ports drawn straight down their columns.
   * - TR-8
     - moderate
     - The budget did not say whether insertion is the latest or the mean arrival, nor how derates enter the skew.
     - Insertion is the latest late arrival with the 5% late derate, and skew the spread of the late arrivals, as the own clock check measures them. Macro pin arrivals rest on the abstract SRAM view and are estimates.
     - Own clock check on version 7: 349.3 and 40.1 ps at SS, 221.4 and 31.8 ps at FF; sign-off's clock check in the run record "Sixth whole sign-off run".
   * - TR-9
     - serious
     - A net that the stage cannot draw would be routed by the router below M6 and at single spacing.
     - The stage stops with an error on any net it cannot draw.
     - Version 7: 0 nets not drawn. ``make trunk_bad``: with the clk root buffer boxed in by blockages, the stage stops and names clk and clknet_0_clk.
   * - TR-10
     - moderate
     - Drops are not reserved, so a long drop of one net can take the column that another net's pin needs.
     - Stacks, landings and stubs are reserved for every pin first. Nets are drawn smallest first, and each drop is checked against all that is drawn or reserved.
     - Version 7: every net drawn. Version 6 (largest first, before own stubs were spaced) also drew every net.
   * - TR-11
     - moderate
     - Hold buffers of the routed repair, and cells moved by legalization, can land under a drawn M2 or M3 jog and lose pin access.
     - Not changed. The router reports any pin it cannot reach.
     - Versions 6 and 7: 0 router violations after the routed repair and the ECO.
   * - TR-12
     - minor
     - The wire ratio and the comparison with release 1.0 named no source.
     - Both name their runs now (the stage report and the final layout of 0d223c3).
     - Specification section 10.2.

4. Known weaknesses
===================

The following weaknesses were found by reasoning or by the checks and are not
fixed.

* The reconstruction error at the defaults is set by integer heights (section
  4.7 of the specification), about 0.7% of a plane's span.
* Three mutants survive in the sign-off draw: a stuck request on RHS bank A7
  and on coarse bank 1, and mutant 98 of the sequencer's drain guard. The
  first two only add reads whose data no unit takes, so no port can show
  them, and the sign-off testbench may not look inside the design. The
  project's access runs count the accesses of every bank and kill both.
  Mutant 98 is equivalent, and ``make mutant_98_equivalent`` proves it.
* The cell count (112,848 synthesized, 132,263 routed at df7e3bd) is above the planned
  80,000 and near the size that one sign-off run fits on this machine.
* Only the front end, builder, height stream and attribute extractor have unit
  clock gates; the sequencer and crossing logic run on the free clock.
* The timing model writer times two inputs of one gate that carry one signal
  as switching together (run record timing-view-arc, section 4). On the
  views of release 1.1 this put the falling det_valid hold arc above the
  block at every corner (12.5 ps at SS, 9.0 at TT, 6.9 at FF on 3d37955),
  and release 1.2 changed one gate for it (specification, section 15.2). On
  the views of release 1.3 every arc agrees with the block within the view
  check's bounds without a change (largest difference 0.90 ps, specification
  section 15.3), but another layout can meet it again. ``make views_check``
  shows it.
* The drawn trunk follows the tree builder's buffers. The plan's spine along
  the street with buffers placed by script was not built, and the drawn wire
  is 1.59 times the nets' half perimeter (run record clock-trunk).
