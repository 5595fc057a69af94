Brachium-2SB verification
=========================

The self-checking testbench ``brachium_tb`` (``tb/brachium_tb.sv``) drives the
top level ``brachium`` at its ports only and checks every output in every
cycle in which the interface specification defines it. Expected values come
from the reference model ``brachium_model`` (``model/brachium_model.sv``), a
SystemVerilog package written from the interface specification alone. The
model works per transaction: it takes each accepted bin with the number of
the core cycle in which it was accepted, and each host command at the moment
its answer arrives, and it holds no timing of its own beyond the busy window
of a partition and the tail of a dump pass.

Testbench
---------

The bench runs ``core_clk`` at the period given by ``+period_ns`` and
``fab_clk`` at 16.667 ns with a phase offset of 2.719 ns, so the two clocks
drift slowly against each other and every phase relation occurs. The scan
inputs, ``test_mode`` and ``scan_en`` are held low, and so is ``scan_clk``
except in the ``test_mode`` run, which runs it at 40 ns from the start.
Both resets are asserted 1 ns after the start and held for 12 core cycles
before any output is judged, so an arbitrary start state is allowed.

The bench consists of these parts:

* The bin driver presents queued bins and keeps ``in_valid`` high with the
  same bin until it is taken. Between bins it drives random ``in_data`` with
  ``in_valid`` low. A gap can be set before any bin.
* The AHB-Lite master runs single transfers, back to back when several are
  queued, with random ``hburst`` and ``hprot``. It drives IDLE transfers with random address, direction and
  write data, and random ``hwdata`` whenever no write is in its data phase.
  It can also send a BUSY transfer, a transfer with ``hsel`` low and one with
  ``hready`` low, all of which the slave must ignore.
* The result checker compares ``res_valid``, ``res_bin`` and ``res_data``
  with the model in every core cycle.
* The status checker keeps, for every ``STATUS`` bit, the values the model
  gave it and the times at which they began. A read must return a value that
  the bit held at some time in the window described under Tolerances.
* In test mode a driver on the falling edge of ``scan_clk`` takes over the
  bin port, ``scan_in`` and the AHB port, with random bins, random chain
  data and its own AHB-Lite master. Responses and read data are recorded
  but not judged there.
* The reference model holds the matrix store, the covariance sums and the
  dump buffers, together with a flag for every word that says whether its
  content is known. A word is known once the bench has written it, or once a
  fresh or dump pass has written it. It becomes unknown after an MBIST run,
  and for the slots of bins in flight when the core reset comes. Results and
  reads are compared only where the content is known, and latency, bin index
  and response are checked always.

Each run draws its stimulus from its own generator, seeded by ``+seed``, so
a run repeats exactly in any simulator.

Memory models
-------------

The three SRAM masters are simulated by the project's own models
(``tb/sram/``), which have the kit models' pins and cycle behaviour: a
read or write on the rising edge of the selected port's clock, the BIST pins
taking over while ``*_BIST_EN`` is high, a bit mask on writes and the read
register holding its value while the port is not read. The sign-off
configurations name them as the macros' models, so they stand in the RTL
runs, on the netlists and under mutation alike.

Each model finds its fail-register number ``5*p + m`` from its own instance
path, by the partition or dump buffer instance and the wrapper instance in
it, which survive the escaped names of a flattened netlist. Through the
package ``sram_fault_pkg`` (``tb/sram_fault_pkg.sv``) the bench plants one
fault in one macro, and every model counts the rising edges at its clock
pin. While the bench watches, which it does in test mode, every model also
counts the clock edges, rising and falling, at which a memory enable of
either port, functional or BIST, is high. The bench reads those counts to
judge the partition clocks and the enables, and never refers to an instance
inside ``dut``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Fault
     - Effect
   * - stuck-at
     - one bit of one word reads as 0 or 1
   * - coupling
     - a write to one word sets one bit of another word to 0 or 1
   * - address decoder
     - a write to one word also writes another word

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Check
   * - ``res_valid``, ``res_bin``
     - High with the bin's index in the cycle after edge ``n + 15`` for a
       bin accepted at edge ``n``, for every bin that is not dropped, and low
       in every other cycle. The latency is asserted on every result.
   * - ``res_data``
     - Equal to the model's result where the slot's matrix is known, and
       zero, like ``res_bin``, while ``res_valid`` is low.
   * - ``in_ready``
     - Low in the cycle after every transfer, while ``core_rst_n`` is low
       and for 2 cycles after it rises, from 5 cycles after a write that sets
       ``HOLD`` ends, and from the answer to ``BIST_START`` for 5,000 cycles.
       High in every other cycle once the reset, ``HOLD`` and MBIST windows
       have passed.
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - A zero-wait OKAY for IDLE and BUSY transfers and for the fabric
       registers, an ERROR of exactly two cycles for a refused fabric
       register access, and an answer within 24 fabric cycles of the address
       phase for every other transfer. ``hresp`` is OKAY in every wait state
       except the first ERROR cycle. ``hreadyout`` is high while
       ``fab_rst_n`` is low.
   * - ``ahb_hrdata``
     - Every OKAY read against ``CTRL``, the status history, zero for
       ``CMD`` and ``CLEAR``, zero for ``BIST_FAIL`` after a passing run, or
       the model's matrix or dump word where it is known.
   * - ``ahb_irq``
     - Low while ``fab_rst_n`` is low or ``IRQ_EN`` is clear, and equal to
       ``DUMP_FULL`` while ``IRQ_EN`` is set and ``DUMP_FULL`` has not
       changed within the status window.
   * - ``ahb_hrdata`` of ``BIST_FAIL``
     - Exactly the bit of the faulted macro after a run with a fault, and
       zero after a run without one.
   * - partition clocks
     - For a bin dealt at edge ``n``, an edge at every edge from ``n + 1``
       to ``n + 15``, and no edge later than 16 after the last bin dealt to
       the partition unless a core access, MBIST or a core reset lies
       within the 40 core cycles before. Each dump buffer's clock gives one
       edge in every core cycle.
   * - clocks in test mode
     - Exactly one rising edge at the clock pin of each of the 20 macros in
       every ``scan_clk`` cycle of test mode, with ``core_clk`` and
       ``fab_clk`` still running.
   * - memory enables in test mode
     - Low at every edge of every macro clock while ``test_mode`` is high.
   * - reset outputs in test mode
     - ``in_ready`` and ``res_valid`` low and ``res_bin`` and ``res_data``
       zero 0.5 ns after ``core_rst_n`` falls, and ``ahb_hreadyout`` high
       and ``ahb_irq`` low 0.5 ns after ``fab_rst_n`` falls, both between
       ``scan_clk`` edges, and again a few cycles later while the reset is
       held.
   * - ``in_ready`` after a release in test mode
     - High after exactly two ``scan_clk`` edges fewer than the core edges
       that it took after the run's first functional release.
   * - ``scan_out``
     - Not checked, because the netlists carry stitched chains.

Every refused access is followed by a check that it changed nothing, either
by a read or through the results of later bins.

Tolerances
----------

The specification leaves some times open. The bench uses the values below,
and nothing else is loosened.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Quantity
     - Value
     - Reason
   * - status window
     - 100 ns
     - a core change shows within 4 fabric cycles (66.7 ns), plus slack for
       the core pipeline behind the cycle in which the bench marks the event
   * - ``IRQ_EN`` change to ``ahb_irq``
     - 2 fabric cycles
     - a registered output behind the register write
   * - ``HOLD`` write to ``in_ready``
     - 4 core cycles
     - the specification's bound
   * - reset release to ``in_ready`` high
     - 2 to 21 core cycles
     - the specification's bound, counted in rising edges after the release
   * - ``CTRL.CAL`` write to the next bin 0
     - at least 120 ns
     - a bin 0 within 8 core cycles may take either value, so the bench
       never sends one that soon
   * - answer of a core access
     - 24 fabric cycles
     - the specification's bound
   * - access under way at a core reset
     - OKAY only within 4 fabric cycles of the reset
     - the fabric half is cleared within 3 of its cycles
   * - MBIST from command to ``BIST_DONE`` seen
     - 5,056 to 6,000 core cycles
     - a March C- over 512 words takes 5,120 operations at one a cycle, less
       the bridge's answer time, and the specification's bound

A ``STATUS`` read is judged only on its fabric bits while it shows
``CORE_READY`` low, and within the status window after a fabric reset.

Runs
----

Each run is selected with ``+test=NAME`` and its seed with ``+seed=N``. A run
passes when its last line is ``BENCH PASS``, and any failed check stops it
with an error. A watchdog ends a run that does not finish in its time.

.. list-table::
   :header-rows: 1
   :widths: 13 37 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - A full random matrix load under ``HOLD``, then seven spectra at full
       rate with ``in_valid`` always high and mixed sample sizes, then a
       partial reload under ``HOLD`` in mid-spectrum.
     - Every result, a throughput of exactly 0.5 over 2,048 cycles, EMPTY
       during and after the stream.
     - Bin stream, Arithmetic (correction), R1
   * - ``idle``
     - A partial matrix load, then 3,000 core cycles with the clocks running
       and no bins or bus traffic, then 12 bins each after a gap of 20 to 60
       cycles.
     - ``in_ready`` high, results zero, ``STATUS``, every partition clock
       stopped in the gaps and restarted for each bin.
     - power window, partition clocks
   * - ``calib``
     - Fresh, accumulate and dump passes over full spectra, a full dump read
       during an accumulate pass, a dump pass stalled by ``HOLD`` at bin 100
       and by a pause at bin 180, a full matrix reload in calibration mode,
       leaving calibration with a step pending, and 300 short passes of
       extreme samples.
     - Dump contents against the model's sums, ``GRID_STEP`` refused before
       calibration, while pending, during a dump pass, right after bin 255
       and while ``DUMP_FULL`` is set, ``OVERRUN``, ``DUMP_BUSY``,
       ``DUMP_FULL``, ``ahb_irq``, dump reads refused at once during a
       stalled pass, saturation at both limits.
     - Calibration sequence, Dump windows, R4, S1, S3
   * - ``host``
     - Every register, unmapped and unaligned addresses, every illegal size,
       writes to read-only registers, ignored transfers, all commands and
       illegal command words, ``CLEAR``, matrix access under a full-rate
       correction stream, reloads under ``HOLD`` and in calibration mode.
     - Reset values, responses and their cycle counts, nothing changed by a
       refused access, throughput 0.5 during refused matrix accesses,
       results with the new matrices.
     - Register map, CMD, CLEAR, Matrix windows, R1
   * - ``mbist``
     - MBIST with no traffic in calibration mode with a step pending, MBIST
       with ``DUMP_FULL`` and the interrupt set, MBIST in mid-stream, each
       followed by a reload.
     - ``BIST_BUSY``, ``BIST_DONE``, ``BIST_FAIL`` zero, access refused
       during the march, a second ``BIST_START`` refused, state cleared,
       first pass afterwards fresh, ``in_ready`` reopening, results of bins
       accepted before the march.
     - MBIST, R3, L2, L4
   * - ``core_reset``
     - Core reset in mid-traffic in correction and calibration mode, core
       reset swept core cycle by core cycle across a matrix write, a matrix
       read and a ``GRID_STEP`` with an access in the first fabric cycle
       after each release, two core resets held while a ``STATUS`` read and
       a matrix write, a matrix read, a dump read and a ``CMD`` write are
       answered, with a matrix write in the first fabric cycle after the
       release, core reset at bin 100 of a dump pass, a ``BIST_START`` cut
       before its answer, and core reset during MBIST.
     - ``in_ready`` and results at once, ``CORE_READY`` low during a held
       reset, matrices kept, ``CTRL`` kept,
       ``CAL_RESTART``, ERROR for accesses under way and in the first fabric
       cycle, no spurious or repeated access, the next dump equal to the
       sums from the restart on, ``BIST_ABORTED``, a later MBIST passing.
     - Resets, R2, R5, R8
   * - ``fab_reset``
     - Fabric reset in mid-traffic, with ``HOLD`` set, and in calibration
       mode with ``DUMP_FULL`` and the sticky bits set, and fabric reset
       swept half a fabric cycle at a time across a matrix write, a matrix
       read and a ``SEQ_CLEAR``, with an access in the first fabric cycle
       after each release.
     - Results keep flowing and stay right, ``CTRL``, ``CAL_RESTART``,
       ``BIST_ABORTED`` and ``ahb_irq`` cleared, correction mode from the
       next bin 0, dump kept, ERROR for core accesses before ``CORE_READY``,
       an interrupted write leaving the old or the new value, no spurious
       access.
     - Resets, R2
   * - ``sequence``
     - In-order streams with random gaps, a restart at 0 and at a busy
       partition, a repeated index back to back and after a gap, a backlog
       after ``HOLD``, 700 bins of random indices and gaps, a dropped bin 0
       ending a dump pass, and the first bin after a core reset.
     - Every drop against the model, every delivered result at 15 cycles,
       ``SEQ_ERR``, the sums after the random part through a dump.
     - Dealing and sequence check, R7, S2
   * - ``test_mode``
     - A full matrix load and a complete dump, then test mode with
       ``scan_en`` low. The core reset is released with the fabric still in
       reset, asserted while results are presented and released again.
       About 1,700 capture cycles follow with bins, random ``scan_in`` and
       AHB traffic, among them 24 matrix writes under ``HOLD``, a
       calibration pass, ``GRID_STEP``, ``BIST_START`` and 900 cycles of
       random transfers, which take the march into its first read element.
       Test mode is left under both resets, followed by a functional
       start.
     - Clocks, memory enables, reset outputs and ``in_ready`` in test mode
       as under Checks, then every matrix word and every dump word as
       before test mode, and the results of a spectrum with the kept
       matrices.
     - Test mode, Resets
   * - ``mbist_fault``
     - 20 MBIST runs with one fault planted in a different macro each time,
       in random order, with stuck-at faults of both values, coupling and
       address decoder faults at random words and bits, then an MBIST with
       no fault and a short stream after a reload.
     - ``BIST_FAIL`` equal to the faulted macro's bit alone, ``BIST_DONE``,
       ``BIST_FAIL`` zero after the run without a fault.
     - MBIST, ``BIST_FAIL``

The runs and their seeds are listed in the design description
(``design.json``).

Interrupt runs
~~~~~~~~~~~~~~

Release 1.6 added the interrupt enables and ``BIST_END`` as the ECO
``eco1`` (``eco/README.rst``), and the bench took the change as a patch.
The bench has held it since release 1.7. Its ``CTRL`` mirror holds bits 4:0
(writes keep random values in bits 31:5), the read-back of ``CTRL`` and
``STATUS`` expects the new bits and zero above them, ``BIST_END`` is kept as
a fabric sticky bit armed by a ``BIST_START`` answered OKAY, and the
``ahb_irq`` check computes the three terms, with each enable exact to the
fabric cycle and each core source within its synchronizer's window. The
gating bench's ``CTRL`` mirror is five bits wide in the same way, and it
reads ``STATUS`` as zero above bit 12. Two runs cover the interrupt.

.. list-table::
   :header-rows: 1
   :widths: 13 37 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``irq``
     - Each of the six sources alone under all eight sets of the three
       enables, then all six together, cleared one at a time. Each
       interrupt ended once by its enable and once by its source. A run's
       end, a core reset in MBIST, a dropped bin, a refused grid step and a
       core reset in calibration, each with ``ahb_hsel`` low from the
       command until ``ahb_irq`` rises. Two marches with ``IRQ_BIST`` set
       before the second ``BIST_START`` and again in the transfer right
       after it, ``BIST_END`` of the first run cleared.
     - ``ahb_irq`` in every fabric cycle against its three terms,
       ``STATUS`` and ``CTRL`` read back, no interrupt before the second
       run ends.
     - Interrupt, E1, E2
   * - ``irq_reset``
     - ``fab_rst_n`` alone with ``DUMP_FULL`` set and again during a march
       with ``BIST_END`` set, ``core_rst_n`` alone in mid-traffic in
       correction and in calibration with interrupts enabled, each reset
       followed by an access in the first cycle after it ends.
     - ``CTRL``, ``BIST_END`` and ``ahb_irq`` cleared by ``fab_rst_n``, no
       ``BIST_END`` from the run under way, ``CTRL`` and ``BIST_END`` kept
       by ``core_rst_n``, the first access answered OKAY.
     - Resets, Interrupt

The interrupt checks were seen to fail on broken copies of the slave,
built and run outside the repository: 19 of 21 copies failed the bench.
Among them were ``IRQ_ERR`` without ``CAL_RESTART``, ``OVERRUN`` or
``SEQ_ERR``, ``IRQ_BIST`` without ``BIST_ABORTED``, ``BIST_END`` set by the
level of ``BIST_DONE`` or without an answered ``BIST_START``, ``BIST_END``
cleared by ``CLEAR`` bit 11 or by a core reset, the enables acting a cycle
early, ``STATUS`` bit 12 read from the register instead of its next value,
``CTRL`` bit 4 not read back, and the status registers on the gated clock.
Two copies passed, and a probe in the slave showed that each behaves
exactly as the design in every run: ``BIST_END`` set by the level of
``BIST_DONE`` while armed (the synchronized ``BIST_DONE`` has always fallen
before the answer arms the slave, one cycle later) and the set without its
guard against a core reset in the same cycle (no run puts a core reset in
the cycle of a ``BIST_DONE`` rise). Neither case is timed by any run, nor
are a source set in the cycle that its enable is cleared and a bit set and
cleared in one cycle.

Gating cases
------------

Release 1.1 gates the top's own registers (``doc/spec.rst``, Gating of the
top's registers) and leaves the bench above as it was at release 1.0, so
that it judges the unchanged function. The cases that it does not reach go
into a second bench of the same top, ``brachium_gating_tb``
(``tests/brachium_gating_tb.sv``), written from the interface specification
with the same model, memory models and conventions. Sign-off runs it as an
extra bench at the top, and its ``gaps`` run at the partition level too:
its runs count for coverage and mutants while working, and not at a
release, where the first bench alone judges.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Drives
     - Checks
   * - ``gaps``
     - Passes in correction mode, then a fresh and a dump pass in
       calibration mode, each split into quarters with gaps of 1, 2 and 7
       cycles between bins and a random mix of these.
     - One result per bin in order at latency 15 with the model's data, no
       extra ``res_valid``, each partition macro clocked on edges ``n + 1``
       to ``n + 15`` and on none after ``n + 16``, no macro clock in the
       200 cycles after a pass, and the partition clock stopped before at
       least 56 of the 60 bins of the 7-cycle quarter. Over each pass the
       memory models' enable samples equal the accesses that the plan gives
       its bins (``doc/spec.rst``, Data path): 12 a bin in correction (six
       words of both matrix macros), 16 in a fresh pass, 32 in an
       accumulate pass and 40 in a dump pass (eight words written, and for
       the last two read, in both covariance macros; eight words into the
       dump buffer). The models sample the enables at both clock edges, so
       each access counts twice.
   * - ``ahb``
     - Lone writes followed by IDLE and a read back, pairs separated by
       IDLE, BUSY and another slave's wait states, back-to-back core
       accesses, and 80 refused transfers (bad address, size or alignment,
       writes to read-only registers and the dump windows, core accesses in
       a core reset, refused commands, matrix access under a correction
       stream and during MBIST).
     - Each refused transfer answered with the two-cycle ERROR and followed
       at once by a good transfer whose result is checked; IDLE and BUSY
       answered OKAY with no wait.
   * - ``dump_read``
     - 15 dump reads while a dump pass runs, then all 512 words of all four
       dump buffers, two in order under a calibration stream and two in
       random order with IDLE and wait states.
     - ERROR during the pass; every word's two halves against the model.
   * - ``mbist_after_dump``
     - 21 rounds of a dump pass with ``BIST_START`` sent as soon as bin 255
       is taken: one with no fault, then one with a fault in each of the 20
       macros.
     - ``BIST_DONE``, ``BIST_FAIL`` zero, then exactly the faulted macro's
       bit, and a correction stream after a reload.

In every run of either bench, an assertion in each dump buffer
(``bist_switch_quiet`` in ``rtl/top/dump_buf.v``) requires both memory
enables at the macro to be low at the macro's clock edges on either side of
a ``BIST_EN`` switch. It fired in the ``mbist`` run when ``BIST_EN`` was made
to skip its port stage.

Each check of the gating bench was seen to fail once. Seventeen faults were
planted one at a time in copies of the gated RTL, among them a result merge
gate without ``res_valid`` in its enable, an input stage gate that holds a
deal valid, an AHB slave gate that stops after a write, a transfer in an
ERROR's second cycle dropped, a dump read answered OKAY during a pass, a dump
capture row with no edge for a host read, dump enables held high after the
last word, ``BIST_EN`` falling with the last march enable, and dump buffer
registers with no clock in MBIST. Every fault failed at least one run.
These runs used a version of the bench that held the enable assertion
itself, bound to the memory models; the assertion has since moved into the
RTL, because a bench may not reach inside the design. Without it, each of the
three enable faults was still caught by ``ahb``, ``dump_read`` or
``gaps``. The access count of ``gaps`` was added later. It was seen to fail
on two mutants of sign-off's draw (see Mutants): covariance reads in every
cycle of a dump pass in one partition (top draw, 21,614 samples against the
plan's 20,480) and matrix reads of words 6 and 7 (partition draw, 8,192
against 6,144 in the first correction pass).

Reset cases
-----------

A third bench of the top, ``brachium_reset_tb``
(``tests/brachium_reset_tb.sv``), drives fabric resets that meet the host
bridge where the other benches do not: with ``core_clk`` stopped after a
core access has been answered, and for a single fabric edge with
``core_clk`` running. It is written from the interface specification
(Register map, ``STATUS``, ``CMD``, Bus timing, MBIST and Resets) and judges
the ports alone. Sign-off runs it as an extra bench, so its runs count for
coverage and mutants while working, and not at a release.

The bench keeps the gating bench's clocks and driving style. ``fab_clk``
runs at 16.667 ns with a phase offset of 2.719 ns and ``core_clk`` at the
period given by ``+period_ns``. Bins and AHB-Lite address phases are driven
at falling edges, and transfers are single, with random ``hburst`` and
``hprot``. The bench can also stop ``core_clk`` low and stretch one of its
low phases. A power-up asserts both resets for 12 core cycles, releases
``fab_rst_n`` 0.3 to 3 ns after a rising edge of ``fab_clk`` and
``core_rst_n`` 1 to 6 core cycles later, and reads ``STATUS`` until
``CORE_READY`` is set. Before the first power-up the core reset is pulsed
once for 4 core cycles. From a random start the core reset synchronizer's
output can begin low, and registers behind a stopped clock gate then see no
reset edge in simulation. Without the pulse, ``CORE_READY`` did not rise
within 100 reads after the first power-up in 2 of 70 random start states.

A failed check does not end a run. Each run counts its failures over all
its resets, prints the counts, and ends with ``BENCH FAIL`` if any check
failed.

Two kinds of fabric reset are used:

* A stopped-clock reset. ``core_clk`` stops low 1 to 4 fabric cycles after
  the last ``STATUS`` read. ``fab_rst_n`` is asserted 1 to 4 fabric cycles
  later, held for 2 to 5 fabric cycles and released 0.3 to 2 ns after a
  rising edge of ``fab_clk``. ``core_clk`` runs again 3 to 20 fabric cycles
  after the release. The host makes no transfer while the clock is stopped.
* A one-edge reset. ``fab_rst_n`` is asserted 0.4 to 5.2 ns before a rising
  edge of ``fab_clk``, which is less than a third of a fabric cycle, and
  released 0.3 to 1.5 ns after that edge, so it covers that edge alone.
  Before each reset one low phase of ``core_clk`` is stretched so that the
  assertion falls ``(k + 0.5) / N`` of a core period after a rising edge of
  ``core_clk``. A sweep takes ``k`` from 0 to ``N - 1``.

The runs ``fab_race`` and ``core_race`` use a race reset instead, of
``fab_rst_n`` or of ``core_rst_n``. It is asserted 2 to 33 ps before a rising
edge of ``fab_clk``, held over that edge and the next three, and released
0.3 to 1.5 ns after the last of them. Edge ``a`` is the edge that takes the
address phase of the access under test. Trial ``t`` puts the reset at edge
``a + 1 + t mod 3`` in ``fab_race`` and ``a + 2 + t mod 3`` in
``core_race``, ``2 + (13 * floor(t / 3)) mod 32`` ps before it, so 96 trials
give every lead at each of the three edges once. ``+trials`` sets the number
of trials, 96 by default. In ``fab_race`` a rising edge of ``core_clk`` is
moved onto the race edge as well, and in ``core_race`` one low phase of
``core_clk`` is stretched by a random time before each trial.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Drives
     - Checks
   * - ``bist_stop``
     - Six rounds of a power-up, ``BIST_START`` answered OKAY, ``STATUS``
       read until ``BIST_DONE`` is set, and a stopped-clock reset. Then a
       power-up and a sweep with ``N`` = 16, in which every reset follows a
       ``BIST_START`` answered OKAY at once.
     - After each stopped-clock reset, 30 back-to-back ``STATUS`` reads from
       the clock's return. ``CORE_READY`` is set in one of them, every read
       with ``CORE_READY`` set shows ``BIST_BUSY`` clear and ``BIST_DONE``
       set, and ``in_ready`` is high in every core cycle up to 10 core cycles
       after the last read. In the sweep, once the march has ended,
       ``in_ready`` is high for 100 core cycles and ``BIST_BUSY`` is clear.
   * - ``seq_stop``
     - Six rounds of a power-up, ``SEQ_CLEAR`` answered OKAY, bins 0 and 2,
       ``STATUS`` read until ``SEQ_ERR`` and ``EMPTY`` are set, and a
       stopped-clock reset.
     - As in ``bist_stop``, with ``SEQ_ERR`` set in every read.
   * - ``step_stop``
     - Six rounds of a power-up, ``CTRL.CAL`` set and a bin 0 20 core
       cycles later (a fresh pass), ``GRID_STEP`` answered OKAY, ``STATUS``
       read until ``STEP_PENDING`` is set, and a stopped-clock reset.
     - As in ``bist_stop``, with ``OVERRUN`` clear and ``STEP_PENDING`` set
       in every read.
   * - ``edge_ready``
     - A power-up and a bin 0 with ``CTRL.CAL`` set, which leaves the core
       in calibration mode, then two sweeps with ``N`` = 32. After each
       release ``STATUS`` is read back to back. The transfer right after the
       first read with ``CORE_READY`` set is ``SEQ_CLEAR`` after even resets
       and a matrix write after odd ones, and the reads go on to 20 fabric
       cycles after the release.
     - ``CORE_READY`` reads 1 within 10 fabric cycles of the release and
       never 0 after that, the access is answered OKAY, and ``in_ready`` is
       high throughout.
   * - ``edge_cal``
     - A power-up, then two sweeps with ``N`` = 32. The first transfer after
       each release writes 0x11 to ``CTRL`` (``CAL`` and ``IRQ_ERR``), and
       ``STATUS`` is read 12 fabric cycles after the release.
     - That read shows ``CAL_RESTART`` clear and ``CORE_READY`` set,
       ``ahb_irq`` is low in every fabric cycle from the release to the read,
       and ``in_ready`` is high throughout.
   * - ``fab_race``
     - Trials of a power-up, ``CTRL.CAL`` set and a bin 0 20 core cycles
       later, ``GRID_STEP`` answered OKAY, ``STATUS`` read until
       ``STEP_PENDING`` is set, and a ``CMD`` write of 0 with a race reset of
       ``fab_rst_n``. After the release ``STATUS`` is read 30 times back to
       back.
     - Every read with ``CORE_READY`` set shows ``OVERRUN`` clear and
       ``STEP_PENDING`` and ``CAL_ACTIVE`` set, so the step never acts again.
       ``CORE_READY`` first reads 1 within 10 fabric cycles of the release and
       never 0 after that, and ``in_ready`` is high throughout.
       ``CORE_READY`` reads 0 in the first two cycles after the release.
   * - ``core_race``
     - A power-up, then trials of ``CTRL`` written with 0x1 and read, which
       leaves 0x1 on ``ahb_hrdata``, and a read of the dump word at 0x8000
       with a race reset of ``core_rst_n``. ``STATUS`` is read from the end of
       that read to 16 fabric cycles after the release, and ``CLEAR`` then
       clears ``CAL_RESTART``. In odd trials a dump read follows every
       ``STATUS`` read that shows ``CORE_READY`` low.
     - The dump read ends within 24 fabric cycles with the two-cycle ERROR
       response, exactly one cycle of ``ahb_hresp`` high with
       ``ahb_hreadyout`` low and then one with both high. ``CORE_READY``
       reads 0 three fabric cycles after the assertion, and every read with
       ``CORE_READY`` set after the release shows ``CAL_RESTART`` set. In even
       trials ``CORE_READY`` first reads 1 within 10 fabric cycles of the
       release and never 0 after that. In odd trials a dump read made between
       two ``STATUS`` reads that show ``CORE_READY`` low gets the two-cycle
       ERROR.

Each run was made with its sign-off seed at 8.333 ns and at 7.143 ns on the
RTL of c6c1141, which mends the host bridge's reset handshake, and on that
of eacd36d, the same design before the mend. All five runs pass on c6c1141
and fail on eacd36d. The five runs take about 1 s together on c6c1141, of
which ``bist_stop`` takes 0.9 s.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - eacd36d
     - c6c1141
   * - ``bist_stop``
     - 6 of 6 stopped-clock resets failed at both periods, each with a
       second march. ``in_ready`` fell 4 core cycles after the clock
       returned and stayed low for the rest of the window, and ``STATUS``
       read 0x000000A2 (``BIST_BUSY`` set, ``BIST_DONE`` clear) in 27 or 28
       of the 30 reads, every read from the third or fourth on. The sweep
       found no second march in 16 resets.
     - 0 of 6, and 0 of 16 in the sweep
   * - ``seq_stop``
     - 6 of 6 failed at both periods, with ``SEQ_ERR`` read 0 (0x00000082)
       from the third or fourth read on.
     - 0 of 6
   * - ``step_stop``
     - 6 of 6 failed at both periods, with ``OVERRUN`` read 1 (0x00000287)
       from the third or fourth read on.
     - 0 of 6
   * - ``edge_ready``
     - ``CORE_READY`` read 1, 0, 1 after 45 of 64 resets at 8.333 ns and
       18 of 64 at 7.143 ns, and the access after the first 1 was answered
       ERROR after the same resets. ``CORE_READY`` first read 1 at most 8
       fabric cycles after a release.
     - 0 of 64 at both periods, ``CORE_READY`` first read 1 at most 3
       fabric cycles after a release
   * - ``edge_cal``
     - ``CAL_RESTART`` read 1 and ``ahb_irq`` was high after 42 of 64
       resets at 8.333 ns and 15 of 64 at 7.143 ns.
     - 0 of 64 at both periods

The one-edge resets that failed on eacd36d were those with no rising edge
of ``core_clk`` between the assertion and the fabric edge. Over four seeds
of ``edge_ready`` and ``edge_cal`` at 8.333 ns, every such reset failed
(343 of 512) and no other did. At 7.143 ns, 154 of the 324 such resets
failed, and again no other did. The sweep after ``BIST_START`` passes on
both commits, so it shows nothing about the mend. Every one of its resets
falls within the march that the command started.

The bench was also run from random start states (Verilator's
``+verilator+rand+reset+2``) with 60 seeds at 8.333 ns and 40 at 7.143 ns on
c6c1141, where every run passed, and with 30 and 20 seeds on eacd36d, where
every run failed. There the stopped-clock runs failed 6 of 6 resets with
every seed, ``edge_ready`` 38 to 47 of 64 at 8.333 ns and 12 to 22 at
7.143 ns, and ``edge_cal`` 40 to 48 and 13 to 22. The gate-level runs of
sign-off were not made, because this checkout has no synthesized or routed
netlist.

Races at a fabric edge
~~~~~~~~~~~~~~~~~~~~~~

In a zero-delay simulation every flip-flop takes a change of its input in
the same way, so a reset asserted a few picoseconds before an edge cannot
split the host bridge's registers. ``fab_race`` and ``core_race`` therefore
pass in Verilator on release 1.7 (3aa1a24) as on the mended bridge
(644cc43), with seeds 1 to 25 at 8.333 and 7.143 ns and from five random
start states at 8.333 ns. They take 0.11 s and 0.04 s.

``make check-reset-race`` (``scripts/reset_race/``) runs every run of the
reset bench's sign-off entry, with its seed, at 8.333 and 7.143 ns on the
top's synthesized netlist (``build/brachium/synth.v``). The partition
``corr`` and the clock gate module come from their RTL, the kit cells from
the models that the other checks build from Liberty, and the SRAMs from
``tb/sram``. Every flip-flop cell is replaced by a model of the same name
and pins (``race_flops.v``). When D changed less than 50 ps before the clock
edge, the model takes the value that D had before the change or the new
one, at random, and prints the resolution. Each flip-flop has its own random
stream, seeded from ``+seed`` and its instance name. Reset acts at once. A
change of D in the time step of the edge itself was launched by that edge,
so the flip-flop keeps the earlier value.

The check fails on a flip-flop cell that has no race model, on a failed
run, and on a race trial with no random resolution at an edge less than
50 ps after its assertion, which a reset that drifted out of the window
would give. The netlist holds ``sg13g2_dfrbpq_1`` alone. In ``fab_race`` the
core edge on the race edge makes the core half's synchronizer of
``CTRL.CAL``, whose input the fabric reset clears, resolve in every trial,
because at some race edges no fabric flip-flop sees its input change.

``make check-reset-race-selftest`` synthesizes the top in its own build
folder with ``tests/cases/reset_race/host_bridge_fab.v``, the fabric half of
release 1.7, in place of ``rtl/top/host_bridge_fab.v``, and runs
``fab_race`` and ``core_race`` there. It passes only if the check fails
with the ``GRID_STEP`` acting again after fabric resets at edge ``a + 1`` at
both periods, a dump read ending wrongly or ``CAL_RESTART`` lost after core
resets, and a random resolution in every trial. The check takes about 7 s
and the selftest 2 s.

The table gives the counts of the sign-off seeds, which are the same at
both periods, because each flip-flop's draws follow the seed.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - 3aa1a24 netlist
     - 644cc43 netlist
   * - ``fab_race``
     - ``GRID_STEP`` acted again (``STATUS`` 0x00000287, ``OVERRUN`` set)
       after 21 of the 32 resets at edge ``a + 1`` and none at ``a + 2`` or
       ``a + 3``. 128 random resolutions at the race edges, in the
       ``CTRL.CAL`` synchronizer in every trial and in the request toggle in
       the 32 trials at ``a + 1``.
     - No failure. ``CORE_READY`` first read 1 at cycle 3 after every
       release. 128 random resolutions at the race edges, the request
       toggle's in the 32 trials at ``a + 2``.
   * - ``core_race``
     - The dump read ended OKAY with 0x00000001 after 20 of 96 resets (5, 9
       and 6 at ``a + 2``, ``a + 3`` and ``a + 4``), and ERROR with two cycles
       of ``ahb_hresp`` high and ``ahb_hreadyout`` low after 28.
       ``CAL_RESTART`` read 0 after 23. 480 random resolutions at the race
       edges, in the slave's ``state``, ``hresp``, ``ready_seen`` and
       ``cal_restart`` and the bridge's ``pending`` in every trial.
     - No failure, and the 49 dump reads made with ``CORE_READY`` low (48 at
       7.143 ns) got ERROR. 160 random resolutions at 8.333 ns and 168 at
       7.143 ns at the race edges, all in first stages of the fabric half's
       synchronizers (ready level, request toggle, acknowledge, error flag).
   * - the five other runs
     - Pass, with at most two random resolutions in a run.
     - Pass.

With seeds 101 to 120 at both periods, every ``fab_race`` and ``core_race``
run failed on 3aa1a24's netlist and passed on 644cc43's, with at least 128
random resolutions in each run. On 3aa1a24 the ``GRID_STEP`` acted again
after 9 to 21 of the 32 resets at ``a + 1``. After core resets the dump read
ended OKAY in 20 to 30 of 96 trials and ERROR with two cycles of
``ahb_hresp`` high and ``ahb_hreadyout`` low in 18 to 28, and
``CAL_RESTART`` was lost in 16 to 28.

The count of two cycles in ``fab_race`` was seen to fail on a copy of
644cc43's fabric half with its ready synchronizer on the core reset, as in
release 1.7 without its settle counter: ``CORE_READY`` read 1 at the first
cycle after every release, with the status bits still cleared.

Only the flip-flop cells race. The partition's registers, the latches of
the clock gates, reset recovery and removal, and hold keep zero-delay
behaviour, and the routed netlist is not simulated. A ``BIST_START`` run
again after a fabric reset is not driven, because a repeated ``GRID_STEP``
shows at once as ``OVERRUN``.

Partition clock groups
----------------------

Each partition gates its registers' clocks by group below its ``core_clk``
input, with 17 instances of ``clock_gate``. ``make check-clock-groups``
compares every gate's ``gated_clk`` with a window stated apart from the
enables in the RTL. A probe (``scripts/clock_groups/group_probe.sv``) is
compiled as a second top beside the bench. It reads each partition's input
ports and gate outputs by hierarchical name, predicts the open groups at
every rising edge of the partition's ``core_clk`` and compares them edge by
edge. Edges are counted on the partition clock, which the top stops between
bursts, and an edge is open when it also appears on ``gated_clk``. A gate
must be open exactly at the union of its windows and closed at every other
edge while ``test_mode`` is low. With ``test_mode`` high every gate must pass
every edge, and these edges are counted apart. For every bin the probe also
counts each group's edges inside that bin's window, which must equal the
window's length (6 for an operand gate in correction). The windows are given
in edges after the sampling edge: ``E`` for a bin (``bin_valid`` high, with
``bin_mode`` as its pass type), ``H`` for a host access (``hst_valid`` high, a
read when ``hst_write`` is low) and ``B`` for the BIST port, where a BIST read
is ``bist_valid`` high with ``bist_write`` low.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Group
     - Gate in ``corr``
     - Open at edges
   * - bin hold
     - ``u_bin_capture.u_hold_gate``
     - ``E+1``
   * - operand, lane ``l``
     - ``u_bin_capture.g_operand[l].u_operand_gate``
     - ``E+2`` to ``E+7`` in correction. In calibration (modes 1 to 3)
       ``E+2`` to ``E+9`` on lanes 0 and 1, never on lane 2.
   * - multiply stage, lane ``l``
     - ``g_lane[l].u_cmac_lane.u_multiply_gate``
     - the lane's operand window one edge later
   * - sum stage, lane ``l``
     - ``g_lane[l].u_cmac_lane.u_sum_gate``
     - the lane's operand window two edges later
   * - matrix capture, both macros
     - ``u_coef_store.u_capture_gate``
     - ``E+2`` to ``E+7`` in correction, ``H+2`` after a host read, ``B+3``
       after a BIST read
   * - covariance capture
     - ``u_cov_acc.u_cov0_capture_gate``, ``u_cov_acc.u_cov1_capture_gate``
     - ``E+4`` to ``E+11`` in modes 1 and 3, ``B+3`` after a BIST read
   * - covariance pipeline
     - ``u_cov_acc.u_pipeline_gate``
     - ``E+3`` to ``E+13`` in modes 1 to 3
   * - output register
     - ``u_acc_out.u_output_gate``
     - ``E+13`` and ``E+14``
   * - host return
     - ``u_coef_store.u_host_gate``
     - ``H+1`` to ``H+4`` after a read, ``H+1`` after a write
   * - BIST command stage
     - ``u_bist_local.u_command_gate``
     - ``B+1`` and ``B+2`` for ``bist_en``, ``B+1`` for ``bist_clear``,
       ``B+1`` and ``B+2`` for ``bist_valid``, and also ``B+3`` and ``B+4``
       for a BIST read
   * - reset
     - all 17
     - every edge ``n`` with ``core_rst_n`` low at edge ``n`` or ``n-1``

The check runs ``workload``, ``calib``, ``mbist``, ``core_reset``, ``host``
and ``test_mode`` of the locked bench and the four runs of the gating bench,
each with its seed from the bench's list and at 8.333 ns. A run passes when
the bench passes, the probe prints its verdict and a summary for each of the
68 gates, and no summary shows an edge outside a window, a missed edge, a
stray edge on ``gated_clk`` or a bin with the wrong count. Every group must
also be seen open in its own windows, outside reset and test mode, in at
least one run. The report goes to ``build/checks/clock_groups.rpt``. The
selftest repeats ``workload`` with the output register's windows an edge
longer (``+group_widen=output``), with operand lane 0's an edge shorter
(``+group_narrow=operand0``), with a copy of ``rtl/corr/bin_capture.v``
whose hold gate has its enable tied high, and with a copy of
``rtl/corr/coef_store.v`` whose host capture flag ``read_captured`` is held
at 1. The last is a mutant that sign-off's draw holds and the benches do not
see at the block's ports, since the top reads ``hst_rdata`` at a fixed
latency and leaves ``hst_rvalid`` unused. Each case must fail on its own
group alone.

A core reset ends every window under way, because it clears the sequencer,
the word tags and the valid flags behind them. The probe drops every event
sampled before an edge at which reset is low and reports the bins it ended.
The first version of the check left this out, and its ``core_reset`` run
failed with missed edges only, on thirteen bins that a reset met inside their
windows (five in correction, four in mode 2 and four in mode 3). In
``u_corr0`` a correction bin at edge 1990 met a reset sampled low at edges
1993 to 1996, after which the multiply gates missed ``E+8``, the sum gates
``E+8`` and ``E+9`` and the output gate ``E+13`` and ``E+14``. With the
rule in place the run passes, and the bins that a reset ended are counted
apart (one to six a partition in ``core_reset``, none in other runs).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Target
     - Runs
     - Result on the RTL of 54e11cb, probe of this change
   * - ``check-clock-groups``
     - six runs of ``brachium_tb``, four of ``brachium_gating_tb``
     - 10 of 10 pass
   * - ``check-clock-groups-selftest``
     - ``workload`` with a longer output window, a shorter operand window,
       a held hold gate and a held host capture flag
     - each case fails on its group, the other 16 groups pass

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Definition
     - Runs
   * - ``bins_per_cycle``
     - accepted bins divided by core cycles over a window that starts at a
       transfer, with ``in_valid`` held high (2,048 cycles in ``workload``,
       1,024 in ``host``)
     - ``workload``, ``host``
   * - ``latency_cycles``
     - core cycles from the accepting edge to the edge after which the
       result is presented
     - every run with bins
   * - ``mbist_cycles``
     - core cycles from the end of the ``BIST_START`` write to the
       ``STATUS`` read that shows ``BIST_DONE``
     - ``mbist``
   * - ``power_from_ns``, ``power_to_ns``
     - the steady window for power, the throughput window in ``workload``
       and the quiet window in ``idle``
     - ``workload``, ``idle``
   * - ``cycles``
     - core cycles simulated
     - every run

Not checked
-----------

The bench does not check ``scan_out`` or scan shift (``scan_en`` high). In
test mode it judges only what is listed under Checks, because the other
results and register values are undefined there. The third
condition on matrix access (a correction-mode bin reading the store in the
cycle of the access) is not aimed at cycle by cycle. The
bench never places a grid step, a ``CTRL.CAL`` change or a ``DUMP_CLEAR``
next to the event it races with, so the same-cycle outcomes of those pairs
are not tested. ``BIST_FAIL`` before the first MBIST run is not checked.

Mutants
-------

The sign-off mutation check (``--only lock,design,bench,mutants``) draws 30
mutants over all modules and 20 more in control logic at each level. The
table gives the mutants caught with the nine runs before ``test_mode`` was
added, with the ten runs of ``design.json`` at release 1.0, at release 1.1
on the gated top, and at release 1.5 on the gated partition (the record run
of ``runs/024``, where the gating bench's ``gaps`` caught one more at the
top, the covariance read enable held on),
counted by the ten runs alone as at a release. The last column is release
1.7's release run (``runs/029``), in which the top runs the locked
testbench's twelve runs and the partition its ten. Proved equivalent and
set-aside mutants are replaced by the check and are not counted. The bars
are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1
   :widths: 18 10 15 15 15 15 12

   * - Level
     - Draw
     - Nine runs
     - Ten runs, 1.0
     - Ten runs, 1.1
     - Ten runs, 1.5
     - 1.7
   * - ``brachium``
     - all
     - 27 of 30
     - 29 of 30
     - 28 of 30
     - 27 of 30
     - 27 of 30
   * - ``brachium``
     - control
     - 16 of 20
     - 17 of 20
     - 17 of 20
     - 16 of 20
     - 18 of 20
   * - ``corr``
     - all
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 26 of 30
     - 26 of 30
   * - ``corr``
     - control
     - 14 of 20
     - 16 of 20
     - 15 of 20
     - 15 of 20
     - 15 of 20

The gates of release 1.5 move the draw, since the draw follows each
expression's text. Of the partition's new survivors, ``read_captured``
stuck at 1 (control draw at both levels) is caught by the project's own
``check-clock-groups``, whose selftest holds that flag at 1. The others are
listed below with their reasons.

The ``test_mode`` run catches the bypass mutants of the memory wrappers and
of the core reset synchronizer, and a BIST memory enable held on.

With the gating bench counted as well, as in working runs, the mutants
caught are 28 of 30 and 18 of 20 at the top, and 28 of 30 and 16 of 20 in
the partition (``signoff run`` with ``--only
lock,design,coverage,mutants`` at both levels, commit efaedfa,
``runs/015-access-count.rst``). The access count of ``gaps`` catches the
two that the first bench leaves: the covariance read enable held on in
calibration (top draw) and the matrix reads of words 6 and 7 (partition
draw).

The mutants below survive. None of them changes the ports in the functional
runs beyond what the specification leaves open, so no test can catch them
without reaching inside the design.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - coefficient store and covariance read enables held on, matrix
       reads issued for the unused words 6 and 7 of a slot
     - The extra reads fall inside a bin's own busy window, where host
       matrix access is refused, and their data is never used, so the
       first bench does not see them. The gating bench's access count in
       ``gaps`` catches both of the current draw; at a release the first
       bench alone judges, so they count as survivors there.
   * - MBIST data background inverted (at the top's controller, and at
       one partition macro's BIST data stage at release 1.5)
     - March C- passes a good memory and finds each planted fault with
       either background, and the memories are undefined after a run.
   * - result merge gate enable with ``EMPTY`` stuck, so the gate never
       closes (release 1.1)
     - The merge registers load zeros whenever no result is due, which is
       what they hold, so the extra edges change no output. Only power
       shows it. The check's proof of equivalence did not finish at this
       size.
   * - a dump buffer's BIST read enable at the macro never reset (release
       1.1)
     - The register is loaded from its port stage at the first edge of the
       march, before any read. A compare that its start value may cause in
       the first cycles sets the fail flag, which the march's clear command
       resets two cycles later, before any read is compared.
   * - BIST address bit inverted
     - The address change is a one-to-one mapping, under which March C-
       passes a good memory and still finds each planted fault.
   * - valid flags that are never reset (partition input, result and BIST
       port registers, and the word tag valid ``stage2_valid`` at release
       1.5)
     - The partition clocks run while ``core_rst_n`` is low, so these flags
       are loaded from registers held in reset and clear before
       ``res_valid`` is judged. The result checker still holds ``res_valid``
       and ``res_data`` at zero through every reset and until the first
       result is due.
   * - accumulator stage valid stuck at 1
     - Outside a bin the step tags rest at step 0, where a valid stage only
       reloads the sums and no result ends. Every bin reloads its sums at
       step 0, so the results are unchanged.
   * - host return capture flag ``read_captured`` stuck at 1 (release 1.5)
     - The partition then presents ``hst_rvalid`` high and its current read
       word on ``hst_rdata`` in every cycle. The top takes ``hst_rdata`` of
       the addressed partition at a fixed latency and leaves ``hst_rvalid``
       unused, so the block's ports do not change. ``check-clock-groups``
       catches it, because the host gate then stays open outside its
       window (``check-clock-groups-selftest``, case ``captured``).
   * - a lane's sum stage gate enable with its word limit stuck at 1
       (``step < 3'd6``, control draw of the top with the interrupt
       registers; set aside at release 1.5)
     - The gate also opens for words 6 and 7 of a correction bin, whose
       sums no stage uses, so the ports do not change. ``check-clock-groups``
       fails it: with that enable in a copy of ``cmac_lane.v`` (every lane),
       the ``workload`` run saw 4,608 sum stage edges outside the window on
       each lane (run by hand with ``--replace``, ``runs/026``).
   * - BIST command gate enable without its term for pending comparisons
       (``|check_access``, top draw, release 1.5)
     - ``bist_en`` stays high over the comparisons of a march's last read
       and holds the command gate open by itself, so the term matters only
       for a BIST read without ``bist_en``, which the top's controller never
       issues. With the term removed in a copy of ``bist_local.v``, the
       ``mbist`` run of ``check-clock-groups`` still passed (run by hand on
       commit 7ebff43), so no test at the block's ports or of the stated
       windows can see it.
