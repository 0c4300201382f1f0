Run r30: releases 1.0 and 1.1 rebuilt at the STATUS mend's flow
================================================================

What was run
------------

Since release 2.0, the STATUS mend and the shift-mode change have touched flow files that every release reads
(``flow/views.tcl``, ``flow/checks.tcl``, ``flow/repair_routed.tcl``, ``flow/shift_hold.tcl`` and the
constraints), each behind a setting that release 1.x leaves unset. This run shows on the databases that make still
builds release 1.x as it was signed off.

Commit 9c81460 was cloned into an empty checkout with an empty build folder beside the project, and ``make
signoff-1.1 SIGNOFF_FLAGS=--release`` started at 8 threads at 22:08 UTC on 2026-12-29. The commits after it up to
the one that records this run change none of the files that release 1.x's stage stamps hash: the touch-up is a
stage of its own that only ``TOUCHUP=1`` reaches, and release 1.2's scripts are new files (checked at the end of
this record).

Two detailed routes of other runs ran beside this one on the same machine, and the kernel stopped two of its
sessions for want of memory (each detailed route takes about 28 GB of the 47 GB). The frozen design's repair stage
was killed at 00:20 UTC while release 2.0's touch-up routed, and make ran the stage again from the swapped
database; that run was killed in turn at 01:08 UTC while release 2.1's sign-off ran beside it. The third run of
the stage, from 01:08 UTC, ended normally. Because the first failure made ``signoff-frozen`` fail, the chain was
stopped after the frozen design's repair and continued by hand with ``make flow`` (01:08 to 02:04 UTC) and ``make
ack-eco`` (02:04 to 03:07 UTC, exit status 0), which build the same databases without the three sign-offs. The
sign-offs of the rebuilt databases did not run in this run.

Stages
------

.. list-table:: Stage times of run r30, with run r23's in the last column
   :header-rows: 1

   * - Stage
     - Run r30
     - Run r23
   * - Synthesis, floorplan, placement
     - 96 s, 96 s, 270 s
     - 117 s, 118 s, 333 s
   * - Clock tree and its shift-mode hold repair
     - 532 s, 77 s
     - 603 s, 83 s
   * - Route, swap
     - 3,069 s, 148 s
     - 2,970 s, 107 s
   * - Repair (third try, of which 22 min stopped while a sign-off ran), final, GDS
     - 3,155 s, 102 s, 15 s
     - 2,312 s, 170 s with the reports, 22 s
   * - Kit-update ECO: repair, final
     - 1,766 s, 116 s
     - 2,171 s, 138 s
   * - Functional ECO: synthesis, edit, repair, final, GDS
     - 78 s, 16 s, 1,655 s, 107 s, 14 s
     - 71 s, 18 s, 1,858 s, 114 s, 15 s

The repair lines equal run r18's: the frozen design's repair took setup at SS from +29.3 to +25.7 ps and hold at FF
from +7.6 to +8.7 ps with 23 instances added and 43 nets routed again; the kit-update ECO's +12.9 to +12.8 ps and
+9.9 ps with 20 cells resized and 2 nets routed again; the functional ECO's +12.8 to +12.9 ps and +7.6 to +9.9 ps
with 1 instance added and 13 nets routed again. Every repair ended with 0 routing violations.

Result
------

``make release-1x-check REBUILD_DIR=<the run's build folder>``::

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

The checkout was then brought to commit 4be8c2b (release 2.1's touch-up, release 1.2's scripts and their records)
and ``make flow ack-eco`` ran again on the same build folder: every stamp kept its hash and make rebuilt nothing,
so commit 4be8c2b builds the same databases.

Release 1.2's edit on this database
-----------------------------------

With a copy of the rebuilt release 1.1 database and its chain table, ``make status-edit status-edit-check
status-edit-check-faults`` (2 min 32 s) edited it and checked the edit before any repair::

    status_eco: chain 3 in scan_in[3] out scan_out[3] length 729 inversions 729 lockup 0 after SI net net3926
    status_eco: 52 cells added (2 registers), 6 removed, 37 reused
    status_eco: 93 nets changed, 6 removed
    PASS cone_check: 3 of 3 cones equal
    PASS scan: 8 of 8 chains shift, 5821 flops
    PASS status-edit-check-faults: the wrong edit failed on core_rdata[2] alone

Its repair, final stage, GDS and sign-off (``make signoff-status``) have not run.

