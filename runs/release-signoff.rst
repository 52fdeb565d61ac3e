.. ======================================================================
.. release-signoff.rst
.. Release bars on the build of 0d223c3, twice
.. ======================================================================

===============================
Release runs of release 1.0
===============================

1. Run
======

The sign-off command ran with the release bars on the clean clone of commit
0d223c3 whose ``make signoff`` is recorded in the run record "Fifth whole sign-off run", on that
run's build, without rebuilding anything::

    signoff run signoff/culebra_tru.toml --release -v -j 10 --out build/signoff_release

It took 87 minutes on 10 cores. The clone's runs/signoff.csv was the one that
the fifth run wrote, which is the file committed in this folder. The output
lines are in runs/excerpts/release-0d223c3.txt. The verdict was::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first call with ``--release --record`` stopped at once with SIGNOFF ERROR,
since a release compares its figures with the record and may not write it.

2. Result
=========

Every check passed, as in the fifth run, and the record check passed too:
all 20 recorded figures were measured again within their tolerance, and
each equals the recorded value. The goals passed (tile time 59,551 cycles,
V-cycle times lanes 56,996, die area 100,624 um2 within its bounds). No
sign-off row stands in signoff/pending, so the release bars found nothing
open. The project's own rows (placed_setup_slack, rule_checks, views_check)
are outside the command and stay open.

3. What the command left out
============================

The following notes of the run say what the checks did not cover.

==========  ====================================================================
check       note
==========  ====================================================================
drc         the deck ran on 203 of the die's 1,015 windows; 98,695 markers of
            16 rules that stock blocks break too are not judged
lvs         ASAP7 has no LVS deck: metal and vias were traced to the cells'
            pins, and no device was extracted
equiv       compared with scan_en at 0 and without scan_out; 999 of 84,190
            compare points rest on 20,000 random cycles
routing     nets with a non-default rule were held to the LEF's spacing, not
            to that rule's
timing      paths through the SRAMs are estimates, their views being typical
            only; one set of RC rules serves the slow and the fast corner
power, ir   the SRAM power is that of their Liberty and the stated macro
            power, activity has no glitches, supplies are ideal at the bumps
mutants     survivors 94 and 109 (stuck SRAM requests), caught by the
            project's access runs
==========  ====================================================================

4. Second run, at the release commit
====================================

The same command ran again with ``--out build/signoff_release2`` after the
clone was checked out at commit 7ff614e, the commit that adds the release
notes, on the same build. Between 0d223c3 and 7ff614e no input of the flow or
of the sign-off configuration changed. It took 95 minutes on 10 cores, and
its output lines are in runs/excerpts/release-7ff614e.txt. The verdict was::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item and note of the two runs reads the same, apart from the name of
the output folder.
