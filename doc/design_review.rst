.. ======================================================================
.. design_review.rst
.. Review findings on the plan and what covers them
.. ======================================================================

=========================
Culebra-TRU design review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Every finding below was fixed in the
plan or in the specification. The last column names the testbench run, check
or flow run that covers it, and its state on the commit that carries this
table.

The following table lists the findings of the first review.

=====  ========  ====================================================  =================================================  ==========================================
id     severity  failing case                                          fix                                                covered by
=====  ========  ====================================================  =================================================  ==========================================
DR-1   serious   Calibration or box written between tiles applies      Whole configuration captured at each tile's first  bench run ``config``: every tile changes
                 to half of a tile, since the tile is used again one   beat and kept with its RHS buffer; the solver      calibration, box and V-cycle count while
                 tile period later while the next one scans in.        and attribute extractor use that copy.             streaming, checked against the model
DR-2   serious   Measured edge slopes of a tilted plane give an RHS    Slopes at columns -1 and 127 and rows -1 and 127   bench run ``edges`` (tilted plane and
                 that sums to 1,280, so no Neumann solution exists;    count as zero; level-4 RHS mean removed; row 0      full-scale slopes at every pixel)
                 row 0 read stale line-buffer words.                   never reads the line buffer.
DR-3   serious   Eight sweeps at 8 x 8 leave a 20 LSB error on a       24 sweeps at level 4 by default.                   model run in specification section 4.7
                 ramp after four V-cycles.
DR-4   moderate  Coarse levels share six banks, so the V-cycle is      Coarse map and per-cycle bank table in the         RTL bank-conflict assertions; the
                 longer than first budgeted.                           specification; budget corrected.                   workload's ``vcycle_cycles``
DR-5   minor     An even loop length writes a bank in its read cycle.  Nine-cycle loop, reads and writes on alternate     RTL bank-conflict assertions
                                                                       cycles.
DR-6   serious   A closed clock gate at power-up hides the             Every clock gate is enabled in reset; the reset    bench run ``reset_min``; gate-level runs
                 synchronous reset from its registers.                 length covers latch and reset pipeline.            from random starts (sign-off gatesim);
                                                                                                                          four-state reset simulation
DR-7   serious   A one-sided reset loses the toggle count, so the clk  Reload of the held set after either reset, and     bench runs ``reset_clk``, ``reset_apb``,
                 side runs on defaults while APB reads new values.     one fresh toggle from the pclk side.               ``reset_min``
DR-8   serious   A missing ``det_last`` wraps the pixel count onto     Tile closes at ``det_last`` or pixel 16,383; early  bench run ``last`` (early, late, missing,
                 the next tile; a late one writes a solving buffer.    close completes with zero slopes; flags in the     each followed by a good tile)
                                                                       record.
DR-9   serious   Shift-mode hold on crossings is never repaired,       Crossing bounds and hold exceptions kept in        sign-off run of mode ``shift``; scan shift
                 since the flow's case analysis stops the clocks.      shift; flow SDC leaves scan_en and scan_mode free.  simulation (not yet run)
DR-10  serious   Ready and valid outputs stay high until the first     Each ANDed after its flop with the asynchronously  bench run ``reset_clk`` (rst_n between
                 edge after rst_n falls.                               asserting synchronizer output.                     edges during transfers)
DR-11  serious   Channels of 10 um do not fit at the plan's area.      Channel width derived from the outline, at least   floorplan check script
                                                                       7 um.
DR-12  serious   Via stacks land M6 pads on reserved tracks.           Stacks cross M6 and M7 between reserved tracks;    reserved-track check after the grid
                                                                       check after the grid.
DR-13  serious   Point sources 50 um apart overstate IR drop.          Sources under each bump's 16 um pad; straps at     sign-off ir check (not yet run)
                                                                       20 um or less.
DR-14  moderate  Lanes do not fit under the fine banks.                About 140 um of street for the lanes.              placed timing at SS, runs/
DR-15  moderate  Gated flops lag macro pins by about 100 ps.           Gated nets to the tree builder, matched delay on   own skew script (not yet run)
                                                                       macro and ungated leaves.
DR-16  moderate  Skew measured over clock gates cannot meet 60 ps.     Skew and insertion over flops and macro pins       own skew script (not yet run)
                                                                       only.
DR-17  minor     A pclk pin on M5 makes its trunk run below M6.        clk and pclk pins on M7.                           floorplan check script
=====  ========  ====================================================  =================================================  ==========================================

2. Second review
================

A second reading of the plan found three more cases. Each held for the plan
and is fixed in the specification.

=====  ========  ====================================================  =================================================  ==========================================
id     severity  failing case                                          fix                                                covered by
=====  ========  ====================================================  =================================================  ==========================================
SR-1   serious   Six APB writes set one calibration, so a tile that    Shadow registers, and a COMMIT register that       bench run ``config``
                 starts between two of them runs on a mixed set.       copies the whole set to the held registers and
                                                                       sends the toggle.
SR-2   serious   After rst_n alone, det_ready rises before the fresh   det_ready stays low after rst_n until a            bench run ``reset_clk``
                 toggle arrives, so a tile runs on reset-value         toggle-qualified reload; the pclk side sees rst_n
                 calibration.                                          through its own reset synchronizer.
SR-3   serious   No step sets the starting heights, so one tile's      Zero-start pass on the first pass of each tile     bench runs ``workload`` and ``config``
                 offset passes into the next.                          and of each coarse visit.                          (tiles of different mean height in a row)
=====  ========  ====================================================  =================================================  ==========================================
