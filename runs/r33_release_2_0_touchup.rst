Run r33: release 2.0 with port references by corner and the touch-up (stopped in the touch-up)
==============================================================================================

What was run
------------

Release 2.0's layout with the ``STATUS`` mend, run r27, fails the project's clock-tree report at TT (two clock
buffer inputs at 62.3 and 62.0 ps against 60 ps) and leaves hold at FF at +3.5 ps, under the 6 ps that the
specification keeps for timing inside a parent. Runs r27 and r31 found two causes: the routed repair judges the
clock inputs before it routes every signal net again, and release 2.0's sessions take the port budgets' reference
registers before their parasitics. This run was to lay release 2.0 out with both settings that address them.

In the development checkout at 8 threads, alone on the machine, from 23:29 UTC on 2027-01-01 in an empty
``build/pdcch_1228``: ``make signoff-2.0 TOUCHUP=1 GRADE_PORT_REFERENCE_BY_CORNER=1 SIGNOFF_FLAGS=--record``.
Every stage's inputs are those of commit b98ce67 with the two settings on make's command line. The run **stopped
with an error in the touch-up stage** at 04:06 UTC on 2027-01-02: its detailed route left 56 routing violations.
The final stage, GDS, sign-off and project checks did not run, so no database of this run is a release.

Stages
------

.. list-table:: Stages of run r33 (the flow's own timing, SS and FF in one session)
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan
     - 129 s, 117 s
     - the same synthesized netlist as run r27 (same checksum): 59,444 cells and 16 macros; 6,332 flops to scan
       flops, 10 synchronizer flops kept; utilization 50.7% on the kept outline
   * - Placement
     - 384 s
     - setup WNS at SS +15.8 ps (the placement gate asks at least 4.4 ps), hold +11.2 ps at SS
   * - Clock tree, shift-mode hold
     - 767 s, 121 s
     - setup WNS at SS +10.1 ps, hold at FF +13.6 ps; shift mode: 1 endpoint under the margin before its repair, 0
       after; worst register clock slew 58.2 ps at SS, 44.1 ps at TT
   * - Route
     - 4,466 s (detailed route about 3,950 s)
     - 0 router violations; as the Vt swap reads it, setup WNS at SS +19.9 ps, hold at FF +9.9 ps (run r31's
       second part: the same)
   * - Swap
     - 198 s
     - 0 cells to SLVT (no endpoint under 5 ps)
   * - Repair
     - 4,833 s
     - 3 clock buffers for inputs of 71.4, 68.8 and 75.8 ps at SS, 19 hold buffers (hold margin 8 ps; 22 cells,
       0.034%); every signal net routed again (66,341 wires removed), 0 violations, 0 open nets. After the
       route: setup +20.2 ps at SS, hold **+4.9 ps at FF** in both modes (before the route +9.9 ps), shift-mode hold
       +1.4 ps at SS
   * - Touch-up
     - 5,499 s to the end of its detailed route; **failed**
     - 6,985 clock tree pins judged at TT on the repair's extraction, 2 over 59 ps: one ``BUFx12f`` for the two
       pins of ``clkbuf_1_1_0_g_lane[0].lane_clk``, up to 61.8 ps; 0 inputs over their slew limit. The router
       stopped twice with DRT-1231 on untouched pins (``g_lane[1].sum_y[45]/SE``, then
       ``g_lane[0].u_demap.out_term[36]/SI``, as in run r27's first try); the stage destroyed those nets' wires and
       routed again each time. The third route ended with **56 violations** and 0 open nets, and the stage failed

The repair's figures are its own session's, with SS and FF loaded and the port references taken after the
parasitics; run r31 found that reading equal to a session with FF alone at the worst input.

The touch-up's violations
-------------------------

From ``build/pdcch_1228/reports/touchup_drc.rpt``: all 56 are metal spacing, 26 on M1 and 30 on M2, and every one
names a clock net (two of them against a signal net). 35 lie at x 20 to 40 um, y 150 to 160 um, on the
``reg_clk`` delay line (the ``clkbuf_reg_delay_*`` buffers and their nets ``net1280`` to ``net1294``) against the
VDD and VSS rails or its own cells' pins; the rest are the port clock buffers' nets (``clkbuf_port_*``,
``net1276`` to ``net1279``), tree nets (``clknet_0_core_clk_regs``, ``clknet_0_g_lane[0].lane_clk``,
``clknet_0_g_lane[1].lane_clk``, ``g_lane[1].lane_clk``, ``clknet_0_reg_clk``) and the routed repair's new clock
buffer nets (``net5409``, ``net5411``), mostly against the rails on M2. The net types were read from the repaired
database in a scratch session. The touch-up routed only four nets (its two changed nets and the two of the
DRT-1231 pins); none of these is among them. The first optimization pass reported 86 violations, and the 56 stayed
unchanged through the later passes.

Run r27's first try met the same picture when its repair routed only the 43 changed nets: 131 violations, 117 of
them metal spacing between kept wires and the pins and rails of untouched cells, 70 of them in the same window and
naming the ``reg_clk`` delay line. Each time the router routed every signal net again, it ended with 0 violations
(runs r27 and r33's repair), and release 2.1's touch-up (run r29) routed its two nets clean. A scratch OpenROAD session after the stop (not a project script; 8 threads, ``-droute_end_iter 1``) ran the
touch-up's incremental route on the repaired database **with no change**: the same layer settings, the same
incremental global route with every other net's wire held, and the wires of the two DRT-1231 nets destroyed
beforehand. Without that, its router stopped with DRT-1231 on ``g_lane[1].sum_y[45]/SE`` as the touch-up's did.
With it, the route ended its first two passes with 65 and then 56 violations, and its report holds the same 56
violation boxes as the touch-up's report. So the touch-up's buffer and its two nets are not the cause: an
incremental route of this repaired database leaves these violations on kept clock wires by itself. Why it does
is not known. Two other readings after the stop settle nothing:

* The touch-up's ``set_routing_layers``, layer adjustments and ``detailed_route`` options are those of the route
  and repair stages, but for its iteration limit (64).
* The router's own rule check outside a route (``drt::check_drc``, a scratch session, not a project script) on the
  repaired database in the window x 20 to 42 um, y 148 to 160 um reported 11 markers, all on signal nets (end of
  line and corner spacing on M3 and M4), and none of the touch-up's 35 there, where the repair's route had
  reported 0 violations. That check and the router's count disagree, so it does not show whether the 56 were on
  the repaired database before the touch-up.

Project report on the repaired database
---------------------------------------

``make report-checks`` on ``build/pdcch_1228/repaired.odb`` with the repair's extraction (``repaired.spef``),
with the grade's settings and ``PDCCH_PORT_REFERENCE_BY_CORNER=1``, read after the stop: utilization 51.96%, SLVT
share 1.36% of 65,480 cells, 0 banned cells and 0 SLVT four-input AOI or OAI cells near failing; the clock-tree
report fails at TT in both modes on two buffer and gate inputs over 60 ps, the worst ``clkbuf_split_12/A`` at
61.8 ps, with register clock pins at 42.9 ps at TT. The touch-up's list on the same extraction named two pins of
``clkbuf_1_1_0_g_lane[0].lane_clk`` up to 61.8 ps. This is a reading
of a database that the flow does not finish, not a project check of a release.

What this leaves
----------------

* The touch-up does not finish on release 2.0's repaired database: an incremental route there leaves spacing
  violations on kept clock wires, with or without the touch-up's change. The clock-pin mend needs either a touch-up that routes every signal net again,
  as the repair does, or one that also routes the clock nets that the violations name; neither was run.
* The port references by corner did not carry hold at FF past the repair's own route: the repair repaired hold to
  8 ps before routing every net again, and read +4.9 ps after, under the 6 ps aim. A hold repair after that route
  (or a larger margin before it) was not run. Sign-off's figure of this database is not known.
* Release 2.0 stays run r27 (stage inputs of commit 15218ea), which release 2.0's make still rebuilds with both
  settings off. Nothing of this run was committed but this record.
