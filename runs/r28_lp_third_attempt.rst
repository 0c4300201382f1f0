Run r28: release 2.1, third attempt
===================================

What was run
------------

In the development checkout at 8 threads, on 2026-12-29, with the stage inputs of commit 15218ea (release 2.1's
sources with the ``STATUS`` mend from release 2.0's, the flow of that commit):

1. ``make lp-cts``, 16:29 to 16:53 UTC, beside run r27's first stages.
2. ``make signoff SIGNOFF_FLAGS=--record`` from 18:22 UTC, once run r27's routed repair had ended, so that two
   detailed routes of about 27 GB never ran side by side: the stages from the route on, then ``signoff run
   signoff/pdcch_lp.toml -j 8 --record`` and ``signoff run signoff/pdcch_lp_idle.toml -j 8 --record``.
3. ``make lp-checks`` on the final database, started by hand at 20:37 beside the first sign-off (exit status 0).
   The run of step 2 was stopped after its second sign-off, before its own ``make lp-checks``, which would have
   repeated step 3 on the same database.

Result: ``SIGNOFF FAIL pdcch_lp`` on ``electrical`` alone, one pin 7 ps over the slew limit; every other check of
the configuration and every project check passes. Attempt 3 of release 2.1 failed, closer than attempts 1 and 2.
The idle configuration fails on the same pin and meets its power goal.

Changes against run r26
-----------------------

* Hold repair in two rounds (``repair_hold``): every endpoint but the west inputs to 15 ps with the west input nets
  held, then the west inputs alone to 10 ps with SLVT ``BUFx2`` only (``west_hold_margin_ps`` in
  ``flow/grade_lp.tcl``). Each such buffer costs the inputs about 1.8 times its FF delay in setup at SS, against
  2.2 times for an RVT buffer (a three-buffer test at SS and FF).
* Shift-mode sessions time the registers behind the clock gates (held enables released), so the shift-mode hold
  repair sees them.
* The routed repair routes every signal net again from its guides once it has changed one.
* The RTL has the ``STATUS`` mend.

Stages
------

.. list-table:: Stages of run r28 (the flow's own timing, SS and FF in one session)
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 111 s, 110 s, 249 s
     - placed setup WNS at SS +15.3 ps (the gate asks 4.4 ps), utilization 50.2% on the kept outline
   * - Clock tree, shift-mode hold
     - 644 s, 153 s
     - 4,252 hold buffers in the common round, 656 SLVT buffers on 218 west input nets; setup WNS at SS -16.8 ps
       on 1 endpoint, hold +10.3 ps at FF (run r26: -7.8 ps on 25 endpoints and +5.1 ps; the same tree with the
       west inputs repaired to 15 ps with RVT: -42.2 ps on 92 endpoints); shift mode with the gated registers
       timed: 304 endpoints under the margin, 244 buffers, 0 left (run r24's shift repair saw only the registers
       outside the gates and added 44); register clock latency 404.6 to 559.7 ps at SS, worst slew 59.2 ps at SS
       and 55.7 ps at TT
   * - Route
     - 3,514 s
     - 122 hold buffers at global route; 0 router violations; setup WNS at SS +11.0 ps, hold at FF +3.7 ps
   * - Swap
     - 146 s
     - 0 cells to SLVT
   * - Repair
     - 3,646 s
     - 7 clock buffers for inputs over 55 ps at SS, 2 buffers for ``g_lane[1]`` and ``g_lane[0]``'s clock gate
       ``SE`` (322.3 and 320.8 ps), 24 hold buffers; every signal net routed again (65,797 wires), 0 violations, 0
       open nets; setup +2.7 ps at SS, hold +5.3 ps at FF in both modes, 1 pin over its slew limit left
   * - Final, GDS
     - 136 s, 13 s
     - setup +2.7 ps at SS, hold +5.3 ps at FF; TT session setup +77.1 ps, hold +13.1 ps

Sign-off
--------

``signoff run signoff/pdcch_lp.toml -j 8 --record``: ``SIGNOFF FAIL pdcch_lp (not signed off): 28 passed; failed:
electrical``. The one failing item is the slew at ``u_idle_gate.u_icg/SE``: 327.0 ps at SS, 324.3 ps at TT and
332.7 ps at FF against 320 ps, in both modes. That pin is one of 61 loads of ``net1312``, driven by the repair's
``wire1312`` (``BUFx24`` RVT). The repair buffered the two lane gates' ``SE`` pins on the same scan-enable tree;
the idle gate's pin was under the limit on the wires that it judged (``func slew violations 2`` before, 1 after).

.. list-table:: Sign-off figures of run r28 (``build/signoff/pdcch_lp/report.json``)
   :header-rows: 1

   * - Figure
     - Run r28
     - Run r24 (attempt 1)
   * - Setup at SS, func
     - +2.5 ps (``fft_valid`` to ``fft_ready``)
     - -9.2 ps (west inputs)
   * - Hold at SS, TT and FF, both modes
     - +24.5, +13.1 and +5.3 ps (``u_pilot.next_bits[7]`` to ``u_pilot.group_bits[7]`` at FF)
     - +5.2 ps at FF
   * - Clock slew at TT, port skew at SS
     - 50.3 ps at register pins, every pin of the tree under 60 ps at SS, TT and FF (``make lp-checks``); port
       skew 19.6 ps (limit 40.69 ps)
     - 60.4 ps
   * - Electrical
     - 1 pin over: ``u_idle_gate.u_icg/SE`` 327.0 ps at SS
     - 0 pins over
   * - Power goals
     - workload 35.78 mW (at most 50), SRAMs 43.3 mW (at least 32); 67.78 mW at TT over the whole workload run,
       leakage 2.15 mW, clock 4.58 mW
     - 35.78 mW workload
   * - Static IR drop
     - VSS 0.93% (6.49 mV), VDD 0.66%
     - 0.92%
   * - Cells: synthesized, placed; cell area; SLVT share
     - 57,205 and 65,008; 8,484 um²; 2.59%
     - 64,974 placed; 1.13%
   * - Function
     - bench 16 of 16, gate-level 24 of 24, coverage 100%, mutants 27 of 30 and 17 of 20, faults 2 of 2
     - mutants 27 of 30 and 17 of 20

``signoff run signoff/pdcch_lp_idle.toml -j 8 --record``: ``SIGNOFF FAIL pdcch_lp_idle (not signed off): 28
passed; failed: electrical``, the same pin. Its idle power goal passes: 3.50 mW at TT over the idle window (230 to
6,080 ns of run ``regs``) against at most 5 mW (run r24: 3.37 mW).

Both sign-offs wrote their figures into ``runs/signoff.csv`` with ``--record``; since neither passed, those rows
are not committed, and the file keeps release 2.1's earlier state (no rows).

Project checks
--------------

``make lp-checks``: xstate 3 of 3 on the RTL and the netlist, latency 13 cycles, scan 8 of 8 chains with 6,332
flops, utilization 51.44%, SLVT 2.59%, 0 banned cells, 0 SLVT four-input AOI or OAI near failing, clock-tree
reports at SS, TT and FF in both modes with 0 pins over (worst 52.5 ps at TT), pins and outline as in release 1.1,
port comparison 13 of 13: all pass.

What comes next
---------------

The slew miss needs a buffer at the idle gate's ``SE``, or the scan-enable tree's repair judged again after the
full route, and then a new detailed route. Swapping ``wire1312`` to its SLVT twin, tried in a scratch session at
SS only, gave 317.0 ps there; at FF, where the pin reads 332.7 ps, that is not enough by the same ratio, so the
swap alone was not kept. Hold at FF (+5.3 ps) stays under the 6 ps kept for a parent, and setup at SS has +2.5 ps.
``runs/r28/routed.png`` is ``flow/final.tcl``'s picture of the final database, reduced as the runs table says.
