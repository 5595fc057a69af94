Flat timing reports for the hand-off
====================================

``make check-flat-timing`` writes the full reports of every mode and corner
to ``build/handoff/timing/`` beside its verdict, and ``make handoff`` lists
them in the manifest. The pass and fail logic of the check is unchanged.
Each scene has five reports:

.. list-table::
   :header-rows: 1

   * - Report
     - Content
   * - ``MODE_CORNER_setup.rpt``
     - ten worst endpoints of each path group, late paths, clocks expanded
   * - ``MODE_CORNER_hold.rpt``
     - the same for early paths
   * - ``MODE_CORNER_recovery_removal.rpt``
     - ten worst recovery and ten worst removal checks (group
       ``asynchronous``)
   * - ``MODE_CORNER_gating.rpt``
     - late and early paths to the enables of the 19 integrated clock gates
   * - ``MODE_CORNER_check_types.rpt``
     - worst slack of each check type and group, slew, capacitance and fanout
       limits, then any violators

The timer has no report of its own for clock-gating checks. The gates'
enables are ordinary setup and hold checks of the gate cells, so they are
reported by path to those pins.

The run below was made on commit a3c5d68 with a modified worktree. The
netlists are ``build/signoff/corr/layout/final.v`` behind ``u_corr0`` to
``u_corr3`` and ``build/signoff/brachium/layout/final.v``. Parasitics were
read from the sign-off runs' ``parasitics/slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef`` of each level. These are the partition's second
sign-off run and the top's whole run of ``runs/004-top-routed-signoff.rst``.
All six scenes passed, and every loaded net was annotated.

.. list-table:: Worst slack in ns, TNS 0 in every scene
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
     - none timed
   * - shift, fast
     - 18.190
     - 0.087
     - 17.206
     - 0.092
     - none timed

The figures equal those of ``runs/flat_timing.rst``, since the netlists and
parasitics are the same. Worst endpoints from the check's logs:

::

   func slow  PASS setup     WNS 0.628 ns, worst at u_corr0/g_lane[1].u_cmac_lane.imag_imag[26]$_DFF_P_/D
   func slow  PASS hold      WNS 0.239 ns, worst at u_dump3.u_sram.u_macro/A_DIN[3]
   func slow  PASS recovery  WNS 3.013 ns, worst at u_corr2/u_bist_local.bist_fail[2]$_DFF_PN0_/RESET_B
   func slow  PASS removal   WNS 0.590 ns, worst at u_ahb_slave.hrdata[19]$_DFFE_PN0P_/RESET_B
   func fast  PASS setup     WNS 2.927 ns, worst at u_cal_seq.dump_full$_DFFE_PP0P_/D
   func fast  PASS hold      WNS 0.025 ns, worst at u_dump1.u_sram.u_macro/A_DIN[0]
   func fast  PASS removal   WNS 0.179 ns, worst at u_ahb_slave.hrdata[19]$_DFFE_PN0P_/RESET_B
   shift slow PASS setup     WNS 15.782 ns, worst at u_ahb_slave.hrdata[7]$_DFFE_PN0P_/D
   shift fast PASS hold      WNS 0.087 ns, worst at u_dump1.din[5]$_DFFE_PP_/SCD
   shift fast PASS removal   WNS 0.092 ns, worst at u_rst_ctrl.u_core_reset.stage1$_DFF_PN0_/RESET_B

mbist gives the same lines as func, because its constraints time the same
paths.

Unchecked and open
------------------

* The check-type reports name one fanout violation in every scene,
  ``u_corr1/hold6819/X`` with a fanout of 54 against the library's limit of
  8. It is a hold buffer of the partition's own netlist and is not among the
  check's criteria. It has not been looked into.
* The typical corner is not timed flat.

Release run
-----------

The same reports from the release run (commit 20c428f, ``runs/009``), on its
sign-off netlists and parasitics. All six scenes passed. The top's hold at
the fast corner rose from 0.025 ns to 0.074 ns with the layout of
``runs/006``.

.. list-table:: Worst slack in ns, TNS 0 in every scene
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
     - Clock gates, setup / hold
   * - func and mbist, slow
     - 0.628
     - 0.255
     - 2.440
     - 0.588
     - 5.487 / 0.765
   * - func and mbist, fast
     - 2.926
     - 0.074
     - 5.860
     - 0.173
     - 7.058 / 0.274
   * - shift, slow
     - 16.186
     - 0.321
     - 13.448
     - 0.493
     - none timed
   * - shift, fast
     - 18.332
     - 0.081
     - 17.259
     - 0.157
     - none timed

Worst endpoints: setup at slow in ``u_corr0``'s lane multiplier
(``g_lane[1].u_cmac_lane.imag_imag[26]``), hold at fast into ``u_dump2``'s
SRAM (``A_DIN[37]``), recovery at ``u_corr1``'s BIST fail flag, removal at
the fabric's ready synchronizer, and the clock gates at a partition gate's
enable.
