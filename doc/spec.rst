Brachium-2SB design plan
========================

Brachium-2SB corrects one IF sub-band in the digital back end of a
dual-polarization sideband-separating receiver. It follows the channelizer,
takes one frequency bin every two cycles of the core clock, applies a 4x4
complex matrix to the bin's four samples and returns the upper and lower
sidebands of both polarizations. The core clock runs at 120 MHz for a 60 MHz
sub-band, or at 140 MHz for a 70 MHz sub-band in the faster speed grade. In
calibration mode the same multipliers accumulate each bin's input
covariance, and the host reads the sums over an AHB-Lite slave and solves
for new matrices.

The block is built in IHP SG13G2 as a top level and one hardened partition
that is placed four times. It contains 20 SRAM macros and 74,746 standard
cells at first synthesis, buffers and ties not counted
(``runs/001-lanes.rst``). What is seen at the ports and registers is
specified in the interface specification (``doc/interface.rst``). This
document gives the structure behind it, the floorplan, the clocks and the
budgets, with the arithmetic for each size.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Contents
     - Planned cells
     - Cells at first synthesis
   * - top
     - ``brachium``
     - spine logic, four dump buffers, four partitions
     - 11,000
     - 4,922
   * - partition
     - ``corr``
     - ``u_corr0`` (NW), ``u_corr1`` (NE), ``u_corr2`` (SW), ``u_corr3`` (SE)
     - 16,000 each
     - 17,456 each

Synthesized counts leave out buffers and ties (``runs/001-lanes.rst``).
Bin ``b`` is handled by ``u_corr<p>`` with ``p = b mod 4``, in slot
``b / 4``. With the channelizer's in-order stream the deal is round-robin.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, 120 MHz grade
     - Period, 140 MHz grade
     - Source
     - Relation
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 7.143 ns (140 MHz)
     - channelizer
     -
   * - ``fab_clk``
     - 16.667 ns (60 MHz)
     - 16.667 ns (60 MHz)
     - host fabric
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - tester
     - asynchronous to both

The partition's clock port is also named ``core_clk``. In scan shift the
partition constraints create ``scan_clk`` on that port instead.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - What is timed
   * - ``func``
     - ``core_clk``, ``fab_clk``
     - every functional path, macros on their functional pins
   * - ``mbist``
     - ``core_clk``, ``fab_clk``
     - the BIST command and compare paths at the core clock, macros on
       their BIST pins
   * - ``shift``
     - ``scan_clk``
     - scan shift at 25 MHz with ``test_mode`` and ``scan_en`` high

The mode names are the same at both levels. Setup is checked at the slow
corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with
typical (1.20 V, 25 C) for power. Note that the kit characterizes the SRAM
macros' fast corner at -55 C, so hold at the fast corner combines -55 C
macro models with -40 C cell models. Every check uses 250 ps of setup
uncertainty, 50 ps of hold uncertainty and a 5% on-chip variation derate,
at both speed grades.

Speed grades
~~~~~~~~~~~~

One layout is signed off at two speed grades. Both grades share the
netlists, the GDS and the parasitics, and with them the function at the
ports, the 15-cycle latency, the pins, the outline and the memories. Only
the core clock's period and the budgets that follow from it differ.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Sign-off levels
   * - 120 MHz
     - 8.333 ns
     - ``corr``, ``brachium``
   * - 140 MHz
     - 7.143 ns
     - ``corr-140``, ``brachium-140``

Both grades read the same constraint files for ``func``, ``mbist`` and
``shift``, with the same clock, mode and port names. Each file takes its
periods and budgets from one table of grades (``constraints/grades.tcl``),
selected by the variable ``GRADE`` that each sign-off mode sets. Both levels are synthesized, placed, clocked, routed and
repaired against the 140 MHz constraints, the tighter set, and the 120 MHz
constraints time the same layout for the 120 MHz sign-off. Hold, insertion
delay, scan shift and the supply grid do not depend on the period.

Data flow
---------

A bin is 104 bits wide. It holds an 8-bit index and four complex samples
with 12-bit real and imaginary parts, in the order X-IF1, X-IF2, Y-IF1,
Y-IF2. The top registers it at the west end of the spine and hands it,
tagged with the pass type, to the partition ``b mod 4``. Each partition
takes one bin every 8 cycles, so four partitions keep up with one bin every
2 cycles.

Each partition has three complex multiply lanes. In correction mode it
reads six 96-bit words of its matrix store for a bin, one a cycle, from a
64-bit and a 32-bit macro that share the address. A word holds three
coefficients (16-bit real and imaginary parts, 14 fraction bits), one for
each lane. Coefficient ``c = 4*o + i`` of slot ``s`` is held at word
``8*s + c / 3`` in lane ``c mod 3``, where it multiplies sample ``x_i`` for
output ``o``. Every output has its own accumulator, and each cycle adds the
three lane products to the accumulators of their outputs, so one word can
feed two outputs. Words 6 and 7 of a slot are never read. Results are
rounded, saturated to 16 bits and registered at the partition's output. The
top merges the four result buses with an AND-OR, since only one partition
presents a result in any cycle, and registers the result at the east end.
There is no backpressure on results.

In calibration mode the matrix store is not read and lane 2 is idle. Lanes
0 and 1 form ``x_i conj(x_j)`` for the 6 upper off-diagonal pairs and the 4
diagonal terms over 8 cycles, 16 real sums a bin and two a cycle.
Covariance memory ``cov0`` holds the real parts of the off-diagonal terms
and two diagonals, ``cov1`` the imaginary parts and the other two
diagonals, eight words a bin in each. Each cycle reads the old sum on port B
and writes the new one on port A three cycles later. Every word of a slot is
touched once in a pass, 256 bins or at least 512 cycles apart, so a read
never meets a pending write to its own word. On a dump pass the old sums
leave on the partition's dump port as ``{cov1, cov0}``, one 64-bit word a
cycle, into that partition's dump buffer in the spine.

Pipeline
~~~~~~~~

A bin transferred at rising edge ``n`` passes these registers. The word
sequencer steps through eight words in both modes, so the result leaves at
the same edge whatever the mode. In correction mode only words 0 to 5 read
the matrix store, and words 6 and 7 add nothing.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - ``n``
     - top, west end
     - input port register captures the bin, ``in_ready`` low for the next
       cycle
   * - ``n+1``
     - partition port
     - bin capture register, matrix address of word 0 presented
   * - ``n+2`` to ``n+9``
     - partition
     - word tags of words 0 to 7, matrix store captures the addresses of
       words 0 to 5 at ``n+2`` to ``n+7``
   * - ``n+3`` to ``n+10``
     - partition
     - multiplier operands, read data of words 0 to 5 registered in the
       capture rows at ``n+3`` to ``n+8``
   * - ``n+4`` to ``n+11``
     - partition
     - first multiply stage
   * - ``n+5`` to ``n+12``
     - partition
     - second multiply stage
   * - ``n+6`` to ``n+13``
     - partition
     - accumulate
   * - ``n+14``
     - partition
     - round, saturate, partition output register (``out_valid``)
   * - ``n+15``
     - top, east end
     - AND-OR merge, output port register (``res_valid`` in the next cycle)

The latency is 15 cycles for every bin, against a limit of 20. The 5 spare
cycles are kept for stages that timing closure may need. An added stage
changes the latency figure of the interface specification and the
testbench's constant with it, and it must be added for every bin.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``in_stage``
     - input port register, deal by bin index, ``in_ready``, sequence check
   * - top
     - ``out_merge``
     - AND-OR of the four result buses, output port register
   * - top
     - ``ahb_slave``
     - AHB-Lite slave on ``fab_clk``, register file, interrupt
   * - top
     - ``host_bridge``
     - request and acknowledge crossing between ``fab_clk`` and
       ``core_clk`` for command, matrix and dump access
   * - top
     - ``cal_seq``
     - calibration sequencer, pass type at each bin 0, stream hold
   * - top
     - ``mbist_ctrl``
     - shared March C- controller for all 20 macros
   * - top
     - ``dump_buf`` (4)
     - dump buffer wrapper, written by its partition, read by the host
   * - top
     - ``clk_ctrl``
     - four partition clock gates at the core root, scan clock muxes
   * - top
     - ``rst_ctrl``
     - the core reset's synchronizers for the core and the fabric domain,
       bypassed in test mode
   * - corr
     - ``bin_capture``
     - bin register and hold, word sequencer, multiplier operands
   * - corr
     - ``coef_store``
     - matrix store wrapper for the 64-bit and the 32-bit macro, read
       capture at each macro, host access to one 32-bit lane
   * - corr
     - ``cmac_lane`` (3)
     - 12x16 complex multiplier in two stages, shared by correction and
       covariance
   * - corr
     - ``acc_out``
     - one accumulator for each output, round, saturate, output register
   * - corr
     - ``cov_acc``
     - covariance read-modify-write on two two-port memories, dump port
   * - corr
     - ``bist_local``
     - BIST command register stage, pattern fan-out, comparator and sticky
       fail flag for each of the four macros

Memories
--------

Sizes are from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - matrix store, lanes 0 and 1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4, one per partition
     - 784.48 x 191.34
     - 150,102
     - read by the lanes, host access while the lanes leave it idle
   * - matrix store, lane 2
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4, one per partition
     - 416.64 x 191.34
     - 79,720
     - upper 32 bits of the 96-bit matrix word, same address
   * - ``cov0``, ``cov1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8, two per partition
     - 685.49 x 219.77
     - 150,650
     - read on port B, written on port A
   * - dump buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4, in the spine
     - 784.48 x 191.34
     - 150,102
     - written by its partition's dump stream, read by the host

All macros in the partition and the dump buffers run on ``core_clk``. Every
macro sits behind a wrapper. Functional address, data and control pins are
driven from functional registers only, and BIST drives the separate
``*_BIST_*`` pins, so the macro's own input select is the only test
multiplexer on a functional path. Read data is registered in a band of rows
along the macro's pin edge, within about 30 um of the ``DOUT`` pins.
``A_BIST_CLK`` and ``B_BIST_CLK`` share the functional clock net, and
``A_DLY`` and ``B_DLY`` are tied high. ``*_BIST_EN`` changes only while both
memory enables have been low for one cycle and stay low for one more, as the
macro datasheet requires. All signal pins are on Metal2 along the macro's
lower edge (in R0), and the supply pins are Metal4 stripes. The macros block
Metal1 to Metal4, so Metal5 is free over them.

The LANES parameter
-------------------

``LANES`` is the number of complex multiply lanes in a partition, 2 or 3.
The partition is built with 3. Throughput stays at 0.5 bin per cycle, which
the stream sets, and a correction-mode bin reads 6 matrix words instead of
8. Against two lanes the third one costs:

* 20 macros on the die instead of 16, with 79,720 um2 more macro area in
  each partition.
* A matrix row of 784.48 + 10.08 + 416.64 = 1,211.20 um, which passes the
  middle of the partition's spine edge, so the partition pins start past its
  end (see Pins).
* A ``BIST_FAIL`` register of 20 bits and a partition ``bist_fail`` port of
  4 bits.

The value was chosen by this rule. Both values were synthesized at the
first synthesis, giving partition cell counts ``N2`` and ``N3``.
``LANES`` = 3 is chosen only if ``16,000 - N2 > N3 - 16,000``, that is, if
the partition at 2 lies further below the 16,000-cell estimate than the
partition at 3 lies above it. It is then adopted only after the floorplan,
the BIST fail register and the scan budget have been derived again and the
change has been reviewed as this plan was. At either value the partition
must keep at most 2,250 flops for its three scan chains.

LANES at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 3
   * - partition cells
     - 11,517
     - 17,784
   * - partition cells without buffers and ties
     - 11,212
     - 17,456
   * - partition flops
     - 1,498
     - 1,824
   * - cell area without buffers and ties (um2)
     - 167,040
     - 238,541
   * - macro area (um2)
     - 451,403
     - 531,123
   * - utilization at the core below (1,490,087 um2)
     - 41.5%
     - 51.7%
   * - run record
     - ``runs/001-lanes.rst``
     - ``runs/001-lanes.rst``

Two lanes lie 4,483 cells below the estimate and three lanes 1,784 above it
(4,788 and 1,456 without buffers and ties), so ``LANES`` = 3. Both values
keep under 2,250 flops. The utilization row adds the synthesized cell area
to the macro area, so the floorplan's figure below, which counts buffers and
scan flops, is higher. The floorplan, the BIST fail register and the scan
budget below are derived for three lanes, and rows L1 to L4 of the design
review (``doc/design_review.rst``) cover the change.

Floorplan
---------

The floorplan follows the data flow. Bins enter at the west end of a spine
that runs east-west across the die, results leave at its east end, and the
host and test ports sit on the north edge. Two partitions lie on each side
of the spine, and every partition faces the spine with its pins on the part
of that edge nearest the die's vertical centre line.

Partition outline
~~~~~~~~~~~~~~~~~

The core is sized for 54% utilization with the macros counted as used area,
and the outline is a 2:1 rectangle. Every flop is counted as the scan flop
that replaces it. The figures are from the floorplan of the three-lane
partition (``runs/002-placed-trial.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - macro area
     - 150,102 + 79,720 + 2 x 150,650
     - 531,123 um2
   * - cell area, scan flops
     - 17,861 cells
     - 269,564 um2
   * - core area at 54%
     - (531,123 + 269,564) / 0.54
     - 1,482,753 um2
   * - 2:1 before rounding
     - sqrt(1,482,753 / 2) = 861.0, twice that
     - 1,722 x 861 um
   * - core height, whole rows
     - 228 x 3.78
     - 861.84 um
   * - outline height
     - 861.84 + 2 x 3.78
     - 869.40 um
   * - core width, whole sites
     - 2 x 869.40 - 2 x 4.80 = 1729.20, in whole sites 3,602 x 0.48
     - 1728.96 um
   * - outline width
     - 1728.96 + 2 x 4.80
     - 1738.56 um
   * - utilization at the floorplan
     - 800,687 / (1728.96 x 861.84)
     - 53.7%

The core is inset from the outline by 4.80 um (10 sites) at the sides and
3.78 um (one row) at top and bottom. Sizes are kept in whole sites and rows,
so that a mirrored partition's rows and tracks still fall on the top's grid.
This is the pitch-based sizing described in "Hopper Hierarchical Flow
Improves Turnaround in Physical Design of Large IC", section "Shrinks and
variants". The outline is fixed at RTL freeze. Placement raised the
utilization to 54.7% (``runs/002-placed-trial.rst``).

The macros also set a minimum width, as "Maximizing Hierarchical Design
Throughput for Today's Large Designs" points out for macros of extreme
aspect ratio in its section "Hierarchical Flows for Size". Here the two
covariance macros with a 10.08 um gap need 2 x 685.49 + 10.08 = 1,381.06 um
and the matrix row 1,211.20 um, both within the 1728.96 um core. Across the
height, the covariance macros and the matrix store leave 861.84 - 219.77 -
191.34 = 450.73 um for the lanes and accumulators, 435.61 um outside the
halos. After the halos the rows hold 924,495 um2, so the cells fill about
29% of them at the floorplan (``runs/002-placed-trial.rst``).

Die and spine
~~~~~~~~~~~~~

Every size is rounded to whole sites (0.48 um) or rows (3.78 um).

.. list-table::
   :header-rows: 1

   * - Region
     - Arithmetic
     - Size (um)
   * - channel between NW and NE, and between SW and SE
     - 104 sites x 0.48, at most 50
     - 49.92
   * - spine
     - 159 rows x 3.78, about 600
     - 601.02 high, 3527.04 long
   * - core width
     - 2 x 1738.56 + 49.92
     - 3527.04
   * - core height
     - 2 x 869.40 + 601.02
     - 2339.82
   * - margin for the supply ring
     - 52 sites x 0.48 and 7 rows x 3.78, about 25
     - 24.96 at the sides, 26.46 at top and bottom
   * - die
     - 3527.04 + 2 x 24.96 by 2339.82 + 2 x 26.46
     - 3576.96 x 2392.74
   * - strip between the dump buffers at each end
     - 601.02 - 2 x 191.34 - 10.08 - 10.26
     - 198.00

The die is 8.56 mm2. The margin holds the block's own supply ring, two 8 um
rings 5 um apart and 2 um off the core, 23 um in all. The spine holds the
top logic and the four dump buffers. Each dump buffer stands at the spine's
end beside its partition, flush with the core's end edge and 10 um from the
partition, with its pins facing the spine's centre line. The north buffer
keeps 10.26 um because its position is rounded down to the 0.42 um track
grid. The strip between the north and south buffers carries the bin bus at
the west end and the result bus at the east end. The top logic fills the
spine between the buffers, where the partitions' pins are. The spine holds
600,410 um2 of dump buffers and 160,389 um2 of placed top cells in
2,119,822 um2, 35.9% (``runs/002-placed-trial.rst``), which leaves room for
the wide buses that run along it. The channels carry the host and test
wires from the north edge down to the spine and hold no rows. The channel
between SW and SE is kept by symmetry and holds no pins.

Placement
~~~~~~~~~

Coordinates are the lower-left corner of each placed object, in the die's
frame.

.. list-table::
   :header-rows: 1

   * - Object
     - Origin (um)
     - Orientation
   * - ``u_corr2`` (SW)
     - 24.96, 26.46
     - MX
   * - ``u_corr3`` (SE)
     - 1813.44, 26.46
     - R180
   * - ``u_corr0`` (NW)
     - 24.96, 1496.88
     - R0
   * - ``u_corr1`` (NE)
     - 1813.44, 1496.88
     - MY
   * - dump buffer of partition 0 (NW)
     - 24.96, 1295.28
     - R0
   * - dump buffer of partition 1 (NE)
     - 2767.20, 1295.28
     - R0
   * - dump buffer of partition 2 (SW)
     - 24.96, 905.94
     - MX
   * - dump buffer of partition 3 (SE)
     - 2767.20, 905.94
     - MX

NE is the mirror of NW about the vertical centre line and SW its mirror about
the horizontal one, so every partition's pins and clock pin face the die
centre. The dump buffers are R0 under the north partitions and MX above the
south ones. Their pins lie along one long edge, so the east buffers need no
mirror. Macros are mirrored but never rotated. At the top every partition
and dump buffer keeps a 10 um halo.

Inside the partition, in the NW frame (R0, south edge facing the spine):

* ``cov0`` and ``cov1`` lie side by side along the outer (north) edge in R0,
  at (4.80, 645.85) and (700.37, 645.85), with their pins facing south into
  the partition.
* The 64-bit matrix macro lies along the spine edge at the outer (west) end,
  at (4.80, 3.78) in MX, so its pins face north into the partition. The
  32-bit macro follows it at (799.36, 3.78) in MX, and the row ends at
  x = 1216.00 um.
* Each macro keeps a halo of 10.08 um at its sides and 7.56 um above and
  below. Its capture registers are kept in a band of six rows (22.68 um)
  just outside the halo on the pin side.
* Lanes and accumulators fill the centre.

Pins
~~~~

The partition has 423 pins, ``core_clk`` among them, all on Metal4 along
the spine edge. They start past the end of the matrix row, because a pin
beside a macro could only be left along the 3.78 um strip between the macro
and the edge. In the NW frame the span runs from 1216.00 + 10.08 + 10 =
1236.08 um to 10 um short of the inner corner, 1728.56 um. The pins stand in
eight groups in data-flow order (bins, host requests, BIST commands,
results, dump, host and BIST read-back, reset and test, clock) with four
pitches between groups, which makes 423 + 7 x 4 = 451 positions. The span of
492.48 um over 450 pitches is 1.09 um, rounded down to two Metal4 tracks
(0.96 um), so the pins fill x = 1296.48 to 1728.48 um. At the 1.44 um pitch
of the first plan the row would need 648 um. The clock pin is the last, so
it lands 10.08 um from the inner corner, at the die centre end of the edge
in every orientation.

.. list-table::
   :header-rows: 1

   * - Top edge
     - Span (um)
     - Layers
     - Pins
     - Ports
   * - west
     - y = 1107.20 to 1285.54, between the dump buffers' halos
     - Metal3, Metal5
     - 108
     - ``core_clk``, ``core_rst_n``, ``in_valid``, ``in_ready``, ``in_data``
   * - east
     - y = 1107.20 to 1285.54, between the dump buffers' halos
     - Metal3, Metal5
     - 137
     - ``res_valid``, ``res_bin``, ``res_data``
   * - north
     - x = 1765.52 to 1811.44, the channel less 2 um at each side
     - Metal2, Metal4
     - 135
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

``core_clk`` is at the middle of the west edge (y = 1196.58 um), about
level with the clock root. The west and east spans each hold 424 tracks on
Metal3 and on Metal5. The north edge is the tightest. Its span holds 95
tracks on each of Metal2 and Metal4, 190 pin positions for 135 pins, so the
pins must be placed one track apart. The 135 wires then run 869 um down
the channel on 104 + 104 Metal2 and Metal4 tracks and 15 TopMetal1 tracks
(3.28 um pitch), about 60% of the vertical tracks.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``corr``
     - Metal2 to Metal5
     - Metal1 rails and TopMetal1 straps, Metal5 straps over the macros
   * - ``brachium``
     - Metal2 to TopMetal1, with TopMetal1 only over the spine and channels
     - Metal1 rails and TopMetal1 straps in the spine, TopMetal2 straps over
       the whole die, TopMetal1 and TopMetal2 ring

The top never routes TopMetal1 over a partition, because the partition's own
straps use that layer. Channels are kept only where the north ports need
them. "Hopper Hierarchical Flow Improves Turnaround in Physical Design of
Large IC" lists the costs of channels (area, bundled wires and longer top
nets), and for that reason the bin and result buses stay inside the spine.

Clocking
--------

``core_clk`` enters at the middle of the west edge and runs on a buffered
trunk of about 1,790 um to the root at the die centre. The root holds the
scan clock mux, the four partition clock gates and the start of the top's
own tree. The gates stand beside the root, each offset by 12 um towards its
own partition, because that is where their enables see the least insertion
delay. Each gate drives a matched, buffered branch to its partition's clock
pin. The pin stands 10.08 um short of the inner corner, so every pin lies
35 um along the spine and 299 to 302 um across it from the root, 301 to
305 um in a straight line.

The top derives each partition's enable from its own state, and no partition
output feeds a gate. A partition's clock runs for a fixed number of cycles
after each bin dealt to it, while host, BIST or dump work for it is pending,
during reset and for 16 cycles after it, and always in test mode. Under a
full stream every partition receives a bin every 8 cycles and its clock never
stops. The top's own registers are gated by group, as the next section
gives. This gating is what keeps the idle power of the standard cells
within 15% of full load, which is measured on the routed netlist (see
``runs/``).

Gating of the top's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 clocked every register of the top on every cycle, so the top
took 10.32 mW of standard-cell power with no bins flowing, 8.44 mW of it in
groups that held their values (``runs/010-idle-power-1.0.rst``). From
release 1.1 each group below has a clock gate (``clock_gate``, an
``sg13g2_slgcp_1`` with ``test_mode`` on its test enable) in ``clk_ctrl``.
Each enable is a level that the group's own registers or the ports give,
never a partition output. It is high for the group's event and while any of
the group's own valid, strobe or enable bits is set, so every such bit
returns to zero on the next edge and never stays high behind a closed gate.
Registers keep their asynchronous resets, ``res_valid``, ``res_bin`` and
``res_data`` among them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Group
     - Registers
     - Enable
   * - input stage
     - launch register, ``bin_valid``, ``bin_mode``, sequence index
     - a transfer (``in_valid`` and ``in_ready``) or any ``bin_valid`` bit
   * - result merge
     - ``res_valid``, ``res_bin``, ``res_data``
     - results in flight (``EMPTY`` low) or ``res_valid``
   * - dump buffer ``p``
     - memory port and BIST registers, read capture row, fail flag
     - ``DUMP_BUSY``, ``BIST_BUSY``, the host read strobe and two cycles after
       it, and one trailing cycle after all of these
   * - MBIST controller
     - every register
     - the host bridge in its decode cycle, ``BIST_BUSY``, and one trailing
       cycle
   * - host bridge, core half
     - state, counters, access strobes, request and response fields
     - a new request toggle after its synchronizer, a state other than idle,
       or the core half not ready
   * - AHB slave
     - transfer state, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``,
       ``CTRL``, the core access fields
     - an address phase (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``),
       a state other than ready, a write or access strobe, or ``ahb_hresp``

The result merge can use ``EMPTY`` because a result reaches it exactly 15
cycles after its bin's transfer, and the flight counter holds ``EMPTY`` low
over those 15 edges. A dump pass writes each dump word in the same 15 edges
after its bin, and ``DUMP_BUSY`` lasts 16 cycles past the pass's last bin.
A host read of a dump buffer needs three edges: the memory's port
registers, the memory's read, and the capture row. The trailing cycle lets
the memory and write enables fall before the gate closes, so no enable is
ever high while the gate is shut and ``*_BIST_EN`` never switches with an
enable high. The AHB slave's clock runs from the accepted address phase
until the cycle after ``ahb_hreadyout`` returns high, so data phases, wait
states, both cycles of an ERROR response and the bridge's answer all get
their edges.

Ungated are the calibration sequencer, the input stage's occupancy and
flight counters, ``in_ready`` and ``SEQ_ERR``, the partition gates' enables,
the synchronizers and reset synchronizers, the AHB slave's status flags and
``ahb_irq``, and the fabric half of the bridge, whose enabled registers
synthesis gives gates of its own. The enable of the input stage comes from
the ``in_valid`` port and is timed against the 3.8 ns input budget, the
spine wire to the root and the gate's earlier clock. The other enables come
from registers. Every enable path, those of the four partition gates at the
root among them, is timed by the clock gating checks at the slow and fast
corners at the core period of each grade.

The gates of the input stage, the result merge, the MBIST controller and the
bridge stand in a row through the core root, beside the partition gates, so
the spine's long branches run only behind an open gate. A dump memory's own
clock pins stay on the free-running core clock: the memory is clocked on
every core cycle, and its gate stops only its registers. That gate stands
beside the memory's clock pin at the end of its branch, and the memory's
clock pins join the gate's clock input, so the memory is clocked ahead of
the buffered tree behind the gate.

Gating of the partition's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 clocked every partition register on every edge of the
partition's clock, though most of them hold or carry unused data at the
workload (``runs/023-partition-power-split.rst``). From release 1.5 the
partition gates its registers by group below its ``core_clk`` input, with 17
instances of ``clock_gate`` (``sg13g2_slgcp_1``, ``test_mode`` on the test
enable). The top's partition gate at the core root still stops the whole
partition between bursts. Each enable is a level made from the group's own
registers or from registers one stage ahead of it, never from a partition
input port through logic. It is high for the group's event and while any of
the group's own valid, strobe or enable bits is set. Every gate is also open
while ``core_rst_n`` is asserted and on the first edge after its release
(``reset_done`` in ``corr``), because several valid flags clear by loading
from registers that reset holds. Register ``reset_done`` is the only
register that ``corr`` holds itself.

Edges below count from the top's input edge ``n`` of the pipeline table, so
the partition's port registers load the bin at ``n+1``. A host access taken
by the port registers at edge ``h`` and a BIST command taken at edge ``b``
count the same way. Modes 1 and 3 read the old sums, mode 3 also dumps them,
and mode 2 writes the products in their place.

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

   * - Group
     - Registers
     - Enable
     - Open at edges
   * - bin hold
     - ``hold_sample``, ``hold_index``, ``hold_mode``
     - ``port_valid``
     - ``n+2``
   * - operand, lane ``l``
     - ``sample_register``, ``operand_register``
     - word tag at stage 2 valid and carried by the lane
     - ``n+3`` to ``n+8`` (correction), ``n+3`` to ``n+10`` on lanes 0 and
       1 (calibration)
   * - multiply stage, lane ``l``
     - the four partial products
     - the same from the stage 3 tags
     - one edge after the operands
   * - sum stage, lane ``l``
     - ``product_real``, ``product_imag``
     - the same from the stage 4 tags
     - two edges after the operands
   * - matrix capture
     - capture rows of both matrix macros
     - ``read_done`` (a lane or host read at the previous edge) or a BIST
       read flag
     - ``n+3`` to ``n+8`` (correction), ``h+2``, ``b+3``
   * - covariance capture, ``cov0`` and ``cov1``
     - port B capture row of each macro
     - ``read_done`` of port B or the macro's BIST read flag
     - ``n+5`` to ``n+12`` (modes 1 and 3), ``b+3``
   * - covariance pipeline
     - stage 4 and 5 tags, write port, sums, dump port
     - a calibration word at stage 3, ``stage4_active``, ``stage5_active``
       or ``write_valid``
     - ``n+4`` to ``n+14`` (modes 1 to 3)
   * - output register
     - ``out_valid``, ``out_bin``, ``out_data``
     - ``finish`` or ``out_valid``
     - ``n+14``, ``n+15``
   * - host return
     - issue and capture flags and lanes, ``hst_rvalid``, ``hst_rdata``
     - ``host_valid`` or any of the group's flags
     - ``h+1`` to ``h+4`` (read), ``h+1`` (write)
   * - BIST command stage
     - stage beside each macro, expected values, comparison flags,
       ``bist_fail``
     - any command port register or any of the group's flags
     - from ``b+1`` until two edges after the last ``bist_en`` and four
       after the last read

A lane carries words 0 to 5 of a correction bin. In a calibration bin lanes 0
and 1 carry all eight words and lane 2 is closed. In words 6 and 7 of a
correction bin the products keep word 5's value, and the accumulators add
nothing for these words by their own word tags (the shares of ``acc_out``
are zero for steps 6 and 7), as they did before the gates. The capture rows
of the two matrix macros share one gate, since the 32-bit macro's row alone
would save 0.070 mW, under the 0.1 mW below which a group stays ungated.
A core reset ends every window under way.

Ungated are the port registers (``bin_``, ``hst_`` and the BIST command
stage), whose only registers ahead are the top's, the word sequencer, the
word tag and valid pipeline that the gates, the accumulators and
``cov_acc`` read, the accumulators, ``result_bin``, the ``read_done`` flags
and ``reset_done``. No memory clock is gated and no memory enable changed.
The hold registers lost their load enable, which equals their gate's enable
outside reset. In scan shift and capture ``test_mode`` holds every gate
open, so the chains and their lengths are unchanged, and the gates are not
scan cells.

Each gate is placed by the placer at its registers and heads their subtree.
The gates' delay takes the place of delay stages ahead of the registers'
tree: the macro chains need 4 stages where release 1.4 needed 6.

Dump memory clock
~~~~~~~~~~~~~~~~~

The dump memories need 0.32 to 0.36 ns of hold at the fast corner on their
inputs, which in release 1.0 were met with several hundred hold buffers,
because the memories' clocks arrived with their write registers'. The
clock tree step now derives, for each dump memory, how much later its
registers must be clocked than the memory: the memory's library hold time
and the clock uncertainty, less the data's own delay from its register,
plus a 0.1 ns margin, at slow and fast. It finds the memories and their
gates by query (memory macros whose inputs are driven by registers behind
one gate), takes the memories' clock pins off the root before the tree is
built, and puts delay buffers behind each gate until its registers trail
the gate's input by that amount. The tree builder balances the registers
with the rest of the top, so the gate's input, and with it the memory,
comes earlier by as much. The read capture row is then clocked later than
the memory as well, which adds to the read path's 0.75 ns budget, while the
write paths keep at least 0.3 ns of setup at slow (``memory_setup_floor``
in the top's settings). The figures of each run are in ``runs/``.

The top tree is balanced to the four partition clock pins, with the
partition's insertion delay budget given as the latency behind each pin, and
the partition tree is built to that budget. This is the hierarchical clock
method of "Physical Design Flow Taps Partition Layout", in the text ahead of
its section "Clock skew challenges".

.. list-table::
   :header-rows: 1

   * - Insertion delay
     - Budget (ns)
     - With 5% late derate (ns)
   * - ``core_clk`` port to partition clock pin
     - 2.3
     - 2.42
   * - partition clock pin to its latest sink
     - 2.2
     - 2.31
   * - ``core_clk`` port to any partition sink
     - 4.5
     - 4.73
   * - ``core_clk`` port to any top sink
     - 4.5
     - 4.73

The limit is 5.1 ns to any flop or macro clock pin, which leaves 0.37 ns at
the latest sink after the derate. Top sinks are held to the same 4.5 ns as
partition sinks so that paths between the levels see little skew. The
first routed partition has 0.966 to 1.234 ns from its clock pin to its
sinks at the slow corner (see ``runs/``).

``fab_clk`` enters in the north channel and runs down it to its root at the
channel foot, where the AHB slave and the fabric half of the bridge sit. Its
sinks keep the same 4.5 ns budget and 5.1 ns limit. ``scan_clk`` also
enters in the channel and reaches a clock mux at each root. With
``test_mode`` high the muxes select it and the partition gates are held
open, so in shift every flop is clocked by ``scan_clk`` through its own
functional tree.

The core and fabric domains meet only in the synchronizer wrappers and the
host bridge. The crossing paths are bounded by a maximum delay of one core
period of the grade (8.333 or 7.143 ns) rather than cut, so a long crossing
wire is still caught.

Skew between the four partition pins is kept low by matching the branches in
length and buffer count. The skew that counts is between the registers on
the two sides of each partition port and of each top port, because the port
budgets are set from the mean clock. It is reported by the clock tree run
and the sign-off port check (see ``runs/``).

Resets
------

``core_rst_n`` and ``fab_rst_n`` are each asserted asynchronously.
``core_rst_n`` is released through a synchronizer in ``rst_ctrl`` in the
core domain, and through a second one in the fabric domain for the fabric
half of the host bridge. In test mode both are bypassed, so the tester
controls the core reset directly. ``fab_rst_n`` is released on a rising edge
of ``fab_clk`` by the bus, as AHB-Lite requires, and reaches the fabric
registers directly.

The synchronized core reset feeds the top's core logic and the four
partitions' ``core_rst_n`` ports. Its release is timed at the grade's core
period (recovery and removal), the path from the ``core_rst_n`` port to its
synchronizers is bounded by the same period, and at the partition it is
budgeted like any partition port. The partition clocks run during reset and
for 16 cycles after it, so every partition flop sees the release on a
running clock.

Where the two resets meet, a register of one reset never takes a value that
the other reset's assertion has just changed through logic, except the
request toggle, whose two values at that edge both leave a whole request or
none. In the host bridge the core reset clears the request toggle, and a
copy of the core half's ready level that lets it move, at the same instant
as the core half clears its state. The fabric half's transfer registers are
on the fabric reset and read the core half and the request toggle only
through synchronizers of their own, and the request toggle moves from a
registered issue a cycle after the request fields load. The fabric reset
clears only the fabric half's transfer state and its synchronizers and does
not reach the core half. The behaviour of each reset alone is given in the
interface specification.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - ``brachium``
     - TopMetal2 horizontal straps across the whole die, ending on a ring
       of TopMetal1 and TopMetal2 in the die margin. The ring's west and
       east sides are the block's supply pins. In the spine, TopMetal1
       vertical straps down to the Metal1 rails.
   * - ``corr``
     - Metal1 rails and TopMetal1 vertical straps, which are the
       partition's supply pins. Metal5 straps cross the macros' Metal4
       supply pins and join the TopMetal1 straps. The top's TopMetal2 joins
       the TopMetal1 straps by via where they cross.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. The partition and the top get 1.5% each, which is
18 mV at the nominal 1.20 V. The top is fed only at the ring's west and east
sides, so its worst drop is near the die centre, about 1,770 um from either
side. The partition's drop is analysed with the supply applied where the
top's TopMetal2 straps cross its TopMetal1 straps. Strap width and pitch are
flow settings, checked by the IR run (see ``runs/``). The grid scripts find
the partitions and macros by query, as "Maximizing Hierarchical Design
Throughput for Today's Large Designs" suggests for mesh definitions in its
section "Hierarchical Flows for Planning Speed and Accuracy".

The limit holds at each grade in the cases that draw the most current, not
only at the workload. In at-speed MBIST every one of the 20 SRAMs reads or
writes in every cycle, about 3.4 times the SRAM current of the workload, and
a calibration pass with its dump writes the dump SRAMs, which draw nothing
at the workload. Each level's drop is therefore checked on both rails at
both grades in three cases: the workload, at-speed MBIST and a calibration
pass with its dump (review row G2). Where a case exceeds the limit, straps
are added over the macros.

Time budgets
------------

Budgets are set per partition and judged by flat timing with extracted
parasitics across both levels. When flat timing disagrees the budgets are
moved. This follows the partition time budgeting of "Physical Design Flow
Taps Partition Layout", where budgets are revised after placement, and the
description of time budgeting in "Maximizing Hierarchical Design Throughput
for Today's Large Designs", section "Hierarchical Flows for Size".

Partition ports
~~~~~~~~~~~~~~~

Every partition input is registered at once inside the partition and every
output comes straight from a register, so each port path crosses the
boundary once. The partition's constraints set the same input and output
delay on every data port, measured from the mean arrival of ``core_clk`` at
the sinks. The top keeps 60% of the core period for the spine crossing and
the partition the rest. The longest crossings are about 2.5 mm, from the
west input register to the bin pins of NE and SE, and from the result pins
of NW and SW to the east output register.

.. list-table::
   :header-rows: 1

   * - Budget (ns)
     - 120 MHz grade
     - 140 MHz grade
   * - input and output delay, max (outside)
     - 5.0
     - 4.29
   * - left inside
     - 8.333 - 5.0 = 3.33
     - 7.143 - 4.29 = 2.85
   * - input delay, min
     - 0.0
     - 0.0
   * - output delay, min (output hold budget)
     - -0.05
     - -0.05

At 140 MHz, 60% of the period is 4.286 ns, rounded to 4.29 ns. The hold
budgets are the same at both grades, because hold does not depend on the
period. As at 120 MHz, the split is moved if flat timing disagrees with it.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ns)
     - Left inside, 120 MHz (ns)
     - Left inside, 140 MHz (ns)
   * - ``in_valid``, ``in_data`` (input), ``in_ready`` (output)
     - ``core_clk``
     - 3.8
     - 4.53
     - 3.34
   * - ``res_valid``, ``res_bin``, ``res_data`` (output)
     - ``core_clk``
     - 3.3
     - 5.03
     - 3.84
   * - ``ahb_*`` (both ways)
     - ``fab_clk``
     - 8.3
     - 8.37
     - 8.37

These delays are also measured from the mean clock arrival at the block's
sinks. Uncertainty and the register's setup come out of the time left
inside. The external delays are the same at both grades, because they stand
for the channelizer's and the integrator's clock to output, setup and wires,
which do not shrink with the period. The block's share of each core port
path therefore shrinks by the full 1.19 ns between the grades. The tightest
is ``in_valid`` into the input stage's clock gate at the root: its route from
the west edge, the transfer logic and the gate's setup must fit in what is
left after the gate's clock, which is earlier than its sinks (review row
G1).

Macro read path
~~~~~~~~~~~~~~~

The path from a macro's clock to its capture register is the tightest in the
partition. The two-port macro's clock to ``DOUT`` at the slow corner is 6.56
to 6.86 ns across the kit's Liberty table, and a scan flop's setup is 0.27 to
0.34 ns. At 120 MHz the read leaves

``8.333 - 1.05 x 6.7 - 0.25 - 0.3 = 0.75 ns``

This 0.75 ns is the budget for wire and clock skew. It holds when the macro's
clock slew stays below 0.19 ns and each ``DOUT`` pin drives at most 10 fF,
which gives at most 6.63 ns from clock to ``DOUT``. At the far corner of the
table (0.6 ns slew, 64 fF) the margin falls to 0.54 ns. A macro must
therefore never be clocked after the registers of its capture row, and the
clock tree step stops if one is. The single-port macros are about 0.14 ns
faster.

Since release 1.3 each macro is also clocked well ahead of the registers
that write it, because its inputs need up to 0.25 ns more hold at the fast
corner than the registers' clock skew leaves. The macros, found by query,
leave the clock tree before it is built. Each takes a chain of
``sg13g2_buf_8`` of its own, one stage per 800 um, from the deepest tree net
that all its writers share, where that gives the lead, and from the
partition's clock input otherwise. The lead it needs at each corner is the
library hold time plus the hold uncertainty, less the shortest data delay
from a writer's clock pin, plus a margin. The writers of every macro are
spread over the partition, so the chains start at the clock input, and there
they give 0.03 to 0.22 ns of lead at fast against 0.31 to 0.37 ns needed.
Seven delay stages ahead of the registers' tree (``sg13g2_buf_4``) give the
rest, for 0.46 to 0.58 ns on the routed partition; they move every register
alike, so the skew stays, and the partition's insertion delay grows to about
2.0 ns at slow, within its 2.31 ns budget. The clock tree step measures each
lead with propagated clocks and the 5% derates, the writers' earliest
arrival against the macro's latest, reports it with the input hold, the
write and BIST setup and the read capture setup of each macro, and stops if
a write or BIST path keeps less than 0.3 ns of setup at slow. Both ports of
a two-port macro take the same chain. The read capture row is clocked 1.3 to
1.6 ns after its macro at slow, which the read path gains (``runs/018``).

Macro paths at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~

At 7.143 ns a read fits only if the macro is clocked earlier than its read
capture row. Within the slew and load bounds above the SRAMs take 6.4 to
6.6 ns from clock to ``DOUT`` at slow, 6.7 to 6.9 ns with the 5% derate.
With the capture row clocked later than its macro by the lead, a read path
meets setup when

``7.143 + lead - 1.05 x (clock to DOUT) - 0.25 - (capture setup) - (wire and skew) >= 0``

For the slowest macro (6.93 ns derated) and a setup of 0.3 ns the terms
without the lead give 7.143 - 6.93 - 0.25 - 0.3 = -0.34 ns. Every macro at
both levels, the partition's four and the top's four dump memories, must
therefore keep a lead at slow of more than 0.34 ns plus its own wire and
skew. On release 1.3's partition the tree step read 1.933 to 2.391 ns of
read capture setup at 8.333 ns (``runs/018``), so the same paths keep 0.743
to 1.201 ns at 7.143 ns. The dump memories of release 1.1 read 1.34 to
1.63 ns at 8.333 ns (``runs/011``), which is 0.15 to 0.44 ns at 7.143 ns, so
the dump reads are the tighter.

A larger lead takes setup from the write and BIST paths into the macro. The
stop rules stay and are counted at 7.143 ns. The partition's clock tree step
stops if a write or BIST path into a macro keeps less than 0.3 ns of setup
at slow (``macro_setup_floor``), and the top's if a dump memory's write path
does (``memory_setup_floor``). The tightest of release 1.3's partition, the
64-bit matrix macro's write path, kept 1.795 ns at 8.333 ns (``runs/018``),
about 0.6 ns at 7.143 ns. Each level's clock tree step reports every
macro's read capture slack at the grade's period, beside its lead, input
hold and write and BIST setup.

Test
----

MBIST
~~~~~

``mbist_ctrl`` runs March C- on all 20 macros in parallel at the core clock
of either grade. It is started from the host whether or not bins flow, and
it never waits for a bin 0. The controller drops ``in_ready``, waits until
no bin is in flight, switches the BIST enables with both memory enables low
for a cycle on each side, and broadcasts one command a cycle (address,
operation and data background). The command passes a register stage at
each partition port and another beside each macro. The comparator at each
macro reads the functional read register, and the expected value travels
with the command, so no compare needs a latency setting. One sticky fail
bit per macro, a done bit and an aborted bit are read over AHB.

.. list-table::
   :header-rows: 1

   * - Part of a run
     - Core cycles
   * - drain (latency 15 plus one)
     - at most 16
   * - enable guard cycles, one on each side of the switch at entry and
       exit
     - 4
   * - march, 10 operations x 512 words
     - 5,120
   * - both command register stages, the read and the compare, at start and
       end
     - about 10
   * - total
     - about 5,150, against 6,000

Every macro has 512 words, so one address sequence covers all of them, and
the 32-bit matrix macro adds no cycles. The two-port macros write on port A
and read on port B in the march as in function. The run leaves about 850
cycles of margin. The bench's ``mbist`` run counted 5,132 cycles at release
1.3 (``runs/019``), within the plan's count, which takes the longest drain.
The count is in core cycles and the same at both grades, so about 5,150
cycles take 42.9 us at 120 MHz and 36.8 us at 140 MHz, against 50.0 and
42.9 us for the limit of 6,000 (review row G5).

Scan
~~~~

Scan flops replace every flop after the floorplan, and the chains are
stitched by placement after the first global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flops at most
     - Flops built
   * - 3 in each partition (12)
     - that partition's gated ``core_clk`` branch
     - 2,250 per partition
     - 613, 615, 615
   * - 3 at the top
     - the top's own ``core_clk`` sinks
     - 2,250
     - 396, 396, 397
   * - 1 at the top
     - ``fab_clk``
     - 750
     - 211

Each chain is at most 750 flops, which is 30 us of shift at 25 MHz. Chains
stay inside one clock tree, so no lock-up latch is needed between trees.
The first stage of a synchronizer never ends a chain. The built lengths are
from the layouts of ``runs/002-placed-trial.rst``, where the partition has
1,843 flops. The scan map gives the order and length of every chain.

First layouts
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr`` placed
     - ``corr`` routed
     - ``brachium`` placed
   * - run
     - ``runs/002-placed-trial.rst``
     - first routed partition (see ``runs/``)
     - ``runs/002-placed-trial.rst``
   * - outline (um)
     - 1738.56 x 869.40
     - 1738.56 x 869.40
     - 3576.96 x 2392.74
   * - cells
     - 19,716
     - 22,484
     - 9,329
   * - cell area (um2)
     - 283,758
     - 307,777
     - 160,389
   * - utilization
     - 54.7%
     - 56.3%
     - 35.9% of the spine
   * - worst setup slack, slow corner
     - +0.80 ns, ideal clocks
     - +0.77 ns
     - +0.56 ns, ideal clocks
   * - worst hold slack, fast corner
     - not run
     - +0.107 ns
     - not run
   * - clock latency, slow corner
     - ideal
     - 0.966 to 1.234 ns
     - ideal
   * - router violations
     - not run
     - 0
     - not run

The top's placement used the views of the placed partition with ideal
clocks, so its figures are estimates until the top is routed against the
routed partition.

RTL freeze
----------

The RTL is frozen at commit 723c261, once both levels had reached GDS
and a whole sign-off run and the project's own checks had asked for no
further change (``runs/005-rtl-freeze.rst``). The partition outline is fixed
at 228 rows of 3.78 um and 3,602 sites of 0.48 um, a die of 1738.56 x 869.40
um (``frozen_rows_sites`` in the partition's settings). The synthesized
partition fills it to 53.7% at the floorplan, and the routed partition, with
its clock tree, repair and port buffers, to 56.1% by sign-off's count
(``runs/003-corr-routed-signoff.rst``). The die of the top follows from it:
3576.96 x 2392.74 um, two partitions and a 49.92 um channel across, two
partitions and a 601.02 um spine high, inside a supply ring margin of 24.96
um at the sides and 26.46 um at top and bottom.

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit, and the outline changes only with the
RTL.

Release 1.1 changes the top's RTL after the freeze to gate its register
groups (commit 07b3ae0). The reason is the idle power report of release
1.0 (``runs/010-idle-power-1.0.rst``), which found 8.44 of the top's
10.32 mW at idle in groups that loaded on every cycle. The partition's RTL,
the ports and the outline are unchanged.

Release 1.5 changes the partition's RTL after the freeze to gate its
register groups (commits 54e11cb and 1272214). The reason is the power
split of release 1.4 (``runs/023-partition-power-split.rst``): 12.6 of the
partition's 32.08 mW at the 120 MHz workload went to its registers and 3.74
mW to its clock tree, while the groups above hold or carry unused data for
most edges, with a predicted saving of 5.9 mW. The ports, the function at
the ports, the latency, the pins and the outline are unchanged.

Derived figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Margin
   * - partition utilization
     - 53.7% at the floorplan, 54.7% placed
     - sized for 54%
     - outline fixed at RTL freeze
   * - partition pins
     - 423 in 451 positions at 0.96 um
     - two tracks apart, past the matrix row
     - 60.48 um of the span
   * - channel width
     - 49.92 um
     - 50 um
     - 0.08 um
   * - north pins in the channel
     - 135 of 190 positions
     - one track apart
     - 55 positions
   * - latency
     - 15 cycles
     - 20
     - 5 cycles
   * - clock insertion, derated
     - 4.73 ns
     - 5.1 ns
     - 0.37 ns
   * - static IR drop
     - 1.5% + 1.5%
     - 3%
     - none, split
   * - macro read path at 120 MHz, wire and skew
     - 0.75 ns budget
     - setup at the slow corner
     - 0.54 ns at the table's far corner
   * - macro read path at 140 MHz, lead over the capture row
     - more than 0.34 ns plus wire and skew
     - setup at the slow corner
     - 0.743 to 1.201 ns on release 1.3's partition paths
   * - macro write and BIST setup at 140 MHz
     - about 0.6 ns on release 1.3's tightest path
     - 0.3 ns at the slow corner
     - about 0.3 ns
   * - MBIST run
     - about 5,150 cycles (36.8 us at 140 MHz)
     - 6,000
     - about 850 cycles
   * - partition flops
     - 1,824 at first synthesis (``runs/001-lanes.rst``), 1,843 built
       to release 1.4, 1,846 from release 1.5 (``reset_done`` and two
       ``read_done`` flags)
     - 2,250
     - 404
   * - longest scan chain
     - 615 flops, 616 from release 1.5
     - 750
     - 134 flops

Interrupt registers
-------------------

The host's interrupts for the end of an MBIST run, its abort by a core
reset and the error bits (``doc/interface.rst``, Interrupt) take three
registers in the AHB slave. Release 1.6 added them as the ECO ``eco1`` on
release 1.5's routed top (``eco/README.rst``, ``runs/026``). Since release
1.7 they are part of the RTL, and the top is laid out with them.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
   * - ``CTRL.IRQ_BIST`` (``ctrl[3]``), ``CTRL.IRQ_ERR`` (``ctrl[4]``)
     - the slave's gated clock, with ``ctrl[2:0]``
     - ``fab_rst_n``
   * - ``STATUS.BIST_END`` (``bist_end``)
     - the ungated fabric clock, with the slave's status registers, so that
       a run's end sets it while the bus is idle
     - ``fab_rst_n``

The ``ahb_irq`` register is on the ungated fabric clock and ORs the three
terms of ``IRQ_EN``, ``IRQ_BIST`` and ``IRQ_ERR``.

References
----------

* "Physical Design Flow Taps Partition Layout", partition time budgets and
  the hierarchical clock tree (text ahead of "Clock skew challenges").
* "Hopper Hierarchical Flow Improves Turnaround in Physical Design of Large
  IC", the cost of channels, and "Shrinks and variants".
* "Maximizing Hierarchical Design Throughput for Today's Large Designs",
  "Hierarchical Flows for Size" and "Hierarchical Flows for Planning Speed
  and Accuracy".
