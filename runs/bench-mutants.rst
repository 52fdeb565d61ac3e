.. ======================================================================
.. bench-mutants.rst
.. Macro access counts for the two surviving mutants
.. ======================================================================

===================================
Macro access counts against mutants
===================================

1. Cause
========

The third whole sign-off run (third-signoff) caught 30 of 30 mutants over all
modules and 18 of 20 in control logic. Both survivors hold one macro's request
register high:

::

    survivor 94 (control): rtl/tru_sram_256x128.sv:24: u_rhs_buffers.u_rhs_a_bank[7].req_q stuck at 1
    survivor 109 (control): rtl/tru_sram_256x128.sv:24: u_solver.u_coarse_bank[1].req_q stuck at 1

Each mutant enables its macro in every cycle. The extra cycles are reads whose
data no unit takes, so every height word, record and register that the
testbench checks stays right. The solver schedule fixes the cycles in which
each bank is used, so an access outside it is a fault all the same, but one
that only a count at the macro can see.

2. Fix
======

The specification now gives the accesses of every macro in a tile (section
7.9). They follow from the bank use of each slot, with the rules that the
tables left open: a row outside its level is not read, a zero-start pass makes
no height reads, and idle slots access no bank. The testbench adds these
counts up for the tiles since the last rst_n release and compares them, reads
and writes apart, with the counts taken at the pins of all 31 macros when the
run ends.

A first version bound the counting probe to the macro models from the
testbench itself. The sign-off design check rejected it:

::

    FAIL  design       13 of 14 items passed, 42 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/culebra_tru_tb.sv:91 bind fakeram_256x128, tb/culebra_tru_tb.sv:92 bind fakeram7_128x64

The probe therefore stands in a file of its own, which only the project's
access runs compile (``make bench_access``, every run of the testbench with
``+access_counts``). The sign-off runs compile the testbench without it and
leave the count off, so the sign-off mutants check still cannot see either
mutant.

``make bench_access_bad`` builds the testbench on two patched copies of the
RTL, in which tru_rhs_buffers.sv requests RHS buffer A bank 7 and tru_solver.sv
coarse bank 1 in every cycle. The patch holds the wrapper's request input high
rather than its req_q register, which gives the same accesses outside reset,
where the counts are taken. The target first passes the same run on the
unpatched RTL, and then succeeds only if each copy fails on its own bank's
count alone:

::

    ERROR at cycle 55737: macro accesses: RHS buffer A bank 7 read 55455 times in 2 tiles, the schedule gives 1792
    ERROR at cycle 55737: macro accesses: coarse bank 1 read 53083 times in 2 tiles, the schedule gives 7024

3. Result
=========

The following table compares the testbench before and after, on the frozen
RTL. The before column is the third whole run. The sign-off figures after come
from ``signoff run signoff/culebra_tru.toml --only lock,design,bench -j 4``
(73 s in all) and from the same command with ``--only mutants`` (558 s).

====================================  ====================  ============================
figure                                before                after
====================================  ====================  ============================
sign-off bench check                  12 of 12 pass, 74 s   12 of 12 pass, 70 s
sign-off design check                 14 of 14 items        14 of 14 items
access runs (make bench_access)       none                  12 of 12 pass, 31 banks each
RHS buffer A bank 7 stuck request     not seen              fails, 55,455 reads for 1,792
coarse bank 1 stuck request           not seen              fails, 53,083 reads for 7,024
sign-off mutants, all modules         30 of 30              30 of 30
sign-off mutants, control logic       18 of 20, 94 and 109  18 of 20, 94 and 109
                                      survive               survive
wall time of the 12 runs              18.3 s                14.1 s, 16.2 s with counts
====================================  ====================  ============================

The counts held on every run without a change to the RTL. They cover only the
tiles after the last rst_n release, so the runs reset_clk and reset_min check
one tile each. The probe was run on the RTL alone. Its bank names match the
macro instances of the synthesized and routed netlists, but no gate-level
build of the testbench with the probe was completed.
