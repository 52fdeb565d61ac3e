.. ======================================================================
.. fifth-signoff.rst
.. make signoff from a clean checkout of 0d223c3
.. ======================================================================

========================
Fifth whole sign-off run
========================

1. Run
======

``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit 0d223c3 with an empty build folder, in 91 minutes: about 5 minutes
for the flow from the RTL to the GDS and the hand-off views on 8 threads, 83
minutes for the sign-off command on 10 cores, and the rest for the own
checks. It differs from the fourth run (run record "Fourth whole sign-off run") only by the
routed hold margin of 10 ps. The output lines are in
runs/excerpts/signoff-0d223c3.txt, and the run wrote runs/signoff.csv. The
sign-off verdict was::

    SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``make signoff`` itself failed, because two of the own checks failed (``sign-off
exit 0, own checks exit 2``). The block is therefore not signed off.

2. Figures
==========

The following table gives the main figures of the run.

==============================  ====================================  ==============
figure                          value                                 limit
==============================  ====================================  ==============
setup, func SS                  +15.2 ps                              0
hold, func FF                   +12.0 ps                              0
setup, shift SS                 +230.6 ps                             0
static drop                     2.56% (17.9 mV), worse rail           3%
clk latency, skew               306.9 ps, 30.1 ps                     380, 60 ps
port register skew              15.3 ps                               35.7 ps
clock slew                      31.0 ps                               60 ps
DRC                             0 judged, 98,695 stock markers        0
routing                         0 opens, shorts or rule faults        0
placed cells                    129,907                               --
power on the workload (TT)      270.2 mW, macros 212.8, clock 15.4,   --
                                leakage 4.3 (estimate)
coverage                        99.15% lines, 97.99% branches         90%
mutants                         30 of 30, 18 of 20                    26, 14
==============================  ====================================  ==============

3. Own checks
=============

The following table gives the own checks that ``make signoff`` ran after the
command.

=================  ========================================================
check              result
=================  ========================================================
check_floorplan    PASS, every item
check_outline      PASS, 0.600 and 1.200:1
check_rules        FAIL: trunk layers 3.245 um and 41 vias on 16 of 166
                   nets; trunk spacing 13 M6 and 6 M7 shapes at 0.032 um;
                   padding and reserved tracks pass (listed, rule_checks)
check_clock        PASS, 343.0 ps and 39.2 ps at SS
check_vt_share     PASS, 17.0% SLVT
scan_shift         PASS, 24 chains
equiv              PASS, EQUIVALENT
equiv_routed       PASS, EQUIVALENT with scan_en held at 0
reset_x            PASS on the RTL and the netlist
bench_access       PASS, 31 banks exact in every run
views_check        FAIL: Liberty at FF and TT, det_valid falling hold arc,
                   view 147.98 ps against the block's 144.15 ps at FF and
                   175.23 against 169.93 at TT, beyond 2% or 3 ps; SS, LEF,
                   SDC, netlist and GDS pass (listed, views_check)
=================  ========================================================

The view miss is new with this layout: on the cfacc4e layout the same arc
read 2.78 ps apart at FF, 0.22 ps inside the limit. It was not diagnosed in
this run. The top would read the block's det_valid hold 3.8 ps (FF) and
5.3 ps (TT) more pessimistic than the block itself, which errs to the safe
side.

4. Not run
==========

The release bars (``--release``) were not run on this commit.
