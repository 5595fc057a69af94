GDS merge of the SRAM masters
=============================

The layout flow writes each level's GDS by reading the routed DEF and
filling each placed cell with its layout from the kit's GDS files. The old
merge took every cell by name, and the first file to bring a name kept it.
The kit's 1P 512x64, 1P 512x32 and 2P 512x32 SRAM masters use the same names
for some of their sub-cells, so the partition, which holds all three, took
one drawing for all of them. Sign-off's DRC and LVS treat the SRAMs as black
boxes and could not see it.

Cause
-----

The check written for this (``scripts/gds_tree.py``, ``make
check-gds-tree``) flattens each SRAM master and the partition in the final
GDS and in its own GDS and compares them by XOR on every layer. On the GDS
of the last session's layouts (commit e523546 for the top, 1c9b971 for the
partition)::

   RM_IHPSG13_1P_512x32_c2_bm_bist ... differences 4 ... FAIL
   gds tree: 3 cells compared, 2 passed, 1 failed, 146 s FAIL      (corr)
   gds tree: 4 cells compared, 3 passed, 1 failed, 413 s FAIL      (brachium)

The four differences are all on layer 235/4. The 1P 512x32 master's
``RM_IHPSG13_1P_COLCTRL2``, ``RM_IHPSG13_1P_DLY_2``,
``RM_IHPSG13_1P_DLY_MUX`` and ``RSC_IHPSG13_CDLYX1`` had taken the 512x64
master's drawings. Many other cells of the same name differ only in the
order or form of their shapes, or in label alignment, and draw the same.

Fix
---

``flow/common/stream.py`` now reads each GDS file into a layout of its own
and copies the tree of each placed cell, children first. A cell is shared
with one of the same name already copied only if both draw the same: each
cell has a digest of its merged polygons per layer, its labels (text,
position, rotation) and its instances (the child's digest, transform and
array). Otherwise it is copied as ``NAME__MACRO``, after the placed cell
above it, and a ``stream: renamed`` line is printed.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells renamed
     - Tree check, old merge
     - Tree check, new merge
   * - ``corr``
     - the four cells above, in the 1P 512x32 master
     - 2 of 3 pass
     - 3 of 3 pass
   * - ``brachium``
     - none; the partition's cells match the top's
     - 3 of 4 pass
     - 4 of 4 pass

The top cell's box and its pin shapes are unchanged (``corr`` 1738.56 x
869.40 um with 469 pin shapes, ``brachium`` 3576.96 x 2392.74 um with 384),
and the GDS holds four cells more at each level.

The check fails once on each bad input (``make check-gds-tree-selftest``,
425 s): a merge by cell name of three placed SRAMs fails the 1P 512x32
master, a sub-cell swapped between the two 1P masters fails both, and a
source file that can't be read fails. The fixed merge of the same SRAMs
passes. The self-test is not part of CI because of its run time. The check
itself is part of ``make signoff`` and of the hand-off, which runs it first.

DRC and LVS on the new GDS of both levels are in the next whole sign-off
run (``runs/008``).
