.. ======================================================================
.. seventh-signoff.rst
.. make signoff from a clean checkout of 2c2a068
.. ======================================================================

==========================
Seventh whole sign-off run
==========================

1. Run
======

``make signoff SIGNOFF_CORES=12`` ran in a clean clone of commit 2c2a068,
after release 1.1, with an empty build folder, from 05:36 to 07:35, 119
minutes: 9 minutes for the flow from the RTL to the GDS and the hand-off
views on 8 threads, 106 minutes for the sign-off command on 12 cores with no
other run on the machine, and 3 for the own checks. It differs from the
release run (run record "Release run of release 1.1") by the SDC of each
corner (commit cd2ca49), the corrected bad input of the Vt share check, the
view probes and documents; no input of the layout stages has changed. The
clone's runs/signoff.csv is the one of the sixth run. The output lines are in
runs/excerpts/signoff-2c2a068.txt. The sign-off verdict was::

    SIGNOFF PASS culebra_tru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

2. Result
=========

Every check of the command passed, and the record check passed with 20 of 20
figures equal to those of the sixth run. The hand-off views have the
checksums of the build of cd2ca49 in the run record "Falling det_valid hold
arc", section 5.3, the three SDC files included, and the netlist and GDS of
the sixth run (6756fbdd, e41acabd).

``make signoff`` itself failed (``sign-off exit 0, own checks exit 2``). Every
own check passed except the Liberty part of views_check, on the four
det_valid arcs listed in signoff/pending (235.13 against 222.67 ps hold fall
at SS, 185.95 against 176.96 at TT, 157.39 against 150.46 at FF, setup rise
3.2 against -1.67 ps at SS). The SDC of each corner passed at SS, TT and FF,
and the abstract and file checks passed. The block is therefore not signed
off in the project's own terms.
