Partition output with a fanout of 52 in flat timing
===================================================

The flat timing of release 1.0 (commit 20c428f, the hand-off's check-type
reports of ``runs/009``) names one fanout violation in all six scenes,
``u_corr3/hold6819/X`` with 52 loads against the kit's limit of 8. The
earlier run of ``runs/flat_timing_reports.rst`` named the same cell in
``u_corr1`` with 54. The figures below come from the release build unless a
trial is named. Timing was read with OpenSTA on the routed netlists, with the
fast Liberty of the kit's cells and SRAMs.

The net
-------

Inside the partition, ``hold6819`` (``sg13g2_buf_1``) drives nothing but the
output port ``out_valid``. Its input net ``net6688`` comes from the port
buffer ``output4873``, which takes ``net4777`` from the register
``u_acc_out.out_valid$_DFF_PN0_``. That register's output also feeds the scan
input (``SCD``) of ``u_acc_out.out_data[39]$_DFF_PN0_``, the next flop of
its chain, but that branch does not pass the hold buffer. The partition's
fanout of ``hold6819`` is therefore 1.

The 52 loads are at the top, on net ``_00012_``, which ``u_corr3``'s
``out_valid`` pin drives:

.. list-table::
   :header-rows: 1

   * - Load
     - Pins
   * - ``sg13g2_a22oi_1``, pin ``A1``
     - 22
   * - ``sg13g2_buf_1``, pin ``A``
     - 3
   * - ``sg13g2_inv_1``, pin ``A``
     - 1
   * - ``sg13g2_antennanp`` (``partition_diode_*``)
     - 26

The diodes are placed by the top's route stage, one beside every gate that
a partition output drives, so the count is twice that of the gates. The
earlier top layout gave ``u_corr1``'s ``out_valid`` 27 gates and 27 diodes,
which is the 54 of the first report.

No endpoint needed the buffer. Behind it the partition has exactly one
check, the output hold check of ``out_valid`` (``-min 0.0`` from the mean
clock arrival). On the routed wires, before the repair that added
``hold6819``, that check had 0.127 ns of slack at the fast corner, above the
0.1 ns hold margin; with the buffer it has 0.183 ns. At the top, the worst
hold slack of any path through ``u_corr3/out_valid`` is 0.705 ns at the fast
corner, and each of the 26 gates has between 0.705 and 0.994 ns. The three
modes agree: mbist times the same paths as func, and in shift the port's
only path is the same register to port hold check.

Why the top keeps 52 loads
--------------------------

The top's flow sets no fanout limit, and the partition's Liberty views carry
none on their pins. The kit's ``default_max_fanout`` of 8 covers only kit
cells, so the top's repairs and its own limit report
(``build/brachium/final_drv.rpt``, empty at the release) see no violation at
a partition pin. In the flat netlist the leaf driver behind the pin is a kit
cell, and the limit applies. Without ``hold6819`` the same report would name
the port buffer ``output4873``, also a ``sg13g2_buf_1``.

Six partition outputs break the limit in the flat netlist, all of them
``out_valid`` or ``dump_valid``:

.. list-table:: Partition outputs over 8 loads at the top (release)
   :header-rows: 1

   * - Pin
     - Driver in the partition
     - Loads
     - Of them diodes
     - Slew, fast / slow (ns)
   * - ``u_corr3/out_valid``
     - ``hold6819``
     - 52
     - 26
     - 0.441 / 1.078
   * - ``u_corr3/dump_valid``
     - ``hold6817``
     - 30
     - 15
     - 0.260 / 0.639
   * - ``u_corr1/out_valid``
     - ``hold6819``
     - 26
     - 13
     - 0.282 / 0.717
   * - ``u_corr2/dump_valid``
     - ``hold6817``
     - 22
     - 11
     - 0.203 / 0.505
   * - ``u_corr0/dump_valid``
     - ``hold6817``
     - 18
     - 9
     - 0.164 / 0.407
   * - ``u_corr1/dump_valid``
     - ``hold6817``
     - 12
     - 6
     - 0.117 / 0.293

Slews were read in flat timing on the sign-off parasitics. Every slew is
under the kit's limit of 2.5 ns and every capacitance under its 0.3 pF.
Timed at the top with the partition's abstract, hold slack through these
pins is 0.354 ns or more at the fast corner, and setup slack is no less than
the flat worst of 0.628 ns, so the violation is one of the fanout rule
alone. The report shows only the worst pin, which is why one line was seen.

A trial on the release top layout (its final DEF with the partition's
abstract, placement parasitics, func constraints) set a design fanout limit
of 8: the same six pins were reported, and one design repair inserted 28
buffers in these 6 nets and left no violation.

Why the partition has the hold buffer
-------------------------------------

The partition's hold buffers were added in three repairs, counted by their
place in the name sequence:

.. list-table:: Hold buffers of the release partition by repair
   :header-rows: 1

   * - Repair
     - Buffers
     - Ends under the margin before it
     - Output ports buffered
   * - behind the clock tree (``flow/corr/cts.tcl``)
     - 1214
     - 379
     - 0
   * - on global routes (``flow/corr/route.tcl``)
     - 241
     - 186
     - 0
   * - on routed wires (``flow/corr/route.tcl``)
     - 347
     - 18
     - 84

The repair on routed wires runs because the routed worst hold slack,
+0.022 ns at ``u_coef_store.g_third_lane.u_matrix_lane2.u_macro/A_DIN[8]``,
fell under the floor of 0.05 ns. Only 18 ends were under the 0.1 ns margin,
all of them SRAM inputs. The repair had every end at 0.108 ns or more after
75 buffers, and went on to 347. By default the router's hold repair also
pads ends that meet the margin narrowly. Every output port with a slack of
0.115 to 0.142 ns got one buffer (84 ports), and no port at 0.144 ns or more
got one. ``hold6819`` is one of these. The two earlier repairs, on estimated
wires, do not pad (see the trial below).

The other causes considered do not apply. The hold buffers are placed at
their loads, not at the drivers of shared nets (no hold buffer drives more
than 3 pins). The flow repairs in func alone, and no buffer serves a path of
shift only. No input port or constraint is involved in ``hold6819``'s path,
and the port budgets are those of the integration notes (Port budgets,
Partition budgets).

Hold buffers by fanout
----------------------

The release partition has 1802 hold buffers (1527 ``sg13g2_buf_1``, 243
``sg13g2_buf_2``, 32 ``sg13g2_buf_4``) with 13,751 um2 of cell area, 4.5% of
the partition's 305,423 um2. They form 440 chains of 1 to 11 buffers.
Fanout counts the output port as one load.

.. list-table:: Fanout histogram
   :header-rows: 1

   * - Fanout
     - Buffers
   * - 1
     - 1782 (84 of them drive an output port)
   * - 2
     - 19
   * - 3
     - 1

.. list-table:: Hold buffers by what their chain ends in
   :header-rows: 1

   * - Chain end
     - Chains
     - Buffers
   * - SRAM inputs (``A_DIN``, ``*_ADDR``, ``*_BIST_*``)
     - 170
     - 1037
   * - register ``D``
     - 155
     - 586
   * - other cells ahead of registers or SRAMs
     - 25
     - 88
   * - output ports
     - 84
     - 84
   * - register ``SCD``
     - 6
     - 7

.. list-table:: The 20 hold buffers of highest fanout
   :header-rows: 1

   * - Cell
     - Size
     - Fanout
     - Output net
     - Sinks
   * - ``hold5679``
     - 1
     - 3
     - ``net5549``
     - ``u_matrix_lane2`` SRAM ``A_BIST_DIN[1]``, ``A_BIST_DIN[0]``, ``rebuffer1224``
   * - ``hold5452``
     - 1
     - 2
     - ``net5322``
     - ``load_slew3568``, ``hold6901``
   * - ``hold5460``
     - 1
     - 2
     - ``net5330``
     - ``load_slew3567``, ``hold6849``
   * - ``hold5476``
     - 1
     - 2
     - ``net5346``
     - ``load_slew3571``, ``u_matrix_lane2`` SRAM ``A_DIN[4]``
   * - ``hold5556``
     - 1
     - 2
     - ``net5426``
     - ``rebuffer1240``, ``hold6698``
   * - ``hold5630``
     - 2
     - 2
     - ``net5500``
     - ``u_cov0`` SRAM ``A_BIST_ADDR[5]``, ``B_BIST_ADDR[5]``
   * - ``hold5658``
     - 2
     - 2
     - ``net5528``
     - ``u_cov0`` SRAM ``A_BIST_ADDR[1]``, ``B_BIST_ADDR[1]``
   * - ``hold5672``
     - 1
     - 2
     - ``net5542``
     - ``load_slew3573``, ``hold6340``
   * - ``hold5741``
     - 2
     - 2
     - ``net5611``
     - ``rebuffer1455`` (inverter), ``hold6718``
   * - ``hold5754``
     - 1
     - 2
     - ``net5624``
     - ``u_cov0`` SRAM ``A_BIST_ADDR[4]``, ``B_BIST_ADDR[4]``
   * - ``hold5760``
     - 2
     - 2
     - ``net5630``
     - ``rebuffer1431`` (inverter), ``hold6719``
   * - ``hold5766``
     - 1
     - 2
     - ``net5636``
     - ``u_cov1`` SRAM ``A_BIST_ADDR[4]``, ``B_BIST_ADDR[4]``
   * - ``hold5797``
     - 2
     - 2
     - ``net5667``
     - ``u_cov1`` SRAM ``A_BIST_ADDR[5]``, ``B_BIST_ADDR[5]``
   * - ``hold5809``
     - 2
     - 2
     - ``net5679``
     - ``hold6353``, ``hold6357``
   * - ``hold5826``
     - 2
     - 2
     - ``net5696``
     - ``u_cov1`` SRAM ``A_BIST_ADDR[2]``, ``B_BIST_ADDR[2]``
   * - ``hold5831``
     - 2
     - 2
     - ``net5701``
     - ``u_cov0`` SRAM ``A_BIST_ADDR[7]``, ``B_BIST_ADDR[7]``
   * - ``hold5873``
     - 1
     - 2
     - ``net5743``
     - ``u_cov1`` SRAM ``A_BIST_ADDR[0]``, ``B_BIST_ADDR[0]``
   * - ``hold6001``
     - 1
     - 2
     - ``net5871``
     - ``_17160_`` (``and2_1``), ``u_cov1`` SRAM ``B_BIST_REN``
   * - ``hold6120``
     - 1
     - 2
     - ``net5990``
     - ``_16305_`` (``nor2b_1``), ``hold6692``
   * - ``hold6820``
     - 1
     - 2
     - ``net6689``
     - ``u_bist_local.expected_compare[0]`` ``D``, ``u_coef_store.host_wdata[1]`` ``SCD``

Size is the drive of ``sg13g2_buf_N``. The SRAMs are ``u_cov_acc.u_cov0``,
``u_cov_acc.u_cov1`` and ``u_coef_store.g_third_lane.u_matrix_lane2``, each
``.u_macro``.

Fix
---

The fanout is a fault of the top's flow, not of the partition. The top's
repairs must see the kit's fanout limit at the partition pins, which their
views do not carry. Two trials put the limit into the placement stage: set
on the design in every stage, it cut the fanout but the later repairs
restructured the merge logic, and the top's hold buffers rose from 108 to
367 with setup at +0.468 ns; a buffer at each pin over the limit at
placement caught only one pin, because the later repairs let the others grow
again. The limit now acts in the top's ECO stage
(``flow/brachium/eco.tcl``) on the routed layout: each partition output
driving more gates than the limit gets a ``sg13g2_buf_4`` at its pin and a
diode beside it, and a design repair gives the new nets their buffer trees.
It buffered five pins (``out_valid`` of ``u_corr1`` and ``u_corr3`` and
three ``dump_valid``) with 17 buffers behind them. Every partition output
then drives one buffer and one diode, the top's fanout report is empty, and
its hold buffers (108), worst setup slack (+0.682 ns) and router violations
(0) are those of the layout without the change.

The padding is a fault of the partition's repair on routed wires, which
keeps slack in hand at ends that already meet its margin. The tool layer
holds the option that keeps the repair to the ends under the margin
(``HOLD_REPAIR_ARGS`` in ``tools/tools.mk``), which the top's flow uses. A
trial gave it to the partition's three hold repairs and rebuilt the
partition from synthesis:

.. list-table:: Partition with the option, and the top built on it
   :header-rows: 1

   * - Figure
     - Release partition
     - Trial partition
   * - partition hold buffers
     - 1802
     - 1475
   * - of them on output ports
     - 84
     - 0
   * - partition cell area (um2)
     - 305,423
     - 303,057
   * - partition worst hold, fast (ns)
     - 0.105
     - 0.100
   * - top hold buffers, same top flow
     - 108
     - 801
   * - top hold before its ECO (ns)
     - -0.031
     - -0.200

The padding on the partition's outputs delays their changes at the fast
corner, and the top's paths from those outputs rely on it: without it the
top needed seven times as many hold buffers, on the dump data into
``din``, the host bridge's crossings in shift and the dump buffers' scan
inputs. Over the block the trial saves 615 buffers (327 in each of four
partitions against 693 more at the top), but the top would miss release
1.1's target of at most 193 hold buffers by a factor of four, with its
routed hold at -0.200 ns before the ECO. The partition therefore keeps the
release-1.0 layout and its 1,802 hold buffers, ``hold6819`` among them.
Moving that hold margin to where it belongs, a minimum output delay in the
partition's port budgets that matches what the top needs, is left for a
later release.

Unchecked
---------

* The partition trial was not run through the sign-off; its figures are the
  flow's. Re-timed with OpenSTA on its own extraction, its worst func hold
  slack at the fast corner was 0.092 ns at an SRAM ``A_DIN`` (0.099 ns for
  the release layout in the same session).
* The first two top trials were judged by the flow's figures at the ECO
  stage only.
* Flat timing of the top with the ECO's output buffers is in the sign-off
  record of release 1.1, not here.
