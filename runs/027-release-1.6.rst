Release 1.6
===========

Release 1.6 is commit ca8e2f7, release 1.5 with the ECO ``eco1``
(``runs/026``). Against release 1.5 it adds the patches in ``eco/``, the
ECO stage and its reference synthesis, the sign-off levels
``brachium-eco1`` and ``brachium-eco1-140``, and the own checks' and the
hand-off's choice of top level (``TOP_LEVEL``). The released RTL, bench,
model, constraints and layout scripts are release 1.5's.

Record run
----------

Sign-off with ``--record`` ran one level at a time on one build folder,
with the DRC deck's extra rules, at all six levels (``runs/026``). Each said
SIGNOFF PASS (29 at ``corr`` and ``corr-140``, 30 at ``brachium`` and
``brachium-140``, 31 at ``brachium-eco1`` and ``brachium-eco1-140``;
``record`` not applicable while recording). The four levels of release 1.5
left ``runs/signoff.csv`` as it was, and the two ECO levels added their
rows at commit ca8e2f7. ``brachium-140`` was recorded last, beside the
release run's own checks, and changed no row either.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ca8e2f7,
with an empty build folder. It rebuilt both levels from the RTL to GDS,
took the ECO on the rebuilt top, ran the sign-off command with the release
bars on the six levels, made the idle power runs and the IR case runs of
the partition and the ECO top, ran every own check at both grades on the
ECO top, built the hand-off from the ECO database and ran its constraint
selftest at each grade. It ended ``signed off`` in 136
minutes::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS brachium-140: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS brachium-eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS brachium-eco1-140: 32 passed; not applicable: rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-clock-groups,
        check-idle-power, check-gds-tree, antenna-strict, handoff,
        handoff-sdc-selftest-120, handoff-sdc-selftest-140

The final DEF of the rebuilt top is byte for byte that of release 1.5's
release build, and the partition's too, so the ECO started from release
1.5's routed top. The ECO top's final DEF is byte for byte that of the
record build. The ECO's goals hold at both grades: 28 cells added, none
moved, removed or resized, 94 nets with new wires. Flat timing passed all
six scenes at each grade on the ECO top, ``check-scan-shift`` passed all 16
chains of the ECO top's routed netlists with chain 15 at 213 flops, the
reset check passed on the patched RTL and the ECO's synthesized and routed
netlists, and the hand-off's manifest lists its files with 24 constraint
copies, built from ``build/brachium-eco1`` and the ECO levels' sign-off
runs.

Release 1.5 against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 at 120 MHz
     - 1.6 at 120 MHz
     - 1.5 at 140 MHz
     - 1.6 at 140 MHz
   * - top setup at slow (ns)
     - +1.329
     - +1.329
     - +0.139
     - +0.139
   * - top hold at fast, func and mbist / shift (ns)
     - +0.096 / +0.039
     - +0.096 / +0.035
     - +0.096 / +0.039
     - +0.096 / +0.035
   * - flat setup at slow, func and mbist / shift (ns)
     - +1.306 / +16.614
     - +1.306 / +16.367
     - +0.116 / +16.614
     - +0.116 / +16.367
   * - flat hold at fast, func and mbist / shift (ns)
     - +0.096 / +0.039
     - +0.096 / +0.035
     - +0.096 / +0.039
     - +0.096 / +0.035
   * - block power, workload (mW)
     - 111.25
     - 111.26
     - 129.31
     - 129.33
   * - block power, at-speed MBIST (mW)
     - 136.01
     - 136.03
     - 158.58
     - 158.60
   * - block power, calibration with its dump (mW)
     - 201.01
     - 201.02
     - 236.70
     - 236.72
   * - static IR drop of the top, worst case and rail (%)
     - 0.274 (MBIST, VDD)
     - 0.274 (MBIST, VDD)
     - 0.320 (MBIST, VDD)
     - 0.320 (MBIST, VDD)
   * - top hold buffers
     - 76
     - 76
     - as at 120 MHz
     - as at 120 MHz
   * - idle share (the top's own idle power)
     - 3.1% (2.58 mW)
     - 3.2% (2.60 mW)
     - 3.1% (2.94 mW)
     - 3.1% (2.96 mW)
   * - mutants at the top, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - same draw
     - same draw

Every other figure of the README's targets (partition timing, insertion,
MBIST cycles, chains, latency, throughput) equals release 1.5's. The
pictures in ``runs/`` are of this build.
