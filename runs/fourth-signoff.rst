.. ======================================================================
.. fourth-signoff.rst
.. First make signoff from a clean checkout, failed on hold
.. ======================================================================

=========================
Fourth whole sign-off run
=========================

1. Run
======

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit a627187 with an empty build folder. It rebuilt the design from the
RTL with the new hold flow (run record "Hold buffers"): synthesis, floorplan,
grid, scan swap, placement, stitching, clock tree with the chains put in
order of the tree, routing, the ECO stage, fill, GDS and the hand-off views,
in about 12 minutes on 8 threads. The synthesized netlist and the placed
database were bit for bit those of the earlier build. The sign-off command
then ran on 8 cores. The output lines are in runs/excerpts/signoff-a627187.txt.

2. Result
=========

Every check that ran passed except slack, which failed on one endpoint::

    FAIL  slack        40 of 42 items passed, 2660 s
        fail hold/func/FF: -0.001335 ns (at least 0),
        u_rhs_buffers.u_rhs_a_bank[4].wdata_q[83]$_DFF_P_/QN to
        u_rhs_buffers.u_rhs_a_bank[4].u_macro/wd_in[83]; 1 of 57127
        endpoints miss, by 0.001335 ns in all

The same endpoint failed in shift mode. The run was stopped after 59
minutes, while power ran, so that the fixed flow could start at once. The
power, ir, clocks, goals, levels, faults and record checks and the own
checks did not run, and no verdict line was printed.

3. Cause and fix
================

The flow's routed repair kept 3 ps of hold margin and read +3.3 ps at FF on
this path. The flow and sign-off apply the same derates (the SRAM hold
check is raised by 10% to 55 ps in both), but sign-off's extraction puts
the SRAM clock pin 5.9 ps later (201.5 against 195.6 ps), so the path read
-1.3 ps there. The following table compares the two.

=======================  =========  ========
item                     flow       sign-off
=======================  =========  ========
data arrival             248.8 ps   249.8 ps
SRAM clock arrival       195.6 ps   201.5 ps
reconvergence credit     13.0 ps    13.4 ps
SRAM hold time           55.0 ps    55.0 ps
slack                    +3.3 ps    -1.3 ps
=======================  =========  ========

The routed repair now keeps 10 ps (flow/drt.tcl). On the same global route
it added 730 delay cells (4,924 to 5,654 hold cells, 129,176 to 129,906
cells), and the flow reads +12.4 ps of hold at FF and an unchanged +10.6 ps
of setup at SS. Trunk figures, clock insertion and skew are unchanged. The
fifth run (run record "Fifth whole sign-off run") is the make signoff of that flow.
