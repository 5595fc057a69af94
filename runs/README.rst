Runs
====

Each row is a run that decided something; its record is the file named.
Slack is at the slow corner with the func constraints; hold at the fast
corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``001-lanes``
     - 180eba0
     - ``corr``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 167,040 (2 lanes), 238,541 (3 lanes)
   * - ``002-placed-trial``
     - 2c727e2
     - ``corr``
     - placement
     - +0.80
     - 0
     - -
     - -
     - -
     - 283,758
   * - ``002-placed-trial``
     - 2c727e2
     - ``brachium``
     - placement
     - +0.56
     - 0
     - -
     - -
     - -
     - 160,389
   * - ``003-corr-routed-signoff``
     - 7d3ccbb
     - ``corr``
     - GDS, sign-off PASS
     - +0.65 (flow), +0.92 (sign-off)
     - 0
     - +0.105
     - 0
     - 0
     - 305,423
   * - ``004-top-routed-signoff``
     - e523546
     - ``brachium``
     - GDS, whole sign-off run (levels open)
     - +0.94 (flow), +0.95 (sign-off)
     - 0
     - +0.037
     - 5 gcell edges over by 5 tracks at global route
     - 0
     - 164,069
   * - ``flat_timing``
     - e523546
     - both, flat
     - sign-off outputs
     - +0.628
     - 0
     - +0.025
     - -
     - -
     - -
   * - ``005-rtl-freeze``
     - 723c261
     - both
     - RTL freeze
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``006-top-groute-overflow``
     - 1a838fa
     - ``brachium``
     - detailed route
     - +0.856 (flow)
     - 0
     - +0.090 (flow)
     - 0 at global route
     - 0
     - 165,121
   * - ``007-gds-merge``
     - ed39a91
     - both
     - GDS tree check
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``008-clean-signoff``
     - ed39a91
     - ``corr``
     - GDS, sign-off PASS, clean checkout
     - +0.920 (sign-off)
     - 0
     - +0.106
     - 0
     - 0
     - 305,423
   * - ``008-clean-signoff``
     - ed39a91
     - ``brachium``
     - GDS, sign-off PASS, clean checkout
     - +0.870 (sign-off), flat +0.628
     - 0
     - +0.084, flat +0.074
     - 0
     - 0
     - 165,121
   * - ``009-release-1.0``
     - 20c428f
     - both
     - release, SIGNOFF PASS at both levels, hand-off
     - partition +0.920, top +0.870, flat +0.628
     - 0
     - partition +0.106, top +0.084, flat +0.074
     - 0
     - 0
     - 305,423 and 165,121
   * - ``010-idle-power-1.0``
     - 20c428f
     - ``brachium``
     - idle power split, release 1.0 layout
     - -
     - -
     - -
     - -
     - -
     - 165,121
   * - ``011-top-gating-layout``
     - 9a42438
     - ``brachium``
     - detailed route and ECO
     - +0.682 (flow), flat +0.611
     - 0
     - +0.049 (flow), flat +0.017 (shift)
     - 0 at global route
     - 0
     - 167,935
   * - ``012-partition-output-fanout``
     - 560dd1a
     - ``corr``
     - partition trial without padding, not adopted
     - +0.650 (flow)
     - 0
     - +0.100 (flow)
     - -
     - 0
     - 303,057
   * - ``013-release-1.1``
     - 560dd1a
     - both
     - recording run, SIGNOFF PASS at both levels with the DRC extra rules;
       flat timing failed in shift by 0.016 ns
     - partition +0.920, top +0.775
     - 0
     - partition +0.106, top +0.050
     - 0
     - 0
     - 305,423 and 167,320
   * - ``013-release-1.1``
     - 9a42438
     - both
     - release, SIGNOFF PASS at both levels, every own check, hand-off
     - partition +0.920, top +0.775, flat +0.611
     - 0
     - partition +0.106, top +0.050, flat +0.052 (+0.017 shift)
     - 0
     - 0
     - 305,423 and 167,935
   * - ``014-handoff-constraints``
     - e5c0e22
     - both
     - hand-off on the release 1.1 layouts, constraints a copy for each
       corner with sign-off's reference registers
     - -
     - -
     - hand-off copies: top shift +0.025 (slow), +0.020 (fast); was -0.013
       in the two-corner session
     - -
     - -
     - -
   * - ``015-access-count``
     - efaedfa
     - both
     - mutants with the gating bench's access count: top 18/20, partition
       16/20 in control (were 17/20 and 15/20)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``016-release-1.2``
     - 64d1847
     - both
     - release, SIGNOFF PASS at both levels, every own check, hand-off;
       layouts identical to release 1.1
     - partition +0.920, top +0.775, flat +0.611
     - 0
     - partition +0.106, top +0.050, flat +0.052 (+0.017 shift)
     - 0
     - 0
     - 305,423 and 167,935
   * - ``017-partition-output-need``
     - e2e5fcc
     - both
     - flat timing with each partition output's earliest change and the
       earliest change the top allows: outputs 0.130 ns or more after the
       mean clock, the top allows changes from -0.029 ns
     - flat +0.611
     - 0
     - flat +0.052 (+0.017 shift)
     - -
     - -
     - -
   * - ``018-partition-hold-repair``
     - 49cba7e
     - both
     - record, SIGNOFF PASS at both levels with the DRC deck's extra rules;
       partition hold buffers 1,802 to 274 (library only: 1,182), top 188
       to 60; SRAMs clocked ahead of their writers, output hold budget
       0.05 ns, top scan roots balanced after routing
     - partition +0.843, top +1.116, flat +0.843
     - 0
     - partition +0.053, top +0.057 (shift), flat +0.090 (+0.057 shift)
     - 0
     - 0
     - 295,395 and 164,875
   * - ``019-release-1.3``
     - 7ba609b
     - both
     - release, SIGNOFF PASS at both levels, every own check, hand-off;
       final DEFs identical to the record run's (``018``)
     - partition +0.843, top +1.116, flat +0.843
     - 0
     - partition +0.053, top +0.057 (shift), flat +0.090 (+0.057 shift)
     - 0
     - 0
     - 295,395 and 164,875
   * - ``020-grade-140-baseline``
     - 7ba609b (layout), 6e42be8 (constraints)
     - ``corr-140``, ``brachium-140``, flat
     - release 1.3's layout timed at 140 MHz
     - partition -0.347, top -0.074, flat -0.347
     - partition -9.996, top -0.085, flat -40.0
     - partition +0.053, top +0.057 (shift), flat +0.057 (shift)
     - -
     - -
     - 295,395 and 164,875
   * - ``021-grade-140-closure``
     - 284d73c
     - all four, flat at 140 MHz
     - GDS, sign-off timing group; synthesis and layout against 7.143 ns
     - at 140 MHz: partition +0.360, top +0.117, flat +0.142; at 120 MHz:
       partition +1.002, top +1.307
     - 0
     - partition +0.064, top +0.052 (shift), flat +0.048 (shift)
     - 0
     - 0
     - 300,929 and 164,797
   * - ``022-release-1.4``
     - e690f64 (record), 3839045 (release)
     - all four, flat at both grades
     - record with the DRC deck's extra rules, then release: SIGNOFF PASS at
       ``corr``, ``corr-140``, ``brachium`` and ``brachium-140``, every own
       check, the hand-off and its selftest at each grade; final DEFs equal
     - 120 MHz: partition +1.002, top +1.307, flat +1.332; 140 MHz:
       partition +0.360, top +0.117, flat +0.142
     - 0
     - partition +0.064, top +0.052 (shift), flat +0.048 (shift)
     - 0
     - 0
     - 300,929 and 164,797
   * - ``023-partition-power-split``
     - 3839045
     - ``corr``
     - release 1.4 partition power by unit, class and candidate clock
       group; predicted gating saving 5.867 mW against 4.81 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``024-partition-gating``
     - 118c3fd (record)
     - all four, flat at both grades
     - the partition's registers gated by group (17 gates); GDS and record
       run with the DRC deck's extra rules, SIGNOFF PASS at all four levels;
       partition power 25.65 mW at the 120 MHz workload (1.4: 32.08)
     - 120 MHz: partition +0.902, top +1.329, flat +1.306; 140 MHz:
       partition +0.116, top +0.139, flat +0.116
     - 0
     - partition +0.062, top +0.039 (shift), flat +0.039 (shift)
     - 0
     - 0
     - 298,844 and 166,208
   * - ``025-release-1.5``
     - 118c3fd (record), 87e5f0e (release)
     - all four, flat at both grades
     - release: SIGNOFF PASS at ``corr``, ``corr-140``, ``brachium`` and
       ``brachium-140``, every own check, the hand-off and its selftest at
       each grade; final DEFs equal the record build's
     - 120 MHz: partition +0.902, top +1.329, flat +1.306; 140 MHz:
       partition +0.116, top +0.139, flat +0.116
     - 0
     - partition +0.062, top +0.039 (shift), flat +0.039 (shift)
     - 0
     - 0
     - 298,844 and 166,208
   * - ``026-eco1``
     - 5d0f544 (record)
     - ``brachium-eco1`` and ``brachium-eco1-140``
     - the ECO ``eco1`` on release 1.5's routed top: 28 cells on fill
       sites, 5 moved connections, 94 nets with new wires, no router or
       antenna violation; record run with the DRC deck's extra rules,
       SIGNOFF PASS at both ECO levels
     - 120 MHz: top +1.329; 140 MHz: top +0.139
     - 0
     - top +0.035 (shift), +0.096 (func)
     - 0
     - 0
     - 166,680 (start 166,208)
   * - ``027-release-1.6``
     - 5d0f544 (record), ca8e2f7 (release)
     - all six, flat at both grades on the ECO top
     - release: SIGNOFF PASS at ``corr``, ``corr-140``, ``brachium``,
       ``brachium-140``, ``brachium-eco1`` and ``brachium-eco1-140``, every
       own check on the ECO top, the hand-off from the ECO database and its
       selftest at each grade; the rebuilt top's final DEF equals release
       1.5's
     - 120 MHz: partition +0.902, top +1.329, flat +1.306; 140 MHz:
       partition +0.116, top +0.139, flat +0.116
     - 0
     - partition +0.062, top +0.035 (shift), flat +0.035 (shift)
     - 0
     - 0
     - 298,844 and 166,680
   * - ``028-bridge-reset``
     - c6c1141, 5de716a
     - ``brachium`` and ``brachium-140``, flat at both grades
     - the host bridge's reset mend with the interrupt registers in the
       RTL, the top laid out again from its sources; the first layout lost
       17 inferred clock gates, the second regained 7; every check but
       ``levels`` (a partition report older than the top's sources), every
       own check, the hand-off and its selftest passed
     - 120 MHz: top +1.271, flat +1.306; 140 MHz: top +0.081, flat +0.116
     - 0
     - top +0.060 (shift), +0.078 (func); flat +0.057 (func)
     - 0
     - 0
     - 167,248 (release 1.6's ECO top 166,680)
   * - ``029-release-1.7``
     - 5de716a (record), 3aa1a24 (release)
     - all four, flat at both grades
     - release: SIGNOFF PASS at ``corr``, ``corr-140``, ``brachium`` and
       ``brachium-140``, every own check, the hand-off and its selftest at
       each grade; final DEFs equal the record build's
     - 120 MHz: partition +0.902, top +1.271, flat +1.306; 140 MHz:
       partition +0.116, top +0.081, flat +0.116
     - 0
     - partition +0.062, top +0.060 (shift), flat +0.057 (func)
     - 0
     - 0
     - 298,844 and 167,248
   * - ``030-reset-race``
     - 644cc43, 084724d, c37fb0f (record)
     - all four, flat at both grades
     - the bridge's reset-race mend, the top laid out again; without the
       tool layer's repair price the top missed setup at 140 MHz by 0.052
       ns (0.028 after the ECO's setup repair); record runs SIGNOFF PASS at
       all four levels, every own check and the hand-off passed, its
       selftest failed on the fabric register it met first (mended in
       3cae1df)
     - 120 MHz: partition +0.902, top +1.252, flat +1.239; 140 MHz:
       partition +0.116, top +0.062, flat +0.049
     - 0
     - partition +0.062, top +0.069 (shift), flat +0.067 (func)
     - 0
     - 0
     - 298,844 and 166,146
   * - ``031-release-1.8``
     - c37fb0f (record and release)
     - all four, flat at both grades
     - release: SIGNOFF PASS at ``corr``, ``corr-140``, ``brachium`` and
       ``brachium-140``, every own check with ``check-reset-race``, the
       hand-off and its selftest at each grade; final DEFs equal the record
       build's
     - 120 MHz: partition +0.902, top +1.252, flat +1.239; 140 MHz:
       partition +0.116, top +0.062, flat +0.049
     - 0
     - partition +0.062, top +0.069 (shift), flat +0.067 (func)
     - 0
     - 0
     - 298,844 and 166,146
