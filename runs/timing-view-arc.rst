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

4. Cause
========

The block was rebuilt from RTL at the commit of this record with four
threads, and the views were written by ``make views_handoff``. Two scratch
sessions at FF and TT then timed the falling det_valid hold path stage by
stage: one set up as flow/views.tcl sets up the view (this corner's
libraries alone, extraction, SPEF written and read back), the other as the
block side of scripts/check_views_lib.tcl (the view's SPEF read). The view
log reads the fifteen FF libraries and no other corner. Both sessions strip
set_driving_cell through the view constraints and leave det_valid at zero
slew, so neither counts a driver or an input transition into the arc.

The two sessions agree to 0.001 ps at every pin. The following table gives
the FF figures of the block's worst falling path, det_valid to det_valid_q
through the input buffer, one AND2 and the HB3xp67 hold cell.

==========================================  =============  ============
figure at FF, in ps                         view session   block session
==========================================  =============  ============
input106 (BUFx6f_ASAP7_75t_SL), with wire   7.908          7.908
_157571_ (AND2x2_ASAP7_75t_L), with wire    14.693         14.693
hold23544 (HB3xp67_ASAP7_75t_R), with wire  30.724         30.724
falling data at the flop, from the port     53.326         53.326
data slew at D                              11.916         11.916
clock at det_valid_q CLK                    191.252        191.252
clock slew at CLK                           20.217         20.217
hold of SDFHx1_ASAP7_75t_L                  6.226          6.226
required at det_valid, fall                 144.152        144.152
required at det_valid, rise                 143.063        143.063
==========================================  =============  ============

The hold figure is the fall constraint of the flop's unconditioned
hold_rising table in the FF LVT library at those two slews, which gives
6.226 by hand interpolation as well. The two tables conditioned on SE low give 6.217 and
4.962, so the largest is taken. At TT the sessions also agree, with 169.933
and 172.342 ps at the port.

The shift therefore comes from the model writer alone, in either session.
It writes the falling arc from another endpoint than the block's worst one.
With the hold cell of det_valid_q disabled the model still gives 147.98 ps,
and with the second AND2 of the det_valid cone disabled it gives 144.15 ps,
the block's figure. That AND2, _157581_ (AND2x2_ASAP7_75t_L), has det_valid
on both inputs, on B through _157571_ and on A through _126568_, and drives
port_valid through the HB1xp67 hold cell hold22452. The block reads that
path as follows.

::

   5.857    0.084  194.692 v _157581_/B (AND2x2_ASAP7_75t_L)
   6.635   19.729   15.823  210.516 v _157581_/Y (AND2x2_ASAP7_75t_L)
           21.815    3.210  213.725 v hold22452/A (HB1xp67_ASAP7_75t_R)
   0.619    8.263   17.346  231.072 v hold22452/Y (HB1xp67_ASAP7_75t_R)
            8.264    0.034  231.106 v u_frontend.port_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                     6.760  200.246   library hold time
                             30.860   slack (MET)

The stage where the model and the block part was found by derating one
instance at a time on the early side and reading the change of both. The
model follows the block on every stage of the path but _157581_, whose
falling B to Y arc it counts at 9.76 ps against the block's table value of
16.656 ps (0.98 against 1.67 ps per 0.1 of derate, the model's linear from
0.1 to 1.2). The following table gives the figures of the port_valid path at
FF.

===========================================  ============  =============
figure at FF, in ps                          block         model writer
===========================================  ============  =============
input106, change at 0.5 derate               3.691         3.69
_157571_, change at 0.5 derate               5.943         5.94
_157581_ B fall to Y, underated              16.656        9.76
wire _157581_/Y to hold22452/A, at 0.5       1.520         1.52
hold22452, change at 0.5 derate              8.216         8.08
hold of port_valid, change at 0.5            3.380         3.38
required at det_valid through port_valid     141.147       147.98
===========================================  ============  =============

The hold cell changes a little less in the model because the edge that
reaches it is a little sharper there.

The arc that differs is that of a gate whose inputs carry one signal. The
layout timer times such inputs as switching together by default, and both
inputs of an AND2 falling together pull its output down sooner. The model
writer applies this to _157581_, where the A input falls 3.1 ps after B, and
the block's own times do not. Once A is brought ahead of B by derating
_126568_, the block's figure follows A one for one, which it does not in the
layout's order of arrival.

With the timer set to time joint inputs one by one (tools/joint_inputs_off.tcl,
see the tools notes, section Timing views), the model and the block agree on
every entry of the table. The following lines are from ``make view_arc_sweep
VIEW_CORNER=ff SWEEP_HOOK=tools/joint_inputs_off.tcl``.

::

  Hold arc of det_valid at ff, derates on, joint_inputs_off.tcl, in ps
  axis   slew       view rise     block      diff   view fall     block      diff
  data   0             142.86    142.86      0.00      144.15    144.15     -0.00
  data   319.539       134.61    134.61     -0.00      111.34    111.34      0.00
  clock  0             142.86    142.86      0.00      144.15    144.15     -0.00
  clock  318.088       160.90    160.90      0.00      162.19    162.19     -0.00

The same sweep at TT agrees to 0.00 ps on every entry as well. The following
table gives the figures at the port in one session, at zero slew, under the
timer's default, with _157581_ disabled, and with joint inputs timed one by
one.

=======================  ===============  ===============  ===============  ===============
setting                  FF fall, view    FF fall, block   TT fall, view    TT fall, block
=======================  ===============  ===============  ===============  ===============
default                  147.98           144.15           175.24           169.93
_157581_ disabled        144.15           144.15           169.93           169.93
joint inputs one by one  144.15           144.15           169.18           169.18
=======================  ===============  ===============  ===============  ===============

The rising arc agrees in every row, 143.06 ps at FF and 172.34 ps at TT by
default, 142.86 and 171.96 ps one by one. The record's earlier reading that
the falling arc belongs to det_valid_q was taken from the block's worst path
and does not hold for the model.

No fix was committed, because the cause lies in the layout timer and not in
the project's files. Timing joint inputs one by one in the view session
alone makes the FF arc agree, but leaves the TT fall 0.75 ps under the
block's default figure. It would have to be set in the check's block session
as well, which changes the block's own hold figures by up to 0.75 ps. Which
reading sign-off takes at _157581_ was not checked.

5. The misses of the views of 3d37955
=====================================

The views of the sixth sign-off run (3d37955, with the drawn clock trunk)
miss at two more places: the det_valid setup_rise arc of the SS Liberty view
(3.2 against -1.67 ps, over the 3 ps tolerance) and the SS view SDC, whose
port slacks differ from the func mode by 2.2 to 7.3 ps against the check's
2 ps. Both were probed on a second build of 3d37955 whose views match the
MANIFEST of that run, with two report targets added for this (scripts/checks.mk):
``make view_model_probe VIEW_CORNER=C PROBE_HOOK=tools/joint_inputs_off.tcl``
writes the timing view of one corner with joint inputs timed one by one and
compares it with the block's table of the view check, and ``make
view_sdc_reference VIEW_CORNER=ss`` prints the reference registers of the
port budgets in the func mode and in the view SDC, with the worst scan port
path under each.

5.1 The SS view SDC
-------------------

The func mode picks the register nearest the mean clock arrival at the one
corner that is loaded. The view SDC is written in a session with SS, FF and
TT loaded and names the register whose largest distance from the mean over
the three corners is smallest, for every corner. At SS the two choices have
the same midpoint arrival, within 0.02 ps, but a different spread between
the early and late arrival, and a different share of the clock tree with the
launching registers.

=====  ==========================================  =======  =======  =======
clock  reference register at SS                    early    late     mid
=====  ==========================================  =======  =======  =======
clk    func: u_attr.u_box.half_volume[4]           281.43   332.09   306.76
clk    view: u_sequencer.cfg_a[189]                283.71   329.86   306.78
pclk   func: u_apb_regs.shadow[137]                143.56   167.41   155.48
pclk   view: u_apb_regs.captured_solve_time[19]    143.58   167.43   155.50
=====  ==========================================  =======  =======  =======

Setup of an output reads the late arrival of the reference register and hold
its early one, so the view's clk budgets give 2.23 ps more setup slack and
2.28 ps more hold slack than func, which are the detector, heights and clk
group differences of the check. The worst scan port, scan_out[22], is
launched by u_solver.rhs_read_address[5][4] behind the solver's read-cycle
gate. Its path shares clkbuf_0_clk and clkbuf_1_0__f_clk with the func
reference (11.58 ps of clock reconvergence pessimism removed) and also
clkbuf_2_2__f_clk with the view reference (16.62 ps), so the view reads
111.71 ps against 104.39 ps: 2.28 ps of arrival and 5.04 ps of pessimism
removal. At TT and FF the two choices lie within 0.72 ps of each other on
both arrivals, and those checks pass.

The view SDC is therefore not wrong in what it states: each budget counts
from a named register. The check's 2 ps tolerance assumes that one register
serves all three corners as closely as the func mode's own choice at each,
which the new clock tree no longer gives at SS. The remedy, one SDC for each
corner written in a session of that corner alone, as the Liberty views are
written, was made after release 1.1 (section 5.3).

5.2 The SS det_valid setup_rise arc
-----------------------------------

With joint inputs timed one by one in the model writer alone, the views of
all three corners agree with the block on every det_valid arc, the SS
setup_rise arc included. The setup_rise miss has the same cause as the
falling hold arc (section 4): the two det_valid inputs of AND2 _157581_
timed as switching together. The same setting makes other arcs disagree, on
the unsafe side: the hold arcs of apb_psel, apb_penable and apb_paddr[8] to
[11], and at SS of apb_paddr[4] and [5], then read 3.4 to 21.0 ps below the
block at SS, TT and FF (apb_paddr[10] at SS: -122.23 against -101.19 ps), because the block's
table was timed with the default. The following table gives the result of
the probe at each corner.

======  ==================================  =================================
corner  det_valid arcs                      other arcs that then fail
======  ==================================  =================================
SS      agree (setup_rise, hold_fall)       10, APB hold, view below block
TT      agree (hold_fall)                   8, APB hold, view below block
FF      agree (hold_fall)                   8, APB hold, view below block
======  ==================================  =================================

The setting is therefore no fix on the writer's side alone. A block table
timed with the same setting was not tried in this session.

5.3 One SDC for each corner
---------------------------

Commit cd2ca49 writes the hand-off SDC once for each corner
(culebra_tru_ss.sdc, culebra_tru_tt.sdc and culebra_tru_ff.sdc), each in a
session with only that corner's libraries, and the view SDC check reads the
SDC of its corner. On a build of cd2ca49, whose final database, netlist, GDS,
LEF, Liberty and SPEF have the checksums of the sixth run, ``make
views_check`` and ``make views_check_bad`` ran with the following results.

=====================  =====================================================
check                  result
=====================  =====================================================
views_check_sdc        PASS at SS, TT and FF: 1,190 commands each, no
                       unmatched object, every worst slack equal to func
                       (largest difference 0.00 ps)
view_sdc_reference     at SS the SDC names u_attr.u_box.half_volume[4] and
                       u_apb_regs.shadow[137], the func mode's own choice;
                       scan_out[22] reads 104.39 ps under both
views_check_lib        FAIL on the four det_valid arcs of section 5.2, as
                       before
views_check_lef        PASS, 16 items
views_check_files      PASS, 12 views in the MANIFEST
views_check_bad        PASS: each check fails on its bad input for its
                       reason; the Liberty check on the two hgt_tvalid
                       arcs and otherwise on the unchanged view's items
=====================  =====================================================

The hand-off of release 1.1 (tag v1.1) still holds the single SDC.
