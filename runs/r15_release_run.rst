Run r15: release 1.0, the release gate as one command from an empty checkout
===========================================================================

What was run
------------

Commit 6a3371e, cloned into an empty checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
at 8 threads, started 2026-12-26 20:37:43, ended 2026-12-26 23:55:44 with exit status 0 (3 h 18 min, ``real
198m0.655s``). Its design, constraint, flow and sign-off files are those of commit 0c89e18 (run r12): the commits
between them change only the README, ``doc/`` and ``runs/`` (records, the picture and ``runs/signoff.csv``, the
record that ``--release`` compares with).

Frozen flow, every stage from nothing: synthesis 93 s, floorplan 97 s, placement 301 s, clock tree 475 s, route
3,098 s, swap 126 s, repair 2,018 s (its detailed route 23 min 31 s, peak 29,255 MB), fill and final reports 133 s,
GDS 19 s (1 h 50 min to the GDS). Then ``signoff run signoff/pdcch.toml --release`` (1,090 s) and the project's
checks on the final database, the kit update, the ECO stage (repair 2,130 s, of it a detailed route of 24 min 31 s
with a peak of 29,605 MB; fill and final reports 124 s; GDS 18 s), ``signoff run signoff/pdcch_eco.toml --release``
(1,264 s), the ECO's own checks and the project's checks on the ECO database.

Verdicts
--------

Frozen design, installed kit::

    SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the release bars; its ``record`` check passed 19 of 19 items. Project checks on the final database, all
passed::

    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS utilization: utilization 54.07%
    PASS slvt_share: SLVT 5.55% of 75199 cells, limit 35%
    PASS banned_cells: 0 banned instances
    PASS slvt_aoi_oai: 2 SLVT four-input AOI and OAI cells within 45.0 ps of failing
    PASS clock_tree_func_TT: worst clock slew 49.8 ps, 0 pins over the limit
    PASS clock_tree_shift_TT: worst clock slew 49.8 ps, 0 pins over the limit
    PASS report-checks: 10 of 10 reports

ECO database, updated kit::

    SIGNOFF PASS pdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the release bars; its ``record`` check passed 19 of 19 items. The ECO stage's own lines::

    repair_routed: func setup WNS at SS ps                    12.9         12.8
    repair_routed: func hold WNS at FF ps                      9.9          9.9
    repair_routed: instances added         1   0.001%
    repair_routed: instances resized      20   0.027%
    repair_routed: banned cells 20, swapped 20, without an allowed twin 0
    repair_routed: nets with added, removed or moved pins 2
    repair_routed: nets routed again 2
    repair_routed: routing violations 0

The ECO's own checks and the project's checks on the ECO database, all passed::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 1 of 75199 standard cells changed, 0.001%, limit 5%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged
    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS slvt_share: SLVT 5.52% of 75200 cells, limit 35%
    PASS banned_cells: 0 banned instances
    PASS clock_tree_func_TT: worst clock slew 51.8 ps, 0 pins over the limit
    PASS report-checks: 10 of 10 reports

Figures
-------

Each of the 17 figures of each configuration that ``runs/signoff.csv`` records from run r12 equals this run's
figure in ``build/signoff/pdcch/report.json`` and ``build/signoff/pdcch_eco/report.json`` to the file's six
significant digits (compared by script after the run). The whole log of ``make signoff`` reads line for line as run r12's
once lines of times and the sign-off command's own lines are left out, with three differences: run r12's two
sign-off runs stopped on the refused flags (``SIGNOFF ERROR: CI and releases compare figures with the record``)
where this run prints ``SIGNOFF PASS``, and its exit status was 2 where this run's is 0. The flow, the ECO stage
and the project's checks printed the same lines. The figures of the README's table are
therefore those of run r12 (``r12_clean_run.rst``), and this run's reports give them again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design, installed kit
     - ECO database, updated kit
   * - Setup WNS func SS / TT / FF
     - +25.7 / +117.5 / +155.5 ps
     - +12.8 / +116.6 / +154.8 ps
   * - Setup WNS shift SS
     - +841.2 ps
     - +839.8 ps
   * - Hold WNS SS / TT / FF (func and shift)
     - +25.1 / +19.0 / +7.8 ps
     - +26.9 / +20.0 / +8.6 ps
   * - Clock skew, port skew
     - 74.5 ps, 35.8 ps
     - 76.5 ps, 36.2 ps
   * - Clock slew at register pins, TT
     - 45.2 ps
     - 47.2 ps
   * - IR drop VSS
     - 0.99% (6.94 mV)
     - 0.99% (6.95 mV)
   * - Power at TT (SRAMs, leakage)
     - 79.1 mW (50.1, 2.2)
     - 79.5 mW (50.1, 2.2)
   * - Std-cell area, utilization
     - 9,237.9 um², 56.2%
     - 9,237.9 um², 56.2%
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - Nets whose wires changed (sign-off's count)
     - 
     - 34

The run was made on a faster machine than run r12's (route 3,098 s against 5,270 s, repair 2,018 s against
3,542 s) at the same thread count; no result changed with it.

Run r13, the same gate cut short
--------------------------------

Run r13 was the same command from an empty checkout at commit efffb1e (the same design and flow files), started
2026-12-26 15:58:35. It reached the frozen GDS after 3 h 5 min (synthesis 132 s,
floorplan 105 s, placement 423 s, clock tree 793 s, route 4,532 s, swap 154 s, repair 3,310 s, final 147 s, GDS
25 s); ``SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` with the release
bars (1,474 s, 19 of 19 figures within the record); every project check on the final database passed; every
figure of its report equal to run r12's but the wall time of one simulation (``rtl_simulation_s`` 1.359 s
against 1.371 s); then the kit update, the ECO stage (repair 3,737 s: 20 banned cells swapped, 1 buffer added,
2 nets routed, 0 violations; fill and reports 170 s; GDS 26 s). The machine stopped while the ECO's sign-off
ran, which ended the run; it has no ECO verdict and no exit status, so it is not the release gate.

Hand-off views of the release build
-----------------------------------

After the gate, ``make views`` and ``make views-faults`` ran on the same build (2026-12-27 00:09 to 00:15, exit
status 0 for each): LEF, Liberty at SS, TT and FF one session a corner, the two standalone SDCs, SPEF, GDS,
netlist, the kit-update script and ``MANIFEST.txt`` in ``build/pdcch/views/``, with::

    PASS check_sdc: build/pdcch/views/pdcch_shift.sdc, 841 commands, 2 clocks, nothing sourced, no variable or expression
    PASS check_sdc: build/pdcch/views/pdcch_func.sdc, 845 commands, 2 clocks, nothing sourced, no variable or expression
    PASS views-faults: 8 bad inputs failed, the written constraints passed

The views are built, not committed; the SDCs have the same command counts as run r12's.
