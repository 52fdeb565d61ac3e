.. ======================================================================
.. clock-trunk.rst
.. Drawn clock trunk, the router probe and seven versions
.. ======================================================================

=====================
Drawn clock trunk
=====================

1. Start
========

On the final layout of 0d223c3 the trunk check read 3.245 um of wire and 41
vias below M6 on 16 of 166 trunk nets, and 13 M6 and 6 M7 trunk shapes at
one minimum spacing (run record "Trunk layers and spacing"). Nine attempts through the router
had not removed them. The trunk stage (flow/trunk.tcl, specification section
10.2) now draws every trunk net itself, after the clock tree stage and ahead
of global routing. Every version below was built from the RTL at commit
be9893f with the stage in its state of the time, 8 threads, and judged by
the unchanged checks: ``check_trunk_layers`` and ``check_clock`` on the
final database, the router's violations after detailed routing and after the
ECO stage, and the stage reports. The versions ran on the work tree and were
not committed one by one. The stage as committed (c77043b) is version 7,
with only its report changed.

2. Probe of the router
======================

Before the stage was designed, a probe on a copy of the routed database
asked whether the router keeps wires that a script wrote with the FIXED wire
type. Two clock nets had their wires written again, one as FIXED and one as
ROUTED. In the first run the wires of 400 neighbouring nets were removed and
routed again incrementally, in the second every other wire of the design was
removed and the whole design routed from global routing on. The following
table gives the result.

===========================  =================  ======================  ======================
run                          router             FIXED net (297 shapes)  ROUTED net (197 shapes)
===========================  =================  ======================  ======================
400 neighbours rerouted      incremental        all kept, 38 added      all kept
whole design rerouted        global + detailed  all kept, 22 added      13 removed, 12 added
===========================  =================  ======================  ======================

The added shapes were patches where the probe's copy of the wire was a few
nanometres off the original. The router therefore keeps FIXED wires and
routes around them, so the trunk is drawn after the tree and before global
routing. In version 7 every drawn shape of the 166 nets is the same in the
final database as after the trunk stage, and the router added only one piece
of M7, 35 nm long, between the drawn wire and the edge of each of the clk and
pclk pins.

Two hazards were then checked and not assumed.

* The router keeps only the LEF spacing from wires that it did not draw. In
  version 2, with the trunk rule on every trunk net, 2,987 of 5,679 M6 and
  2,091 of 3,477 M7 trunk shapes had a signal wire one minimum spacing away.
  From version 3 on, keep-out bands beside every trunk shape bar the next
  track while the router works, and the final stage removes them.
* Extraction must see the drawn wires. A SPEF extracted from the final
  database of version 7 holds a net with resistors for each of the 166 trunk
  nets (4 resistors and 0.19 fF at the least, 2.07 pF in all), and
  clknet_0_clk has 40 resistors and 16.4 fF. The sign-off run's own
  parasitics check reads the same database (run record "Sixth whole sign-off run").

3. Versions
===========

The following table gives the figures of each version and of the routed tree
of 0d223c3. Below M6 and short shapes are from the trunk check, insertion and
skew (SS, FF) from the own clock check, slacks from the ECO stage's report,
and violations from the router after detailed routing and after the ECO.

=======  =========================================  ======  =========  =========  =============  =============  ==============  =======
version  change                                     drawn   below M6   short      router         clk SS (ps)    setup SS,       cells
                                                    nets    (um/vias)  M6 / M7    violations     FF (ps)        hold FF (ps)
=======  =========================================  ======  =========  =========  =============  =============  ==============  =======
0d223c3  tree routed by the router                  --      3.245/41   13 / 6     0              343.0 / 39.2   +10.6, +12.4    129,907
1        bus on the free row nearest the driver,    153     not run    not run    956            381.3 / 46.8   +3.3, +12.5     130,006
         stacks drawn by script                                                                  233.2 / 30.8
2        zero-length jogs left out (898 opens       166     0/0        2,987 /    2              377.9 / 54.4   +3.6, +12.3     129,955
         in 1), a column per pin, rows in the core                     2,091                     233.7 / 37.4
3        bus at the median landing row;             166     0/0        2 / 0      13,443         349.0 / 39.9   +1.4, +2.1      129,187
         keep-out bands at 41 to 64 nm                                                           221.7 / 31.9
3b       unused reservations removed before         166     0/0        3 / 0      13,621         349.1 / 40.0   +8.8, +5.5      129,184
         drawing                                                                                 221.7 / 31.5
4        bands at 49 nm aside and 50 ahead, cut     166     0/0        0 / 0      38             348.8 / 40.0   +2.3, +12.4     129,807
         at the line ends of the same net                                                        221.8 / 31.9
5        bands also cut at other nets' line ends,   166     0/0        0 / 0      8              348.8 / 40.0   +2.3, +12.4     129,807
         52 nm ahead                                                                             221.8 / 31.9
6        only open line ends count; stacks spaced   166     0/0        0 / 0      2              349.2 / 39.9   +6.1, +12.3     129,819
         from the net's own stacks                                                               221.8 / 31.7
7        stubs spaced from the net's own stubs,     166     0/0        0 / 0      0, 0           349.3 / 40.1   +6.8, +12.4     129,902
         nets drawn smallest first                                                               221.4 / 31.8
=======  =========================================  ======  =========  =========  =============  =============  ==============  =======

The causes and fixes, in order, were as follows.

* Version 1 left 13 nets to the router, where a buffer's stack met a supply
  M5 column or a neighbour's stub. Its M2 and M3 jogs of zero length read as
  898 opens, and the bus near the driver made long drops, 381.3 ps of
  insertion at SS against 380.
* Version 2 drew every net and left no wire below M6, but the router laid
  signal wires one minimum spacing beside the drawn trunk (section 2).
* Version 3 took the bus to the median landing row, which cut insertion by
  29 ps, and laid the first bands. 13,440 of its router violations were end
  of line rules between a trunk and a band that sat inside its keep-out zone
  (the LEF's EOLKEEPOUT and end-of-line spacing of M6 and M7). Its two short
  shapes lay where an unused reservation had cut a band, which 3b fixed.
* Versions 4 to 6 moved the bands outside every end-of-line zone of trunk
  metal, counting only line ends that do not continue into other metal of
  the net. The two real violations of version 5 were M5 corner and end of
  line spacing between two stacks of one net in abutting cells, which version
  6 keeps apart.
* The two violations of version 6 were a band between two stubs of one net on
  adjacent rows. Version 7 keeps the stubs of one net 64 nm apart, and draws
  the nets with the smallest span first so that the abutting buffers of
  clknet_5_5_0_clk still find their rows.

The following lines are from the reports of version 7.

::

  trunk: 166 trunk nets, 166 drawn, 0 left to the router
  trunk: 20827 keep-out bands beside the trunks
  [INFO DRT-0199]   Number of violations = 0.
  PASS trunk layers: 0 um below M6 on 166 trunk nets
  PASS trunk spacing M6: 0 of 5541 trunk shapes under 0.064 um, smallest 0.066 um
  PASS trunk spacing M7: 0 of 3339 trunk shapes under 0.064 um, smallest 0.096 um
  PASS clock: insertion within 380.0 ps and skew within 60.0 ps at ss ff
  PASS padding: 0 violations on 79783 padded cells
  PASS reserved tracks: 0 of 7443945 shapes

4. Notes
========

The clock figures of the global routing stage are estimates of the guides
and do not read the drawn wires, so the versions were judged after detailed
routing and the ECO stage. At global routing every version had no overflow
and setup of +7.7 to +9.0 ps at SS and hold of +8.3 ps at FF. The drawn
trunk holds 15.07 mm of wire against 9.51 mm of half perimeter (1.59 times),
against 15.87 mm with the bus near the driver. The bad inputs of the three
rule checks (``make check_padding_bad check_trunk_bad
check_trunk_spacing_bad check_tracks_routed_bad`` on the final database of
version 7) each failed as intended. Version 1 was not run through the rule
checks. The sign-off run of the committed stage is the run record "Sixth whole sign-off run".
