.. ======================================================================
.. interface.rst
.. Culebra-TRU ports, registers and transfer rules
.. ======================================================================

===============================
Culebra-TRU interface
===============================

1. Ports
========

Each interface sits on one edge of the block and is timed against one clock.
The following table lists every port of ``culebra_tru``.

==================  =====  ======  =====  ====================================
port                dir    width   clock  function
==================  =====  ======  =====  ====================================
clk                 in     1       --     main clock, 1,400 MHz
rst_n               in     1       --     clk-domain reset, active low
pclk                in     1       --     register clock, 100 MHz
presetn             in     1       --     pclk-domain reset, active low
det_valid           in     1       clk    detector beat valid
det_ready           out    1       clk    detector beat accepted
det_data            in     56      clk    segments A [13:0], B [27:14],
                                          C [41:28], D [55:42], unsigned
det_last            in     1       clk    beat is pixel 16,383 of the tile
hgt_tvalid          out    1       clk    height word valid
hgt_tready          in     1       clk    height word accepted
hgt_tdata           out    128     clk    eight heights, pixel 8w+i in
                                          [16i+15:16i], two's complement
hgt_tlast           out    1       clk    last word of the tile
att_valid           out    1       clk    attribute record valid
att_ready           in     1       clk    attribute record accepted
att_data            out    64      clk    attribute record (section 2.4)
apb_paddr           in     12      pclk   byte address
apb_psel            in     1       pclk   APB select
apb_penable         in     1       pclk   APB access phase
apb_pwrite          in     1       pclk   write access
apb_pwdata          in     32      pclk   write data
apb_prdata          out    32      pclk   read data
apb_pready          out    1       pclk   low while the pclk registers are
                                          in reset (section 3)
apb_pslverr         out    1       pclk   unmapped address
scan_en             in     1       --     scan shift enable, 0 in function
scan_mode           in     1       --     test-mode pin, read by no logic
scan_in             in     24      --     scan chain inputs
scan_out            out    24      --     scan chain outputs
==================  =====  ======  =====  ====================================

2. Streams
==========

2.1 Handshakes
--------------

The three streams transfer on a clock edge where valid and ready are both
high. A valid output, once high, holds its data until accepted, except through
rst_n, which drops it at once. det_ready may be high without det_valid. Inputs
are sampled only on transfer edges.

2.2 Detector stream
-------------------

Beats arrive in raster order, pixel p = 128 r + c, at up to one a cycle. The
first beat after reset, or after a tile has closed, is pixel 0 of a new tile.
A tile closes as the specification gives in section 3.1. det_ready is low:

* while rst_n or its synchronizer holds the clk domain in reset, and after it
  until the first configuration load;
* while the builder completes an early-closed tile by itself;
* when the buffer offered to the next tile is not yet free (specification,
  section 8.1), as when beats come faster than tiles are solved or the
  outputs are held back.

With four lanes, at one beat every four cycles (350 Mpixel/s) with outputs
always ready, det_ready never holds the stream back after the first tile is
in.

2.3 Height stream
-----------------

Each tile gives 2,048 words in raster order, row 0 word 0 first, with
hgt_tlast on word 2,047. Pixel 8w + i of the row is in bits 16i+15 to 16i.
hgt_tready may be low for any time. The heights of a tile leave before its
record.

2.4 Attribute record
--------------------

One 64-bit record follows each tile's heights. Its fields are given in the
following table.

=========  ========  =========================================================
bits       field     meaning
=========  ========  =========================================================
15:0       PEAK      peak height above the ring plane, sat16
39:16      VOLUME    sum of heights above the plane over the box, sat24
54:40      AREA      box pixels beyond the threshold, 0 to 16,384 (15 bits)
55         PIT       1 for a pit, 0 for a bump
56         EARLY     det_last came before pixel 16,383
57         MISSING   no det_last at pixel 16,383
63:58      TILE      tile count since rst_n, modulo 64, from 0
=========  ========  =========================================================

2.5 Meetings on one resource
----------------------------

The following table gives the outcome where requests can meet.

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
APB shadow write while a tile's first beat arrives     no effect on the tile: tiles read only the
                                                       live set, which changes only by COMMIT
COMMIT in the same cycle as a tile's first beat        the tile takes the old set or the new set
                                                       whole; which one is free (the toggle is
                                                       asynchronous)
less than 4 pclk periods between the access phases     software must not do this; the clk side
of two COMMIT writes                                   takes whole sets only, each as the shadow
                                                       registers stood at a COMMIT access
tile arrives while both RHS buffers are owned          det_ready stays low until a buffer frees
output stalled while the next tile completes           the next tile waits in its RHS buffer; its
                                                       solve starts once the stalled record is
                                                       accepted
hgt_tready and att_ready both low                      each waits; heights always leave first
APB access while rst_n holds the clk domain            completes at once: writes land in pclk
                                                       registers, STATUS reads the last status
                                                       received
rst_n during a tile                                    the tile and all in flight are dropped
APB access while presetn is low or in the 2 pclk       apb_pready stays low until the pclk
edges after it rises                                   registers leave reset, then the access
                                                       completes
COMMIT or first beat after a reset ends                det_ready rises once the reload of section
                                                       9.2 of the specification is done, within
                                                       8 pclk plus 16 clk periods of the later
                                                       release
=====================================================  ==========================================

3. Registers
============

The registers sit in the pclk domain and are reached by APB. apb_pready is
low while the pclk registers are in reset, from presetn falling
(asynchronously) until its two-stage synchronizer releases them at the second
pclk edge after presetn rises, and an access phase in that time waits. Outside
reset apb_pready is 1 and every access completes in its first access-phase
cycle. Addresses are byte addresses; bits not listed read 0 and ignore writes.
An access to an address not listed completes with apb_pslverr high, writes
nothing and reads 0. apb_prdata and apb_pslverr take the values of an access
at the end of its setup phase, and again at each pclk edge of an access phase
that waits, and keep them through the rest of the access phase and the pclk
cycle after it. After a pclk cycle with apb_psel low both are 0 until the
next setup phase ends. The following table lists the registers.

=======  ==========  ====  ==========================================================
offset   name        type  fields (reset value)
=======  ==========  ====  ==========================================================
0x000    ID          RO    [31:0] 0x54525531
0x004    BUILD       RO    [3:0] LANES, the number of solver lanes
0x010    GAIN_AB     RW    [15:0] gain A, [31:16] gain B, 4.12 unsigned (0x1000 each)
0x014    GAIN_CD     RW    [15:0] gain C, [31:16] gain D (0x1000 each)
0x018    OFFSET_AB   RW    [13:0] offset A, [29:16] offset B (0)
0x01C    OFFSET_CD   RW    [13:0] offset C, [29:16] offset D (0)
0x020    MATRIX_0    RW    [15:0] m00, [31:16] m01, signed (m00 = 1024, m01 = 0)
0x024    MATRIX_1    RW    [15:0] m10, [31:16] m11, signed (m10 = 0, m11 = 1024)
0x028    BOX         RW    [6:0] x0, [14:8] y0, [22:16] x1, [30:24] y1
                           (48, 48, 79, 79)
0x02C    SOLVE       RW    [3:0] V-cycles (4), [6:4] n_pre (2), [10:8] n_post (1),
                           [21:16] n_bottom (24)
0x030    ATTR        RW    [3:0] ring width R (4), [31:16] area threshold T (16)
0x040    COMMIT      WO    write with bit 0 set copies every shadow register above, as
                           it stands at the access, to the held set and sends it to
                           the clk domain; reads 0
0x044    STATUS      RO    [7:0] tiles completed since rst_n, modulo 256;
                           [8] EARLY and [9] MISSING of the last record;
                           [10] PIT of the last record
0x048    SOLVE_TIME  RO    [23:0] clk cycles from the start of a solve to the end of
                           its last V-cycle (0 after rst_n), of the last tile whose
                           solve has ended, shown from the end of that solve, so
                           while a record waits it is one tile ahead of STATUS
=======  ==========  ====  ==========================================================

STATUS and SOLVE_TIME show a tile within 8 pclk periods after its record is
accepted. Registers 0x010 to 0x030 are shadow registers: they read back what was last
written and act on nothing until COMMIT. The held set and the clk-side live
set are not readable.
