Run r25: release 2.0 rebuilt with release 2.1's first flow files, and its idle power
====================================================================================

What was run
------------

Commit a0e1aee, cloned into an empty checkout with an empty build folder, at 8 threads, on 2026-12-28. Between
release 2.0 (commit 1312d26) and this commit, release 2.1 changed ``flow/cts.tcl``, the functional constraints and
the make files that release 2.0 is built from, each change behind a setting of release 2.1's own.

The run was not one uninterrupted command, and says so here:

1. ``make grade-cts`` from 14:45 UTC (synthesis, placement and the tree), then a wait for release 2.1's route.
2. ``make signoff-2.0`` from 15:50 UTC. Its first detailed route was stopped by hand at 15:55, when release 2.1's
   repair and it together left 1 GB of memory; the stage was begun again at 16:26 UTC from the same tree.
3. Its repair was held (SIGSTOP) from 17:11 to 19:12 UTC while release 2.1's second attempt routed and repaired,
   and then killed by the kernel for want of memory at 19:25 UTC, when a sign-off of release 2.1 had been started
   beside it. ``make signoff-2.0`` ended with exit status 2 at that point, with no final database.
4. ``make grade-flow`` from 19:27 UTC redid the repair from the same swapped database, the final stage and the GDS
   (2,129 s, exit status 0), and ``make release-2.0-check REBUILD_DIR=build`` followed.
5. ``signoff run runs/r25/pdcch_1228_idle.toml --only power`` on its final database: release 2.0's power over
   release 2.1's idle window.

Each stage that ran again started from its unchanged input database, and a stage's outputs depend only on its
inputs at a fixed thread count, so the interruptions change nothing in the result; the swap stage's figures
(setup +22.0 ps at SS, hold +5.4 ps at FF) equal run r21's. Release 2.0's sign-off (``make signoff-2.0``'s
sign-off and project checks) was not run on this build.

Results
-------

``make release-2.0-check``::

    same      pdcch_1228/synth/pdcch.v
    same      pdcch_1228/final/pdcch.def
    same      pdcch_1228/final/pdcch.v
    same      pdcch_1228/final/pdcch.spef
    PASS release-2.0-check: 4 of 4 files of build as in run r21

So release 2.1's first flow files (commit a0e1aee) leave release 2.0 byte for byte as run r21. Commit c1eb6ea
changed shared flow files again (each change behind release 2.1's settings), so this run does not cover it: release
2.0 needs another clean rebuild at the commit that becomes release 2.1.

Release 2.0's idle power, over release 2.1's idle window (regs run of the locked testbench, 230.0 to 6080.0 ns, no
job held), at TT, with ``runs/r25/pdcch_1228_idle.toml`` (release 2.0's files with release 2.1's idle limits):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, idle window
   * - Total, ``power_mw``
     - 67.79 mW
   * - SRAMs
     - 54.94 mW
   * - Clock tree
     - 4.22 mW
   * - Registers
     - 6.43 mW
   * - Other logic
     - 2.21 mW
   * - Leakage
     - 2.17 mW
