Idle power of the top at release 1.0
====================================

The top's standard cells take 10.32 mW in the idle run of release 1.0 and
13.94 mW at full load. This run splits both figures by register group, by
the part of the clock tree that serves each group, and by the repair
buffers, to size the clock gating change of release 1.1 (Brachium-2SB
architecture, section "Change for release 1.1"). It also counts the repair
buffers of both routed levels.

What was run
------------

Both scripts ran on the sign-off build of release 1.0 (commit 20c428f).
The power tables are sign-off's
per-instance power on the routed top with extracted parasitics, from the
idle bench run (``test=idle``) and the full-load run
(``test=workload,seed=1``)::

   python3 scripts/power/idle_breakdown.py \
       --instances build/signoff/brachium_idle/power/instances.tsv \
       --instances build/signoff/brachium/power/instances.tsv \
       --netlist build/brachium/final.v --split-shared --ports
   python3 scripts/power/repair_count.py build/brachium/final.v \
       build/corr/final.v --macro corr

``idle_breakdown.py`` groups registers by the instance path in their names.
It follows every clock pin back through buffers, muxes and gates, and gives
each clock buffer to the group whose clock pins it finally reaches, or to
"shared" where it reaches several. Buffers above a clock gate form the
root, and the buffers below the four partition gates form the spine. The
four dump SRAMs and the four partitions are macros and are left out of the
total (0.0016 mW for the SRAMs in either run). The totals equal the
idle-power check's top figures, and the rows add up to them to within
1e-12 mW.

Breakdown
---------

====================================  ======  =======  =======
Group                                  Cells  Idle mW  Full mW
====================================  ======  =======  =======
``u_in_stage``                           144   0.7415   0.9292
``u_out_merge``                          137   0.7053   1.5445
``u_dump0``                              174   0.8957   0.8972
``u_dump1``                              174   0.8952   0.9013
``u_dump2``                              174   0.8962   0.8985
``u_dump3``                              174   0.8954   0.8994
``u_mbist_ctrl``                          56   0.2888   0.2901
``u_host_bridge.u_core``                 106   0.5480   0.5562
``u_host_bridge.u_fab``                   84   0.0491   0.0494
``u_ahb_slave``                           64   0.1610   0.1609
``u_cal_seq``                             13   0.0669   0.0669
``u_clk_ctrl``                            25   0.1290   0.1693
synchronizers                             72   0.2115   0.2115
clock root                                22   0.1639   0.1639
clock tree, ``u_in_stage``                13   0.1334   0.1334
clock tree, ``u_out_merge``               15   0.1761   0.1761
clock tree, ``u_dump0``                   18   0.1833   0.1833
clock tree, ``u_dump1``                   20   0.2090   0.2090
clock tree, ``u_dump2``                   18   0.1850   0.1850
clock tree, ``u_dump3``                   20   0.2036   0.2035
clock tree, ``u_mbist_ctrl``               3   0.0365   0.0365
clock tree, ``u_host_bridge.u_core``       5   0.0527   0.0527
clock tree, ``u_host_bridge.u_fab``       14   0.0000   0.0000
clock tree, ``u_ahb_slave``                6   0.0264   0.0264
clock tree, synchronizers                  4   0.0174   0.0174
clock tree, shared                        94   1.3302   1.3300
clock spine to partitions                  4   0.0000   0.0801
clock gates                               19   0.0207   0.0352
port buffers                             363   1.0395   0.6725
hold buffers                             966   0.0004   0.0004
other repair buffers                    2774   0.0451   2.2629
other logic                            96823   0.0178   0.5959
total                                 102598  10.3248  13.9385
====================================  ======  =======  =======

"Other logic" holds the fill and antenna cells as well, which is why its
count is large. The reset synchronizer of ``u_rst_ctrl`` is its only
register, so that group is empty and its two flops are among the
synchronizers.

With each shared buffer split among the groups below it in proportion to
their clock pins, the tree below each group costs the following. The full
run gives the same figures to 0.0001 mW.

========================  =======
Clock tree below          Idle mW
========================  =======
``u_in_stage``             0.2877
``u_out_merge``            0.2737
``u_dump0``                0.3725
``u_dump1``                0.3394
``u_dump2``                0.3916
``u_dump3``                0.3518
``u_mbist_ctrl``           0.1239
``u_host_bridge.u_core``   0.2173
``u_host_bridge.u_fab``    0.0035
``u_ahb_slave``            0.0510
``u_cal_seq``              0.0237
``u_clk_ctrl``             0.0444
synchronizers              0.0732
total                      2.5538
========================  =======

Port buffers by port, from the same run (ports below 0.001 mW in both runs
left out):

==============  =======  =======  =======
Port            Buffers  Idle mW  Full mW
==============  =======  =======  =======
``in_data``         104   1.0112   0.4887
``ahb_hwdata``       32   0.0183   0.0184
``ahb_haddr``        16   0.0089   0.0089
``ahb_hwrite``        1   0.0010   0.0011
``res_data``        128   0.0000   0.1437
``res_bin``           8   0.0000   0.0079
==============  =======  =======  =======

Repair cells
------------

Counts and areas leave out fill, decap and antenna cells and the macros.
The area of each cell is its SIZE in the kit's standard-cell LEF. The top's
9,143 cells and 155,509 um2 are the release figures of 10,909 cells and
165,121 um2 less its 1,766 antenna diodes (9,613 um2).

==========  =========  =========  ===============  =============
Prefix      Top cells    Top um2  Partition cells  Partition um2
==========  =========  =========  ===============  =============
hold              966    7,324.7            1,802       13,751.3
rebuffer        2,649   20,379.3            1,996       14,772.8
input             174    1,740.0              167        1,212.0
output            189    1,464.2              251        1,821.7
fanout             49      372.0              129          970.7
load_slew          68      756.6               58          547.9
max_length          8       63.5                0            0.0
clkbuf            235    4,040.7              283        4,628.5
all cells       9,143  155,508.6           22,247      305,412.5
==========  =========  =========  ===============  =============

The top's hold buffers are 10.6% of its cells and 4.7% of its area, and
take 0.0004 mW in either run, so they cost area and not power.

What the figures say
--------------------

Every register of the top's core domain clocks on every cycle at idle. Each
one takes 5.15 uW whether its group is busy or not, and each ungated
register of the fabric domain takes 2.6 uW at that clock's lower rate. This
is the power of the clock pin alone, and it is why the idle and full-load
figures agree to within 2% for every group but ``u_in_stage``,
``u_out_merge`` and ``u_clk_ctrl``, whose data moves at full load. Only
``u_host_bridge.u_fab`` is already gated. Synthesis inferred 15 gates in the
fabric domain, 14 of them over 80 of its 84 registers and one over three
registers of ``u_ahb_slave``, and the tree below them takes no power at
idle. The partition gates are closed at idle, so the spine takes none
either.

The registers take 6.48 mW and the clock tree 2.72 mW (root 0.16, below the
groups 2.55). The groups that release 1.1 gates (``u_in_stage``,
``u_out_merge``, the four dump buffers, ``u_mbist_ctrl``,
``u_host_bridge.u_core`` and ``u_ahb_slave``) take 6.03 mW in their
registers and 2.41 mW in the tree below them, so 8.44 mW stops once their
gates are closed. The dump buffers alone take 3.58 plus 1.46 mW.

The port buffers are the third part, 1.04 mW, and gating does not change
them. Their power comes from the idle bench, not from the design. While no
bin is offered, the bench drives ``in_valid`` low and puts a new random word
on all 104 bits of ``in_data`` on every core cycle (``drive_bins`` in
``tb/brachium_tb.sv``). Each bit then switches on half of the cycles, and
each buffer charges the wire from its pin to the hold mux of
``u_in_stage``, so ``in_data`` alone takes 1.01 mW (``in_data[5]``'s buffer
takes 12.1 uW, 11.4 uW of it switching). The bench also puts random values
on ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hwdata`` in every idle fabric cycle (``drive_idle`` and
``fab_step``), with ``ahb_htrans`` at IDLE. Those buffers take only
0.028 mW, and ``ahb_hburst`` and ``ahb_hprot`` have none because the design
ignores them.

What stays after gating is estimated below from the idle column. The
ungated registers are ``u_cal_seq``, ``u_clk_ctrl``, the synchronizers and
``u_host_bridge.u_fab``. The last three rows are estimates, and the others
are measured rows of the tables above.

=================================================  =======
Part                                               Idle mW
=================================================  =======
port buffers, mostly ``in_data`` from the bench      1.040
ungated registers and synchronizers                  0.457
clock root                                           0.164
tree below the ungated registers                     0.145
existing gates                                       0.021
hold, other repair buffers and other logic           0.063
enable registers, about 12 at 7.3 uW                  0.09
nine new gates at 1.8 uW                             0.016
gated registers whose data pin follows a port         0.28
total                                                 2.28
=================================================  =======

An enable register costs 5.15 uW in its clock pin and 2.1 uW of tree, the
core tree's 2.45 mW below the root over its 1,195 clock pins. A new gate
costs what each partition gate costs at idle. A gated register whose data
pin follows a toggling port still takes power in its master latch. The
fabric bridge's ``req_wdata`` registers show it, at 1.26 uW each with their
clock stopped and ``ahb_hwdata`` random at the fabric rate. If the gate
takes the place of the hold mux in ``u_in_stage``, its 104 data registers
see ``in_data`` directly at twice that rate, about 0.26 mW, and the AHB
slave's address registers add about 0.02 mW. If the mux stays, that row
falls to nearly zero.

The top's idle power after gating is therefore about 2.0 to 2.3 mW, below
the 3.0 mW that release 1.1 must meet. With the partitions' 4 x 0.0038 mW
the block's idle share is about 2% of release 1.0's standard-cell power at
full load (111.44 mW for the top and four partitions), below the 5% of
release 1.1. About half of
what remains is the bench's random ``in_data``, and with ``in_data`` held
between bins the top would take about 1.0 mW.

Checks and limits
-----------------

Each script was run once on bad input and failed with a message and exit
status 1. ``idle_breakdown.py`` failed on a power table cut in the middle
of a line, on one cut after 50,000 rows (netlist instances with no row), on
a netlist with one input buffer taken out (a row not in the netlist), on a
netlist cut short, and on one in which ``u_dump0`` was renamed, so that
10.5% of the power fell in no group. ``repair_count.py`` failed on a
netlist with a cell that has no LEF size, on one cut short and on the top
without ``--macro corr``.

The estimate was not simulated. It keeps the root tree as it is, although
the new gates will stand at the root and the tree will be rebuilt below
them. The number of enable registers is counted from the enable rules of
release 1.1, not from RTL. The per-instance power is sign-off's, read as given.
