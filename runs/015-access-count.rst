Memory access count in the gating bench
=======================================

Sign-off's mutation check left these survivors at the top: the covariance
read enable of one partition held on in calibration, and, in the
partition's draw, matrix reads issued for the unused words 6 and 7 of a
slot. Both add memory reads that no output uses. The plan fixes the number
of accesses per bin (``doc/spec.rst``, Data path). So the gating bench's
``gaps`` run now counts, over each pass of 256 bins, the memory enable
samples that the memory models take. It compares them with the plan's
count for the pass type of each accepted bin (commit efaedfa). The same run
now runs at the partition level as an extra bench.

Runs
----

``signoff run`` with ``--only lock,design,coverage,mutants`` at both levels,
each with its own output folder, on the files of commit efaedfa. The runs
before the change used commit c1525c2, which had no count and no extra bench
at the partition level.

.. list-table::
   :header-rows: 1

   * - Level
     - Before: all, control
     - After: all, control
     - Survivors after
   * - ``brachium``
     - 28/30, 17/20
     - 28/30, 18/20
     - March background inverted; result merge gate enable with ``EMPTY``
       stuck; a dump buffer's BIST read enable never reset; ``req_seen``
       condition
   * - ``corr``
     - 28/30, 15/20
     - 28/30, 16/20
     - BIST port enable never reset; a BIST address bit inverted at one
       macro; ``out_valid`` and ``port_valid`` never reset; ``stage5_valid``
       and ``stage6_valid`` stuck

At the top, mutant 108 (``u_corr3``'s covariance read enable without its
valid) failed in the dump pass: 21,614 enable samples against the plan's
20,480. In the partition, mutant 107 (``issue_step < 6`` stuck at 1) failed
in the first correction pass: 8,192 samples against 6,144. With no mutant,
the four passes gave 6,144, 6,144, 8,192 and 20,480 samples, as the plan
gives. Coverage passed at both levels.

The other survivors keep the reasons given in ``doc/verification.rst``.
The bench sees the memories only through the models' clock and enable
counts, and it sees the rest only through the ports. The mutation check
simulates a flattened netlist, so a bench can't name an inner signal in a
way that serves both the RTL and the mutants. None of the other survivors
changes a memory enable or a port. At a release, the first bench
alone judges, and the figures stay those of ``runs/013``.
