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

============  ==============================================================
operator      meaning
============  ==============================================================
``>>>``       arithmetic right shift of a two's-complement value (floor)
``satN(v)``   v clamped to the N-bit signed range, -2^(N-1) to 2^(N-1)-1
``usatN(v)``  v clamped to the N-bit unsigned range, 0 to 2^N-1
``rdiv(n,d)`` n/d rounded to the nearest integer, halves away from zero;
              0 when d is 0
``tdiv(n,d)`` n/d truncated toward zero; 0 when d is 0
============  ==============================================================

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
  slopes of zero, at one pixel a cycle, with ``det_ready`` low. The record's
  EARLY flag is set.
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

The record fields, their widths and saturation are given in the interface
specification, section 2.4.

6. Memories
===========

Every macro is single-ported, with one access a cycle. Read data is registered
at each macro before any bank select, and address, enables and write data come
from registers at the macro. Schedules are conflict-free by construction: no
arbitration sits in the solver loop.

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

.. section written with the solver RTL

8. Tile flow and sequencing
===========================

.. section written with the sequencer RTL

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
apb_pready is 1 and every access completes in its access phase.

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
later than 4 pclk periods plus 8 clk periods after the COMMIT access.

Status (tile count, the flags of the last record and its solve time) returns from clk to pclk
the same way: held in clk registers, qualified by a clk-side toggle that flips
when the status changes and after every configuration load.

10. Clocking
============

.. section written with the clock tree

11. Floorplan
=============

.. section written with the floorplan scripts

12. Power grid and static IR drop
=================================

.. section written with the power grid scripts

13. Manufacturability rules
===========================

.. section written with the rule scripts

14. Scan
========

.. section written with the scan scripts
