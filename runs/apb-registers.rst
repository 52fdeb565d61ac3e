.. ======================================================================
.. apb-registers.rst
.. APB register mend, its layout and release 1.3
.. ======================================================================

=================================
APB registers and release 1.3
=================================

This record covers the mend of the APB register block, the tests that show
both faults, the new layout built from the mended RTL, and its sign-off.
The layout figures of section 2 come from the flow's own stage reports in
the build folder of this machine, run after each commit named there.

1. Faults, mend and tests
=========================

Two faults of rtl/tru_apb_regs.sv were seen at the block's ports at four and
two lanes.

* A COMMIT that came within four pclk periods of a configuration toggle only
  set commit_pending, and the copy made when the spacing count ran out took
  the shadow registers as they were then. A shadow write after the COMMIT
  therefore reached the tile. The toggle after either reset starts the count,
  and so does the toggle of a held-back COMMIT, so the next COMMIT at the
  least spacing was held back in turn.
* apb_pready was tied high while the presetn synchronizer held the shadow,
  held and toggle registers in reset, so accesses completed and were
  dropped.

The mend (8987f5c) stores the shadow set at every COMMIT access (commit_set,
248 flops) and copies a held-back COMMIT from that store. apb_pready is the
synchronizer's release, an access phase waits while it is low, and read data
and error load again at each edge of a waiting access phase.

The testbench checks both faults in two of its twelve runs, and every run
checks apb_pready against presetn. The following table gives the new checks
on the previous and on the mended register file (simulator, both lane
counts for the new parts).

==============================================  ==================================  ==========================
check                                           previous register file              mended
==============================================  ==================================  ==========================
reset_clk, COMMIT on edge 3 after rst_n         tile 4 record 0x008000ffffe7fffe    passes on edges 1 to 5
reset_clk, COMMIT pair from edge 4              tile 0 record 0x008000ffff9dfffe    passes from edges 3 to 5
reset_apb, COMMIT on edge 3 after presetn       tile 5 record 0x188000ffffa2ffff    passes on edges 1 to 5
reset_apb, GAIN_CD write in the release cycle   done on pclk edge 2, reads back     waits to edge 3, reads
                                                0x10001000                          back 0x8fca2875
every run, apb_pready while presetn is low      1                                   0 through the second edge
                                                                                    after presetn rises
unit testbench, seeds 1 to 4                    31 errors a seed                    passes
==============================================  ==================================  ==========================

In the first three rows the expected records are 0x0004300e20d901e8,
0x0002e103bf7b0462 and 0x18038304f8d205c9, those of the committed sets.

The twelve runs stay twelve, the most that the sign-off design check allows.
reset_clk takes +case2=workload for a tile on the reset-value set. The
sign-off mutant draw on the mended RTL left survivor 98 besides 94 and 109;
it is equivalent and proved so (``make mutant_98_equivalent``, with
``make mutant_98_bad`` failing at both proofs' assertions). The pattern of
mutant 19 follows the read-data clear, whose condition lost prst.

2. Layout
=========

The mended RTL changes the netlist, so the layout is built anew by make from
the RTL. Four problems showed on the way, each fixed in the commit named.

* The trunk stage found no stack for the CLK pin of the front end's clock
  gate: its M2 pin lay between two trunk rows, and the M4 track nearest it
  lay 28 and 36 nm from them, under the 40 nm that the V45 and V56 need. A
  pin with no stack on its nearest M4 track now tries the tracks above and
  below (baacf46).
* The sign-off timing at SS (``signoff run --only timing``) missed by 6.2 ps
  on scan_out[3], whose path the flow had bounded by the 10 ns shift period,
  and by 4.45 ns on scan_out[13], constrained against pclk though its chain
  now ends on clk flops. With 248 more pclk flops the chain that ends on the
  pclk flops is chain 16. The scan constraints and the sign-off
  configuration now name chain 16, and the flow times the scan outputs with
  their func budget (e4fc255).
* The next route left one corner spacing violation on M4 between VSS and a
  trunk stack of clknet_6_20__f_clk (34 nm in x and 36 nm in y, under the
  kit's 40 nm). The trunk stage's clearance test used the round distance
  alone. It now also keeps 40 nm in x or y from corners on M4 to M7
  (8ecfc04).
* The floorplan sized the core from the current netlist, which gave a die of
  347.814 x 290.520 um (101,047 um2), outside the die-area goal of the limits
  (100,550 to 100,700 um2), which holds the frozen RTL's outline. The core is
  now that outline, 342.684 x 285.660 um, at 60.25% starting utilization
  (df7e3bd; run record "RTL freeze", section 3).

The following table gives the flow's own figures of each layout at SS
(setup) and FF (hold). The last row is the released layout.

========  ============  ============  =========  ==========  =======  =====================
commit    cts setup     route setup   hold FF    router      cells    result
========  ============  ============  =========  ==========  =======  =====================
8987f5c   +15.0 ps      --            +7.7 ps    --          --       trunk stage stopped
baacf46   --            +1.7 ps       +11.0 ps   0           132,851  sign-off timing missed
e4fc255   --            +7.9 ps       +12.3 ps   1           --       corner spacing on M4
8ecfc04   --            +1.9 ps       +12.3 ps   0           --       die over its goal
df7e3bd   +12.3 ps      +0.5 ps       +12.4 ps   0           132,262  signed off (section 3)
========  ============  ============  =========  ==========  =======  =====================

On df7e3bd, setup after placement is -51.5 ps (TNS -0.725 ns), on the
attribute unit's box registers and hgt_tvalid (row placed_setup_slack of
signoff/pending), and global routing has no overflow. The SLVT share is
11.0% of the routed cells. The Liberty views agree with the block on every
arc at SS, TT and FF (largest difference 0.90 ps, on att_data[56] at SS),
det_valid's included, so the det_valid change of release 1.2 is not needed
and make signoff no longer builds it. The final netlist, GDS, DEF, LEF and
Liberty views of the main build folder are byte for byte those of the clean
clone of section 3 (GDS a7d57c88, netlist 9adb67fc).

3. Sign-off
===========

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone
of df7e3bd with an empty build folder, with nothing else on the machine but
the own runs of this record. A first start (10:39) built the block and was
stopped at 11:03, during its sign-off run, because the clone had no lock
folder beside it and the lock check read N/A. make was started again at
11:04 with the lock in place, found every stage up to date, and ran the
sign-off command (114 minutes) and every own check (5 minutes). The output
lines are in runs/excerpts/signoff-df7e3bd.txt. The run ended::

    SIGNOFF PASS culebra_tru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    sign-off exit 0, own checks exit 0

It wrote its 18 figures to runs/signoff.csv (committed in 9b2dbd0). The
following table gives the main figures against release 1.2 (the ninth whole
run, whose rows were those of the release 1.1 database).

==============================  =====================  =====================  ==============
figure                          release 1.2 (a75d986)  release 1.3 (df7e3bd)  limit
==============================  =====================  =====================  ==============
setup, func SS                  +15.1 ps               +12.5 ps               0
hold, func FF                   +11.9 ps               +10.2 ps               0
clk latency, skew (SS)          308.6 ps, 31.9 ps      310.5 ps, 28.6 ps      --, 60 ps
port register skew (SS)         11.3 ps                15.8 ps                30 ps
clk latest, skew, own check     349.3 ps, 40.1 ps      341.1 ps, 44.5 ps      380, 60 ps
static drop, worse rail         2.57%                  2.43% (17.0 mV)        3%
power on the workload (TT)      270.3 mW               270.3 mW (estimate)    --
synthesized cells               111,297                112,848                --
routed cells, cell area         129,903, 19,989.1 um2  132,263, 20,123.3 um2  --
SLVT share                      16.5%                  11.0%                  25%
wire length                     1.908 m                1.876 m                --
DRC                             0 judged               0 judged               0
==============================  =====================  =====================  ==============

The own checks all passed: floorplan and outline (60.2% starting
utilization, 1.200:1, channel 11.48 um), padding, trunk layers, trunk
spacing and reserved tracks, the clock check at SS and FF, the SLVT share,
the scan shift through 24 chains, the equivalence of the synthesized and
routed netlists with the RTL, the four-state reset run on the RTL and the
synthesized netlist, the twelve access runs (31 banks each) and the view
checks at SS, TT and FF.

What the run did not judge or left as estimates, in its own notes: the DRC
deck ran on 203 of the die's 1,015 windows (one draw); paths through the
SRAM macros rest on their typical-only views; the rtl check's comparison is
not a full proof, since 1,025 of its 84,925 compare points rest on 20,000
random cycles; equivalence compares with scan_en at 0, leaving out the 24
scan outputs; LVS traces metal and vias to the cells' pins, because the kit
has no device-level deck. The further DRC draws and the second mutant draw
that release 1.2 ran were not run on this layout.

The release bars ran in the same clone, brought to the release commit
9b2dbd0 (which adds the record row and no input of the build), on the build
of the tenth run: ``signoff run signoff/culebra_tru.toml --release -j 12
--out build/signoff/release13``, from 13:05 to 14:56 (111 minutes), with the
landing checks run beside it for 26 minutes. The output lines are in
runs/excerpts/release-9b2dbd0.txt. It ended::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check passed 20 of 20 items against the row of the tenth run,
and no sign-off row stands in signoff/pending. The tag v1.3 is set at
9b2dbd0.
