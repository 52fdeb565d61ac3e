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
the repository (section 4). The block measures 347.004 x 289.980 um on ASAP7,
runs from clk (1,400 MHz) and pclk (100 MHz), and holds 31 SRAM macros of the
kit's abstract fakeram kind, whose layout the chip supplies (section 11).

The figures in these notes come from the runs in the following table. S6 is
one ``make signoff`` from a clean checkout of commit 3d37955, the first run
with the clock trunks drawn by script (specification, section 10.2). CC, VC,
PC and GT ran on a second build of the same commit, whose final database,
netlist and GDS have the same checksums as those of S6 and whose hand-off
views match the MANIFEST of S6 file for file. PC read the workload activity
written by S6. The generated tables (GT) name the commit of the database in
their first lines. Each figure below carries the key of its run.

====  =======================================================  ===========================
key   run                                                      gives
====  =======================================================  ===========================
S6    sixth whole sign-off run, func and shift modes at SS,    timing, clock arrivals,
      TT and FF (runs/, Sixth whole sign-off run)              power at TT, static drop
CC    ``make check_clock`` on the final layout of S6           clock insertion and skew
                                                               at SS and FF
VC    ``make views_check`` on the hand-off views of the final  checks of the hand-off
      layout of S6                                             views
PC    ``make power_corner`` on the final layout of S6, with    power at SS, TT and FF
      the workload activity written by S6
GT    ``make integration_tables`` on the final layout of S6    pin, scan and macro tables
VS    ``make views_check views_check_bad`` on the views of a   checks of the SDC of each
      third build, of commit cd2ca49, whose final database,    corner
      netlist and GDS are those of S6 (run record Falling
      det_valid hold arc, section 5.3)
EC    ``make eco_checks`` on the det_valid engineering change  checks of the views of
      of release 1.2 (run record det_valid engineering         release 1.2
      change, section 4)
====  =======================================================  ===========================

Figures that rest on the abstract SRAM model (typical corner only, with a 10%
derate in timing) are estimates and are marked (est.).

2. Assumptions made by the block
================================

The block was closed under the following assumptions about the chip. Each one
must hold there.

=========================  ====================================================  =======
item                       assumption                                            section
=========================  ====================================================  =======
placement                  R0, with the origin on a multiple of 0.192 um in x    5.1
                           and y
chip wires over the block  only on the reserved tracks, one M6 track in five     5.3
                           and one M7 track in four
supply bumps               one bump per rail every 50 um in both directions,     9.1
                           each with a 16 um pad, VDD from (25, 25) um and VSS
                           from (50, 50) um of the block's lower left corner
static drop                at most 3% of 0.70 V per rail, block and chip         9.3
                           together
clk tree                   insertion delay inside the block at most 380 ps and   7
                           skew at most 60 ps, so that the chip can balance it
                           with the digitizer interface and the frame memory
port timing                320 ps on the detector stream, 360 ps on the          6
                           heights, 285 ps on the records and 4.0 ns on APB,
                           each way, every input driven by BUFx4_ASAP7_75t_L
                           and every output loaded with 10 fF
pclk                       100 MHz, asynchronous to clk                          7
resets                     rst_n low for at least 16 clk periods and presetn     8
                           for at least 4 pclk periods, each with its clock
                           running
scan                       24 chains, shift at 100 MHz with clk and pclk in      10
                           phase from one tester clock
SRAM macros                a layout of each fakeram master and its timing        11
                           views, supplied by the chip
=========================  ====================================================  =======

3. Software sequence
====================

Calibration, box and solver settings are written into shadow registers and
take effect together on a write to COMMIT. A COMMIT applies to every tile
whose first beat is accepted later than 8 pclk periods plus 8 clk periods after
the access, also when the block holds it back (specification, section 8.5).
Software must leave at least 4 pclk periods between the access phases of two
COMMIT writes. The register map is in the interface specification, section 3.

4. Hand-off views
=================

The hand-off views are written from the final routed database by ``make
views_handoff`` into the ``views`` folder of the build. The same target writes
``MANIFEST`` into that folder, which names the commit and the database that the
views were built from and gives each file's size and sha256. The views are not
committed. The sign-off command passes on the layout that they come from, also
with the release bars of release 1.1, but the views themselves are read only
by the project's own checks. On the views of release 1.1 one of them stays
open (section 4.5). Release 1.2 hands over the views of the det_valid
engineering change, on which every view check passes (section 4.6).

The following table lists the views.

====================  ================================  ==========  ===============================
file                  content                           corner      how made
====================  ================================  ==========  ===============================
culebra_tru.lef       abstract with pins and            --          abstract writer of the layout
                      obstructions                                  tool, M6 and M7 redrawn
                                                                    (section 4.2)
culebra_tru_ss.lib    timing model of the block         ss          timing model writer, session
                                                                    with the ss libraries only
culebra_tru_tt.lib    timing model of the block         tt          as above, tt libraries only
culebra_tru_ff.lib    timing model of the block         ff          as above, ff libraries only
culebra_tru_ss.spef   parasitics of every net           ss          extraction with the kit's rules
culebra_tru_tt.spef   parasitics of every net           tt          extraction with the kit's rules
culebra_tru_ff.spef   parasitics of every net           ff          extraction with the kit's rules
culebra_tru_ss.sdc    func constraints with the port    ss          func and scan SDC as read on
                      budgets                                       the routed database with the
                                                                    ss libraries only, written
                                                                    back (section 4.3)
culebra_tru_tt.sdc    func constraints with the port    tt          as above, tt libraries only
                      budgets
culebra_tru_ff.sdc    func constraints with the port    ff          as above, ff libraries only
                      budgets
culebra_tru.v         routed netlist without fillers    --          copy of the flow's netlist
                      and taps
culebra_tru.gds       layout with the kit cells merged  --          copy of the flow's GDS
====================  ================================  ==========  ===============================

4.1 Timing views
----------------

Each timing view is written in a layout session of its own, in which only the
libraries of its corner are loaded and the parasitics are extracted. With
both corners loaded in one session, the fast view took the minimum clk period
of the slow corner, and a view mixed in this way can also carry the slow
clock-to-output, which hides hold misses at the top.
The SRAM views exist at the typical corner only and are read at every corner,
so arcs through an SRAM are estimates.

The views hold func mode, with scan_en and scan_mode held low. They are written
from the func constraints with the set_driving_cell lines stripped at run time,
so that no arc includes the delay of a driver at the clock port. The top brings
its own drivers. The timing model leaves out exceptions given with -to or
-through. In this block those bound the crossings between clk and pclk, and no
path from a port ends at them, so the arcs do not change. Each view is read
back in its session, and its pins must match the signal ports of the block.

The setup and hold arcs of the inputs carry the block's derates. The
clock-to-output arcs and the clock insertion delay carry none, so the top must
apply the sign-off derates (0.95 early, 1.05 late) to the view's delay arcs as
it does to every cell. With them, the view gives the block's own timing within
the figures of section 4.5.

rst_n and presetn have no port budget. The block bounds their paths to 714 ps
without clock latency, which a Liberty arc can't hold, so the top must give
both resets the same bound and must not time them against the view's setup
arcs.

The kit has one set of extraction rules. The three SPEF files therefore hold
the same resistances and capacitances, and only their node numbering differs.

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

The abstract check of section 4.4 runs as part of ``make views_handoff``, so
that no abstract with a closed reserved track is handed over. The fakeram
macros have no layout in the kit, so their cells in the GDS are empty and the
chip must place the SRAM layout (section 11).

4.3 Constraints
---------------

Each corner has an SDC of its own: the func and scan SDC as read on the
routed database with only that corner's libraries loaded, written back by
the layout tool. It holds SDC commands only and needs neither the flow nor
the sign-off command's helper. Each port delay counts from the clk or pclk
pin of the register given by -reference_pin, the one nearest the mean clock
arrival at that corner, which is the register that sign-off's func mode picks
there. The top reads the SDC of the corner that it times.

Release 1.1 (tag v1.1) still hands over one SDC for all three corners,
written with the three corners loaded together. Its reference registers
(u_sequencer.cfg_a[189] for clk, u_apb_regs.captured_solve_time[19] for
pclk) leave port slacks at ss up to 7.32 ps off sign-off's, because at ss
they differ from the func mode's own choice in their early and late arrival
and in the part of the clock tree that they share with the launching
registers (run record Falling det_valid hold arc, section 5.1). The SDC of
each corner, written since, removes that difference.

The writer names the slow library in every set_driving_cell, which a session
with the ff or tt libraries alone can't read (error STA-0115 on the SDC of the
earlier flow). The driving cells are therefore written with the cell name
alone, which binds to the library of the corner that is read, as in the func
SDC.

4.4 Checks of the views
-----------------------

``make views_check`` runs four checks on the views folder, each reading the
views as the top reads them, and fails after them if any failed. A check that
can't read its input fails. ``make views_check_bad`` runs each check on a bad
input written from the views by a script in tests/cases, and passes only where
the check fails for the reason that the input was made for.

The following table lists the checks.

======================  ===============================================  ==========================================
target                  what is read and held against what               bad input
======================  ===============================================  ==========================================
``views_check_lib``     each corner's view in a netlist of its own,      late clock-to-output of hgt_tvalid 20 ps
                        clocks propagated and the sign-off derates set,  longer at ss; its two late arcs fail, and
                        against the routed block in a session with       otherwise exactly the items on which the
                        that corner's libraries, the view constraints    unchanged ss view fails
                        and the view's SPEF. Every setup, hold and
                        clock-to-output arc of every port, rise and
                        fall, must agree within 2% or 3 ps, whichever
                        is larger, and so must each clock's insertion
                        delay and minimum period.
``views_check_lef``     the abstract, read as a library cell, against    det_valid moved to M5 and an M7
                        the die and ports of the routed database and     obstruction over reserved M7 track 400
                        the pin plan of the specification (section       (x = 25.616 um); exactly those two items
                        11.4). Size, pin edges, layers, order and        fail
                        pitch, clock pins on M7 tracks of index 2
                        modulo 4, supply pins on M9, obstructions on
                        M1 to M7 and every reserved M6 and M7 track
                        open.
``views_check_sdc``     each corner's SDC for SDC commands alone, then   the ss SDC sourcing the sign-off helper,
                        read at its corner on the view netlist and       naming a register that does not exist and
                        SPEF, where every warning of an unmatched        raising the clk setup uncertainty to
                        object fails. Its worst slacks, by path group    40 ps; each of the three is reported
                        and by port group, must lie within 2 ps of
                        those of the func and scan SDC read the same
                        way.
``views_check_files``   every view against its sha256 in MANIFEST, the   the netlist with the apb_prdata[0]
                        netlist against the flow's netlist and the one   buffer turned into an inverter and the
                        that ``make equiv_routed`` proved (scan_out      GDS cut to its first megabyte, with a
                        taken off), and the GDS against the file that    MANIFEST written for both
                        the sign-off configuration names in [files]
======================  ===============================================  ==========================================

``views_check_files`` reads the result of ``make equiv_routed`` and does not
run the proof, so the proof must have run on the same netlist first.

4.5 Results
-----------

The checks ran on the views of the final layout of S6 [VC], which match the
MANIFEST of S6 file for file, and again on the views of a build of commit
cd2ca49, which writes the SDC of each corner [VS]. That build's LEF, Liberty,
SPEF, netlist and GDS have the checksums of S6. The abstract check passed, and
so did the file check once ``make equiv_routed`` had proved the netlist. The
Liberty check failed at every corner on the det_valid arcs. The single SDC of
S6 failed at ss on the port slacks, and the SDC of each corner passed at every
corner [VS] (below). ``make views_check`` therefore still fails, on the
Liberty check alone. The item stands among the open items of sign-off
(views_check).

In ``make views_check_bad`` [VS], the abstract, SDC and file checks each
failed on their bad input for the reason that the input was made for, and
the Liberty check failed on the two late arcs of hgt_tvalid and otherwise on
exactly the det_valid arcs that the unchanged ss view misses. Paths through an
SRAM rest on their typical model, so their figures are estimates.

The following table gives, for each port group, the largest difference
between an arc of the view and the same arc of the routed block, in ps. Each
group's inputs count their setup and hold arcs and its outputs their early and
late clock-to-output, rise and fall, 1,536 arcs at each corner. The reset
group has no arc in either session (section 4.1).

=========  =====  =====  =====  ==============================
group      ss     tt     ff     largest of the three
=========  =====  =====  =====  ==============================
detector   12.46  8.99   6.93   det_valid hold, fall (ss)
heights    0.85   0.41   0.54   hgt_tdata[126] late, rise (ss)
records    0.66   0.41   0.48   att_data[63] late, fall (ss)
apb        0.78   0.65   0.42   apb_prdata[10] late, fall (ss)
scan       1.10   0.53   0.60   scan_out[2] late, fall (ss)
=========  =====  =====  =====  ==============================

The arcs beyond the limit of 2% or 3 ps, whichever is larger, are all of
det_valid. The following table gives them as the check reports them, in ps.

======  ===========  =======  =======  ==========  =====
corner  arc          view     block    difference  limit
======  ===========  =======  =======  ==========  =====
ss      hold, fall   235.13   222.67   12.46       4.45
ss      setup, rise  3.20     -1.67    4.87        3.00
tt      hold, fall   185.95   176.96   8.99        3.54
ff      hold, fall   157.39   150.46   6.93        3.01
======  ===========  =======  =======  ==========  =====

Each view asks the top for more hold time, and at ss for more setup time, at
det_valid than the block needs, so the misses err to the safe side. The cause
of the falling hold arc is known (run record Falling det_valid hold arc,
section 4). The timing model writer times the two inputs of the AND2
_157581_, which both carry det_valid, as switching together, and so counts
its falling B to Y arc shorter than the block does. With joint inputs timed
one by one, view and block agree on every entry of the hold table. No fix was
committed, because the cause lies in the layout timer, so the item stays
open. The rising setup arc at ss is new on this layout. It has the same
cause: with joint inputs timed one by one in the model writer, it agrees too,
but the hold arcs of several APB inputs then read up to 21.0 ps below the
block, on the unsafe side (run record Falling det_valid hold arc, section
5.2).

The following table gives the insertion delay that each view carries, from
the clock pin to the earliest and latest register and macro clock pin, rise
edge, in ps and without derates. The top balances its tree against these
figures. They are taken without the driving cell that the func constraints
put at each clock pin, so they lie below the figures of section 7. Derated,
the latest arrival at ss lies 12.1 ps (clk) and 30.2 ps (pclk) below that of
the clock check [CC]. With the derates applied, each figure equals the
block's own latency within 0.01 ps.

=====  ======  ========  ========  ==================
clock  corner  earliest  latest    minimum period
=====  ======  ========  ========  ==================
clk    ss      273.22    321.13    707.25
clk    tt      207.80    246.17    541.84
clk    ff      169.62    205.33    527.93
pclk   ss      109.04    132.05    937.15
pclk   tt      85.77     104.63    640.37
pclk   ff      72.54     89.36     473.52
=====  ======  ========  ========  ==================

The minimum period of each view equals the one that the block's
register-to-register paths give, uncertainty included, within 0.12 ps at
every corner.

The abstract passed all 16 items. It measures 347.004 x 289.980 um like the
die, holds 393 pins for the 393 ports in the five rows of the pin plan, with
clk on M7 track 2710 and pclk on track 2870, and VDD and VSS on M9. Its
156,878 obstruction shapes cover M1 to M7, and all 907 reserved M6 tracks and
all 1,356 reserved M7 tracks are open.

The SDC of each corner holds 1,190 commands, all of SDC, and reads with no
warning [VS]. The single SDC of S6 held 1,206 [VC]. The following table gives
the worst slacks that each gives on the view netlist and SPEF at its corner,
and the largest difference from the func and scan SDC over every path group
and port group, in ps. Every slack of the SDC of each corner equals the func
figure to 0.01 ps [VS].

======  =======  ===========  ==========  ============  ===========  ====================
corner  run      clk setup    clk hold    pclk setup    pclk hold    largest difference
======  =======  ===========  ==========  ============  ===========  ====================
ss      VS       6.75         21.09       4,846.48      39.26        0.00
tt      VS       105.33       18.94       5,211.37      23.32        0.00
ff      VS       145.56       12.21       5,412.15      14.50        0.00
======  =======  ===========  ==========  ============  ===========  ====================

The single SDC of S6, kept in release 1.1, gave the following [VC].

======  ===========  ==========  ============  ===========  ================================================
corner  clk setup    clk hold    pclk setup    pclk hold    largest difference from func
======  ===========  ==========  ============  ===========  ================================================
ss      6.75         23.37       4,846.45      39.26        +7.32 (setup, scan ports)
tt      104.63       18.63       5,211.42      23.32        -0.70 (clk setup, detector, height, record ports)
ff      146.28       12.39       5,412.05      14.50        +0.72 (clk setup, detector, height, record ports)
======  ===========  ==========  ============  ===========  ================================================

The differences lie at the ports. They come from the reference registers of
section 4.3 (u_sequencer.cfg_a[189] for clk, u_apb_regs.captured_solve_time[19]
for pclk), where the func SDC picks a register of its own at each corner. At
tt and ff every difference lies within 0.72 ps. At ss nine items exceed the
limit of 2 ps. These are setup of the scan ports by 7.32 ps, and by 2.23 to
2.64 ps the setup and hold of the detector, height and record ports, the hold
of the scan ports and the clk hold group. The view SDC reads better on each
of them except the hold of the record ports. The worst clk setup slack at ss
equals the func figure, and the pclk figures lie within 0.03 ps of it. At
ss the single SDC's reference registers have the mid arrival of the func
mode's own within 0.02 ps, but a 2.3 ps narrower spread between early and
late arrival, and for scan_out[22] they share 5.04 ps more clock
reconvergence pessimism with the launching register (run record Falling
det_valid hold arc, section 5.1).

The view netlist is the flow's netlist, and the routed equivalence proved it
with scan_out taken off (verdict EQUIVALENT, exit 0). The view GDS is the GDS
that the sign-off configuration names. The following table gives both from
the MANIFEST of the views, which names commit 3d37955.

===============  ================================================================
file             sha256
===============  ================================================================
culebra_tru.v    6756fbddb2f1fbece8980561e00c84dbd5160be3ba6af454147d23b19093199b
culebra_tru.gds  e41acabd5125e4407b84f1854a5f24514b2ea1f034e6ead093e028713e257f30
===============  ================================================================

4.6 Views of release 1.2
------------------------

Release 1.2 hands over the layout of the det_valid engineering change
(specification, section 15.2): input B of the AND2 _157581_ in front of the
port register port_valid moves from det_valid AND NOT rst to NOT rst, and
the two nets whose pins changed are routed again. No cell, pin, clock tree
shape or supply shape moved, so sections 5 to 11 hold for it unchanged. Its
views are written by ``make eco_handoff`` into build/culebra_tru_eco/views,
with a MANIFEST of their own, and the views of sections 4.1 to 4.5 stay
those of release 1.1. The figures of this section come from the build of
the change on this machine [EC] (run record "det_valid engineering change",
sections 3 and 4), whose change database, netlist, GDS and views have the
checksums of the change in the clean ``make signoff`` of that record,
section 5.

``make views_check`` passes on the views of the change at every corner: the
Liberty check, the abstract, the SDC of each corner and the files. The
following table gives the det_valid arcs of the views of the change against
the block, in ps. Each agrees within 0.01 ps.

======  ===========  ========  ========
corner  arc          view      block
======  ===========  ========  ========
ss      setup, rise  -1.68     -1.678
ss      setup, fall  11.69     11.689
ss      hold, rise   184.88    184.880
ss      hold, fall   185.48    185.476
tt      setup, rise  -14.20    -14.203
tt      setup, fall  -5.86     -5.860
tt      hold, rise   148.64    148.639
tt      hold, fall   150.55    150.553
ff      setup, rise  -20.72    -20.721
ff      setup, fall  -12.59    -12.587
ff      hold, rise   128.20    128.202
ff      hold, fall   132.79    132.789
======  ===========  ========  ========

The det_valid hold arcs fall by 11 to 50 ps from those of release 1.1
(235.13 to 185.48 ps for the falling hold arc at ss, 157.39 to 132.79 ps at
ff), since the earliest det_valid path into port_valid now runs through the
two hold buffers of det_valid. A top that budgeted det_valid against the
views of release 1.1 holds against these with more margin. The following
table gives the largest difference of any arc of each group of ports between
view and block, in ps.

=========  =====  =====  =====  ===============================
group      ss     tt     ff     largest of the three
=========  =====  =====  =====  ===============================
detector   0.85   0.50   0.58   det_ready late, fall (ss)
heights    0.85   0.41   0.54   hgt_tdata[126] late, rise (ss)
records    0.66   0.41   0.48   att_data[63] late, fall (ss)
apb        0.78   0.65   0.42   apb_prdata[10] late, fall (ss)
scan       1.10   0.53   0.60   scan_out[2] late, fall (ss)
=========  =====  =====  =====  ===============================

The SDC of each corner gives every worst slack of the func SDC to 0.01 ps,
with the figures of the table of section 4.5 [EC]. The abstract keeps the
pins, size and reserved tracks of release 1.1; it holds 156,880 obstruction
shapes, two more than release 1.1, from the two rerouted nets. The following
table gives the checksums of the MANIFEST of the change's views.

==================  ================================================================
file                sha256
==================  ================================================================
culebra_tru.lef     0805eb6e2782619ec25beb9935462815201f2ef3e0747080564ee81666e12622
culebra_tru_ss.lib  7bdb12dd39b0a4ba515e05e8f6edeb28e50d7798376eb150ee10fa1dbe5d0347
culebra_tru_tt.lib  66e89670abb3925046156c50b8aaf7f90a2be4c89a2ed9a8391a98bbfc468326
culebra_tru_ff.lib  96038498e0342e7300dca8ec566ba990dd9828ceddcb14a06756398637f6cc97
culebra_tru_ss.sdc  ed620640e4319c7f44d929325e3be6d1613e6a9328f377dea4de7614993aa019
culebra_tru_tt.sdc  23ab9bac9bad73ff0ac42981f9bd2c51641b7b4fe41fb736fd80ade4fc432a2c
culebra_tru_ff.sdc  c9644a7ebc02ed79bcb6df0d97c3609a732733061b5f5110646781121f574e99
culebra_tru.v       ac7ad60a7b8778ed127a9c57036cec2fc3ac50a8118a539969f124acb390c0b8
culebra_tru.gds     721bce00c6d4ad785e2342a6d14c3583f184d0eaf6e1686db01d0b3aeb472c26
==================  ================================================================

5. Placement
============

5.1 Outline and orientation
---------------------------

The block is a rectangle of 347.004 x 289.980 um (100,624 um2), the size of
its abstract. The core lies 2.16 um inside the outline on every side, and
every cell, row, well and implant of the block stays within the core, so the
chip can place its own cells up to the outline without a halo.

The block must be placed R0, with its origin (the lower left corner of the
outline, from which every position in these notes counts) on a multiple of
0.192 um in x and y. That step is the least common multiple of the M4 and M5
track pitch (0.048 um) and the M6 and M7 track pitch (0.064 um). A chip that
takes the kit's track offsets from its own origin then finds every pin and
every reserved track of the block on one of its own tracks, since the block's
tracks start from its origin with the same offsets. The bump alignment of
section 9.1 is also taken from the origin in R0, and no other orientation was
analysed.

5.2 Edges
---------

The margin between the outline and the core holds no cell. On the layout of
S6 the pin wires run in it on M2 to M7 up to the outline (``make
edge_clearance`` on the final layout of S6). The nearest wires and vias of
other nets lie 0.80 um from the outline on M2 and M3, 0.86 um on M6 and M7
and 0.96 um on M4 and M5, and the supply straps on M8 and M9 end at least
1.9 um inside it. The abstract obstructs all of them, so the
chip's router keeps the spacing of each layer to them outside the outline.
Over the outline the chip may draw nothing on M1 to M9 except bus wires on the
reserved tracks of section 5.3 and the bump connections to the M9 straps of
section 9.1. The block was timed without any chip wire over it.

5.3 Reserved tracks
-------------------

The following table gives the tracks that stay free for chip buses over the
whole outline, with k counted from 0.

=====  ==========  ===================  ======  ================================
layer  direction   track centres (um)   tracks  rule
=====  ==========  ===================  ======  ================================
M6     horizontal  y = 0.016 + 0.320 k  907     every fifth kit track from the
                                                south edge
M7     vertical    x = 0.016 + 0.256 k  1,356   every fourth kit track from the
                                                west edge
=====  ==========  ===================  ======  ================================

A chip wire of the minimum width (0.032 um) may run on any of these tracks.
No shape of the block comes nearer to such a wire than the minimum spacing of
its layer (0.032 um, or 0.072 um for a block shape wider than 0.032 um). The
reserved-track check of ``make check_rules``, run on the final layout of S6,
finds none of the 7,443,945 shapes on M6 and M7 nearer (specification,
section 13.4), and the abstract leaves the tracks open (section 4.2).

6. Pins
=======

Every signal pin is one shape on the outline, on M4 at the west and east
edges, on M5 at the north and south edges and on M7 for clk and pclk. The
detector stream enters on the west edge, and the heights and records leave on
the east edge. clk, pclk, the resets and APB sit on the north edge and the
scan ports on the south edge. VDD and VSS are the M9 straps (section 9.1).

A budget is the maximum input delay of an input or output delay of an output,
in ps after the mean arrival of its clock at the block's registers
(section 7). The minimum is 0 unless the table gives one. Three other entries
take the place of a budget. "bound 714" marks a reset, which asserts
asynchronously, so its paths have a maximum delay of 714 ps without clock
latency, and its clock column gives the clocks of the synchronizers that it
reaches. "constant 0" marks a scan control that func mode holds at 0, and
"clock" marks a clock pin.

The scan ports carry no functional data. Their func budgets of 100 ps against
clk (4.0 ns against pclk for scan_out[16]) only bound their paths. In shift
mode every port has 3.0 ns each way (section 10).

The following table lists every signal pin in func mode. Positions are pin
centres along the edge, y on the west and east edges and x on the north and
south edges. ``make pin_table``
(scripts/pin_table.tcl) writes the table from the final database and the func
constraints as sign-off reads them, and its log names any pin that lies off
the track grid of its layer. On the layout of S6 none does [GT].

.. include:: integration/pin_table.rst

7. Clocks
=========

clk and pclk each drive a tree that is built inside the block from its pin on
the north edge. The trunk nets of both trees, every net that drives a clock
buffer or inverter, are drawn as fixed wires on M6 and M7, on the kit
tracks whose index k, counted from 0 at the lower or left edge, has k mod 5 =
2 or 3 (M6 rows) or k mod 4 = 2 (M7 columns). They keep clear of the reserved
tracks of section 5.3 (specification, section 10.2), so the top need do
nothing about them.

Sign-off [S6] takes the arrival at every register clock pin, macros and clock
gates left out, midway between its early and late values. It gives their
mean, the earliest and the latest, and the skew between these two. The clock
check [CC] takes the late arrival, with the 5% derate, at every flop and macro
clock pin, and gives the latest and the spread. It runs at SS and FF only.

The following table gives both at each corner, in ps.

=====  ======  =========  =========  =========  =========  ===========  =========
clock  corner  mean       earliest   latest     skew       latest [CC]  skew [CC]
               [S6]       [S6]       [S6]       [S6]
=====  ======  =========  =========  =========  =========  ===========  =========
clk    SS      308.6      295.2      327.1      31.9       349.3        40.1
clk    TT      233.4      222.9      252.6      29.7       --           --
clk    FF      191.4      179.2      210.8      31.5       221.4        31.8
pclk   SS      158.8      146.1      160.1      14.0       168.8        18.6
pclk   TT      119.9      109.3      121.1      11.9       --           --
pclk   FF      98.7       88.9       100.0      11.1       105.0        14.6
=====  ======  =========  =========  =========  =========  ===========  =========

The mean arrival is the reference of every port budget and the delay that the
chip's tree sees behind each clock pin. The 370 clk registers at which a port
path starts or ends lie within 11.3 ps (SS), 10.6 ps (TT) and 10.5 ps (FF) of
the mean clk arrival, and the worst clock slew at a register is 31.3 ps at TT
[S6]. The four earliest pclk arrivals are the flops of the synchronizers
u_presetn_sync and u_clk_reset_sync, 7.7 to 12.7 ps ahead of the mean at SS.
The other pclk registers lie within 2.2 ps of each other.

pclk is asynchronous to clk in func mode. Every path between the two is
bounded to 714 ps without clock latency, so the chip needs no phase relation
between them (specification, section 10.5). In shift mode both come from one
tester clock, in phase at the pins.

8. Resets
=========

rst_n resets the clk domain and presetn the pclk domain. Both are active low,
asserted asynchronously and released through two-stage synchronizers inside
the block, so the chip can drive them from any source without synchronizing
them. Their paths are bounded to 714 ps without clock latency. The worst
recovery slack is 228.3 ps at SS, at the clk synchronizer behind rst_n [S6].

Each reset must be held for the minimum length in the following table with
its own clock running, because the synchronous resets behind its synchronizer
take effect on clock edges. The lengths are those of the specification,
section 9.1.

=======  ========================  ======================================
reset    minimum length            covers
=======  ========================  ======================================
rst_n    16 clk periods (11.4 ns)  synchronizer, gate latch, deepest clk
                                   reset pipeline
presetn  4 pclk periods (40 ns)    synchronizer and the pclk registers
=======  ========================  ======================================

The resets need no order, and either may be asserted alone. A reset of the
clk domain alone abandons every tile in flight and keeps the APB registers. A
reset of the pclk domain alone returns every APB register to its reset value
and sends that set to the clk domain, and tiles already started keep the
configuration that they captured (specification, section 9.1). No port
accepts a transfer while the logic behind it is in reset. After the later
release, det_ready rises once the clk domain has loaded the configuration,
within 8 pclk plus 16 clk periods. An APB access while presetn is low or in
the 2 pclk edges after it rises waits with apb_pready low until the pclk
registers leave reset, and then completes (interface specification, section
2.5).

9. Power
========

9.1 Supply pins and bumps
-------------------------

VDD and VSS are the block's M9 straps, 43 of each net, 1.760 um wide at a
pitch of 8.192 um per net over the height of the core, with each VSS strap
4.096 um east of a VDD strap. They join the M8 straps at every crossing of the
same net (specification, section 12.1).

The block assumes one bump per rail every 50 um in both directions, each with
a 16 um pad over the M9 straps. The following table gives the bumps, with i
and j counted from 0, and the feed points of the drop analysis
(signoff/culebra_tru.power.toml, written from the placed design by
signoff/power_sources.py).

=====  ========================  =====  ==========================================
rail   bump centres (um)         bumps  feed points
=====  ========================  =====  ==========================================
VDD    (25 + 50 i, 25 + 50 j)    42     252, on the two VDD straps under each pad,
                                        at the pad centre and 6 um above and below
VSS    (50 + 50 i, 50 + 50 j)    30     180, on the two VSS straps under each pad
                                        in the same way
=====  ========================  =====  ==========================================

A pad lies over straps of both nets, and its vias must reach those of its own
net only. The feed points are ideal sources, so the drop of section 9.3 is the
block's part alone. VSS has no bump in a band of about 50 um along the west
and south edges, which is close to the worst alignment that a 50 um pitch
allows, and the grid is sized for it (specification, section 12.3).

9.2 Power on the workload
-------------------------

The following table gives the power on the testbench's sustained workload
(four tiles, 322,908 clk cycles at 714 ps), in mW.

===============================  =======  =======  =======  =======
figure                           SS [PC]  TT [S6]  TT [PC]  FF [PC]
===============================  =======  =======  =======  =======
total (est.)                     262.4    270.3    271.1    288.5
macros (est.)                    212.8    212.8    212.8    212.8
clock tree                       12.6     15.6     16.0     21.1
leakage (est.)                   6.26     4.32     4.32     4.19
leakage of the macros (est.)     4.00     4.00     4.00     4.00
===============================  =======  =======  =======  =======

Each macro counts its Liberty power plus the 3 mW (256x128) or 1.5 mW
(128x64) that the limits add for an active macro, 91.5 mW in all, so every
total rests on the abstract model. The macro views exist at the typical corner
only, which is why the macro rows are the same at every corner. The clock
tree row holds the clock buffers and clock gates, and the clock pins of the
flops count with the flops. The activity comes from a simulation without cell
delays, so glitch power is left out [S6].

Sign-off reports power at TT only. The SS and FF columns come from
scripts/power_corner.tcl, run as ``make power_corner POWER_CORNER=ss`` (and
tt, ff) with POWER_ACTIVITY set to the activity file of S6 and POWER_DB to
the final database of the same layout. It loads that corner's libraries
alone, extracts the parasitics and reads the activity of every pin (519,430 of
519,430 annotated, as in sign-off). At TT it gives 0.3% more than sign-off
with its own extraction, and the same leakage.

9.3 Static drop
---------------

The following table gives the worst static drop of the block's grid at 0.70 V,
with the TT power of the workload and the feed points of section 9.1 [S6]. The
rest of the 3% on each rail is what the chip's grid and bumps may add.

=====  ===============  ===================  ==============  ================
rail   drop (est.)      worst point          position (um)   left to the chip
=====  ===============  ===================  ==============  ================
VDD    18.0 mV (2.57%)  clkbuf_leaf_260_clk  (118.4, 204.4)  3.0 mV (0.43%)
VSS    17.2 mV (2.45%)  clkbuf_6_0__f_clk    (28.6, 225.2)   3.8 mV (0.55%)
=====  ===============  ===================  ==============  ================

Both drops rest on the macro power of section 9.2. Feed points other than
those of section 9.1 change them.

10. Scan
========

The block has 24 scan chains, each from scan_in[N] to scan_out[N] on the
south edge. Shift runs with scan_mode and scan_en at 1, and with clk and pclk
driven in phase from one 100 MHz tester clock. Every port then has a budget of
3.0 ns each way against the mean arrival of its clock.

The following table gives the timing of the shift mode [S6].

=========================  =========  =========  =========
figure                     SS         TT         FF
=========================  =========  =========  =========
setup slack                457.2 ps   543.2 ps   591.2 ps
hold slack                 22.9 ps    18.8 ps    11.9 ps
setup slack at scan_out    6.54 ns    6.66 ns    6.73 ns
recovery slack of rst_n    228.3 ps   386.2 ps   473.4 ps
=========================  =========  =========  =========

The worst hold at SS is the first step of chain 9, from scan_in[9] to the SI
pin of u_solver.g_lane[3].u_lane.stage1_height[2][0]. At TT it is a chain
step, from u_solver.g_lane[3].neighbour_valid to the SI pin of
u_solver.g_lane[3].coarse_half[4]. At FF it is a data path of the solver,
from u_solver.g_lane[3].u_lane.result[123] to
u_solver.u_fine_bank[3].wdata_q[123]. The worst setup is a configuration
crossing (u_apb_regs.held_config[218] to u_cdc.live_config[218]), which keeps
its bound of 714 ps in shift mode.

The following table gives the chains as ``make scan_table``
(scripts/scan_table.tcl) traces them on the final database, from each
scan_out back to its scan_in. The length counts the scan flops, and the
buffers are the port buffers and those that repair put on the shift path.
Each scan flop shifts through its QN output and inverts the bit, so the
polarity gives the bit at scan_out against the bit shifted into scan_in. It
is inverted on a chain of odd length and true on one of even length.

.. include:: integration/scan_table.rst

Chain 16 holds clk flops first and pclk flops last, with the lockup latch
scan_lockup_16 (DLLx1) between them. The latch is clocked from the CLK net of
the last clk flop and is transparent while that clock is low. Each bit thus
reaches the latch output in the low phase and stays there through the next
rising edge, at which the first pclk flop takes it. The shift mode times this
passage as an ordinary path.

The six flops of the three reset synchronizers have no scan twin and lie in no
chain, so in test their outputs follow rst_n and presetn. ``make scan_shift``
simulates the shift through all 24 chains on the stitched netlist, whose
chains have the same lengths (specification, section 14.3). It checks shift
only.

11. SRAM macros
===============

The block holds 31 SRAM macros of two kit masters. Both are abstract views.
The kit gives a LEF and a typical-corner Liberty file for each, and no layout,
so their cells in the block's GDS are empty. The chip must supply a layout
cell under each master's name, and timing views at its own corners. The
following table gives what each layout must match, from the kit's LEF.

===============  =========  ===============  ==========================================
master           instances  size (um)        pins
===============  =========  ===============  ==========================================
fakeram_256x128  30         16.720 x 84.000  267 signal pins on M4 at the west edge,
                                             VDD and VSS on 110 and 111 M4 stripes
                                             across the width
fakeram7_128x64  1          16.720 x 21.600  138 signal pins on M4 at the west edge,
                                             VDD and VSS on 29 M4 stripes each
===============  =========  ===============  ==========================================

The clock, enables and address pins sit at the top end of the west edge, the
write data in the middle and the read data at the bottom. Each layout must
keep to M1 to M4 within the master's outline, because the block routes its
signals on M5 to M7 over the macros and lands via stacks on their M4 supply
stripes (specification, section 12.2). Its pins and stripes must lie where the
LEF draws them, since the block's wires and stacks end there. The macros are
placed R0, MX, MY and R180, so each layout must be valid in all four.

The block was closed with the kit's typical model at every corner and a 10%
derate on the macros' delays and checks. The model gives 218 ps from clk to
rd_out, 50 ps of setup and of hold on every input and a minimum clk period of
157 ps, with 25 fF on clk and 5 fF on each other input. A supplied SRAM that is
slower at any corner than these figures with the derate (240 ps and 55 ps)
needs the block's timing to be run again with its views. Its power must stay
within the Liberty power plus the adders of section 9.2, or the drop of
section 9.3 changes.

The following table gives the placement of each macro as ``make macro_table``
(scripts/macro_table.tcl) writes it from the final database. x and y are the
lower left corner of the placed macro, and the pin edge is the side on which
its pins lie after the orientation.

.. include:: integration/macro_table.rst
