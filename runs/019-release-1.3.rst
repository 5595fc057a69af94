Release 1.3
===========

Release 1.3 is commit 7ba609b. Against release 1.2 (commit 64d1847) it
changes the layout flows and the partition's constraints; the RTL, the
bench and the reference model are those of release 1.2 (``runs/018``):

* one query finds the cell and SRAM Liberty for synthesis, layout, the
  views and the own checks, the files that sign-off reads;
* the partition's SRAMs are clocked ahead of their writers by chains from
  the clock input and seven delay stages ahead of the registers' tree;
* the partition's hold repairs mend only the ends under margins measured
  against sign-off's extraction, and a hold ECO on the extracted routed
  partition replaces the repair on routed wires;
* the partition's outputs carry a hold budget of 0.05 ns after the mean
  clock, set as their minimum output delay;
* the top's scan roots are balanced again on the global routes and on the
  extracted routed wires.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 49cba7e,
with an empty build folder and the DRC deck's extra rules, ended ``signed
off`` in 152 minutes (``runs/018``). Its figures are ``runs/signoff.csv``
at commit 7ba609b, which changed only documents, the pictures and that
file.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 7ba609b,
with an empty build folder, beside the locked limits and the locked bench.
It rebuilt both levels from the RTL to GDS, ran the sign-off command with
the release bars on ``corr`` and then ``brachium``, made the idle power runs,
ran every own check and built the hand-off. It ended ``signed off`` in
93 minutes::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-idle-power,
        check-gds-tree, antenna-strict, handoff

``lock`` passed at both levels. ``record`` compared 20 and 21 figures with
``runs/signoff.csv`` and passed; every one equals the record run's. At a
release the first bench alone counts for coverage and mutants. The final
DEF of each level is byte for byte that of the record run, so the layout
pictures in ``runs/`` stand for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr``
     - ``brachium``
   * - setup slack, slow (ns)
     - +0.843 (1.2: +0.920)
     - +1.116 (1.2: +0.775)
   * - hold slack, fast (ns)
     - +0.053 (1.2: +0.106)
     - +0.057, in shift (1.2: +0.050)
   * - power, workload run (mW)
     - 31.72 (1.2: 31.77)
     - 135.35 (1.2: 135.97)
   * - cells placed; logic cells over all levels
     - 20,655 (1.2: 22,249)
     - 10,197 (1.2: 10,395); 73,463 (1.2: 74,303)
   * - cell area (um2), utilization
     - 295,395, 55.5% (1.2: 305,423, 56.1%)
     - 164,875 (1.2: 167,320)
   * - hold buffers (census of the final DEF)
     - 274 (1.2: 1,802)
     - 60 (1.2: 188)
   * - IR drop, worst rail
     - 0.101% (VSS)
     - 0.164% (VDD)
   * - mutants caught, all and control (first bench)
     - 28/30, 15/20
     - 28/30, 17/20

Own checks of the release run:

* floor plan, macro paths (680 and 816 pins), GDS tree (3/3 and 4/4), no
  antenna marker with the stricter deck;
* insertion: partition 2.048 ns of 2.31, top to partition pins 1.551 ns
  of 2.42, flat 3.631 ns of 5.1 (latest partition sink 3.554 ns);
* flat setup +0.843 ns (func and mbist) and +15.68 ns (shift) at slow;
  flat hold +0.090 ns (func and mbist) and +0.057 ns (shift) at fast;
  every partition output changes 0.114 ns or more after the mean clock at
  fast, against the budget's 0.05 ns;
* IR 0.24% on VDD and 0.26% on VSS over both levels;
* 16 of 16 scan chains on 8 netlists; no unknown control output after
  reset;
* idle power 2.40 of 105.79 mW (2.3%), the top's own cells 2.38 mW.

The hand-off
------------

The manifest has 84 lines and names commit 7ba609b and a clean worktree.
It holds the 12 constraint copies; the partition's six carry the minimum
output delay of -0.05 ns on every output, the output hold budget.

Review rows
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Runs that cover it in this release
   * - H1
     - partition sign-off ``slack`` and ``sdc`` with the minimum output
       delay of -0.05 ns; ``check-flat-timing``, each output's earliest
       change against the budget and the top's allowance at fast in every
       mode; the top's 60 hold buffers, and the 693's cause (``runs/018``)
   * - H2
     - the clock tree step's macro report in ``build/corr/cts_figures.txt``
       and ``final_figures.txt`` (``runs/018``); partition sign-off hold
       at fast in every mode; 28 hold buffers at SRAM inputs
   * - H3
     - the library-only rebuild at commit 36c31db (``runs/018``)
   * - H4
     - the macro report lists the four macros that the query found
