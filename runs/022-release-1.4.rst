Release 1.4
===========

Release 1.4 is commit 3839045. It adds the 140 MHz speed grade, signed off
from the same netlists, GDS and parasitics as the 120 MHz grade. Against
release 1.3 (commit 7ba609b) it changes the constraints, which take every
period and budget from ``constraints/grades.tcl``, synthesis and the layout
flows, which work against the 140 MHz constraints (``runs/021``), the
sign-off configurations, which gain ``corr-140`` and ``brachium-140``, and
the own checks and the hand-off, which cover both grades. The RTL, the
bench and the reference model are those of release 1.3.

Record run
----------

Sign-off with ``--record`` ran at all four levels on the build of commit
e690f64, with the DRC deck's extra rules: ``corr`` and ``corr-140`` side by
side, then ``brachium`` and ``brachium-140``. Each said SIGNOFF PASS
(29, 29, 30 and 30 checks passed; ``record`` not applicable while
recording). Its figures are ``runs/signoff.csv`` at commit 3839045, which
changed only that file and the layout pictures. The same build then ran
the idle power runs, the IR case runs, every own check, the hand-off and
both hand-off selftests, all of which passed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 3839045,
with an empty build folder, beside the locked limits and the locked bench.
It rebuilt both levels from the RTL to GDS, ran the sign-off command with
the release bars on ``corr`` and ``corr-140`` side by side and then on
``brachium`` and ``brachium-140``, made the idle power runs and the IR case
runs, ran every own check at both grades, built the hand-off and ran its
constraint selftest at each grade. It ended ``signed off`` in 116
minutes::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS brachium-140: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-idle-power,
        check-gds-tree, antenna-strict, handoff,
        handoff-sdc-selftest-120, handoff-sdc-selftest-140

``lock`` and ``record`` passed at all four levels. The final DEF of each
level is byte for byte that of the record build, so the layout pictures in
``runs/`` stand for both. Flat timing passed all six scenes at each grade.
Mutants at the release, with the first bench alone, are 28 of 30 and 15 of
20 at the partition and 28 of 30 and 17 of 20 at the top, as at release
1.3. The hand-off's manifest lists 139 files, among them 24 constraint
copies (two levels, two grades, three modes, two corners) and the flat
timing reports of both grades.

Figures
-------

The layout is the same at both grades, so its figures (area, hold buffers,
insertion, scan) are given once. Setup is at slow with the func
constraints (mbist gives the same), hold at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 120 MHz
     - 1.3's layout at 140 MHz (``runs/020``)
     - 1.4 at 120 MHz
     - 1.4 at 140 MHz
   * - partition setup / hold (ns)
     - +0.843 / +0.053
     - -0.347 / +0.053
     - +1.002 / +0.064
     - +0.360 / +0.064
   * - top setup / hold func, shift (ns)
     - +1.116 / +0.087, +0.057
     - -0.074 / +0.087, +0.057
     - +1.307 / +0.057, +0.052
     - +0.117 / +0.057, +0.052
   * - flat setup func = mbist, shift (ns)
     - +0.843, +15.68
     - -0.347, +15.675
     - +1.332, +16.069
     - +0.142, +16.069
   * - flat hold func = mbist, shift (ns)
     - +0.090, +0.057
     - +0.090, +0.057
     - +0.057, +0.048
     - +0.057, +0.048
   * - ``in_valid`` gate enable setup, flat, slow / fast (ns)
     - +1.175 (run 020 plus 1.190) / -
     - -0.015 / +1.827
     - +1.727 / +3.250
     - +0.537 / +2.060
   * - clock gate enable hold, flat, fast (ns)
     - -
     - +0.223
     - +0.166
     - +0.166
   * - worst path of the partition
     - lane complex sum
     - ``sample_register[1]`` to ``real_real[27]``, 36 cells
     - as at 140 MHz
     - ``capture[32]`` to ``imag_real[26]``, 29 cells
   * - worst path of the top
     - -
     - ``in_valid`` to its clock gate
     - as at 140 MHz
     - ``in_data[98]`` to ``u_host_bridge.u_core.count[0]``
   * - block power at the workload (mW)
     - 135.35
     - -
     - 136.82
     - 159.22
   * - partition power at the workload (mW)
     - 31.72
     - -
     - 32.08
     - 37.35
   * - idle share of standard-cell power
     - 2.4%
     - -
     - 2.4%
     - 2.3%
   * - partition cell area (um2), routed utilization
     - 295,395, 55.5%
     - as 1.3
     - 300,929, 55.8%
     - as at 120 MHz
   * - hold buffers, partition / top
     - 274 / 60
     - as 1.3
     - 307 / 99
     - as at 120 MHz
   * - clock insertion, flat / partition (ns)
     - 3.631 / 2.048
     - as 1.3
     - 3.545 / 1.979
     - as at 120 MHz
   * - MBIST cycles
     - 5,132
     - -
     - 5,132
     - 5,131

What fixed the worst paths is in ``runs/021``: synthesis and every layout
stage against 7.143 ns, with the RTL unchanged.

Per macro at 7.143 ns
---------------------

Read capture slack from flat timing's read check (the 0.75 ns read budget
inside it) and write and BIST setup from the clock tree steps, all at slow.
The write and BIST figures of release 1.3's layout are its 8.333 ns
figures less the 1.190 ns between the periods.

.. list-table::
   :header-rows: 1

   * - Macro
     - 1.3's layout: read / write setup (ns)
     - 1.4: read / write / BIST setup (ns)
   * - ``u_coef_store.u_matrix``
     - +1.090 / +0.605
     - +0.980 / +1.345 / +3.146
   * - ``u_coef_store.g_third_lane.u_matrix_lane2``
     - +1.223 / +1.345
     - +1.175 / +2.389 / +3.961
   * - ``u_cov_acc.u_cov0``
     - +0.737 / +2.720
     - +0.703 / +2.603 / +3.912
   * - ``u_cov_acc.u_cov1``
     - +0.997 / +3.302
     - +0.934 / +2.476 / +3.811
   * - ``u_dump0``
     - +0.692 / -
     - +0.747 / +3.758 / +1.765
   * - ``u_dump1``
     - +0.760 / -
     - +0.476 / +3.940 / +1.971
   * - ``u_dump2``
     - +0.738 / -
     - +0.723 / +4.043 / +2.445
   * - ``u_dump3``
     - +0.427 / -
     - +0.626 / +4.100 / +2.167

Static IR drop
--------------

Each level's drop on its own grid (``make check-ir-split``), VDD / VSS, in
percent of the supply, against 1.5% a level and 3.0% for the two levels'
sum. The MBIST window is the first march, the calibration window the first
pass with its dump, each found in the simulator at the grade's period.

.. list-table::
   :header-rows: 1

   * - Level and case
     - 120 MHz
     - 140 MHz
   * - partition, workload
     - 0.074 / 0.112 (32.08 mW)
     - 0.086 / 0.131 (37.35 mW)
   * - partition, at-speed MBIST
     - 0.072 / 0.107 (31.35 mW)
     - 0.084 / 0.125 (36.55 mW)
   * - partition, calibration with dump
     - 0.072 / 0.120 (42.30 mW)
     - 0.084 / 0.141 (50.08 mW)
   * - top, workload
     - 0.166 / 0.150 (136.8 mW)
     - 0.193 / 0.175 (159.2 mW)
   * - top, at-speed MBIST
     - 0.245 / 0.172 (168.4 mW)
     - 0.287 / 0.202 (196.3 mW)
   * - top, calibration with dump
     - 0.254 / 0.251 (225.7 mW)
     - 0.294 / 0.291 (266.2 mW)

The worst sum is 0.43% (VSS, calibration at 140 MHz). No straps were added.

Not run or left open
--------------------

* The release bars leave out the DRC deck's extra rules. The record run
  ran them at all four levels with no marker.
* The top's case powers in MBIST and calibration count each partition as
  four copies of ``u_corr0``'s case power.
