.. ======================================================================
.. survivors-lane-bank-box.rst
.. Tests for mutants 21, 100 and 108
.. ======================================================================

=====================================================
Lane clock, read register and box word mutants
=====================================================

1. Cause
========

The sign-off mutants check, run with another seed, left these survivors
among others:

::

    survivor 21 (all): rtl/tru_clock_gate.sv:13: u_solver.g_lane[1].u_clock_gate.enable stuck at 1 at pin ENA of u_solver.g_lane[1].u_clock_gate.u_icg
    survivor 100 (control): rtl/tru_sram_256x128.sv:32: '!we_q' stuck at 1, in the logic of u_rhs_buffers.u_rhs_b_bank[0].read_q
    survivor 108 (control): rtl/tru_attr_box.sv:143: u_attr.u_box.return_word[1] inverted (Yosys's $dff, pin Q, bit 1 of 4)

None of the three changes a port of the block, so the top-level testbench
cannot see them.

Mutant 21 holds the clock of solver lane 1 open. Lane 1 works on every level,
so its gate closes only while none of its three stages holds an item: while
the solver is idle and in the waits between passes. The extra edges reload
the lane's stage registers from the shared window, but no write takes a
result that they make. The mutant costs power and nothing else. The specification
states that the clocks of lanes 2 and 3 stop on levels 1 to 4 (Culebra-TRU
topography reconstruction, section 7.1) and that every lane has a gate
(section 10.3), but gives no enable for a lane gate, so the test below rests
on a rule that the specification does not hold yet.

Mutant 100 loads the read register of RHS buffer B bank 0 on writes too. The
macro returns the old word on a write, so after a write the register shows
the old word of the written address instead of the last word read. The solver
takes every read word once, in the third cycle after the read (section 7.2),
and reads a buffer only while it owns it, when the RHS builder does not write
it (section 8.1). The word held after a write is therefore never used.
Section 6 says that read data is registered at each macro, but not that the
register holds it.

Mutant 108 inverts bit 1 of the box pass's return word for every reader,
the register's own hold included. Bit 1 of the stored word therefore toggles
in every cycle without a returned word, and a return sees the right word
whenever an odd number of cycles has passed since the last load. The box pass
requests every other cycle, and rb_valid follows rb_req by exactly five
cycles (section 7.7), so the first word returns five cycles after the start
and every later one two cycles after the last. Every return then sees the
right word, whatever the box. No box size or position shows the mutant at
the ports, since the readback latency is fixed.

2. Test
=======

Each mutant is applied to a copy of one RTL file by a sed script in
tests/cases (mutant_21.sed, mutant_100.sed, mutant_108.sed). The script for
mutant 21 holds the enable of lane 1 high in tru_solver.sv, which equals the
ENA pin of that one gate stuck at 1, because a change to the gate module would
open every gate of the block. The script for mutant 108 gives the register a
hold that reads the inverted bit, as the flop that synthesis reads has.

Lane clocks. A probe (tests/solver/lane_clock_probe.sv) is bound to every
lane in the project's own runs of the top-level testbench, as the macro
access probe is. It counts the edges of each lane's gated clock, prints them
for every tile, and reports an error of the testbench for an edge in a cycle
in which solver_idle is high outside rst. rst is read mid-cycle and again at
the edge, because rst_n asserts it between two edges and the gates then open
at once. A first version read it mid-cycle only and failed the reset runs on
the real RTL:

::

    ERROR at cycle 49: lane clocks: lane 0 clocked while the solver was idle

Read register. A testbench of the 256x128 wrapper
(tests/memories/tb_sram_256x128.sv) writes every word, then runs a read
followed by writes to the same word and idle cycles, and 20,000 random cycles
on eight addresses. In every cycle after the first read, rdata must equal the
word of the last read presented three or more cycles before.

Box word. The attribute unit testbench already runs at readback latencies 4,
5 and 7. At latency 4 a word returns an even number of cycles after the
start, which the mutant does not survive. That run is reused unchanged.

``make mutants_b`` runs every run of the testbench with the lane probe, the
wrapper testbench and the attribute unit testbench at latency 4 on the RTL,
and all must pass. ``make mutants_b_bad`` then runs the same tests on each
mutated copy and succeeds only if each fails for its own reason (lane 1's
clock alone, held read data, the box pass that never ends), and fails if a
sed script changed nothing:

::

    lane 0: 57 tiles, 1400588 edges, 0 while idle
    lane 1: 57 tiles, 1400588 edges, 0 while idle
    lane 2: 57 tiles, 821944 edges, 0 while idle
    lane 3: 57 tiles, 821944 edges, 0 while idle
    7931 reads, 8309 writes (8051 after a read), rdata checked in 20011 cycles, 0 errors
    PASS: 92 tiles checked
    ERROR at cycle 26: lane clocks: lane 1 clocked while the solver was idle
    lane clocks: lane 1, tile 0, 38406 edges, 24117 while idle
    mutant 21 killed by the lane clock probe
    ERROR at cycle 266: rdata c2c7205c3e61a8134a744525e7c3ffd5, the last read gave e3e81b0c00e58c67fbd42328ab59ead2
    mutant 100 killed by the wrapper testbench
    [204370000] %Error: tb_attr.sv:501: Assertion failed in tb_attr.run_tile: tile 0 timed out
    mutant 108 killed by the attribute unit testbench

Both targets end with exit 0. mutants_b_bad takes about two minutes, the
two builds of the top-level testbench included.

3. Result
=========

The following table gives what sees each mutant before and after. The
before column comes from the sign-off mutants check, and the latency-5 run
of mutant 108 was made by hand.

=======  ==========================================  ==============================================
mutant   before                                      after
=======  ==========================================  ==============================================
21       all 12 top-level runs pass                  lane probe fails the apb run, 24,117 of
                                                     38,406 lane 1 edges in tile 0 while idle
100      all 12 top-level runs pass                  wrapper testbench fails from cycle 266,
                                                     8,992 errors
108      all 12 top-level runs pass, attribute       attribute unit testbench at latency 4 fails,
         unit testbench at latency 5 passes          tile 0 timed out
=======  ==========================================  ==============================================

The lane counts on the RTL show lanes 2 and 3 with 59% of the edges of lanes
0 and 1, as their stopped clocks on levels 1 to 4 give.

4. What stays unchecked
=======================

The new tests are outside what the sign-off command compiles, so its mutants
check still counts all three as survivors. The sign-off check was not rerun.

Mutants 100 and 108 are equivalent at the block's ports, for the reasons of
section 1, and mutant 21 changes only the power. The tests check rules that
the specification did not state. The following statements were added to the
specification with this record (Every lane clock is stopped while the solver is
idle in section 7.1, the read register in section 6, the readback latency in
section 5.2); the first is narrower than proposed, since the probe checks only
the idle cycles:

* Section 7.1: a lane's clock runs only while rst is high or one of its
  stages (cycles T + 6 to T + 8 of section 7.2) holds an item, so every lane
  clock is stopped while solver_idle is high.
* Section 6: the read register of a wrapper is loaded only by a read, three
  cycles after the read is presented, and holds that word through writes and
  idle cycles.
* Section 5.2 or the attribute extractor's port table: the box pass takes
  each returned word at any readback latency, not only at five cycles.

The lane probe checks only the cycles in which the solver is idle. Lane 1
made 249 extra edges in tile 0 of the apb run in the waits between passes,
which it does not flag, and it does not check that lanes 2 and 3 stop on
levels 1 to 4. An exact count against the schedule, as the macro accesses
have, would cover both. The probe was run on the RTL only.
