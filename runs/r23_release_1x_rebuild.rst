Run r23: releases 1.0 and 1.1 rebuilt with release 2.0's flow files
=====================================================================

What was run
------------

Between release 1.1 (commit 834097e) and release 2.0, the grade changed flow files that all releases use:
``flow/settings.tcl``, ``cts.tcl``, ``place.tcl``, ``route.tcl``, ``shift_hold.tcl``, ``vt_swap.tcl``,
``repair_routed.tcl``, ``final.tcl``, ``report.tcl`` and ``ack_design.py``, both modes' constraints, the timing
report script and the Makefile, each grade setting through a variable whose default keeps release 1.x as it was,
or in a file of the grade's own. This run shows that claim on the databases
themselves.

Commit 3d20677 (release 2.0's files and records), cloned into an empty checkout with an empty build folder,
``make signoff-1.1 SIGNOFF_FLAGS=--release`` at 8 threads, wrapped as
``time make signoff-1.1 SIGNOFF_FLAGS=--release; echo "exit $?"``. It started at 2026-12-28 01:47:48 UTC and
ended at 06:08:48 UTC after 4 h 21 min 1 s (``real`` of ``time``), with **exit status 0**. Nothing else ran on the
machine beside it but file comparisons. Its last lines::

    signoff-1.1: frozen design, kit-update ECO and functional ECO passed

    real	261m0.642s
    user	1376m37.905s
    sys	82m41.004s
    exit 0

The checkout lay beside the specification's locked originals, so each sign-off ran its ``lock`` check.

Byte-for-byte comparison with run r18
-------------------------------------

After the run, ``make release-1x-check REBUILD_DIR=<the run's build folder>`` compared the three databases with
run r18's checksums in ``runs/r18/release_1x.sha256``::

    same      pdcch/synth/pdcch.v
    same      pdcch/final/pdcch.def
    same      pdcch/final/pdcch.v
    same      pdcch/final/pdcch.spef
    same      pdcch/eco/pdcch.def
    same      pdcch/eco/pdcch.v
    same      pdcch/eco/pdcch.spef
    same      pdcch_ack/synth/pdcch.v
    same      pdcch_ack/eco/pdcch.def
    same      pdcch_ack/eco/pdcch.v
    same      pdcch_ack/eco/pdcch.spef
    PASS release-1x-check: 11 of 11 files of build as in run r18

The SPEF files are compared without their ``*DATE`` line. While the run went on, the stage databases were also
compared with run r18's build, which was still on the machine: ``floorplan.odb``, ``placed.odb``, ``cts.odb``,
``route.odb``, ``swapped.odb`` and ``repaired.odb`` had the same SHA-256 checksums. ``tree.odb``, the database
between the clock tree and its shift-mode hold repair, differed in 3 bytes next to the name of hold buffer net
``hold4549``; the stage after it (``cts.odb``) was identical, so the difference did not reach any result. Those
stage databases are not among the committed checksums.

Frozen design
-------------

Every stage from nothing, with run r18's times in brackets: synthesis 117 s (109), floorplan 118 s (101),
placement 333 s (346), clock tree 603 s (571) and its shift-mode hold repair 83 s (76), route 2,970 s (3,592),
swap 107 s (154), repair 2,312 s (2,613), fill and final reports 170 s (152), GDS 22 s (17). The repair stage's
lines equal run r18's (setup at SS +29.3 to +25.7 ps, hold at FF +7.6 to +8.7 ps, 23 instances added, 43 nets
routed again, 0 routing violations). Sign-off with the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=69051 ... power_mw=79.135 period_ns=0.9042 setup_slack_ns=0.025747 hold_slack_ns=0.0078 ...
    SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks on the final database::

    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS slvt_share: SLVT 5.55% of 75199 cells, limit 35%
    PASS clock_tree_func_TT: worst clock slew 49.8 ps, 0 pins over the limit
    PASS report-checks: 10 of 10 reports

Kit-update ECO
--------------

The kit update, then the ECO stage: repair 2,171 s (2,365), fill and final reports 138 s, GDS 24 s (22). Its
repair lines equal run r18's (setup at SS +12.9 to +12.8 ps, hold at FF +9.9 ps, 20 banned cells swapped,
2 nets routed again, 0 routing violations). Sign-off with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=79.519 period_ns=0.9042 setup_slack_ns=0.012838 hold_slack_ns=0.008568 ...
    SIGNOFF PASS pdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's own checks and the project's checks on its database::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 1 of 75199 standard cells changed, 0.001%, limit 5%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged
    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS slvt_share: SLVT 5.52% of 75200 cells, limit 35%
    PASS report-checks: 10 of 10 reports

Functional ECO
--------------

The patched sources and their synthesis 71 s (120), the cones and the edit 18 s (26), the repair stage 1,858 s
(2,327), fill and final reports 114 s (121), GDS 15 s (19). The edit is run r18's (3 cells added, 2 removed,
2 reused, 11 nets changed), and so are the repair stage's lines (setup at SS +12.8 to +12.9 ps, hold at FF +7.6 to
+9.9 ps, 1 instance added, 13 nets routed again). Sign-off with the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 271 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=68054 ... power_mw=79.519 period_ns=0.9042 setup_slack_ns=0.012905 hold_slack_ns=0.008582 ...
    SIGNOFF PASS pdcch_ack_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's own checks and the project's checks on its database::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 6 of 75200 standard cells changed, 0.008%, limit 0.1%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged
    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS slvt_share: SLVT 5.52% of 75202 cells, limit 35%
    PASS report-checks: 10 of 10 reports

Result
------

Releases 1.0 and 1.1 build from release 2.0's flow files byte for byte as in their gate, run r18, and pass their
sign-off with the release bars and every project check. The run took 41 minutes less than run r18, most of it in the
route and repair stages; the thread count was the same, and so are the results. The
release views of 1.0 and 1.1 (``make views RELEASE=1.1``) were not rebuilt in this run.
