Top layout with gated register groups
=====================================

Release 1.1 gates the top's own register groups (commit 07b3ae0) and clocks
each dump memory ahead of its registers. This record follows the top's
layout from that RTL to a routed layout with the partition of release 1.0
unchanged (its final DEF and netlist are identical to the release's). Each
row below is a layout run of the top that decided the next step. Hold
buffers are counted by the repair's cell names (``hold*``) in the stage's
DEF; the release-1.0 top has 966 of them in its final DEF.

Gate placement and the dump memories' clock
-------------------------------------------

The first run put all eight new core gates in a row through the core root.
The tree builder balanced each dump memory's clock pin, a sink of the root,
against the registers behind that memory's gate, which it treats as a sink
with the gated tree's latency. The memory came 0.16 ns after its write
registers at the fast corner, and the clock tree stage added 429 hold
buffers, most on the memories' ``A_DIN`` and ``A_BIST_ADDR`` pins, as in
release 1.0.

The memory's clock must keep running, because the release-1.0 bench counts
one edge at each dump macro in every core cycle (design review row C5). So
the dump gates now stand beside their memories' clock pins, at the end of
the branch that the memory needs anyway, and each memory's clock pins join
the net at its gate's clock input. The pins leave the root before the tree
is built, so that the builder does not pad them. Putting delay behind a gate
after the root tree was built made its registers later than the partitions'
outputs into ``din`` and moved 537 hold buffers to those paths instead.
Putting the delay in before the root tree lets the builder, which balances
the registers, bring the gate's input earlier by as much.

The clock tree step derives the delay from each memory's inputs: the
library hold time and the clock uncertainty less the data's own delay, read
with ideal clocks, plus a 0.1 ns margin. It asks for 0.369 ns at fast and
0.744 ns at slow, and five or six ``sg13g2_buf_2`` behind each gate give
0.38 to 0.41 ns at fast and 1.22 to 1.27 ns at slow::

   memory u_dump0.u_sram.u_macro   clock ahead of its registers 0.510 ns fast, 1.121 slow
   memory u_dump0.u_sram.u_macro   hold 0.430 fast, 0.944 slow; write setup 2.915 slow; read capture setup 1.625 slow
   memory u_dump3.u_sram.u_macro   clock ahead of its registers 0.495 ns fast, 1.065 slow
   memory u_dump3.u_sram.u_macro   hold 0.381 fast, 0.810 slow; write setup 2.482 slow; read capture setup 1.535 slow

The read capture row keeps 1.34 to 1.63 ns of setup at slow, well beyond
the 0.75 ns read budget, and the write paths keep at least 2.48 ns.

Scan roots and the hold repair
------------------------------

In shift the scan clock drives both roots, and a chain of buffers ahead of
the fabric mux's scan input matches the fabric tree to the core tree.
Matched on the mean latency at slow, the fabric registers came early at
fast and hold from the fabric into the core needed buffers; matched at
fast, the synchronizers' first stages in the fabric came late and hold from
the core out needed them. The step now adds buffers until the worst shift
hold at fast into the core is no worse than out of it: 16 buffers, 0.041 ns
in and 0.035 ns out before repair.

After global route the hold repair added 544 buffers although only four
ends were under its margin. The layout tool's repair keeps slack in hand at
ends that already meet the margin unless told to mend only the ends that
miss it; the tool layer now says so. Release 1.0 kept a 0.1 ns margin for
the dump memories' inputs, which now have their own margin in the clock
tree, so the repairs keep 0.05 ns.

Routed, the layout missed hold in shift by 0.031 ns at six AHB input paths
(``ahb_haddr`` into ``start_addr``, ``ahb_hwdata`` into ``req_wdata``). The
port buffers' wires are estimated longer than they route, so these paths
lose about 0.15 ns from global route to extraction. A new stage, ``eco``,
mends hold on the extracted routed layout with a 0.03 ns margin and routes
only the nets that its buffers and the moved cells touch (55 nets, router
violations 0).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (stage)
     - Result
   * - 1
     - gates in a row at the root, memories on the root
     - 429 (clock tree)
     - memory 0.16 ns after its registers at fast
   * - 2
     - dump gates at the memories, delay added after the root tree
     - 537 (clock tree)
     - hold moved to the partitions' ``dump_data`` into ``din``
   * - 3
     - delay added before the root tree, from the memories' hold need
     - 178 (clock tree)
     - memories 0.37 to 0.43 ns of hold at fast; shift paths left
   * - 4
     - repair margin 0.05 ns
     - 117 (clock tree)
     - shift paths between the fabric and the core left
   * - 5
     - scan roots matched at fast
     - 156 (clock tree)
     - hold now out of the core
   * - 6
     - scan roots matched on shift hold both ways
     - 68 (clock tree), 620 (routed)
     - 544 added after global route for four ends
   * - 7
     - repair mends only ends under its margin
     - 78 (routed)
     - shift hold -0.031 ns after extraction
   * - 8
     - ``eco`` stage on the routed layout
     - 108 (final)
     - hold met in every mode, router violations 0
   * - 9
     - partition outputs over the fanout limit buffered in the ECO
       (``runs/012``)
     - 108 (final)
     - flat shift hold -0.016 ns at ``ahb_hwrite`` into ``start_write``
   * - 10
     - ECO margin 0.08 ns everywhere
     - 240 (final)
     - flat passes, but 132 buffers from the ECO
   * - 11
     - ECO margin 0.03 ns, shift inputs judged with 0.06 ns more
     - 188 (final)
     - flat timing passes in every mode at slow and fast

Sign-off's record run on run 9's layout (commit 560dd1a) passed at both
levels, and the project's flat timing then failed in shift at the fast
corner by 0.016 ns, at six AHB inputs into the fabric registers. Flat timing
counts a port's budget from the mean clock of both levels, which lies about
0.05 ns ahead of the top's own mean, the one that sign-off and the flow use
for the top alone. Raising the ECO's margin to 0.08 ns for every end cured
it with 132 buffers, most on ends that were never short. The ECO now moves
only the shift inputs' budget: it judges them with a minimum input delay of
-0.06 ns from the top's mean clock while it repairs, and restores the budget
after. Flat timing then passes in all six scenes, shift at fast with
+0.017 ns at a core-to-fabric path, and the ECO adds 80 buffers.

Run 8 gives the stage figures of the gated layout; run 11 (commit 9a42438)
is the layout of release 1.1. Run 8's figures::

   stage                      eco
   worst setup slack (slow)   0.682 ns
   worst hold slack (fast)    0.049 ns
   worst hold slack (slow)    0.222 ns
   worst hold slack (shift)   0.035 ns
   hold before the ECO         -0.031 ns, shift -0.031 ns
   core_clk registers            1200, 3.158 to 3.228 ns mid, mean 3.200, latest late 3.420
   partition pins, latest       2.031 ns mid (budget 2.3)

Sign-off's timing groups on this layout (``--only slack,electrical,clocks``)
passed with setup +0.775 ns and hold +0.050 ns (shift, fast), against
+0.870 and +0.084 ns for release 1.0.

What is left
------------

The top's 188 hold buffers are 19.5% of release 1.0's 966. Of them 25 come
from the repair at placement, with ideal clocks, before the tree exists,
and 80 from the ECO, most for the shift inputs.
The dump memories' clocks come about 0.27 ns further ahead at fast than
their need, because the memory sits on its gate's clock input and the late
and early arrivals differ there. That costs about 0.3 ns of insertion at
slow, which the 4.5 ns budget holds. Clock insertion, flat timing and the
clock gating checks of the flat layout are in the sign-off record of the
release.
