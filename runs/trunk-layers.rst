.. ======================================================================
.. trunk-layers.rst
.. Trunk wire below M6 and trunk spacing, causes and attempts
.. ======================================================================

==========================
Trunk layers and spacing
==========================

1. Start
========

On the final layout of commit cfacc4e, the trunk check (``make
check_rules``) found 3.136 um of wire and 34 vias below M6 on 15 of 166
trunk nets, and, once it measured spacing too, 24 of 9,980 trunk shapes on
M6 and M7 at one minimum spacing (0.032 um) instead of two. The check
itself was not changed: wire within 0.2 um of a pin of the net is its via
stack, and all else below M6 counts.

2. Causes
=========

The 15 nets were read piece by piece in the layout, with every shape of
every net within a micron of each piece. Two kinds of piece were found.

* A trunk that has to move one M6 track aside steps through M5 and M4.
  Every M6 pitch is 64 nm, one track in five is reserved, and the trunk
  rule keeps 64 nm to any other shape, so a trunk one track from the M6 pad
  of a supply stack, or from a signal wire, has to leave that track. A step
  of one track cannot be made on M7, because its two V6 cuts would stand one
  M6 pitch apart at the same x, inside the cut spacing. The router then
  drops to M5, runs 0.1 um of M4 and climbs back. Such steps sit next to
  the stack columns (every 4.096 um) or to signal wires on M6.
* Where the M6 tracks over a small clock buffer input are taken by the
  buffer's own output trunk, a neighbouring trunk or a reserved track, the
  router lands the input 0.25 to 0.45 um away through M5 or M2, just
  outside the 0.2 um reach of the check.

The spacing misses lie where the router could not keep the rule and wrote
the wire as a taper, which it reports (DRT-9919, DRT-9920). Eight of the
nine places of cfacc4e are the via stack at a clock buffer pin, next to a
supply stack, a reserved track or a signal wire.

3. Attempts
===========

Every attempt started from a routed database with the trunk rule in
place and was judged by the unchanged trunk check. Attempts 1 to 4 started
from the routed database of cfacc4e, and 5 and 7 to 9 from that of the new
hold flow (run record "Hold buffers"), whose figures are read after its ECO
stage. The following table gives the figures after each.

=  ==============================================================  =========  ===============  ============  ======
#  attempt                                                         nets       below M6         short shapes  time
                                                                   jogged     (um / vias)      M6 / M7
=  ==============================================================  =========  ===============  ============  ======
0  cfacc4e as routed                                               15 / 166   3.136 / 34       22 / 2        --
1  the 15 nets routed again alone, first, without timing           14 / 166   2.779 / 35       19 / 0        10 s
2  rounds of rerouting with blockages on M4 and M5 over the        3 / 166    1.407 / 11       40 / 15       4 min
   pieces, piling up over 8 rounds
3  blockages on M2 to M5 with 0.08 um margin, a new seed each      0 / 166    0 / 0            73 / 31       10 min
   round, 11 rounds; blockages left in
4  3, then blockages removed and the rest routed again (in the     3 / 166    0.669 / 4        56 / 14       17 min
   ECO stage); the same with the trunks held by dont_touch
5  4 on the layout of the new hold flow, 0.03 um margin, trunks    2 / 166    0.456 / 6        77 / 43       12 min
   first in the last route
6  every supply stack pad moved to the M6 track just above a       19 / 277   5.400 / 68       21 / 3        --
   reserved one, whole flow from the power grid
7  trunks first in the main route, without timing                  16 / 166   3.488 / 32       18 / 15       --
8  trunks first in the main route, with timing                     16 / 166   3.245 / 41       13 / 6        --
9  blockages over track 2 (or 3) of every group of five M6 tracks  127 / 166  3,974.6 / 2,055  3,285 / 0     --
   during the main route, so that a step must span five
-  final layout of 0d223c3, as kept                                16 / 166   3.245 / 41       13 / 6        --
=  ==============================================================  =========  ===============  ============  ======

Attempt 3 shows that a route without any trunk below M6 exists, but only
while the blockages stand: it left 576 router violations, some of them
shorts against other nets. Once the blockages were removed, the route that
cleared the violations moved trunks again, both when they were routed first
and when they were held by dont_touch, which the router does not keep on
wires. Every round of blockages also cost trunk spacing, from 24 short
shapes to between 55 and 120. Attempt 6 put every stack pad beside a
reserved track, so that the track two above stays free of pads. The
router then ran trunks on the track one above as well, and stepped from
it to the free one at the next column, so the steps stayed. The tree also
changed with the new placement (277 trunk nets). Attempts 7 and 8 changed
nothing that matters, and 7 cost 9 ps of setup. Attempt 9 left each trunk
one M6 track in five, but a blockage on the track beside it is itself a
neighbour that the trunk rule keeps 64 nm from, so no M6 track was left for
the trunks and they went down to M5 and M4 almost everywhere. No blockage
can bar one track and keep 64 nm from the track beside it while leaving the
minimum spacing to the track on its other side, since the three tracks lie
within one pitch of that budget.

None of the attempts was kept. The layout of the new hold flow has 17 of
166 trunk nets with steps (3.423 um, 45 vias) and 7 short shapes on M6 as
routed. The ECO stage's incremental route, which adds the presetn buffer,
moves a few trunks (DRT-9920), and the final layouts of commits a627187
and 0d223c3 read 16 of 166 nets (3.245 um, 41 vias) and 13 short shapes on
M6 and 6 on M7.
Attempt 8 gave exactly these figures, so routing the trunks first changed
nothing. The trunk row stays in signoff/pending with the figures of the
final layout, and the cause above.

4. What would remove them
=========================

The steps come from the router, so the remaining way is the plan's
scripted trunk: M6 and M7 wires drawn by script on tracks chosen two away
from every pad and reserved track, with the via stacks of the clock buffer
pins drawn first. The flow does not have it yet.
