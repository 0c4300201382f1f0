Run r22: release 2.0 gate
=========================

What was run
------------

Commit 1312d26, cloned into an empty checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
at 8 threads, wrapped as ``time make signoff SIGNOFF_FLAGS=--release; echo "exit $?"``. It started at
2026-12-27 23:22:24 UTC and ended at 2026-12-28 01:18:57 UTC after 1 h 56 min 33 s (``real`` of ``time``), with
**exit status 0**. Its last lines::

    signoff: release 2.0 passed

    real	116m33.016s
    user	604m39.561s
    sys	37m15.922s
    exit 0

The command built release 1.1's patched copy and the grade's sources, ran the grade's flow from synthesis to the
GDS, signed off with ``signoff/pdcch_1228.toml --release`` (the release bars and the comparison with the record of
run r21 in ``runs/signoff.csv``) and ran the project's checks on the grade's sources, netlist and final database.
Between its 4th and 15th minute a CI run of commit b299708 ran beside it at a lower priority (20 passed, 0 failed);
the flow's thread count stays 8, so its results do not depend on that.

Commit 1312d26 differs from the files of run r21 only in ``runs/signoff.csv``, which holds run r21's record.

Flow
----

Every stage from nothing: synthesis 80 s, floorplan 87 s, placement 243 s (``PASS grade-place-gate: placed setup
WNS at SS 16.5 ps``), clock tree 389 s, route 2,435 s, swap 85 s, repair 2,093 s, final 115 s, GDS 13 s. The
repair's own figures equal run r21's second repair: setup at SS +22.0 ps, hold at FF +5.4 to +8.4 ps. The final
DEF, the final netlist and the synthesized netlist are byte for byte those of run r21, and so is the SPEF but for
its date line.

Sign-off
--------

::

    PASS  record       19 of 19 items passed, 0 s
    figures: bench_lanes=2 bench_load_cycles=864 bench_coreset_cycles=3489 synth_cells=59375 die_area_um2=38323
    core_area_um2=36616 cell_area_um2=8476.1 wire_length_um=4.1728e+05 power_mw=85.639 period_ns=0.8138
    setup_slack_ns=0.028634 hold_slack_ns=0.007303 timed_endpoints=27702 exceptions=10 excepted_endpoints=330
    max_delays_ns=0.8 pass_fill_cycles=11
    SIGNOFF PASS pdcch_1228: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` was not applicable because the empty checkout lay outside the folder that holds the specification's
locked originals, so the command found nothing to compare. The same commit, checked out beside those originals,
passed ``signoff run signoff/pdcch_1228.toml --only lock`` with 3 of 3 items, and run r21's recorded sign-off
passed it too. Every figure equals run r21's (section Sign-off of its record).

Project checks
--------------

::

    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 13 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 6330 flops
    PASS utilization: utilization 51.95%
    PASS slvt_share: SLVT 2.11% of 65355 cells, limit 35%
    PASS banned_cells: 0 banned instances
    PASS slvt_aoi_oai: 0 SLVT four-input AOI and OAI cells within 45.0 ps of failing
    PASS clock_tree_func_TT: worst clock slew 57.6 ps, 0 pins over the limit
    PASS clock_tree_shift_TT: worst clock slew 57.6 ps, 0 pins over the limit
    PASS report-checks: 10 of 10 reports
    PASS pins: 278 pins and the outline as in scripts/pins/pins_release_1.1.txt

Release 2.0 is commit 1312d26.
