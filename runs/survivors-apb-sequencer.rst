.. ======================================================================
.. survivors-apb-sequencer.rst
.. APB read timing and sequencer pass count survivors
.. ======================================================================

==================================================
APB read timing and sequencer pass count survivors
==================================================

1. Cause
========

The sign-off mutants check, run with another seed on the frozen RTL, left
these two survivors among others:

::

    survivor 19 (all): rtl/tru_apb_regs.sv:143: '!apb_psel' stuck at 1, in the logic of u_apb_regs.apb_prdata
    survivor 96 (control): rtl/tru_sequencer.sv:229: u_sequencer.solve_begin inverted as the condition of 'if (solve_begin) begin', in the logic of u_sequencer.vcycle_last

1.1 Survivor 19
---------------

apb_prdata and apb_pslverr are flops. They load in the setup phase, hold
through the access phase and the pclk cycle after it, and clear at the end of
a cycle without apb_psel. The mutant clears them at the end of every cycle
that is not a setup phase, so both fall to 0 one cycle early, in the cycle
after the access phase. The access phase itself is unchanged, so every
transfer of the testbenches still reads right. The sign-off check counts an
output in every cycle, valid or not, and so the mutant is not equivalent.

Neither the Culebra-TRU interface (section 3, Registers) nor the
specification (section 9.1, Resets) says what the two outputs show outside
the access phase, and APB leaves it open. The new test therefore rests on the
following statement, which was added to section 3 of the Culebra-TRU
interface with this record:

    apb_prdata and apb_pslverr take the values of an access at the end of its
    setup phase and keep them through the access phase and the pclk cycle
    after it. After a pclk cycle with apb_psel low both are 0 until the next
    setup phase ends.

1.2 Survivor 96
---------------

The mutant loads vcycle_last in every cycle except the one in which the solve
begins, and leaves the other pass counts as they are. It is equivalent within
the block, so no test can catch it:

* vcycle_last is read only by schedule_end, which acts only when a pass is
  taken, that is while the engine is in its solve state.
* solve_config comes from the copy that solve_select picks. solve_select
  loads the same value as solve_pointer, and both change only when a solve
  ends, after its last pass.
* The copy of a buffer follows the live set only while the buffer is free
  (specification, section 8.2). A buffer becomes full only from filling,
  because the RHS builder sends tile_done for the buffer that its tile
  started in (the sequencer's ownership assertions hold in every bench run).
  The copy of the tile being solved is therefore fixed from the cycle before
  its solve begins to the end of the solve.

In every cycle in which vcycle_last is read, the mutant therefore holds the
value that the RTL latched at the start of the solve. A COMMIT during a solve
changes only the copy of the free buffer, and a new solve reloads the count
before its first pass. The specification already says that the counts come
from the tile's copy (section 8.3), and the control unit bench checks the pass
list of every tile against the set at its first beat, with new sets committed
at random points of the tile flow. Within the sequencer alone the mutant would
show only for a tile_done on a free buffer, which the builder never sends. The
sign-off check did not prove the mutant equivalent, so the project proves it
on the sequencer with the builder's order as an assumption (section 2).

2. Test
=======

tests/apb holds a testbench of tru_apb_regs alone. Each seed makes 2,000
random transfers, reads and writes to listed and unlisted addresses, back to
back or with one to three idle cycles between them, after the 14 registers
have been read back to back. At the falling edge of every cycle it checks:

* in the access phase, apb_pready, apb_pslverr against the address map, and
  the read data against a model of the registers;
* in the cycle after an access phase, the same apb_prdata and apb_pslverr as
  in that access phase;
* after a cycle without apb_psel, apb_prdata and apb_pslverr at 0.

``make mutants_a`` runs it with four seeds on the RTL. ``make mutants_a_bad``
applies tests/cases/mutant_19.sed to a copy of tru_apb_regs.sv in the build
folder, fails if the copy equals the RTL, and passes only if the testbench
fails there on the cycle after an access and on nothing else:

::

    mutant 19:      end else if (prst || 1'b1) begin
    ERROR 80000: apb_prdata 0x00000000 and apb_pslverr 0 in the cycle after the access to 0x000, expected 0x54525531 and 0
    ERROR 130000: apb_prdata 0x00000000 and apb_pslverr 0 in the cycle after the access to 0x00c, expected 0x00000000 and 1
    FAIL tb_apb: 1238 errors
    mutant 19 rejected on the cycle after an access

tests/cases/mutant_96.sed gives vcycle_last an if of its own with the inverted
condition, so that only its logic changes, as in the mutant. ``make
mutant_96_equivalent`` first proves the mutant equivalent by k-induction on a
copy of tru_sequencer.sv with the properties of tests/mutants/sequencer_96.sv.
A register there loads as the mutant's vcycle_last does. From a reset, and
with tile_start only for a free buffer and tile_done only for a filling one,
four assertions hold: solve_select equals solve_pointer, the buffer being
solved is not free, and in the solve state vcycle_last and the mutant's
register both equal the count of the tile's copy. A cover shows a solve that
ends by its V-cycle count, so the assumptions leave that path open. The target
then runs the control unit bench with eight seeds on the patched copy, which
passes as on the RTL:

::

    summary: successful proof by k-induction.
    Reached cover statement in step 39 at tru_sequencer: tru_sequencer.sv:502.5-502.100
    PASS tb_ctrl seed 1
    ...
    PASS tb_ctrl seed 8

``make mutants_a_bad`` also runs the proof on properties patched by
tests/cases/mutant_96_live.sed, in which the register follows the live set,
as the count would if it were not latched at solve start. It passes only if
the proof fails on the assertion that compares that register with vcycle_last:

::

    failed assertion tru_sequencer._witness_.check_286 at tru_sequencer.sv:496.9-496.52 step 4
    mutant 96 proof rejected a count that follows the live set

3. Result
=========

The following table compares the checks before and after, on the frozen RTL.

=========================================  ======================  ================================
figure                                     before                  after
=========================================  ======================  ================================
APB outputs checked                        access phase only       every cycle, 4 seeds of 2,016
                                                                   transfers
make mutants_a                             none                    4 of 4 pass, 7.3 s
survivor 19 (read data cleared early)      not seen                fails, 1,238 errors on seed 1
survivor 96 (vcycle_last loaded early)     not seen                not seen, proved equivalent
proof of survivor 96                       none                    passes, depth 6, cover at 39
control unit bench on survivor 96          not run                 8 of 8 pass
sign-off mutants with the second seed      19 and 96 survive       not run again
=========================================  ======================  ================================

4. Not checked
==============

The sign-off mutants check compiles only the sign-off testbench, which did not
change, so survivor 19 stays a survivor there and was not run again. It is
caught only by ``make mutants_a_bad``, which is not part of the landing checks
or of ``make signoff``. The test of survivor 19 checks the statement above,
which the Culebra-TRU interface, section 3, now holds.
The testbench resets the pclk side only at its start, so accesses during
presetn and the clear that presetn adds are not checked. The proof of survivor 96
covers the sequencer alone and rests on the builder's order of tile_start and
tile_done, which the sequencer's own assertions check in every bench run but
which is not proved on the builder. No run was made on a netlist.
