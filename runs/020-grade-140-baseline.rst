Release 1.3's layout timed at 140 MHz
======================================

Release 1.3's routed layout (commit 7ba609b, its release build) was timed
against the 140 MHz grade before anything was changed: sign-off's timing
group at ``corr-140`` and ``brachium-140`` (``signoff run --only timing``,
each with its own output folder) and flat timing of both levels on
sign-off's netlists and parasitics with the grade's constraints
(``scripts/flat_timing.tcl`` with ``GRADE=140``). The constraints were
those of commit 6e42be8, whose 120 MHz grade times the same layout exactly
as release 1.3 did (partition setup +0.843 ns at slow).

Worst path of each group
------------------------

At the slow corner, func constraints (mbist gives the same paths):

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Worst path
     - Slack (ns)
   * - ``corr-140``
     - ``core_clk``
     - ``u_bin_capture.g_operand[1].sample_register[1]`` to
       ``g_lane[1].u_cmac_lane.real_real[27]``
     - -0.347 (76 of 4,238 endpoints miss, -9.996 in all)
   * - ``corr-140``
     - asynchronous
     - ``core_rst_n`` to ``u_cov_acc.dump_data[39]``
     - +0.446
   * - ``brachium-140``
     - ``core_clk``
     - ``in_valid`` to the gate ``u_clk_ctrl.g_group[0].u_gate.u_cell``
     - -0.074 (2 endpoints)
   * - ``brachium-140``
     - ``core_clk``
     - partition clock pins (the views' minimum period)
     - -0.326
   * - ``brachium-140``
     - path delay (crossings)
     - ``u_host_bridge.u_fab.req_wdata[5]`` to ``u_mbist_ctrl.fail[0]``
     - +0.773
   * - ``brachium-140``
     - ``fab_clk``
     - ``ahb_haddr[2]`` to ``u_ahb_slave.hrdata[14]``
     - +4.195
   * - ``brachium-140``
     - asynchronous
     - ``u_rst_ctrl.u_core_reset.stage2`` to ``u_dump3.macro_addr[3]``
     - +0.257

Hold at fast did not move (partition +0.053, top +0.087 func and +0.057
shift), since hold does not depend on the period.

The partition's path is the lane's complex sum. From the capture
register's clock pin (1.985 ns) the data takes 6.886 ns through 36 cells to
``real_real[27]``: the scan flop's clock to output (0.485 ns into a fanout
of 8), an ``xor2_1`` driving 6 loads (0.390 ns), two ``buf_1`` repair
buffers in series (0.662 ns), then a ripple of 30 ``a21o``, ``a21oi``,
``nand2`` and ``xnor2`` cells, nearly all of drive strength 1, each 0.10 to
0.28 ns. The capture flop's setup is 0.335 ns. Synthesis had mapped the sum
against 8.333 ns and built a narrow carry network where it had time. The
wires are short (loads of 4 to 13 fF past the first stages).

The top's path runs from ``in_valid`` (3.8 ns outside) through the input
buffer, a ``nand2``, three ``inv_8`` and two ``buf_2`` repair buffers and an
``inv_2`` to a ``nand2_1`` that drives the gate's ``GATE`` pin with a slew
of 0.274 ns; the gate's clock arrives 0.38 ns before the registers behind
it, and its setup is 0.250 ns.

Flat timing at 140 MHz
----------------------

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Clock gating setup (ns)
   * - func, slow
     - -0.347 (TNS -40.0, the four partitions)
     - +0.239
     - -0.015 (``in_valid`` gate)
   * - func, fast
     - +1.827
     - +0.090
     - +1.827
   * - shift, slow
     - +15.675
     - +0.249
     - -
   * - shift, fast
     - +18.199
     - +0.057
     - -

These figures are the baseline for run 021. Neither path is one that no
layout closes, so the change starts with synthesis against the grade's
period and leaves the RTL alone.
