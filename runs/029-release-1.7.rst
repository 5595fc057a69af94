Release 1.7
===========

Release 1.7 is commit 3aa1a24. Against release 1.6 it holds the interrupt
registers in the RTL, the testbench and the gating bench, mends the host
bridge's reset handshake, adds the reset bench, and lays the top out again
from its sources (``runs/028``). The partition, its scripts and its layout
are release 1.6's. The top's design description runs the testbench's two
interrupt runs, which release 1.6 ran only at its ECO levels, so the locked
testbench has 12 runs at the top.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 3aa1a24,
with an empty build folder. It rebuilt both levels from the RTL to GDS, ran
the sign-off command with the release bars on the four levels, made the
idle power runs and the IR case runs, ran every own check at both grades,
built the hand-off and ran its constraint selftest at each grade. It ended
``signed off`` in 52 minutes::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS brachium-140: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-clock-groups,
        check-idle-power, check-gds-tree, antenna-strict, handoff,
        handoff-sdc-selftest-120, handoff-sdc-selftest-140

The final DEFs of both levels are byte for byte those of the record build
(``runs/028``), and the partition's is release 1.6's. An earlier release
run of fbfa1b8, whose design description still lacked the interrupt runs,
said SIGNOFF PASS at all four levels and was stopped during its own checks
once that was found.

Release 1.6 against release 1.7
-------------------------------

The figures of the top are in ``doc/integration.rst`` (Release figures).
Those that decide something:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6
     - 1.7
   * - top setup at slow, 120 / 140 MHz (ns)
     - +1.329 / +0.139
     - +1.271 / +0.081
   * - top hold at fast, func / shift (ns)
     - +0.096 / +0.035
     - +0.078 / +0.060
   * - flat setup at slow, 120 / 140 MHz (ns)
     - +1.306 / +0.116
     - +1.306 / +0.116
   * - flat hold at fast, func / shift (ns)
     - +0.096 / +0.035
     - +0.057 / +0.060
   * - block power at the workload, 120 / 140 MHz (mW)
     - 111.26 / 129.33
     - 111.83 / 130.28
   * - the top's own idle power, 120 / 140 MHz (mW)
     - 2.60 / 2.96
     - 2.50 / 2.83
   * - top IR drop, worst case and rail, 120 / 140 MHz
     - 0.274% / 0.320% (MBIST, VDD)
     - 0.261% / 0.304% (calibration, VDD)
   * - clock insertion, partition sink / top sink (ns)
     - 3.585 / 3.566
     - 3.540 / 3.543
   * - top hold buffers
     - 76
     - 61
   * - mutants at the top with the locked testbench, all / control
     - 27 of 30, 17 of 20 (ECO top)
     - 27 of 30, 18 of 20

Not run: the DRC deck's extra rules in the release run (the release bars
leave them out; the record runs of ``runs/028`` ran them and passed), DRC
density rules, and the simulation of scan shift on anything but netlists.
From Verilator's random start 225 the locked testbench's ``core_reset``,
``fab_reset`` and ``host`` runs fail on the RTL (wrong result data, an
assertion of ``dump_buf``), before the bridge's mend as after it, and so
does ``workload`` after it (a dump read; not tried before). Random starts 1
to 5 pass ``workload``, and sign-off's gate-level runs from its own random
starts pass. The cause was not looked into.
