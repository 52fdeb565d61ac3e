.. ======================================================================
.. first-placement.rst
.. First placement of the full design at SS
.. ======================================================================

===============
First placement
===============

1. Run
======

The netlist of the first synthesis went through the floorplan, taps, power
grid, scan flop swap and timing-driven placement with the padding rule
(commit 3be1779). Every floorplan check passed, and the early sign-off run on
the placed DEF gave SIGNOFF PARTIAL with lock, sdc, constrained, exceptions
and the tap rule passing. The following table gives the placed figures.

=========================  ===============
figure                     value
=========================  ===============
core                       342.900 x 285.930 um
channels                   11.51 um
street                     117.9 um
cells after placement      140,557
standard-cell area um2     19,638
utilization                63.4%
WNS at SS                  -123.9 ps
TNS at SS                  -63.7 ns
=========================  ===============

2. Paths
========

The worst paths are in the datapath, not in the placement::

    u_solver.g_lane[0].u_lane.stage1_second[0][7] -> stage2_total[0][19]   -124 ps
    u_attr.u_box.plane_value[1][19] -> height_below[1]                     -119 ps
    u_solver.g_lane[1].u_lane.stage1_second[5][13]/D                       -109 ps

The lane's first update stage adds the neighbour sum, the right-hand side and
the rounding in series with a saturation, and the attribute box pass compares
a 44-bit plane sum against the height in one stage. Synthesis also reports its
latest path from the clk reset synchronizer to det_ready, through the shared
reset net. These are fixed in the RTL, and the next placement is recorded in
its own file. Hold, routing and the clock tree were not run.
