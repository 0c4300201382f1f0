Run r24: release 2.1, first attempt
===================================

What was run
------------

In the development checkout at 8 threads, on the updated kit, with ``core_clk`` at 813.8 ps, on 2026-12-28 from
an empty build folder:

1. ``make lp-flow`` at commit a0e1aee, 14:39 to 16:25 UTC: sources, synthesis, placement, the placement gate, the
   tree, route, post-route swap, repair of the routed database (clock buffer and gate inputs buffered from 60 ps at
   SS), final stage and GDS.
2. ``signoff run signoff/pdcch_lp.toml -j 4`` and ``signoff run signoff/pdcch_lp_idle.toml -j 4`` side by side,
   each into a scratch folder of its own, without ``--record`` (not recorded runs).
3. ``make lp-checks`` on the same database, with the clock-tree report's per-bus capture skew and the utilization
   check as committed later in commit fc40fc1.

Result: ``SIGNOFF FAIL`` for both configurations, on ``slack``, ``clocks`` and ``record`` (``runs/signoff.csv`` had
no row for either), with the 27 other checks passing. Both power goals were met.

Flow
----

.. list-table:: Stage figures of run r24 (the flow's own timing, SS and FF in one session)
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 57,268 cells (release 2.0, run r21: 59,375)
   * - Placement
     - setup WNS at SS +16.8 ps, placement gate passed (at least 4.4 ps)
   * - Tree
     - 4,912 hold buffers, and 44 more in shift mode; 62 register clock pins over 60 ps at SS given a buffer each;
       the split rounds left 4 clock nets over 50 ps (76.3 ps at SS, estimated)
   * - Route
     - 85 hold buffers at global route; detailed route 0 violations, peak 26.5 GB, 2,751 s
   * - Swap
     - setup WNS at SS +9.9 ps, no endpoint under 5 ps, 0 cells swapped
   * - Repair
     - 54 clock buffers for inputs over 60 ps at SS (up to 139 ps), 3 slew buffers, 88 hold buffers, 240 nets routed
       again, 2,240 s
   * - Final
     - setup WNS at SS +1.1 ps, hold WNS at FF +2.3 ps (``fft_data[95]``), worst register clock slew 64.1 ps at SS
       and 60.4 ps at TT; 64,974 cells

Sign-off
--------

.. list-table:: Sign-off of run r24's final database (scratch folders)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup, func, SS / TT / FF
     - -9.2 / +79.5 / +119.1 ps; 52 of 13,781 endpoints miss at SS, all on ``fft_data`` into the west capture
       registers (``fft_data[47]`` worst)
     - at least 0
   * - Setup, shift, SS / TT / FF
     - +748.1 / +765.4 / +775.2 ps
     - at least 0
   * - Hold, both modes, SS / TT / FF
     - +29.5 / +14.2 / +5.2 ps (a lane's scan input ``g_lane[1].u_lane_eq.bank[2]/SI`` at FF)
     - at least 0; the specification keeps 6 ps at FF for a parent
   * - Clock-pin slew at TT
     - 60.449 ps at ``g_grid[5].u_grid_ram.rdata[15]/CLK``, 3 of 6,342 pins over
     - at most 60 ps
   * - Port register skew
     - 38.6 ps
     - 40.7 ps
   * - Workload power at TT, ``workload_power_mw``
     - 35.78 mW (``power_mw`` 67.78 mW with the 32 mW added): clock 4.67, registers 7.30, other logic 12.51,
       leakage 2.14, SRAMs in the IR condition 43.30 mW
     - at most 50 mW, and at least 32 mW in the SRAMs
   * - Idle power at TT, regs run 230.0 to 6080.0 ns
     - 3.37 mW: clock 0.61, registers 0.30, other logic 0.39, leakage 2.17 (the SRAMs' 2.06 mW is their leakage)
     - at most 5 mW
   * - Static IR drop
     - 0.92% (6.43 mV) with the workload's 2.0 mW added to each SRAM; 0.26% idle
     - at most 3%
   * - Placed cells, SLVT share, banned cells
     - 64,974, 1.13%, 0
     - at most 35% SLVT, 0 banned

Every other check passed in both configurations: lock, size, structure, design, equiv, crossings, placement, lvs,
grid, parasitics, electrical, corners, coverage, macros, bench 15 of 15 (the planted faults failing it), power,
routing, exceptions, constrained, sdc, ir, gatesim 22 of 22, rtl, drc, mutants and goals.

Project checks (``make lp-checks``): xstate 3 of 3 on the RTL and the netlist, latency 13 cycles, scan 8 of 8
chains with 6,330 flops, SLVT share, banned cells, SLVT four-input AOI and OAI cells, pin check and port comparison
12 of 12 passed. The clock-tree report failed at SS, TT and FF: at SS 17 register clock pins over 60 ps (64.1 ps)
and 27 buffer inputs over 60 ps (87.0 ps, the repair's own new buffers). The utilization check failed at 51.47%
against release 1.x's band of 53% within 1.5 points; it now takes a fixed outline as a ceiling (commit fc40fc1).

West capture registers (finding P5), from the clock-tree report: ``fft_data``'s 96 capture registers are clocked
-3.9 to +12.6 ps from the tree's mean at SS and -2.2 to +8.5 ps at FF.

Causes
------

* **Setup of the west inputs.** The constraints of release 2.1 choose each corner's port reference register when
  they are read, and every flow session read them before its parasitics. On the final database the flow's fast
  reference (``g_lane[1].sum_z_i[11]``) arrived 42 ps before the mean that sign-off takes, so the flow saw the west
  inputs' hold at FF at +2.3 ps where sign-off, and the same session with the constraints read again after the
  SPEF, saw +8.2 ps, and its hold repairs added buffers that cost those inputs their setup at SS. Read again after
  the SPEF, the flow's session gave setup -11.0 ps at SS and hold +5.2 ps at FF on sign-off's pins.
* **Clock slew.** The tree gave each slow register clock pin a BUFx12f of its own halfway from its leaf, so one leaf
  of grid bank 3's read register tree drove 18 buffer inputs; the repair then gave each slow input another buffer
  of its own on the same net. The read registers of grid banks 1, 3, 5 and 6 sit along the south edge, up to 30 um
  from the leaf buffers of their gates' trees.
* **Hold at FF under 6 ps.** The worst hold path at FF is internal, a lane's scan input, at +5.2 ps.

Second attempt
--------------

Commit c1eb6ea reads the constraints again once each session's parasitics are in place (release 2.1 only), gives
each cluster of a driver's slow register clock pins one buffer in the tree and in the repair, lets the repair take
register clock pins, and starts the repair at 55 ps at SS. Releases 1.x and 2.0 take none of these paths.
