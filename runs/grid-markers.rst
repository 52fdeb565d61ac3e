.. ======================================================================
.. grid-markers.rst
.. Router markers on the supply nets cleared in the grid script
.. ======================================================================

====================================
Supply markers cleared from the grid
====================================

1. Cause
========

The first routed pass (first-route) left 2,766 router markers, all on VDD and
VSS alone. A check of the grid by itself reproduced every one, so they came
from the project's own single-cut via stacks and not from the routing:

* two stacks in one M9 column could stand one M6 pitch (64 nm) apart, which
  broke the cut spacing of V5 to V8 and the M8 pad spacing;
* an M8 pad that only partly overlapped a strap of its own net was taken as
  clear, which left a 20 nm step on M8 and a V8 cut beside the strap's vias,
  and M9 pads at the top of a strap stuck out beyond it;
* separate M5 pieces of pads and jogs on one track were left 12 to 38 nm
  apart.

2. Fix
======

Upper stack parts in one column now stand at least four M6 pitches apart and
a nearer stack joins the part already there, an M8 pad lies wholly inside a
strap of its own net or 40 nm clear of every strap, an M9 pad stays within its
strap, and the M5 pieces of a column are drawn as one wire where they come
within 0.2 um. The grid has 36,698 stacks with 34,765 upper parts, stays
connected on both nets, and the reserved-track check still reads zero.

3. Result
=========

The following table compares the router's check before and after, on commit
ff8c47d.

=============================  ===============  ===============
figure                         before           after
=============================  ===============  ===============
M5 end-of-line keep-out        896              0
V8 cut spacing                 647              0
M8 min step                    520              0
M8 metal spacing               127              0
V5, V6 and V7 cut spacing      127 each         0
M5 end-of-line spacing         93               0
M9 min step                    60               0
M5 metal spacing               42               0
router markers in total        2,766            0
SS setup WNS                   +7.9 ps          +14.3 ps
FF hold WNS                    +6.5 ps          +7.2 ps
clk insertion / skew at SS     349.7 / 59.8 ps  334.4 / 41.2 ps
cells                          140,915          139,559
=============================  ===============  ===============

The static-drop estimate was not redone for the new grid.
