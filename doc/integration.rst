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
