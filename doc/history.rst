Release history
===============

Every release of Brachium-2SB rebuilds both levels from the RTL to GDS in a
fresh clone with an empty build folder, signs them off with the release
bars, runs every own check and builds the hand-off. A release is named by
its commit. The table of releases and the state of the current one are in the
README, and the record of every run in ``runs/``.

Release 1.8
-----------

Release 1.8 mends two reset races at the host bridge
(``doc/design_review.rst``, rows B3 and B4). The fabric half's transfer
registers read the core half and the request toggle only through
synchronizers on the fabric reset, the answer's error flag crosses as a
level of its own, and the request toggle moves a fabric cycle after the
request fields load, from a registered issue and only while a copy of the
core half's ready level on the core reset is high. ``CORE_READY`` now falls
within 3 fabric cycles of a core reset instead of at once, and a core
access takes one fabric cycle more. The reset bench gains the runs
``fab_race`` and ``core_race``, and ``make check-reset-race`` runs the
bench on the synthesized top with flip-flops that resolve a late input at
random. The top is laid out again from its sources with the same floorplan,
outline and pins, its repairs take the tool layer's price for area against
period, and the ECO stage also repairs setup (``runs/030``). The partition
is release 1.6's.

Release 1.7
-----------

Release 1.7 takes the interrupt registers of release 1.6 into the RTL and
the testbench and mends the host bridge's reset handshake
(``doc/design_review.rst``, rows B1 and B2). A fabric reset no longer moves
either handshake toggle and no longer reaches the core half, and the core
reset clears both toggles and the fabric half's copies of the core half's
levels through a synchronizer in each domain. A third bench of the top,
``brachium_reset_tb``, drives the fabric resets that showed the faults.
The partition is release 1.6's, and the top is laid out again from its
sources with the same floorplan, outline and pins (``runs/028``). The ECO's
patches, stage scripts and configurations stay in ``eco/``, outside the
build, and ran at ca8e2f7. The interface specification also states twelve
behaviours that it had left open.

Release 1.6 and earlier fail today's lock check, since the locked testbench
now holds the interrupt runs.

Release 1.6
-----------

Release 1.6 is release 1.5 with the ECO ``eco1``. It gives the host two
interrupt enables, ``CTRL.IRQ_BIST`` for the end of an MBIST run
(``STATUS.BIST_END``, new) or its abort by a core reset, and
``CTRL.IRQ_ERR`` for ``SEQ_ERR``, ``OVERRUN`` and ``CAL_RESTART``, so that
the host need not poll ``STATUS``. The change came after layout freeze and
is taken on release 1.5's routed top, which the released sources rebuild
byte for byte: the RTL and bench changes are patches in ``eco/``, and the
ECO stage adds 28 cells on fill sites beside the AHB slave, moves five
connections and routes only the nets it touches (``runs/026``). The
partitions, the outline, the pins, the floorplan, the power grid and every
placed cell of the top are release 1.5's. The ECO top is signed off at its
own levels ``brachium-eco1`` and ``brachium-eco1-140`` with a ``[frozen]``
table, and the own checks and the hand-off are built from it. The release
run is ``runs/027``.

Release 1.5 stayed buildable from its commit 87e5f0e. Its lock check failed
against release 1.6's locked limits, which added the two ECO levels' files
that it lacks. A clone of 87e5f0e with those two files copied into
``signoff/`` passed CI (``.ci/run``, 16 tests).

Release 1.5
-----------

Release 1.5 gates the partition's register clocks by group below its clock
input and keeps the bench, the reference model, the function at the ports,
the latency, the pins, the outline, the floorplan and the memories of
release 1.4. The power split of release 1.4 (``runs/023``) gave the reason
for the RTL change after the freeze. Each partition has 17 clock gates:
the bin hold, each lane's operand, multiply and sum stages in windows set
by the pass type, the capture rows of the matrix and covariance macros
opened by lane, host and BIST reads, the covariance pipeline, the output
register, the host return and the BIST command stage. The port registers,
the word tag pipeline and the accumulators stay on the partition clock, and
no memory clock is gated. The partition's power at the 120 MHz workload
fell from 32.08 to 25.65 mW and the block's from 136.82 to 111.25 mW. The
top's clock tree stage now leaves shift hold between its core and fabric
trees to the routed rebalance of the scan roots (``runs/024``). The
release run is ``runs/025``.

Release 1.4
-----------

Release 1.4 is commit 3839045. It adds the 140 MHz speed grade, signed off
from the same layout as the 120 MHz grade (levels ``corr-140`` and
``brachium-140``), and keeps the RTL, bench and reference model of release
1.3. Every constraint takes its period and budgets from
``constraints/grades.tcl``, and synthesis and every layout stage work
against the faster grade's constraints. That alone closed the grade
(``runs/020`` and ``runs/021``): the partition went from -0.347 to
+0.360 ns at 140 MHz and the top from -0.074 to +0.117 ns, for 1.9% more
partition cell area. Static IR is checked at both grades in at-speed MBIST
and in a calibration pass with its dump as well as at the workload, and
the hand-off carries constraints and flat timing reports for each grade.
The release run is ``runs/022``.

Release 1.3
-----------

Release 1.3 is commit 7ba609b. It changes the layout flows and the
partition's constraints of release 1.2 and keeps its RTL, bench and
reference model (``runs/018``). The changes are these:

* Synthesis, layout and the own timing read the cell and SRAM Liberty that
  sign-off reads, found by one query (``flow/common/liberty.tcl``).
* The partition's four SRAMs are clocked ahead of the registers that write
  them, by chains from the clock input and seven delay stages ahead of the
  registers' tree.
* Every hold repair mends only the ends under its margin, each margin taken
  from the measured gap between that stage's parasitic estimate and
  sign-off's extraction, and a hold ECO on the extracted routed partition
  replaces the repair on routed wires.
* Each partition output changes no earlier than 0.05 ns after the
  partition's mean clock at fast, its minimum output delay.
* The top's layout flow balances its scan roots again after global and
  detailed routing.

The partition carries 274 hold buffers where release 1.2 had 1,802 (1,182
with the library change alone), and the top 60 where it had 188. The
release run from a fresh clone of 7ba609b gave::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-idle-power,
        check-gds-tree, antenna-strict, handoff

Release 1.3 predates the limits of the 140 MHz grade
(``signoff/corr-140.limits.toml`` and ``signoff/brachium-140.limits.toml``),
which the specification locks with release 1.4. Against that lock, the
``lock`` check of a checkout of 7ba609b fails with both files missing, so
its CI and its ``make signoff`` fail on that item alone. No configuration of
release 1.3 includes them, so copying the two files from release 1.4 into
the checkout's ``signoff/`` restores the lock, and ``lock`` then passes at
both levels. Nothing else of the release depends on them.

Its record is ``runs/019-release-1.3.rst``, with the figures of the release
run. Its final layouts are byte for byte those of the record run at commit
49cba7e (``runs/018``), whose figures are ``runs/signoff.csv``.

With release 1.3 the partition's hold is repaired at its causes. Release
1.2's design rebuilt with the library change alone is the baseline. Each
SRAM's lead is derived and checked with propagated clocks and derates at
both corners and reported per macro by the clock tree step, which stops if
a write or BIST path keeps less than 0.3 ns of setup at slow. The register
``D`` chains were classed by cause. All start at input ports and were made
by the repair margin, none by tree skew. The output hold budget of 0.05 ns
stands in the constraints, the integration notes and the hand-off SDC, and
flat timing fails an output that changes earlier. The 693 top hold buffers
that an unpadded partition once cost were traced to the scan roots' balance
on placement estimates, which the top's flow now repeats after routing.
Release 1.2's flat shift hold of +0.017 ns became +0.057 ns. Review rows H1
to H4 are in ``doc/design_review.rst``.

After release 1.2, flat timing gained, for each partition output at the
fast corner, its earliest change and the earliest change that the top's
paths allow (``runs/017``).

Release 1.2
-----------

Release 1.2 is commit 64d1847, with the design and layout of release 1.1.
Its release run is ``runs/016``, and its layouts and figures equal those of
release 1.1.

With release 1.2 the hand-off's constraints come as a copy for each mode
and corner, with the port budgets counted from the registers that sign-off
resolved at that corner. The copies of release 1.1 served both corners with
one register, up to 0.023 ns from the mean at the top, and were resolved on
the flow's extraction, which read the top's shift hold at -0.013 ns where
sign-off reads it met (``runs/014``). The gating bench counts memory
accesses against the plan, also at the partition level, and catches two
more mutants of the current draw (``runs/015``).

A clone of 64d1847 passed CI (13 tests) with the same locked limits.
Its flow reads the kit's cell Liberty, as it did then. Its whole sign-off
was not run again.

Release 1.1
-----------

Release 1.1 is commit 9a42438. The top's own register groups are gated,
with review rows C1 to C5 and their runs, and the dump memories are clocked
ahead of their registers by an amount that the clock tree step derives from
their hold time (``runs/010`` to ``runs/012``). The partition hold buffer
that drove 52 to 54 loads in flat timing was found to be padding on a
partition output that the top's paths rely on, and the top's ECO now mends
its fanout at partition outputs (``runs/012``). The release-1.0 bench is
unchanged, with an extra bench and an RTL assertion for the gating cases.
Its release run is ``runs/013``. Release 1.2's run repeated its whole
sign-off on identical layouts.

Release 1.0
-----------

Release 1.0 is commit 20c428f, the first release: both levels to GDS,
sign-off and the hand-off (``runs/009-release-1.0.rst``). It closed one
whole sign-off from a clean checkout with SIGNOFF PASS at both levels, the
GDS merge (``runs/007``), the top's global route overflow at the north
channel (``runs/006``), bench runs for MBIST faults, test mode and the
partition clock's run-on, the hand-off target, the BIST and scan maps, and
the integration notes with the partition budgets.

A clone of 20c428f passed CI (``.ci/run``, 13 tests, the lock among
them) with the release 1.1 lock in place. Its whole sign-off was not run
again.
