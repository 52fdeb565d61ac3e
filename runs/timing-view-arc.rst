.. ======================================================================
.. timing-view-arc.rst
.. Falling det_valid hold arc of the timing views
.. ======================================================================

==============================
Falling det_valid hold arc
==============================

1. What fails
=============

The timing view check of the fifth sign-off run (commit 0d223c3) passed at
SS and failed at FF and TT on one arc of the 1,536 compared at each corner.
The falling hold arc of det_valid reads 147.98 ps in the FF view against the
routed block's 144.15 ps, and 175.23 ps against 169.93 ps at TT. The rising
arc of the same port, and every other port, agree within 0.6 ps.

2. Sweep
========

``make view_arc_sweep VIEW_CORNER=ff`` (scripts/view_arc_sweep.tcl) writes a
timing view in a session of its own from the routed database of 0d223c3 and
the view constraints, and reads the block's hold requirement at det_valid for
every slew of the view's table, first with the data slew swept and the clock
at zero slew, then the reverse. The following lines are from its report.

::

  Hold arc of det_valid at ff, derates on, in ps
  axis   slew       view rise     block      diff   view fall     block      diff
  data   0             143.06    143.06     -0.00      147.98    144.15      3.83
  data   40            138.46    138.46     -0.00      140.47    136.64      3.83
  data   319.539       134.82    134.82     -0.00      115.17    111.34      3.83
  clock  80            153.50    153.50     -0.00      158.42    154.59      3.83
  clock  318.088       161.10    161.10     -0.00      166.02    162.19      3.83

The following table sums up the three sweeps that were run.

======  =======  ======================  ======================
corner  derates  rise, view less block   fall, view less block
======  =======  ======================  ======================
FF      on       0.00                    3.82 to 3.84
FF      off      0.00                    3.77 to 3.78
TT      on       0.00                    4.78 to 5.31
======  =======  ======================  ======================

3. What was ruled out
=====================

The offset is the same at every clock slew and, at FF, at every data slew,
so the table is shifted, not bent. It stays with the derates off, so it is
no derate of the model. Scratch sessions on the same database showed that the
worst falling path (det_valid through the input buffer, an AND2 and one
HB3xp67 hold cell to det_valid_q, 27.85 ps of hold slack at FF) meets no path
exception and no case analysis: taking off the hold false paths of the
crossings and the resets, or the case analysis on scan_en and scan_mode,
left the block's figure at 144.15 ps, and no falling path from det_valid
ends on a synchronizer, captured or live register. Disabling the AND2's
other input changed nothing either.

The cause inside the timing model writer was not found. The view asks 3.8 ps
(FF) and 5.3 ps (TT) more hold at det_valid than the block needs, which is
pessimistic for the top: it costs the top hold margin on one input, and
hides no miss. The check is left failing at FF and TT and the item is listed.
