.. ======================================================================
.. specification.rst
.. Culebra-TRU datasheet and design specification
.. ======================================================================

=====================================
Culebra-TRU topography reconstruction
=====================================

1. Design
=========

Culebra-TRU reconstructs the height map of a 128 x 128 pixel tile from the
four-segment backscatter detector signal of the defect-review SEM, and measures
the defect inside a programmed box. It is one flat block, ``culebra_tru``, on
ASAP7, clocked at 1,400 MHz (``clk``, 714 ps) with a 100 MHz register clock
(``pclk``), and it holds 30 memories of 256 words x 128 bits and one of 128
words x 64 bits.

Samples enter on the west edge and are turned into x and y slopes by the front
end. The RHS builder forms the slope divergence and writes it into one of two
right-hand-side (RHS) buffers. While the next tile fills the other buffer, the
multigrid solver runs the V-cycles on the full one. The heights then leave on
the east edge as an AXI4-Stream, and the attribute extractor sends one record
for the tile.

The ports and registers are specified in the Culebra-TRU interface
specification. Every width, rounding and saturation below is normative: the
reference model (``model/tru_model.py``) follows this document bit for bit, and
the testbench checks every output against it.

1.1 Notation
------------

The following operators are used in the arithmetic below.

==============  ============================================================================
operator        meaning
==============  ============================================================================
``>>>``         arithmetic right shift of a two's-complement value (floor)
``satN(v)``     v clamped to the N-bit signed range, -2^(N-1) to 2^(N-1)-1
``usatN(v)``    v clamped to the N-bit unsigned range, 0 to 2^N-1
``rdiv(n,d)``   n/d rounded to the nearest integer, halves away from zero, and 0 when d is 0
``tdiv(n,d)``   n/d truncated toward zero, and 0 when d is 0
==============  ============================================================================

Pixel (r, c) is row r and column c of the tile, with r and c from 0 to 127.
Pixel index p = 128 r + c is the raster order in which samples arrive.

2. Slope front end
==================

2.1 Segment correction
----------------------

A beat carries four 14-bit unsigned segment samples A, B, C and D (A is
opposite C, B is opposite D). Each segment k has a gain ``G_k`` (16-bit
unsigned, 4.12 fixed point, 4096 is unity) and an offset ``O_k`` (14-bit
unsigned). The corrected segment is::

    s_k = usat14(((raw_k - O_k) * G_k + 2048) >>> 12)

where ``raw_k - O_k`` is a 15-bit signed difference.

2.2 Normalized differences
--------------------------

With ``S = s_A + s_B + s_C + s_D`` (16-bit unsigned)::

    qx = tdiv((s_A - s_C) * 16384, S)
    qy = tdiv((s_B - s_D) * 16384, S)

qx and qy are 16-bit signed values in 1.14 fixed point, from -16384 to 16384.
Both are 0 when S is 0.

2.3 Calibration matrix
----------------------

The 2 x 2 matrix M holds four 16-bit signed coefficients, in height LSB per
pixel at a normalized difference of 1.0. The slopes are::

    sx = sat16((m00 * qx + m01 * qy + 8192) >>> 14)
    sy = sat16((m10 * qx + m11 * qy + 8192) >>> 14)

Slopes, RHS values and heights share one unit, the height LSB. A slope is the
height change in LSB from one pixel to the next, so the scale of the height map
is set by the matrix alone.

3. RHS builder
==============

The heights h solve the Poisson equation whose right-hand side is the
divergence of the slopes. Slopes are taken as forward differences of the
height, sx(r, c) = h(r, c+1) - h(r, c), and the divergence as backward
differences::

    f(r, c) = sat16(sx'(r, c) - sx'(r, c-1) + sy'(r, c) - sy'(r-1, c))

where sx' and sy' equal sx and sy except that ``sx'(r, -1) = sx'(r, 127) = 0``
and ``sy'(-1, c) = sy'(127, c) = 0``. No flux crosses the tile's edge, so the
right-hand side of every tile sums to zero (as long as no value saturates),
which the Neumann problem needs.

The builder sees one pixel a cycle at most. sx'(r, c-1) is the previous pixel's
slope. sy'(r-1, c) comes from the two-row line buffer (section 6.3). Row 0
never reads the line buffer, so neither the previous tile's row 127 nor
unwritten words after reset reach it.

The RHS values of eight consecutive pixels of a row are packed into one
128-bit word, pixel 8w + i in bits 16i+15 to 16i, and written to the RHS
buffer that the tile owns (section 6.1).

3.1 Short and long tiles
------------------------

A tile closes at the beat that carries ``det_last`` or at pixel 16,383,
whichever comes first.

* ``det_last`` at pixel 16,383 is a normal tile.
* ``det_last`` at a pixel p below 16,383 is an early close. The builder then
  completes the tile by itself as if pixels p+1 to 16,383 had arrived with
  slopes of zero, at one pixel a cycle, with ``det_ready`` low. ``det_ready``
  rises at most 16,383 - p + 32 cycles after the ``det_last`` beat, once a
  buffer is free. The record's EARLY flag is set.
* No ``det_last`` at pixel 16,383 is a missing close. The tile closes there and
  the record's MISSING flag is set. The next beat is pixel 0 of the next tile.
  A late ``det_last`` therefore shows as a MISSING tile followed by an EARLY
  one.

No beat is ever written past its tile, and every word of the RHS buffer is
written for every tile.

4. Multigrid solver
===================

4.1 Levels
----------

The solver works on five levels. Level 0 is the 128 x 128 tile, and level l
has N = 128 / 2^l pixels on a side, down to 8 x 8 at level 4. Each level has a
height array h_l and a right-hand side f_l. f_0 is the tile's RHS buffer.
All values are 16-bit signed.

Every grid uses unit spacing. A coarse cell (i, j) of level l+1 covers the four
cells (2i .. 2i+1, 2j .. 2j+1) of level l. Boundaries are Neumann: a neighbour
outside the grid is replaced by the pixel itself (a ghost value equal to the
current height).

4.2 Relaxation pass
-------------------

A relaxation pass updates one colour of one level. Red pixels have r + c even,
black pixels r + c odd. For each pixel of the colour::

    s     = h(r-1, c) + h(r+1, c) + h(r, c-1) + h(r, c+1)    (ghosts as above)
    h'    = sat16((s - f + 2) >>> 2)

The four neighbours of a pixel are of the other colour, so the result does not
depend on the order in which the pixels of one pass are updated. A sweep is a
red pass followed by a black pass.

At level 4 the right-hand side used is ``sat16(f_4 - mean4)``, with
``mean4 = (sum of the 64 values of f_4 + 32) >>> 6``.

4.3 Zero start
--------------

The first relaxation pass of a level in each descent is a zero-start pass. It
reads every height of the level as zero, ghosts included, writes the updated
red pixels, and writes zero to the black pixels. On level 0 this applies to the
first pass of the first V-cycle of each tile only, so that every tile starts
from zero heights and the same tile always gives the same heights. On levels 1
to 4 it applies to the first pass of every visit, since the coarse-level
correction starts from zero.

4.4 Residual and restriction
----------------------------

The residual pass of level l (l < 4) computes, at every pixel::

    res(r, c) = f(r, c) - (s - 4 h(r, c))          (20-bit signed, exact)

and writes the right-hand side of level l+1::

    f_{l+1}(i, j) = sat16(res(2i, 2j) + res(2i, 2j+1) + res(2i+1, 2j) + res(2i+1, 2j+1))

The sum of the four fine residuals is the coarse right-hand side in unit
spacing, because the coarse Laplacian in units of its own spacing is four times
the fine one. The residual pass writes no heights.

4.5 Prolongation and correction
-------------------------------

The correction pass of level l (l < 4) adds the bilinear interpolation of the
coarse heights e = h_{l+1} to h_l. For the fine pixel (r, c) with coarse parent
(i, j) = (r >> 1, c >> 1), let di = -1 if r is even, else +1, and dj = -1 if c
is even, else +1. With coarse values taken as e(i, j) itself outside the coarse
grid. A coarse value is replaced by e(i, j) when either of its indices is
outside, so the diagonal term too falls back to e(i, j) when only one index is
outside::

    p     = (9 e(i, j) + 3 e(i+di, j) + 3 e(i, j+dj) + e(i+di, j+dj) + 8) >>> 4
    h'    = sat16(h(r, c) + p)

4.6 V-cycle
-----------

The SOLVE register sets the V-cycle count V (default 4), the pre-smoothing
sweeps n_pre (default 2), the post-smoothing sweeps n_post (default 1) and the
sweeps at level 4, n_bottom (default 24). A value of 0 in V, n_pre or n_bottom
is taken as 1. One V-cycle at level l is, in order:

1. l = 4: n_bottom sweeps, then return.
2. n_pre sweeps at level l.
3. The residual pass of level l, which writes f_{l+1}.
4. The V-cycle at level l+1.
5. The correction pass of level l.
6. n_post sweeps at level l.

The tile's solve runs V V-cycles at level 0. The heights that leave the block
are h_0 after the last one.

4.7 Reconstruction error at the defaults
----------------------------------------

The reference model was run on known surfaces at the default settings. The
figures below are made by ``model/surfaces.py``, which prints them.

The error is the height map less the true surface, with the mean of the
difference removed, over the 16,384 pixels of the tile. The slopes are those
that the front end measures at every pixel, at the default calibration. The
following table is printed by ``python3 model/surfaces.py``.

=================================  ==============  ==============
surface                            max error LSB   RMS error LSB
=================================  ==============  ==============
tilted plane, 10 LSB/pixel in x    9.17            3.36
bump, 2,000 LSB, sigma 8 pixels    2.63            0.92
pit, -2,000 LSB, sigma 8 pixels    4.20            1.41
=================================  ==============  ==============

The error is set by rounding, not by the number of sweeps at level 4 (design
review finding DR-3). Heights are integers on every level, and a relaxation
update that would move a pixel by less than half an LSB leaves it in place, so
a smooth error of a few LSB stays after the four V-cycles of the default
setting. The same algorithm in floating point leaves 1.28 LSB on the tilted
plane after four V-cycles and 0.002 LSB after eight, while the integer version
leaves 3.05 LSB after eight. Four fractional bits on the coarse levels alone
brought the plane to 5.28 LSB in the model, so they were not adopted. The
figures are about 0.7% of the plane's 1,270 LSB span.

5. Attribute extractor
======================

The defect box is columns x0 to x1 and rows y0 to y1, inclusive (the BOX
register; a field pair given in the wrong order is swapped). The ring is the
set of pixels with columns x0 - R to x1 + R and rows y0 - R to y1 + R, clipped
to the tile, that lie outside the box, with R the ring width of the ATTR
register (1 to 15; 0 is taken as 1).

5.1 Reference plane
-------------------

Coordinates are doubled and centred on the box, so that they are integers::

    X = 2c - (x0 + x1)        Y = 2r - (y0 + y1)

Over the ring pixels, with z = h_0(r, c), the extractor sums n = count,
Sz = sum z, SX = sum X, SY = sum Y, SXX = sum X^2, SYY = sum Y^2,
SXz = sum X z and SYz = sum Y z. The plane is fitted in x and in y separately,
in 8 fractional bits::

    b  = rdiv(256 (n SXz - SX Sz), n SXX - SX^2)
    c  = rdiv(256 (n SYz - SY Sz), n SYY - SY^2)
    a  = rdiv(256 Sz - b SX - c SY, n)
    plane(X, Y) = (a + b X + c Y + 128) >>> 8

b, c and a are 32-bit signed after saturation (sat32). An empty ring gives a
plane of zero.

5.2 Box measurement
-------------------

For each box pixel, d = z - plane(X, Y), kept exact (at most 33 bits). With the area
threshold T of the ATTR register:

=========  ===========================================================
figure     definition
=========  ===========================================================
volume     sum of d over the box, saturated to 32-bit signed
pit        1 when volume is negative, else 0 (bump, volume 0 included)
peak       the largest d for a bump, the smallest d for a pit
area       count of box pixels with d >= T (bump) or d <= -T (pit)
=========  ===========================================================

The box pass counts the words that return from the readback port, so it
takes each word right at any readback latency, not only at the five cycles of
section 7.7. The record fields, their widths and saturation are given in the
interface specification, section 2.4.

6. Memories
===========

Every macro is single-ported, with one access a cycle. Read data is registered
at each macro before any bank select, and address, enables and write data come
from registers at the macro. The read register of a macro is loaded only by a
read, and holds its word through writes and idle cycles. Schedules are
conflict-free by construction: no arbitration sits in the solver loop.

6.1 RHS buffers and fine heights
--------------------------------

RHS buffer A (banks 0 to 7), RHS buffer B (banks 0 to 7) and the fine heights
h_0 (banks 0 to 7) use one map. Row r sits in bank r mod 8 at address
16 (r div 8) + w, where w = 0 to 15 is the word in the row, and pixel 8w + i
sits in bits 16i+15 to 16i.

6.2 Coarse banks
----------------

The six coarse banks hold h_1 to h_4 and f_1 to f_4, 1,360 of their 1,536
words. The map and the bank table for each cycle of the solver's slot are
given in section 7.

6.3 Line buffer
---------------

The line buffer (128 words x 64 bits) holds sx and sy of a column pair in one
word: pixel 2k in bits 31 to 0 (sx in 15 to 0, sy in 31 to 16) and pixel 2k+1
in bits 63 to 32, at address 64 (r mod 2) + k. Row r writes its half while the
builder reads row r-1 from the other, so a column pair costs one write and one
read and the single port sustains one pixel a cycle.

7. Solver schedule
==================

The solver works in slots of two cycles. In the first cycle of a slot (an
even cycle) it reads the heights, and in the second it writes and makes the
reads that have no free bank in the first. Each slot carries one item, the
same word w of every row that the lanes work on, so every lane updates one
word a slot. There is no arbitration in the loop. The schedule below is free
of bank conflicts by construction, and RTL assertions check that no bank sees
two requests in one cycle.

7.1 Lanes, groups and items
---------------------------

On level 0 the lanes take the adjacent rows r = LANES g to r + LANES - 1 of
group g. On levels 1 to 4 lanes 0 and 1 take rows 2g and 2g + 1, and the
clocks of the other lanes stop. Every lane clock is stopped while the solver
is idle (solver_idle high). Within a group the items run over the words
w = 0 to W - 1, and the groups follow in order. A lane updates word w when the
next item has brought word w + 1, so the left and right neighbours come from
a window of three words in the shared read registers. The first and last word
of a row take the ghost instead, which also makes the window independent of
group and pass boundaries.

LANES is 2 or 4. Other values are rejected at elaboration, because the
restriction adds the rows of lane pairs and the rows of one group must lie in
one octet of fine banks.

The following table gives the items of one pass.

=====  ====  ==  =====  =========  ======================================
level  N     W   lanes  groups     slots per group
=====  ====  ==  =====  =========  ======================================
0      128   16  LANES  128/LANES  16
1      64    8   2      32         8
2      32    4   2      16         4
3      16    2   2      8          2, and 3 for the correction (one idle)
4      8     1   2      4          1, and two idle slots after the pass
=====  ====  ==  =====  =========  ======================================

7.2 Pipeline and loop
---------------------

The following table gives the cycle of each step for the item whose first
reads are presented in cycle T (T even).

======  ==================================================================
cycle   step
======  ==================================================================
T - 2   item chosen by the schedule
T - 1   bank address registers loaded from the item
T       first reads presented to the wrappers
T + 1   second reads presented
T + 3   first read data taken into the shared read registers (bank select)
T + 4   second read data taken, word window advanced
T + 5   lane controls and the level-4 right-hand side sat16(f_4 - mean4)
        registered for each lane
T + 6   lane stage 1, operands and carry-save sum, once the next item's
        heights are in the window
T + 7   lane stage 2, full sum
T + 8   lane stage 3, rounding, saturation and merge
T + 9   write presented to the wrappers
T + 10  word written in the macro
T + 17  write presented, for the level-1 correction only
======  ==================================================================

The loop, from the bank address register of the item that completes the
window (loaded in cycle T + 1) to the write edge at the end of cycle T + 10,
is nine cycles. A word written by the item of slot s is seen by a read in
slot s + 5 or later, and missed by a read in slot s + 4. Every gap in
section 7.5 follows from this rule.

7.3 Coarse bank map
-------------------

The following table gives the map of the six coarse banks for row r and word
w of each array.

======  =============  ========================  ==========
array   bank           address                   range
======  =============  ========================  ==========
h_1     r mod 4        8 (r div 4) + w           0 to 127
h_2     r mod 4        128 + 4 (r div 4) + w     128 to 159
h_3     r mod 4        160 + 2 (r div 4) + w     160 to 167
h_4     r mod 4        168 + (r div 4)           168 to 169
f_1     4 + (r mod 2)  8 (r div 2) + w           0 to 255
f_2     r mod 4        176 + 4 (r div 4) + w     176 to 207
f_3     (r + 2) mod 4  208 + 2 (r div 4) + w     208 to 215
f_4     (r + 2) mod 4  216 + (r div 4)           216 to 217
======  =============  ========================  ==========

Banks 0 to 3 each hold 212 words and banks 4 and 5 are full. f_3 and f_4 sit
two banks on from the heights of the same rows, so that on levels 3 and 4 a
group's right-hand side is never in the bank pair that the writes of two
groups earlier use.

7.4 Bank use in each slot
-------------------------

Rows 2g and 2g + 1 of a coarse level lie in bank pair g mod 2 (pair 0 is banks
0 and 1, pair 1 is banks 2 and 3). The writes in the second cycle of slot s
belong to the item of slot s - 4, or of slot s - 8 on the level-1 correction.
The following table gives the banks used for item (g, w) in each cycle of the
slot.

===============  ======  ==================================  ============================================
pass             level   first cycle (reads)                 second cycle (reads and writes)
===============  ======  ==================================  ============================================
relax, residual  0       fine banks, h_0 rows r - 1 to r +   RHS buffer, rows r to r + LANES - 1. Fine
                         LANES (none in a zero start)        banks, writes of slot s - 4 (relax). Banks 4
                                                             and 5, f_1 writes (residual)
correction       0       fine banks, h_0 rows r to r +       fine banks, writes of slot s - 4
                         LANES - 1. Banks 0 to 3, h_1 rows
                         LANES g / 2 - 1 to LANES g / 2 +
                         LANES / 2
relax, residual  1       banks 0 to 3, h_1 rows 2g - 1 to    banks 4 and 5, f_1 rows 2g and 2g + 1.
                         2g + 2 (none in a zero start)       Height writes in either pair, f_2 writes
                                                             from the queue
relax, residual  2       banks 0 to 3, h_2 rows 2g - 1 to    pair g mod 2, f_2 rows 2g and 2g + 1. Other
                         2g + 2                              pair, writes of group g - 1. f_3 writes from
                                                             the queue
relax, residual  3       banks 0 to 3, h_3 rows 2g - 1 to    pair (g + 1) mod 2, f_3 rows. Pair g mod 2,
                         2g + 2                              writes of group g - 2. f_4 writes from the
                                                             queue
relax            4       banks 0 to 3, h_4 rows 2g - 1 to    pair (g + 1) mod 2, f_4 rows. Pair g mod 2,
                         2g + 2                              writes of group g + 2 of the previous pass
correction       1 to 3  three of banks 0 to 3, h_{l+1}      pair g mod 2, h_l rows 2g and 2g + 1. Other
                         rows g - 1 to g + 1                 pair, writes of group g - 1
===============  ======  ==================================  ============================================

The group changes keep these pairs. On level 2 the slot s - 4 is the same word
of group g - 1, also across a pass boundary, since each pass has an even
number of groups. On level 3 it is group g - 2, or on the correction group
g - 1 or an idle slot. On level 4 a pass writes only in its two idle slots and
in the first two slots of the next pass, whose groups 0 and 1 meet the writes
of groups 2 and 3. The level-1 correction reads its own rows in the second
cycle, so its writes are held four more slots in a delay line of lanes 0 and
1, which puts them on group g - 1.

7.5 Pass succession
-------------------

A new pass starts in the slot after the last item of the previous one when it
is one of the following:

* a relaxation or residual after a relaxation of the same level, on levels 0
  to 3;
* a relaxation of level 4 after one of level 4, after the two idle slots;
* a relaxation after the correction of level 0 or 2;
* the correction of level 0 or 1 after a relaxation of the level above.

With P slots per group and K slots per pass, item (g, w) of the new pass
reads word w of the rows of group g + 1 at the latest, which the previous pass
wrote from slot (g + 1) P + w, so K >= P + 5 is enough. Every level gives
K >= 16 and P <= 16 except level 4, where the idle slots make six slots
between pass starts for P = 1. None of these pairs puts a trailing write of
the previous pass on a bank that the new pass reads in the same cycle. Every
other change (a residual to the next level, a correction after level 4 or
level 3, a relaxation after the correction of level 1 or 3) starts once no
write of the previous pass is still to be presented. The restriction queue
and the level-4 mean are then complete as well.

7.6 Restriction and the level-4 mean
------------------------------------

In a residual pass, lane stage 3 gives the sums of horizontal pixel pairs.
The solver adds the sums of lanes 2j and 2j + 1 and saturates them to four
values of f_{l+1}, and two items (w even, then odd) make one coarse word. On
level 0 with four lanes, pair 0 writes the f_1 rows of even index into bank 4
and pair 1 those of odd index into bank 5, which no other request uses.
Otherwise pair 0 alone writes, through a queue of four entries that writes its
head in a second cycle whose bank is free. The bank pattern does not depend on
the data, and the queue reaches four entries at most at the default settings
(unit testbench). An assertion checks that it never overflows.

The level-3 residual also adds the 64 values of f_4 as it makes them. The
relaxations of level 4 use mean4 from that sum, and they start only after the
drain that follows the residual.

7.7 Command and readback ports
------------------------------

The following table gives the behaviour of the solver's ports toward the
sequencer, the RHS buffers and the readback users.

================  ==========================================================
port              behaviour
================  ==========================================================
pass_ready        high when the one-entry command register is empty and rst
                  is low. A command taken while a pass runs starts as soon as
                  section 7.5 allows.
solver_idle       registered. High when no command is held, no pass runs and
                  the last write has reached its macro.
rhs_rd_*          reads of the owned RHS buffer in the second cycle of a
                  level-0 slot, with the wrapper's timing. rhs_rd_buffer
                  carries pass_buffer of the read.
rb_req            only while solver_idle is high, at up to one a cycle. Row
                  rb_row is in fine bank rb_row mod 8 at address
                  16 (rb_row div 8) + rb_word.
rb_valid,         exactly five cycles after rb_req, in request order.
rb_data
================  ==========================================================

7.8 Cycle budget
----------------

The unit testbench runs the default V-cycle back to back and counts each pass
from its start to the start of the next, so every drain is included in the
pass before it. The following table gives the cycles of one V-cycle.

==============================================  ========  ========
step                                            LANES 4   LANES 2
==============================================  ========  ========
level 0, six relaxation passes                  6,148     12,292
level 0, residual and correction                2,060     4,108
level 1 (64 x 64), eight passes of 512 cycles   4,126     4,126
level 2 (32 x 32), eight passes of 128 cycles   1,036     1,036
level 3 (16 x 16), passes of 32 and 48 cycles   298       298
level 4 (8 x 8), 48 passes of 12 cycles         580       580
one V-cycle (limit 60,000 / LANES)              14,249    22,441
==============================================  ========  ========

At the default sweep counts a solve of V V-cycles takes V times the one
V-cycle figure of its lane count, within 20 cycles, which SOLVE_TIME shows.
At four lanes the V-cycle is 5.0% inside its limit. The waits of section 7.5
cost 89 cycles of a V-cycle at either lane count, and the rest is the passes
themselves.

LANES = 3 is rejected at elaboration, because the restriction of level 0 sums
the residuals of two adjacent lanes and so needs an even lane count. With the
attribute pass, a tile at LANES = 2 takes about 92,400 cycles, above the
65,536 in which the next tile scans in, so the block is built with four lanes.

7.9 Bank accesses per tile
--------------------------

The schedule fixes how often every macro is read and written in a tile, and
the testbench counts both at the macro pins. The solver's counts follow from
section 7.4 item by item, with these rules:

* A row outside its level is not read, because its ghost is the pixel itself.
* A zero-start pass makes no height reads. Its right-hand-side reads and its
  writes are those of any relaxation.
* Idle slots and the waits of section 7.5 access no bank.
* An item writes each of its rows once. A residual writes each word of
  f_{l+1} once, after the item with w odd.

The following table gives the accesses of one pass at LANES = 4, listed in
bank order where the banks differ. Height reads include the coarse heights
that a correction interpolates. The right-hand side is f_l, read in the
second cycle, and on level 0 the tile's RHS buffer.

=====  ==========  =====================================  ====================  ===========================
level  pass        height reads                           right-hand side       writes
=====  ==========  =====================================  ====================  ===========================
0      relax       fine 496, 256, 256, 512, 512, 256,     RHS buffer, 256 in    fine, 256 in each
                   256, 496                               each bank
0      residual    as the relaxation                      as the relaxation     coarse 4 and 5, 256 in each
0      correction  fine 256 in each, coarse 0 to 3 496,   none                  fine, 256 in each
                   512, 512, 496
1      relax       coarse 0 to 3 248, 256, 256, 248       coarse 4 and 5, 256   coarse 0 to 3, 128 in each
                                                          in each
1      residual    as the relaxation                      as the relaxation     coarse 0 to 3, 32 in each
1      correction  coarse 0 to 3 312, 320, 320, 312       none                  coarse 0 to 3, 128 in each
2      relax       coarse 0 to 3 60, 64, 64, 60           coarse 0 to 3, 32 in  coarse 0 to 3, 32 in each
                                                          each
2      residual    as the relaxation                      as the relaxation     coarse 0 to 3, 8 in each
2      correction  coarse 0 to 3 76, 80, 80, 76           none                  coarse 0 to 3, 32 in each
3      relax       coarse 0 to 3 14, 16, 16, 14           coarse 0 to 3, 8 in   coarse 0 to 3, 8 in each
                                                          each
3      residual    as the relaxation                      as the relaxation     coarse 0 to 3, 2 in each
3      correction  coarse 0 to 3 18, 20, 20, 18           none                  coarse 0 to 3, 8 in each
4      relax       coarse 0 to 3 3, 4, 4, 3               coarse 0 to 3, 2 in   coarse 0 to 3, 2 in each
                                                          each
=====  ==========  =====================================  ====================  ===========================

At LANES = 2 the level-0 relaxation and residual read 496 words from fine
banks 0 and 7 and 512 from the others, and the level-0 correction reads 752,
768, 768 and 752 from coarse banks 0 to 3. A tile runs the passes of section
8.3. One level-0 relaxation is a zero start, and so is the first relaxation
of every visit to levels 1 to 4.

The other units access the macros once for each word that they move. The
following table gives their accesses in one tile.

===================  ==========================================================
unit                 accesses per tile
===================  ==========================================================
RHS builder          256 writes to each bank of the tile's RHS buffer, and
                     8,192 writes and 8,128 reads of the line buffer (row 0
                     reads none)
height stream        256 reads of each fine bank
attribute extractor  one read of every word that holds a box pixel, so row r
                     of the box gives x1 div 8 - x0 div 8 + 1 reads of fine
                     bank r mod 8
===================  ==========================================================

The following table gives the totals of one tile at the reset values, with
four lanes.

===============  ==========================================  ============
banks            reads                                       writes
===============  ==========================================  ============
RHS buffer       7,168 in each bank                          256 in each
fine 0 to 7      14,688, 8,208, 8,208, 15,120, 15,120,       7,168 in each
                 8,208, 8,208, 14,688
coarse 0 to 3    13,404, 14,048, 14,048, 13,404              5,256 in each
coarse 4 and 5   7,168 in each                               1,024 in each
line buffer      8,128                                       8,192
===============  ==========================================  ============

8. Tile flow and sequencing
===========================

The sequencer (``tru_sequencer``) owns the two RHS buffers, issues the passes
of each tile's solve to the solver, and starts the output of the heights and
the record. Tiles are filled, solved and sent in the order in which they
arrive.

8.1 Buffer ownership
--------------------

Each RHS buffer is in one of four states. The following table gives the event
that enters each state and the unit that owns the buffer in it.

========  ==============================================  ==================
state     entered on                                      owner
========  ==============================================  ==================
free      rst, or the end of the tile's solve             none
filling   tile_start for this buffer                      RHS builder
full      tile_done for this buffer                       none (waiting)
solving   the start of its solve                          solver (reads)
========  ==============================================  ==================

Tiles fill buffers A, B, A and so on, and are solved in the same order, so the
buffer offered to the next tile (next_buffer) and the buffer solved next each
alternate, starting from A after rst. buffer_available is high when the buffer
offered to the next tile is free and the live configuration has been loaded
since rst. It is registered, and reflects a tile_start from the next cycle.

Each bank of a buffer takes the builder's writes unless the solver owns the
buffer, and then takes the solver's reads. The read data of the solving buffer
reaches the solver through one 2:1 select after the wrappers' read registers,
so the solver sees the wrapper timing of section 6.

8.2 Configuration copies
------------------------

Each buffer has its own copy of the whole configuration. While the buffer is
free its copy follows the live set, one cycle late. The copy stops in the
cycle of tile_start and keeps the set of the cycle before it until the buffer
is free again. The front end reads the copy from the cycle after the first
beat, before tile_start has been registered, so the copy that it uses, the one
that the solver uses and the one that goes to the attribute extractor are
the same.

8.3 Pass schedule
-----------------

A solve starts when the engine is idle and the next buffer to solve is full.
The sequencer then offers the passes of section 4.6 one at a time on
pass_valid and pass_ready, with the next pass presented in the cycle after a
pass is taken. The counts come from the tile's copy, where a value of 0 in V,
n_pre or n_bottom is taken as 1 and n_post may be 0. The following table
lists the pass fields.

===============  ===================================================================
field            value
===============  ===================================================================
pass_level       0 to 4
pass_kind        PASS_RELAX, PASS_RESIDUAL or PASS_CORRECT
pass_colour      0 for the red pass of a sweep, 1 for the black pass, 0 otherwise
pass_zero_start  1 on the first pass of the tile, and on the red pass of the first
                 sweep of every visit to levels 1 to 4
pass_buffer      the buffer that the tile owns, fixed for the whole solve
===============  ===================================================================

One V-cycle has 4 (2 n_pre + 2 + 2 n_post) + 2 n_bottom passes, which is 80
at the defaults, and a solve has V times as many.

8.4 Output phase
----------------

After the last pass has been taken, the sequencer waits three cycles, so that
solver_idle has fallen for that pass, and then for solver_idle. In that cycle
the solve ends. The buffer is freed, SOLVE_TIME is recorded, and the tile's
copy, its EARLY and MISSING flags and its tile number are held for the output.
In the next cycle a one-cycle start pulse goes to ``tru_hgt_out`` and
``tru_attr`` together. The attribute extractor sums the ring from the words
that the height stream reads, so no second pass over the ring is needed. The
readback port is driven by the attribute extractor while attr_rb_active is
high, and by the height stream otherwise.

The next solve starts only after the height stream has sent word 2,047, the
record has been accepted, and the attribute extractor reports idle. Until
then the next tile waits in its full buffer, the tile after it fills the
freed buffer, and a fourth tile waits at the detector stream.

8.5 Tile count and status
-------------------------

The tile counter holds the records accepted since rst, modulo 256. The record
of a tile carries its low six bits as they were before that record, so the
first tile after rst has TILE 0. The counter, the EARLY, MISSING and PIT bits
of the last record, and the SOLVE_TIME of the last solve to end form the
status that goes to the pclk side as section 9.2 gives.

SOLVE_TIME counts the clk cycles from the first cycle in which the tile's
first pass is offered up to the cycle in which the solve ends, both included.
It stops at 16,777,215.

The clk side copies the status into its held registers and flips its toggle
together, and then keeps the held status unchanged for 64 clk cycles
(45.7 ns), longer than the four pclk periods that the pclk side needs to see
the toggle and copy. A status change during those cycles is sent when they end,
with the status as it is then. The pclk side likewise holds the held
configuration for four pclk periods after each configuration toggle. Every
COMMIT access stores the shadow set as it stands at that access. A COMMIT
that comes sooner than four pclk periods after a toggle waits until they have
passed and is then copied from that stored set, so shadow writes made after a
COMMIT act only at the next COMMIT. The toggles that follow either reset start
the count, and so does the toggle of every COMMIT, which flips one pclk period
after its copy. A COMMIT at the least spacing of the interface specification,
section 2.5, can therefore be held back too.

8.6 Unit clock gates
--------------------

The units outside the solver have one clock gate each. The sequencer, the
crossings and the APB registers are not gated, since their clocks are needed
in nearly every cycle. The following table lists the enables. Every gate is
also enabled while rst is high, and by scan_en.

================  ======================================================================
unit              enabled while
================  ======================================================================
tru_frontend      det_valid is high, in the cycle after that, a buffer is filling, or
                  buffer_available is high while det_ready is low
tru_rhs_builder   pix_valid is high, or a buffer is filling
tru_hgt_out       the output phase runs, from the start pulse to the end of the record
tru_attr          the output phase runs, from the start pulse to the end of the record
================  ======================================================================

The last condition lets det_ready rise when a buffer comes free, without
waiting for det_valid.

8.7 Reset
---------

rst frees both buffers, stops the engine and the pass command, ends the output
phase, and clears the tile counter, the status and SOLVE_TIME. The buffers'
copies and the output copy are not reset, because nothing reads them before
a tile starts. buffer_available stays low after rst until the live
configuration has been loaded, so the first tile after rst_n always runs on
the committed set.

9. Resets and clock-domain crossings
====================================

9.1 Resets
----------

rst_n resets the clk domain and presetn the pclk domain. Both are active low,
asserted asynchronously and released through a two-stage synchronizer of their
own domain (tru_sync). Every other register is reset synchronously from the
synchronizer output, or not at all in the datapath, so every functional flop
is scannable. Every clock gate is enabled while its domain's reset is asserted,
so a synchronous reset reaches registers behind a gate that was closed.

============  ===========================  ==================================
reset         minimum length               covers
============  ===========================  ==================================
rst_n         16 clk periods (11.4 ns)     synchronizer, gate latch, deepest
                                           clk reset pipeline
presetn       4 pclk periods (40 ns)       synchronizer and the pclk
                                           registers
============  ===========================  ==================================

No port accepts a transfer while the logic behind it is in reset. det_ready,
hgt_tvalid and att_valid are each ANDed, after their flop, with the clk reset
synchronizer output, which falls with rst_n without waiting for an edge.
apb_pready is low while the presetn synchronizer holds the pclk registers in
reset, so an access phase then waits. Outside reset apb_pready is 1 and every
access completes in its first access-phase cycle.

A reset of the clk domain alone (rst_n):

* abandons every tile in flight. Heights and records not yet accepted are lost,
  both RHS buffers become free, and the tile counter restarts at 0.
* keeps the pclk registers. After release, det_ready stays low until the clk
  side has loaded the held configuration by a toggle that the pclk side sends
  after it has seen the release (section 9.2). A tile therefore never starts on
  reset-value calibration while another set is committed.

A reset of the pclk domain alone (presetn):

* returns every APB register, shadow and held, to its reset value, and the pclk
  side then sends one fresh toggle, so the clk side loads the reset-value set.
  Tiles already started keep the configuration they captured.
* leaves the clk domain running. STATUS reads the reset values until the clk
  side answers the fresh toggle with a status toggle of its own.

9.2 Configuration and status crossings
--------------------------------------

Configuration crosses from pclk to clk as held data qualified by a toggle.
Software writes the shadow registers, then writes COMMIT. COMMIT copies the
whole shadow set into the held registers in one pclk cycle and flips the
configuration toggle in the next. The clk side synchronizes the toggle in two
stages, and on a change copies the whole held set into its live configuration.
The held set does not change for at least four pclk periods after a toggle, so
the clk side copies stable data.

The pclk side also flips the toggle once after the end of either reset. It
sees rst_n through a reset synchronizer of its own (rst_n asserts it
asynchronously, so a pulse between two pclk edges is not missed). The clk side
keeps the synchronized toggle as its reference while in reset, so a toggle
that was in flight is taken only once the fresh one arrives.

The live configuration is captured at the first beat of each tile and kept with
the RHS buffer that the tile fills. The front end uses it while the tile scans
in, and the solver and the attribute extractor use the same copy when they own
that buffer, so one tile never mixes two configurations and never sees a
half-written set. A COMMIT applies to every tile whose first beat is accepted
later than 8 pclk periods plus 8 clk periods after the COMMIT access, also
when it is held back (section 8.5).

Status (tile count, the flags of the last record and the last solve time) returns from clk to pclk
the same way: held in clk registers, qualified by a clk-side toggle that flips
when the status changes and after every configuration load.

10. Clocking
============

The block has two clocks, which are asynchronous to each other in function.
The following table lists them.

=====  ======  ==========  ======================================================
clock  port    period      clocks
=====  ======  ==========  ======================================================
clk    clk     714 ps      every unit, the 31 SRAM macros, the clk-side crossing
                           registers and the clk reset synchronizer
pclk   pclk    10 ns       the APB registers, the pclk-side crossing registers
                           and the two pclk reset synchronizers
=====  ======  ==========  ======================================================

10.1 Clock tree
---------------

The clk pin is placed on M7 at the centre of the north edge. A trunk net is a
clock net that drives a clock buffer or inverter, whether or not it also
drives clock gates or registers. Trunk nets are routed on M6 and M7 only, at
double spacing, on tracks that also keep double spacing from the reserved
tracks: track 2 of each group of four on M7, and track 2 or 3 of each group of
five on M6. They reach the pins of their loads by via stacks. The pclk tree
follows the same trunk rules.

The tree is built by the layout tool's tree builder from the pin, with
BUFx16f to BUFx4f buffers and a skew bound of 40 ps, and every net behind a
clock gate is handed to it. The trunk rule is then put on every trunk net
(166 on the current layout). The trunk stage draws every trunk net (section
10.2), and the router routes only the leaf nets and the rest of the design.

Hold is repaired after the tree at both corners with a 5 ps margin, and once
more on the extracted routes with 10 ps. The kit's delay cells (HB1xp67 to
HB4xp67) are barred from every other step but serve these repairs, and the
scan chains are put in order of the built tree ahead of them (section 14.1).
Of the 5,654 delay cells and buffers that the repair adds, 4,484 serve SRAM
inputs, since the SRAM view asks for 50 ps of hold at every corner
(run record "Hold buffers").

10.2 Drawn trunks
-----------------

The clock enters at the clk pin, on M7 at the centre of the north edge
(x = 173.456 um, M7 column 2710), over the north macro row. The tree builder
puts its root buffer at the top of the core in the macro channel nearest the
pin, and its first levels fan out over the macro rows and into the street,
where the unit and lane clock gates, the leaf buffers and the macros' clock
pins lie. The gates and the macro pins face the street, so every trunk net
ends in the street or in a macro channel. The trunk stage (flow/trunk.tcl)
runs after the clock tree stage and ahead of global routing. It finds the
trunk nets by query, walking from each clock port through buffers, inverters
and clock gates, and takes every net that drives a clock buffer or inverter,
whichever step made it. It then draws each of them as fixed wires and vias
on the trunk tracks. The buffers stay where the tree builder placed them.
Every cell on a trunk net is marked firm and not to be touched, so that later
repair and legalization neither move nor resize it under its drawn stacks.

The following table gives the tracks that carry trunks. Rows count M6 tracks
and columns M7 tracks from 0 at 16 nm from the die's lower and left edges,
both at a pitch of 64 nm.

=====  ===========================  ======================================================
layer  trunk tracks                 nearest other shapes
=====  ===========================  ======================================================
M6     rows k with k mod 5 = 2, 3   reserved row two pitches away (96 nm gap)
M7     columns k with k mod 4 = 2   reserved column two pitches away (96 nm gap), except
                                    the columns of the supply stacks, which are left out
=====  ===========================  ======================================================

The supply stacks stand under the M9 strap centres, on columns k mod 64 = 2
(every 4.096 um), and over the macros also on columns k mod 16 = 2 (every
1.024 um, the two nets in turn). These columns are left to the supply, and every other
trunk column is 256 nm or more from a stack's M7 pad. The clk and pclk pins
lie on columns 2710 and 2870, which are trunk columns and no stack columns.
On M6 every stack has a 70 nm pad on a free row next to each rail, so the
rows are read from the layout: the stage collects every supply shape, pin,
blockage and cell pin on M6 and M7 and accepts a trunk box only where the
Euclidean distance between its rectangle and the nearest shape of another
net is 64 nm or more. Trunks already drawn count as such shapes, so double
spacing holds by construction between trunks, to the stacks and to the
reserved tracks. Rows 2 and 3 of a group are adjacent, so a trunk on one of
them bars the other over its span. Before any trunk is drawn, 106 of the 688
trunk rows in the street are free of stack pads over its whole width, and
most others are barred only at a few columns.

Each net is drawn as a bus on one M6 row with an M7 drop and an M6 stub to
every pin whose stack lands on another row. The bus row is the free one
nearest the median landing row of the net's pins. Each pin gets a column of
its own, preferably on the side of the pin away from its cell's centre, and a
drop lands at least two rows from the bus. A port on M7 drops straight from
its pin. A change of row always runs on M7 and a change of column on M6, so no
trunk needs a step of one track. Nets are drawn in order of their span, the
smallest first, and every drop and stub is checked against all that is drawn
or reserved, the stubs of the net's other pins included.

The via stack at a cell pin climbs in one column with a short jog on each of
M2, M4 and M6, because the vertical layers have different grids. V1 lands on
the M1 pin strip at a middle M2 track of the row (81 to 189 nm above the
row's lower edge, clear of the M2 rails), M2 jogs to one of the two nearest M3
tracks, M3 to the nearest M4 track, M4 to an M5 track up to five tracks to
either side, and M5 climbs to the landing row, where V5 meets the stub or the
bus. A clock gate's CLK pin is on M2, so its stack starts with V2, and its
GCLK output is an M1 strip like a buffer's. Every piece below M6 must lie
within 0.2 um of its pin, which is the stack allowance of the trunk check,
and a candidate outside it is dropped. Each piece is at least as long as the
layer's minimum area needs. A stack keeps 36 nm on M2 and M3 and 48 nm on M4
and M5 from supply shapes, cell pins and every other stack, its own net's
included. Every pin's stack, landing and stub are reserved before any bus is
drawn, so that no bus can take the few rows inside a pin's reach. A net whose
pins cannot all be drawn stops the stage with an error, since the router
would take it below M6.

The router keeps only the LEF spacing from wires that it did not draw itself,
so the stage also lays keep-out bands beside every trunk shape while the other
nets route. A side band starts 49 nm from the shape and runs 56 nm past each
of its ends, and an end band starts 52 nm ahead of an open line end. Both
reach 64 nm, which bars the next track, and both lie outside the end-of-line
rules of M6 and M7. A band is cut back wherever it would come within the
minimum spacing of another shape or into the end-of-line zone (64 nm ahead,
48 nm aside) of another trunk line end. The final stage removes the bands, so
that extraction, the routing check and the GDS see the drawn trunks as
ordinary fixed routing.

The tree must meet the targets of section 10.4 at every corner. Insertion is
the latest late arrival over every flop and macro clock pin, with the 5% late
derate of the constraints, and skew is the spread of the late arrivals. The
macro pins' load comes from the abstract SRAM view, so their arrivals are
estimates. The following table gives these figures on the final layout
(run record "Drawn clock trunk").

============================  ======  ========  ========
figure                        target  SS        FF
============================  ======  ========  ========
insertion, pin to the leaves  380 ps  349.3 ps  221.4 ps
skew                          60 ps   40.1 ps   31.8 ps
============================  ======  ========  ========

The drawn trunk nets hold 15.07 mm of wire, 1.59 times their half
perimeters. Against the routed tree of release 1.0 (343.0 ps and 39.2 ps at SS
on the final layout of 0d223c3), the drawn trunk adds about 6 ps of
insertion at SS.

10.3 Clock gates
----------------

Each unit and each solver lane has one clock gate (``tru_clock_gate`` around
the kit cell ``ICGx2_ASAP7_75t_R``). Its test enable is ``scan_en``, so every
gate is open in shift, and it is enabled while its domain's reset is asserted.
Every net behind a gate is handed to the tree builder. A gate and its buffers
put about 100 ps more on a gated flop than on a macro pin fed from the same
tap, so the macro pins and the ungated leaves get matching delay.

10.4 Targets
------------

The tree must meet the following targets at every corner. They are measured
over every flop and every macro clock pin by the project's own script. Clock
gates are earlier than their flops by design, so they are judged by the
gating checks and not by the skew figure.

===============================  ==========================================
figure                           target
===============================  ==========================================
clk insertion delay              at most 380 ps
clk skew                         at most 60 ps
port registers                   within 30 ps of the mean clk arrival
clock uncertainty                25 ps setup, 8 ps hold, both clocks
===============================  ==========================================

10.5 Timing modes
-----------------

Sign-off times two modes, and the flow a third set of constraints. The
following table shows how each one treats the clocks and the scan controls.

=====  ============================  ====================  ===================
mode   clocks                        scan_en, scan_mode    port budgets
=====  ============================  ====================  ===================
func   clk 714 ps and pclk 10 ns,    0 by case analysis    the budgets of the
       asynchronous                                        interfaces
shift  clk and pclk 10 ns, in phase  1 by case analysis    3.0 ns each way on
       from one tester clock, timed                        every port
       as synchronous
flow   as func                       free, so that hold    as func, with the
                                     repair sees the       scan ports at 3.0 ns
                                     shift paths           within a 10 ns bound
=====  ============================  ====================  ===================

Budgets count from the mean clock arrival at the registers. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. Cell and net
delays take a 5% derate early and late. The SRAM macros take 10% on their
delays and checks, because their model is typical only, and figures that rest
on it are estimates.

No path between clk and pclk is cut. The paths into the first stage of each
toggle synchronizer, from pclk into the live configuration and from clk into
the captured status are bounded to 714 ps without clock latency, and their
hold checks are dropped, because the receiving edge has no fixed phase to the
launching one. The reset ports rst_n and presetn get the same bound. These
exceptions are the same in both modes. In shift the clocks are synchronous,
but ``scan_en`` deselects the D pins that the crossings reach, and the one
chain that passes from clk to pclk flops does so through a lockup latch that
is timed normally.

The block is signed off as one level, so flat timing across a hierarchy does
not apply to it. Its timing views (integration notes) are for the chip.

11. Floorplan
=============

The block is one flat partition whose outline follows from the first
synthesis. The core area is the standard-cell area of the synthesized netlist
plus the 42,496 um2 of the 31 macros, divided by the starting utilization of
0.60, at a width-to-height ratio of 1.2. The floorplan script computes it from
the netlist each time it runs and rounds the width up to the site (0.054 um)
and the height up to the row (0.270 um). The die adds a margin of 2.16 um on
every side, which is a whole number of sites, rows and M4 tracks, so that the
rows, the macro pins and the edge pins share one grid.

11.1 Outline
------------

The core is sized from the synthesis of the frozen RTL (LANES = 4), and a
later RTL change keeps it, so the outline that the chip plans for stays the
same. The following table gives the outline and the current netlist in it.

=========================  ============  ==========================================
quantity                   value         derivation
=========================  ============  ==========================================
frozen RTL, cell area      16,219 um2    LEF sizes of its 111,297 synthesized cells
core area                  97,891 um2    (16,219 + 42,496) / 0.60
core                       342.684 x     width rounded to sites, height to rows
                           285.660 um
current netlist            112,848       synthesized cells, 16,481 um2, scan flops
                                         not yet swapped in
starting utilization       60.25%        (16,481 + 42,496) / 97,891, within 1%
                                         of 60%
die                        347.004 x     core plus 2.16 um each side
                           289.980 um
macro channel              11.49 um      (342.684 - 15 x 16.720) / 8, at least 7 um
street                     117.6 um      core height less the two macro rows
=========================  ============  ==========================================

The script stops if the channel comes out under 7 um.

11.2 Macro rows
---------------

The macros stand in two rows of fifteen along the north and south edges of the
core, with the street between them. Every fakeram pin lies on the west edge of
the master (M4), with the clock, enables and address at its top end. Each
pair of macros faces one channel, and the fifteenth macro at the east end has
a channel of its own on its west side. Back-to-back macros abut. The north row
is mirrored, so that in both rows the clock and address pins sit at the street
end of their channel. The macros are found by instance name.

The following table gives the slots from west to east.

======  ========================  ========================  ======  ======
slot    north row                 south row                 north   south
======  ========================  ========================  ======  ======
0 - 7   u_rhs_a_bank[0] to [7]    u_rhs_b_bank[0] to [7]    R180 /  MY /
                                                            MX      R0
8 - 11  u_fine_bank[0] to [3]     u_fine_bank[4] to [7]     R180 /  MY /
                                                            MX      R0
12, 13  u_coarse_bank[0], [1]     u_coarse_bank[3], [4]     R180 /  MY /
                                                            MX      R0
14      u_coarse_bank[2]          u_coarse_bank[5]          MX      R0
======  ========================  ========================  ======  ======

Even slots below 14 turn their pins east (R180, MY) and odd slots west (MX,
R0). The north row is lowered by up to 0.05 um so that its mirrored pins lie
on the M4 track grid. The line buffer (u_line_buffer, MY) is placed against
the west core edge, 4.32 um below the north row, with its pins facing the
street. Every macro is locked.

11.3 Keep-outs, rows and taps
-----------------------------

Rows are cut 1.0 um beside and 1.08 um above and below every macro. The
channel rows are 9.5 um long. Well taps are placed every 25 um, with a tap
cell at each end of every row. Rows under 14 um get a tap at each end that
has none, which the kit's own tap insertion left at none in the current
floorplan.

11.4 Pins
---------

Every port is placed by the floorplan script in a fixed order. West and east
pins lie within the street, so that no port wire crosses a macro on M4.

The following table gives the pin placement.

=====  =======================================  =====  =========  ===========================
edge   ports, in order                          layer  pitch      centre
=====  =======================================  =====  =========  ===========================
west   det_valid, det_ready, det_last,          M4     0.48 um    between the south row and
       det_data[55:0]                                             the line buffer
east   hgt_tvalid, hgt_tready, hgt_tlast,       M4     0.48 um    street centre
       hgt_tdata[127:0], att_valid,
       att_ready, att_data[63:0]
north  rst_n, APB ports, presetn                M5     0.96 um    die centre
north  clk, pclk                                M7     10.24 um   die centre, M7 tracks of
                                                                  index 2 modulo 4
south  scan_en, scan_mode, scan_in[23:0],       M5     0.96 um    die centre
       scan_out[23:0]
=====  =======================================  =====  =========  ===========================

11.5 Placement
--------------

Placement is timing driven at a target density of 0.70, with one empty site
on each side of the padded masters (section 13). Each port gets a buffer, and
design repair fixes slew, capacitance and fanout before legalization.

The following table gives the placed design of commit 0d223c3 at SS,
0.63 V, 100 C, with ideal clocks, 25 ps setup uncertainty and the 5% derates
of the constraints. Slack figures rest on the typical-only SRAM model and are
estimates.

======================  ===========  ========================================
quantity                value        note
======================  ===========  ========================================
placed cells            136,524      taps, port buffers and repair included
cell area               19,326 um2   scan flops included
utilization             63.2%        cells, taps and macros over the core
setup WNS (clk)         -41.6 ps     stage-1 sums of lane 1
setup TNS               -0.421 ns
======================  ===========  ========================================

11.6 Floorplan check
--------------------

scripts/check_floorplan.tcl holds the placed database to this section. It
fails on any of the following:

* a core aspect ratio off 1.2 by 0.01, or a starting utilization off 0.60 by
  0.01;
* a placed utilization of 85% or more;
* a macro in the wrong slot or orientation, or a channel under 7 um;
* a standard cell inside a macro keep-out;
* a port on the wrong edge or layer, or a west or east pin outside the street;
* signal layers other than M2 to M7, or a signal pin above M7;
* a plain DFFHQN flop left, or a scan flop whose SE is not driven from
  scan_en through buffers.

``make check_floorplan_bad`` runs the check on tests/cases/floorplan_bad.tcl,
which turns u_fine_bank[0] away from the street and moves det_valid to the
east edge, and passes only if the check fails.

11.7 Size
---------

At LANES = 4 the block holds about 113,000 synthesized cells and 132,000
routed cells, besides its 31 macros (112,848 and 132,263 at df7e3bd). The
requirements estimated 80,000 instances, which was low on two counts. The
solver alone takes 60,449 synthesized cells (54% of the netlist), 29,545 of
them in its four lanes, and the layout adds 17% to the synthesized count, most
of it repair and hold buffers. The planned size is therefore about 111,000
synthesized and 130,000 routed cells. The tables of this section are those of
the final database of commit 0d223c3, before the stored COMMIT set of the
register block added 248 flops and 262 um2. ``make size_account``
(scripts/size_account.tcl) measures them again from the netlist and stage
databases of the build and writes build/culebra_tru/size_account.rpt.

The following table gives the synthesized netlist by unit, with areas at the
LEF sizes of the cells. Registers and clock gates are counted by their
hierarchical names, which the flat netlist keeps. Every other cell is counted
with the unit whose registers and macros it drives, found by tracing its
outputs forward through the logic.

================================  =======  ==========  ======
unit                              cells    area um2    flops
================================  =======  ==========  ======
u_frontend                        12,683   1,849.3     2,403
u_rhs_builder                     1,795    285.2       629
u_rhs_buffers                     10,927   1,708.2     4,280
u_solver.g_lane[0]                7,908    1,097.2     1,073
u_solver.g_lane[1]                7,838    1,082.0     1,073
u_solver.g_lane[2]                6,933    969.8       944
u_solver.g_lane[3]                6,866    971.1       944
u_solver, rest                    30,904   4,675.4     9,693
u_attr                            16,027   2,173.3     2,681
u_hgt_out                         3,831    615.1       1,217
u_sequencer                       2,123    334.1       680
u_apb_regs                        1,723    278.4       575
u_cdc                             638      124.4       296
reset synchronizers, clock gates  33       6.3         6
top glue                          1,068    49.5        1
total                             111,297  16,219.2    26,495
================================  =======  ==========  ======

A cell that drives registers of several units counts with the rest of the
solver where all of them lie in the solver (818 cells), and with the top glue
otherwise (1,038 cells). Nearly all of the latter are the inverters behind
registers whose loads lie in several units, such as the held and live
configuration, because the flops of the netlist have an inverted output only.
The 62 cells that drive ports alone count with the unit that drives them. No
second synthesis is made, so the totals are those of the flat synthesis,
111,297 cells and 16,219.2 um2. Lanes 0 and 1 hold 129 flops more than lanes
2 and 3, the level-4 right-hand side (128) and its level flag, because only
they work on level 4. The flops are the 26,489 later scan flops and the six
synchronizer flops.

The following table gives the cells, taps and fillers after each stage.
Cells leave out taps, fillers and the macros. The stitching stage is not
counted apart, and its cells appear with the clock tree.

=========================  =======  ==========  ======  =========
stage                      cells    area um2    taps    fillers
=========================  =======  ==========  ======  =========
synthesis (1_synth.v)      111,297  16,219.2    0       0
scan swap (5_scan)         111,297  18,150.2    13,760  0
placement (6_place)        122,764  18,924.8    13,760  0
clock tree (8_cts)         128,576  19,807.0    13,760  0
global route (9_groute)    129,176  19,950.5    13,760  0
detailed route (10_route)  129,906  19,993.0    13,760  0
final (11_final)           129,907  19,993.1    13,760  1,110,776
=========================  =======  ==========  ======  =========

The following table gives the growth from the synthesized netlist to the
final layout by class. A class is found by the master and by the name that
the flow's steps give their cells (hold*, clkbuf_*, rebuffer*, load_slew*,
remap*, input* and output*, scan_in_buffer_* and scan_lockup_*, and the ECO
buffer presetn_input*). A cell that fits no class would count as other, and
the classes must add up to the final layout.

=========================================  =========  ========  ===============================
class                                      cells      area um2  added at
=========================================  =========  ========  ===============================
synthesized netlist                        111,297    16,219.2  synthesis
scan swap, DFFHQN to SDFH (26,489 flops)   0          +1,931.0  scan swap
resizing of 26,208 synthesized cells       0          +113.7    placement and later repair
synthesized cells removed by repair        -1,198     -119.1    placement (862), clock tree
                                                                and global route stages
port buffers                               +334       +25.9     placement
tie cells, one for each load               +81        +3.5      placement
repair buffers                             +12,194    +1,083.4  placement (11,914), clock tree
                                                                and global route stages
gates rebuilt by setup repair              +502       +55.9     clock tree and global route
                                                                stages
scan stitching buffers and lockup latch    +25        +2.4      stitching
clock tree buffers (no inverters)          +1,017     +232.9    clock tree
hold buffers                               +5,654     +444.2    clock tree stage (4,557),
                                                                global route (367), detailed
                                                                route (730)
ECO buffer                                 +1         +0.1      ECO
other                                      0          0
final layout                               129,907    19,993.1
taps, not in the cells                     13,760     401.2     taps
fillers, not in the cells                  1,110,776  31,457.8  final
=========================================  =========  ========  ===============================

Repair buffers are the largest class, at 9.4% of the final cells. Hold
buffers fell from 16,362 to 5,654 once the delay cells were freed for hold
repair and the chains were put in order of the clock tree (section 14.1 and
run record "Hold buffers"). Most of those left serve the SRAM inputs, whose
typical-only view asks for 50 ps of hold at every corner.

12. Power grid and static IR drop
=================================

The grid has two mesh layers and no supply strap on M2 to M7. The cell rails
run on M1 and M2, M8 carries horizontal straps and M9 vertical ones, and
single-cut via stacks join the rails and the M4 supply pins of the macros to
the M9 straps. The stacks cross M6 and M7 only on free tracks, so the grid
leaves the reserved tracks of section 13 clear.

12.1 Straps and rails
---------------------

The following table gives the layers of the grid.

=====  ===========  ==========  =========  ==========================================
layer  direction    width       pitch      placement
=====  ===========  ==========  =========  ==========================================
M1     horizontal   0.018 um    0.54 um    on every row boundary, VDD and VSS alternate
M2     horizontal   0.018 um    0.54 um    over the M1 rails, joined to them
M8     horizontal   1.760 um    6.40 um    per net, VSS 3.20 um above VDD
M9     vertical     1.760 um    8.192 um   per net, VSS 4.096 um right of VDD, centres
                                           on M7 tracks of index 2 modulo 4
=====  ===========  ==========  =========  ==========================================

M8 and M9 join at every crossing of the same net, with a cut pitch of
0.114 um. The M9 straps are the supply pins of the block. The M9 pitch is
below the 9.5 um channel rows, so that every channel row of each net crosses a
strap of its own net. The straps stay below 1.805 um wide, because the
technology LEF asks for two cuts in a via that reaches a wider wire from below,
and the stacks have one. The gap of 1.44 um between M8 straps keeps the 1 um
spacing of long M8 edges.

12.2 Via stacks
---------------

A stack is drawn wherever an M2 rail or a macro M4 supply stripe crosses an M9
strap of its net, 0.3 um or more from the end of the rail. Each layer pair has
one cut with metal sized to the layer's minimum area. The lower part (M2 to M5)
stands on the M5 track nearest the strap centre, and the upper part (M6 to M9)
on the strap centre, which is a free M7 track. The M6 pad sits on the free M6
track nearest the rail, and an M5 jog joins the two parts. Under an M8 strap
of its own net the stack ends on M8.

The upper part is moved along M5 to a further free track where its pads would
break a rule of M8 or M9. Upper parts in one strap column are kept apart, and
a stack that would land too near an upper part already in its column joins
that one instead. The M5 pieces of one column are drawn as a single wire
wherever they come near each other. The following table gives these rules.

=====================  ==========  ==============================================
rule                   value       reason
=====================  ==========  ==============================================
M8 pad to any strap    40 nm       unless wholly inside a strap of its own net,
                                   since a pad on the strap edge leaves a minimum
                                   step and a cut beside the strap's via array
M9 pad                 inside      no minimum step at the strap ends
upper parts in column  0.256 um    four M6 pitches, since one pitch breaks the V5
                                   to V8 cut spacing and the M8 pad spacing
M5 pieces joined       0.2 um      gap below which they form one wire, to avoid
                                   end-of-line spacing and keep-out faults
=====================  ==========  ==============================================

A macro draws its whole current through its M4 stripes, and the 128x64 line
buffer has only two M9 straps of each net over it. Each macro stripe therefore
also gets stacks in columns every 2.048 um between the M9 straps, which end on
an M8 strap of the net, at the nearest free M6 track inside that strap. The
columns of VSS are shifted by 1.024 um from those of VDD, and none lies within
0.512 um of an M9 strap centre, so that no two stacks share an M5 track.

The current floorplan has 74,096 stacks with 45,880 upper parts. All supply
shapes of both nets are connected, the reserved-track check finds no shape
near a reserved track after the grid is built, and the router reports no
fault on either supply net.

12.3 Static drop
----------------

The limit is 3% of 0.70 V on each rail. The sources are the points on the M9
straps under each bump's 16 um pad, with the bumps of each rail at a pitch of
50 um, VDD from (25, 25) um and VSS from (50, 50) um of the die's lower left
corner. VSS thus has a band of about 50 um along the west and south edges
without a bump, which is close to the worst alignment a 50 um pitch allows, and the
grid is sized for it.

Each macro draws its Liberty power plus the figure of the limits (3 mW for a
256x128 macro, 1.5 mW for the line buffer), and the kit's model gives the line
buffer the same internal power as a 256x128 macro on a quarter of the area.
The macros so draw about two thirds of the block's 0.27 to 0.29 W, and they
and the west band set the worst drop, not the rails under the cells. The first
estimate of this section, 0.9% for a uniform 2.5 W/mm2, missed both.

The layout tool's own analysis (``make ir_estimate``) reads the routed
database with the kit's sheet and cut resistances (M8 and M9 at M7's
0.40 ohm/sq, since the kit gives them none), the macros as above and the cells
at a switching activity of 0.15, and feeds the same points as sign-off. The
following table compares the two grids. Sign-off's figures come from its
whole runs, named in runs/.

=========================================  =====  =====  =========  =========
grid                                       VDD    VSS    sign-off   sign-off
                                           est.   est.   VDD        VSS
=========================================  =====  =====  =========  =========
M8 1.6 um at 19.2 um, stacks at M9 only    3.25%  6.26%  2.82%      5.10%
M8 1.76 um at 6.4 um, macro columns to M8  2.24%  2.74%  see runs/  see runs/
=========================================  =====  =====  =========  =========

The estimate reads 15 to 20% above sign-off, whose workload gives less cell
power. On the old grid the worst VSS points were the line buffer (35.7 mV)
and the west channel rows, fed sideways over 40 um of 1.6 um M8 straps. The
denser M8 mesh cuts that path to less than half its resistance, and the macro
columns triple the stacks under each macro. The chip-level grid adds its own
drop to the block's, so the integration notes give the bump pitch, pad size
and alignment that the figures assume.

13. Manufacturability rules
===========================

Three rules add to the kit's decks. Scripts in flow/rules/ read the kit's LEF
and track grid at build time and write the rule files under
build/culebra_tru/rules/, which the flow then reads.

13.1 Padding
------------

Every master with five or more LEF pins, supply pins included, keeps one empty
site on each side. The kit gives 489 of its 636 masters in the three Vt
flavours, which covers every flop, scan flop and clock gate and most logic
gates. The placement reads the list as padding, so legalization keeps the
sites free. Filler cells without devices may go into them later.

13.2 Clock trunks
-----------------

A trunk net is a clock net that drives a clock buffer or inverter, whatever
else it drives. The rule file limits these nets to M6 and M7 in global
routing and defines a rule with twice the minimum spacing on both layers
(0.064 um), which the tree step assigns to every trunk net. The trunk stage
then draws every trunk net on trunk tracks with its via stacks (section
10.2), so the router routes none of them.

13.3 Reserved tracks
--------------------

The following table gives the reserved tracks. Indices count from the die's
lower edge for M6 and its left edge for M7, on the kit's track grid.

=====  ===========  =========  ========  =========  ===================
layer  direction    offset     pitch     reserved   blockage
=====  ===========  =========  ========  =========  ===================
M6     horizontal   0.016 um   0.064 um  index % 5  0.032 um, whole die
M7     vertical     0.016 um   0.064 um  index % 4  0.032 um, whole die
=====  ===========  =========  ========  =========  ===================

Each reserved track gets a blockage of one minimum-width wire over the whole
die, which the router keeps its spacing to. No shape on M6 or M7 may come
nearer to such a wire than the minimum spacing (0.032 um, or 0.072 um for a
shape wider than 0.032 um). The clock pins and the power grid are placed to
this rule (sections 11.4 and 12.2).

scripts/check_reserved_tracks.tcl counts the wires, vias, pins and fill on M6
and M7 that break the rule, and fails on any. The power grid stage runs it on
the grid, and ``make check_tracks_bad`` runs it with a VDD strap laid on
reserved M6 track 25 (tests/cases/reserved_track_bad.tcl), where it must fail.

13.4 Checks of the final layout
-------------------------------

``make check_rules`` runs the three checks on the final database, and each
must read zero. The following table gives the checks, their bad inputs and
their figures on the final layout of the drawn trunk (run record "Drawn clock trunk",
version 7).

=================================  =====================================  ============================
check                              bad input (must fail)                  figure
=================================  =====================================  ============================
scripts/check_padding.tcl          a flop copy against a padded side      0 of 79,783 padded cells
scripts/check_trunk_layers.tcl     a 10 um M4 piece on a trunk net        0 um and 0 vias below M6 on
                                                                          166 trunk nets
                                   a wire one minimum spacing beside a    0 of 5,541 trunk shapes on
                                   trunk on M6                            M6 and 0 of 3,339 on M7
                                                                          under 0.064 um, 0.066 um at
                                                                          the least
scripts/check_reserved_tracks.tcl  an M7 wire on a reserved track         0 of 7,443,945 shapes
=================================  =====================================  ============================

The trunk check takes every clock net that drives a buffer or inverter as a
trunk, and counts wire below M6 except within 0.2 um of one of the net's pins,
which is the via stack at the pin. Before the trunk stage the router made two
kinds of such pieces: steps of one M6 track through M5 and M4 beside supply
stack pads and signal wires, and landings 0.25 to 0.45 um from clock buffer
pins (run record "Trunk layers and spacing"). The drawn trunk has neither, because a change
of row runs on M7 and every stack is drawn inside its pin's reach.

The same script measures the double spacing of the trunks. Every trunk wire
on M6 and M7, and every M6 or M7 enclosure of a trunk via, must keep twice the
layer's minimum spacing in the technology LEF (0.064 um on both layers) from
every shape of another net on its layer. Such neighbours are signal and clock
wires and their vias, other trunks, supply straps and via stacks, pins,
blockages (the reserved tracks among them), fill and cell geometry. Shapes of
the trunk's own net, its via stacks and pins included, are not neighbours,
whatever their distance. The spacing is the distance between the two
rectangles, so side, end and corner gaps all count. For each layer the check
prints the trunk shapes checked, the smallest spacing found and the shapes
short of the limit with the worst ten, and its log lists every short pair. It
fails on any short shape, and on a layer without trunk shapes.
``make check_trunk_spacing_bad`` adds a 1 um M6 wire of a new net one minimum
spacing above the longest M6 piece of clknet_0_clk
(tests/cases/trunk_spacing_bad.tcl) and passes only if the check lists that
wire short exactly once, against that trunk. The drawn trunk keeps the
spacing by construction from everything that exists when it is drawn, and the
keep-out bands of section 10.2 keep the router's wires away.

The project's own scripts also measure the following figures, each with a
bad input on which it must fail.

================================  ==========================================  =====================
check                             limit                                       figure (0d223c3)
================================  ==========================================  =====================
scripts/check_vt_share.tcl        SLVT at most 25% of the standard cells,     17.0% of 129,907
                                  fill, taps and macros left out              (LVT 32.7%,
                                                                              RVT 50.3%)
scripts/check_outline.tcl         starting utilization 0.60 and core ratio    0.600 and 1.200:1
                                  1.2, each within 0.01 and 0.02
scripts/check_clock.tcl           insertion at most 380 ps, skew at most      343.0 ps, 39.2 ps
                                  60 ps, at SS and FF                         at SS
================================  ==========================================  =====================

RVT outnumbers LVT in the routed cells. Synthesis already maps 55,466 of its
111,297 cells to RVT (41,403 LVT, 14,428 SLVT), since it takes RVT on paths
with slack. The hold delay cells are RVT too. The plan names LVT as the main
Vt, so this is a deviation, left as it is because every timing and power
figure meets its limit with it.

14. Scan
========

Every functional flop is a scan flop (SDFH) in one of 24 chains, whose lengths
differ by at most one. In shift mode scan_mode and scan_en are 1, and clk and
pclk come from one 100 MHz tester clock, in phase at the ports. A chain keeps
to one clock domain, but may pass once from clk to pclk flops through a lockup
latch. No chain ends on the first stage of a synchronizer. scan_en has its own
buffer tree.

scan_mode is read by no logic. Shift is selected by scan_en alone, which also
drives the test enable of every clock gate, so that every gated clock runs
while the chains shift. The port is kept for the chip's test-mode
pin, and the constraints hold it at 0 in func and at 1 in shift.

The six asynchronous flops of the three reset synchronizers (u_rst_sync,
u_clk_reset_sync and u_presetn_sync, two stages each) have no scan twin in the
kit, because no scan flop has an asynchronous reset. They stay out of the
chains, and their outputs are held by the resets in test.

The flop swap runs after the floorplan and ties SE to scan_en and SI to the
flop's own output, so that no new path starts at SI before stitching. The RTL
ties scan_out to 0, and the stitching replaces that tie in the layout, which
is why the sign-off configuration lists the scan ports as inserted.

14.1 Stitching
--------------

flow/scan_stitch.tcl stitches the placed design (6_place.odb) into
7_stitch.odb. Each flop is given the clock port that its CLK net reaches
through the clock gates. The clk flops are split into 24 regions by repeated
cuts across the longer side of each region, one region for each chain, and the
region of chain 16 is cut toward the pclk flops. Each region is ordered along a
serpentine over horizontal stripes, up its west half and down its east half, so
that both ends of the chain lie on its south side. The regions are matched to
the scan_in pins west to east by position, so that the ends of neighbouring
chains do not cross. The pin order of section 11.4 puts scan_in[23] westmost,
so the chain numbers fall from west to east.

SDFHx1 has only a QN output, so every flop inverts the shifted bit. A chain of
odd length returns its input pattern inverted at scan_out, and a chain of even
length returns it unchanged.

Each scan_in port drives the first SI of its chain through a buffer placed at
the pin (scan_in_buffer_N). The last QN of each chain drives the scan_out port
buffer in place of the tie cell. A synchronizer first stage is placed directly
ahead of its own second stage, so that its output reaches no other stage and
no chain ends on it. Placement repair is run again for the new nets, and the
new cells are legalized with the padding of section 13.1. The chain list,
with the chain, position, instance, clock and cell of every element, is
written to build/culebra_tru/scan_chains.txt.

Stitched by location, most neighbours in a chain sit on different leaves of
the clock tree that is built later, and at FF each hop into a later leaf
needs hold delay. Once the tree is built, flow/scan_reorder.tcl therefore puts
the flops between two fixed points of every chain in order of falling clock
arrival at FF, leaf by leaf, and within a leaf along a nearest-neighbour walk
from the last flop placed. A hop into another leaf then goes to an equal or
earlier clock, which gains hold margin and costs only setup at the 10 ns
shift period. The fixed points are the chain ends, the lockup latch and its
two neighbours, links through a buffer and the synchronizer stages. Chain
membership, lengths, clocks and the lockup latch are unchanged, and the
chain list is written again with the new positions. The SI pins that need
hold delay fell from 1,160 to 16 at FF (run record "Hold buffers").

14.2 Chains as built
--------------------

The following table gives the chains as stitched, ahead of the reordering in
the clock tree stage.

=========================  ==================================================
quantity                   value
=========================  ==================================================
scan flops                 26,737 (25,914 on clk, 823 on pclk)
chains                     24
chain length               1,114 flops in 23 chains, 1,115 in chain 16
clock domains              clk only, except chain 16
chain 16                   292 clk flops, the lockup latch, then the 823 pclk
                           flops
lockup latch               scan_lockup_16 (DLLx1), clocked by the CLK net of
                           the last clk flop, transparent while it is low
flop to flop wire          44.0 mm in total, 1.5 to 2.9 mm a chain, 1.65 um
                           mean and 89.5 um longest step (placement centres,
                           Manhattan)
scan_en tree               1,403 SE nets, at most 39 SE pins a net
repair after stitching     71 buffers on 53 nets, 13 cells resized
setup WNS at stitching     -57 ps (-52 ps after placement), from the SI load
                           on each QN, with ideal clocks
=========================  ==================================================

The following table lists the flops that are left out of the chains.

=========================================  ===============  ==================
instance                                   cell             reason
=========================================  ===============  ==================
u_rst_sync.stage_1, stage_2                DFFASRHQNx1      asynchronous clear
u_clk_reset_sync.stage_1, stage_2          DFFASRHQNx1      asynchronous clear
u_presetn_sync.stage_1, stage_2            DFFASRHQNx1      asynchronous clear
=========================================  ===============  ==================

The path from the lockup latch to the first pclk flop exists only in shift,
where both clocks come from the tester clock. constraints/culebra_tru.scan.sdc
bounds it to the 10 ns shift period in the other modes, because clk and pclk
have no common period there. It must be read after the functional constraints
by every layout stage from the stitching on and by the functional sign-off
mode. Without it that path reads -148 ps of setup slack.

14.3 Shift simulation
---------------------

``make scan_shift`` reads the final netlist (build/culebra_tru/final.v), with
the reordered chains, the clock tree and the hold delay cells, and simulates
the shift in four states at 100 MHz, with clk and pclk driven by
one clock and scan_en and scan_mode held at 1. scripts/scan_cut.tcl reduces the
netlist to the cells that shift depends on: every scan flop, the lockup latch,
the clock gates, and the buffers and inverters that lead from scan_in,
scan_en, clk and pclk to them and from the chains to scan_out. D pins and
clock-gate enables are left open. The cells are simulated with the models in
tests/scan/cells.v, written from the kit's Liberty functions, because the kit's
Verilog models cover the RVT cells alone. Flop and latch outputs change 20 ps
after their clock, so that zero-delay clock gates cannot race the data.

tests/scan/scan_shift_tb.sv shifts a random pattern into all 24 chains for the
longest chain plus 512 cycles. From the cycle equal to its length on, every
bit at scan_out must equal the bit sent that many cycles earlier, inverted for
a chain of odd length, and an unknown value fails. The run reports the errors
of each chain and fails on any.

The following table gives the result on the final netlist of commit 0d223c3.

===================  ====================================================
target               result
===================  ====================================================
scan_shift           PASS, 24 chains, 512 or 513 bits checked a chain
scan_shift_bad       chain 7 fails (512 of 512 bits), the other 23 pass
===================  ====================================================

``make scan_shift_bad`` ties the SI of the flop at position 500 of chain 7 back
to its own QN (tests/cases/scan_broken_chain.tcl) and passes only if the
simulation fails on that chain alone. The simulation checks shift only. It
does not check capture, timing or the clock tree, which the sign-off shift
mode times.

15. Engineering changes
=======================

A released layout is changed only by a script that starts from the final
database of the release. The RTL and the stage scripts of the release stay as
they are, so that make rebuilds that database from the same commit and then
applies the change. The change writes its own database, DEF, netlist, GDS and
hand-off views into build/culebra_tru_eco, and it is signed off under its own
configuration, signoff/culebra_tru_eco.toml, with the limits of the block and a
frozen table whose start is the final DEF of the release, which the stage
that writes the final database writes beside it.

Release 1.2 carried one such change, on det_valid (section 15.2). Release 1.3
changes the RTL of the register block (run record "RTL freeze", section 3),
so its layout is built anew from the RTL by the stages of sections 11 to 14
and carries no change. The views of that layout agree with the block on every
arc (section 15.3), so the det_valid change is not needed. Its stage
(flow/eco_det_valid.tcl with flow/eco_det_valid.mk), its configuration and
its net comparison stay in the tree and run at commit 7b948a4. make no longer
builds them.

15.1 Port reconvergence
-----------------------

``make port_reconvergence`` (scripts/port_reconvergence.tcl) walks the nets
forward from every input port but clk and pclk, through every cell up to the
first registers, latches, SRAM macros and clock gates. Each cell with two or
more inputs in the fan-out of the same port is listed with the arrival from
that port at each of those inputs, the latest at SS and the earliest at FF, on
wires extracted from the database. The spread is the difference between the
latest and earliest of those inputs. An input without a timed path from the
port fails the report.

The following table gives the ports with listed cells on the final database of
release 1.3 (run record "APB registers and release 1.3").

=====================================  ==========  =======  ===========  ===========
port                                   cone cells  listed   SS spread    FF spread
=====================================  ==========  =======  ===========  ===========
apb_paddr[11:0]                        2327-2331   909-910  555.0-591.3  262.8-280.6
apb_psel, apb_penable, apb_pwrite      2209-2214   829-846  591.3 ps     267.3-277.4
apb_pwdata[0]                          1545        502      591.3 ps     264.2 ps
att_ready                              67          19       45.9 ps      16.4 ps
det_last                               61          3        21.0 ps      7.9 ps
det_valid                              66          18       48.2 ps      24.1 ps
hgt_tready                             367         159      56.2 ps      24.2 ps
=====================================  ==========  =======  ===========  ===========

No other input port reaches a cell on two inputs before its first register.
The APB cones include the stored COMMIT set, which every write data and
address bit reaches through the shadow registers' decode.

15.2 det_valid into port_valid
------------------------------

On the final database of release 1.1, synthesis had shared the gate that
forms det_valid AND NOT rst for det_valid_q with the port register
port_valid, so AND2 _157581_ in front of port_valid read det_valid on both
inputs. The timing model writer times two inputs that carry one signal as
switching together, which put the det_valid hold arc of the Liberty views
above the block at every corner. The change of release 1.2 moved input B of
_157581_ to NOT rst, so that the cell computed the same function with
det_valid on one input (run record "det_valid engineering change").

The layout of release 1.3 is placed and timed anew, and its det_valid arcs
lie within the view check's bounds at every corner without a change (section
15.3).

15.3 View arcs of the listed ports
----------------------------------

The listed ports need no change, because their Liberty arcs agree with the
block. APB inputs are timed on pclk with 4.0 ns budgets and reach the
register decode and the read multiplexer in both polarities. att_ready and
hgt_tready are the stall inputs of the two output streams, and det_last and
det_valid reach the close, accept and early terms of the tile tracking. The
following table gives the largest difference of any arc of each group of
ports between the views of release 1.3 and its routed database (``make
views_check``, run record "APB registers and release 1.3"). The check allows
2% or 3 ps.

=================  =========================  ==========  ==========  ==========
group              listed ports               SS          TT          FF
=================  =========================  ==========  ==========  ==========
detector           det_valid, det_last        0.62 ps     0.20 ps     0.25 ps
heights            hgt_tready                 0.53 ps     0.35 ps     0.40 ps
records            att_ready                  0.90 ps     0.41 ps     0.49 ps
apb                APB inputs                 0.78 ps     0.52 ps     0.48 ps
=================  =========================  ==========  ==========  ==========
