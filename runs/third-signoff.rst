.. ======================================================================
.. third-signoff.rst
.. Whole sign-off run after the presetn ECO
.. ======================================================================

=========================
Third whole sign-off run
=========================

1. Run
======

The whole sign-off command ran on the routed design of commit cfacc4e (GDS,
DEF and synthesized netlist copied into a clean clone of that commit, six
cores, with --record), in func and shift mode at the slow, typical and fast
corners. It took 6,264 s. The output lines are in
runs/excerpts/signoff-cfacc4e.txt, and the verdict was::

    SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The run wrote runs/signoff.csv (the sign-off command's --record, 18
figures), against which the record check compares later runs. The kit has no
antenna rules, no macro is a hardened block, and the configuration freezes,
rebuilds and plants nothing, so those checks had nothing to judge.

2. What changed since the second run
====================================

Only the ECO stage (flow stage eco), which adds one BUFx2 behind presetn on
the routed database with every other cell locked and routes the touched nets
again. The electrical check's port_buffers item now reads "0 ports meet logic
with no buffer or pad between". The other figures equal the second run's,
with one cell more.

3. Figures
==========

The following table gives the main figures of the run.

==============================  ====================================  ==============
figure                          value                                 limit
==============================  ====================================  ==============
setup, func SS                  +14.3 ps                              0
hold, func FF                   +7.5 ps                               0
setup, shift SS                 +225.3 ps                             0
static drop VDD, VSS            2.56% (17.9 mV), 2.41% (16.8 mV)      3%
clk latency, skew               307.6 ps, 25.8 ps                     380, 60 ps
port register skew              12.9 ps                               35.7 ps
clock slew                      30.9 ps                               60 ps
DRC                             0 judged markers in 203 windows       0
routing                         0 opens, shorts or rule faults        0
placed cells                    140,401                               --
power                           270.6 mW                              --
coverage                        99.15% lines, 97.99% branches         90%
mutants                         30 of 30, 18 of 20                    26, 14
==============================  ====================================  ==============

4. Not covered by this run
==========================

The own checks of the project are not part of the command. On the same
layout they read as follows: padding and reserved tracks 0, trunk wire below
M6 3.1 um and 34 vias on 15 of 166 nets (open, listed in signoff/pending),
clock insertion 338.4 ps and skew 34.4 ps at SS, SLVT 14.1%, scan shift
through all 24 chains passes, the four-state reset simulation passes, and the
routed netlist is proved equal to the RTL. Paths through the SRAMs rest on
their typical-only views and are estimates, as the run notes.
