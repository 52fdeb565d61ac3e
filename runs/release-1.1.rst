.. ======================================================================
.. release-1.1.rst
.. Release bars at the release commit of release 1.1
.. ======================================================================

==========================
Release run of release 1.1
==========================

1. Run
======

``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--release`` ran in a clean clone
of the release commit 9e9dad5 with an empty build folder, from 02:54 to 05:07,
133 minutes: 8 minutes for the flow from the RTL to the GDS and the hand-off
views on 8 threads, 120 minutes for the sign-off command on 10 cores, and 4
for the own checks. For 44 minutes of it the landing checks of the same
commit ran beside it on 4 cores. The clone's runs/signoff.csv was
the one that the sixth run (3d37955) wrote, so the record check compares this
rebuild with that run. The output lines are in
runs/excerpts/release-9e9dad5.txt. The sign-off verdict was::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``make signoff`` itself failed (``sign-off exit 0, own checks exit 2``),
because the own view check failed, as listed in signoff/pending.

2. Result
=========

Every check of the command passed, and the record check passed with 20 of 20
figures equal to those of the sixth run: setup +15.07 ps at SS, hold +11.92
ps at FF, cell area 19,989 um2, wire length 1.9081 m, power 270.32 mW. The
goals passed. No sign-off row stands in signoff/pending, so the release bars
found nothing open. The project's own rows (placed_setup_slack, views_check)
are outside the command and stay open.

The rebuild gave the same final netlist and GDS as the sixth run and as the
two clean builds of the run record "Repeatable merged GDS", and hand-off views
with the same checksums as a third build of 3d37955 on this machine:

===============  ================================================================
file             sha256
===============  ================================================================
culebra_tru.v    6756fbddb2f1fbece8980561e00c84dbd5160be3ba6af454147d23b19093199b
culebra_tru.gds  e41acabd5125e4407b84f1854a5f24514b2ea1f034e6ead093e028713e257f30
culebra_tru.lef  30b18be8e88477f04c609cffbbb997e49eee1ad3064c434df117a37ff9b3068e
culebra_tru.sdc  139940f0669772cb8d494c01b7a0582b1b7e783f0aeaa2914581df40a24c339a
===============  ================================================================

3. Own checks
=============

The following table gives the own checks that ``make signoff`` ran after the
command.

=================  ========================================================
check              result
=================  ========================================================
check_floorplan    PASS, every item
check_outline      PASS, 0.600 and 1.200:1
check_rules        PASS: padding 0 of 79,783 cells, trunk layers 0 um on
                   166 nets, trunk spacing 0 of 5,541 M6 and 0 of 3,339 M7
                   shapes under 0.064 um, reserved tracks 0 of 7,443,945
check_clock        PASS, 349.3 ps and 40.1 ps at SS, 221.4 and 31.8 at FF
check_vt_share     PASS, 16.5% SLVT
scan_shift         PASS, 24 chains
equiv              PASS, EQUIVALENT
equiv_routed       PASS, EQUIVALENT with scan_en held at 0
reset_x            PASS on the RTL and the netlist
bench_access       PASS, 12 runs
views_check        FAIL, as in the sixth run: Liberty det_valid arcs at SS,
                   TT and FF, and the single view SDC at SS (listed,
                   views_check)
=================  ========================================================

4. Landing checks of the release commit
=======================================

``bash .ci/run`` with CI_CORES=4 and an empty HOME ran on a second clone of
9e9dad5 from 03:01 to 03:45, 44 minutes, beside this run. 24 steps passed,
one own row was a listed miss (placed_setup_slack), and one step failed:
vt_share, because the bad input of the Vt share check tried to change the
master of a clock gate that the trunk stage marks dont_touch, and the
database refused (ODB-0368). The check itself passed (16.5% SLVT). The bad
input was corrected after the release, in commit 463ee97.

5. What the command left out
============================

The notes of the run are those of the release runs of release 1.0: a DRC
deck run on 203 of the die's 1,015 windows, with 106,960 markers of 16 rules
that stock blocks break too not judged; no device-level LVS on ASAP7; 1,015
of 84,181 equivalence points resting on 20,000 random cycles; nets with a
non-default rule held to the LEF's spacing; paths through the SRAMs and
their power resting on their typical-only views.

6. Landing checks after the release
===================================

``bash .ci/run``, the README's test command, with its default of 8 cores
and an empty HOME, ran on a clean clone of commit 6900479 (the release record,
after the corrected Vt share bad input of 463ee97 and the SDC of each corner
of cd2ca49) from 05:07:41 to 05:35:57, 28 minutes, with no other run on the
machine. It ended with ``25 passed, 0 failed`` and one listed miss
(placed_setup_slack). The FAIL lines in its log are those of the bad inputs,
each inside a step that passed.
