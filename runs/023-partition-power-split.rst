Release 1.4 partition power by unit, class and clock group
==========================================================

The next release gates the partition's register clocks by group, so the
power of release 1.4's partition was split before any RTL change. The build
is release 1.4 (commit 3839045, its release build): the routed partition
netlist ``corr/final.v`` and sign-off's per-instance power of the power runs
``corr`` (workload, ``test=workload,seed=1`` at 8.333 ns, 703,639 to 720,705
ns), ``corr_calib`` (calibration with its dump, ``test=calib,seed=3``, the
first dump pass from 9,603.8 to 13,986.9 ns) and ``corr_mbist`` (at-speed
MBIST, ``test=mbist,seed=5``, the first march from 86,925.7 to 129,615.6 ns).
Every figure below comes from ``make power-split`` with
``POWER_SPLIT_BUILD`` set to that build, which runs
``scripts/power/group_activity.py`` and then ``scripts/power/power_split.py``
and writes ``checks/power_split/power_split.rst``.

Cells are given to a unit by name where they have one (registers, macros),
and the clock tree, delay stages, macro clock chains, hold buffers and port
buffers keep rows of their own. Every other cell (synthesized ``_NNNN_``
cells, tie cells and repair buffers) takes the registers, macros and output
ports that its output reaches through combinational cells, the walk
starting from every non-clock pin of a register or macro (data, scan,
reset). The cell goes to the unit that owns most of the registers and
macros it reaches, and a tie goes to the unit listed first in the table
below. A cell whose cone reaches output ports alone goes to the port's unit
(``out_*`` to ``u_acc_out``, ``dump_*`` to ``u_cov_acc``, ``hst_*`` to
``u_coef_store``, ``bist_fail`` to ``u_bist_local``). No cell was left
unreached. One repair buffer is reached by no cone and is counted with the
port buffers. The script fails when unreached cells hold more than 1% of
the power, when a line of an input cannot be read or a file is missing, and
when its rows do not sum to the table's total within 0.01 mW.

Power by unit
-------------

Unit figures hold internal, switching and leakage power in mW. The macros
are included in their unit's figure and also given alone.

=============================  =====  ========  ======  ===========  ======  ======  ======
Unit                           Cells  Workload  Macros  Calibration  Macros  MBIST   Macros
=============================  =====  ========  ======  ===========  ======  ======  ======
``u_bin_capture``              1181   3.288             2.947                2.126
``u_coef_store``               717    8.510     7.125   0.970        0.004   13.118  12.242
``g_lane[0]``                  3723   3.517             3.198                0.903
``g_lane[1]``                  3768   3.187             3.043                0.894
``g_lane[2]``                  3722   3.206             3.173                0.900
``u_acc_out``                  5090   3.769             3.517                2.144
``u_cov_acc``                  1587   2.005     0.265   20.875       18.136  6.505   5.278
``u_bist_local``               323    0.489             0.483                0.761
clock tree                     366    3.740             3.694                3.740
delay stages                   6      0.033             0.033                0.033
macro chains                   9      0.203             0.200                0.203
hold buffers                   307    0.051             0.049                0.008
other repair and port buffers  420    0.083             0.121                0.013
fill and antenna               53348  0.000             0.000                0.000
total                          74567  32.080    7.390   42.303       18.140  31.348  17.520
=============================  =====  ========  ======  ===========  ======  ======  ======

The partition has no clock gates, so the clock tree row holds the
``clkbuf_*`` buffers alone. At 140 MHz the same runs total 37.351 mW
(``corr-140``), 50.076 mW (``corr-140_calib``) and 36.553 mW
(``corr-140_mbist``).

Power by class
--------------

===================  ========  ===========  ======
Class (mW)           Workload  Calibration  MBIST
===================  ========  ===========  ======
register clock pins  11.281    11.210       9.492
register outputs     1.365     1.455        0.071
combinational        8.064     7.567        0.286
clock tree           3.976     3.927        3.976
macros               7.389     18.139       17.518
leakage              0.005     0.005        0.005
total                32.080    42.303       31.348
===================  ========  ===========  ======

Register clock pins are the flops' whole internal power, so they also hold
the internal power that depends on the flops' data. That part is seen in
MBIST, where almost no data register changes and the row falls by 1.79 mW.
The clock tree class includes the delay stages and macro chains.

Registers by unit
-----------------

=================  =========
Unit               Registers
=================  =========
``u_bin_capture``  409
``u_coef_store``   179
``g_lane[0]``      172
``g_lane[1]``      172
``g_lane[2]``      172
``u_acc_out``      415
``u_cov_acc``      236
``u_bist_local``   88
total              1843
=================  =========

Power does not follow the register count. ``u_coef_store`` has 179 registers
but draws 8.51 mW at the workload, 7.13 mW of it
in the matrix macros, and ``u_cov_acc`` draws 20.9 mW in calibration, 18.1
mW of it in the covariance macros. Each lane has 172 registers but about 1.9
mW of combinational power (the multipliers), more than its registers'. Lane
0's registers draw 9.2 uW each against 7.5 to 7.9 uW in lanes 1 and 2,
because lane 0's multiply and sum registers change in 95% of workload cycles
and the other lanes' in 73%.

Clock groups
------------

The simulator ran the locked testbench on release 1.4's RTL with
``scripts/power/group_activity.sv`` as a second top, once for each of the
three bench runs above. The probe writes, for every edge of
``dut.u_corr0.core_clk``, the groups whose registers took a new value at
that edge. Counts were made over the whole run and again over the power
window. The workload's window is read from the bench's ``FIGURE
power_from_ns`` and ``power_to_ns`` lines. The bench prints no window for
the other two runs, so their windows are those of the build's sign-off
power cases (``signoff/ir_cases/corr_calib.toml`` and ``corr_mbist.toml``).
The windows hold 2,048, 519 and 5,122 partition clock edges. The whole
workload run gave the partition 11,232 edges in 779.8 us, because the top
stops the partition clock between bursts.

A group's power is its flops' internal and switching power at the workload.
The workload, calibration and MBIST columns give the share of each
window's partition clock edges at which a register of the group changed.
The clock tree's 3.740 mW is shared over the 1,843 registers pro rata,
which ignores where the tree's buffers sit. The predicted saving is
(register internal power + tree share) x (1 - planned open share).

===================  =========  ==========  =========  ============  ===============  =========  ====  ===========
Group                Registers  Power (mW)  Tree (mW)  Workload (%)  Calibration (%)  MBIST (%)  Open  Saving (mW)
===================  =========  ==========  =========  ============  ===============  =========  ====  ===========
hold                 106        0.528       0.215      12.5          12.3             0.0        1/8   0.609
operand 0            56         0.475       0.114      97.5          96.0             0.0        6/8   0.132
operand 1            56         0.457       0.114      97.3          95.4             0.0        6/8   0.130
operand 2            56         0.463       0.114      97.2          96.0             0.0        6/8   0.130
multiply 0           112        0.918       0.227      94.9          96.1             0.0        6/8   0.263
multiply 1           112        0.817       0.227      72.7          95.6             0.0        6/8   0.245
multiply 2           112        0.817       0.227      72.7          96.1             0.0        6/8   0.245
sum 0                60         0.667       0.122      94.9          96.0             0.0        6/8   0.144
sum 1                60         0.481       0.122      72.7          95.6             0.0        6/8   0.132
sum 2                60         0.540       0.122      72.7          96.0             0.0        6/8   0.133
matrix capture       64         0.605       0.130      73.8          0.0              0.1        6/8   0.141
lane-2 capture       32         0.264       0.065      72.5          0.0              0.1        6/8   0.070 *
covariance capture   64         0.334       0.130      0.0           99.2             0.1        0     0.464
covariance pipeline  172        1.122       0.349      100.0         99.6             0.0        0     1.391
output               137        0.836       0.278      25.0          25.0             0.0        2/8   0.804
host return          39         0.207       0.079      0.0           0.0              0.0        0     0.286
BIST                 74         0.396       0.150      0.0           0.0              100.0      0     0.546
ungated              471        2.721       0.956      100.0         99.6             100.0      1     0
total                1843       12.646      3.740                                                      5.867
===================  =========  ==========  =========  ============  ===============  =========  ====  ===========

Groups marked * are predicted under 0.1 mW. The planned open shares are
those at the workload. The lane-2 capture was given the matrix capture's
6/8, because no open share was set for it.

The predicted savings sum to 5.867 mW, 122% of the target of 4.81 mW (15%
of 32.08 mW). Two groups do not fit their planned share, and the saving
rests on them:

* The covariance pipeline changes at every workload edge, yet its planned
  open share is 0. Its 1.391 mW holds only if those changes are of no use
  at the workload. Without it the sum is 4.476 mW, under the target.
* The operand registers change in 97% of workload cycles and lane 0's
  multiply and sum registers in 95%, more than the planned 6/8. A gate open
  for 6/8 of the cycles would drop loads that the RTL makes today, so
  either those loads are not needed or the shares must rise.

The saving takes the whole internal power of a gated register, including
its data-dependent part, so it is an upper estimate for groups that change
while their gate is open.

Groups taken
------------

Every candidate group is gated except the lane-2 capture row on its own,
whose 0.070 mW is under the 0.1 mW below which a group stays ungated. The
capture rows of both matrix macros share one gate instead, which saves
0.211 mW by this table and opens on the same lane, host and BIST reads.

The two groups that change more often than their planned share were read
in the RTL. The covariance pipeline loads at every edge of a correction
pass because ``cov0_sum`` and ``cov1_sum`` take each lane product whether
or not a write follows, and ``write_valid`` keeps the memories from using
them, so those loads are of no use. The operand registers load in words 6
and 7 of a correction bin, and lane 0's multiply and sum stages carry what
those loads give, while ``acc_out`` adds nothing for these words by its
word tags (its shares are zero for steps 6 and 7). Both groups therefore
keep their planned shares. The accumulators, the word tags and the port
registers stay on the partition clock, as planned.

Not done
--------

No RTL was changed and no sign-off run was made for this record. Savings
were predicted for the workload alone. Sign-off's activity comes from a
run without cell delays, so glitch power is not in any figure. The 140 MHz
runs were totalled only. The clock tree was shared over registers by count,
not by the buffers that each group's registers sit under.
