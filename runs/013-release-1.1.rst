Release 1.1
===========

Release 1.1 gates the top's own register groups and clocks the dump
memories ahead of their registers (``runs/010`` to ``runs/012``). Two whole
runs of ``make signoff`` judged it: a recording run on the working build,
and the release run from a fresh clone.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on the working build at commit
560dd1a (the layout of run 9 in ``runs/011``), with the DRC deck's extra
rules. Both levels passed, and the figures went into ``runs/signoff.csv``
(commit 7484ed8)::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brachium: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC with the extra rules took 43 minutes and found no marker. Of
the own checks, flat timing failed in shift at the fast corner by
0.016 ns at six AHB inputs. The floorplan, macro path, insertion, IR,
scan shift, unknown-state and idle power checks passed, and the run was
stopped during the GDS tree check. The ECO stage was
changed to judge the shift inputs with 0.06 ns more in hand (commit
9a42438, run 11 in ``runs/011``). The new layout's sign-off timing
(``--only parasitics,slack``) and flat timing then passed, and its figures
lie within the record's 2% (the top's cell area grew by 0.4%).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 9a42438,
with an empty build folder, beside the locked limits and the locked bench.
It rebuilt both levels from the RTL to GDS, ran the sign-off command with
the release bars on ``corr`` and then ``brachium``, made the idle power runs,
ran every own check and built the hand-off.

::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-idle-power,
        check-gds-tree, antenna-strict, handoff

``lock`` compared the project's limits, the bench and the model with the
locked ones, and ``record`` compared the run's figures with
``runs/signoff.csv`` (20 and 21 figures within 2%). The release bars leave out
the DRC deck's extra rules at over 10,000 cells, and count the first bench
alone for coverage and mutants. No item is pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr``
     - ``brachium``
   * - setup slack, slow (ns)
     - +0.920
     - +0.775
   * - hold slack, fast (ns)
     - +0.106
     - +0.050
   * - IR drop
     - 0.078%
     - 0.164%
   * - power, workload run (mW)
     - 31.8
     - 136.0 (127.1 in the SRAMs)
   * - cells placed
     - 22,249
     - 10,395 (74,303 logic cells over all levels)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28/30, 15/20
     - 28/30, 17/20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Summary
   * - ``check-floorplan``
     - channels 49.92 um; chains 613/615/615 in each partition and
       400/400/400/210 at the top, as the scan maps list them
   * - ``check-macro-paths``
     - 680 partition and 816 top functional pins, none reached from a BIST
       register
   * - ``check-insertion``
     - flat 3.310 ns to a partition sink and 3.283 ns to a top sink, against
       5.10 ns; partition pins 1.966 ns against 2.42 ns; inside the
       partition 1.355 ns against 2.31 ns; the dump memories' clock pins are
       the earliest top sinks at 1.699 ns
   * - ``check-flat-timing``
     - every mode at slow and fast passes: setup +0.611 ns (func, mbist),
       +15.93 ns (shift); hold +0.052 ns (func, mbist, fast), +0.017 ns
       (shift, fast); clock gating setup +1.110 ns and hold +0.159 ns;
       every macro read within 0.75 ns, the dump memories with 1.48 to
       1.57 ns to spare
   * - ``check-ir-split``
     - 0.08% + 0.16%, 0.24% on VDD against 3.0%
   * - ``check-scan-shift``
     - 16 of 16 chains on the routed and the signed-off netlists
   * - ``check-xprop``
     - no unknown control output after reset on the RTL and both
       synthesized netlists
   * - ``check-idle-power``
     - 2.70 mW idle against 106.42 mW full load for the standard cells of
       the top and four partitions, 2.5%; the top alone 2.68 mW
   * - ``check-gds-tree``
     - 3 of 3 SRAM masters in the partition, 4 of 4 cells in the top, no
       XOR difference
   * - ``antenna-strict``
     - 0 markers on the top's GDS
   * - ``handoff``
     - the GDS tree check again, then GDS, LEF, Liberty, netlists, SPEF
       and resolved SDC of both levels, the flat netlist, the flat timing
       reports and the BIST and scan maps, in a manifest of 78 lines that
       names commit 9a42438 and a clean worktree

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (20c428f)
     - Release 1.1 (9a42438)
   * - standard-cell idle power, top and four partitions
     - 10.34 mW, 9.3% of full load
     - 2.70 mW, 2.5%
   * - the top's own standard-cell idle power
     - 10.32 mW
     - 2.68 mW
   * - block power at the workload
     - 141.0 mW
     - 136.0 mW
   * - the top's hold buffers
     - 966
     - 188
   * - the partition's hold buffers
     - 1,802
     - 1,802
   * - the top's standard cells, area
     - 9,143, 155,509 um2
     - 8,619, 158,268 um2
   * - logic cells over all levels
     - 74,230
     - 74,303
   * - setup, flat (slow)
     - +0.628 ns
     - +0.611 ns
   * - hold, flat (fast)
     - +0.074 ns (func), +0.081 ns (shift)
     - +0.052 ns (func), +0.017 ns (shift)
   * - clock insertion, flat
     - 2.880 ns
     - 3.310 ns

The top's standard cells are counted by ``scripts/power/repair_count.py``
on the routed netlist, fill, antenna cells and macros aside. The top's area
grew by the clock buffers behind the gates and the dump memories' delay
buffers (clock buffers 4,041 um2 at 1.0, 10,681 um2 now), while its repair
buffers fell. Insertion grew by the delay behind the dump memories' gates,
which the tree builder balances across the top (``runs/011``).

Review rows
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Runs that cover it in this release
   * - C1
     - bench ``workload`` and ``idle`` on the RTL and the netlists (sign-off
       ``bench`` and ``gatesim``); extra bench ``gaps``; clock gating checks
       in flat timing at slow and fast
   * - C2
     - bench ``host``, ``calib`` and ``sequence``; extra bench ``ahb`` and
       ``dump_read``
   * - C3
     - bench ``calib``, ``mbist`` and ``mbist_fault``; extra bench
       ``mbist_after_dump`` and ``dump_read``; the dump buffers' enable
       assertion in every run
   * - C4
     - bench ``core_reset``
   * - C5
     - bench ``idle``, ``calib`` and ``test_mode``, which count the dump
       macros' clock edges

The extra bench ran in the recording run's coverage and mutants checks and
in the working runs; at the release the first bench alone judged.

Noticed
-------

The hand-off resolves each level's constraints and reads them back in a
session of its own with both corners loaded and the flow's extraction. For
the top in shift that session gives a hold slack of -0.013 ns, where
sign-off gives +0.050 ns and flat timing +0.017 ns. The hand-off only checks
that the resolved copy reads back to the same figure, and it did; the
figure itself was not investigated here (see ``runs/014`` for its cause). The whole run took 85 minutes; the
partition's sign-off took 10 of them and the top's 17.
