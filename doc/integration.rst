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
These notes describe release 1.3, whose layout make builds from commit
df7e3bd with no engineering change (section 4.6).

The figures in these notes come from the runs in the following table. S10 is
one ``make signoff`` from a clean clone of commit df7e3bd, in which the
sign-off command gave SIGNOFF PASS with 28 checks and every own check of the
project passed. CC, VC, RC, PC and GT ran on a second build of the same
commit, whose final netlist and GDS have the sha256 of those of S10 (9adb67fc
and a7d57c88) and whose hand-off views match the MANIFEST of S10 file for
file. PC read the workload activity written by S10. The generated tables (GT)
name the commit of the database in their first lines. Each figure below
carries the key of its run.

====  =======================================================  ===========================
key   run                                                      gives
====  =======================================================  ===========================
S10   tenth whole sign-off run, func and shift modes at SS,    timing, clock arrivals,
      TT and FF, with the own checks that follow it (run       power at TT, static drop,
      record APB registers and release 1.3)                    file check of the views
CC    ``make check_clock`` on the final layout                 clock insertion and skew
                                                               at SS and FF
VC    ``make views_check views_check_bad`` on the hand-off     checks of the hand-off
      views                                                    views
RC    ``make check_rules edge_clearance`` on the final layout  reserved tracks, edge
                                                               clearance
PC    ``make power_corner`` on the final layout, with the      power at SS, TT and FF
      workload activity written by S10
GT    ``make integration_tables`` on the final layout          pin, scan and macro tables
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
views_handoff`` into build/culebra_tru/views. The same target writes
``MANIFEST`` into that folder, which names the commit and the database that
the views were built from and gives each file's size and sha256. The views are
not committed. The sign-off command passes on the layout that they come from
[S10], and the views themselves are read by the project's own checks, which
pass on them at SS, TT and FF (section 4.5).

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

The writer names the slow library in every set_driving_cell, which a session
with the ff or tt libraries alone can't read (error STA-0115). The driving
cells are therefore written with the cell name alone, which binds to the
library of the corner that is read, as in the func SDC.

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

Every view check passed at SS, TT and FF, the file check once ``make
equiv_routed`` had proved the netlist [S10]. The figures below come from the
same checks on the views of the second build [VC], which match the MANIFEST of
S10 file for file. In ``make views_check_bad`` [VC] each check failed on its
bad input for the reason that the input was made for: the Liberty check on
the two late arcs of hgt_tvalid alone, the abstract check on the moved pin and
the closed track, the SDC check on each of the three faults, and the file
check on the netlist, the proved netlist and the GDS.

The following table gives, for each port group, the largest difference
between an arc of the view and the same arc of the routed block, in ps. Each
group's inputs count their setup and hold arcs and its outputs their early and
late clock-to-output, rise and fall, 1,540 arcs at each corner. The reset
group has no arc in either session (section 4.1). Paths through an SRAM rest
on their typical model, so their figures are estimates.

=========  =====  =====  =====  ==============================
group      ss     tt     ff     largest of the three
=========  =====  =====  =====  ==============================
detector   0.62   0.20   0.25   det_ready late, rise (ss)
heights    0.53   0.35   0.40   hgt_tdata[23] late, fall (ss)
records    0.90   0.41   0.49   att_data[56] late, rise (ss)
apb        0.78   0.52   0.48   apb_prdata[2] late, rise (ss)
scan       1.08   0.57   0.60   scan_out[4] late, fall (ss)
=========  =====  =====  =====  ==============================

The following table gives the insertion delay that each view carries, from
the clock pin to the earliest and latest register and macro clock pin, rise
edge, in ps and without derates. The top balances its tree against these
figures. They are taken without the driving cell that the func constraints
put at each clock pin, so they lie below the figures of section 7. Derated,
the latest arrival at ss lies 12.9 ps (clk) and 15.4 ps (pclk) below that of
the clock check [CC]. With the derates applied, each figure equals the
block's own latency within 0.01 ps.

=====  ======  ========  ========  ==================
clock  corner  earliest  latest    minimum period
=====  ======  ========  ========  ==================
clk    ss      260.54    312.57    713.53
clk    tt      199.48    239.93    555.02
clk    ff      164.36    200.13    529.54
pclk   ss      149.42    167.00    1,523.84
pclk   tt      116.07    131.20    1,044.45
pclk   ff      97.20     111.27    779.02
=====  ======  ========  ========  ==================

The minimum period of each view equals the one that the block's
register-to-register paths give, uncertainty included, within 0.01 ps at
every corner.

The abstract passed all 16 items. It measures 347.004 x 289.980 um like the
die, holds 393 pins for the 393 ports in the five rows of the pin plan, with
clk on M7 track 2710 and pclk on track 2870, and VDD and VSS on M9. Its
161,924 obstruction shapes cover M1 to M7, and all 907 reserved M6 tracks and
all 1,356 reserved M7 tracks are open.

The SDC of each corner holds 1,190 commands, all of SDC, and reads with no
warning. The following table gives the worst slacks that each gives on the
view netlist and SPEF at its corner, and the largest difference from the func
and scan SDC over every path group and port group, in ps [VC].

======  ===========  ==========  ============  ===========  ====================
corner  clk setup    clk hold    pclk setup    pclk hold    largest difference
======  ===========  ==========  ============  ===========  ====================
ss      0.47         31.08       4,227.30      39.37        0.00
tt      109.15       18.74       4,791.45      22.65        0.00
ff      154.88       12.40       5,103.27      14.42        0.00
======  ===========  ==========  ============  ===========  ====================

The view netlist is the flow's netlist, and the routed equivalence proved it
with scan_out taken off (verdict EQUIVALENT, exit 0) [S10]. The view GDS is
the GDS that the sign-off configuration names. The following table gives the
checksums of the MANIFEST of the views, which names commit df7e3bd.

===================  ================================================================
file                 sha256
===================  ================================================================
culebra_tru.lef      be7fdfd671b09b315495475be04503b5512394230b4283391a35575fb0d28110
culebra_tru_ss.lib   5041d34062b0c624d2ef920a1905d97b64cd9a0e7e2ff6f70818e761998afb92
culebra_tru_tt.lib   05a4a3573513571eed3d70f16731cb599dafc19739ef62b2ebc4c715fe0a5df1
culebra_tru_ff.lib   7abcd92daa58077bd9931183f009e61fd3f3a7fc57c1ff5684e2ebb8d0ddab75
culebra_tru_ss.spef  90236e36ebe17de87ac51ca9f27bf6482a65b56d1296f9d6c694958778f32e6b
culebra_tru_tt.spef  9c6c9bf1b163217d1ebe2ce278b44cc5daad1c308162d6fa263ade69acf23ebf
culebra_tru_ff.spef  2513bc7d22c68d69e2a58c0f341200d26f4bfacc10d7343c2ce1ceea20ce685d
culebra_tru_ss.sdc   b6900ff859d3576ffc78b1b4b35f6b8afacae2f8a07192572953904efa95366f
culebra_tru_tt.sdc   fefd596b2a51086fa7638373297c28871fb7ac5cb75189d20e16790e16de00c0
culebra_tru_ff.sdc   879d34462f2ddfb524075f4af87ac875a29e122c3e2251856dc667b349500fec
culebra_tru.v        9adb67fc69c28e2b78aa19ecc63a8dbd434494615f1a385764cd80ffc946f52f
culebra_tru.gds      a7d57c888ab9257a8cc8aa58bab4bfcd3f02877bec863a4e9e7740898d437727
===================  ================================================================

4.6 Engineering changes
-----------------------

Release 1.3 carries no engineering change. The det_valid change of release
1.2 (specification, section 15.2) is not needed, because every det_valid arc
of the views of this layout agrees with the block within 0.01 ps at SS, TT
and FF [VC], and every other arc within the limit of the view check. The views
are therefore written from the final database of the flow. The change's stage and
sign-off configuration (flow/eco_det_valid.tcl, signoff/culebra_tru_eco.toml)
stay in the repository and run at commit 7b948a4.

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

The margin between the outline and the core holds no cell. The pin wires
run in it on M2 to M7 up to the outline. The nearest wires and vias of other
nets lie 1.08 um from the outline on M5, 1.09 um on M6, 1.20 um on M4,
1.40 um on M3, 1.86 um on M7 and 1.96 um on M2, and the supply straps on M8
and M9 end at least 1.9 um inside it [RC]. The abstract obstructs all of
them, so the chip's router keeps the spacing of each layer to them outside
the outline.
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
reserved-track check of ``make check_rules`` finds none of the 7,416,116
shapes on M6 and M7 nearer [RC] (specification, section 13.4), and the
abstract leaves the tracks open (section 4.2).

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
the track grid of its layer. None does [GT].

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

Sign-off [S10] takes the arrival at every register clock pin, macros and clock
gates left out, midway between its early and late values. It gives their
mean, the earliest and the latest, and the skew between these two. The clock
check [CC] takes the late arrival, with the 5% derate, at every flop and macro
clock pin, and gives the latest and the spread. It runs at SS and FF only.

The following table gives both at each corner, in ps.

=====  ======  =========  =========  =========  =========  ===========  =========
clock  corner  mean       earliest   latest     skew       latest [CC]  skew [CC]
               [S10]      [S10]      [S10]      [S10]
=====  ======  =========  =========  =========  =========  ===========  =========
clk    SS      310.5      299.9      326.3      26.3       341.1        44.5
clk    TT      235.4      222.9      249.6      26.8       --           --
clk    FF      193.4      179.6      208.2      28.6       216.3        31.3
pclk   SS      176.3      170.8      179.9      9.0        190.7        13.3
pclk   TT      136.5      131.7      140.3      8.6        --           --
pclk   FF      114.1      109.3      118.6      9.3        123.9        11.6
=====  ======  =========  =========  =========  =========  ===========  =========

The mean arrival is the reference of every port budget and the delay that the
chip's tree sees behind each clock pin. The 369 clk registers at which a port
path starts or ends lie within 15.8 ps (SS), 13.8 ps (TT) and 13.3 ps (FF) of
the mean clk arrival, and the worst clock slew at a register is 30.8 ps at TT
[S10]. The earliest pclk arrivals are the two flops of u_presetn_sync, 5.4 ps
ahead of the mean at SS, and the latest lie in u_apb_regs.commit_set, 3.6 ps
behind it [S10].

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
recovery slack is 384.9 ps at SS, at the clk synchronizer behind rst_n [S10].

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
(four tiles, 322,964 clk cycles at 714 ps [S10]), in mW.

===============================  =======  ========  =======  =======
figure                           SS [PC]  TT [S10]  TT [PC]  FF [PC]
===============================  =======  ========  =======  =======
total (est.)                     261.7    270.3     271.0    288.4
macros (est.)                    212.85   212.79    212.85   212.85
clock tree                       12.7     15.8      16.1     21.2
leakage (est.)                   5.79     4.24      4.24     4.14
leakage of the macros (est.)     4.00     4.00      4.00     4.00
===============================  =======  ========  =======  =======

Each macro counts its Liberty power plus the 3 mW (256x128) or 1.5 mW
(128x64) that the limits add for an active macro, 91.5 mW in all, so every
total rests on the abstract model. The macro views exist at the typical corner
only, which is why the macro rows are the same at every corner. The clock
tree row holds the clock buffers and clock gates, and the clock pins of the
flops count with the flops. The activity comes from a simulation without cell
delays, so glitch power is left out [S10].

Sign-off reports power at TT only. The SS and FF columns come from
scripts/power_corner.tcl, run as ``make power_corner POWER_CORNER=ss`` (and
tt, ff) with POWER_ACTIVITY set to the activity file of S10 and POWER_DB to
the final database of the same layout. It loads that corner's libraries
alone, extracts the parasitics and reads the activity of every pin (525,668 of
525,668 annotated, as in sign-off). At TT it gives 0.3% more than sign-off
with its own extraction, and the same leakage.

9.3 Static drop
---------------

The following table gives the worst static drop of the block's grid at 0.70 V,
with the TT power of the workload and the feed points of section 9.1 [S10]. The
rest of the 3% on each rail is what the chip's grid and bumps may add.

=====  ===============  ===================  ==============  ================
rail   drop (est.)      worst point          position (um)   left to the chip
=====  ===============  ===================  ==============  ================
VDD    14.7 mV (2.10%)  clkbuf_leaf_127_clk  (208.3, 218.4)  6.3 mV (0.90%)
VSS    17.0 mV (2.43%)  clkbuf_leaf_134_clk  (290.0, 85.9)   4.0 mV (0.57%)
=====  ===============  ===================  ==============  ================

Both drops rest on the macro power of section 9.2. Feed points other than
those of section 9.1 change them.

10. Scan
========

The block has 24 scan chains, each from scan_in[N] to scan_out[N] on the
south edge. Shift runs with scan_mode and scan_en at 1, and with clk and pclk
driven in phase from one 100 MHz tester clock. Every port then has a budget of
3.0 ns each way against the mean arrival of its clock.

The following table gives the timing of the shift mode [S10].

=========================  =========  =========  ===============
figure                     SS         TT         FF
=========================  =========  =========  ===============
setup slack                529.4 ps   588.8 ps   621.6 ps
hold slack                 30.4 ps    17.8 ps    10.2 ps (est.)
setup slack at scan_out    6.53 ns    6.68 ns    6.75 ns
recovery slack of rst_n    384.9 ps   494.4 ps   550.5 ps
=========================  =========  =========  ===============

The worst hold at SS and TT is a chain step, from
u_hgt_out.hgt_tdata[35] to the SI pin of u_hgt_out.fifo_data[2][97]. At FF
it is a write data path into an SRAM, from
u_rhs_buffers.u_rhs_b_bank[0].wdata_q[99] to wd_in[99] of
u_rhs_buffers.u_rhs_b_bank[0].u_macro, so it rests on the macro's typical
model. The worst setup is a configuration crossing
(u_apb_regs.held_config[165] to u_cdc.live_config[165]), which keeps its bound
of 714 ps in shift mode.

The following table gives the chains as ``make scan_table``
(scripts/scan_table.tcl) traces them on the final database, from each
scan_out back to its scan_in. The length counts the scan flops, and the
buffers and inverters are the port buffers and those that repair put on the
shift path. Each scan flop shifts through its QN output and inverts the bit,
so the polarity gives the bit at scan_out against the bit shifted into
scan_in. Every chain holds an even number of inverters, so the polarity is
inverted on a chain of odd length and true on one of even length.

.. include:: integration/scan_table.rst

Chain 16 holds 292 clk flops first and the 823 pclk flops last, with the
lockup latch scan_lockup_16 (DLLx1) between them. The latch is clocked from
the CLK net of the last clk flop and is transparent while that clock is low. Each bit thus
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
