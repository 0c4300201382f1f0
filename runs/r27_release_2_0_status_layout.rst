Run r27: release 2.0 laid out again with the STATUS mend
=========================================================

What was run
------------

Release 2.0 takes the ``STATUS`` mend (``eco/status_rtl.patch``, release 1.2's sources) and the flow changes that
reach only releases 2.0 and 2.1: the shift-mode sessions time the registers behind the clock gates, and the routed
repair routes every signal net again once it has changed one. Both change the netlist or the layout, so release
2.0 is a new layout, not an ECO.

In the development checkout at 8 threads, on 2026-12-29: ``time make signoff-2.0 SIGNOFF_FLAGS=--record; echo
"exit $?"``, from 16:29 to 18:46 UTC (``real`` 137 min 23 s), with **exit status 2**: sign-off passed and one
project check failed (below). Every stage's inputs are those of commit 15218ea: the run started on the working
tree that became commits 7416be3 and 15218ea, and the routed repair's full route was written into
``flow/repair_routed.tcl`` before that stage began (the stage's stamp is taken when it starts). Release 2.1's tree
stage (``make lp-cts``) ran beside the first 25 minutes, and release 2.1's route beside the last 24.

An earlier try of the same layout, on the same stage inputs up to the routed repair, had stopped in that repair:
routing only the 43 changed nets, the router stopped twice with DRT-1231 on untouched pins
(``g_lane[0].u_demap.out_term[36]/SI``, ``g_lane[0].sum_y[2]/D``), and after 70 minutes left 131 violations, 117
of them metal spacing, between kept wires and the pins and rails of untouched cells; 70 lay at x 20 to 40 um,
y 150 to 160 um, most of them naming nets of the ``reg_clk`` delay line. Two further rounds that routed again the 27 nets those
violations named left all 131. This run gave the same figures up to that stage, and its repair routed every signal
net again from its guides instead.

Stages
------

.. list-table:: Stages of run r27 (the flow's own timing, SS and FF in one session)
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan
     - 113 s, 115 s
     - 59,444 cells; 6,332 flops to scan flops, 10 synchronizer flops kept; utilization 50.7% on the kept outline
   * - Placement
     - 291 s
     - setup WNS at SS +15.8 ps (the placement gate asks at least 4.4 ps), hold +11.2 ps at SS
   * - Clock tree, shift-mode hold
     - 454 s, 66 s
     - setup WNS at SS -4.9 ps (2 endpoints), hold at FF +13.6 ps; shift mode with the gated registers timed: 1
       endpoint under the margin before its repair, 0 after; worst register clock slew 58.2 ps at SS, 44.1 ps at TT
   * - Route
     - 2,929 s
     - 0 router violations; setup WNS at SS +6.2 ps, hold at FF +9.7 ps
   * - Swap
     - 139 s
     - 0 cells to SLVT (no endpoint under 5 ps)
   * - Repair
     - 2,587 s
     - 3 clock buffers for inputs of 71.4, 68.9 and 76.0 ps at SS, 19 hold buffers; every signal net routed again
       (66,276 wires removed), 0 violations, 0 open nets; setup +7.4 ps at SS, hold +5.6 ps at FF, shift-mode hold
       +1.1 ps at SS
   * - Final, GDS
     - 99 s, 13 s
     - setup +16.1 ps at SS, hold +5.6 ps at FF (the flow's two-corner session); the flow's TT session read hold
       -6.0 ps on ``scan_in[3]`` into ``pilot_wdata[45]/SI`` against its own port reference, where sign-off reads
       +7.6 ps at TT

Sign-off
--------

``signoff run signoff/pdcch_1228.toml -j 8 --record``: ``SIGNOFF PASS pdcch_1228: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record``, in 17 minutes. It wrote release 2.0's rows of ``runs/signoff.csv``.

.. list-table:: Sign-off figures of run r27 (``build/signoff/pdcch_1228/report.json``), against run r21
   :header-rows: 1

   * - Figure
     - Run r27
     - Run r21
   * - Setup at SS, func
     - +17.5 ps (``u_reest.recip9[1]`` to ``u_reest.part10[0][99]``); TT +93.9 ps, FF +128.0 ps
     - +28.6 ps
   * - Hold, func: SS, TT, FF
     - +10.1, +7.6 and +3.5 ps, each on ``scan_in[3]`` into ``pilot_wdata[45]/SI``
     - +20.9, +14.3 and +7.3 ps
   * - Hold, shift: SS, TT, FF
     - +1.1 ps (``core_ack`` into ``u_bridge.u_ack_sync.meta``), +6.3 ps, +3.5 ps
     - as func
   * - Clock slew at TT (register pins), port skew at SS
     - 43.2 ps; 40.4 ps against 40.69 ps
     - 57.6 ps; 37.2 ps
   * - Static IR drop
     - VSS 1.09% (7.66 mV), VDD 0.81% (5.65 mV)
     - VSS 1.09%, VDD 0.77%
   * - Power at TT over the workload
     - 85.74 mW (SRAMs 55.38 mW, clock 5.91 mW, leakage 2.14 mW)
     - 85.6 mW
   * - Cells: synthesized, placed; cell area
     - 59,444 and 65,415; 8,487 um²
     - 59,375 and 65,355; 8,476 um²
   * - Routing, DRC, LVS
     - 0 violations, 0 opens; 0 markers in the judged rules (77 of 384 windows); 7 of 7
     - the same
   * - Function
     - bench 16 of 16, gate-level 24 of 24, coverage 100%, mutants 28 of 30 and 18 of 20 (survivors 5, 14, 95,
       104); ``rtl``: 442 of 20,366 compare points rest on 20,000 random cycles
     - bench 15 of 15, gate-level 22 of 22, the same mutant figures

Project checks
--------------

``make grade-checks`` after the sign-off: xstate 3 of 3 on the RTL and the netlist, latency 13 cycles, scan 8 of 8
chains with 6,332 flops, utilization 51.96%, SLVT share 1.58%, 0 banned cells, 0 SLVT four-input AOI or OAI cells
near failing, pins and outline as in release 1.1: pass. **``report-checks`` fails** its clock-tree report at TT in
both modes: two clock buffer inputs on the net ``clknet_1_1_0_g_lane[0].lane_clk`` read 62.3 ps
(``clkbuf_split_12/A``) and 62.0 ps (``clkbuf_split_11/A``) against the specification's 60 ps (70.6 ps at SS).
Sign-off's ``clocks`` judges register clock pins, whose worst is 43.2 ps.

Cause: the routed repair judges clock inputs on the wires before it routes again (66 ps at SS for the speed grade),
and these two were under that; routing every net again lengthened that net's wires. In a scratch session on the
final database at TT, the driver ``clkbuf_1_1_0_g_lane[0].lane_clk`` swapped from ``BUFx12f`` LVT to its SLVT twin
gave 60.2 and 59.9 ps, not enough to keep: the wire's resistance sets the edge. The next layout of the grade
should judge the clock inputs once more after the full route, or buffer them from a lower figure before it.

Rebuild check
-------------

``runs/r27/release_2_0.sha256`` holds this build's synthesized and final netlists, DEF and SPEF (but for its date
line), written by ``scripts/rebuild/release_2_0_sums.sh``; ``make release-2.0-check`` now compares with it. Run
on this same build it passes 4 of 4, which shows only that the file was written from it. A rebuild from an empty
checkout has not run. ``runs/r27/routed.png`` is ``flow/final.tcl``'s picture, reduced as the runs table says.

What is open
------------

* ``report-checks``: the two clock buffer inputs above, a miss of this layout (run r21 passed it).
* Hold at FF is +3.5 ps, under the 6 ps that the specification keeps for timing inside a parent (run r21: +7.3
  ps), and shift-mode hold at SS +1.1 ps on a synchronizer's first stage.
* The release gate (``SIGNOFF_FLAGS=--release`` from an empty checkout) and the hand-off views of this layout have
  not run; the integration notes' release 2.0 figures are run r21's.
