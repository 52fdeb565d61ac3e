.. ======================================================================
.. integration.rst
.. Notes for placing Culebra-TRU in the chip
.. ======================================================================

=============================
Culebra-TRU integration notes
=============================

1. Block
========

Culebra-TRU is delivered as one hard block, ``culebra_tru``, with its GDS,
LEF, Liberty views, netlist, SPEF and SDC. The Makefile builds every view from
the repository. Figures that rest on the abstract SRAM model (typical corner
only, with a 10% derate) are estimates.

2. Assumptions made by the block
================================

The block was closed under the following assumptions about its neighbours.
Each one must hold in the chip.

=========================  ====================================================
item                       assumption
=========================  ====================================================
supply bumps               one bump per rail every 50 um in both directions,
                           each with a 16 um pad landing on the block's M9
                           straps, VDD from (25, 25) um and VSS from
                           (50, 50) um of the die's lower left corner; the IR
                           check feeds the grid at those points, and this VSS
                           alignment is close to the worst that the pitch allows
chip buses over the block  one M6 track in five and one M7 track in four are
                           left free over the whole outline
clk insertion delay        at most 380 ps, skew at most 60 ps, to balance with
                           the digitizer interface and the frame memory
detector stream            320 ps of input delay against clk, driven from the
                           west edge
height and record outputs  360 ps and 285 ps of output delay against clk,
                           received at the east edge
APB                        4.0 ns each way against pclk, north edge
pclk                       100 MHz, asynchronous to clk
resets                     rst_n held low at least 16 clk periods, presetn at
                           least 4 pclk periods; either may be asserted alone
scan                       24 chains, shift at 100 MHz with clk and pclk driven
                           in phase from one tester clock, scan_mode and
                           scan_en high
=========================  ====================================================

3. Software sequence
====================

Calibration, box and solver settings are written into shadow registers and
take effect together on a write to COMMIT. A COMMIT applies to every tile
whose first beat is accepted later than 4 pclk periods plus 8 clk periods after
the access, and software must leave at least 4 pclk periods between two
COMMIT writes. The register map is in the interface specification, section 3.

4. Hand-off views
=================

The hand-off views are written from the routed database by ``make
views_handoff`` into the ``views`` folder of the build. A manifest in the same
folder (``README.txt``) gives each file's size and the commit that it was built
from. The views are not signed off yet, and every item that the sign-off run
still lists as open applies to them too.

The following table lists the views.

====================  ================================  ======  ===============================
file                  content                           corner  how made
====================  ================================  ======  ===============================
culebra_tru.lef       abstract with pins and            --      abstract writer of the layout
                      obstructions                              tool, M6 and M7 redrawn
                                                                (section 4.2)
culebra_tru_ss.lib    timing model of the block         ss      timing model writer, session
                                                                with the ss libraries only
culebra_tru_ff.lib    timing model of the block         ff      timing model writer, session
                                                                with the ff libraries only
culebra_tru_ss.spef   parasitics of every net           ss      extraction with the kit's rules
culebra_tru_ff.spef   parasitics of every net           ff      extraction with the kit's rules
culebra_tru.sdc       func constraints with the port    ss, ff  func and scan SDC as read on
                      budgets                                   the routed database, written
                                                                back
culebra_tru.v         routed netlist without fillers    --      copy of the flow's netlist
                      and taps
culebra_tru.gds       layout with the kit cells merged  --      copy of the flow's GDS
====================  ================================  ======  ===============================

4.1 Timing views
----------------

Each timing view was written in a layout session of its own, in which only the
libraries of its corner were loaded and the parasitics were extracted. With
both corners loaded in one session, the fast view took the minimum clk period
of the slow corner (703 ps in place of 471 ps), and a view mixed in this way
can also carry the slow clock-to-output, which hides hold misses at the top.
The SRAM views exist at the typical corner only and are read at both corners,
so arcs through an SRAM are estimates.

The views hold func mode, with scan_en and scan_mode held low. They are written
from the func constraints with the set_driving_cell lines stripped at run time,
so that no arc includes the delay of a driver at the clock port. The top brings
its own drivers. The timing model leaves out exceptions given with -to or
-through. In this block those bound the crossings between clk and pclk, and no
path from a port ends at them, so the arcs do not change. Each view is read
back in its session, and its pins must match the signal ports of the block.

The kit has one set of extraction rules. The two SPEF files therefore hold the
same resistances and capacitances, and only their node numbering differs.

4.2 Abstract and layout
-----------------------

Signal pins lie on M4 on the east and west edges and on M5 on the north and
south edges, with clk and pclk on M7. VDD and VSS are pins on the M9 straps.
The abstract writer merges neighbouring shapes, which would close M6 and M7
over the whole outline. Those two layers are therefore replaced by strips that
cover every track except the reserved ones. Each reserved track is left open by
half its wire width plus the minimum spacing (48 nm) on either side, so that a
chip bus of minimum width can run on it. The strips carry a DESIGNRULEWIDTH of
32 nm, and the top's router spaces against them as against minimum-width
wires. Wider block shapes keep the wide spacing to the reserved tracks, which
the reserved-track rule check verifies on the routed database.

The abstract is read back in the layout tool, and the target fails unless it
has the size of the block, every port as a pin with a shape, obstructions on M1
to M7, and every reserved M6 and M7 track open. The fakeram macros have no layout in the kit, so their
cells in the GDS are empty and the chip must place the SRAM layout.
