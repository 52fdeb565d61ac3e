.. ======================================================================
.. size-account.rst
.. Cell count by unit and by layout stage
.. ======================================================================

============
Size account
============

1. Run
======

``make size_account`` ran on copies of the synthesized netlist and the stage
databases of the third whole sign-off run (the layout of commit e8a813c), in
a build folder of its own. It lists the instances of 1_synth.v, 5_scan,
6_place, 8_cts, 9_groute, 10_route and 11_final and writes the account from
the lists, in about 10 s. The report closes: the classes add up to the
140,401 cells and 20,886.3 um2 of the final layout, and no cell is left as
other.

The following lines are from the report::

    synthesized netlist                                   111297     16219.2
    scan swap (26489 flops)                                    0      1931.0
    repair buffers (placement, tree and route stages)      12131      1069.2
    clock tree buffers and inverters                        1017       232.9
    hold buffers                                           16362      1383.6
    final layout                                          140401     20886.3

2. Units
========

The flat netlist names registers by their hierarchy but not the logic
between them. A synthesis that kept every module, with optimisation across
the borders, was tried first and not used. The kept borders change the pin
names that the constraints of the clk and pclk crossings look for, so those
exceptions matched nothing, synthesis aimed at a clock it missed by 148 ps,
and it gave 107,778 cells, 3.2% fewer than the flat netlist. The account
instead traces every combinational cell of the flat netlist to the registers
and macros that it drives, so its totals are those of synthesis.

3. Result
=========

The following table compares the size with the estimate of the requirements.

============================  ========  ==========  ===================
figure                        estimate  measured    note
============================  ========  ==========  ===================
synthesized cells             80,000    111,297     16,219.2 um2
routed cells                  --        140,401     20,886.3 um2
solver, lanes and rest        --        60,449      54% of synthesis
cells added by the layout     --        29,104      26% of synthesis
============================  ========  ==========  ===================

The specification's size section gives the tables by unit, by stage and by
class.

4. Not covered
==============

The units of combinational cells follow the registers that they drive, not
the RTL's module borders, so logic that one unit computes for the registers
of another counts with the other. The cells that the layout adds are counted
by class and stage only, not by unit. The stitching stage (7_stitch) is not
listed apart, so its 25 cells and its repair appear in the clock tree stage.
