.. ======================================================================
.. release_notes.rst
.. Releases 1.3, 1.2, 1.1 and 1.0 of the culebra_tru block
.. ======================================================================

=========================
Culebra-TRU release notes
=========================

1. Release 1.3
==============

1.1 Release
-----------

Release 1.3 mends two faults of the APB register block and hands over a
layout built anew from the mended RTL. Every COMMIT access stores the shadow
set, so a COMMIT that the four pclk periods after a toggle hold back copies
the set as it stood at its access, and apb_pready is low while the presetn
synchronizer holds the pclk registers in reset, so no access completes and
is dropped then (interface specification, sections 1, 2.5 and 3;
specification, sections 8.5, 9.1 and 9.2). Release 1.3 is commit 9b2dbd0,
which committed the record of its clean ``make signoff``. It is tagged v1.3,
since its release bars passed (section 1.3). Later
commits add these notes, run records and documents.

The layout keeps the outline of the frozen RTL and carries no engineering
change. Its hand-off views are written by ``make views_handoff`` into
build/culebra_tru/views (integration notes, section 4).

1.2 Changes from release 1.2
----------------------------

The following table lists what changed from release 1.2 and why.

==========================  ===================================================================
change                      reason and result
==========================  ===================================================================
stored COMMIT set           A COMMIT held back by the spacing copied the shadow registers as
                            they were at the copy, so a later shadow write reached the tile.
                            commit_set (248 flops) now holds the set of every COMMIT access.
apb_pready                  Tied high, so accesses completed and were dropped while the pclk
                            registers were in reset. It is now the presetn synchronizer's
                            release, and a waiting access phase reloads its read data.
COMMIT bound                A COMMIT applies to every tile whose first beat is accepted later
                            than 8 pclk plus 8 clk periods after its access, held-back
                            COMMITs included.
testbench                   reset_clk and reset_apb also run held-back COMMITs after each
                            reset, a COMMIT pair at the least spacing and accesses while
                            presetn is low; every run checks apb_pready against presetn.
mutant 98                   a new survivor of the sign-off draw, proved equivalent
                            (``make mutant_98_equivalent``).
layout                      built anew from the RTL: trunk stacks try the neighbouring M4
                            tracks and keep the kit's corner spacing, the scan outputs are
                            timed with their func budget, chain 16 ends on the pclk flops,
                            and the floorplan keeps the frozen RTL's outline (run record
                            "APB registers and release 1.3", section 2).
det_valid change            not needed: the views of the new layout agree with the block on
                            every arc. make signoff and the landing checks no longer build
                            it; its files run at 7b948a4.
make signoff                one sign-off run, on signoff/culebra_tru.toml, then every own
                            check.
documents                   the corrections of interface 2.2 and 3, specification 3.1, 7.8,
                            8.4 and 8.5, and integration notes 3.
==========================  ===================================================================

1.3 Sign-off
------------

The following table lists the whole sign-off runs on which the release
rests.

==============  ==============================================================  =====================================
run             command                                                         verdict
==============  ==============================================================  =====================================
tenth run       ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a    SIGNOFF PASS, 28 checks, record
                clean clone of df7e3bd with an empty build folder, 119 min      written; every own check passes,
                after a first start that built the block                        make exits 0
release-1.3     ``signoff run signoff/culebra_tru.toml --release -j 12``        SIGNOFF PASS, 29 checks, record
                at the release commit 9b2dbd0, on the build of the tenth        equal in 20 of 20 items
                run, 111 min
==============  ==============================================================  =====================================

The record of both is the run record "APB registers and release 1.3",
section 3, with the output lines in runs/excerpts. The tenth run ended::

    SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    sign-off exit 0, own checks exit 0

Its first start was stopped during its sign-off run, because the clone had
no lock folder beside it and the lock check read N/A, and make was started
again with the lock in place. It found the build up to date. The flow's
final netlist, GDS, DEF, LEF and Liberty views equal those of a second build
of the same inputs on this machine byte for byte (GDS a7d57c88, netlist
9adb67fc).

The release run ended::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its record check compared the figures with the row that the tenth run
wrote and passed 20 of 20 items, and no sign-off row stands in
signoff/pending, so the release bars found nothing open. Its output lines
are in runs/excerpts/release-9b2dbd0.txt.

1.4 Figures against release 1.2
-------------------------------

The following table gives the main figures of release 1.2 (the ninth whole
run) and of release 1.3 (the tenth).

==============================  =====================  =====================  ==============
figure                          release 1.2            release 1.3            limit
==============================  =====================  =====================  ==============
setup, func SS                  +15.1 ps               +12.5 ps               0
hold, func FF                   +11.9 ps               +10.2 ps               0
clk latest, skew, own check     349.3 ps, 40.1 ps      341.1 ps, 44.5 ps      380, 60 ps
port register skew (SS)         11.3 ps                15.8 ps                30 ps
static drop, worse rail         2.57%                  2.43% (17.0 mV)        3%
power on the workload (TT)      270.3 mW               270.3 mW (estimate)    --
synthesized cells               111,297                112,848                --
routed cells, cell area         129,903, 19,989.1 um2  132,263, 20,123.3 um2  --
SLVT share                      16.5%                  11.0%                  25%
die                             347.004 x 289.980 um   347.004 x 289.980 um   100,550 to 100,700 um2
views_check (SS, TT, FF)        passes on the change   passes                 2% or 3 ps
DRC                             0 judged               0 judged               0
==============================  =====================  =====================  ==============


1.5 Open items and known weaknesses
-----------------------------------

The following row of signoff/pending is the project's own and stays open in
this release.

======================  ===========================================================================
row                     item
======================  ===========================================================================
placed_setup_slack      Setup after placement misses by 51.5 ps at SS (TNS -0.725 ns). The
                        routed design meets setup (+12.5 ps at sign-off).
======================  ===========================================================================

The weaknesses of releases 1.2 and 1.1 (sections 2.6 and 3.5) stand, except
the det_valid view arcs. Others are these:

* Setup at SS (+12.5 ps) and hold at FF (+10.2 ps) have less margin than in
  release 1.2.
* The sign-off testbench cannot see mutants 94, 98 and 109 of its draw. The
  access runs kill 94 and 109, and 98 is proved equivalent. The second
  mutant draw and the further DRC draws of release 1.2 were not run on this
  layout.
* The rtl check of the sign-off command is not a full proof: 1,025 of its
  84,925 compare points rest on 20,000 random cycles. The project's own
  equivalence jobs prove both netlists.
* A COMMIT at the very edge at which a held-back COMMIT's toggle flips is
  copied at that edge, so the held set changes together with that toggle.
  The clk side then loads the later set whole, within the 714 ps bound of
  the crossing, and the earlier set is never loaded. Software that keeps the
  4 pclk spacing between access phases can meet this after a reset.

1.6 Rebuilding
--------------

``make signoff`` builds the block from the RTL and signs it off, then runs
every own check (section 4.6 lists the other commands). On this machine the
flow from the RTL to the GDS and the views took about 15 minutes on 8
threads, the sign-off run 114 minutes on 12 cores, and the own checks
5 minutes. Earlier sign-off runs held up to 19 GB.

2. Release 1.2
==============

2.1 Release
-----------

Release 1.2 hands over the block of release 1.1 with one engineering change
on its routed database: the det_valid change of the specification, section
15.2. Release 1.2 is commit 7b948a4, which committed the record of the change's
configuration from its clean ``make signoff``. It is tagged v1.2 once its
release bars pass on the change's configuration (section 2.3). Later commits
add these notes, run records and documents. The layout of the change
is built by the stage flow/eco_det_valid.tcl from the final database that
make rebuilds, unchanged, from the RTL and stage scripts of release 1.1. No
file under rtl, model, tb, tests/bench or constraints, no layout stage before
the change and no synthesis script of tools/ has changed since release 1.1,
and the release's final database, netlist and GDS have the checksums of
release 1.1.

The hand-off views of release 1.2 are those of the change, written by
``make eco_handoff`` into build/culebra_tru_eco/views (integration notes,
section 4.6).

2.2 Changes from release 1.1
----------------------------

The following table lists what changed from release 1.1 and why.

==========================  ===================================================================
change                      reason and result
==========================  ===================================================================
port reconvergence report   ``make port_reconvergence`` lists, for every input port, each cell
                            before the first registers with two or more inputs in that port's
                            fan-out, with the arrivals at SS and FF (specification, section
                            15.1). On release 1.1 it listed 10,135 cells at 9 kinds of port.
det_valid change            det_valid reached both inputs of AND2 _157581_ in front of
                            port_valid, and the timing model writer timed them as switching
                            together, so four det_valid arcs of the Liberty views missed the
                            block (the falling hold arc by up to 12.46 ps). Input B of
                            _157581_ now takes NOT rst instead of det_valid AND NOT rst, by the
                            cofactor det_valid AND f(det_valid, x) = det_valid AND f(1, x). No
                            cell was added, removed, resized or moved; two nets were routed
                            again. Every det_valid arc now agrees with the block within
                            0.01 ps at SS, TT and FF, and views_check passes at every corner
                            (run record "det_valid engineering change", section 3).
sign-off of the change      signoff/culebra_tru_eco.toml: the block's modes and limits, a
                            frozen table that keeps ports, pins, pin order, outline, clock tree
                            and placement against the final DEF of release 1.1, and goals of 0
                            cells added, removed, resized and moved and 2 nets rerouted.
view SDC of each corner     The hand-off SDC is written once for each corner, in a session with
                            that corner's libraries only (commit cd2ca49, after release 1.1), and
                            gives every worst slack of func at SS, TT and FF.
make signoff                builds the release's database and the change, and runs the sign-off
                            command and the own checks first on the database and then on the
                            change, one after the other.
survivor tests              own tests for five mutants that the sign-off testbench cannot see
                            (section 2.5).
landing checks              run the change, its net comparison and bad input, and the
                            equivalence of its netlist with the RTL.
==========================  ===================================================================

2.3 Sign-off
------------

The following table lists the whole sign-off runs on which the release
rests.

==============  ==============================================================  =====================================
run             command                                                         verdict
==============  ==============================================================  =====================================
eighth run      ``make signoff SIGNOFF_CORES=7 SIGNOFF_ARGS=--record`` in a     change: SIGNOFF PASS, 29 checks,
                clean clone of 3f854a8 with an empty build folder, 133 min      record written; own checks pass.
                                                                                Release database: run killed for
                                                                                want of memory, not counted
release-1.2     ``signoff run signoff/culebra_tru_eco.toml --release -j 12``    SIGNOFF PASS, 30 checks, record
                at the release commit 7b948a4, on the build of the eighth run,  equal in 20 of 20 items
                107 min
ninth run       ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a    release database: SIGNOFF PASS,
                clean clone of a75d986 with an empty build folder, the two      28 checks; own checks pass but the
                sign-off runs one after the other, 230 min                      listed view check. Change:
                                                                                SIGNOFF PASS, 29 checks; own
                                                                                checks pass. make exits 2
==============  ==============================================================  =====================================

The record of all three is the run record "det_valid engineering change",
sections 5 and 6, with the output lines in runs/excerpts. The change's run
ended::

    SIGNOFF PASS culebra_tru_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

Its frozen check kept ports, pins, pin order, outline, clock tree and
placement against the final DEF of release 1.1 (6 of 6 items), and its goals
measured 0 cells added, removed, resized and moved and 2 nets rerouted. The
release database's own sign-off run in the same make was killed when the two
runs, side by side, ran out of memory, so make signoff now runs them one
after the other. The ninth whole run, after the release commit, did so from
an empty build folder. It rebuilt the release database byte for byte (the
layout of release 1.1) and the change on it, and the sign-off command passed
on both. On the release database, under the split block configuration::

    SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

On the change, with frozen 6 of 6 and goals 10 of 10 again::

    SIGNOFF PASS culebra_tru_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

Every own check of the change passed. The release database's own checks
passed except the listed view check (section 2.6), so make signoff exited 2.
Both runs rewrote runs/signoff.csv unchanged. Its output lines are in
runs/excerpts/signoff-a75d986.txt.

The release run ended::

    SIGNOFF PASS culebra_tru_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Its record check compared the change's figures with the row that the eighth
run wrote and passed 20 of 20 items, and no sign-off row stands in
signoff/pending, so the release bars found nothing open. Its output lines
are in runs/excerpts/release-7b948a4.txt.

2.4 Figures before and after the change
---------------------------------------

The following table gives the change's figures before (release 1.1) and
after, on the routed database.

=======================================  ==========================  ==========================
figure                                   release 1.1                 release 1.2
=======================================  ==========================  ==========================
det_valid hold fall, view/block, SS      235.13 / 222.67 ps (fail)   185.48 / 185.48 ps
det_valid setup rise, view/block, SS     3.20 / -1.67 ps (fail)      -1.68 / -1.68 ps
det_valid hold fall, view/block, TT      185.95 / 176.96 ps (fail)   150.55 / 150.55 ps
det_valid hold fall, view/block, FF      157.39 / 150.46 ps (fail)   132.79 / 132.79 ps
views_check (Liberty, SS, TT, FF)        fails on 4 det_valid arcs   passes
setup at SS, hold at FF (sign-off)       +15.07, +11.92 ps           +15.07, +11.92 ps
cells, cell area                         129,903, 19,989.1 um2       the same
cells added, removed, resized, moved     --                          0, 0, 0, 0
nets routed again                        --                          2
router violations, DRC                   0, pass                     0, pass
det_valid cells listed by the report     20 (spread 76.1 / 32.6 ps)  19 (32.7 / 20.0 ps)
=======================================  ==========================  ==========================

2.5 Deeper draws
----------------

On the change's final database the sign-off DRC ran with four other seeds
and the mutants with one (run record "det_valid engineering change", section
6). Each DRC draw judged 203 of the die's 1,015 windows and passed: seeds 1
to 5. The mutants passed in both draws. Seed 1 left survivors 94 and
109, which the access runs kill. Seed 2 left survivors 19, 21, 96, 100 and
108; the project's own runs now kill 19, 21, 100 and 108 (``make mutants_a
mutants_b`` with their bad inputs), and 96 is proved equivalent on the
sequencer. The behaviour that those tests check is now stated in the
interface (section 3) and the specification (sections 5.2, 6 and 7.1).

2.6 Open items and known weaknesses
-----------------------------------

The following row of signoff/pending is the project's own and stays open in
this release.

======================  ===========================================================================
row                     item
======================  ===========================================================================
placed_setup_slack      Setup after placement misses by 41.6 ps at SS (TNS -0.421 ns). The
                        routed design meets setup (+15.1 ps at sign-off).
views_check             On the views of the release 1.1 database, which make signoff still
                        builds and checks as the start of the change, four det_valid arcs miss
                        as in release 1.1, so make signoff exits 2. The views of release 1.2
                        pass at every corner.
======================  ===========================================================================

The weaknesses of release 1.1 (section 3.5) stand. Others are these:

* The sign-off testbench cannot see the seven mutants of section 2.5; only
  the project's own runs see six of them, and the lane clock probe checks
  only the idle cycles.
* The five DRC draws were not compared window by window, so how much of the
  die they judged together is not known.

2.7 Rebuilding
--------------

``make signoff`` builds the release database and the change from the RTL and
signs off both, one after the other (section 4.6 lists the other commands).
``make eco_det_valid`` applies the change to a built final database in about
20 seconds of its session, ``make eco_handoff`` writes its views and ``make
eco_checks`` runs the own checks on it. On this machine the flow and the
change took 12 minutes on 8 threads. In the ninth whole run, one after the
other on 12 cores, the sign-off run took 108 minutes on the release database
and 103 on the change, and the whole make 230 minutes. Each sign-off run
holds up to 19 GB.

3. Release 1.1
==============

3.1 Release
-----------

Release 1.1 hands over the same block as release 1.0 (section 3), with the
clock trunks drawn by a scripted stage of the flow and every rule check of
the final layout at zero. Release 1.1 is commit 9e9dad5, which added this
part of the notes, tagged v1.1 after its release bars passed (section 3.3).
Later commits add run records, corrections to the documents, a corrected bad
input of the Vt share check and the SDC of each corner (section 3.5). Its
layout is the one built from commit 3d37955. Since 3d37955 only documents, run
records, the tool notes, the wording of the rows of signoff/pending, one bad
input of the trunk stage (``make trunk_bad``) and the bad-input logic and log
names of the view checks (flow/views.mk) have changed. No file under rtl,
model, tb, tests/bench, constraints, no layout stage of flow, no make include
or synthesis script of tools/, and no sign-off configuration, limits or power
file has changed since 3d37955.

The sign-off command gives SIGNOFF PASS on this layout (run S6), and with
the release bars at 9e9dad5 itself (run R2). The project's own view check
stays open (section 3.5), so the block is released
with that item listed and is not fully signed off in the project's own
terms.

3.2 Changes from release 1.0
----------------------------

The following table lists what changed from release 1.0 and why.

==========================  ===================================================================
change                      reason and result
==========================  ===================================================================
drawn clock trunk           The rule checks of release 1.0 left 3.245 um and 41 vias of trunk
                            wire below M6 on 16 of 166 trunk nets and 19 trunk shapes at single
                            spacing, where the router stepped trunks aside through M4 and M5
                            and tapered them. A stage after the clock tree (flow/trunk.tcl,
                            specification, section 10.2) now draws every trunk net as fixed
                            M6 and M7 wire on chosen tracks with its pin via stacks, with
                            keep-out bands beside it while the router works. On the final
                            layout trunk wire below M6 and trunk shapes under double spacing
                            read 0, and the router leaves no violation (run record "Drawn clock trunk").
                            The clk insertion rose from 343.0 to 349.3 ps at SS, skew from
                            39.2 to 40.1 ps, against 380 and 60 ps.
repeatable GDS              The GDS merge stamped the write time into the library and structure
                            headers and took a kit library's name. It now writes library
                            culebra_tru without time stamps, and two clean builds give the same
                            bytes (run record "Repeatable merged GDS"). The GDS checksum is now part of the
                            release's identity.
view arc diagnosis          The falling det_valid hold arc of the Liberty views reads above the
                            block because the timing model writer times the two det_valid
                            inputs of one AND2 as switching together (9.76 against 16.66 ps on
                            its falling arc; run record "Falling det_valid hold arc", section 4).
bad inputs                  ``make trunk_bad`` shows the trunk stage stopping on a clock tree
                            database whose root buffer is boxed in. The Liberty view check's bad
                            input now fails on its two changed arcs beside the listed misses.
==========================  ===================================================================

3.3 Sign-off
------------

The following table lists the whole sign-off runs on which the release
rests.

==============  ==============================================================  =====================================
run             command                                                         verdict
==============  ==============================================================  =====================================
sixth-signoff   ``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a    SIGNOFF PASS, 28 checks; own check
                clean clone of 3d37955 with an empty build folder, 184 min      views_check fails (listed)
release-1.1     ``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--release`` in a   SIGNOFF PASS, 29 checks, record
                clean clone of the release commit 9e9dad5 with an empty build   equal in 20 of 20 figures; own
                folder, 133 min                                                 check views_check fails (listed)
==============  ==============================================================  =====================================

The record of the sixth run is the run record "Sixth whole sign-off run", with its output lines
in runs/excerpts/signoff-3d37955.txt. Its last line was::

    SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The release run (R2) is the run record "Release run of release 1.1", with
its output lines in runs/excerpts/release-9e9dad5.txt. It compared its
figures with runs/signoff.csv, which the sixth run wrote, and each equals
the recorded value. Its last line was::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

No sign-off row stands in signoff/pending, so the release bars found nothing
open. The landing checks of 9e9dad5 failed at one step, the bad input of the
Vt share check, which the trunk stage's dont_touch clock gates broke; it was
corrected after the release (section 3.5).

The hand-off views are not committed. ``make views_handoff`` rebuilds them
from the routed database. Two clean builds of 3d37955 and the release run
gave the same views. The following table gives the checksums
of three of them from their MANIFEST.

===============  ================================================================
file             sha256
===============  ================================================================
culebra_tru.v    6756fbddb2f1fbece8980561e00c84dbd5160be3ba6af454147d23b19093199b
culebra_tru.gds  e41acabd5125e4407b84f1854a5f24514b2ea1f034e6ead093e028713e257f30
culebra_tru.lef  30b18be8e88477f04c609cffbbb997e49eee1ad3064c434df117a37ff9b3068e
===============  ================================================================

3.4 Targets
-----------

The following table gives the main targets of the specification and the
figures of the sixth run (S6, the sign-off command; O6, the own checks).

===========================  =====================================  ============================================  ======
target                       specification                          release figure                                state
===========================  =====================================  ============================================  ======
clk setup at SS              714 ps, 5% OCV, 25 ps uncertainty      +15.1 ps (S6)                                 met
hold at FF                   8 ps uncertainty                       +11.9 ps (S6)                                 met
shift mode                   100 MHz                                +457.2 ps setup (SS), +11.9 ps hold (FF)      met
tile time                    at most 65,536 cycles                  59,551 cycles (S6)                            met
V-cycle x lanes              at most 60,000                         56,996 (S6)                                   met
clk insertion and skew       at most 380 ps and 60 ps               349.3 and 40.1 ps at SS, 221.4 and 31.8 at    met
                                                                    FF (O6)
port register skew           within 30 ps of the mean clk arrival   11.3 ps at SS (S6)                            met
static IR drop               at most 3% per rail                    2.57% (VDD), 2.45% (VSS) (S6)                 met
power on the workload (TT)   reported                               270.3 mW (S6, estimate)                       shown
DRC and routing              no marker                              0 (S6)                                        met
trunk layers                 no trunk wire below M6                 0 um and 0 vias on 166 nets (O6)              met
trunk spacing                trunks double-spaced                   0 of 5,541 M6 and 0 of 3,339 M7 shapes (O6)   met
reserved tracks              no shape on them                       0 of 7,443,945 shapes (O6)                    met
equivalence                  synthesized and routed netlists        both proved with scan_en at 0 (S6, O6)        met
SLVT share                   at most 25% of cells                   16.5% (O6)                                    met
size                         about 80,000 cells                     111,297 synthesized, 129,903 routed (S6)      over
hand-off views               each within 2% or 3 ps of the block    det_valid arcs at every corner, SDC at SS     open
===========================  =====================================  ============================================  ======

Coverage and mutants rest on the same RTL and testbench as in release 1.0
(section 4.4). The sixth run passed both; its excerpt names the same two
surviving mutants.

3.5 Open items and known weaknesses
-----------------------------------

The following rows of signoff/pending are the project's own and stay open in
this release.

======================  ===========================================================================
row                     item
======================  ===========================================================================
views_check             The falling det_valid hold arc of the Liberty views reads above the
                        block's own timing at every corner: 235.13 against 222.67 ps at SS,
                        185.95 against 176.96 at TT, 157.39 against 150.46 at FF. It errs to the
                        safe side. Its cause is the timing model writer's timing of the two
                        det_valid inputs of one AND2 as switching together. At SS the det_valid
                        setup_rise arc (3.2 against -1.67 ps) misses from the same cause, and
                        the view SDC gives port slacks 2.2 to 7.3 ps off func, against 2 ps,
                        because its one set of reference registers for all corners differs
                        at SS from the func mode's own (the run record "Falling det_valid
                        hold arc", section 5).
placed_setup_slack      Setup after placement misses by 41.6 ps at SS (TNS -0.421 ns). The
                        routed design meets setup (+15.1 ps at sign-off).
======================  ===========================================================================

The weaknesses of release 1.0 (section 4.5) stand, with the routed cell
count now 129,903. The drawn trunk adds one: it follows the tree builder's
buffers, the plan's spine along the street with buffers placed by script was
not built, and the drawn trunk wire is 1.59 times the nets' half perimeter
(the design review, section 4).

The following changes were made after release 1.1 and are not part of it:

* The hand-off SDC is written once for each corner, in a session with only
  that corner's libraries (commit cd2ca49). The view SDC check then passes at
  SS, TT and FF with every slack equal to func, so only the Liberty
  det_valid arcs keep views_check open.
* The bad input of the Vt share check leaves the trunk stage's dont_touch
  cells alone (commit 463ee97), and fails the check at 37.1% SLVT as meant.
  The landing checks of 6900479 then passed, 25 steps with one listed miss,
  in 28 minutes (the run record "Release run of release 1.1", section 6).

3.6 Rebuilding
--------------

The commands of section 4.6 rebuild every result. On this machine the flow
from the RTL to the GDS and the views took about 9 minutes on 8 threads, the
sixth ``make signoff`` 184 minutes with other runs beside it, and the
sign-off command 83 minutes alone in the fifth run. ``make trunk_bad`` takes
about a minute on a built clock tree database.

4. Release 1.0
==============

4.1 Release
-----------

Release 1.0 hands over the topography reconstruction unit ``culebra_tru``, a
flat ASAP7 block at 1,400 MHz with a 100 MHz APB clock and 31 SRAM macros, as
a block owner's repository. Release 1.0 is commit 7ff614e, which added these
notes, tagged v1.0. Later commits add only run records and corrections to the
documents. Its layout is the one built from commit 0d223c3. Since then
only documents, run records, the tool notes, the wording of one row of
signoff/pending and two report targets (``make view_arc_sweep`` and ``make
edge_clearance``, added to scripts/checks.mk) have changed. No file under
rtl, model, tb, tests, constraints or flow, no make include or synthesis
script of tools/, and no sign-off configuration, limits or power file has
changed.

The sign-off command gives SIGNOFF PASS on this layout, with and without the
release bars, and with the release bars at 7ff614e itself. Three of the project's own checks stay open (section 4.5), so the
block is released with those items listed and is not fully signed off in the
project's own terms.

4.2 Contents
------------

The following table lists what the release contains.

====================  ===============================================================
folder                contents
====================  ===============================================================
rtl/                  the frozen RTL (freeze at dc19f85, run record "RTL freeze")
model/                the bit-accurate reference model and its case generator
tb/, tests/           the top-level testbench, unit testbenches and test inputs
constraints/          SDC of the flow, func, shift and view modes
flow/                 the layout scripts and settings, floorplan to hand-off views
scripts/              own checks and reports, each check with a bad input
signoff/              the sign-off configuration, locked limits and open rows
tools/                the tool-specific make include, synthesis script and notes
doc/                  specification, interface, design review, integration notes
runs/                 the records of every run that decided something
.ci/run               the landing checks
====================  ===============================================================

The hand-off views are not committed. ``make views_handoff`` rebuilds them
from the routed database into build/culebra_tru/views: the abstract LEF,
Liberty and SPEF at SS, TT and FF, the SDC, the routed netlist and the merged
GDS, with a MANIFEST of their sizes and sha256. The build of 0d223c3 gave the
following checksums.

===============  ================================================================
file             sha256
===============  ================================================================
culebra_tru.v    fec93a1d29db3739ea693b3ea48d0f73b8167adbc49655749233b4fdc8ddaebf
culebra_tru.gds  45b81015bc639f9499a2ffc45efa7febef565262f91d8ef9f3693b2518249a72
culebra_tru.lef  548ed042a96c625d92a3a12037ffd282d0ade909c14a0d7504d3e4983578aa19
===============  ================================================================

The GDS writer of release 1.0 stamped the write time into the file, so its
GDS checksum identifies only that one build and not the release: a clean
rebuild of be9893f gave the same netlist and LEF checksums and a GDS of
fa35a860. Release 1.1 writes the GDS without time stamps (section 3.2).

The integration notes give the chip team the pin table, clocks, power, static
drop, scan, resets, SRAMs and the results of each view check.

4.3 Sign-off
------------

The following table lists the whole sign-off runs on which the release rests.
Both ran in a clean clone of 0d223c3 with an empty build folder at first.

=====================  ==================================================  ==============================================
run                    command                                             verdict
=====================  ==================================================  ==============================================
fifth-signoff          ``make signoff SIGNOFF_CORES=10                     SIGNOFF PASS, 28 checks; own checks
                       SIGNOFF_ARGS=--record`` at 0d223c3, 91 min          check_rules and views_check fail (listed)
release-signoff        ``signoff run signoff/culebra_tru.toml --release    SIGNOFF PASS, 29 checks, record equal
                       -v -j 10`` at 0d223c3, on the build of
                       fifth-signoff, 87 min
release-signoff        the same at 7ff614e, on the same build, 95 min      SIGNOFF PASS, 29 checks, record equal
=====================  ==================================================  ==============================================

The records are the run records "Fifth whole sign-off run" and "Release runs of release 1.0", with
their output lines in runs/excerpts. The release run's last line was::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No sign-off row stands in signoff/pending, so the release bars found nothing
open. The notes of the run on what its checks leave out (a DRC deck run on
203 of 1,015 windows, no device-level LVS on ASAP7, 999 equivalence points
by simulation, typical-only SRAM views) are listed in
the run record "Release runs of release 1.0".

4.4 Targets
-----------

The following table gives the main targets of the specification and the
figures of the two runs above.

===========================  =====================================  ============================================  ======
target                       specification                          release figure                                state
===========================  =====================================  ============================================  ======
clk setup at SS              714 ps, 5% OCV, 25 ps uncertainty      +15.2 ps                                      met
hold at FF                   8 ps uncertainty                       +12.0 ps                                      met
shift mode                   100 MHz                                +230.6 ps setup, +12.0 ps hold                met
tile time                    at most 65,536 cycles                  59,551 cycles                                 met
V-cycle x lanes              at most 60,000                         56,996                                        met
clk insertion and skew       at most 380 ps and 60 ps               306.9 ps and 30.1 ps (sign-off, SS)           met
port register skew           within 30 ps of the mean clk arrival   15.3 ps                                       met
static IR drop               at most 3% per rail                    2.56% (VDD), 2.32% (VSS)                      met
power on the workload (TT)   reported                               270.2 mW, macros 212.8 mW (estimate)          shown
DRC and routing              no marker                              0                                             met
coverage                     90% lines and branches                 99.15% and 97.99%                             met
mutants                      26 of 30, 14 of 20                     30 of 30, 18 of 20                            met
equivalence                  synthesized and routed netlists        both proved with scan_en at 0                 met
SLVT share                   at most 25% of cells                   17.0%                                         met
size                         about 80,000 cells                     111,297 synthesized, 129,907 routed           over
trunk layers                 no trunk wire below M6                 3.245 um and 41 vias on 16 of 166 nets        open
trunk spacing                trunks double-spaced                   19 of 9,883 shapes at 0.032 um                open
hand-off views               each within 2% or 3 ps of the block    det_valid falling hold, FF and TT             open
===========================  =====================================  ============================================  ======

4.5 Open items and known weaknesses
-----------------------------------

The following rows of signoff/pending are the project's own and stay open in
this release.

======================  ===========================================================================
row                     item
======================  ===========================================================================
rule_checks             Trunk wire below M6, 3.245 um and 41 vias on 16 of 166 trunk nets, where
                        the router steps aside by one M6 track through M4 and M5 beside supply
                        stacks and pin landings. Double spacing of the trunks, 13 M6 and 6 M7
                        shapes at one minimum spacing at four router tapers. Nine attempts are
                        recorded in the run record "Trunk layers and spacing"; a scripted trunk was not built.
views_check             The falling det_valid hold arc of the FF and TT Liberty views reads 3.8
                        and 5.3 ps more than the block's own timing, over the whole table. It
                        errs to the safe side. The cause inside the timing model writer was not
                        found (run record "Falling det_valid hold arc").
placed_setup_slack      Setup after placement misses by 41.6 ps at SS (TNS -0.421 ns). The
                        routed design meets setup (+15.2 ps at sign-off).
======================  ===========================================================================

The following weaknesses are known and not fixed (the design review,
section 4):

* The block is over its planned size: 111,297 synthesized and 129,907 routed
  cells against about 80,000 planned (specification, section 11.7). About
  4,500 of the routed cells are hold delay cells at SRAM inputs, whose
  typical-only view asks 50 ps of hold at every corner.
* Mutants 94 and 109 (a stuck request on RHS bank A7 and on coarse bank 1)
  survive in the sign-off draw. The project's access runs (``make
  bench_access``) catch both.
* Timing, power and drop figures through the SRAMs rest on their typical-only
  views and are estimates.
* The reconstruction error at the defaults is set by integer heights, about
  0.7% of a plane's span.

4.6 Rebuilding
--------------

Every result rebuilds from a clean checkout. The build folder is build/,
which may be a link to a larger disk. The following table gives the
commands and their run times on this machine (15 cores, 47 GB).

=================  ===============================================  =====================================  ============
step               command                                          result                                 time
=================  ===============================================  =====================================  ============
landing checks     ``bash .ci/run`` with CI_CORES=4                 the checks of every landing            about 25 min
whole run          ``make signoff SIGNOFF_CORES=10                  synthesis to GDS and views, the        91 min
                   SIGNOFF_ARGS=--record``                          whole sign-off run, every own check
layout             ``make final gds views_handoff``                 the layout and the views, 8 threads    about 6 min
release bars       ``signoff run signoff/culebra_tru.toml           after ``make signoff``                 87 min
                   --release -j 10 --out build/signoff_release``
view checks        ``make views_check views_check_bad``             the view checks and their bad inputs   about 3 min
integration        ``make integration_tables``                      pin, scan and macro tables             about 2 min
power by corner    ``make power_corner POWER_CORNER=ss``            power on the workload at one corner    a few min
view arc sweep     ``make view_arc_sweep VIEW_CORNER=ff``           det_valid hold table against block     about 2 min
edges              ``make edge_clearance``                          nearest wires to the outline           about 1 min
=================  ===============================================  =====================================  ============

A whole sign-off run empties its output folder first, so two runs need two
``--out`` folders and should not run at the same time.
