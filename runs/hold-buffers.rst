.. ======================================================================
.. hold-buffers.rst
.. Hold buffers by endpoint class, their causes and fixes
.. ======================================================================

============
Hold buffers
============

1. Where they were
==================

The routed design of commit cfacc4e carried 16,362 hold buffers, 12% of its
cells, all RVT BUFx2 (9,818) and BUFx4 (6,544). ``make hold_account``
(scripts/hold_account.tcl) follows each hold buffer through further hold
buffers and up to eight levels of logic to the pins it finally serves, and
with ``HOLD_NEED=1`` takes them out again and counts the hold misses left
at each corner on placement parasitics. The SI pins are the shift paths;
every other class is functional. The following table gives the account of
the routed database.

==================  =======  ===================  ===================
endpoint class      buffers  misses at SS (sum)   misses at FF (sum)
==================  =======  ===================  ===================
SRAM inputs         10,072   138 (0.35 ns)        2,847 (47.2 ns)
SI pins             5,550    38 (0.17 ns)         1,160 (5.2 ns)
functional D pins   638      42 (0.62 ns)         81 (0.95 ns)
crossings, gates    0        0                    0
more than one       102      --                   --
==================  =======  ===================  ===================

The fast corner needs almost all of them. Two causes stand out:

* The SRAM views ask for 50 ps of hold on every input at every corner,
  because the kit gives the macros a typical model only. At FF the wrapper
  registers that drive them have about 25 ps of clock to output, so nearly
  every SRAM input needs 20 to 33 ps of delay.
* The chains are stitched by location before the tree exists. Of the 2,182
  SI pins that missed hold at FF after the clock tree, 2,173 were fed by a
  flop on another leaf that was not a sibling, 7 by a sibling leaf and none
  by a flop on the same leaf.

The flow's dont-use list also bars every ``*xp*`` cell, which takes out the
kit's delay cells (HB1xp67 to HB4xp67), so the repair built every delay
from two to four buffers.

2. Fixes
========

Each change was judged after the clock tree and global routing, from the
stitched database of cfacc4e, with the same settings otherwise. The
following table gives the figures at global routing.

===  ==========================================  =======  =====  =====  ===  =======  ========  =====  =====  =====
run  change                                      buffers  SRAM   SI     D    cells    area um2  SS     FF     skew
                                                                                                setup  hold   SS ps
===  ==========================================  =======  =====  =====  ===  =======  ========  =====  =====  =====
0    none (cfacc4e)                              15,040   9,303  5,054  592  139,078  20,782.2  +8.6   +7.1   27.5
1    delay cells free for hold repair            9,470    4,179  4,756  500  133,487  20,212.5  +7.3   +7.1   28.5
2    1, and chains in order of the tree          4,924    4,184  230    505  129,176  19,950.5  +8.2   +8.3   28.7
3    2, and SRAM clock pins one level up         7,735    6,975  232    525  132,767  20,143.1  +10.0  +8.4   95.9
4    2, and 20 ps of useful skew (50 ps limit)   4,397    3,308  230    850  129,462  19,820.2  +3.7   +6.8   45.7
5    2, and 30 ps of useful skew (55 ps limit)   5,014    3,992  254    766  130,297  19,804.7  +11.2  +8.3   59.9
===  ==========================================  =======  =====  =====  ===  =======  ========  =====  =====  =====

Runs 1 and 2 were kept:

* The delay cells are freed for hold repair alone, in the clock tree and
  routing stages, and barred again after it (``hold_cells`` in the flow
  settings), so that setup repair and buffering never pick them.
* Once the tree is built, flow/scan_reorder.tcl puts the flops between two
  fixed points of every chain in order of falling clock arrival at FF, leaf
  by leaf, and by a nearest-neighbour walk within a leaf. A hop into another
  leaf then goes to an earlier or equal clock, which helps hold. Chain ends,
  the lockup latch and its neighbours, links through a buffer and the
  synchronizer stages keep their places. Chain lengths, clocks and the
  lockup latch are unchanged, and the chain list is written anew.

Run 3 moved each SRAM's clock pin from its own leaf buffer to that
buffer's input net, so that the SRAM would be clocked one buffer delay
ahead. The input net's driver lies far from the SRAM, and the long wire
made the SRAMs 60 ps later instead: skew rose to 96 ps against the 60 ps
limit. Runs 4 and 5 let the tree builder spend useful skew. Run 4 saved 527
buffers more than run 2, but skew rose from 29 to 46 ps at global routing,
with routing still to add, and setup fell to +3.7 ps. Neither was kept.

What is left is the SRAM hold at FF, about 4,200 delay cells. It rests on
the typical-only SRAM model, so it is an estimate, and it can only shrink
by clocking the SRAMs ahead of their registers, for which the 60 ps skew
limit leaves about 25 ps at SS.

3. Routed
=========

With runs 1 and 2 in the flow, the routed repair at first kept 3 ps of hold
margin and added no cell. The first make signoff then failed hold at FF by
1.3 ps on one SRAM input, because sign-off's extraction reads the SRAM clock
later than the flow's (run record "Fourth whole sign-off run"). With a routed margin of
10 ps, ``make hold_account`` reads the following on the final layout.

==================  ============  =============
endpoint class      cfacc4e       0d223c3
==================  ============  =============
SRAM inputs         10,072        4,484
SI pins             5,550         552
functional D pins   638           611
more than one       102           7
all                 16,362        5,654
cells               140,401       129,906
==================  ============  =============
