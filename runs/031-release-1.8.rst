Release 1.8
===========

Release 1.8 is commit c37fb0f. Against release 1.7 it mends two reset
races at the host bridge, adds the reset bench's runs ``fab_race`` and
``core_race`` and the netlist check ``check-reset-race`` with its
selftest, and lays the top out again from its sources with the tool
layer's price for area against period in the top's repairs and a setup
repair in its ECO stage (``runs/030``). The partition, its scripts and its
layout are release 1.6's.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit c37fb0f,
with an empty build folder. It rebuilt both levels from the RTL to GDS, ran
the sign-off command with the release bars on the four levels, made the
idle power runs and the IR case runs, ran every own check at both grades,
built the hand-off and ran its constraint selftest at each grade. It ended
``signed off`` in 47 minutes::

   SIGNOFF PASS corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brachium: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS brachium-140: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-floorplan, check-macro-paths, check-insertion, check-flat-timing,
        check-ir-split, check-scan-shift, check-xprop, check-clock-groups,
        check-idle-power, check-gds-tree, check-reset-race, antenna-strict,
        handoff, handoff-sdc-selftest-120, handoff-sdc-selftest-140

The final DEFs of both levels are byte for byte those of the record build
(``runs/030``), and the partition's is release 1.6's. The figures are
therefore the record build's, given in ``runs/030`` against release 1.7
and in ``doc/integration.rst`` (Release figures).

Not run: the DRC deck's extra rules in the release run (the release bars
leave them out; the record runs ran them clean), DRC density rules, and the
inside of the SRAMs in DRC and LVS. CI (``.ci/run`` with an empty home)
passed 18 tests on c37fb0f.
