Run r17: release 1.1 gate, cut before the functional ECO's sign-off
===================================================================

What was run
------------

Commit 4d911d6, cloned into an empty checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
at 8 threads, started 2026-12-27 05:22:59. The command rebuilds and signs off the frozen design on the installed
kit, the kit-update ECO and the functional ECO on the updated kit, in turn. The run was stopped during the
functional ECO's repair stage, about 4 h 15 min after its start, because the working time left could not hold the
rest of it (about 35 minutes of the stage, 25 of sign-off and 7 of checks). It is therefore not the release gate
of release 1.1, and release 1.1 is not yet signed off as one command.

The machine was slower than in run r15: the frozen flow took 2 h 10 min to the GDS against 1 h 50 min (route
3,673 s against 3,098 s, repair 2,436 s against 2,018 s), and the frozen design's sign-off 1,451 s against 1,090 s.
A continuous-integration run and a gate-level bench run shared the machine during the first hour. At this pace
the whole command needs about 4 h 50 min.

Frozen design
-------------

Every stage from nothing: synthesis 123 s, floorplan 118 s, placement 369 s, clock tree 588 s and its shift-mode
hold repair 86 s, route 3,673 s, swap 148 s, repair 2,436 s (its detailed route 29 min, peak 28,634 MB), fill
and final reports 147 s, GDS 19 s. The final DEF, netlist and synthesized netlist are byte for byte those of run
r15, and the SPEF is too but for its date line. Sign-off with the release bars::

    SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed 19 of 19 items. The project's checks on the final database all passed::

    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS report-checks: 10 of 10 reports

Kit-update ECO
--------------

The kit update, then the ECO stage: repair 2,211 s (its detailed route 26 min, peak 29,716 MB), fill and final
reports 122 s, GDS 16 s. Its DEF and netlist are byte for byte those of run r15, and its SPEF is too but for its
date line. Its own lines equal those of run r15::

    repair_routed: func setup WNS at SS ps                    12.9         12.8
    repair_routed: func hold WNS at FF ps                      9.9          9.9
    repair_routed: instances resized      20   0.027%
    repair_routed: banned cells 20, swapped 20, without an allowed twin 0
    repair_routed: nets routed again 2
    repair_routed: routing violations 0

Sign-off with the release bars, its ``record`` check 19 of 19 items::

    SIGNOFF PASS pdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's own checks and the project's checks on its database all passed::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 1 of 75199 standard cells changed, 0.001%, limit 5%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged
    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS report-checks: 10 of 10 reports

Functional ECO
--------------

The patched sources and their synthesis (108 s), the cones and the edit (22 s) ran, and the repair stage was
running when the run was stopped. The patched synthesized netlist, the cones file and the edited database are
byte for byte those of run r16::

    ack_cone: reg_ack$_SDFFE_PP0P_: released cone 6 cells, patched cone 5 cells, changed
    ack_eco: 3 cells added, 2 removed, 2 reused
    ack_eco: 11 nets changed, 2 removed: _000942_ _006242_ _006243_ _063935_ _063938_ _063981_ ack_eco_net_0
        ack_eco_net_1 ack_eco_net_2 net2152 net221

Not checked
-----------

The functional ECO's repair, fill, sign-off and checks did not run. At the same files they are those of run r16,
which started from run r15's kit-update ECO database, and this run rebuilt that database byte for byte. The
release gate must still be run once in full.
