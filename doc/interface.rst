Brachium-2SB interface
======================

Brachium-2SB applies a 4x4 complex correction matrix to every frequency bin
of one IF sub-band and returns the upper and lower sidebands of both
polarizations. In calibration mode it accumulates each bin's input
covariance instead, and the host reads the sums through the AHB-Lite slave.
This document gives what is seen at the ports and in the registers of the
top level ``brachium`` and of the hardened partition ``corr``. The testbench
and the reference model are written from it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - a bin is offered
   * - ``in_ready``
     - out
     - 1
     - core
     - a bin can be accepted
   * - ``in_data``
     - in
     - 104
     - core
     - bin index and four complex samples
   * - ``res_valid``
     - out
     - 1
     - core
     - a result is presented, for one cycle
   * - ``res_bin``
     - out
     - 8
     - core
     - bin index of the result
   * - ``res_data``
     - out
     - 128
     - core
     - four complex 16-bit results
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 60 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - fab
     - AHB-Lite slave inputs: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fab
     - AHB-Lite slave outputs (``hresp`` is one bit: 0 OKAY, 1 ERROR)
   * - ``ahb_irq``
     - out
     - 1
     - fab
     - interrupt, active high level
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: ``scan_clk`` replaces both functional clocks
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan
     - scan chains 0 to 15

``test_mode`` and ``scan_en`` are held low in functional operation. In the
RTL the scan outputs are driven low; the chains are stitched after placement
(see the scan map).

Bin format
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``in_data``
     - Field
   * - ``[103:96]``
     - bin index ``b``, 0 to 255
   * - ``[24*i+11 : 24*i]``
     - real part of sample ``x_i``, signed 12 bits
   * - ``[24*i+23 : 24*i+12]``
     - imaginary part of sample ``x_i``, signed 12 bits

Sample ``i`` = 0, 1, 2, 3 is X-IF1, X-IF2, Y-IF1, Y-IF2.

Result format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
   * - ``[32*o+15 : 32*o]``
     - real part of result ``y_o``, signed 16 bits
   * - ``[32*o+31 : 32*o+16]``
     - imaginary part of result ``y_o``, signed 16 bits

Result ``o`` = 0, 1, 2, 3 is X-USB, X-LSB, Y-USB, Y-LSB. While
``res_valid`` is low, ``res_bin`` and ``res_data`` are zero.

Bin stream
----------

A bin is transferred on a rising edge of ``core_clk`` at which ``in_valid``
and ``in_ready`` are both high. ``in_ready`` is low in the cycle after every
transfer, so at most one bin is accepted every two cycles, which is the
channelizer's rate. ``in_ready`` is also low:

* while ``core_rst_n`` is low, and for at least 2 and at most 20 core cycles
  after it rises;
* from at most 4 core cycles after the write that sets ``CTRL.HOLD`` ends,
  until at most 4 core cycles after the write that clears it ends;
* from the cycle after a ``BIST_START`` command is accepted in the core
  until the march has ended (``STATUS.BIST_BUSY`` falls).

``in_ready`` does not depend on ``in_valid``. The sender can keep
``in_valid`` high with the same bin until it is taken.

Dealing and sequence check
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bin ``b`` is dealt to partition ``p = b mod 4``, into slot ``s = b / 4``
(0 to 63). A partition is busy for 8 cycles after a bin is dealt to it: a
bin accepted at edge ``n`` occupies its partition at edges ``n`` to
``n + 7``. A dropped bin does not make its partition busy.

* An accepted bin whose partition is busy is dropped: it gives no result,
  no covariance update and no dump word, and ``STATUS.SEQ_ERR`` is set.
* An accepted bin whose index is not the previous accepted index plus one
  (modulo 256) sets ``STATUS.SEQ_ERR``, and is processed if its partition is
  free. The first bin accepted after a core reset is not checked.

With bins in index order, as the channelizer delivers them, no partition is
ever busy, whatever stalls the stream had.

Latency
~~~~~~~

A bin accepted at rising edge ``n`` is presented at the result port after
rising edge ``n + 15``: ``res_valid`` is high, with ``res_bin`` equal to its
index, in the cycle that follows edge ``n + 15``. The latency is exactly 15
core cycles for every bin that is not dropped, in every mode. There is no
backpressure on results.

Arithmetic
----------

Correction mode
~~~~~~~~~~~~~~~

Each partition holds a matrix ``M_s`` for each slot ``s``. Coefficients are
complex, with signed 16-bit real and imaginary parts and 14 fraction bits
(1.0 is 16384). For each output ``o``:

``A_o = sum over i = 0..3 of M_s[o][i] * x_i``

computed exactly (complex products, full width). The real and imaginary
parts of the result are each

``y = saturate16(floor((A + 512) / 1024))``

that is, shifted right by 10 with rounding half up, then clamped to
-32768 ... 32767. The identity matrix returns each sample times 16.

Calibration mode
~~~~~~~~~~~~~~~~

In calibration mode the matrix store is not read, and result ``y_o`` is
``x_o`` times 16 (real and imaginary parts alike, which never saturates). The
latency is unchanged.

Each bin's covariance products are

.. list-table::
   :header-rows: 1

   * - Word ``k``
     - ``cov0`` (low half of a dump word)
     - ``cov1`` (high half)
   * - 0
     - Re(x_0 conj(x_1))
     - Im(x_0 conj(x_1))
   * - 1
     - Re(x_0 conj(x_2))
     - Im(x_0 conj(x_2))
   * - 2
     - Re(x_0 conj(x_3))
     - Im(x_0 conj(x_3))
   * - 3
     - Re(x_1 conj(x_2))
     - Im(x_1 conj(x_2))
   * - 4
     - Re(x_1 conj(x_3))
     - Im(x_1 conj(x_3))
   * - 5
     - Re(x_2 conj(x_3))
     - Im(x_2 conj(x_3))
   * - 6
     - abs(x_0)^2
     - abs(x_2)^2
   * - 7
     - abs(x_1)^2
     - abs(x_3)^2

with ``Re(a conj(b)) = ar*br + ai*bi`` and ``Im(a conj(b)) = ai*br - ar*bi``.
Sum ``k`` of slot ``s`` is kept at word address ``8*s + k`` of each
covariance memory. A bin either adds its product to the sum, saturating at
the signed 32-bit limits, or writes the product in place of the sum,
as the pass type below says.

Calibration sequence
--------------------

Mode changes and grid steps take effect at an accepted bin with index 0,
which starts a pass. A pass is the bins from one accepted bin 0 up to the
next accepted bin 0; a pass that reaches bin 255 is complete.

At each accepted bin 0 the core samples ``CTRL.CAL`` and decides the pass
type, which every bin of the pass carries to its partition:

.. list-table::
   :header-rows: 1

   * - Before bin 0
     - ``CTRL.CAL``
     - Pass
   * - correction
     - 0
     - correction
   * - correction
     - 1
     - fresh: products written in place of sums, no dump
   * - calibration, no step pending
     - 1
     - accumulate: products added to sums
   * - calibration, step pending
     - 1
     - dump: old sums sent to the dump buffers, products written in place
   * - calibration
     - 0
     - correction; a pending grid step is cancelled

A write of ``CTRL.CAL`` reaches the core through a synchronizer. It is taken
at the first bin 0 accepted 8 or more core cycles after the write's data
phase ends; a bin 0 accepted sooner takes either the old or the new value.
A bin 0 that is dropped because partition 0 is busy still starts the pass.

``STATUS.CAL_ACTIVE`` is high while the core is in calibration mode. A core
reset and a BIST run both put the core in correction mode, so the first
calibration pass after either is a fresh pass.

A dump pass writes, for every bin that it processes, the sums as they were
before the bin into that partition's dump buffer at word ``8*s + k``, as
``{cov1, cov0}``. ``STATUS.DUMP_BUSY`` is high from the dump pass's bin 0
until 16 core cycles after its bin 255 (or its last bin, if the next pass
starts first). Bins that arrive after a dump pass's bin 255 and before the
next bin 0 (only possible out of order) are processed as a fresh pass and
give no dump word. When ``DUMP_BUSY`` falls, ``STATUS.DUMP_FULL`` rises, and ``ahb_irq``
follows ``DUMP_FULL`` while ``CTRL.IRQ_EN`` is set (Interrupt). The host clears
``DUMP_FULL`` with the ``DUMP_CLEAR`` command once it has read the buffers.

A grid step is requested with the ``GRID_STEP`` command. It is refused with
an ERROR response, and changes nothing, while the core is not in calibration
mode. It is refused with an ERROR response and sets the sticky
``STATUS.OVERRUN`` while ``STEP_PENDING``, ``DUMP_BUSY`` or ``DUMP_FULL``
is set, so an unread dump is never overwritten. Otherwise it is accepted
with OKAY and ``STATUS.STEP_PENDING`` is set until the next bin 0.

Register map
------------

Byte addresses on ``ahb_haddr``. Every access is a 32-bit word access:
``hsize`` other than 2 or an address not a multiple of 4 gets an ERROR
response. ``hburst`` and ``hprot`` are ignored, and IDLE and BUSY transfers
get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
   * - 0x0000
     - ``CTRL``
     - read, write
     - fabric
   * - 0x0004
     - ``STATUS``
     - read
     - fabric (core bits synchronized)
   * - 0x0008
     - ``CMD``
     - write (reads 0)
     - core, through the bridge
   * - 0x000C
     - ``CLEAR``
     - write (reads 0)
     - fabric
   * - 0x0010
     - ``BIST_FAIL``
     - read
     - fabric (core bits synchronized)
   * - 0x4000 to 0x7FFC
     - matrix windows, 4 KB for each partition
     - read, write
     - core, through the bridge
   * - 0x8000 to 0xBFFC
     - dump windows, 4 KB for each partition
     - read
     - core, through the bridge

A read of ``CMD`` is answered by the fabric, OKAY with 0 and no wait
state, even while the core is in reset. Every other address, and a write to
``STATUS``, ``BIST_FAIL`` or a dump window, gets an ERROR response and
changes nothing.

``CTRL``
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Meaning
   * - 0
     - ``CAL``
     - 0
     - calibration mode requested, taken at the next bin 0
   * - 1
     - ``HOLD``
     - 0
     - stream hold: ``in_ready`` is held low
   * - 2
     - ``IRQ_EN``
     - 0
     - ``ahb_irq`` follows ``STATUS.DUMP_FULL``
   * - 3
     - ``IRQ_BIST``
     - 0
     - ``ahb_irq`` follows ``STATUS.BIST_END`` and ``STATUS.BIST_ABORTED``
   * - 4
     - ``IRQ_ERR``
     - 0
     - ``ahb_irq`` follows ``STATUS.SEQ_ERR``, ``STATUS.OVERRUN`` and
       ``STATUS.CAL_RESTART``
   * - 31:5
     -
     - 0
     - read as zero

``STATUS``
~~~~~~~~~~

Core bits are levels held in the core domain and sampled through
synchronizers, so a change in the core shows within 4 fabric cycles.
After ``fab_rst_n`` rises the core bits may read 0 until ``CORE_READY``
reads 1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Domain
     - Meaning
   * - 0
     - ``CAL_ACTIVE``
     - core
     - the core is in calibration mode
   * - 1
     - ``EMPTY``
     - core
     - no accepted bin is waiting for its result
   * - 2
     - ``STEP_PENDING``
     - core
     - a grid step waits for bin 0
   * - 3
     - ``DUMP_BUSY``
     - core
     - a dump pass is writing the dump buffers
   * - 4
     - ``DUMP_FULL``
     - core
     - the dump buffers hold a complete dump
   * - 5
     - ``BIST_BUSY``
     - core
     - MBIST is running
   * - 6
     - ``BIST_DONE``
     - core
     - the last MBIST run has ended
   * - 7
     - ``CORE_READY``
     - fabric
     - the core is out of reset, and core accesses can be made
   * - 8
     - ``SEQ_ERR``
     - core
     - sticky: a bin was dropped or out of order
   * - 9
     - ``OVERRUN``
     - core
     - sticky: a grid step was refused to protect a dump
   * - 10
     - ``CAL_RESTART``
     - fabric
     - sticky: ``CORE_READY`` fell for a core reset while ``CTRL.CAL`` was
       set
   * - 11
     - ``BIST_ABORTED``
     - fabric
     - sticky: a core reset came while MBIST was running
   * - 12
     - ``BIST_END``
     - fabric
     - sticky: an MBIST run whose ``BIST_START`` was answered OKAY has ended
   * - 31:13
     -
     -
     - read as zero

``CMD``
~~~~~~~

A write with exactly one of bits 4:0 set performs that command in the core.
A write of 0 does nothing and gets OKAY. A write with more than one bit set,
or with any of bits 31:5 set, gets an ERROR response and does nothing. Where
a command clears a sticky bit in the same cycle as the core sets it, the bit
stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Refused with ERROR when
     - Action
   * - 0
     - ``GRID_STEP``
     - see Calibration sequence
     - request a dump pass at the next bin 0
   * - 1
     - ``DUMP_CLEAR``
     - never
     - clear ``DUMP_FULL``
   * - 2
     - ``BIST_START``
     - ``BIST_BUSY`` is set
     - start MBIST; clear ``BIST_DONE`` and ``BIST_FAIL``
   * - 3
     - ``SEQ_CLEAR``
     - never
     - clear ``SEQ_ERR``
   * - 4
     - ``OVERRUN_CLEAR``
     - never
     - clear ``OVERRUN``

``CLEAR``
~~~~~~~~~

Writing 1 to bit 10 clears ``STATUS.CAL_RESTART``, writing 1 to bit 11
clears ``STATUS.BIST_ABORTED``, and writing 1 to bit 12 clears
``STATUS.BIST_END``. Other bits are ignored.

Interrupt
~~~~~~~~~

``ahb_irq`` is a fabric register. It is high in the fabric cycle after any
of these terms holds, and low in the cycle after none does:

.. list-table::
   :header-rows: 1

   * - Enable
     - Sources
   * - ``CTRL.IRQ_EN``
     - ``STATUS.DUMP_FULL``
   * - ``CTRL.IRQ_BIST``
     - ``STATUS.BIST_END``, ``STATUS.BIST_ABORTED``
   * - ``CTRL.IRQ_ERR``
     - ``STATUS.SEQ_ERR``, ``STATUS.OVERRUN``, ``STATUS.CAL_RESTART``

Every source is a sticky bit, or the level ``DUMP_FULL``, that only the host
clears: ``DUMP_FULL``, ``SEQ_ERR`` and ``OVERRUN`` by their ``CMD``
commands, the fabric bits by ``CLEAR``. An interrupt ends when the host
clears its source or its enable. The fabric bits and the enables act on
``ahb_irq`` one fabric cycle after the edge that changes them; a core bit
acts once it is seen through its synchronizer, within 4 fabric cycles of
its change in the core.

``BIST_END`` is set when ``STATUS.BIST_DONE`` rises, as seen in the fabric
domain, after a ``BIST_START`` that was answered OKAY, which is the event
that ends the wait that ``BIST_ABORTED`` watches. One run sets at most one
of the two: a core reset during the run sets ``BIST_ABORTED`` and no
``BIST_END``. The level ``BIST_DONE`` is no source, because it stays set
until the next ``BIST_START`` and would report an old run to a host that
enables ``IRQ_BIST`` again. The fabric sticky bits and ``ahb_irq`` are
clocked on every fabric cycle, so a source raises ``ahb_irq`` while the bus
is idle.

``BIST_FAIL``
~~~~~~~~~~~~~

One sticky bit for each of the 20 macros, valid once ``BIST_DONE`` is set.
Bit ``5*p + m`` belongs to partition ``p`` and macro ``m``: 0 the 64-bit
matrix store macro (lanes 0 and 1), 1 the 32-bit matrix store macro (lane 2),
2 ``cov0``, 3 ``cov1``, 4 the partition's dump buffer at the top. Bits 31:20
read as zero.

Matrix windows
~~~~~~~~~~~~~~

Partition ``p`` has its window at ``0x4000 + 0x1000*p``. Location ``l`` =
``(haddr & 0xFFF) / 4`` holds coefficient ``M_s[o][i]`` with
``s = l / 16``, ``o = (l / 4) mod 4`` and ``i = l mod 4``. Bits ``[15:0]``
are the real part and ``[31:16]`` the imaginary part.

The lanes read the matrix store in every cycle of a correction-mode bin, so
the host reaches it only while the lanes leave it idle. A matrix read or
write is performed, with OKAY, when all of the following hold in the core
cycle in which it is made; otherwise it gets an ERROR response and changes
nothing:

* the core is out of reset and MBIST is not running;
* the core is in calibration mode, or ``HOLD`` has taken effect and
  ``EMPTY`` is set;
* no correction-mode bin reads that partition's matrix store in the cycle
  of the access.

The last condition only decides the cycles around a change of mode. Under a
correction-mode stream that is not held, every matrix access gets ERROR.

Dump windows
~~~~~~~~~~~~

Partition ``p`` has its window at ``0x8000 + 0x1000*p``. Location ``l``
holds the 32-bit sum of slot ``s = l / 16``, word ``k = (l / 2) mod 8``:
``cov0`` when ``l`` is even and ``cov1`` when it is odd. A dump read gets an
ERROR response while ``DUMP_BUSY`` or ``BIST_BUSY`` is set, so no AHB wait
depends on bins arriving.

Bus timing
~~~~~~~~~~

Fabric registers answer with no wait state. Core accesses (``CMD`` writes,
matrix and dump windows) cross to the core through the host bridge and answer
within 24 fabric cycles of their address phase, as long as both clocks run.
An ERROR response takes two cycles, as AHB-Lite requires. ``ahb_hreadyout``
is high while ``fab_rst_n`` is low.

MBIST
-----

``BIST_START`` runs a March C- test (``up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; up r0``, solid data backgrounds) on all 20 macros in
parallel at the core clock. It drops ``in_ready``, waits for ``EMPTY``,
switches every macro to its BIST port with both memory enables low for a
cycle on each side, runs the march, switches back and clears
``BIST_BUSY``. ``BIST_DONE`` then rises and ``BIST_FAIL`` holds the result.
The run takes at most 6,000 core cycles from the command to ``BIST_DONE``,
and ``in_ready`` reopens when it ends unless ``HOLD`` is set.

MBIST leaves the contents of every macro undefined: the host reloads the
matrices. It also clears ``STEP_PENDING``, ``DUMP_BUSY`` and ``DUMP_FULL``
and puts the core in correction mode as the run starts.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. ``core_rst_n`` is released through a synchronizer in the core
domain. ``fab_rst_n`` must be released on a rising edge of ``fab_clk``, as
AHB-Lite requires of ``HRESETn``, and meets the bus's input timing (8.3 ns),
so the fabric domain takes it directly and the slave sees the master's first
transfer after the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - ``in_ready`` and ``res_valid`` fall at once, and results of bins in
       flight are lost. Partition, sequencer and BIST state are cleared, and
       with them every core bit of ``STATUS`` (``EMPTY`` reads 1), which puts
       the core in correction mode. Memory contents are kept, except that
       MBIST in progress leaves them undefined. ``CORE_READY`` falls
       within 3 fabric cycles while ``fab_clk`` runs, and rises within 10
       fabric cycles of the release while ``core_clk`` runs. A core access
       that the core half has not answered when the reset is asserted gets
       ERROR, even if it has already acted in the core, and so does every
       core access made before ``CORE_READY`` rises again. None of them
       acts after the release. One that the core half answered just before
       the reset gets that answer or ERROR. ``CAL_RESTART`` is set if
       ``CTRL.CAL`` is set and
       ``CORE_READY`` was 1, and ``BIST_ABORTED`` if a ``BIST_START`` had
       been answered OKAY and ``BIST_DONE`` not yet seen. A ``BIST_START``
       answered ERROR this way sets no ``BIST_ABORTED``, even if the march
       had begun. ``CTRL`` and ``BIST_END`` are kept.
   * - ``fab_rst_n`` alone
     - ``CTRL``, ``BIST_END`` and the other fabric sticky bits are cleared
       and ``ahb_irq`` falls. A run under way sets no ``BIST_END`` when it
       ends, since the slave's record of its ``BIST_START`` is cleared too.
       The datapath keeps running; with ``CAL`` now clear the core returns
       to correction mode at the next bin 0. A core access under way is
       abandoned, and it takes effect at most once. ``CORE_READY`` is low
       for up to 10 fabric cycles after ``fab_rst_n`` rises while
       ``core_clk`` runs, and core accesses meanwhile get ERROR.

The two halves of the host bridge pass each request by a request toggle
and each answer by an acknowledge toggle. The fabric half loads the request
fields one fabric cycle before it moves the request toggle, and only when
the core half has answered the last request. The core half reads them after
the toggle's two-flop synchronizer and holds its answer beside the
acknowledge toggle. The fabric half's transfer registers, which
``fab_rst_n`` clears, read the core half's ready level, the request toggle
and the acknowledge toggle through two-flop synchronizers of their own. The
answer's error flag crosses through another, every cycle, and the slave
reads it a cycle after the answer is taken, so it sees the ERROR that a core
reset sets before the acknowledge toggle that the same reset moves. The
read data is taken on the synchronized acknowledge, and no reset changes
it.

``core_rst_n`` reaches the fabric half through a second reset synchronizer,
in the fabric domain, which test mode bypasses like the first. It clears
the request toggle at the same instant as the core half clears its state,
so no request is taken twice. It also clears a copy of the core half's
ready level on the same reset, and the request toggle moves only while that
copy is high. A request made in the cycles before the fabric half sees the
core reset is therefore never taken, and it is answered ERROR when
``CORE_READY`` falls.

``fab_rst_n`` clears only the fabric half's own transfer state and its
synchronizers. It does not reach the core half, and it moves neither toggle
on its own. A fabric reset at the edge where the request toggle moves
leaves it moved or not, and the fields hold the whole request either way.
After a fabric reset ``CORE_READY`` reads 0 for two fabric cycles while
the synchronizers refill, and stays 0 while a request made before the reset
is unanswered. That answer is dropped. A transfer on the AHB port or on the
bin port is never accepted while the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host matrix access and lane reads of the same store
     - the lanes win; the access gets ERROR and changes nothing
   * - host dump read and a dump pass
     - the read gets ERROR while ``DUMP_BUSY`` is set
   * - two grid steps before the dump is cleared
     - the second gets ERROR and sets ``OVERRUN``
   * - a bin for a busy partition
     - the bin is dropped and ``SEQ_ERR`` is set
   * - ``BIST_START`` and a bin in the same cycle
     - the bin is accepted first (``in_ready`` was high) and completes
       before the march starts
   * - ``CTRL.CAL`` change and a pending grid step
     - leaving calibration mode cancels the step
   * - ``GRID_STEP`` and a bin 0 in the same core cycle
     - the step is accepted and waits for the next bin 0; if the bin 0 of
       that cycle leaves calibration mode, the step is cancelled
   * - a sticky bit set and cleared in the same cycle
     - the bit stays set, and ``ahb_irq`` follows it while its enable is set
   * - an interrupt source set in the cycle that its enable is cleared
     - ``ahb_irq`` stays low; the bit stays set and raises ``ahb_irq`` when
       the enable is set again
   * - ``BIST_START`` while ``BIST_END`` is set
     - the run starts and ``BIST_END`` stays set, so with ``IRQ_BIST`` set
       ``ahb_irq`` stays high; a host that waits for the run's end clears
       ``BIST_END`` before the command
   * - ``fab_rst_n`` during an MBIST run
     - the march goes on and ends with ``BIST_DONE``; neither ``BIST_END``
       nor ``BIST_ABORTED`` is set

Clock gating
------------

The top stops the clocks of its own register groups while they hold their
values: the input stage, the result merge, each dump buffer, the MBIST
controller, the core half of the host bridge and the AHB slave (release
1.1). Clock gating changes nothing at a port. ``in_ready``, the latency of
15 cycles, ``res_valid``, ``res_bin`` and ``res_data`` (zero between
results), the AHB responses with their wait states and ERROR cycles,
``ahb_irq``, every register value, the length of an MBIST run and the effect
of each reset are in every cycle those of the same RTL with every register
clock running.

Each dump buffer's memory is clocked on every core cycle. Both of its memory
enables are low whenever the buffer has no dump, host read or MBIST work,
and its BIST enable switches only with both memory enables low in the
cycle before and the cycle after. In test mode every gate passes every edge
of ``scan_clk``, as the next section gives.

Test mode
---------

``test_mode`` is static. It changes only while ``core_rst_n`` and
``fab_rst_n`` are both low, and scan patterns are applied with it high. In
test mode ``scan_en`` high shifts the chains and ``scan_en`` low captures.
The design then behaves as follows in both states of ``scan_en``:

* ``scan_clk`` clocks the core and fabric domains in place of ``core_clk``
  and ``fab_clk``, which are ignored.
* Every partition clock and every gated register clock of the top gives an
  edge on every rising edge of ``scan_clk``, whatever the clock enables hold.
* ``core_rst_n`` reaches the core registers directly, without its
  two-stage synchronizer, so its release takes effect at the next
  ``scan_clk`` edge. ``fab_rst_n`` reaches the fabric registers directly in
  every mode.
* Every memory enable of every macro, on the functional and the BIST port,
  is held low. No shift or capture cycle writes or reads a macro, so matrix
  and dump contents are kept through test mode, a matrix write in test mode
  changes nothing, and read data is undefined.

Results and register values in test mode are undefined, except where a
reset sets them. A reset forces its outputs as soon as it is asserted, with
no clock edge: ``in_ready`` and ``res_valid`` fall with ``core_rst_n``, and
``ahb_irq`` falls and ``ahb_hreadyout`` rises with ``fab_rst_n``. With
``scan_en``, ``fab_rst_n`` and ``in_valid`` low, ``in_ready`` rises after a
release of ``core_rst_n`` as after a functional release, counted in
``scan_clk`` cycles and exactly two cycles sooner. Test mode is left with
both resets asserted, and the design then starts as after a power-up reset
with its memory contents kept.

Partition ports
---------------

The partition ``corr`` is placed four times. Every input but the static test
controls (``test_mode``, ``scan_en``) is registered at once inside it, and
every output comes straight from a register. Data outputs (``out_bin``,
``out_data``, ``dump_addr``, ``dump_data``, ``hst_rdata``) are zero while
their valid is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - the partition's gated core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, released synchronously by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - the partition's three scan chains
   * - ``bin_valid``
     - in
     - 1
     - a bin for this partition, one cycle
   * - ``bin_index``
     - in
     - 8
     - its bin index (slot is ``bin_index[7:2]``)
   * - ``bin_mode``
     - in
     - 2
     - 0 correction, 1 accumulate, 2 fresh, 3 dump
   * - ``bin_sample``
     - in
     - 96
     - ``in_data[95:0]``
   * - ``out_valid``
     - out
     - 1
     - result valid, one cycle
   * - ``out_bin``
     - out
     - 8
     - bin index of the result, zero when not valid
   * - ``out_data``
     - out
     - 128
     - results as on ``res_data``, zero when not valid
   * - ``dump_valid``
     - out
     - 1
     - a dump word, one cycle
   * - ``dump_addr``
     - out
     - 9
     - dump buffer word address ``8*s + k``
   * - ``dump_data``
     - out
     - 64
     - ``{cov1, cov0}``
   * - ``hst_valid``
     - in
     - 1
     - a matrix access, one cycle
   * - ``hst_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``hst_addr``
     - in
     - 10
     - coefficient location ``l``
   * - ``hst_wdata``
     - in
     - 32
     - coefficient to write
   * - ``hst_rvalid``
     - out
     - 1
     - read data valid, one cycle, a fixed 4 cycles after ``hst_valid``
   * - ``hst_rdata``
     - out
     - 32
     - coefficient read
   * - ``bist_en``
     - in
     - 1
     - macros on their BIST ports
   * - ``bist_valid``
     - in
     - 1
     - a march operation, one cycle
   * - ``bist_write``
     - in
     - 1
     - write (1) or read and compare (0)
   * - ``bist_addr``
     - in
     - 9
     - word address
   * - ``bist_data``
     - in
     - 1
     - data background: the word written, or the word expected
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flags: 64-bit matrix macro, 32-bit matrix macro,
       ``cov0``, ``cov1``

A bin whose ``bin_valid`` is high in cycle ``c`` gives ``out_valid`` in
cycle ``c + 14``; the top presents ``bin_valid`` in the cycle after the
bin's transfer edge and registers the result once more, which makes the
latency of 15. The dump words of a bin leave on ``dump_valid`` in 8
consecutive cycles, each word as soon as its old sum has been read.

The partition has three lanes (``LANES`` = 3). The matrix store is a 64-bit
and a 32-bit macro side by side, read as one 96-bit word at the same
address. Coefficient ``c = 4*o + i`` of slot ``s`` is held at word
``8*s + c / 3`` in lane ``c mod 3``: lane 0 is the low half and lane 1 the
high half of the 64-bit macro, lane 2 the 32-bit macro. Words ``8*s + 6``
and ``8*s + 7`` are unused. At ``LANES`` = 2, coefficient ``c`` of slot ``s``
is held at word ``8*s + c mod 8``, in lane ``c / 8`` (lane 0 is the low half
of the 64-bit macro). A correction-mode bin reads the six words of its slot
(eight at ``LANES`` = 2) in consecutive cycles, starting two cycles after
its ``bin_valid``. In calibration mode lanes 0 and 1 form the covariance
products over 8 cycles. The covariance memories are written on port A and
read on port B, in function and in BIST alike.

A host access reaches the matrix store 2 cycles after its ``hst_valid`` and
takes the store ahead of the lanes. The top never sets ``hst_valid`` 0 to 5
cycles after a correction-mode bin's ``bin_valid``, or 0 to 7 cycles at
``LANES`` = 2.

The top sends nothing but BIST commands while ``bist_en`` is set. A
compare sets its ``bist_fail`` flag 5 cycles after its ``bist_valid``, and
``bist_clear`` acts 2 cycles after it. A clear therefore removes the
failures of compares issued 4 or more cycles before it, and a set wins over
a clear in the same cycle.

The partition clock is gated at the core root by the top. A bin dealt to
partition ``p`` at its transfer edge ``n`` makes the partition's clock give
every rising edge from ``n + 1`` to ``n + 15``. The pipeline uses exactly
these edges, from the bin capture at ``n + 1`` to the return of
``out_valid`` to zero at ``n + 15``, and the covariance writes of a
calibration-mode bin fall within them. The clock may give edge ``n + 16``
as well, and it gives no later edge when no other bin has been dealt to
that partition. The clock also runs during a matrix access to the
partition, while MBIST runs, while the core reset is asserted and for 16
core cycles after its synchronized release, and on every edge in test mode.
A stopped partition loses nothing, because its registers and macros hold
their values between edges.
