.. ======================================================================
.. sixth-signoff.rst
.. make signoff from a clean checkout of 3d37955
.. ======================================================================

========================
Sixth whole sign-off run
========================

1. Run
======

``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit 3d37955 with an empty build folder, from 23:11 to 02:15, 184
minutes: about 9 minutes for the flow from the RTL to the GDS and the
hand-off views on 8 threads, 165 minutes for the sign-off command on 10
cores, and the rest for the own checks. The sign-off command took twice as
long as in the fifth run (83 minutes), with the work of other runs on the
machine beside it for part of the time. It differs from the fifth run
(run record "Fifth whole sign-off run") by the drawn clock trunk (run record "Drawn clock trunk") and
the repeatable GDS writer (run record "Repeatable merged GDS"). The output lines are in
runs/excerpts/signoff-3d37955.txt, and the run wrote runs/signoff.csv. The
sign-off verdict was::

    SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``make signoff`` itself failed (``sign-off exit 0, own checks exit 2``),
because the own view check failed. The block is therefore not signed off in
the project's own terms.

2. Figures
==========

The following table gives the main figures of the run, against the fifth.

==============================  =====================  =====================  ==============
figure                          fifth (0d223c3)        sixth (3d37955)        limit
==============================  =====================  =====================  ==============
setup, func SS                  +15.2 ps               +15.1 ps               0
hold, func FF                   +12.0 ps               +11.9 ps               0
clk mean arrival, skew (SS)     306.9 ps, 30.1 ps      308.6 ps, 31.9 ps      --, 60 ps
clk latest, skew, own check     343.0 ps, 39.2 ps      349.3 ps, 40.1 ps      380, 60 ps
static drop, worse rail         2.56%                  2.57% (VDD, 18.0 mV)   3%
power on the workload (TT)      270.2 mW               270.3 mW (estimate)    --
DRC                             0 judged               0 judged               0
cell area                       19,993.1 um2           19,989.1 um2           --
wire length                     1.901 m                1.908 m                --
==============================  =====================  =====================  ==============

The arrivals at SS, and the drop, are those of the integration notes
(the integration notes, run key S6).

3. Own checks
=============

The following table gives the own checks that ``make signoff`` ran after the
command.

=================  ========================================================
check              result
=================  ========================================================
check_floorplan    PASS, every item
check_outline      PASS, 0.600 and 1.200:1
check_rules        PASS: padding 0 of 79,783 cells, trunk layers 0 um and
                   0 vias below M6 on 166 nets, trunk spacing 0 of 5,541 M6
                   and 0 of 3,339 M7 shapes under 0.064 um, reserved tracks
                   0 of 7,443,945 shapes
check_clock        PASS, 349.3 ps and 40.1 ps at SS, 221.4 and 31.8 at FF
check_vt_share     PASS, 16.5% SLVT
scan_shift         PASS, 24 chains
equiv              PASS, EQUIVALENT
equiv_routed       PASS, EQUIVALENT with scan_en held at 0
reset_x            PASS on the RTL and the netlist
bench_access       PASS, 12 runs
views_check        FAIL: Liberty det_valid falling hold arc at SS, TT and
                   FF (235.13 against 222.67 ps at SS, 185.95 against
                   176.96 at TT, 157.39 against 150.46 at FF) and setup_rise
                   at SS (3.2 against -1.67 ps); view SDC at SS, port slacks
                   2.2 to 7.3 ps off func against 2 ps; LEF, netlist, GDS
                   and the TT and FF SDC pass (listed, views_check)
=================  ========================================================

The three rule checks read zero on the final layout for the first time. The
view miss grew with the new layout: the falling det_valid hold arc was 3.8
ps apart at FF on 0d223c3 and is 6.9 ps now, and it now also misses at SS.
Its cause, the model writer's timing of the two det_valid inputs of one AND2
as switching together, depends on their order of arrival, which the new
routing changed. The SS setup_rise arc of det_valid and the SS view SDC were
not diagnosed in this session. ``make views_check_bad`` then fails too,
because its Liberty case expects exactly the two arcs of its bad input.

4. Not run
==========

The release bars (``--release``) were not run on this commit, since the run
ended too late in the session for the 90 to 170 minutes that they take.
