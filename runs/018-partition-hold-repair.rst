Partition hold repair at its causes, and one library
=====================================================

Release 1.2's partition carries 1,802 hold buffers (13,751 um2) from a
layout unchanged since release 1.0. This record covers the change for
release 1.3: one library for the flow and sign-off, the SRAMs clocked ahead
of their writers, hold repairs with margins measured against sign-off's
extraction and a hold ECO on the routed partition, and the partition's
output hold budget. The RTL is unchanged. Hold buffers are counted by the
repairs' cell names (``hold*``) in the routed DEF and grouped in chains by
``make hold-census`` (``scripts/hold_census.tcl``); the chain causes come
from ``make hold-causes`` and the margins from ``make parasitic-gap``.

One library
-----------

The flow read the kit's cell Liberty (revision 0.1.4) and sign-off reads
the flow platform's copy (revision 0.1.3). Synthesis, layout, the views and
the own checks now find their Liberty with one query
(``flow/common/liberty.tcl``): the cells from the platform, the SRAMs from
the kit's SRAM folder. The platform's copy of the 64-bit SRAM writes its
output capacitance limit as a string in farads; sign-off corrects that line
in a copy at run time, and the corrected copy equals the kit's file byte for
byte, so the query reads the kit's file there. The SRAM views are therefore
the same files as before, and the SRAM hold and clock to ``DOUT`` times
behind the lead and the 0.75 ns read budget did not move.

Release 1.2's design was built again with this change alone (commit
36c31db, build from synthesis to GDS, sign-off's slack check at both levels
and ``make check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (64d1847)
     - Library only (36c31db)
   * - partition hold buffers (chains): total
     - 1,802 (440)
     - 1,182 (327)
   * - at SRAM inputs
     - 1,037 (170)
     - 786 (149)
   * - at register ``D``
     - 587 (156)
     - 305 (155)
   * - at output ports
     - 84 (84)
     - 0
   * - at register ``SCD`` and other cells
     - 94 (30)
     - 91 (23)
   * - top hold buffers
     - 188
     - 18
   * - partition cells / cell area (um2)
     - 22,249 / 305,423
     - 21,516 / 300,245
   * - partition setup slow / hold fast, func (sign-off)
     - +0.920 / +0.106
     - +0.693 / +0.057
   * - top setup slow / hold fast func / hold fast shift (sign-off)
     - +0.775 / +0.063 / +0.050
     - +1.057 / +0.062 / +0.052
   * - flat setup slow / hold fast func / hold fast shift
     - +0.611 / +0.052 / +0.017
     - +0.693 / +0.057 / +0.049
   * - partition outputs' earliest change at fast
     - 0.130 ns after the mean clock (padded)
     - 0.119 ns (unpadded)

With 0.1.3 the routed partition's hold at fast read +0.074 ns in the flow,
above the routed-wire repair's floor of 0.05 ns, so that repair did not run
and padded no output. The census of release 1.2 counts one chain that ends
at both a ``D`` and an ``SCD`` pin as ``D`` (runs/012 counted it as
``SCD``).

The register D chains
---------------------

``make hold-causes`` times each chain that ends at a register ``D`` pin at
fast on sign-off's parasitics, with the chain's own buffer delays taken off
the path. In release 1.2, 155 of the 156 chains (586 buffers) start at an
input port, and every one of them meets hold without its buffers, by 0.027
to 0.13 ns. They were built by the 0.1 ns repair margin alone. None is
caused by tree skew: capture less launch is 0.050 to 0.075 ns, almost all of
it the 5% derates on the two clock paths, which get no pessimism removal
where the launch is a port budget's reference register. The library-only
rebuild gives the same picture (154 of 155 chains at ports). So the chains
keep no buffers for skew, and the fix is the margin, below.

The repair margins
------------------

``make parasitic-gap`` times the library-only partition at fast under each
estimate that a repair uses and under sign-off's extraction, over the 3,508
hold ends under 0.4 ns. A positive gap is an estimate that reads more slack
than sign-off:

.. code-block:: text

   placement     all    3508 ends, gap median 0.011, 95% 0.063, 99% 0.110, max 0.212 ns
   placement     macro   371 ends, gap median 0.037, 95% 0.127, 99% 0.159, max 0.187 ns
   global route  all    3508 ends, gap median 0.004, 95% 0.034, 99% 0.062, max 0.147 ns
   extraction    all    3508 ends, gap median 0.006, 95% 0.026, 99% 0.039, max 0.060 ns

The repair behind the tree keeps 0.065 ns and the one on global routes
0.035 ns, each stage's 95th percentile, since a later stage mends what an
earlier one leaves. The macro lead keeps the placement gap at the macro
inputs, 0.125 ns. The hold ECO on the extracted routed partition comes last,
so it keeps the largest gap of its extraction, 0.06 ns. A first build with
0.03 ns there failed sign-off hold at fast by 0.008 ns at
``u_cov_acc.u_cov0.u_macro/A_DIN[16]``, whose gap was 0.047 ns. Every repair
now mends only the ends under its margin. The extraction's gap comes from
the capacitance: sign-off scales it by 0.88 at fast, and the flow's
extraction keeps the typical value.

The SRAM clocks
---------------

The clock tree step finds the four macros by query and takes their clock
pins off the tree before it is built. Each then gets a chain of buffers
from the deepest tree net that all its writers share, else from the clock
input. Every macro has writers across the partition (66 to 79 registers,
the bin capture among them), so only the two top tree nets are shared, and
neither gives as much lead as the clock input. The chains alone cannot
give the lead: the registers' tree is only about 0.5 ns long at fast, and a
chain across the partition takes most of that. Each trial below is a whole
partition build with the top laid out against it; the last row is this
release.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lead at fast, tree step (ns)
     - Partition hold buffers
     - Top hold buffers
     - Partition power (mW)
   * - ``sg13g2_buf_8`` chains, a stage every 250 um
     - 0.05 to 0.29, against 0.33 to 0.35
     - (stopped at the tree)
     - -
     - -
   * - ``sg13g2_buf_16`` chains, first stage 800 um along, no delay
     - 0.15 to 0.26
     - 405
     - 258
     - -
   * - as above, first stage beside the clock input
     - 0.12 to 0.30
     - 524
     - 67, then 24 with the scan roots balanced again
     - 32.15
   * - ``sg13g2_buf_16`` chains, five delay stages ahead of the tree
     - 0.36 to 0.51, every target met
     - 291 (28 at SRAM inputs)
     - 82
     - 32.08
   * - ``sg13g2_buf_8`` chains, seven delay stages, ``sg13g2_buf_4``
       driving every register cluster
     - 0.38 to 0.57, every target met
     - 274 (28 at SRAM inputs)
     - 60
     - 31.72

A chain whose first stage stood 800 um out put four long wires on the clock
input, whose driver the constraints model as a ``sg13g2_buf_4``, and slowed
the registers' tree by 0.3 ns at slow; every chain now starts beside its
branch's driver. The delay stages ahead of the registers' tree move every
register alike, so the skew stays. They add about 0.13 ns each at slow, and
the seven take the partition's latest sink to 1.98 ns, against 2.31 ns with
the derate. The first design with them (five stages, ``sg13g2_buf_16``
chains) cost the top 643 hold buffers before its scan roots were balanced
again (next section), and 82 after.

Power decided the last step. Sign-off's power at the workload
(``--only power``, the same bench run) split by cell group, in mW a
partition:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - Chains, no delay
     - This release
   * - clock tree and delay stages
     - 3.479
     - 3.923
     - 3.684
   * - macro chains
     - -
     - 0.289
     - 0.202
   * - hold buffers
     - 0.412
     - 0.126
     - 0.052
   * - other logic, repair and port buffers
     - 7.831
     - 7.788
     - 7.764
   * - registers and SRAMs
     - 20.044
     - 20.020
     - 20.016
   * - total
     - 31.767
     - 32.147
     - 31.718

On the platform's Liberty the tree builder drove 104 of its register
clusters with ``sg13g2_buf_8`` where release 1.2 had 35, for 0.44 mW more
a partition. A cluster of eight registers needs no more than a
``sg13g2_buf_4``, as in release 1.2, so the leaves are now given that cell,
and the chains ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``.

The tree step's report on the final partition, derated, on its own
extraction:

.. code-block:: text

   macro u_coef_store.g_third_lane.u_matrix_lane2.u_macro   lead 0.580 fast, 1.363 slow; input hold 0.379 fast
   macro u_coef_store.g_third_lane.u_matrix_lane2.u_macro   write setup 2.535, BIST setup 5.152 slow; read capture setup 2.391 slow, 6.069 fast
   macro u_coef_store.u_matrix.u_macro                      lead 0.543 fast, 1.292 slow; input hold 0.337 fast
   macro u_coef_store.u_matrix.u_macro                      write setup 1.795, BIST setup 4.282 slow; read capture setup 2.247 slow, 6.019 fast
   macro u_cov_acc.u_cov0.u_macro                           lead 0.462 fast, 1.102 slow; input hold 0.233 fast
   macro u_cov_acc.u_cov0.u_macro                           write setup 3.910, BIST setup 5.330 slow; read capture setup 1.933 slow, 5.905 fast
   macro u_cov_acc.u_cov1.u_macro                           lead 0.561 fast, 1.325 slow; input hold 0.313 fast
   macro u_cov_acc.u_cov1.u_macro                           write setup 4.492, BIST setup 5.187 slow; read capture setup 2.159 slow, 5.996 fast

The read capture setup is each macro's read path slack at slow, with the
0.75 ns budget for wire and skew inside it, so each read row keeps 1.8 ns
or more beyond its budget.

The 693 top hold buffers
------------------------

Release 1.2's flow (kit library) was run again with the routed-wire repair
off, so that its partition had no output padding. The top then took 656
hold buffers (188 at release 1.2): 173 at the host bridge, 168 behind input
port buffers, 120 at ``u_mbist_ctrl``, and none on a partition output net.
They are all shift hold on the fabric side. The partition's insertion was
the same in both (1.197 ns), but the top's tree came out differently: core
registers at 2.72 to 2.90 ns against 2.94 to 3.02 ns, and after routing the
scan clock reached the fabric 0.209 ns after the core at fast, against
0.037 ns. The top's flow balanced the scan roots once, at the clock tree
step on placement estimates, with a chain of ``scan_delay`` buffers ahead
of the fabric mux, and the hold repairs then padded what routing moved.

The top's flow now balances the scan roots again on the global routes and
on the extracted routed wires, each time before the hold repair, by taking
out or adding the ``scan_delay`` buffers that the gap between the two
shift hold slacks is worth (``rebalance_scan_roots``). The same experiment
then took 121 top hold buffers, and the top of this release 60.


The partition's remaining chains
--------------------------------

``make hold-census`` on the final partition of this release, and
``make hold-causes`` on its register ``D`` chains with sign-off's fast
extraction:

.. code-block:: text

   chain end          chains  buffers
   SRAM inputs            10       28
   output ports           59       59
   register D            145      183
   register SCD            0        0
   other cells             4        4
   total                 218      274

   class         chains  buffers       need     target hold delay       skew
   input_port       145      183     -0.023      0.042      0.055      0.074

Every ``D`` chain starts at an input port and meets hold without its
buffers, by 0.023 ns on average, but not with the 0.065 ns margin of the
repair behind the tree; capture less launch is 0.050 to 0.100 ns, the
derates on two clock paths that share no pessimism removal, where a port
budget's launch is its reference register. They keep their buffers as the
cost of that margin, since the placement estimate's gap at these ends is
not known to be smaller. The 59 output chains are one buffer each, which
the output hold budget asks for: with the margin, the repair behind the
tree pads every output whose estimated change comes earlier than 0.115 ns
after the mean clock. Flat timing finds
the outputs' earliest change at fast at 0.114 ns in ``func`` and 0.118 ns
in ``shift``, against the budget's 0.05 ns, and the top's paths allow
changes from -0.079 ns and -0.074 ns.

Release 1.3 build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 49cba7e
with an empty build folder, with the DRC deck's extra rules. It rebuilt both
levels from the RTL to GDS, and gave::

   SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brachium: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC with the extra rules took 29 minutes at the partition and 54 at the
top and found no marker. The figures went into ``runs/signoff.csv``. Every
own check and the hand-off passed, with the figures that
``runs/019-release-1.3.rst`` lists for the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (64d1847)
     - Library only (36c31db)
     - Release 1.3 (49cba7e)
   * - partition hold buffers, chains (census)
     - 1,802 (440)
     - 1,182 (327)
     - 274 (218)
   * - at SRAM inputs / register ``D`` / output ports / other
     - 1,037 / 587 / 84 / 94
     - 786 / 305 / 0 / 91
     - 28 / 183 / 59 / 4
   * - partition hold buffer area
     - 13,751 um2
     - -
     - 2,123 um2
   * - top hold buffers
     - 188
     - 18
     - 60
   * - partition cells placed, cell area (sign-off)
     - 22,249, 305,423 um2
     - 21,516, 300,245 um2
     - 20,655, 295,395 um2
   * - partition utilization, placed / routed
     - 54.7% / 56.1%
     - -
     - 54.6% / 55.5%
   * - partition power, block power at the workload
     - 31.77 mW, 135.97 mW
     - -
     - 31.72 mW, 135.35 mW
   * - partition setup slow / hold fast (sign-off, func = mbist)
     - +0.920 / +0.106
     - +0.693 / +0.057
     - +0.843 / +0.053
   * - partition hold fast, shift (sign-off)
     - +0.106 or more (the worst of all modes was recorded)
     - +0.102
     - +0.053
   * - top setup slow / hold fast func / hold fast shift (sign-off)
     - +0.775 / +0.063 / +0.050
     - +1.057 / +0.062 / +0.052
     - +1.116 / +0.087 / +0.057
   * - flat setup slow func / hold fast func / hold fast shift
     - +0.611 / +0.052 / +0.017
     - +0.693 / +0.057 / +0.049
     - +0.843 / +0.090 / +0.057
   * - clock insertion, flat / partition (limits 5.1, 2.31)
     - 3.310 / 1.355 ns
     - -
     - 3.631 / 2.048 ns
   * - partition outputs' earliest change at fast (flat)
     - 0.130 ns (padded)
     - 0.119 ns (unpadded)
     - 0.114 ns (budget 0.05)
   * - the top's standard cells, area
     - 8,619, 158,268 um2
     - -
     - 8,453, 155,382 um2
   * - logic cells over all levels
     - 74,303
     - -
     - 73,463

The flat mbist figures equal the func ones at both corners. The flat
insertion's latest sink is a top register (3.631 ns); the latest partition
sink reads 3.554 ns. The logic cells fell with the platform's Liberty in
synthesis (17,285 in a partition against 17,500, and 4,323 at the top).
Power fell by 0.05 mW a partition and 0.43 mW at the top, whose own cells
read 8.48 mW at the workload; block power is 135.35 mW against the
target's 136.0.

The layout pictures in ``runs/`` (``corr_place.png``, ``corr_final.png``,
``brachium_place.png``, ``brachium_final.png``) come from this build, made
by the flow's picture scripts and reduced by ``make runs-pictures``.
