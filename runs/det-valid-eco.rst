.. ======================================================================
.. det-valid-eco.rst
.. det_valid engineering change on the final database of release 1.1
.. ======================================================================

=============================
det_valid engineering change
=============================

This record covers the port reconvergence report, version 1 of the det_valid
change (specification section 15.2) and its sign-off. The change is the
scripted stage flow/eco_det_valid.tcl (``make eco_det_valid``) on the final
database of release 1.1, which make rebuilds unchanged from the RTL and the
stage scripts of the tag v1.1. The figures of sections 1 to 4 come from the
build of commit 97a2aca on this machine, whose layout stages and change
script are those of the release commit of section 6.

1. Port reconvergence on release 1.1
====================================

``make port_reconvergence`` (scripts/port_reconvergence.tcl) ran on the final
database of release 1.1, with wires extracted for timing. It walked the
fan-out of 135 input ports (all but clk and pclk) through 49,543 cone cells
and listed 10,135 cells with two or more inputs in the fan-out of one port.
The following table gives the ports with listed cells. Spread is the
difference between the latest and the earliest listed input of a cell, the
largest of the port.

=====================================  ==========  =======  ===========  ===========
port                                   cone cells  listed   SS spread    FF spread
=====================================  ==========  =======  ===========  ===========
apb_paddr[11:0]                        1301-1307   656-659  390.7-400.6  147.1 ps
apb_psel, apb_penable, apb_pwrite      1211-1217   587-603  400.6 ps     147.1 ps
apb_pwdata[0]                          541         249      400.6 ps     150.6 ps
att_ready                              66          19       50.72 ps     18.30 ps
det_last                               61          3        23.35 ps     5.02 ps
det_valid                              65          20       76.08 ps     32.59 ps
hgt_tready                             373         163      56.63 ps     22.05 ps
=====================================  ==========  =======  ===========  ===========

The 20 det_valid cells are AND2 _157581_ in front of port_valid, whose inputs
A (accept, through _126568_ and the hold buffers hold25516 and hold25801) and
B (det_valid AND NOT rst, through _157571_) both carry det_valid, and 19
cells that read accept (_034902_) and its complements (_034903_, _066637_,
_066638_): the two-way selects of the pixel counter (14 AO32), tile_open,
tile_owner, fill_wait, det_ready and tile_start. The arrivals at _157581_
were 238.58 ps on A and 205.99 ps on B at FF (earliest), and 784.24 ps on A
and 708.16 ps on B at SS (latest).

``make port_reconvergence_bad`` runs the report on a copy of the database in
which tests/cases/port_reconvergence_bad.tcl adds an AND2 that joins two
branches of det_data[0], and succeeds only if the report lists that AND2. It
did (log build/culebra_tru/logs/port_reconvergence_bad.log). The target was
also seen to fail when the case file inserted nothing.

The first run of the report extracted wires without -for_timing, so the timer
saw no wire (the tools' notes, section 7), and its arrival figures were those
of a wireless layout. The figures above are from the run with wires.

2. Version 1: the edit
======================

The change moves input B of _157581_ from _066598_ (det_valid AND NOT rst) to
net11865 (NOT rst, driven by INVx6 rebuffer11865), by the cofactor det_valid
AND f(det_valid, x) = det_valid AND f(1, x). The script finds the cell by
query, as the only AND2 in the det_valid cone with both inputs in the cone
and each input driven by an AND2 with one input in the cone, and cuts the
branch that arrives earlier at FF. It then removes the wires of the two nets,
routes them again with every other net fixed, and writes the database, DEF,
netlist, SPEF and GDS into build/culebra_tru_eco; ``make eco_handoff`` writes
the hand-off views from that database.

=======================  ==================================================
figure                   value
=======================  ==================================================
cells edited             1 (_157581_, input B)
cells added, removed     0, 0
cells resized, moved     0, 0
nets routed again        2 (_066598_, net11865)
router violations        0
run time                 20 s of the change's session
net comparison           PASS: 141,132 nets compared, 2 changed, 0 supply
                         nets, components or pins changed
=======================  ==================================================

``make eco_nets`` (scripts/check_eco_nets.py) compares the DEF of the change
with that of the release. _066598_ went from 3 to 2 connections and 11 to 7
segments, net11865 from 28 to 29 connections and 191 to 201 segments. Its bad
input (tests/cases/eco_nets_bad.sed, one more rerouted net, apb_penable)
fails the comparison.

After the change the report (``make eco_targets
ECO_TARGETS=port_reconvergence``) lists 10,134 cells: det_valid keeps 19, the
selects of accept, with spreads of 32.70 ps at SS and 19.99 ps at FF, and
_157581_ is no longer listed. Every other port keeps its figures.

3. Version 1: before and after
==============================

The following table gives the det_valid arcs of the Liberty views against
the routed block, before the change (views of release 1.1) and after it
(views of the change), in ps. The view check allows 2% or 3 ps
(``CHECK_PORTS=det_valid make views_check_lib`` on each build folder).

======  ==========  ==================  ==================  ======  =====
corner  arc         before: view/block  after: view/block   before  after
======  ==========  ==================  ==================  ======  =====
SS      setup_rise  3.20 / -1.666       -1.68 / -1.678      FAIL    pass
SS      setup_fall  11.93 / 11.480      11.69 / 11.689      pass    pass
SS      hold_rise   208.18 / 207.610    184.88 / 184.880    pass    pass
SS      hold_fall   235.13 / 222.672    185.48 / 185.476    FAIL    pass
TT      setup_rise  -14.26 / -14.263    -14.20 / -14.203    pass    pass
TT      setup_fall  -5.86 / -5.857      -5.86 / -5.860      pass    pass
TT      hold_rise   164.30 / 164.112    148.64 / 148.639    pass    pass
TT      hold_fall   185.95 / 176.959    150.55 / 150.553    FAIL    pass
FF      setup_rise  -20.78 / -20.779    -20.72 / -20.721    pass    pass
FF      setup_fall  -12.62 / -12.624    -12.59 / -12.587    pass    pass
FF      hold_rise   139.41 / 139.300    128.20 / 128.202    pass    pass
FF      hold_fall   157.39 / 150.463    132.79 / 132.789    FAIL    pass
======  ==========  ==================  ==================  ======  =====

After the change every det_valid arc agrees with the block within 0.01 ps.
The hold arcs fall by 11 to 50 ps, as the earliest det_valid path into
port_valid now runs through the hold buffers. The largest difference of any
arc of each group of ports on the views of the change is 0.85 ps (detector),
0.85 ps (heights), 0.66 ps (records), 0.78 ps (apb) and 1.10 ps (scan) at SS,
0.50, 0.41, 0.41, 0.65 and 0.53 ps at TT, and 0.58, 0.54, 0.48, 0.42 and 0.60
ps at FF.

The following table gives the timing of the routed database, from the flow's
report (wires extracted for timing) and from the sign-off command.

================================  ==============  ==============
figure                            release 1.1     change
================================  ==============  ==============
flow setup WNS at SS              +6.8 ps         +6.8 ps
flow hold WNS at SS, FF           +28.1, +12.4    +28.1, +12.4
sign-off setup, func at SS        +15.07 ps       +15.07 ps
sign-off hold, func at FF         +11.92 ps       +11.92 ps
================================  ==============  ==============

4. Own checks on the change
===========================

``make eco_checks`` ran on the change's build folder (log of 10:57, exit 0).
The following table gives the results.

==========================  ===========================================================
check                       result
==========================  ===========================================================
net comparison              PASS, exactly _066598_ and net11865 changed
padding                     PASS, 0 violations on 79,783 padded cells
trunk layers                PASS, 0 um below M6 on 166 trunk nets
trunk spacing               PASS, M6 smallest 0.066 um, M7 0.096 um
reserved tracks             PASS, 0 of 7,443,950 shapes
clock                       PASS, SS insertion 349.3 ps, skew 40.1 ps; FF 221.4, 31.8 ps
Vt share                    PASS, SLVT 16.5% of 129,903 cells
scan shift                  PASS, 24 chains
equivalence with the RTL    EQUIVALENT (exit 0), final.v of the change, scan_en at 0
four-state reset            PASS on the change's final.v
views: Liberty              PASS at SS, TT and FF
views: LEF, SDC, files      PASS; SDC of each corner at SS, TT and FF; 12 views
==========================  ===========================================================

5. Sign-off runs of the change
==============================

``make signoff SIGNOFF_CORES=7 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 3f854a8 with an empty build folder, from 15:35 to 17:48. That commit's
make signoff ran the two sign-off runs side by side, 7 cores each, with the
own checks of both meanwhile. The flow from the RTL to the GDS and the views,
the change and its views took 12 minutes on 8 threads. The release database's
final netlist, GDS and LEF have the checksums of release 1.1 (6756fbdd,
e41acabd, 30b18be8), and the change's DEF, netlist, GDS and views those of the
build of sections 2 to 4 (GDS 721bce00, netlist ac7ad60a, LEF 0805eb6e). The
output lines are in runs/excerpts/signoff-3f854a8.txt.

The sign-off command on the change's configuration passed, and wrote the
change's 18 figures to runs/signoff.csv (committed in 7b948a4)::

    SIGNOFF PASS culebra_tru_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

Frozen passed 6 of 6 items and the goals 10 of 10, with 0 cells added,
removed, resized and moved and 2 nets rerouted. Setup at SS is +15.07 ps and
hold at FF +11.92 ps in func mode, the figures of release 1.1, and every
figure of the record equals that of the release database in the sixth run.
The run took 120 minutes.

The sign-off run on the release database was killed by the kernel for want
of memory at 16:15, 28 minutes in, with 19 GB in the command's own process
while the change's run held 17 GB and two DRC draws of section 6 ran beside
them. It is not counted, and make signoff ended with ``sign-off exit 137, own
checks exit 2`` and ``change: sign-off exit 0, own checks exit 0``. make
signoff runs the two one after the other again since 775c1fc. The release
database was not signed off again in this record. Its layout, netlist and
GDS are byte for byte those of the seventh whole run (SIGNOFF PASS, 29
checks), and the checks of the block's configuration that it shares with the
change (modes, macros, crossings and exceptions, now in
signoff/culebra_tru.block.toml) passed in the change's run.

The own checks of the release database all passed except the Liberty view
check, which failed on the four det_valid arcs of signoff/pending (SS
setup_rise 3.2 against -1.67 ps, hold_fall at SS, TT and FF). The own checks
of the change all passed, with the figures of section 4: the net comparison,
the rule checks, the clock check, the Vt share, the scan shift, the
equivalence of the change's netlist (EQUIVALENT, exit 0), the four-state
reset run on it, and the view checks at SS, TT and FF.

The release bars ran on the change's configuration in the same clone,
brought to the release commit 7b948a4 (which adds the record row and no input
of the build), on the build of the eighth run: ``signoff run
signoff/culebra_tru_eco.toml --release -j 12``, from 17:49 to 19:36, 107
minutes, with no other sign-off run on the machine for most of it. The
output lines are in runs/excerpts/release-7b948a4.txt. It ended::

    SIGNOFF PASS culebra_tru_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The record check passed 20 of 20 items against the row of the eighth run,
frozen passed again (0 cells added, removed, resized or moved, 2 nets
rerouted), and no sign-off row stands in signoff/pending.

The ninth whole run, ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``,
ran in a clean clone of commit a75d986 with an empty build folder, from 20:33
to 00:23 (230 minutes), with nothing else on the machine. That commit's make
signoff runs the two sign-off runs one after the other. The flow from the RTL
to the GDS, the views, the change and its views took 12 minutes on 8 threads,
and again gave the release database the checksums of release 1.1 (netlist
6756fbdd, GDS e41acabd, LEF 30b18be8) and the change those of section 2 (GDS
721bce00, netlist ac7ad60a). The output lines are in
runs/excerpts/signoff-a75d986.txt.

* The sign-off command on the release database, under the block's split
  configuration (signoff/culebra_tru.toml with
  signoff/culebra_tru.block.toml), took 108 minutes and passed::

      SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

  Setup at SS is +15.07 ps and hold at FF +11.92 ps; its 18 figures equal
  the rows of runs/signoff.csv, which the run rewrote unchanged.
* The own checks of the release database passed except the Liberty view
  check, which failed on the four listed det_valid arcs with the figures of
  signoff/pending (SS setup_rise 3.2 against -1.67 ps, hold_fall 235.13
  against 222.67 at SS, 185.95 against 176.96 at TT, 157.39 against 150.46
  at FF). The SDC and abstract view checks passed on it.
* The sign-off command on the change took 103 minutes and passed::

      SIGNOFF PASS culebra_tru_eco: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record

  Frozen passed 6 of 6 items and the goals 10 of 10; its 18 figures equal
  those of the eighth run, and runs/signoff.csv was again rewritten unchanged.
* Every own check of the change passed: the net comparison (the 2 listed
  nets changed, nothing else), padding, trunk layers and spacing, reserved
  tracks, the clock check, the Vt share, the scan shift, the equivalence of
  the change's netlist (EQUIVALENT, exit 0), the four-state reset run, the
  Liberty view checks at SS, TT and FF, the abstract, the SDC views and the
  view files.

make ended with ``sign-off exit 0, own checks exit 2`` for the release
database and ``change: sign-off exit 0, own checks exit 0`` for the change,
and exited 2 because of the listed view check of the release database.

6. Deeper draws
===============

The sign-off command's DRC judges 203 of the die's 1,015 windows of 10 um in
a draw, and its mutants are one draw. On the change's final database (the
build of this machine, whose DEF, netlist, GDS and views have the checksums of
the clean build of section 5) the DRC ran with four other seeds and the
mutants with one, each with its own folder (``signoff run
signoff/culebra_tru_eco.toml --only drc --seed N -j 3 --out
build/signoff/eco_drc_sN``, and ``--only mutants --seed 2 -j 4 --out
build/signoff/eco_mut_s2``), beside the whole run of section 5. Their output
lines are in runs/excerpts/draws-eco.txt. The following table gives the
verdicts.

==========  ====  =======  ===============  =====================  =======
check       seed  verdict  windows judged   markers not judged     time
==========  ====  =======  ===============  =====================  =======
drc         1     PASS     203 of 1,015     106,964 in 16 rules    2877 s
drc         2     PASS     203 of 1,015     106,060 in 16 rules    2960 s
drc         3     PASS     203 of 1,015     101,080 in 15 rules    2820 s
drc         4     PASS     203 of 1,015     102,051 in 14 rules    2941 s
drc         5     PASS     203 of 1,015     104,406 in 16 rules    3000 s
mutants     1     PASS     --               --                     2305 s
mutants     2     PASS     --               --                     595 s
==========  ====  =======  ===============  =====================  =======

Seed 1 is the draw of the whole run of section 5. Every draw found no
marker in the judged rules. The markers not judged lie in the rules that the
kit's own cells break too, which the command lists and leaves out. The draws
were not compared window by window, so the number of distinct windows
judged over the five draws is not known; five independent draws of a fifth
would leave about a third of the die unjudged.

The mutants check passed in both draws. Seed 1 left survivors 94 and 109, the
two SRAM requests held high that the project's access runs kill (run record
"Macro access counts against mutants"). Seed 2 left five survivors:

::

    survivor 19 (all): rtl/tru_apb_regs.sv:143: '!apb_psel' stuck at 1, in the logic of u_apb_regs.apb_prdata
    survivor 21 (all): rtl/tru_clock_gate.sv:13: u_solver.g_lane[1].u_clock_gate.enable stuck at 1 at pin ENA of u_solver.g_lane[1].u_clock_gate.u_icg
    survivor 96 (control): rtl/tru_sequencer.sv:229: u_sequencer.solve_begin inverted as the condition of 'if (solve_begin) begin', in the logic of u_sequencer.vcycle_last
    survivor 100 (control): rtl/tru_sram_256x128.sv:32: '!we_q' stuck at 1, in the logic of u_rhs_buffers.u_rhs_b_bank[0].read_q
    survivor 108 (control): rtl/tru_attr_box.sv:143: u_attr.u_box.return_word[1] inverted (Yosys's $dff, pin Q, bit 1 of 4)

Each got a better test among the project's own runs, which the sign-off
testbench does not compile, so the sign-off draw still counts them. Mutant 19
is killed by an APB unit testbench that checks read data and error in every
cycle, mutant 21 by a lane clock probe in the top-level runs, mutant 100 by a
testbench of the 256 x 128 memory wrapper and mutant 108 by the attribute unit
testbench at a readback latency of four. Mutant 96 changes no output: it is
proved equivalent on the sequencer, with the RHS builder's tile order
assumed. The behaviour that the tests check is now stated in the interface
(section 3) and the specification (sections 5.2, 6 and 7.1). ``make
mutants_a mutants_a_bad mutant_96_equivalent mutants_b mutants_b_bad`` runs
them and shows each failing on its mutant (2 min 51 s). The records are
"APB read timing and sequencer pass count survivors" and "Lane clock, read
register and box word mutants".

7. Faults in the course of the work
===================================

The first sign-off run of the change (10:40) was stopped and is not
counted. A nested make of the view check, which did not take the -o options
of its parent, rebuilt the change's build folder from the placement while
the run read it. The checks of the change now run in a second make with the
variable FROZEN_LAYOUT set, which turns the layout stage rules off, and the
change's build folder links the base files that they read.

The second run (10:47 to 12:33, 8 cores) ran every check on the change's
database: 27 passed, and three failed. The frozen check could not read its
start, the final database of release 1.1, because the sign-off command's
OpenROAD reads an older database schema than the layout stages write
(tools' notes, section 7). The goals on cells and nets had no figure without
it, and the record check had no row for the change's configuration. The
frozen table now starts from the release's final DEF, and a run of the frozen
check and the goals alone (``--only frozen,goals``, out build/signoff/eco_frozen)
passed frozen with 6 of 6 items and measured 0 cells added, removed, resized
and moved and 2 nets rerouted.

8. Open
=======

The following items stay open after version 1 of the change:

* The own view check of the release 1.1 database still fails on the
  det_valid arcs, as listed (row views_check), so ``make signoff`` exits 2
  though both sign-off runs pass (section 5, the ninth whole run).
* The other 19 listed det_valid cells, and the cells listed for the APB,
  att_ready, det_last and hgt_tready inputs, are left as they are, since the
  arcs of those ports agree with the block (specification, section 15.3).
  A later netlist change that puts one signal on two inputs of a gate again
  would show in the report, which no check runs on its own.
* The survivors of the second mutant draw are killed only by the project's
  own runs; the sign-off draw still counts them.
