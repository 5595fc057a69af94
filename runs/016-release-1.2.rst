Release 1.2
===========

Release 1.2 is commit 64d1847. Against release 1.1 (commit 9a42438), it
changes the hand-off and the verification. No RTL, constraint, flow or
layout script changed:

* the hand-off's constraints come as a copy for each mode and corner, with
  the port budgets counted from the registers that sign-off resolved at
  that corner (``runs/014``);
* the gating bench counts each pass's memory accesses against the plan,
  and its ``gaps`` run is also an extra bench at the partition level
  (``runs/015``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 64d1847,
with an empty build folder, beside the locked limits and the locked bench.
It rebuilt both levels from the RTL to GDS, ran the sign-off command with
the release bars on ``corr`` and then ``brachium``, made the idle power runs,
ran every own check and built the hand-off. It ended ``signed off`` in 72
minutes::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-idle-power,
        check-gds-tree, antenna-strict, handoff

``lock`` passed at both levels. ``record`` compared 20 and 21 figures with
``runs/signoff.csv`` and passed. At a release, the first bench alone counts
for coverage and mutants.

The final DEF of each level is byte for byte that of the working build of
release 1.1 (``runs/013``), so the layout pictures in ``runs/`` stand. Every
figure equals release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr``
     - ``brachium``
   * - setup slack, slow (ns)
     - +0.920
     - +0.775
   * - hold slack (ns)
     - +0.106
     - +0.050
   * - power, workload run (mW)
     - 31.8
     - 136.0
   * - cells placed; logic cells over all levels
     - 22,249
     - 10,395; 74,303
   * - IR drop
     - 0.078%
     - 0.164%
   * - mutants caught, all and control (first bench)
     - 28/30, 15/20
     - 28/30, 17/20

Own checks gave the same summaries as in ``runs/013``:

* flat setup +0.611 ns;
* flat hold +0.052 ns (func and mbist) and +0.017 ns (shift), both at fast;
* clock gating setup +1.110 ns;
* idle power 2.70 of 106.42 mW (2.5%), the top alone 2.68 mW;
* IR 0.24% on VDD;
* 16 of 16 scan chains;
* GDS tree 3/3 and 4/4;
* no antenna marker with the stricter deck;
* the top's routed DEF holds 188 hold buffers.

The hand-off
------------

The manifest has 84 lines and names commit 64d1847 and a clean worktree. It
holds the 12 constraint copies. Each took sign-off's reference registers and
read back to its slacks:

.. list-table::
   :header-rows: 1

   * - Copy
     - Setup (ns)
     - Hold (ns)
   * - top func and mbist, slow / fast
     - +0.636 / +2.757
     - +0.217 / +0.052
   * - top shift, slow / fast
     - +13.482 / +17.241
     - +0.025 / +0.020
   * - partition func and mbist, slow / fast
     - +0.627 / +2.270
     - +0.348 / +0.095
   * - partition shift, slow / fast
     - +11.744 / +12.937
     - +0.396 / +0.129
