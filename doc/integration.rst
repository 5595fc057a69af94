Brachium-2SB integration notes
==============================

Brachium-2SB is delivered as one hard block, ``brachium``, for the back-end
chip. It contains four copies of the hardened partition ``corr`` and 20 SRAM
macros, four in each partition and the four dump buffers in the spine
between the partition rows. It takes bins from the channelizer on its west
edge, sends corrected results to the integrator on its east edge, and
connects to the host fabric and the tester on its north edge. The behaviour
at the ports and registers is given in the interface specification
(``doc/interface.rst``), and the floorplan, clocks and budgets in the design
plan (``doc/spec.rst``).

One layout is signed off at two speed grades, 120 MHz and 140 MHz on
``core_clk``. The grades differ only in the core clock period and in what
follows from it, which is the partition's port split and the bound on the
core reset and on the paths between the clock domains. The constraints take
the grade from ``constraints/grades.tcl``, and the hand-off holds
constraints and timing reports for each grade beside one set of layout
views.

Instantiation
-------------

The block's outline is 3576.96 x 2392.74 um, fixed at RTL freeze. It is
placed as one macro and holds its own supply ring inside a 25 um margin, so
it needs no halo for its supply. Signals inside the block are routed up to
TopMetal1, and the block's supply straps cross its whole width on TopMetal2,
so the chip should route no wire over it. The LEF view gives the exact pins and
obstructions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pin layers
     - Pin band (um)
   * - west
     - ``core_clk``, ``core_rst_n``, ``in_valid``, ``in_ready``,
       ``in_data[103:0]``
     - Metal3, Metal5
     - y = 1196.6 to 1285.2, ``core_clk`` lowest on Metal3
   * - east
     - ``res_valid``, ``res_bin[7:0]``, ``res_data[127:0]``
     - Metal3, Metal5
     - y = 1142.4 to 1223.5
   * - north
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Metal2, Metal4
     - x = 1765.9 to 1811.0, at the mouth of the north channel
   * - west and east
     - ``VDD``, ``VSS``
     - TopMetal1
     - the ring's west and east sides, full height

The west and east pins lie within the spine's height, and the north pins
within the 49.92 um channel between ``u_corr0`` and ``u_corr1``. The bands
are pin origins in the top's routed layout of the release run
(``build/brachium/final.def``, commit 20c428f), and the channel width is
from ``make check-floorplan`` in the same run.

Inside the block the partitions are placed as below. Each partition has its
signal pins on Metal4 along its spine edge and its supply pins on TopMetal1,
and it obstructs Metal1 to TopMetal1 (``build/corr/corr.lef``), which leaves
TopMetal2 to the top's straps.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
   * - ``u_corr0``
     - north west
     - R0
   * - ``u_corr1``
     - north east
     - MY
   * - ``u_corr2``
     - south west
     - MX
   * - ``u_corr3``
     - south east
     - R180

Power
-----

The block has one supply, 1.20 V nominal. TopMetal2 straps 10 um wide at a
60 um pitch run across the whole width and end on a ring of TopMetal1 and
TopMetal2, 8 um wide, in the margin around the core. The ring's vertical
sides are TopMetal1, and its west and east sides are the block's ``VDD`` and
``VSS`` pins, each net with a pin on both sides. The chip joins its supply to
both sides, for example with TopMetal2 straps that cross them and drop vias
onto the TopMetal1 pins. No other supply connection is needed. The
block meets a static IR drop of 3% per rail measured from the ring, and the
chip's own drop up to the ring is outside that figure.

The block's power at 1.20 V and the typical corner, from sign-off's power
on the bench's runs of release 1.5's record run (``runs/024``), is given
below for the sustained workload (a bin every two cycles), at-speed MBIST
of all 20 macros and a calibration pass with its dump. The MBIST and
calibration figures of the top count each partition as four copies of one
partition's case power. Static IR stays under 0.33% per level and rail in
every case (``make check-ir-split``).

.. list-table::
   :header-rows: 1

   * - Case
     - Block at 120 MHz (mW)
     - Block at 140 MHz (mW)
     - One partition at 120 MHz (mW)
     - One partition at 140 MHz (mW)
   * - workload
     - 111.25
     - 129.31
     - 25.65
     - 29.83
   * - at-speed MBIST
     - 136.01
     - 158.58
     - 23.21
     - 27.07
   * - calibration pass with its dump
     - 201.01
     - 236.70
     - 36.09
     - 42.64

Keep-outs
---------

These hold inside the outline and are checked by ``make check-floorplan``.

.. list-table::
   :header-rows: 1

   * - Where
     - Keep-out
   * - around each dump buffer at the top
     - 10 um halo free of standard cells
   * - around each macro in a partition
     - 10.08 um beside and 7.56 um above and below
   * - the north and south channels between the partitions
     - no standard cells
   * - below the north channel's mouth and along the dump buffers' pin edges
     - soft placement blockages, which leave routing room where the wires
       turn

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Relation
     - Modes
   * - ``core_clk``
     - west, Metal3
     - 120 MHz (8.333 ns) or 140 MHz (7.143 ns), by speed grade
     - the channelizer's clock
     - ``func``, ``mbist``
   * - ``fab_clk``
     - north
     - 60 MHz (16.667 ns)
     - asynchronous to ``core_clk``
     - ``func``, ``mbist``
   * - ``scan_clk``
     - north
     - 25 MHz (40 ns)
     - asynchronous to both
     - ``shift``, with ``test_mode`` high

``core_clk`` runs on a trunk of five buffers, 300 um apart, to the core root
mux (``u_clk_ctrl.u_core_mux``) at the die centre. The four partition clock
gates stand beside the root, each 12 um towards its own partition, and drive
matched branches to the partitions' clock pins. The gates of the top's own
register groups stand in a row through the root, except each dump buffer's,
which stands beside its memory's clock pin; the memory itself is clocked on
every cycle, ahead of the registers behind that gate. ``fab_clk`` runs down the
north channel to the fabric root mux (``u_clk_ctrl.u_fab_mux``), placed at
the middle of the 210 fabric registers. With ``test_mode`` high both root
muxes select ``scan_clk`` and the partition gates are held open. A chain of
delay buffers ahead of the fabric mux's scan input matches the fabric root
to the much longer core tree, to limit the hold cost of paths between the
domains in shift.

The port budgets count from the mean arrival of each clock at the block's
sinks, so the chip's tree must be balanced with the block's mean insertion
delay counted behind its clock pins. The Liberty view carries that delay.
The block's constraints allow 250 ps of setup and 50 ps of hold uncertainty,
which must cover each clock's jitter at the pin. ``make check-insertion`` in
the release run of release 1.1 (commit 9a42438) measured 3.310 ns from the
``core_clk`` pin to the latest partition sink, 3.283 ns to the latest top
sink, 1.966 ns to the latest partition pin and 1.515 ns from ``fab_clk`` to
its latest sink, against the 5.1 ns limit at any flop or macro pin. The dump
memories' clock pins are the earliest top sinks, 1.699 ns from the pin. Core accesses from the host complete only
while both clocks run, so ``core_clk`` must not stop while the host makes
them.

Resets
------

Both resets are active low and may be asserted at any time, alone or
together. They differ in how they are released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - Effect alone
   * - ``core_rst_n``
     - asynchronous, through a synchronizer in the core domain and one in
       the fabric domain for the host bridge, bounded by the core period
       (8.333 or 7.143 ns) to both synchronizers with no hold check
     - the datapath, sequencer and MBIST state are cleared and the core
       returns to correction mode, memories are kept, and ``in_ready``
       rises 2 to 20 core cycles after release
   * - ``fab_rst_n``
     - on a rising edge of ``fab_clk``, as AHB-Lite requires of
       ``HRESETn``, with the bus's 8.3 ns input delay
     - ``CTRL`` and the fabric sticky bits are cleared, ``ahb_irq`` falls,
       and the datapath keeps running

The host waits for ``STATUS.CORE_READY`` after either reset before a core
access. The core domain's clock must run for its release to take effect.
With ``test_mode`` high the core synchronizer is bypassed and the tester
drives both resets directly.

Streams
-------

The channelizer must deliver bins in index order, 0 to 255 and then 0 again,
and the block accepts at most one bin every two cycles. A restarted or
repeated index can reach a partition that is still busy, and that bin is
dropped with ``STATUS.SEQ_ERR`` set. Mode changes and grid steps take effect
only at an accepted bin 0. Every result appears 15 core cycles after its
bin was accepted, and the integrator must take it in the cycle in which
``res_valid`` is high, since there is no backpressure.

Port budgets
------------

The chip must meet the external delays below, measured from the mean clock
arrival at the block's sinks. Every input is driven as by ``sg13g2_buf_4``
and every output loaded with 10 fF. Hold is checked with a minimum external
delay of 0 ns on every port. The sign-off limits hold the ``in_*``,
``res_*`` and ``ahb_*`` budgets in ``func`` and ``mbist``. These budgets are
the same at both speed grades, because they cover the neighbours' clock to
output, setup and wires, which do not scale with the period. Only
``core_rst_n`` and the paths between ``core_clk`` and ``fab_clk`` follow
the grade, bounded by its core period with no hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``func``, ``mbist`` (ns)
     - ``shift`` (ns)
   * - ``in_valid``, ``in_data``
     - in
     - ``core_clk``
     - 3.8
     - 20.0
   * - ``in_ready``
     - out
     - ``core_clk``
     - 3.8
     - 20.0
   * - ``res_valid``, ``res_bin``, ``res_data``
     - out
     - ``core_clk``
     - 3.3
     - 20.0
   * - ``ahb_*`` inputs, ``fab_rst_n``
     - in
     - ``fab_clk``
     - 8.3
     - 20.0
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``
     - out
     - ``fab_clk``
     - 8.3
     - 20.0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``core_clk`` (``scan_clk`` in shift)
     - 3.8
     - 20.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``fab_clk`` (``scan_clk`` in shift)
     - 8.3
     - 20.0
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - held by case analysis
     - held by case analysis
   * - ``core_rst_n``
     - in
     - asynchronous
     - at most the core period (8.333 or 7.143) to its synchronizer
     - 20.0

Partition budgets
-----------------

Every partition input is registered at once inside ``corr`` and every output
comes straight from a register, so each port path crosses the boundary once.
The partition's constraints give every data port an external delay in
``func`` and ``mbist``, measured from the mean ``core_clk`` arrival at the
partition's sinks. The top takes that delay for its register and the
crossing of the spine, and the partition keeps the rest of the core period.
The 140 MHz grade keeps the 120 MHz split of 60% outside, rounded to
4.29 ns.

.. list-table::
   :header-rows: 1

   * - Grade
     - Core period (ns)
     - Outside (ns)
     - Inside (ns)
   * - 120 MHz
     - 8.333
     - 5.0
     - 3.33
   * - 140 MHz
     - 7.143
     - 4.29
     - 2.85

In ``shift`` the inputs have 26 ns outside and 14 ns inside, and the
outputs half of the 40 ns scan period on each side, at both grades. In
every mode an output changes no earlier than 0.05 ns after the partition's
mean clock at any corner, which the partition's constraints set as a
minimum output delay of -0.05 ns. This output hold budget is the share of
the hold margin at each partition output that the partition keeps, and the
top's own paths must meet hold with outputs that change that early. The
clock pin has an insertion budget in place of a delay. The top's tree
reaches the partition pin within 2.3 ns and the partition's tree reaches
its latest sink within 2.2 ns, 2.42 ns and 2.31 ns with the 5% late
derate.

The budgets of every partition data port, as the partition's constraints
set them (``constraints/corr/core_ports.sdc`` and ``shift.sdc``) and the
hand-off SDC carries them, in ns from the partition's mean ``core_clk``
arrival (``scan_clk`` in ``shift``):

.. list-table::
   :header-rows: 1

   * - Budget
     - ``func``, ``mbist`` at 120 MHz
     - ``func``, ``mbist`` at 140 MHz
     - ``shift``
   * - input delay, max (outside)
     - 5.0
     - 4.29
     - 26.0
   * - input delay, min (hold)
     - 0.0
     - 0.0
     - 0.0
   * - output delay, max (outside)
     - 5.0
     - 4.29
     - 20.0
   * - output delay, min (output hold budget: no change before +0.05)
     - -0.05
     - -0.05
     - -0.05

The figures below are of the 120 MHz grade. They come from ``make
check-flat-timing`` at commit 3dfbf91 on the layouts of the release run
(commit 20c428f). It links the top's and the
partition's sign-off netlists and parasitics (``build/signoff/brachium``,
``build/signoff/corr``). An arrival is the
latest time at which a signal reaches an input pin, or leaves an output pin,
after the partition's mean clock at the slow corner. Each row gives the worst
of the four partitions. Setup slack is at the slow corner and hold slack at
the fast corner, both taken at the partition pins. Every scene passed.

``bin_`` (``bin_valid``, ``bin_index``, ``bin_mode``, ``bin_sample``, inputs):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Flat arrival (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, ``mbist``
     - 5.0
     - 3.33
     - 3.597 (``u_corr3/bin_sample``)
     - 3.424
     - 0.322
   * - ``shift``
     - 26.0
     - 14.0
     - 3.587
     - 35.091
     - 0.322

``hst_`` (``hst_valid``, ``hst_write``, ``hst_addr``, ``hst_wdata`` inputs,
``hst_rdata`` output):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Flat arrival (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, ``mbist``
     - 5.0
     - 3.33
     - in 2.200 (``u_corr3/hst_addr``), out 1.897 (``u_corr3/hst_rdata``)
     - 4.235
     - 0.343
   * - ``shift``
     - in 26.0, out 20.0
     - in 14.0, out 20.0
     - in 2.191, out 1.888
     - 35.903
     - 0.343

``hst_rvalid`` drives nothing at the top, whose bridge takes ``hst_rdata`` a
fixed 4 cycles after ``hst_valid``, so flat timing leaves it untimed.

``bist_`` (``bist_en``, ``bist_valid``, ``bist_write``, ``bist_addr``,
``bist_data``, ``bist_clear`` inputs, ``bist_fail`` output):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Flat arrival (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, ``mbist``
     - 5.0
     - 3.33
     - in 3.363 (``u_corr3/bist_addr``), out 2.021 (``u_corr3/bist_fail``)
     - 3.642
     - 0.338
   * - ``shift``
     - in 26.0, out 20.0
     - in 14.0, out 20.0
     - in 3.354, out 2.012
     - 35.309
     - 0.338

``out_`` (``out_valid``, ``out_bin``, ``out_data``, outputs):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Flat arrival (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, ``mbist``
     - 5.0
     - 3.33
     - 1.663 (``u_corr0/out_data``)
     - 2.205
     - 0.389
   * - ``shift``
     - 20.0
     - 20.0
     - 1.653
     - 33.872
     - 0.389

``dump_`` (``dump_valid``, ``dump_addr``, ``dump_data``, outputs):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Flat arrival (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, ``mbist``
     - 5.0
     - 3.33
     - 2.303 (``u_corr0/dump_data``)
     - 2.793
     - 0.317
   * - ``shift``
     - 20.0
     - 20.0
     - 2.294
     - 34.460
     - 0.317

``scan_`` (``scan_in`` inputs, ``scan_out`` outputs, three bits each):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Flat arrival (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, ``mbist``
     - 5.0
     - 3.33
     - in 4.756 (``u_corr2/scan_in``), out 1.607 (``u_corr2/scan_out``)
     - 1.650
     - 0.259
   * - ``shift``
     - in 26.0, out 20.0
     - in 14.0, out 20.0
     - in 20.943 (``u_corr2/scan_in``), out 1.597
     - 17.139
     - 0.268

``test_mode`` and ``scan_en`` are static and held by case analysis in every
mode, so they have no budget and are untimed.

Clock (``core_clk`` pin):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Measured (ns)
   * - ``func``, one tree for every mode
     - 2.42 to the partition pin
     - 2.31 to the latest sink
     - 1.535 to the latest pin (``u_corr1``), 1.355 inside, 2.880 from the
       ``core_clk`` port to the latest partition sink

The clock figures come from ``make check-insertion`` in the release run
(commit 20c428f), at the slow corner in ``func``. The four pins lie within
0.006 ns of each other.

Reset (``core_rst_n`` input):

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside (ns)
     - Inside (ns)
     - Flat arrival (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, ``mbist``
     - 5.0
     - 3.33
     - 3.724 (``u_corr1``)
     - 2.440
     - 1.039
   * - ``shift``
     - 26.0
     - 14.0
     - 24.260 (``u_corr1``)
     - 13.448
     - 1.183

The budgets were set from the plan before the partition was laid out, with
the same split for every data port, and flat timing agrees with them in every
mode. In ``func`` and ``mbist`` every port arrives within its outside budget
and leaves within its inside budget, and the latest, ``scan_in`` at
4.756 ns, is a buffered wire from the top's port, which has 3.8 ns of input
delay of its own. In ``shift`` the first split gave each side half of the
40 ns scan period, and flat timing showed ``scan_in`` at 21.110 ns and
``core_rst_n`` at 24.411 ns at the partition pins (commit a3c5d68): the top
spends 20 ns outside its own ports and then brings these inputs across the
spine, ``core_rst_n`` through the test-mode bypass of its synchronizer and the
reset distribution. The partition's ``shift`` inputs were therefore given
26 ns outside and 14 ns inside (commit b69d0fb); the partition meets that
with 11.8 ns of setup slack, and its outputs keep half the period.

Release 1.3's layout was closed at 120 MHz and does not meet the 140 MHz
grade. ``make check-flat-timing`` at commit 2769074 timed it at both grades,
on the 120 MHz sign-off runs of release 1.3 and on ``--only timing`` runs of
``corr-140`` and ``brachium-140`` on the same layout. The 120 MHz figures
equal those of release 1.3's record run. At 140 MHz ``func`` and ``mbist``
fail at the slow corner, and the other scenes pass.

.. list-table::
   :header-rows: 1

   * - Check (worst of the scene)
     - 120 MHz (ns)
     - 140 MHz (ns)
   * - setup, ``func`` and ``mbist`` at slow
     - +0.843
     - -0.347, 305 endpoints failing, inside the partitions'
       multipliers (``u_corr0/g_lane[1].u_cmac_lane.real_real[27]``)
   * - clock gate enable setup, ``func`` and ``mbist`` at slow
     - +1.175
     - -0.015 (``u_clk_ctrl.g_group[0].u_gate.u_cell``)
   * - recovery, ``func`` and ``mbist`` at slow
     - +1.447
     - +0.257
   * - setup, ``func`` and ``mbist`` at fast
     - +3.017
     - +1.827
   * - hold, ``func`` and ``mbist`` at slow and fast
     - +0.239, +0.090
     - +0.239, +0.090
   * - setup and hold, ``shift`` at slow and fast
     - +15.675, +0.057
     - +15.675, +0.057

Every partition port meets setup and hold flat at 140 MHz. ``scan_in``
reaches the partition pins 4.564 to 4.976 ns after the mean clock in
``func`` and ``mbist``, over the 4.29 ns outside budget of that grade, and
flat timing reports it as a NOTE because the path still meets setup by
0.637 ns or more.

MBIST
-----

MBIST tests all 20 macros in parallel in at most 6,000 core cycles (50 us)
and can be started while bins flow. ``in_ready`` stays low for the whole
run, so it is meant for test and bring-up.

1. Write ``CMD`` (0x0008) with bit 2 (``BIST_START``) set. The write gets
   ERROR if ``STATUS.BIST_BUSY`` is set.
2. Poll ``STATUS`` (0x0004) until ``BIST_DONE`` (bit 6) is set.
3. Read ``BIST_FAIL`` (0x0010). A set bit names a failing macro, as the
   table below gives.
4. Reload every matrix, because MBIST leaves every macro's contents
   undefined. The core is back in correction mode with ``STEP_PENDING``,
   ``DUMP_BUSY`` and ``DUMP_FULL`` clear, so the next calibration pass is a
   fresh pass.

If a core reset comes during a run, ``STATUS.BIST_ABORTED`` (bit 11) is set.
Clear it by writing bit 11 of ``CLEAR`` (0x000C) and start the run again.

The table is ``build/handoff/bist_map.tsv``, written by ``make bist-map``
from the routed netlists and final layouts of both levels in the release
run (commit 20c428f).
The script takes each bit from the design. Inside the partition it follows
each ``bist_fail`` output back through its sticky flag and comparator to the
one macro whose read data reaches it. At the top it follows each partition's
``bist_fail`` pin, and each dump buffer's own flag, forward through the MBIST
result register and its synchronizers to the one ``ahb_hrdata`` bit that
they reach. Every bit agrees with the rule ``5*p + m`` of the interface. The
location is the lower-left corner of the macro's box in the block's
coordinates, with a partition's placement and orientation applied to the
macro's place inside it. Each row is checked by the bench run
``mbist_fault`` (``design.json``), which plants a fault in one macro at a
time and expects exactly that macro's bit in ``BIST_FAIL``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Instance
     - Role
     - Master
     - x, y (um)
     - Orientation
   * - 0
     - ``u_corr0/u_coef_store.u_matrix.u_macro``
     - matrix store, low word (lanes 0 and 1)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 29.760, 1500.660
     - MX
   * - 1
     - ``u_corr0/u_coef_store.g_third_lane.u_matrix_lane2.u_macro``
     - matrix store, high word (lane 2)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 824.320, 1500.660
     - MX
   * - 2
     - ``u_corr0/u_cov_acc.u_cov0.u_macro``
     - covariance 0
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 29.760, 2142.730
     - R0
   * - 3
     - ``u_corr0/u_cov_acc.u_cov1.u_macro``
     - covariance 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 725.330, 2142.730
     - R0
   * - 4
     - ``u_dump0.u_sram.u_macro``
     - dump buffer of ``u_corr0``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 24.960, 1295.280
     - R0
   * - 5
     - ``u_corr1/u_coef_store.u_matrix.u_macro``
     - matrix store, low word (lanes 0 and 1)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2762.720, 1500.660
     - R180
   * - 6
     - ``u_corr1/u_coef_store.g_third_lane.u_matrix_lane2.u_macro``
     - matrix store, high word (lane 2)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2336.000, 1500.660
     - R180
   * - 7
     - ``u_corr1/u_cov_acc.u_cov0.u_macro``
     - covariance 0
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2861.710, 2142.730
     - MY
   * - 8
     - ``u_corr1/u_cov_acc.u_cov1.u_macro``
     - covariance 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2166.140, 2142.730
     - MY
   * - 9
     - ``u_dump1.u_sram.u_macro``
     - dump buffer of ``u_corr1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2767.200, 1295.280
     - R0
   * - 10
     - ``u_corr2/u_coef_store.u_matrix.u_macro``
     - matrix store, low word (lanes 0 and 1)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 29.760, 700.740
     - R0
   * - 11
     - ``u_corr2/u_coef_store.g_third_lane.u_matrix_lane2.u_macro``
     - matrix store, high word (lane 2)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 824.320, 700.740
     - R0
   * - 12
     - ``u_corr2/u_cov_acc.u_cov0.u_macro``
     - covariance 0
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 29.760, 30.240
     - MX
   * - 13
     - ``u_corr2/u_cov_acc.u_cov1.u_macro``
     - covariance 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 725.330, 30.240
     - MX
   * - 14
     - ``u_dump2.u_sram.u_macro``
     - dump buffer of ``u_corr2``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 24.960, 905.940
     - MX
   * - 15
     - ``u_corr3/u_coef_store.u_matrix.u_macro``
     - matrix store, low word (lanes 0 and 1)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2762.720, 700.740
     - MY
   * - 16
     - ``u_corr3/u_coef_store.g_third_lane.u_matrix_lane2.u_macro``
     - matrix store, high word (lane 2)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2336.000, 700.740
     - MY
   * - 17
     - ``u_corr3/u_cov_acc.u_cov0.u_macro``
     - covariance 0
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2861.710, 30.240
     - R180
   * - 18
     - ``u_corr3/u_cov_acc.u_cov1.u_macro``
     - covariance 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2166.140, 30.240
     - R180
   * - 19
     - ``u_dump3.u_sram.u_macro``
     - dump buffer of ``u_corr3``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2767.200, 905.940
     - MX

Scan
----

The block has 16 scan chains, shifted at up to 25 MHz on ``scan_clk``.
Chains 0 to 11 run through the partitions, three each, from the top's
``scan_in`` port through buffers to the partition's own chain and back to
the matching ``scan_out`` port. Chains 12 to 15 are the top's own. The RTL
drives ``scan_out`` low, and the chains exist only in the stitched netlist,
so test patterns are generated from the flat netlist with the scan map.

.. list-table::
   :header-rows: 1

   * - Chains
     - Path
     - Clock domain
     - Length (flops)
   * - 0, 1, 2
     - ``u_corr0`` chains 0, 1, 2
     - core
     - 613, 615, 615
   * - 3, 4, 5
     - ``u_corr1`` chains 0, 1, 2
     - core
     - 613, 615, 615
   * - 6, 7, 8
     - ``u_corr2`` chains 0, 1, 2
     - core
     - 613, 615, 615
   * - 9, 10, 11
     - ``u_corr3`` chains 0, 1, 2
     - core
     - 613, 615, 615
   * - 12, 13, 14
     - top
     - core
     - 395, 396, 396
   * - 15
     - top
     - fabric
     - 210

The lengths come from the scan maps ``build/corr/scan_map.tsv`` and
``build/brachium/scan_map.tsv``, which the stitching stage of each level wrote
in the release run (commit 20c428f), 8,769 flops in all.
``build/handoff/scan_map.tsv``, written by ``make scan-map``, lists every
chain at the top's ports with its clock domain and length, followed by every
flop in shift order, position 0 being the flop next to ``scan_in``. A
partition's flops are named through their instance (``u_corr1/...``).
``make scan-map`` checks every link of the map against the routed netlists of
both levels and fails if one differs.

A scan test runs as follows.

1. Hold ``core_rst_n`` and ``fab_rst_n`` low, then raise ``test_mode``.
   ``test_mode`` changes only while both resets are low.
2. Raise both resets before the first shift, because the scan flops have
   asynchronous resets that would clear the chains. In test mode the resets
   reach the registers directly and take effect at the next ``scan_clk``
   edge.
3. Raise ``scan_en`` and apply as many ``scan_clk`` cycles as the longest
   chain to load the chains (615 cycles).
4. Lower ``scan_en`` for the capture cycles, then raise it again to unload
   while the next pattern loads.
5. Leave test mode with both resets low. The block then starts as after a
   power-up reset.

In test mode every macro enable is held low, so no shift or capture cycle
reads or writes a macro and the matrix and dump contents are kept. Macro
outputs are undefined in capture and must be masked.

Hand-off
--------

``make handoff`` builds the views for the chip into ``build/handoff`` from
the final databases of both levels and the sign-off parasitics, runs flat
timing for the full reports and writes a manifest (``MANIFEST.tsv``) of what
it holds. ``make bist-map`` and ``make scan-map`` add the BIST
and scan maps to the same folder. The hand-off target clears the folder
first, so the maps are made after it. The block's sign-off state is given
in the README.

Both speed grades are signed off on one layout, so the GDS, LEF, Liberty,
netlists and SPEF come once. The SPEF is the extraction of the 120 MHz
sign-off runs, and the manifest records for each level and corner that the
140 MHz runs extracted the same parasitics. The constraints and the flat
timing reports come for each grade and are named by it.

.. list-table::
   :header-rows: 1

   * - Files
     - Name
     - Example
   * - constraints
     - ``sdc/LEVEL_GRADE_MODE_CORNER.sdc``
     - ``sdc/corr_140_func_slow.sdc``
   * - flat timing reports
     - ``timing/brachium_GRADE_MODE_CORNER_KIND.rpt``
     - ``timing/brachium_140_func_slow_setup.rpt``

Each constraint copy is the level's own constraint file at its grade, with
its sourced files inlined and the grade's figures (``core_period``,
``partition_outside`` and the rest) set at its head in place of the grade
table, so it reads the same in any session. Every port budget is counted
from the register that the grade's sign-off run counted it from at that
corner, as its effective constraints name it. The register nearest the
mean clock arrival differs between corners, so a single copy for both
corners would shift the budgets of one of them. Load each copy with the
SPEF of its corner (``spef/LEVEL_CORNER.spef``) and propagated clocks.
``make handoff`` checks that each named register lies within 0.010 ns of
the mean clock arrival in a session of that corner alone, and that each
copy reads back to the worst slacks it was written with, in a session that
names no grade. ``make handoff-sdc-selftest`` shows the first check failing
at each grade on a planted register outside that tolerance, and ``make
signoff`` runs it after the hand-off. The worst slacks are in the second
line of each copy.

When flat timing fails at a grade, ``make handoff`` still writes its
reports and the manifest, which lists the verdict of every scene, and then
fails.

Release figures
---------------

Release 1.8 keeps release 1.6's partition, whose final DEF is byte for byte
the same, and lays the top out again from RTL that holds the host bridge's
reset-race mend. The table gives the top's figures from the release run of
release 1.8 (``runs/031``) beside those of release 1.7 (``runs/029``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 at 120 MHz
     - 1.8 at 120 MHz
     - 1.7 at 140 MHz
     - 1.8 at 140 MHz
   * - top setup at slow (ns)
     - +1.271
     - +1.252
     - +0.081
     - +0.062
   * - top hold at fast, func and mbist / shift (ns)
     - +0.078 / +0.060
     - +0.073 / +0.069
     - as at 120 MHz
     - as at 120 MHz
   * - flat hold at fast, func and mbist / shift (ns)
     - +0.057 / +0.060
     - +0.067 / +0.069
     - as at 120 MHz
     - as at 120 MHz
   * - block power, workload (mW)
     - 111.83
     - 111.53
     - 130.28
     - 129.97
   * - block power, at-speed MBIST / calibration with its dump (mW)
     - 135.88 / 200.59
     - 135.73 / 201.78
     - 158.40 / 236.48
     - 158.24 / 235.07
   * - top standard-cell area (um2), cells
     - 167,248, 10,522
     - 166,146, 10,240
     - as at 120 MHz
     - as at 120 MHz
   * - top hold buffers (at most 188)
     - 61
     - 61
     - as at 120 MHz
     - as at 120 MHz
   * - the top's fabric scan chain (flops)
     - 216
     - 221
     - as at 120 MHz
     - as at 120 MHz

A core access takes one fabric cycle more than in release 1.7, so the
locked testbench's workload run ends at 102,440 cycles instead of 93,574
and its power window moves. The partition's power at the workload reads
25.76 mW at 120 MHz and 30.03 mW at 140 MHz on the same layout (25.86 and
30.14 mW in release 1.7).

The figures below are those that the README's targets leave out. Rows
that name ``runs/031`` come from release 1.8's release run. The others are
of the partition, whose layout release 1.5 made (``runs/024`` and
``runs/025``). Every limit holds at both grades unless its row names
one. A dash marks a figure that is not taken at that grade, and "as at 120
MHz" a figure of the layout, which both grades share. Slacks are in ns,
setup at slow (1.08 V, 125 C) and hold at fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - Target
     - 120 MHz
     - 140 MHz
     - Run
   * - partition power at the 120 MHz workload, at most 27.27 mW (15% under
       release 1.4's 32.08 mW)
     - 25.76 mW (1.4: 32.08)
     - 30.03 mW, reported (1.4: 37.35)
     - ``runs/031``, sign-off ``power``
   * - block power at the workload, at most release 1.4's 136.82 mW at
       120 MHz, reported at 140 MHz
     - 111.53 mW
     - 129.97 mW
     - ``runs/031``, sign-off ``power``
   * - case power in at-speed MBIST and in calibration with its dump, no
       higher than release 1.4's at either level
     - partition 23.21 and 36.39 mW, block 135.73 and 201.78 mW
     - partition 27.07 and 42.35 mW, block 158.24 and 235.07 mW
     - ``runs/031``, ``make ir-case-runs``
   * - clock gate enables, setup at slow (flat), slack >= 0
     - +1.408 (``in_valid``'s gate)
     - +0.218 (``in_valid``'s gate, +1.964 at fast)
     - ``runs/031``, ``make check-flat-timing``
   * - clock gate enables, hold at fast (flat), slack >= 0
     - +0.153
     - as at 120 MHz
     - ``runs/031``, ``make check-flat-timing``
   * - the partition's 17 gate enables, setup at slow and hold at fast,
       slack >= 0
     - +4.467, +0.447
     - +3.277, +0.447
     - ``runs/025``, ``make gate-enables``
   * - macro read capture at 7.143 ns, reported, and write and BIST setup
       at slow, at least 0.3 ns
     - -
     - read +0.625 or more, write +1.313, BIST +1.959
     - ``runs/024``, flat timing and the tree step's macro report
   * - partition outputs' earliest change at fast (flat), no earlier than
       0.05 ns after the mean clock
     - 0.117 ns (``func``), 0.122 ns (``shift``)
     - as at 120 MHz
     - ``runs/031``, ``make check-flat-timing``
   * - partition clock pin to its latest sink, at most 2.31 ns
     - 2.081 ns
     - as at 120 MHz
     - ``runs/025``, ``make check-insertion``
   * - the top's own standard-cell idle power, at most 3.0 mW (release 1.1)
     - 2.50 mW
     - -
     - ``runs/031``, ``make check-idle-power``
   * - partition standard-cell area, at most 304,257 um2
     - 298,844 um2
     - as at 120 MHz
     - ``runs/025``, sign-off
   * - partition hold buffers, at most 700
     - 228
     - as at 120 MHz
     - ``runs/025``, ``make hold-census``
   * - top hold buffers, at most 188
     - 61
     - as at 120 MHz
     - ``runs/031``, ``make hold-census``
   * - static IR drop of the partition in the workload, MBIST and
       calibration, at most 1.5% on each rail
     - 0.108% or less
     - 0.126% or less
     - ``runs/031``, ``make check-ir-split``
   * - static IR drop of the top in the workload, MBIST and calibration, at
       most 1.5% on each rail
     - 0.279% or less (VDD in MBIST)
     - 0.326% or less (VDD in MBIST)
     - ``runs/031``, ``make check-ir-split``

Make targets
------------

``make signoff`` and ``make test`` are described in the README. The IHP
SG13G2 kit and the OpenROAD flow platform are read where the machine
installs them (``$PDK_ROOT``, ``$FLOW_HOME``). The other targets are these.

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``synth-corr``, ``synth-brachium``
     - synthesized netlists
   * - ``place-corr``, ``place-brachium``
     - floorplan, scan, power grid and placement, with a scan map of each
       level
   * - ``gds-corr``, ``gds-brachium``
     - clock tree, routing, the hold ECO on the extracted routed layout,
       fill and GDS
   * - ``views-corr-final``
     - the routed partition's LEF and Liberty, which the top reads
   * - ``handoff``
     - ``build/handoff/``: GDS, LEF, Liberty, netlists and SPEF of both
       levels, SDC of both levels for each speed grade and mode at slow and
       fast with the budgets' reference registers that sign-off resolved,
       the flat netlist, full flat timing reports of both grades, the BIST
       and scan maps, and a manifest of every file with the stage and
       commit that made it (see Hand-off), and ``handoff-sdc-selftest``
       shows its register check failing on a bad input
   * - ``check-floorplan``, ``check-macro-paths``, ``check-insertion``,
       ``check-flat-timing``, ``check-ir-split``, ``check-scan-shift``,
       ``check-xprop``, ``check-clock-groups``, ``check-idle-power``,
       ``check-gds-tree``, ``antenna-strict``
     - the project's own checks of the targets that sign-off does not
       measure; each has a ``-selftest`` that shows it failing on a bad
       input
   * - ``idle-power-runs``, ``ir-case-runs``
     - the sign-off power runs at idle that ``check-idle-power`` compares,
       and the power and IR runs in at-speed MBIST and calibration with its
       dump that ``check-ir-split`` judges with the workload's, at both
       grades
   * - ``bist-map``, ``scan-map``
     - the macro behind every ``BIST_FAIL`` bit, and all 16 chains at the
       top's ports, from the routed netlists
   * - ``lanes``
     - the partition at two and at three lanes, for the count
   * - ``power-split``, ``gate-enables``
     - the partition's power by unit, class and clock group from the
       sign-off power runs, and each partition clock gate's worst enable
       slack at both grades (both need the partition's sign-off runs)
   * - ``hold-census``, ``hold-causes``, ``parasitic-gap``
     - hold buffers of each level's routed layout by chain end, the
       partition's register ``D`` chains by cause, and the gap between each
       repair's parasitic estimate and sign-off's extraction (the last two
       need the partition's sign-off run)

Known limits
------------

* DRC density rules were not run, and the kit's SRAMs are black boxes in DRC
  and LVS. The merged GDS of each SRAM master equals the kit's own by XOR
  (``make check-gds-tree``).
* The release run leaves out the DRC deck's extra rules, as the release bars
  do at this size; the run before it ran them on the same layouts with no
  marker (``runs/008-clean-signoff.rst``).
