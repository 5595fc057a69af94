Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ed39a91
with an empty build folder. It rebuilt both levels from the RTL to GDS with
the new GDS merge (``runs/007``) and the top's global-route fix
(``runs/006``), ran the sign-off command on ``corr`` and then ``brachium``,
and then the project's own checks. The partition took 27 minutes of
sign-off, the top 52, most of it the DRC deck with its extra rules (3,091 s).

Verdicts
--------

::

   SIGNOFF PASS corr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brachium: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` had nothing to compare in that clone's place, and ``record`` wrote
the figures (``runs/signoff.csv``, committed at bf55a2e) rather than compare
them. Every other check passed at both levels: DRC (0 markers) and LVS on the
new GDS, slack (63 items at the partition, 72 at the top), electrical,
clocks, IR, power, equivalence, rtl, crossings, bench, gatesim, coverage,
mutants and levels.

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
     - 10,909 (74,230 over all levels)
   * - DRC markers
     - 0
     - 0

The partition's layout is the same as in ``runs/003``: its inputs did not
change, and the flow repeats exactly. The top gained 0.047 ns of hold (from
+0.037 ns in ``runs/004``) and lost 0.080 ns of setup, since the north port
buffers now sit below the channel's mouth.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - PASS, channels 49.92 um, chains 613/615/615 and 395/396/396/210 as the
       scan maps list them
   * - ``check-macro-paths``
     - PASS, 680 partition and 816 top pins
   * - ``check-insertion``
     - PASS, flat 2.876 ns to a partition sink, top sinks 2.855 ns against
       4.73 ns, partition pins 1.535 ns against 2.42 ns
   * - ``check-flat-timing``
     - PASS in func, mbist and shift at slow and fast; setup +0.628 ns, hold
       +0.074 ns at a dump buffer's ``A_DIN`` (was +0.025 ns)
   * - ``check-ir-split``
     - PASS, 0.08% + 0.16%, 0.24% on VDD
   * - ``check-scan-shift``
     - PASS, 16 of 16 chains
   * - ``check-xprop``
     - PASS on the RTL and both synthesized netlists
   * - ``check-gds-tree``
     - PASS, 3 of 3 cells at the partition, 4 of 4 at the top
   * - ``check-idle-power``
     - FAIL: no idle power run in the build. ``make signoff`` did not yet
       make the idle runs; it does since commit 218d056.

The hand-off was not reached: the run was stopped by hand while the
hand-off's own GDS check ran. The bench here had nine runs; the
``test_mode`` run came after this commit, so the release run is the first
whole run with it.
