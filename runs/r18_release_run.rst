Run r18: release 1.1 gate
=========================

What was run
------------

Commit 834097e, cloned into an empty checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
at 8 threads, started 2026-12-27 09:43:33 and ended at 14:45 after 5 h 1 min 42 s (``real`` of ``time``). Its
last line is ``signoff: frozen design, kit-update ECO and functional ECO passed``, which the target prints only
when all three parts ended with status 0; the command's own exit status was not captured. The command rebuilt and
signed off, in turn, the frozen design on the installed kit, the kit-update ECO on the updated kit and the
functional ECO on the updated kit, each with the release bars against the record in ``runs/signoff.csv``, and ran
the project's checks at each database. Beside it ran only file comparisons and one 47-second
``signoff run signoff/pdcch_ack_eco.toml --only lock,design,bench`` in another checkout at its start (``bench`` 15
of 15 items, the figures of the record).

Commit 834097e differs from commit 4d911d6, the gate of run r17, in documents, run records and the testbench
patch ``eco/ack_tb.patch``, which adds to run regs the accesses whose request stays high after ``reg_ack``. The
flow, the constraints, the RTL patch and the record are the same.

Frozen design
-------------

Every stage from nothing: synthesis 109 s, floorplan 101 s, placement 346 s, clock tree 571 s and its shift-mode
hold repair 76 s, route 3,592 s, swap 154 s, repair 2,613 s, fill and final reports 152 s, GDS 17 s. The final
DEF, the final netlist and the synthesized netlist are byte for byte those of run r15, and so is the SPEF but for
its date line. Sign-off with the release bars::

    SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=79.135 period_ns=0.9042 setup_slack_ns=0.025747 hold_slack_ns=0.0078 ...

Its ``record`` check passed 19 of 19 items. The project's checks on the final database all passed::

    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS report-checks: 10 of 10 reports

Kit-update ECO
--------------

The kit update, then the ECO stage: repair 2,365 s, fill and final reports 149 s, GDS 22 s. Its DEF, netlist and
SPEF (but for its date line) are byte for byte those of run r15. Its own lines::

    repair_routed: func setup WNS at SS ps                    12.9         12.8
    repair_routed: func hold WNS at FF ps                      9.9          9.9
    repair_routed: instances resized      20   0.027%
    repair_routed: banned cells 20, swapped 20, without an allowed twin 0
    repair_routed: nets routed again 2
    repair_routed: routing violations 0

Sign-off with the release bars, its ``record`` check 19 of 19 items::

    SIGNOFF PASS pdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=79.519 period_ns=0.9042 setup_slack_ns=0.012838 hold_slack_ns=0.008568 ...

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

The patched sources and their synthesis (120 s), the cones and the edit (26 s), the repair stage (2,327 s),
fill and final reports (121 s) and the GDS (19 s). The ECO database's DEF, netlist and SPEF (but for its date
line) are byte for byte those of run r16, which was built on run r15's kit-update ECO database. The repair
stage's lines::

    repair_routed: func setup WNS at SS ps                    12.8         12.9
    repair_routed: func hold WNS at FF ps                      7.6          9.9
    repair_routed: shift hold WNS at FF ps                     7.6          8.5
    repair_routed: instances added         1   0.001%
    repair_routed: nets routed again 13
    repair_routed: routing violations 0

Sign-off with the release bars; with ``--release`` the two planted faults run too, and its ``record`` check
passed 19 of 19 items::

    SIGNOFF PASS pdcch_ack_eco: 31 passed; not applicable: antenna, rebuilt, levels
    figures: ... synth_cells=68054 ... power_mw=79.519 period_ns=0.9042 setup_slack_ns=0.012905
        hold_slack_ns=0.008582 ...

Worst slack by mode and corner (``slack`` check, ``report.json``), the same as run r16's:

* func: setup +12.9 ps at SS, +115.8 ps at TT, +154.8 ps at FF; hold +26.8 ps at SS, +20.0 ps at TT, +8.6 ps at FF
* shift: setup +839.8 ps at SS, +859.1 ps at TT, +870.4 ps at FF; hold +26.8 ps at SS, +20.0 ps at TT, +8.6 ps
  at FF

Its ``frozen`` check passed 5 of 5 items (ports, clock tree, pins, pin order, outline). ``rtl`` passed 7 of 7
items against the patched RTL, ``equiv`` 6 of 6 against the patched synthesized netlist, ``gatesim`` 22 of 22 and
``bench`` 15 of 15 with the testbench patch of this commit, including the held requests of run regs. ``mutants``
left the same four survivors as before the ECO (5 in ``pdcch_seq.sv``, 16 and 104 in ``pdcch_llr_out.sv``, 95 in
``pdcch_lane_eq.sv``). The two faults, which restore release 1.0's bridge, were caught with the strict check's
first line::

    ack_release_1_0_rtl: caught by bench:run/test=reg_reset: BENCH FAIL: 23 errors, after: ERROR 566.377 ns,
        cycle 627: reg_ack rose at a reg_clk edge where reg_req was low (edge at 561.377 ns, reg_rst_n low,
        edge 2 of the reset)
    ack_release_1_0_netlist: caught by gatesim:synth/test=reg_reset: fails from seed1, seed2, seed3, ones:
        BENCH FAIL: 23 errors, after: the same line

The ECO's own checks against the kit-update ECO database and the project's checks all passed::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 6 of 75200 standard cells changed, 0.008%, limit 0.1%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged
    ack-eco-checks: added ack_eco_112392_ NAND3x1_ASAP7_75t_L
    ack-eco-checks: added ack_eco_124122_ INVx1_ASAP7_75t_L
    ack-eco-checks: added ack_eco_127734_ AOI21x1_ASAP7_75t_L
    ack-eco-checks: added hold5598 BUFx2_ASAP7_75t_R
    ack-eco-checks: removed _129724_
    ack-eco-checks: removed _129725_
    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS report-checks: 10 of 10 reports

After the gate, and not run
---------------------------

``make views`` ran on this build after the gate (2 min 58 s): its LEF, netlist, Liberty views at SS, TT and FF
and the two mode SDCs are byte for byte those of run r16's build, which the integration notes quote. Its GDS and
SPEF were not compared (they carry dates), nor were the databases' GDS files with earlier runs'.
``make ack-eco-checks-faults`` is not part of ``make signoff`` and did not run here.
