.. ======================================================================
.. second-signoff.rst
.. Whole sign-off run on the denser grid
.. ======================================================================

==============================
Second whole sign-off run
==============================

1. Run
======

The whole sign-off command ran on the routed design of commit 0304b04 (GDS,
DEF and synthesized netlist copied into a clean clone of that commit, five
cores, with --record), in both modes and at every corner. It finished after
5,644 s. The output lines are in runs/excerpts/signoff-0304b04.txt. The
verdict was::

    SIGNOFF FAIL culebra_tru (not signed off): 16 passed; failed: rtl,
    structure, macros, routing, ir, drc, slack, clocks, sdc, constrained,
    exceptions, record; open: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every failed check had one failing item only, the pending row of that check
from the first whole run, which had not reported then ("nothing fails under
the pending row"). Every item on the design passed in those checks. The one
miss on the design was in electrical, which was listed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

2. Fixes since the first whole run
==================================

The following table gives what changed between the two whole runs, and why.

=======================================  ============================================
change                                   reason
=======================================  ============================================
M8 straps 1.76 um at 6.4 um, macro       VSS drop of 5.10% in the first run (section
stack columns ending on M8 (0304b04)     12.3 of the specification)
trunk rule on every net that drives a    trunk wire below M6 on nets that also feed
clock buffer (0304b04)                   clock gates
lockup latch listed, lane stage-1 sum    structure and rtl checks of the first run
registers listed as retimed (0304b04)
=======================================  ============================================

3. Figures
==========

The following table gives the main figures of the two runs.

==========================  ===========================  ===========================
figure                      first run (013f320)          second run (0304b04)
==========================  ===========================  ===========================
static drop VDD             2.82%                        2.56% (17.9 mV)
static drop VSS             5.10%                        2.41% (16.8 mV)
setup, func SS              -3.4 ps (scan_in[4])         +14.3 ps
hold, func FF               +7.1 ps                      +7.5 ps
setup, shift SS             not read                     +225.3 ps
clk latency, skew           not read                     307.6 ps, 25.8 ps
port register skew at SS    not read                     10.3 ps (at most 35.7)
clock slew                  not read                     30.9 ps (at most 60)
DRC                         not finished                 0 judged markers in 203
                                                         windows, 99,297 of rules
                                                         that stock blocks break
routing                     not finished                 0 opens, shorts, rule faults
cells, placed               139,559                      140,400
power                       --                           270.6 mW
==========================  ===========================  ===========================

4. After the run
================

The presetn miss was fixed by an ECO stage on the routed database (flow
stage eco, commit cfacc4e), and the pending rows of all checks that passed
were removed. The next whole run is recorded in runs/ as third-signoff.

The rtl check proved 25,646 of 26,664 register next states and rests the
other 1,018 (the box pass's plane values, among others) on 64 random runs of
20,000 cycles, with no difference. That is not a full proof, which the check
notes.
