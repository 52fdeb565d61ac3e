.. ======================================================================
.. gds-repeat.rst
.. Repeatable merged GDS from one commit
.. ======================================================================

=====================
Repeatable merged GDS
=====================

1. Cause
========

Two clean builds of one commit gave the same routed netlist and abstract LEF
but not the same final.gds. The merge (flow/gds_merge.py) wrote the layout
with KLayout's default save options. The GDS writer then puts the time of the
write into the BGNLIB record and into the BGNSTR record of every structure,
and takes the library name from the last cell GDS read into the layout
(asap7sc7p5t_28_SL). Two merges of one DEF four minutes apart gave files
that differ in 1,120 bytes, all in those records.

2. Fix
======

The merge now writes with its own save options: library name culebra_tru,
given by the Makefile as ``-rd lib_name=$(DESIGN)``, no time stamps, and no
cell or file properties. The design name also joins the inputs of the GDS
signature, so a change of name reruns the merge. The merge stops with a
NameError when no library name is given. Every other record comes out as
before: a record-by-record comparison of the old and new output of the same
DEF found 29,065,800 records of the same kinds in the same order, and only
the BGNLIB, LIBNAME and 279 BGNSTR records differ. The structure order is
the writer's own bottom-up order of the cell tree, and it is the same in
every file below. The only properties in the file are the instance names
that the DEF reader attaches to the placed cells (attribute 1), which come
from the DEF itself.

3. Result
=========

Build 1 ran ``make final gds THREADS=4`` in a clean clone of be9893f with
an empty build folder (10 min 48 s). Build 2 ran the same command in a
second clean clone, of ff380b0, with a build folder of its own (13 min 0 s).
The two commits differ in the merge alone, and in build 1 the merge was
rerun at ff380b0 by ``make gds`` (4 min 4 s). ff380b0 is be9893f with the
change of the merge; the same change landed on main as 9b92241, after the
trunk stage, so these builds hold the layout of release 1.0. The following table gives the
checksums of the files that were compared.

=====================================  ==========  ================================================================
file                                   script      sha256
=====================================  ==========  ================================================================
final.gds, build 1, make, 22:13:42     new         d6919ea96a5faafd66f48f5a3e8aee61d96c2dfd3f501c680172b0d4e1a9acf2
final.gds, build 1, merge, 22:18:04    new         d6919ea96a5faafd66f48f5a3e8aee61d96c2dfd3f501c680172b0d4e1a9acf2
final.gds, build 2, make, 22:31:33     new         d6919ea96a5faafd66f48f5a3e8aee61d96c2dfd3f501c680172b0d4e1a9acf2
final.gds, build 1, merge, 22:08:25    old         7a2dfaa0ee01e8a2402ecfee50bbdf1667d80b2b44785576832fe1bdcb383a85
final.gds, build 1, merge, 22:12:26    old         7045deb7a30f573a7abc4ca0dc052e3c9af30f723c21a39afa4b3c1fac116323
final.def, build 1                     --          ce33799104fd4783b099a3fe0bce531f2a9d44f95e77d16627549956e6666132
final.def, build 2                     --          ce33799104fd4783b099a3fe0bce531f2a9d44f95e77d16627549956e6666132
final.v, build 1                       --          fec93a1d29db3739ea693b3ea48d0f73b8167adbc49655749233b4fdc8ddaebf
final.v, build 2                       --          fec93a1d29db3739ea693b3ea48d0f73b8167adbc49655749233b4fdc8ddaebf
=====================================  ==========  ================================================================

The times are those of the writes, which the old script stamps into the
file. The old script's two merges of the same DEF are the bad input of the
comparison and differ, as they should.

final.def is repeatable as well. The routed DEF, the routed netlist and the
synthesized netlist of the two builds are the same files, and the route and
ECO reports differ in run time and memory alone (SS setup WNS +10.6 ps, FF
hold WNS +12.4 ps, no router violation in either). The routed netlist also
has the checksum that the release notes give for the build of 0d223c3.

4. Headers read back
====================

The headers were read back from the written files with a small reader of
the GDS record stream. The following table gives what it found.

===========================  ==================================  ===========================
record                       old script                          new script
===========================  ==================================  ===========================
LIBNAME                      asap7sc7p5t_28_SL                   culebra_tru
BGNLIB, modified, accessed   2026-12-23 22:08:25 in both         all twelve fields zero
BGNSTR, 279 structures       22:08:25 in each                    all twelve fields zero
structures, first and last   VIA_VIA67, culebra_tru              VIA_VIA67, culebra_tru
PROPATTR records             5,619,974                           5,619,974
===========================  ==================================  ===========================

KLayout reads the new file back without a warning. Its layout then
carries the library name culebra_tru, the time stamps 0/0/0 0:00:00 and
the top cell culebra_tru. The merge log of the new script ends with::

  gds_merge: 917 cells, empty by design: fakeram7_128x64 fakeram_256x128
  gds_merge: library culebra_tru written without time stamps

5. At the drawn trunk
=====================

Two more clean builds ran at commit 3d37955, which holds the drawn trunk and
the new merge. One was the flow part of the sixth sign-off run (8 threads),
the other ``make final gds THREADS=4`` in a clone of its own. The following
table gives their checksums, which are equal although the thread counts
differ.

===========  ================================================================
file         sha256, both builds
===========  ================================================================
final.gds    e41acabd5125e4407b84f1854a5f24514b2ea1f034e6ead093e028713e257f30
final.def    b4836e8b2c717c77e6b047624e8d5da35032f86c7f0328803ce97369198566ee
final.v      6756fbddb2f1fbece8980561e00c84dbd5160be3ba6af454147d23b19093199b
===========  ================================================================

6. Not checked
==============

The script was changed while build 1 ran, after make had read the old rule,
so the first merge of build 1 ran the new script without a library name and
stopped with the NameError. ``make gds`` then ran the merge alone. The GDS
of build 2 was not merged with the old script. No other GDS reader was
tried on the new file, and the sign-off command was not run on it.
