Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 20c428f,
with an empty build folder, beside the locked limits. It rebuilt both levels
from the RTL to GDS, ran the sign-off command with the release bars on
``corr`` and then ``brachium``, made the idle power runs, ran every own check
and built the hand-off. Release 1.0 is named by that commit, 20c428f.

Verdicts
--------

::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults

``lock`` compared the project's limits with the locked ones, and ``record``
compared the run's figures with ``runs/signoff.csv`` (20 and 21 figures
within 2%). The release bars leave out the DRC deck's extra rules at over
10,000 cells; ``runs/008`` ran them on the same layouts (identical final DEF
and netlists at both levels) with 0 markers. DRC reports no density check and
treats the kit's SRAMs as black boxes. No item is pending. The partition's
sign-off took 11 minutes and the top's 17.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr``
     - ``brachium``
   * - setup slack, slow (ns)
     - +0.920
     - +0.870
   * - hold slack, fast (ns)
     - +0.106
     - +0.084
   * - IR drop
     - 0.078%
     - 0.164%
   * - power, workload run (mW)
     - 31.8
     - 141.0
   * - cells placed
     - 22,249
     - 10,909 (74,230 logic cells over all levels)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28/30, 16/20
     - 29/30, 17/20
   * - bench runs
     - 10, with ``mbist_fault`` and ``test_mode``
     - 10

Own checks
----------

``make signoff`` ended with ``signed off`` (exit 0) after 81 minutes; its
summary of the own checks:

::

   PASS check-floorplan
   PASS check-macro-paths
   PASS check-insertion
   PASS check-flat-timing
   PASS check-ir-split
   PASS check-scan-shift
   PASS check-xprop
   PASS check-idle-power
   PASS check-gds-tree
   PASS antenna-strict
   PASS handoff

.. list-table::
   :header-rows: 1

   * - Check
     - Summary
   * - ``check-floorplan``
     - channels 49.92 um; chains 613/615/615 in each partition and
       395/396/396/210 at the top, as the scan maps list them
   * - ``check-macro-paths``
     - 680 partition and 816 top functional pins, none reached from a BIST
       register
   * - ``check-insertion``
     - flat 2.880 ns to a partition sink and 2.855 ns to a top sink, against
       5.10 ns; partition pins 1.535 ns against 2.42 ns; inside the partition
       1.355 ns against 2.31 ns
   * - ``check-flat-timing``
     - every mode at slow and fast passes: setup +0.628 ns (func, mbist),
       +16.186 ns (shift); hold +0.074 ns at ``u_dump2``'s ``A_DIN[37]``
       (func, mbist, fast), +0.081 ns (shift, fast); every macro read
       within 0.75 ns
   * - ``check-ir-split``
     - 0.08% + 0.16%, 0.24% on VDD and 0.22% on VSS against 3.0%
   * - ``check-scan-shift``
     - 16 of 16 chains on the routed and the signed-off netlists
   * - ``check-xprop``
     - no unknown control output after reset on the RTL and both
       synthesized netlists
   * - ``check-idle-power``
     - 10.34 mW idle against 111.44 mW full load for the standard cells of
       the top and four partitions, 9.3% against 15%
   * - ``check-gds-tree``
     - 3 of 3 SRAM masters in the partition, 4 of 4 cells in the top, no
       XOR difference
   * - ``antenna-strict``
     - 0 markers on the top's GDS, 24 minutes on one core
   * - ``handoff``
     - the GDS tree check again, then every file below; the flat netlist
       links with the kit's cells and SRAMs alone at slow and fast, with
       each level's parasitics and 0 nets left without them

Hand-off
--------

``build/handoff/`` of the run, with the first lines of its manifest:

.. list-table::
   :header-rows: 1

   * - Files
     - Size
   * - ``gds/brachium.gds``, ``gds/corr.gds``
     - 48.8 MB, 28.3 MB
   * - ``lef/brachium.lef``, ``lef/corr.lef``
     - 1.5 MB, 0.35 MB
   * - ``lib/{brachium,corr}_{slow,typ,fast}.lib``
     - 1.2 to 1.3 MB each
   * - ``netlist/brachium.v``, ``netlist/corr.v``, ``netlist/brachium_flat.v``
     - 1.2 MB, 2.6 MB, 3.7 MB
   * - ``spef/{brachium,corr}_{slow,fast}.spef``
     - 13.6 MB and 22.7 MB each
   * - ``sdc/{brachium,corr}_{func,mbist,shift}.sdc``
     - 1 to 5 kB each
   * - ``timing/{func,mbist,shift}_{slow,fast}_*.rpt``
     - 30 reports: setup, hold, recovery and removal, clock gating, check
       types
   * - ``bist_map.tsv``, ``scan_map.tsv``
     - 20 macros; 16 chains and 8,769 flops
   * - ``MANIFEST.tsv``
     - every file with its size, sha256, the target that made it and its
       source

::

   # commit       20c428f5e8a15500221511293bbf0c3d80e61b5e
   # worktree     clean
   # gds tree     check-gds-tree passed before the build
   # database     corr/final.inputs: inputs unchanged since the stage ran
   # database     brachium/final.inputs: inputs unchanged since the stage ran
   # link         PASS link slow: 99925 leaf instances, each bound to a kit cell, 4 partitions and 20 SRAMs

The manifest's source column for ``bist_map.tsv`` reads ``build/bist/...``,
a fault of its label text; the file itself was made from both levels. The
label is mended after the release (commit after 20c428f). The SPEF of each
level holds one extraction with the capacitance scaled for the slow and fast
corners, as sign-off writes it.
