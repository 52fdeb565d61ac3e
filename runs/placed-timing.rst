.. ======================================================================
.. placed-timing.rst
.. Placed timing at SS brought within 5% of the period
.. ======================================================================

=====================
Placed timing closure
=====================

1. Cause
========

The first placement (first-placement) missed 714 ps by 124 ps. The paths were
in the RTL: the lane's first update stage added the neighbour sum, right-hand
side and rounding in series with a saturation, the box pass compared a 44-bit
plane sum with the height in one stage, and the solver reset all 272 bits of
its pipeline tags, which made the reset net the longest path once the lanes
were fixed. Synthesis also chose RVT flops, although LVT is the main Vt.

2. Fix
======

* The lane's first stage reduces its eight operands in a four-level
  carry-save tree and the second does one add. The result is the same modulo
  2^21, so the update is bit-exact.
* Lane controls and the level-4 right-hand side come from registers loaded in
  the free cycle T+5 of the slot, so the loop stays at nine cycles.
* The restriction sums its four values in one stage and accumulates a
  two-input sum in the next.
* The box pass registers the difference before the clamp and adds the volume
  in pairs.
* Only the valid bits of the solver's pipeline tags are reset.
* The sequencer's wide configuration select has its own copy of the pointer.
* Synthesis bars the RVT flops and clock gates.

Every unit testbench and all twelve top-level runs pass after each step, with
the same V-cycle (14,249 cycles) and tile (59,551 cycles).

3. Runs
=======

The runs were placed from synthesis with 8 threads, about a minute each. The
following table gives each step. Run 6 was repeated in the project's own build
on commit 71a1fb1 with the same result.

===  ===================================================  ========  ========  =========  ========
run  netlist change                                       synth     placed    WNS ps     TNS ns
===  ===================================================  ========  ========  =========  ========
0    first placement                                      112,578   140,557   -124.0     -63.73
1    RVT flops and clock gates barred                     115,394   140,468   -69.7      -1.23
2    carry-save lane, registered controls, tag reset,     112,017   136,925   -20.6      -0.060
     restriction sum, box difference stage
3    sequencer select copy, zero-start mux moved last     110,323   135,904   -56.5      -0.854
4    one control copy per pixel                           112,036   138,483   -16.4      -0.127
5    level-4 right-hand side precomputed                  110,853   135,225   -36.8      -0.242
6    box peak operands masked in the register             111,328   136,507   -13.2      -0.050
===  ===================================================  ========  ========  =========  ========

The worst paths of run 6::

    u_solver.u_restrict.part_sum[16]/D          -13.23
    u_attr.u_ring.word_z[17]/D                  -12.70
    u_solver.g_lane[2].u_lane.stage1_sum[2][5]  -6.87

The SLVT share is 7.6% of the placed cells, LVT 47.4% and RVT 45.0%.

4. Open
=======

Runs 2, 3 and 5 show about 25 ps of spread from edits that did not touch the
worst paths. Synthesis counts the clock-tree delay against the port budgets,
so the reset AND gates of det_ready, hgt_tvalid and att_valid miss in its
estimate (25 ps in run 6), and it aims every other path at that miss. Hold,
the clock tree and routing were not run here.
