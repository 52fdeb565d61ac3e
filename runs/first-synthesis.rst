.. ======================================================================
.. first-synthesis.rst
.. First synthesis of the full RTL and the choice of LANES
.. ======================================================================

===============================
First synthesis and lane count
===============================

1. Run
======

The full RTL of commit 6ad5067 was synthesized at SS with the LVT, RVT and
SLVT libraries and the macro views, with every register kept, once at
LANES = 4 and once at LANES = 2. Both runs used the flow SDC and four threads.
The counts below are read from the synthesis cell report.

=========================  ===========  ===========
figure                     LANES = 4    LANES = 2
=========================  ===========  ===========
cells                      112,578      95,129
registers                  26,570       23,113
standard-cell area um2     15,403       12,842
SLVT share of cells        14.5%        12.4%
clock estimate, ps short   108          57
=========================  ===========  ===========

The synthesis log gives, for LANES = 4::

    [FLOW-040] 112578 cells, 26570 of them registers, area 57898.9; the clock
    of 714 ps is missed by 108 ps, by an estimate of the layout

2. Decision
===========

The plan sizes the block at about 80,000 cells, and LANES = 2 comes nearer to
that figure. LANES = 2 cannot meet the tile budget, however. The solver's unit
testbench gives 22,441 cycles a V-cycle at LANES = 2, so four V-cycles and the
attribute pass take about 92,400 cycles against the limit of 65,536 (the
specification's goal bench_tile_cycles). LANES is therefore kept at 4, where
the top-level workload measures 59,550 cycles a tile and 14,249 a V-cycle.

Both counts are above the plan. The solver alone is about 74,600 cells at
LANES = 4 by a rough mapping, of which about 3,700 are the port and read
registers that the plan puts at every macro. The size is listed as open in the
README, since a whole sign-off run on this machine fits about 110,000
synthesized cells.
