Reset races at the host bridge and the top laid out again
=========================================================

Two reset races at the host bridge of release 1.7 were found with
flip-flop models that take a late input either way
(``doc/design_review.rst``, rows B3 and B4). The mend changes the fabric
half of the bridge alone, so the top is laid out again from its sources with
the same floorplan, outline and pins. The partition is release 1.6's. This
record covers the mend (6fc0751 to 644cc43), the layouts that led to the
top's repair price (7ffe192, 084724d) and the record runs of c37fb0f, all
built in one build folder with the partition of release 1.6.

Cause and mend
--------------

Release 1.7's fabric half moved the request toggle in the same edge as it
loaded the request fields, with both enables taken from registers that
``fab_rst_n`` clears. A fabric reset asserted within a setup time of that
edge could let the toggle move while a field kept the last request, so the
core half ran the last command again. In the other direction the core
reset cleared the fabric half's copies of ``core_ready`` and the
acknowledge toggle at once, and those reached the slave's ``state``,
``hresp``, ``ready_seen`` and ``cal_restart`` and the bridge's ``pending``
through logic, so a core reset just before a fabric edge could split them.

Every register on the fabric reset now reads the core half and the request
toggle only through two-flop synchronizers of its own, which the fabric
reset clears. The answer's error flag crosses as a level of its own, every
cycle, so the slave sees the ERROR that a core reset sets before the
acknowledge toggle that the same reset moves. The request toggle moves from
a registered issue a cycle after the fields load, and only while a copy of
the core half's ready level on the core reset is high. ``CORE_READY`` falls
within 3 fabric cycles of a core reset, and a core access takes one fabric
cycle more than in release 1.7. A first form with a three-stage acknowledge
cost two cycles (6fc0751); the free-running error flag took one back
(d2500ca), and the settle counter, which the ready synchronizer on the
fabric reset had made redundant, went (644cc43).

.. code-block:: text

   make check-reset-race (sign-off seeds, 8.333 and 7.143 ns)
   3aa1a24  fab_race   GRID_STEP acted again after 21 of 32 resets at a + 1     FAIL
            core_race  OKAY with 0x00000001 in 20 of 96, two ERROR cycles in 28,
                       CAL_RESTART read 0 in 23                                 FAIL
   644cc43  reset race check PASS: 14 of 14 runs passed in 7 s

Layouts
-------

The first layout of the mended sources missed setup at 140 MHz after
detailed routing: -0.052 ns from ``in_data[103]`` into the core half's
``count[2]``, an input port path budgeted from the mean clock. The setup
repair stopped short at every stage (after the tree -0.243 ns, on global
routes -0.010 ns), reporting that further steps cost more area than its
default price allows, with the top's cells taking up an eighth of the free
core. A route-stage margin of 0.05 ns changed nothing (-0.064 ns before the
ECO), and a setup repair added to the ECO on the extracted wires reached
-0.028 ns. With the tool layer's price for area against period in every
repair of the top, the same sources gave +0.191 ns on global routes and
+0.135 ns routed, so that price and the ECO's setup repair stayed.

.. list-table::
   :header-rows: 1

   * - Figure (flow, 140 MHz, slow)
     - settle kept, no price
     - 644cc43, no price
     - 644cc43, price
   * - setup after the tree / global route / route (ns)
     - not kept / not kept / +0.172
     - -0.243 / -0.010 / -0.052
     - -0.151 / +0.191 / +0.135
   * - setup after the ECO's repair (ns)
     - not run
     - -0.028
     - +0.135 (nothing to do)
   * - hold, fast, func / shift (ns)
     - +0.102 / +0.033
     - +0.080 / +0.043
     - +0.066 / +0.073
   * - placed cells
     - 10,343
     - 10,139
     - 10,240

Synthesis of the top now gives 4,665 cells with 31 clock gates (4,740 and
24 in release 1.7), since the enables of the response read data and of
other fabric registers read registers of the fabric reset alone. Synthesis
reports 18 inferred gates for 84 bits (11 for 52 in release 1.7), 21 bits
left in sets too small for a gate and 1 with a late enable.

Record runs
-----------

``make signoff SIGNOFF_FLAGS=--record`` on c37fb0f's sources, one level at
a time with the DRC deck's extra rules::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr-140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brachium: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS brachium-140: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed, ``check-reset-race`` among them, and the hand-off.
The hand-off's constraint selftest failed at both grades: the check refused
the planted constraints, but on the fabric clock's register, which it now
meets first, while the selftest looked for the core clock's. The selftest
accepts either planted register since 3cae1df and then passed at both
grades on this build. The locked testbench's workload run now ends at
102,440 cycles (93,574 in release 1.7), because each of its host accesses
takes a fabric cycle more, which moves the power window.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.7
     - c37fb0f
   * - top setup at slow, 120 / 140 MHz (ns)
     - +1.271 / +0.081
     - +1.252 / +0.062
   * - flat setup at slow, 120 / 140 MHz (ns)
     - +1.306 / +0.116
     - +1.239 / +0.049
   * - top hold at fast, func / shift (ns)
     - +0.078 / +0.060
     - +0.073 / +0.069
   * - flat hold at fast, func / shift (ns)
     - +0.057 / +0.060
     - +0.067 / +0.069
   * - block power at the workload, 120 / 140 MHz (mW)
     - 111.83 / 130.28
     - 111.53 / 129.97
   * - block power, MBIST / calibration at 120 MHz (mW)
     - 135.88 / 200.59
     - 135.73 / 201.78
   * - top's own idle power, 120 / 140 MHz (mW)
     - 2.50 / 2.83
     - 2.50 / 2.86 (3.0% of the chip at both)
   * - top IR drop, worst (rail, case), 120 / 140 MHz
     - 0.261% / 0.304% (VDD, calibration)
     - 0.279% / 0.326% (VDD, MBIST)
   * - clock insertion, partition sink / top sink (ns)
     - 3.540 / 3.543
     - 3.555 / 3.539
   * - top cells, standard-cell area (um2), hold buffers
     - 10,522, 167,248, 61
     - 10,240, 166,146, 61
   * - fabric scan chain
     - 216
     - 221
   * - mutants at the top, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Not run or not met: the race models cover the top's flip-flops alone, not
the partition's registers, the clock gates' latches, reset recovery and
removal or the routed netlist. Flat setup at 140 MHz is thinner than in
release 1.7. From Verilator's random start 225 the locked testbench still
fails its ``core_reset``, ``fab_reset``, ``host`` and ``workload`` runs on
the RTL, with a wrong result of bin 0 and, in ``host``, a dump buffer
assertion, as in release 1.7. Not looked into.
