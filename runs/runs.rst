.. ======================================================================
.. runs.rst
.. Table of the runs that decided something
.. ======================================================================

====
Runs
====

Each run below has a record of its own in this folder. Slacks are at SS
(0.63 V, 100 C) with 5% derates and 25 ps of setup uncertainty, with ideal
clocks before the clock tree, and rest on the typical-only SRAM model, so they
are estimates. Cells count every instance, macros aside. Cell area is the
standard-cell area, macros aside.

=================  =======  =========  ===============  ======  =======  ========  =======  =============  =======
run                commit   stage      WNS ps           TNS ns  hold     overflow  DRC      cell area um2  cells
=================  =======  =========  ===============  ======  =======  ========  =======  =============  =======
first-synthesis    6ad5067  synthesis  -108 (estimate)  --      --       --        --       15,403         112,578
lanes-2-synthesis  6ad5067  synthesis  --               --      --       --        --       12,842         95,129
first-placement    3be1779  placement  -123.9           -63.7   not run  not run   not run  19,638         140,557
placed-timing      71a1fb1  placement  -13.2            -0.050  not run  not run   not run  19,325         136,507
first-route        f937d2a  drt        +7.9             0       +6.5 FF  0         2,766    not read       140,915
grid-markers       ff8c47d  drt        +14.3            0       +7.2 FF  0         0        not read       139,559
first-signoff      013f320  sign-off   -0.063 (scan)    --      +7.1 FF  --        --       --             139,559
second-signoff     0304b04  sign-off   +14.3            0       +7.5 FF  0         0        20,886         140,400
third-signoff      cfacc4e  sign-off   +14.3            0       +7.5 FF  0         0        20,886         140,401
hold-buffers       1f6a689  grt        +8.2             0       +8.3 FF  0         --       19,950.5       129,176
trunk-layers       a627187  drt, ECO   +10.6            0       +3.3 FF  0         0        19,950.6       129,177
fourth-signoff     a627187  sign-off   --               --      -1.3 FF  --        0        19,950.6       129,177
fifth-signoff      0d223c3  sign-off   +15.2            0       +12 FF   0         0        19,993.1       129,907
timing-view-arc    0d223c3  views      --               --      --       --        --       19,993.1       129,907
release-signoff    0d223c3  release    +15.2            0       +12 FF   0         0        19,993.1       129,907
release-signoff    7ff614e  release    +15.2            0       +12 FF   0         0        19,993.1       129,907
gds-repeat         ff380b0  GDS        +10.6            0       +12 FF   0         0        --             --
clock-trunk        c77043b  ECO        +6.8             0       +12 FF   0         0        --             129,902
sixth-signoff      3d37955  sign-off   +15.1            0       +12 FF   0         0        19,989.1       129,903
release-1.1        9e9dad5  release    +15.1            0       +12 FF   0         0        19,989.1       129,903
seventh-signoff    2c2a068  sign-off   +15.1            0       +12 FF   0         0        19,989.1       129,903
det-valid-eco      97a2aca  ECO        +6.8             0       +12 FF   0         0        19,989.1       129,903
det-valid-eco      3f854a8  sign-off   +15.1            0       +12 FF   0         0        19,989.1       129,903
det-valid-eco      7b948a4  release    +15.1            0       +12 FF   0         0        19,989.1       129,903
ninth-signoff      a75d986  sign-off   +15.1            0       +12 FF   0         0        19,989.1       129,903
apb-registers      df7e3bd  drt        +0.5             0       +12 FF   0         0        --             132,262
apb-registers      df7e3bd  sign-off   +12.5            0       +10 FF   0         0        20,123.3       132,263
apb-registers      9b2dbd0  release    +12.5            0       +10 FF   0         0        20,123.3       132,263
=================  =======  =========  ===============  ======  =======  ========  =======  =============  =======

The RTL freeze (rtl-freeze) is recorded in this folder too. It is no run of
its own, and gives the commit of the frozen RTL and the outline that its
synthesis sets.

The records bench-mutants, survivors-apb-sequencer and
survivors-lane-bank-box give the project's own tests of mutants that the
sign-off testbench cannot see. The det_valid change rows are its version 1
on the build of this machine (ECO, flow figures), its eighth whole sign-off
run and its release run. The ninth-signoff row is the ninth whole run, in
which the sign-off command passed on both the release database and the
change, recorded in section 5 of the det_valid change record.

The apb-registers rows are the layout of release 1.3, built anew from the
mended register block, with the flow's own figures after detailed routing,
those of its tenth whole sign-off run and those of its release run.
