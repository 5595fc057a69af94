Design review
=============

The plan was reviewed against the requirements by engineers who had no part
in it and who worked concrete cases through it, and the test or run that
covers each row is named in the test plan (``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Under full traffic each partition reads its matrix store every cycle.
       Taking a slot for a host access leaves that partition two cycles late
       for good, a full reload costs about 2,048 bins, and bins during the
       update see old and new coefficients mixed.
     - serious
     - The host reaches a matrix store only in calibration mode or once
       ``HOLD`` has emptied the pipeline. Any other matrix access gets ERROR
       and changes nothing.
     - bench ``host``
   * - R2
     - The two halves of the host crossing were reset separately. A fabric
       reset after an odd number of toggles makes the core half run an
       access that was never issued, the first access after release returns
       stale data, and a core reset after a grid step repeats the step.
     - serious
     - The core reset clears both toggles at once, through a synchronizer
       in each domain. The fabric half's transfer state is on the fabric
       reset alone and reads the core half through synchronizers of its
       own (rows B1 to B4). Core status crosses as levels.
     - bench ``core_reset``, ``fab_reset``; reset bench
   * - R3
     - MBIST entry and exit waited for bin 0. With no traffic the march never
       starts. In traffic the exit waits for a bin 0 that cannot be accepted
       while ``in_ready`` is low, and results stop for good.
     - serious
     - MBIST starts once no bin is in flight (at most 16 cycles) and
       ``in_ready`` reopens when the march ends. Only mode changes and grid
       steps wait for bin 0.
     - bench ``mbist``
   * - R4
     - A second grid step while the host still reads a dump (4,096 reads, at
       least 68 us) starts a pass that rewrites every sum within 4.3 us. The
       host then solves from a mix of two dumps with no sign of it.
     - serious
     - ``DUMP_FULL`` is set when a dump pass ends and cleared by the host. A
       grid step while it is set gets ERROR and sets ``OVERRUN``. S3
       extends this.
     - bench ``calib``
   * - R5
     - A core reset during a dump pass leaves some slots restarted and others
       holding undumped old sums. The next dump mixes two grid positions and
       looks clean.
     - serious
     - The first calibration pass after a core reset writes products in
       place of sums without a dump, and ``CAL_RESTART`` reports the
       interrupted pass.
     - bench ``core_reset``
   * - R6
     - A 4.8 ns insertion budget becomes 5.04 ns with the 5% late derate and
       exceeds the 5.1 ns limit at the latest sink.
     - serious
     - 2.3 ns from the port to the partition pin, 2.2 ns inside the
       partition and 4.5 ns to top sinks, 4.73 ns after the derate.
     - insertion delay on the routed partition, the routed top and flat, at
       the slow corner with derates (``runs/``)
   * - R7
     - A restarted or repeated bin index sends a bin to a partition that is
       still busy. Delaying it would make the latency 17 to 21 cycles.
     - minor
     - In-order delivery is an integration rule. A bin for a busy partition
       is dropped, never delayed, and ``SEQ_ERR`` is set.
     - bench ``sequence``
   * - R8
     - A core reset during MBIST clears the BIST enables together with the
       memory enables, against the macro's one-cycle rule, and
       ``BIST_DONE`` never rises.
     - minor
     - A core reset during MBIST sets ``BIST_ABORTED``, and the memory
       contents are then undefined, as the interface specification states.
     - bench ``core_reset``
   * - R9
     - At ``LANES`` = 3 a 96-bit matrix word overflows the 4 KB window, the
       fail register has 16 bits for 20 macros, and the matrix row runs into
       the interface half.
     - minor
     - One coefficient per 32-bit location and one fail bit per macro.
       ``LANES`` = 3 only after the floorplan, BIST and scan are derived
       again and reviewed.
     - first synthesis at both values (``runs/``)
   * - R10
     - The partition clock pins lie at least 300 um from the die centre, so
       the gates cannot be at the root and beside the pins at once.
     - minor
     - Clock pin at the inner corner of each interface edge, gates at the
       root, four matched buffered branches of about 325 um.
     - top clock tree report, insertion delay and skew between the four
       pins (``runs/``)
   * - R11
     - Partition outputs required 5.0 ns after the mean clock left the top
       40% of the period, and a partition ``busy`` output could not reach a
       gate at the root in time.
     - minor
     - 5.0 ns input and output delay at every partition port, 3.33 ns
       inside. Clock enables come from the top's own state, and the
       partition has no ``busy`` port.
     - partition constraints against the budget, flat timing with clock
       gating checks (``runs/``)
   * - R12
     - The read path leaves 0.6 to 0.8 ns for wire and skew, not 1.0 ns. The
       two-port macro's clock to ``DOUT`` is 6.56 to 6.86 ns at the slow
       corner, and a scan flop's setup 0.27 to 0.34 ns.
     - minor
     - Budget of 0.75 ns. The macro's clock pin and its capture row share
       the last clock net, or the macro is clocked earlier.
     - routed slow-corner paths from every macro ``DOUT`` (``runs/``)
   * - S1
     - A dump read during a dump pass that has stalled (``HOLD`` set at
       bin 100, or the channelizer stopping mid-spectrum) waits on bins that
       do not come and hangs the bus.
     - serious
     - A dump read gets ERROR while ``DUMP_BUSY`` is set.
     - bench ``calib``
   * - S2
     - After a stall, bins accepted in consecutive cycles reach a partition
       that is still busy and are dropped although they are in order.
     - serious
     - ``in_ready`` is low for one cycle after each transfer.
     - bench ``sequence``
   * - S3
     - A second grid step written during a dump pass, before ``DUMP_FULL``
       rises, is accepted and overwrites the unread dump.
     - serious
     - A grid step gets ERROR and sets ``OVERRUN`` while a step is pending,
       a dump pass runs or ``DUMP_FULL`` is set, decided in the core domain.
     - bench ``calib``

   * - L1
     - With three lanes the matrix row (784.48 + 10.08 + 416.64 um) runs
       into the inner half of the spine edge. The 423 interface pins and 7
       group gaps (451 positions) at a 1.44 um pitch need 648 um there, and
       only 492 um is left between the row's end and the inner corner.
     - serious
     - The interface pins stand between the matrix row and the inner corner
       at a pitch of two tracks (0.96 um), grouped in data-flow order.
     - floorplan check (pin sides) and the placed partition (``runs/``)
   * - L2
     - The BIST fail register had 16 bits and the partition 3 fail flags,
       so the fourth macro of each partition has no fail bit and a fault in
       it is reported against the other matrix macro.
     - serious
     - ``BIST_FAIL`` holds 20 bits, one for each macro (bit ``5*p + m``),
       and the partition has 4 fail flags with a comparator each.
     - bench ``mbist``
   * - L3
     - A correction-mode bin now reads the matrix store for 6 cycles, not 8.
       A refusal window kept at 8 cycles refuses host accesses that meet no
       lane read, against the interface specification.
     - minor
     - The top refuses a matrix access only in the 6 cycles of lane reads.
     - bench ``host``
   * - L4
     - Scan and MBIST budgets with the larger partition: 1,824 flops in
       three chains and 20 macros in lockstep.
     - none
     - Chains of 613, 615 and 615 flops (1,843 in the built partition)
       against 750. The march still takes
       5,120 operations plus drain, since all macros run in parallel.
     - floorplan check (scan chains), bench ``mbist``

   * - A1
     - The fabric reset went through a two-flop synchronizer. The bus master
       leaves reset with the pin and may start a transfer at once, while the
       slave is held two more cycles with ``ahb_hreadyout`` high, so the
       first transfer completes with OKAY and is lost. A combinational
       ``ahb_hreadyout`` from the pin would leave only 0.03 ns of the bus
       budget for that path.
     - serious
     - ``fab_rst_n`` is released on a ``fab_clk`` edge, as AHB-Lite requires
       of ``HRESETn``, and is timed as a bus input; the fabric domain takes
       it without a synchronizer, and the core domain does not see it.
     - bench ``fab_reset``, early sign-off of the top (constraints)
   * - C1
     - ``in_stage`` gated on an accepted transfer, with no port allowed in an
       enable, opens a cycle late and takes undefined data, or adds a stage
       (latency 16). A deal valid set at edge ``t`` stays high behind the
       closed gate, so a partition takes bin ``b`` twice and its clock never
       stops.
     - serious
     - Every gated group also loads while any of its own valid or strobe
       bits is set, so each returns to zero on the next edge. ``in_stage``
       takes ``in_valid`` and ``in_ready`` from the port into its gate
       enable, timed against the input budget.
     - bench ``workload`` and ``idle`` on RTL and netlists; extra bench
       ``gaps``; clock gating checks in sign-off and flat timing at slow and
       fast
   * - C2
     - The AHB slave gated on a selected transfer gets no edge in data
       phases and wait states: a read waiting on the bridge never completes,
       the two-cycle ERROR response stalls, and a write followed by IDLE is
       lost.
     - serious
     - Enable = an address phase from the ports, or the slave's own state
       from that phase until the cycle after ``ahb_hreadyout`` returns high
       (state not ready, a write or access strobe, or ``ahb_hresp``).
     - bench ``host``, ``calib`` and ``sequence``; extra bench ``ahb`` and
       ``dump_read``
   * - C3
     - The single-port dump macro's pins split between a write group and a
       read group: after the last dump word the gate closes with the memory
       and write enables high (word 511 written again each cycle,
       ``BIST_EN`` switching with an enable high); MBIST compares read a
       capture row that never loads; a host read gets no edge for its
       capture row.
     - serious
     - One gate for each dump buffer's pin registers and capture row. Enable
       = the dump window (``DUMP_BUSY``, from the dump pass's deal record to
       16 cycles past its last bin), a host read until its capture row has
       loaded, or BIST active, plus one trailing cycle in which the enables
       return to zero.
     - bench ``calib``, ``mbist`` and ``mbist_fault``; extra bench
       ``mbist_after_dump`` and ``dump_read``, and its assertion on the
       memory enables around each ``A_BIST_EN`` edge in every run
   * - C4
     - If the output registers lost their asynchronous reset when gated, a
       core reset mid-burst would leave the last result on ``res_data``
       until the next result.
     - minor
     - Registers keep their asynchronous resets, the output registers among
       them.
     - bench ``core_reset``
   * - C5
     - The release-1.0 bench counts one clock edge at each dump macro in
       every core cycle. A gate on the macro's clock, as the plan drew it,
       fails that bench, which cannot change.
     - serious
     - The dump macro's clock pins stay on the free-running core clock, and
       the gate stops its registers alone. The gate stands beside the
       macro's clock pin, and the macro takes the gate's input clock, so it
       is still clocked ahead of its registers. C3's trailing cycle keeps
       every enable low while the gate is closed.
     - bench ``idle``, ``calib`` and ``test_mode`` (clock edge counts); extra
       bench assertion on the memory enables
   * - H1
     - With the partition's output hold budget at the mean clock (0.0), the
       top gains nothing it does not already have, and a top laid out
       against an unpadded partition needed 693 more hold buffers. The
       top's branch beyond its root carries about 0.066 ns of the 5% derate
       at fast on top of its uncertainty and flop hold.
     - serious
     - An output changes no earlier than 0.05 ns after the partition's mean
       clock at fast, between what the top's paths need (from -0.029 ns at
       release 1.2) and what the unpadded outputs give (0.119 ns). It is the
       partition's minimum output delay, and stands in the integration
       notes and the hand-off SDC. The 693 were traced to the top's scan
       root balance, set on placement estimates and off by up to 0.2 ns
       after routing, which cost shift hold on the fabric side; the top's
       flow now balances the scan roots again on global routes and on the
       extracted wires.
     - partition sign-off with ``-min -0.05`` on every output
       (``signoff/corr.toml`` requires it); flat timing's earliest change
       and the top's allowance for every output at fast in each mode; the
       top's hold buffer count laid out against the new partition, and the
       693's cause, in ``runs/018``
   * - H2
     - A macro lead derived with ideal clocks leaves out the derate on the
       clock path that the macro no longer shares with its writers, so the
       shortest inputs miss hold by about 0.1 ns and buffers come back.
     - serious
     - The chain branches from the deepest tree net shared with the
       macro's writers where that gives the lead, else from the clock
       input. The lead is measured with propagated clocks and derates at
       both corners, and the tree step stops if a write or BIST path keeps
       less than 0.3 ns of setup at slow.
     - the tree step's macro report (``build/corr/cts_figures.txt`` and
       ``final_figures.txt``); partition sign-off hold at fast in every
       mode; hold buffers at SRAM inputs by chain end (``runs/018``)
   * - H3
     - The library switch alone moves the flow's figures, so targets
       compared with release 1.2's counts could pass or fail on the library
       rather than the change.
     - serious
     - Release 1.2's design was rebuilt with the library change alone, and
       its figures are the baseline beside release 1.2's.
     - ``runs/018`` (library-only rebuild at commit 36c31db)
   * - H4
     - A check written for four partition macros fails at two lanes,
       where the partition has three.
     - minor
     - The macros are found by query, four at ``LANES`` = 3.
     - the tree step's macro report lists every macro of the netlist

   * - G1
     - Top port budgets scaled with the period (3.26 ns on the bins, 2.83 ns
       on the results) stand for the channelizer's and the integrator's
       clock to output, setup and wires, which do not shrink at 140 MHz. A
       channelizer that still takes 3.8 ns leaves the bins 0.54 ns less than
       the grade's sign-off checked, and the results 0.47 ns less. The
       tightest path, ``in_valid`` from the west edge about 1,715 um to the
       input stage's gate at the root, whose clock is earlier than its
       sinks, keeps under 0.9 ns for route, logic and gate setup, where
       release 1.1 had up to 2.08 ns.
     - serious
     - The grade keeps the absolute 3.8 ns on ``in_*`` (``in_ready`` among
       them) and 3.3 ns on ``res_*`` in its limits, and the ``in_valid``
       enable path is closed against them at 7.143 ns.
     - ``brachium-140`` sign-off ``sdc`` and ``slack``; the top's clock
       gating checks at slow and fast at 7.143 ns;
       ``check-flat-timing`` at the grade (``runs/020``, ``runs/021``,
       ``runs/022``)
   * - G2
     - Static IR is held only at the workload's power, but at-speed MBIST at
       140 MHz reads or writes all 20 SRAMs every cycle: about 1,066 pJ a
       cycle from the typical Liberty, 149 mW, against about 315 pJ (44 mW)
       of SRAM energy at the workload, for 5,132 cycles (37 us). The dump
       SRAMs draw nothing at the workload, and a calibration pass with its
       dump takes about 132 mW. The case with the most current on each rail
       is not checked.
     - serious
     - Static IR per level and rail at most 1.5% at each grade in at-speed
       MBIST and in a calibration pass with its dump as well as at the
       workload, with straps added over the macros where needed.
     - ``check-ir-split`` on each level's power in ``mbist``, a calibration
       pass with its dump and the workload, at 120 and 140 MHz
       (``runs/020``, ``runs/022``)
   * - G3
     - Release 1.3's bound "no higher than release 1.2's 136.0 mW" and the
       grade's "at most 3% above release 1.3" (139.4 mW) would both hold at
       120 MHz, so 138 mW passes one and fails the other.
     - minor
     - The 3% bound over release 1.3's 135.35 mW replaces release 1.3's
       bound at 120 MHz.
     - sign-off power at the 120 MHz workload in the release run
       (``runs/022``)
   * - G4
     - A hand-off built from the 120 MHz constraints alone gives a 140 MHz
       chip an 8.333 ns SDC and 120 MHz budgets, not the set that the
       layout was closed against.
     - minor
     - The SDC for each mode and corner, the partition budget table and the
       flat timing reports come once for each grade, named by it.
     - the ``make handoff`` manifest listing both grades' files;
       ``handoff-sdc-selftest`` on each grade's copies (``runs/022``)
   * - G5
     - MBIST at 140 MHz given as "the same 5,132 cycles" does not match the
       plan's own count of 5,120 march cycles and a drain of up to 16.
     - minor
     - The grade keeps the cycles that the bench counts (5,132 at release
       1.3). The plan's count with the drain, the enable guard cycles and
       both command register stages is about 5,150, within 6,000.
     - the bench's ``mbist_cycles`` FIGURE at both grades in the release
       run (``runs/022``)
   * - K1
     - The lanes' gates were planned open for words 0 to 5 of every bin. A
       calibration bin uses all eight words, so in words 6 and 7 the
       products would keep word 5's value and ``cov_acc`` would add it to
       the diagonal sums of every dump. Lane 2 was also said to idle in
       correction, where it works. It idles in calibration.
     - serious
     - The lanes' windows depend on the pass type: words 0 to 5 of a
       correction bin on lanes 0 to 2, all eight words of a calibration bin
       on lanes 0 and 1, lane 2 closed in calibration.
     - locked bench ``calib`` (dump sums against the model) at both levels;
       ``check-clock-groups`` in ``calib``, ``dump_read`` and
       ``mbist_after_dump`` (``runs/024``)
   * - K2
     - MBIST compares the functional read registers. With the capture rows
       and ``cov_acc``'s port B registers opened by lane and host reads
       alone, a march would compare against one stale word and every good
       macro would set its fail bit.
     - serious
     - The capture rows open on each BIST read too, from the BIST read flag
       one register stage ahead of the capture edge, and ``bist_local`` is
       open from a command until the results are held.
     - locked bench ``mbist`` and ``mbist_fault`` at both grades;
       ``check-clock-groups`` in ``mbist`` and ``mbist_after_dump``
       (``runs/024``)
   * - K3
     - One gate for a lane with its operands would have to be open at edges
       4 to 10 of each 8 to carry words 0 to 5 through both multiply
       stages. Closed at edge 10, the second stage keeps word 4, which is
       then added twice. Held open by valid bits, it is open on all eight
       edges and saves nothing.
     - serious
     - Each lane register stage (operands, first and second multiply stage)
       has its own gate, open one edge after the stage ahead and enabled
       from the word tag of the stage ahead. The tag and valid pipeline
       stays ungated.
     - locked bench ``workload`` and ``calib`` at both levels; per-stage
       edge counts of ``check-clock-groups`` (``runs/024``)
   * - K4
     - The bin capture register loads at the partition's first edge and
       only the top's input stage lies ahead of it, so a gate's enable
       there would be a port through logic, which no budget covers.
     - minor
     - The partition's input port registers (``bin_``, ``hst_``, the BIST
       command stage) stay ungated, and gating starts behind them.
     - partition sign-off ``slack`` at both grades; the gates' enable
       slacks at slow and fast (``make gate-enables``, ``runs/024``);
       locked bench ``workload``
   * - K5
     - A mutant that holds a gate's enable at 1 changes nothing at the
       ports, so the locked bench passes and it survives, and no test
       looks at a gated clock.
     - minor
     - The project's own check counts each group's gated clock edges for
       each bin against the group's stated window, at the workload, in
       calibration with its dump, in MBIST and in reset.
     - ``check-clock-groups`` (ten runs) and its selftest, which fails on a
       widened window, a narrowed window and the hold gate's enable held
       high (``doc/verification.rst``); sign-off mutants at both levels

   * - E1
     - With ``BIST_ABORTED`` and ``CAL_RESTART`` on the slave's gated
       clock, which opens only for an address phase or a busy slave, a
       core reset during MBIST or calibration with the bus idle would set
       neither bit, and a host waiting for ``ahb_irq`` would never wake.
       Release 1.5's RTL has both bits, the record of an answered
       ``BIST_START`` and the copy of ``BIST_DONE`` on the ungated fabric
       clock, so the case does not fail there, but the plan did not say so.
     - serious as reported, not a fault of release 1.5
     - The plan names each new register's clock: ``BIST_END`` and the
       ``ahb_irq`` register on the ungated fabric clock with the other
       status registers, the new ``CTRL`` bits on the gated clock with
       ``CTRL``.
     - bench runs ``irq`` and ``irq_reset``, with ``ahb_hsel`` low from
       the command until ``ahb_irq`` rises, on the RTL and the routed
       netlist (sign-off ``bench`` and ``gatesim``)
   * - E2
     - With ``IRQ_BIST`` following the level ``BIST_DONE``, which only a
       ``BIST_START`` clears, a host that masked ``IRQ_BIST`` after its boot
       march and sets it again before a later ``BIST_START`` gets
       ``ahb_irq`` at once from the old run, reads ``BIST_DONE`` high and
       takes a march that has not run as finished.
     - serious
     - ``IRQ_BIST`` follows a new fabric sticky bit ``STATUS.BIST_END``, set
       when a run whose ``BIST_START`` was answered OKAY ends, cleared by
       ``CLEAR`` bit 12 and by ``fab_rst_n``, or ``BIST_ABORTED``.
       ``BIST_DONE`` is no source.
     - bench run ``irq`` with two marches, ``IRQ_BIST`` set before the second
       ``BIST_START`` and again in the transfer after it, and no interrupt
       before the second run ends
   * - E3
     - With the ``[frozen]`` table inside the top's own configuration and
       the ECO's bounds only reported, an ECO that adds 41 cells or moves a
       start cell still gets SIGNOFF PASS. Stitching the new flops into a
       chain also moves the scan input of the flop that follows them, which
       the list of moved connections left out.
     - minor
     - The ECO has its own sign-off configuration at each grade with the
       top's limits, a ``[frozen]`` table and goals (at most 40 cells
       added, none moved, none removed but the listed fill). The RTL and
       bench changes are patches in ``eco/``, and the released sources
       rebuild release 1.5's top as the start. The moved connections
       include the chain's scan input.
     - ``make signoff`` at ca8e2f7 with SIGNOFF PASS at ``brachium-eco1``
       and ``brachium-eco1-140``, each goal with its figure in the report;
       the start's final DEF byte for byte release 1.5's (``runs/026``)
   * - B1
     - A fabric reset cleared the request toggle and the fabric half's
       out-of-reset level together, and the core half took them through
       separate synchronizers. Where it saw the toggle change first, or
       never saw the level low because ``core_clk`` was stopped through the
       reset, it decoded the last request again: a ``BIST_START`` answered
       before the reset ran a second march, a ``SEQ_CLEAR`` cleared a later
       ``SEQ_ERR``, a ``GRID_STEP`` set ``OVERRUN``.
     - serious
     - The fabric reset moves neither toggle. Only the core reset clears
       them, on both sides at once, through a synchronizer of
       ``core_rst_n`` in each domain. The core half no longer looks at the
       fabric reset.
     - reset bench runs ``bist_stop``, ``seq_stop`` and ``step_stop``
       (``core_clk`` stopped through a fabric reset after ``BIST_START``,
       ``SEQ_CLEAR`` and ``GRID_STEP``)
   * - B2
     - After a fabric reset shorter than a core cycle the fabric half took
       the core half's ``core_ready`` from before the reset, so
       ``CORE_READY`` read 1, then 0 when the core half reacted, then 1.
       The fall counted as a core reset: ``CAL_RESTART`` was set while
       ``CTRL.CAL`` was set, and an access made at the first 1 got ERROR.
     - serious
     - The core half keeps ``core_ready`` through a fabric reset.
       ``CORE_READY`` rises once the fabric half's synchronizers have
       refilled and any request made before the reset has been answered.
     - reset bench runs ``edge_ready`` and ``edge_cal`` (one-edge fabric
       resets at every phase against ``core_clk``)
   * - B3
     - A fabric reset asserted within a setup time of the fabric edge that
       issued a core access could move the request toggle while a request
       field kept the previous request, so the core half ran the previous
       command again. A ``BIST_START`` answered before ran a second march
       that nothing reported.
     - serious
     - The request toggle moves from a registered issue a fabric cycle after
       the request fields load, so a fabric reset at either edge leaves no
       request or the whole new one.
     - reset bench run ``fab_race`` on the synthesized top with flip-flops
       that resolve a late input at random (``make check-reset-race``)
   * - B4
     - A core reset asserted within a setup time of a fabric edge changed the
       fabric half's ``core_ready`` and busy level through logic, and the
       slave's and the bridge's registers on the fabric reset each took the
       old or the new value. A waiting read ended OKAY with stale data, the
       first ERROR cycle came twice, or ``CAL_RESTART`` was lost.
     - serious
     - The fabric half's transfer registers read the core half's ready
       level, the request toggle, the acknowledge toggle and the error flag
       only through synchronizers on the fabric reset. ``CORE_READY`` falls
       within 3 fabric cycles of a core reset, and a copy of the ready level
       on the core reset holds the request toggle in that time.
     - reset bench run ``core_race``, as for B3

Rows S1 to S3 were found later by reading the plan, and the interface
specification (``doc/interface.rst``) settles them. Rows L1 to L4 come from
the review of the change to three lanes, which the first synthesis called
for (``runs/001-lanes.rst``). Row A1 is a change of the reset plan that the
testbench's ``fab_reset`` run called for. Rows C1 to C4 come from the
review of the clock gating change of release 1.1, and row C5 from building
it against the release-1.0 bench. Rows H1 to H4 come from the review of the
partition's hold repair and output hold budget for release 1.3, rows G1
to G5 from the review of the 140 MHz speed grade for release 1.4, with the
runs ``020`` (release 1.3's layout timed at 140 MHz), ``021`` (closing the
grade) and ``022`` (release 1.4). Rows K1 to K5 come from the review of the
partition's register clock gating for release 1.5, with the runs ``023``
(release 1.4's power split), ``024`` (the gated partition's layout and
sign-off) and ``025`` (release 1.5). Rows E1 to E3 come from the review of the
interrupt change of release 1.6, taken as the ECO ``eco1`` on release 1.5's
routed top (``runs/026``). Rows B1 and B2 are faults of the host bridge's
reset handling found at the ports of release 1.6 and mended in release 1.7
(``runs/028``). Rows B3 and B4 are reset races at the same bridge, found in
release 1.7 with flip-flop models that take a late input either way, and
mended in release 1.8 (``runs/030``).
