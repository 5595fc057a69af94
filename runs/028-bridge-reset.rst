Host bridge reset handshake and the top laid out again
======================================================

Two faults of the host bridge's reset handling were seen at the ports of
release 1.6 (``doc/design_review.rst``, rows B1 and B2). The mend changes
the bridge's reset scheme (``doc/interface.rst``, Resets), and the
interrupt registers that release 1.6 took as the ECO ``eco1`` are now part
of the RTL, so the top is laid out again from its sources. The partition is
unchanged. This record covers two layouts of the top, of commits c6c1141
and 5de716a, each built from an empty build folder with the partition of
release 1.6.

Cause and mend
--------------

A fabric reset cleared the request toggle and the fabric half's
out-of-reset level ``fab_up`` at the same instant, and the core half took
the two through separate synchronizers. It replayed the last request when
it saw the toggle change before ``fab_up`` fall, and always when
``core_clk`` was stopped through the reset, since ``fab_up`` was high again
when the clock returned. A fabric reset shorter than a core cycle also let
the fabric half take the core half's ``core_ready`` from before the reset,
so ``CORE_READY`` read 1, then 0 once the core half reacted to ``fab_up``,
then 1.

Now only the core reset clears the toggles and the fabric half's copies of
``core_ready`` and the acknowledge toggle, on both sides at once, through a
second synchronizer of ``core_rst_n`` in the fabric domain. The fabric
reset reaches only the fabric half's own transfer state, and the core half
no longer sees it, so ``fab_up`` and its synchronizer are gone. A request
made before a fabric reset is answered as usual, and the fabric half keeps
``CORE_READY`` low until then and drops the answer.

The reset bench (``doc/verification.rst``, Reset cases) was written from
the specification beside the mend. Its five runs fail on eacd36d, the
sources before the mend, and pass on both layouts' sources:

.. code-block:: text

   eacd36d, 8.333 ns   bist_stop   second march after 6 of 6 stopped-clock resets
                       seq_stop    SEQ_ERR read 0 after 6 of 6
                       step_stop   OVERRUN set after 6 of 6
                       edge_ready  CORE_READY 1, 0, 1 and the access ERROR after 45 of 64 one-edge resets
                       edge_cal    CAL_RESTART set, ahb_irq high after 42 of 64
   c6c1141, 5de716a    all five runs BENCH PASS

Clock gates lost and regained
-----------------------------

The first layout (c6c1141) passed every check of sign-off at the top but
``levels`` and ``record``. ``record`` failed on the synthesized cell count,
4,851 against 4,666 recorded (at most 2% apart). Of the 185 cells, 34 come
from the interrupt registers (4,700 with them alone, synthesized from
eacd36d). The rest came from clock gates that synthesis no longer
inferred: 17 instead of 34, so 81 fabric registers (the request fields, the
response and the slave's start fields) kept a multiplexer and took every
fabric edge. The enables now read the fabric half's copies of the core
half's levels, which the core reset clears, while the gated registers are
on the fabric reset. Synthesis reported these 81 bits as having late or
untimed enables. In a trial synthesis with those copies put on the fabric
reset (not a valid design), all of them got gates again, so the reset of
the enable's registers decides it.

The request fields need no such term, since the slave starts a core access
only while ``CORE_READY`` is high. With their enable back on the slave's
``start`` (5de716a), synthesis infers 24 gates and the top has 4,740 cells
before layout. The response and the slave's start fields (48 bits) keep
their multiplexers, as their enables must read the handshake.

Results
-------

Sign-off of the second layout: ``brachium`` and ``brachium-140`` passed 30
checks each with ``levels`` failed, because ``corr``'s report predated
``rtl/top/host_bridge_fab.v`` (the partition's configuration names the top's
files), and every own check, the case runs, the hand-off and its selftest
at both grades passed. Sign-off with ``--record`` then ran one level at a
time on the same build and said SIGNOFF PASS at all four levels (29 passed
at ``corr`` and ``corr-140``, 30 at ``brachium`` and ``brachium-140``), and
renewed ``runs/signoff.csv``. The rows of the two ECO levels were taken out
of it with the levels. The partition's final DEF is byte for byte release
1.6's. Its power at the workload reads 25.86 mW against 25.65 mW, and
30.14 against 29.83 mW at 140 MHz, because the locked testbench's workload
run now checks the interrupt and ends 4 cycles earlier (93,574), which
moves the power window.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.6 (ECO top)
     - c6c1141
     - 5de716a
   * - top cells after synthesis, clock gates
     - 4,666 + ECO, 34
     - 4,851, 17
     - 4,740, 24
   * - top placed cells, standard-cell area (um2)
     - 10,374, 166,680
     - 10,405, 166,602
     - 10,522, 167,248
   * - top setup at slow, 120 / 140 MHz (ns)
     - +1.329 / +0.139
     - +1.338 / +0.148
     - +1.271 / +0.081
   * - top hold at fast, func / shift (ns)
     - +0.096 / +0.035
     - +0.055 (both)
     - +0.078 / +0.060
   * - flat setup at slow, 120 / 140 MHz (ns)
     - +1.306 / +0.116
     - not run
     - +1.306 / +0.116
   * - flat hold at fast, func / shift (ns)
     - +0.096 / +0.035
     - not run
     - +0.057 / +0.060
   * - block power, workload at 120 / 140 MHz (mW)
     - 111.26 / 129.33
     - 112.04 / 130.50
     - 111.83 / 130.28
   * - the top's own idle power, 120 / 140 MHz (mW)
     - 2.60 / 2.96
     - not run
     - 2.50 / 2.83
   * - top hold buffers
     - 76
     - not counted
     - 61
   * - the top's fabric scan chain (flops)
     - 213
     - not counted
     - 216

The worst top setup path at 140 MHz is ``in_data[98]`` into
``u_cal_seq.dump_full``, a core input port budgeted from the mean clock
arrival, with 2.34 ns of logic behind the port's 3.8 ns. The flat timing's
worst setup is still the partition's at 140 MHz (+0.116 ns). The fabric
chain gains the two flops of the new synchronizer and ``settle`` and loses
``fab_up``. Idle power is lower though more fabric registers run, because
the new layout's clock tree and repair buffers differ. Top IR drop is at most
0.261% (calibration, VDD) at 120 MHz and 0.304% at 140 MHz, and the sum with
the partition's at most 0.355% and 0.414%.

Not run: the DRC deck's extra rules on the first layout, flat timing, the
own checks and the hold census of the first layout. From a random start
state in which the core reset synchronizer's output is already low, a
simulator that applies an asynchronous reset only on its falling edge
leaves the bridge's core half unreset behind its closed clock gate, so
``CORE_READY`` never rises. Silicon resets on the level, and sign-off's
gate-level runs from its random starts passed, but the reset bench pulses
``core_rst_n`` once before its first power-up to avoid it.
