Run r29: release 2.1 touched up after its routed repair
=======================================================

What was run
------------

Run r28's database failed sign-off on one slew. The idle gate's ``SE`` (``u_idle_gate.u_icg/SE``) read 327.0 ps at
SS and 332.7 ps at FF against 320 ps, at the far end of ``net1312``, a scan-enable branch of 61 loads that the
routed repair had given the ``BUFx24`` ``wire1312``. The routed repair judges slews before its last detailed route,
which routes every signal net again, and the pin was under its limit on the wires that the repair judged.

The flow now has a touch-up stage between the routed repair and the final stage for releases 2.0 and 2.1
(``flow/touchup.tcl``, ``make touchup``). It judges the repaired database on the repair stage's own extraction of
it, buffers each clock tree pin over 59 ps at the release's corners and each input over its slew limit, and routes
only the nets whose pins changed. In the development checkout at 8 threads, on 2026-12-29 and 30, with the stage
inputs of the commit that adds it:

1. ``make signoff``, 22:59 to 00:24 UTC. Every stage up to the repair was up to date from run r28. The touch-up
   waited 13 minutes for memory (``MIN_FREE_GB=30``) while a detailed route of another run ended, then took
   3,351 s, of which 2,382 s were the detailed route. That run's first sign-off passed every check but
   ``record``, since ``runs/signoff.csv`` had no row for ``pdcch_lp`` (run r28's rows, from a failed sign-off,
   were not committed), and the run was stopped during the idle sign-off.
2. ``make signoff SIGNOFF_FLAGS=--record`` from 01:05 UTC, with every stage up to date: both sign-offs with
   ``--record``, then ``make lp-checks``.

Touch-up
--------

From ``build/pdcch_lp/reports/touchup.txt`` and the stage log::

    touchup: 7221 clock tree pins, 0 over 59 ps
    touchup: u_idle_gate.u_icg/SE at 332.7 ps over its limit of 320.0 ps
    inserted slew_touchup_0 BUFx6f_ASAP7_75t_L: 1 signal pins of wire1312 up to 332.7 ps, at (86.4, 101.7) um
    nets routed again 2
    routing violations 0
    open nets 0

The final stage's own report (SS and FF in one session) reads setup +10.5 ps at SS and hold +5.3 ps at FF in both
modes.

Sign-off
--------

``signoff run signoff/pdcch_lp.toml -j 8 --record``: ``SIGNOFF PASS pdcch_lp: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record``.

.. list-table:: Sign-off figures (``build/signoff/pdcch_lp/report.json``)
   :header-rows: 1

   * - Figure
     - Run r29
     - Run r28
   * - Setup at SS, func
     - +1.5 ps (``fft_valid`` to ``fft_ready``)
     - +2.5 ps, the same path
   * - Hold at SS, TT and FF, both modes
     - +24.5, +13.1 and +5.3 ps (``u_pilot.next_bits[7]`` to ``u_pilot.group_bits[7]`` at FF)
     - the same
   * - Electrical
     - 0 pins over, worst ``g_grid[3].u_grid_ram.u_read_gate.u_icg/SE`` 301.9 ps at FF
     - 1 pin over, ``u_idle_gate.u_icg/SE`` 332.7 ps at FF
   * - Clock slew at TT, port skew
     - 50.3 ps, 20.0 ps (limit 40.69 ps)
     - 50.3 ps, 19.6 ps
   * - Power
     - workload 35.78 mW, SRAMs 43.3 mW, leakage 2.15 mW
     - the same
   * - Static IR drop
     - VSS 0.93% (6.49 mV)
     - the same
   * - Placed cells, SLVT share
     - 65,009, 2.59%
     - 65,008, 2.59%

``signoff run signoff/pdcch_lp_idle.toml -j 8 --record``: ``SIGNOFF PASS pdcch_lp_idle: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``. Its idle power is 3.50 mW at TT over the idle window (at most 5 mW),
with leakage 2.18 mW and a static IR drop of 0.29%. Both sign-offs wrote their rows into ``runs/signoff.csv``.

Project checks
--------------

``make lp-checks`` passed every check, in the same make as the sign-offs, which ended with exit status 0 at 01:30 UTC
after 44 min 23 s::

    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 13 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 6332 flops
    PASS slvt_share: SLVT 2.59% of 65009 cells, limit 35%
    PASS clock_tree_func_SS: worst clock slew 57.8 ps, 0 pins over the limit
    PASS clock_tree_func_TT: worst clock slew 52.5 ps, 0 pins over the limit
    PASS clock_tree_func_FF: worst clock slew 51.0 ps, 0 pins over the limit
    PASS report-checks: 10 of 10 reports
    PASS pins: 278 pins and the outline as in scripts/pins/pins_release_1.1.txt
    13 passed, 0 failed    (make port-compare)

``make views`` then built release 2.1's hand-off views from this database in 4 min 31 s (both constraint files
passed ``check_sdc``).

What was not run
----------------

No release gate from an empty checkout has run on this layout, and hold at FF (+5.3 ps) stays under the 6 ps kept
for timing inside a parent.

``runs/r29/routed.png`` is ``flow/final.tcl``'s picture of the final database, reduced as the runs table says.
