What the top needs of the partition's outputs
=============================================

``runs/012`` found that the partition's last hold repair pads 84 output
ports, and that a top laid out again against a partition without that
padding needed 693 more hold buffers. The partition's port budget promises
the top only that an output changes no earlier than the partition's mean
clock arrival (``set_output_delay -min 0.0``). This run measures how much
of the padding the signed-off top actually needs.

Since commit e2e5fcc, flat timing reports two figures for each partition
output at the fast corner. The first is the output's earliest change after
the partition's mean clock. The second is the earliest change that the top
allows: before it, a top path from the output misses hold. It is the
output's earliest change less the worst hold slack at its loads. Where the
top allows changes only after the mean clock, it relies on more than the
budget promises, and the line is a NOTE.

Run
---

``make check-flat-timing`` on the working build, whose sign-off layouts are
those of releases 1.1 and 1.2 (``runs/016``). It covered func, mbist and
shift at slow and fast. All six scenes passed, with no NOTE.

.. list-table:: Partition outputs at the fast corner, all four partitions
   :header-rows: 1

   * - Figure
     - func and mbist
     - shift
   * - earliest change after the mean clock, over all outputs
     - 0.130 ns (``u_corr1/out_data``)
     - 0.135 ns (``u_corr1/out_data``)
   * - earliest change that the top's paths allow, latest over all
       outputs
     - -0.034 ns (``u_corr3/dump_data``)
     - -0.029 ns (``u_corr3/dump_data``)

Every top path from a partition output would still meet hold if the output
changed as early as 0.029 ns before the mean clock. So the signed-off top
relies on nothing beyond the budget's 0.0, and the outputs change at least
0.130 ns after the mean clock. The padding that ``runs/012`` found serves
the top's layout flow, not its signed-off paths. When the flow was re-run
against a partition without the padding, its hold repair added 693 buffers.
Nothing in the partition's views or budgets promises that padding, so a
partition laid out again could still lose it. The fix stays as it was: a
minimum output delay in the partition's budgets that the top's flow can
count on.

A scratch run with 0.25 ns more hold uncertainty on the core clock (func,
fast) gave 26 such NOTEs and four hold FAILs, so the figure reports what
it should on a bad input.
