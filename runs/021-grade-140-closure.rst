Closing the 140 MHz grade
=========================

Run 020 left the partition 0.347 ns short at 140 MHz in the lane's complex
sum, and the top 0.074 ns short on ``in_valid`` into the input stage's
clock gate. Both paths had been built for 8.333 ns: synthesis and every
repair of the layout worked against the 120 MHz constraints, which left
narrow carry networks and drive strength 1 on paths with time to spare at
that period. The fix is to build the layout against the faster grade,
whose constraints contain the slower grade's.

Change
------

Commits 6e42be8 and d0897ea take every period and budget from
``constraints/grades.tcl``. Synthesis maps both levels against 7.143 ns,
and the layout flows (floorplan, placement, clock tree, repairs, routing,
ECO and views) read the 140 MHz constraints at every stage. The 120 MHz
constraints serve the 120 MHz sign-off alone. The RTL, the floorplan, the
clock structure and every flow setting are unchanged, so no RTL move
between register stages was needed. Commit 284d73c only adds figures to
the clock tree steps' macro reports.

Synthesis of the partition against 7.143 ns built wider carry networks in
the lanes' sums:

.. list-table::
   :header-rows: 1

   * - Partition synthesis
     - 8.333 ns (release 1.3)
     - 7.143 ns
   * - cells
     - 17,750
     - 18,084
   * - area without buffers and ties (um2)
     - 238,492
     - 244,001
   * - flop area (um2)
     - 90,339
     - 90,381

The top's synthesis is within 0.1% of release 1.3's.

Result
------

One layout run of each level from synthesis (partition 75 s, top about a
minute), then sign-off's timing group at all four levels on it (build
folder ``try1``) and flat timing at 140 MHz. A second run from the same
sources gave the same DEFs byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 120 MHz
     - Release 1.3 at 140 MHz (run 020)
     - This layout at 120 MHz
     - This layout at 140 MHz
   * - partition setup slow / hold fast
     - +0.843 / +0.053
     - -0.347 / +0.053
     - +1.002 / +0.064
     - +0.360 / +0.064
   * - top setup slow / hold fast func, shift
     - +1.116 / +0.087, +0.057
     - -0.074 / +0.087, +0.057
     - +1.307 / +0.057, +0.052
     - +0.117 / +0.057, +0.052
   * - flat setup slow func / hold fast func, shift
     - +0.843 / +0.090, +0.057
     - -0.347 / +0.090, +0.057
     - see run 022
     - +0.142 / +0.057, +0.048
   * - ``in_valid`` gate setup, flat, slow / fast
     - -
     - -0.015 / +1.827
     - see run 022
     - +0.537 / +2.060
   * - partition cell area (um2)
     - 295,395
     - 295,395
     - 300,929
     - 300,929
   * - hold buffers, partition / top
     - 274 / 60
     - 274 / 60
     - 307 / 99
     - 307 / 99

The partition's worst path is now ``u_coef_store.capture[32]`` to
``g_lane[1].u_cmac_lane.imag_real[26]``: 29 cells and 6.08 ns from the
clock pin, where run 020's path took 36 cells and 6.89 ns. The top's worst
is ``in_data[98]`` through the input stage into
``u_host_bridge.u_core.count[0]`` at +0.117 ns. The partition's cell area
rose by 5,534 um2 (1.9%), within the 3% allowed over release 1.3.

Every macro's read capture slack at 7.143 ns, from the clock tree steps
(derated, slow), and the tightest write or BIST setup:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead at slow (ns)
     - Read capture (ns)
     - Write / BIST setup (ns)
   * - partition ``u_coef_store.u_matrix``
     - 1.238
     - 0.954
     - 1.345 / 3.146
   * - partition ``u_coef_store.g_third_lane.u_matrix_lane2``
     - 1.317
     - 1.151
     - 2.389 / 3.961
   * - partition ``u_cov_acc.u_cov0``
     - 1.069
     - 0.685
     - 2.603 / 3.912
   * - partition ``u_cov_acc.u_cov1``
     - 1.273
     - 0.906
     - 2.476 / 3.811
   * - top ``u_dump0``
     - 0.733
     - 0.697
     - 3.758 / 1.765
   * - top ``u_dump1``
     - 0.657
     - 0.442
     - 3.940 / 1.971
   * - top ``u_dump2``
     - 0.773
     - 0.716
     - 4.043 / 2.445
   * - top ``u_dump3``
     - 0.724
     - 0.677
     - 4.100 / 2.167

Flat timing's read check (0.75 ns budget inside the period) passed for all
20 macros at 140 MHz, the least at ``u_dump1`` (+0.476 ns with 0.214 ns of
wire). The tightest write path, the 64-bit matrix macro's, keeps 1.345 ns,
well above the 0.3 ns floor that stops the clock tree step.

Since the first attempt closed every group, no second or third attempt was
needed. Run 022 gives the sign-off figures of the release build.
