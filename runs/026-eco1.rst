The interrupt ECO eco1 on release 1.5's routed top
==================================================

Release 1.6 adds ``CTRL.IRQ_BIST``, ``CTRL.IRQ_ERR`` and ``STATUS.BIST_END``
to the AHB slave (``doc/interface.rst``, Interrupt) as the ECO ``eco1`` on
release 1.5's routed top, which the released sources rebuild. This run
builds the ECO stage and records both ECO levels with sign-off's
``--record``, one level at a time, on one build folder of commit 5d0f544
(the ECO's sources, stage and configurations, which later commits leave as
they are) with the DRC deck's extra rules. The figures below are that build's unless
a line names another run. The record runs of ``corr``, ``corr-140`` and
``brachium`` on the same build left ``runs/signoff.csv`` unchanged.

Change
------

The ECO stage (``flow/brachium/eco1.tcl``) reads the routed top and its
extraction, checks that the reference netlist (the patched RTL
synthesized with the top's settings) names the three new registers, and
finds every pin it connects to by query. It adds 28 cells, each on a run of
fill cells beside the registers it connects to whose widths add up exactly
to its own, and moves five existing connections:

.. code-block:: text

   u_ahb_slave.hrdata[3]$_DFFE_PN0P_    D    _02112_ -> eco1_hrdata3_next
   u_ahb_slave.hrdata[4]$_DFFE_PN0P_    D    _02122_ -> eco1_hrdata4_next
   u_ahb_slave.hrdata[12]$_DFFE_PN0P_   D    _02157_ -> eco1_hrdata12_next
   u_ahb_slave.irq$_DFF_PN0_            D    _04481_ -> eco1_irq_next
   u_ahb_slave.write_ctrl$_DFF_PN0_     SCD  u_ahb_slave.ctrl\[2\] -> u_ahb_slave.bist_end

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - scan flops ``ctrl[3]``, ``ctrl[4]``, ``bist_end``
     - 3
   * - read-back of ``CTRL``: two multiplexers and a copy of the write strobe
     - 3
   * - read selects of ``CTRL`` and ``STATUS``
     - 10
   * - ``BIST_END``'s next state
     - 5
   * - read data bits 3, 4 and 12
     - 3
   * - interrupt terms
     - 4

Three layouts decided the stage:

* The first selects used the register index and the core state alone.
  Equivalence failed on ``hrdata[3]``, ``hrdata[4]`` and ``hrdata[12]``,
  because the read data register has no clock gate of its own: it sits on
  the slave's gated clock and holds through its ``D`` on every edge that
  loads nothing, so a select must be the whole condition of a register
  read. The selects now decode the accepted word read of address 0 or 4
  from the bus inputs, which took six more cells. The first layout also
  gave ``write_ctrl`` nine loads (limit 8), so the two multiplexers take a
  buffered copy of it, and a cell named like its output net broke the
  netlist, so cells take a ``_cell`` suffix.
* ``BIST_END`` first joined the nearest fabric leaf with room,
  ``clknet_leaf_1__01269_``, which also drives a buffer further down the
  tree. Its extra load delayed the capture clock of the fabric
  synchronizers below, and shift hold at sign-off fell from +0.039 to
  +0.031 ns. The stage now takes the nearest leaf that drives registers
  alone (``clknet_leaf_2__01269_``), and shift hold is +0.035 ns.
* Keeping the new cells 8 um clear of clock and scan delay cells moved two
  gates away from the scan roots' delay chain but lengthened the wires,
  rerouted 105 nets and left shift hold at +0.034 ns, so it was dropped.

The remaining 4 ps of shift hold are lost on the path from
``u_mbist_ctrl.fail[14]`` (core) to its fabric synchronizer's first stage.
The scan clock's input buffer ``input6038`` drives both the core root
multiplexer and the scan roots' 17-stage delay chain, and its delay rose by
2 ps because port nets routed again to the new gates pass beside its
output net. The capture clock crosses the whole delay chain and arrives
8.6 ps later than at release 1.5, the launch 3.3 ps later:

.. code-block:: text

                                   release 1.5   eco1
   input6038/X (capture)              0.1230     0.1253
   scan_delay6248/X                   0.0776     0.0790
   u_clk_ctrl.u_fab_mux.u_cell/X      1.0746     1.0829 (arrival)
   slack (MET)                        0.0390     0.0351

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, moved, resized (sign-off ``frozen``)
     - 28, 0, 0, 0
   * - fill cells taken out, fill added back
     - 68, 0
   * - nets routed again by the stage, nets with changed wires (sign-off)
     - 75 (47 existing, 28 new), 94 (the router also changed the wires of
       19 neighbouring nets)
   * - router violations, antenna violations
     - 0, 0
   * - cell area (um2), cells without fill
     - 166,680 (start 166,208), 10,374 (start 10,346)
   * - fabric scan chain 15
     - 213 flops (start 210)
   * - top hold buffers (``make hold-census``)
     - 76, as in the start; the ECO adds none
   * - ``ctrl[3]``, ``ctrl[4]`` clock
     - ``clknet_0__01295_`` below ``CTRL``'s write gate, 3 to 5 sinks,
       insertion 1.491 ns, within 0.001 ns of its leaf
   * - ``bist_end`` clock
     - ``clknet_leaf_2__01269_`` of the ungated fabric clock, 4 to 5 sinks,
       insertion 1.024 ns, within 0.001 ns of its leaf

The start's final DEF is that of release 1.5's record build byte for byte.
Pictures: ``runs/brachium-eco1_final.png`` and
``runs/brachium-eco1_final_slave.png``, the slave's corner with the new
cells outlined.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS brachium-eco1: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Figure at 120 MHz
     - ``brachium`` (start)
     - ``brachium-eco1``
   * - setup at slow (ns)
     - +1.329
     - +1.329
   * - hold at fast, func and mbist / shift (ns)
     - +0.096 / +0.039
     - +0.096 / +0.035
   * - block power at the workload (mW)
     - 111.245
     - 111.262
   * - static IR drop of the top at the workload (%)
     - 0.1404
     - 0.1405
   * - mutants, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%
     - 100%
   * - MBIST cycles, latency, bins per cycle
     - 5,132, 15, 0.5
     - 5,132, 15, 0.5

The bench's mutants draw one mutant in the slave's new lines
(``irq_bist`` inverted), which ``irq`` kills. Of the survivors, five are
release 1.5's and are listed in ``doc/verification.rst``. The sixth, the
lane sum stage's gate enable with its word limit stuck at 1, was set aside
at release 1.5. It opens the gate for words 6 and 7 of a correction bin,
whose sums nothing uses. ``check-clock-groups`` fails it: with that enable
in a copy of ``cmac_lane.v`` (every lane), its ``workload`` run saw 4,608
sum stage edges outside the window on each lane of ``corr0`` (run by hand
with ``--replace``).

Not run here
------------

The case runs, the own checks and the hand-off on the ECO top run in the
release run (``runs/027``).
