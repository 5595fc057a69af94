Release 1.5
===========

Release 1.5 is commit 87e5f0e. It gates the partition's register clocks by
group below its clock input (``runs/024``), for a partition 20% lower in
power at the 120 MHz workload. Against release 1.4 (commit 3839045) it
changes the partition's RTL (17 clock gates, a ``reset_done`` register and
two ``read_done`` flags), the partition's macro clock chain search, the
top's clock tree stage, and the own checks, which gain the clock group
check. The bench, the reference model, the ports, the pins, the outline,
the floorplan, the memories and the constraints are those of release 1.4.

Record run
----------

Sign-off with ``--record`` ran at all four levels on one build of commit
118c3fd, with the DRC deck's extra rules, one level at a time. Each said
SIGNOFF PASS (29, 29, 30 and 30 checks passed; ``record`` not applicable
while recording). Its figures are ``runs/signoff.csv`` at commit 87e5f0e.
The commits between the two change tests, figure scripts and documents
only. The same build then ran the idle power runs, the IR case runs and
every own check, all of which passed (``runs/024``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 87e5f0e,
with an empty build folder, beside the locked limits and the locked bench.
It rebuilt both levels from the RTL to GDS, ran the sign-off command with
the release bars on ``corr`` and ``corr-140`` side by side and then on
``brachium`` and ``brachium-140``, made the idle power runs and the IR case
runs, ran every own check at both grades, built the hand-off and ran its
constraint selftest at each grade. It ended ``signed off`` in 96
minutes::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS brachium-140: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-clock-groups,
        check-idle-power, check-gds-tree, antenna-strict, handoff,
        handoff-sdc-selftest-120, handoff-sdc-selftest-140

``lock`` and ``record`` passed at all four levels. The final DEF of each
level is byte for byte that of the record build, so the layout pictures in
``runs/`` stand for both, and every sign-off figure equals the record's but
the top's control mutants, which the first bench alone judges at a release.
Mutants at the release are 26 of 30 and 15 of 20 at the partition and 27
of 30 and 16 of 20 at the top (bars 26 and 14). Coverage is 100% of lines
and branches at both levels. Flat timing passed all six scenes at each
grade, and the hand-off's manifest lists 139 files with 24 constraint
copies, as at release 1.4.

Figures
-------

The layout is the same at both grades. Setup is at slow with the func
constraints (mbist gives the same), hold at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 at 120 MHz
     - 1.4 at 140 MHz
     - 1.5 at 120 MHz
     - 1.5 at 140 MHz
   * - partition power at the workload (mW)
     - 32.08
     - 37.35
     - 25.65
     - 29.83
   * - partition power, at-speed MBIST and calibration with dump (mW)
     - 31.35, 42.30
     - 36.55, 50.08
     - 23.21, 36.09
     - 27.07, 42.64
   * - block power at the workload (mW)
     - 136.82
     - 159.22
     - 111.25
     - 129.31
   * - block power, at-speed MBIST and calibration with dump (mW)
     - 168.4, 225.7
     - 196.3, 266.2
     - 136.01, 201.01
     - 158.58, 236.70
   * - partition setup, hold (ns)
     - +1.002, +0.064
     - +0.360, +0.064
     - +0.902, +0.062
     - +0.116, +0.062
   * - top setup, hold func, hold shift (ns)
     - +1.307, +0.057, +0.052
     - +0.117, +0.057, +0.052
     - +1.329, +0.096, +0.039
     - +0.139, +0.096, +0.039
   * - flat setup func, hold func, hold shift (ns)
     - +1.332, +0.057, +0.048
     - +0.142, +0.057, +0.048
     - +1.306, +0.096, +0.039
     - +0.116, +0.096, +0.039
   * - worst gate enable setup at slow (ns)
     - +1.727 (top's ``in_valid`` gate)
     - +0.537
     - +1.686 (same gate); partition's gates +4.467
     - +0.496; partition's gates +3.277
   * - insertion, partition pin to latest sink and flat (ns)
     - 1.979, 3.545
     - as at 120
     - 2.081, 3.585
     - as at 120
   * - standard-cell idle share
     - 2.4%
     - 2.3%
     - 3.1%
     - 3.1%
   * - partition cell area (um2), hold buffers partition and top
     - 300,929, 307 and 99
     - as at 120
     - 298,844, 228 and 76
     - as at 120
   * - MBIST cycles
     - 5,132
     - 5,131
     - 5,132
     - 5,131

The split by unit and class before and after, the hold buffers by cause,
each gate's enable slack and each macro's read capture slack are in
``runs/024``.
