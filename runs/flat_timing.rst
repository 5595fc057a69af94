First flat timing run (commit e523546)
======================================

This is the record of the first flat timing run across both levels at
120 MHz, made before release 1.0 on the partition of
``runs/003-corr-routed-signoff.rst`` and the top of
``runs/004-top-routed-signoff.rst`` (commit e523546). Its figures are those
of these early layouts only. The flat timing figures of
release 1.3 are in ``runs/019-release-1.3.rst``, and those of release 1.4 at
both grades in ``runs/022``.

Flat timing links the top's routed netlist with the partition's netlist
behind ``u_corr0`` to ``u_corr3``, reads the top's parasitics and the
partition's parasitics once for each instance (``read_spef -path``), and
times each mode with the top's constraints of that mode, one session for
each mode and corner (``scripts/flat_timing.tcl``, ``make
check-flat-timing``). Inputs: the netlists and extracted parasitics of the
partition's whole sign-off run (``runs/003-corr-routed-signoff.rst``) and of
the top's whole sign-off run on commit e523546 (``runs/004-top-routed-signoff.rst``).
Every loaded net was annotated. The typical corner was not timed.

.. list-table:: Flat worst slack in ns (TNS 0 everywhere)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
     - Clock gates, setup / hold
   * - func, slow
     - 0.628
     - 0.239
     - 3.013
     - 0.590
     - 5.444 / 0.769
   * - func, fast
     - 2.927
     - 0.025
     - 6.103
     - 0.179
     - 7.072 / 0.277
   * - mbist, slow
     - 0.628
     - 0.239
     - 3.013
     - 0.590
     - 5.444 / 0.769
   * - mbist, fast
     - 2.927
     - 0.025
     - 6.103
     - 0.179
     - 7.072 / 0.277
   * - shift, slow
     - 15.782
     - 0.304
     - 13.207
     - 0.341
     - -
   * - shift, fast
     - 18.190
     - 0.087
     - 17.206
     - 0.092
     - -

The worst setup path ends in the partition, at
``u_corr0/g_lane[1].u_cmac_lane.imag_imag[26]`` (the lane's complex sum),
and the worst hold path at the dump buffer's data pin
``u_dump3.u_sram.u_macro/A_DIN[3]`` (fast corner).

Every macro read path meets the plan's budget of 0.75 ns for wire and skew:
the worst partition read (``cov1``, ``B_DOUT[30]``) has 0.903 ns of slack
with its capture register clocked 0.098 ns after the macro, and the worst
dump buffer read 0.941 ns. Every partition port meets its budget flat: the
worst input arrives 3.004 ns after the mean clock (``core_rst_n``, against
5.0 ns outside), the worst output leaves 1.884 ns after it (against 3.33 ns
inside). The partition budgets therefore stand as planned.

An earlier top layout failed here, before the fix of commit 1c9b971:

.. list-table::
   :header-rows: 1

   * - func and mbist, slow
     - Before
     - After
   * - setup WNS
     - -2.009 ns
     - +0.628 ns
   * - worst path
     - ``fab_rst_n`` (8.3 ns input delay) into the core domain's
       synchronizer under the 8.333 ns crossing bound
     - a partition lane's complex sum

The fabric reset pin, timed as a bus input since review row A1, reached the
core half's synchronizer directly. A fabric flop that the reset clears now
carries the level into it, so that crossing starts at a register.
