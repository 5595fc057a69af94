Hand-off constraints at each corner
===================================

The hand-off of release 1.1 (``runs/013``) resolves each level's
constraints and reads them back. For the top in shift, that session gave a
hold slack of -0.013 ns, where sign-off gave +0.050 ns for the top and flat
timing gave +0.017 ns. This record finds the cause and the change it led to
(commit e5c0e22). Every figure comes from the working build of the release
1.1 layouts: the final databases and sign-off parasitics of commit 9a42438's
flow. The manifest confirms that each stage's inputs are unchanged since it
ran.

The session behind -0.013 ns
----------------------------

The hand-off session loaded both corners and read the flow's own
extraction of the top (``final.spef``) once, without a corner, so that
extraction timed both corners. The worst hold was at the slow corner, not
the fast one. The path runs from ``u_host_bridge.u_core.resp_rdata[5]`` to
the ``D`` pin of ``u_host_bridge.u_fab.resp_rdata[5]``. Its capture clock
passes the fabric root's scan delay chain (16 ``scan_delay`` buffers),
which sets it 0.60 ns after the launch at the slow corner. The same top
layout and constraints were timed in other sessions, with the partition as
its Liberty view:

.. list-table:: Worst hold slack of the top in shift (ns)
   :header-rows: 1

   * - Session
     - Slow corner
     - Fast corner
   * - both corners, the flow's extraction for both (release 1.1 hand-off)
     - -0.013
     - (not the worst)
   * - one corner, the flow's extraction
     - -0.013
     - +0.035
   * - one corner, sign-off's extraction of that corner
     - +0.025
     - +0.020
   * - sign-off, flat, this path
     - +0.082
     - -

Sign-off extracts one RC model and scales its capacitance for each corner:
its SPEF files give the capacitance unit as 1.12 pF at slow and 0.88 pF at
fast. The flow's extraction gives 1 pF, the typical value, so at the slow
corner it times every wire with less capacitance than sign-off does, and
this path's hold slack on it is 0.037 ns lower. Sign-off and flat timing both pass this
path. The -0.013 ns was a figure of the hand-off session alone.

The reference registers
-----------------------

Sign-off counts the port budgets from the register nearest the mean clock
arrival. It resolves that register in one session for each corner, and
names it in its effective constraints. The two corners pick different
registers. The release 1.1 hand-off wrote one copy for both corners, and
picked the register that lay nearest the mean at both corners together.
Timed in a session of each corner alone, on sign-off's extraction, the
top's registers from that copy lay this far from the corner's mean:

.. list-table:: Release 1.1 hand-off registers against each corner's mean (ns)
   :header-rows: 1

   * - Level, mode, clock
     - Register
     - Slow
     - Fast
   * - top, func, ``core_clk``
     - ``u_host_bridge.u_core.u_req_sync.stage1``
     - 0.0124
     - 0.0106
   * - top, shift, ``scan_clk``
     - ``u_in_stage.g_part[3].busy_count[2]``
     - 0.0228
     - 0.0036
   * - partition, func and shift
     - ``u_bin_capture.g_operand[0].sample_register[7]``
     - 0.0005
     - 0.0008

At the top, the budgets in the release 1.1 copies were off by up to
0.023 ns from the budgets that sign-off judged. For the fabric clock, that
copy named ``u_fab.resp_rdata[31]``, while sign-off named ``resp_rdata[30]``
at slow and ``g_fail[9].u_sync.stage1`` at fast.

The project's own sessions read the kit's cell Liberty (revision 0.1.4).
Sign-off reads the flow platform's copy (revision 0.1.3). Of 84 cells, 18
differ: their delays by at most 0.004 ns and their transitions by at most
0.015 ns. Those differences are enough to change which register is nearest
the mean, so a session of this project can't be expected to pick sign-off's
register. The new copies therefore take sign-off's register instead of
picking their own.

The change
----------

``make handoff`` now writes ``sdc/LEVEL_MODE_CORNER.sdc`` for slow and fast:
12 copies where there were 6. Each copy:

* takes, for every clock, the one register that sign-off's effective
  constraints of that mode and corner name;
* fails unless that register lies within 0.010 ns of the mean clock arrival
  in a session of that corner alone, run on the handed-off SPEF of that
  corner with the sign-off tool's own procedure for the mean;
* must read back to the worst slacks that it was written with.

.. list-table:: The new copies (working build; setup and hold in ns)
   :header-rows: 1

   * - Copy
     - Registers from the mean
     - Setup
     - Hold
   * - top func and mbist, slow
     - 0.0044 (core), 0.0009 (fabric)
     - +0.636
     - +0.217
   * - top func and mbist, fast
     - 0.0020 (core), 0.0002 (fabric)
     - +2.757
     - +0.052
   * - top shift, slow
     - 0.0077
     - +13.482
     - +0.025
   * - top shift, fast
     - 0.0017
     - +17.241
     - +0.020
   * - partition func and mbist, slow
     - 0.0006
     - +0.627
     - +0.348
   * - partition func and mbist, fast
     - 0.0002
     - +2.270
     - +0.095
   * - partition shift, slow
     - 0.0006
     - +11.744
     - +0.396
   * - partition shift, fast
     - 0.0002
     - +12.937
     - +0.129

The top's slacks here time the partition by its Liberty view. Sign-off
and flat timing time it flat, so their figures differ (flat hold is +0.052
in func and +0.017 in shift, ``runs/013``). ``make handoff-sdc-selftest``
plants sign-off constraints that name a late core register, 0.054 ns from
the mean. The copy fails on it::

   FAIL sdc brachium func slow: core_clk: sign-off's register u_clk_ctrl.g_part[3].run_count[0]$_DFF_PP0P_/CLK at 3.0833 ns, mean 3.0295 ns, 0.0538 ns apart; ...; over the tolerance of 0.010 ns

The registers of the release 1.1 copies fail the same check at the top, by
0.0124 ns in func and 0.0228 ns in shift. The tolerance lies above the
largest gap seen for sign-off's own registers (0.0077 ns).

Not done
--------

The hand-off of release 1.1 itself is unchanged: it stays as its release
run built it. The new copies come from ``make handoff`` on the working
build. No whole release run has been made with them. Flat timing and
sign-off do not read the hand-off constraints, so no sign-off figure moves.
