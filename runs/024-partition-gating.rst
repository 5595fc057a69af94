The partition's register clocks gated by group
==============================================

Release 1.4 clocked every partition register on every edge. Its power split
(``runs/023``) gave 12.6 of the partition's 32.08 mW at the 120 MHz workload
to registers and 3.74 mW to the clock tree, with most groups holding or
carrying unused data for most edges. This run gates them and closes both
levels at both grades. The record run was made at commit 118c3fd on one
build folder (``make signoff SIGNOFF_FLAGS=--record``), and the figures
below are its own unless a line names another run.

Change
------

The RTL change is commit 54e11cb, with the two matrix capture rows joined
under one gate in 1272214 because the 32-bit macro's row alone was
predicted to save 0.070 mW, under the 0.1 mW below which a group stays
ungated. Each partition has 17 gates, listed with their enables and edges
in ``doc/spec.rst``. The locked bench passed on the RTL before any layout
(13 runs of the partition's configuration), and the accumulators already
added nothing for words 6 and 7 by their word tags, so no accumulate change
was needed.

Two flow changes followed from the first layouts:

* The partition's macro clock chains search the tree nets that a macro's
  writers share, walking from each writer's clock pin up to the clock input.
  The walk stopped at the first clock gate, found no shared net and ended
  the tree step with an error. It now passes through a gate from its
  ``GCLK`` to its ``CLK`` pin (commit 7c8ecec).
* The top took 228 hold buffers on the first layout against the gated
  partition, over its bound of 188. The census put 165 at
  ``u_host_bridge.u_fab``, 104 of them on paths from core registers and 61
  from input ports, where release 1.4 had 20. The scan roots were balanced
  on placement estimates with 22 buffers ahead of the fabric mux, leaving
  shift hold 0.069 ns into the core and 0.034 ns out of it, so the clock tree
  stage's repair padded every core-to-fabric path under its 0.05 ns margin.
  After routing the rebalance found the gap moved by 0.1 ns (-0.052 ns out
  of the core) and took three buffers off, which left the padding needless.
  The clock tree stage now leaves shift hold between the two trees to the
  routed rebalance and its repair (commit 8d93457). The same layout then
  took 129 buffers, and the final layout of this run 76.

Partition layout
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 (this run)
   * - cell area, sign-off (um2)
     - 300,929
     - 298,844
   * - routed utilization
     - 55.8%
     - 55.7%
   * - clock gates
     - 0
     - 17
   * - delay stages ahead of the registers' tree
     - 6
     - 4
   * - clock buffers
     - 366
     - 481
   * - register clock spread at slow, routed
     - 0.099 ns
     - 0.105 ns
   * - clock latency at slow, routed (the flow's figure)
     - 0.342 to 1.915 ns
     - 0.336 to 2.001 ns
   * - hold buffers
     - 307
     - 228

The gates' delay took the place of two delay stages: the tree step needed 4
stages ahead of the registers' tree to give the macros their lead, where
release 1.4 needed 6. ``scripts/gates/gate_places.py`` puts each gate 5 to
58 um from the centroid of its registers, except the BIST command gate (90
um, its registers sit at all four macros) and lane 0's sum gate (170 um,
its 60 registers spread over 794 um towards the accumulators). Every gate
heads its own subtree.

Timing
------

.. list-table::
   :header-rows: 1

   * - Sign-off ``slack``
     - 1.4 at 120 MHz
     - 1.4 at 140 MHz
     - 1.5 at 120 MHz
     - 1.5 at 140 MHz
   * - partition setup at slow
     - +1.002
     - +0.360
     - +0.902
     - +0.116
   * - partition hold at fast
     - +0.064
     - +0.064
     - +0.062
     - +0.062
   * - top setup at slow
     - +1.307
     - +0.117
     - +1.329
     - +0.139
   * - top hold at fast (func, shift)
     - +0.057, +0.052
     - +0.057, +0.052
     - +0.096, +0.039
     - +0.096, +0.039

The partition's worst path at 140 MHz runs from lane 0's sum stage
(``product_real[13]``) through the accumulator's share and add to
``acc[31]`` of output 0, 61 cells and 6.28 ns of data. Its launch clock
passes the sum gate and arrives at 2.059 ns (late derate), its capture
clock on the ungated accumulators at 1.802 ns (early derate). The two
branches part two buffers below the delay stages, so 0.26 ns of the period
goes to them and their derates. Release 1.4's worst path ran from a matrix
capture row into a lane's first multiply stage. The top's worst at 140 MHz runs from ``in_data[103]`` to
``u_cal_seq.dump_full``, and its worst hold is the shift path from
``u_mbist_ctrl.fail[14]`` to the fabric half's synchronizer, the
core-to-fabric path that the routed rebalance now sets.

Flat timing (``make check-flat-timing``) and insertion
(``make check-insertion``), in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 at 120 MHz
     - 1.4 at 140 MHz
     - 1.5 at 120 MHz
     - 1.5 at 140 MHz
   * - flat setup at slow, ``func`` and ``mbist``
     - +1.332
     - +0.142
     - +1.306
     - +0.116
   * - flat setup at slow, ``shift``
     - +16.069
     - +16.069
     - +16.614
     - +16.614
   * - flat hold at fast, ``func`` and ``mbist``
     - +0.057
     - +0.057
     - +0.096
     - +0.096
   * - flat hold at fast, ``shift``
     - +0.048
     - +0.048
     - +0.039
     - +0.039
   * - clock gate enables, setup at slow (the top's ``in_valid`` gate)
     - +1.727
     - +0.537
     - +1.686
     - +0.496
   * - clock gate enables, hold at fast
     - +0.166
     - +0.166
     - +0.177
     - +0.177
   * - partition outputs' earliest change at fast (func, shift)
     - 0.116, 0.122
     - as at 120
     - 0.115, 0.120
     - as at 120
   * - partition clock pin to its latest sink (at most 2.31)
     - 1.979
     - as at 120
     - 2.081
     - as at 120
   * - flat insertion, latest sink (at most 5.1)
     - 3.545
     - as at 120
     - 3.585 (a partition sink)
     - as at 120

The partition's latest sink is now a lane-2 capture flop behind the matrix
capture gate, 0.10 ns later than release 1.4's latest sink and 0.23 ns
inside the budget. The macros keep their lead. Read capture slack at 7.143
ns comes from flat timing's read check at slow with the 0.75 ns budget
inside, write and BIST setup from the flow's macro report at slow (the
partition's final stage, the top's clock tree stage), in ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read, 1.4
     - Read, 1.5
     - Write, 1.5
     - BIST, 1.5
   * - ``u_coef_store.u_matrix``
     - +0.980
     - +1.135
     - +1.313
     - +3.209
   * - ``u_coef_store.g_third_lane.u_matrix_lane2``
     - +1.175
     - +1.290
     - +2.670
     - +3.991
   * - ``u_cov_acc.u_cov0``
     - +0.703
     - +0.799
     - +2.615
     - +3.862
   * - ``u_cov_acc.u_cov1``
     - +0.934
     - +1.035
     - +2.648
     - +3.711
   * - ``u_dump0`` to ``u_dump3`` (top)
     - +0.476 to +0.747
     - +0.625 to +0.772
     - +3.463 to +4.242
     - +1.959 to +2.018

Write and BIST setup stay at least 1.3 ns over the 0.3 ns at which the tree
step stops.

Each gate's worst enable slack on sign-off's extraction of the routed
partition (``make gate-enables``), in ns:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup at slow, 120 MHz
     - Setup at slow, 140 MHz
     - Hold at fast
   * - BIST command stage (worst setup)
     - +4.467
     - +3.277
     - +0.549
   * - lane 0 and 1 multiply stage
     - +4.474
     - +3.284
     - +0.792
   * - operand, lane 0
     - +4.839
     - +3.649
     - +0.679
   * - covariance capture, ``cov1`` (worst hold)
     - +5.376
     - +4.186
     - +0.447
   * - output register
     - +5.602
     - +4.412
     - +0.495
   * - all 17 gates
     - +4.467 to +5.762
     - +3.277 to +4.572
     - +0.447 to +0.792

Every enable comes from a register (``reset_done``, the word tags and
valid flags, ``port_valid``, the ``read_done`` flags, ``out_valid``) and
meets setup with 3.28 ns to spare at 140 MHz, although each gate's clock
arrives about 0.5 ns before its registers'.

Power
-----

Sign-off ``power`` on the locked bench's workload (``test=workload,seed=1``)
and the IR case runs of ``make ir-case-runs``, in mW:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.4 at 120 MHz
     - 1.5 at 120 MHz
     - 1.4 at 140 MHz
     - 1.5 at 140 MHz
   * - partition, workload
     - 32.08
     - 25.65
     - 37.35
     - 29.83
   * - partition, at-speed MBIST
     - 31.35
     - 23.21
     - 36.55
     - 27.07
   * - partition, calibration with its dump
     - 42.30
     - 36.09
     - 50.08
     - 42.64
   * - block, workload
     - 136.82
     - 111.25
     - 159.22
     - 129.31
   * - block, at-speed MBIST
     - 168.4
     - 136.01
     - 196.3
     - 158.58
   * - block, calibration with its dump
     - 225.7
     - 201.01
     - 266.2
     - 236.70

The partition's workload power fell by 20.0%, past the 15% of the target
(27.27 mW), with one attempt. No case rose at either level or grade. The
standard-cell idle share (``make check-idle-power``) rose from 2.4% to 3.1%
at 120 MHz and from 2.3% to 3.1% at 140 MHz, because full load fell (82.72
mW of standard cells at 120 MHz, where release 1.4 had 107.25) and the
top's own idle power stayed (2.58 mW, 1.4: 2.53).

The split of ``make power-split`` on this build, against release 1.4's of
``runs/023`` (workload, mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.4
     - 1.5
   * - ``u_bin_capture``
     - 3.288
     - 2.719
   * - ``u_coef_store`` (macros 7.125 and 7.126)
     - 8.510
     - 8.237
   * - ``g_lane[0]``, ``[1]``, ``[2]``
     - 3.517, 3.187, 3.206
     - 2.670, 2.689, 2.600
   * - ``u_acc_out``
     - 3.769
     - 3.183
   * - ``u_cov_acc``
     - 2.005
     - 0.339
   * - ``u_bist_local``
     - 0.489
     - 0.097
   * - clock tree, with the gates
     - 3.740
     - 2.757
   * - delay stages and macro chains
     - 0.236
     - 0.227
   * - hold, repair and port buffers
     - 0.134
     - 0.113
   * - cells no rule reached (the gates' enable logic)
     - 0
     - 0.017

.. list-table::
   :header-rows: 1

   * - Class (workload, mW)
     - 1.4
     - 1.5
   * - register clock pins
     - 11.281
     - 7.760
   * - register outputs
     - 1.365
     - 1.158
   * - combinational
     - 8.064
     - 6.612
   * - clock tree
     - 3.976
     - 2.985
   * - macros
     - 7.389
     - 7.129

The covariance macros fell from 0.265 to 0.004 mW at the workload. Their
enables are unchanged, but their write data and address no longer toggle
in correction passes, since the pipeline that drives them is closed. The
measured saving, 6.43 mW, is above the split's prediction of 5.87 mW, which
counted the registers and their share of the tree alone. The held operands
also cut the multipliers' logic in words 6 and 7 (combinational power 8.06
to 6.61 mW), and the closed covariance pipeline its macros' data pins.

Hold census
-----------

``make hold-census`` and ``make hold-causes`` on the routed layouts, with
the same scripts run on the release builds of 1.3 and 1.4 for the rise that
release 1.4 left unexamined:

.. list-table::
   :header-rows: 1

   * - Chain end (partition)
     - 1.3
     - 1.4
     - 1.5
   * - register ``D`` (chains, buffers)
     - 145, 183
     - 154, 253
     - 147, 200
   * - output ports
     - 59
     - 31
     - 9
   * - SRAM inputs
     - 28
     - 20
     - 14
   * - other cells and scan inputs
     - 4
     - 3
     - 5
   * - total
     - 274
     - 307
     - 228

Every register ``D`` chain of all three releases is of the input-port
class: a partition input into its port register, which meets hold without
its buffers and is padded for the 0.065 ns margin alone. Release 1.4's rise
was in these chains, 1.64 buffers a chain where 1.3 had 1.26, with a mean
hold delay of 0.069 ns against 0.055. Release 1.5 has 1.36 a chain. No
chain has a skew, late launch or short-path cause.

.. list-table::
   :header-rows: 1

   * - Top hold buffers by chain end (chains in brackets)
     - 1.4
     - 1.5
   * - the fabric half of the host bridge, from registers and logic (the
       core-to-fabric paths of shift among them)
     - 12 (12)
     - 31 (22)
   * - the fabric half, from input ports
     - 8 (8)
     - 10 (9)
   * - the dump buffers
     - 56 (26)
     - 13 (11)
   * - the AHB slave
     - 16 (12)
     - 9 (8)
   * - others
     - 7 (5)
     - 13 (10)
   * - total
     - 99
     - 76

Pictures
--------

``runs/corr_final.png``, ``runs/corr_place.png``,
``runs/brachium_final.png`` and ``runs/brachium_place.png`` are of this
build.

Not done
--------

Synthesis warns that the partition holds instances of a cell on its
don't-use list (``sg13g2_slgcp_1``). The gates are instantiated in
``clock_gate`` and never inferred, as at the top. The partition's setup at
140 MHz keeps +0.116 ns and the top's shift hold +0.039 ns, less margin
than release 1.4 left (+0.360 and +0.052). The hold census by cause covers
the partition's register ``D`` chains alone, and the top's chains are
classed by their ends.
