Run r21: the speed grade's final database and its recorded sign-off
=====================================================================

What was run
------------

In the development checkout at 8 threads, on the updated kit, with ``core_clk`` at 813.8 ps, on 2026-12-27:

1. ``make grade-flow`` at commit 0ac20e3. Synthesis, placement and the tree were run r20's last ones (commit
   13f929e, each SRAM's clock buffer one tree level higher), so the run began at the route stage: route, post-route
   swap, repair of the routed database with release 1.x's clock-slew figure (60 ps at SS), final stage and GDS.
2. ``signoff run signoff/pdcch_1228.toml -j 8 --out`` into a scratch folder on that database (not a recorded run).
3. ``make grade-flow`` again with the repair's clock-slew figure at 66 ps at SS, which redid the repair, the final
   stage and the GDS from the same swapped database.
4. ``make signoff SIGNOFF_FLAGS=--record``, which found the flow up to date, signed off with ``--record`` and ran
   the project's checks (``make grade-checks``), 22 min 49 s, exit status 0.
5. ``make views`` (release 2.0) and ``make views-compare`` on the same build.

Steps 3 to 5 ran on the files of commit bd1937a, before they were committed (the configuration fix of commit
f5cb380, the grade's clock-slew figure of commit d0a702d and the views and stamp changes of commit bd1937a). The
figures in ``runs/signoff.csv`` (commit 1312d26) are those of step 4.

Route and swap
--------------

The route stage took 2,022 s: global route 10 s, its repair to 189 s, antennas to 204 s and detailed route to
1,999 s, with 0 violations and a peak of 26.6 GB. On the extracted wires the routed database had +22.0 ps of
setup at SS and +5.4 ps of hold at FF; run r20's tree had +11.2 and +3.6 ps at the same point. The post-route
swap (116 s) found no endpoint under its 5 ps target and swapped no cell.

Repair of the routed database
-----------------------------

.. list-table:: Repair stage, from the same swapped database, figures of the stage's own timing (SS and FF in one session)
   :header-rows: 1

   * - Clock-slew figure at SS
     - Clock repeaters
     - Hold buffers
     - Nets routed again
     - Setup at SS
     - Hold at FF
     - Sign-off's hold at FF
     - Time
   * - 60 ps (release 1.x's)
     - 2
     - 23
     - 50
     - +22.0 to +22.8 ps
     - +5.4 to +2.8 ps
     - +0.6 ps (``fft_data[47]``)
     - 1,658 s
   * - 66 ps
     - 0
     - 1
     - 2
     - +22.0 to +22.0 ps
     - +5.4 to +8.4 ps
     - +7.3 ps (``fft_data[60]``)
     - 1,849 s

With 60 ps, the stage buffered the inputs of ``clkbuf_split_7`` and ``clkbuf_split_12``, at 65.4 and 63.5 ps at
SS. At TT these inputs read 57.6 and 56.3 ps without the buffers, under the specification's 60 ps. Each buffer
added about 19 ps at FF to a quarter of the tree, which holds the west capture registers, so the west inputs lost
that much hold: sign-off's worst path at FF was ``fft_data[47]`` at +0.6 ps, three hold buffers in front of its
capture register, whose clock came through the new ``clkbuf_repeat_15396``. The grade's repair now buffers only
inputs over 66 ps at SS, about 58 ps at TT by the ratio of these two inputs (``GRADE_REPAIR_CLOCK_SLEW_PS`` in
``mk/grade.mk``; release 1.x keeps 60 ps). ``make report-checks`` holds every pin of the tree to 60 ps at TT, and
passed at 57.6 ps.

The first sign-off run (step 2) gave ``SIGNOFF FAIL``: besides the record, which had no row yet, the power and IR
checks could not find their workload run, because the common configuration named ``test=workload`` and the
grade's bench runs carry ``period_ns=0.8138``. Each release's part now names its own run (commit f5cb380).
Every other check passed on that database.

The stage's own timing and sign-off disagree at the west inputs: the constraints take the port budgets' reference
register at the layout's mean clock arrival, and with SS and FF loaded in one session (as every flow stage does)
that register is one near the mean at both corners, while sign-off times one corner a session. On the first
repair's database the reference register's early clock latency at FF was 185.6 ps with SS and FF loaded and
166.1 ps in an OpenSTA session with FF alone, and sign-off's own register read 176.5 ps, so ``fft_data[47]``
had +9.7, -9.7 and +0.6 ps. This is listed as a known weakness; sign-off's figure is the one that counts.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record``::

    SIGNOFF PASS pdcch_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_lanes=2 bench_load_cycles=864 bench_coreset_cycles=3489 synth_cells=59375 die_area_um2=38323
    core_area_um2=36616 cell_area_um2=8476.1 wire_length_um=4.1728e+05 power_mw=85.639 period_ns=0.8138
    setup_slack_ns=0.028634 hold_slack_ns=0.007303 timed_endpoints=27702 exceptions=10 excepted_endpoints=330
    max_delays_ns=0.8 pass_fill_cycles=11

.. list-table:: Sign-off's slack, release 2.0 (this run, 813.8 ps) and release 1.1 (run r18, 904.2 ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +28.6 ps (+12.9)
     - +112.6 ps (+115.8)
     - +146.9 ps (+154.8)
   * - Setup, shift
     - +737.5 ps (+839.8)
     - +757.1 ps (+859.1)
     - +768.6 ps (+870.4)
   * - Hold, func
     - +20.9 ps (+26.8)
     - +14.3 ps (+20.0)
     - +7.3 ps (+8.6)
   * - Hold, shift
     - +20.9 ps (+26.8)
     - +14.3 ps (+20.0)
     - +7.3 ps (+8.6)

The worst hold paths at FF are the west input ``fft_data[60]`` (+7.3 ps), ``scan_in[5]`` and ``scan_in[4]`` into
scan inputs of the estimate SRAM's write-data registers (+8.0 and +8.4 ps) and ``est_second[43]`` into
``est_first[43]`` (+8.4 ps). Hold at FF keeps the 6 ps asked for timing inside a parent, with 1.3 ps to spare.

.. list-table:: Other figures of sign-off, release 2.0 against release 1.1 (run r18)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1
   * - Synthesized, placed cells
     - 59,375, 65,355
     - 68,054, 75,202
   * - Registers, cell area, utilization
     - 6,340, 8,476 um², 54.1%
     - 5,829, 9,238 um², 56.2%
   * - Power at TT over the workload run
     - 85.6 mW: SRAMs 55.4, clock 5.8, registers 11.0, logic 13.5; leakage 2.15
     - 79.5 mW: SRAMs 50.1, clock 4.9, registers 9.2, logic 15.3; leakage 2.17
   * - Energy and time of the workload run
     - 1,046.7 nJ in 12.22 us
     - 1,075.2 nJ in 13.52 us
   * - Static IR drop, worst rail
     - 7.66 mV, 1.09%
     - 6.95 mV, 0.99%
   * - Clock skew, latency, register clock slew (sign-off)
     - 87.4 ps, 326.6 ps, 45.5 ps
     - 76.5 ps, 313.3 ps, 47.2 ps
   * - Port register skew at SS
     - 37.2 ps
     - 36.1 ps
   * - Wire length
     - 417,276 um
     - 458,805 um
   * - Mutants, control mutants
     - 93.3%, 90%
     - 93.3%, 90%

The SRAMs take more power because they are clocked 10% faster; they carry the current at the 2 mW a macro or more
of the specification's IR condition (55.4 mW for 16 macros).

Project checks
--------------

``make grade-checks`` in the same command::

    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 13 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 6330 flops
    PASS utilization: utilization 51.95%
    PASS slvt_share: SLVT 2.11% of 65355 cells, limit 35%
    PASS banned_cells: 0 banned instances
    PASS slvt_aoi_oai: 0 SLVT four-input AOI and OAI cells within 45.0 ps of failing
    PASS clock_tree_func_TT: worst clock slew 57.6 ps, 0 pins over the limit
    PASS report-checks: 10 of 10 reports
    PASS pins: 278 pins and the outline as in scripts/pins/pins_release_1.1.txt

Cells by threshold voltage: LVT 59,363 (90.8%), RVT 4,615 (7.1%), SLVT 1,377 (2.1%).

Clock tree
----------

.. list-table:: ``core_clk`` tree at TT, func mode (``make report-checks``), against release 1.1 (run r18)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1
   * - Insertion delay at the registers
     - 218.2 to 286.8 ps, mean 246.6, skew 68.6 ps
     - 219.0 to 280.3 ps, mean 245.9, skew 61.3 ps
   * - Insertion delay at the 16 SRAMs
     - 204.5 to 214.1 ps, mean 208.7, skew 9.5 ps
     - 220.3 to 253.8 ps, mean 231.1, skew 33.5 ps
   * - Worst slew, register clock pins
     - 45.5 ps
     - 47.2 ps
   * - Worst slew, any pin of the tree
     - 57.6 ps (``clkbuf_split_7/A``)
     - 51.8 ps (``clkbuf_split_9/A``)
   * - Hold buffers in the database
     - 3,750
     - 3,791
   * - Hold buffers on the 109 west inputs' paths at FF
     - 333: 1 input with none, 2 with one, 22 with two, 49 with three, 35 with four
     - 396: 5 inputs with two, 30 with three, 74 with four

At SS the registers' insertion delay is 287.0 to 382.2 ps (skew 95.2 ps) and the SRAMs' 272.6 to 284.4 ps; at FF
179.1 to 232.3 ps (skew 53.1 ps) and 166.0 to 174.1 ps. The west inputs' count comes from a scratch OpenSTA
session that counts the ``hold*`` cells on each west input's worst hold path at FF, on this database and on run
r18's; it is not a project check. The stretched trunk above the split drivers is still there: its two slowest
inputs are 57.6 and 56.3 ps at TT, close to the limit, and are the reason for the repair's clock-slew figure above.

Views
-----

``make views`` built release 2.0's views in 2 min 27 s. ``make views-compare`` against release 1.1's views::

    pdcch.gds        differs in 2411551 of 2431810 lines
    pdcch.lef        identical
    pdcch.v          differs: 282673 instances added, 267784 removed, 78220 of another master, of 483190
    pdcch_SS.lib     1348 of 1354 tables differ; 271 pins by more than 0.5, the other 1 by at most 0.064
    pdcch_TT.lib     1348 of 1354 tables differ; 270 pins by more than 0.5, the other 2 by at most 0.495
    pdcch_FF.lib     1348 of 1354 tables differ; 270 pins by more than 0.5, the other 2 by at most 0.431
    pdcch_SS.spef    differs: 65290 nets of other capacitance, 971 added, 10822 removed, of 76112
    pdcch_func.sdc   differs in 548 of 870 lines, values too
    pdcch_shift.sdc  differs in 545 of 858 lines, values too
    kit_update.py    identical

The LEF, with every pin and the outline, is the same file as release 1.1's. Both standalone SDC files passed
``scripts/views/check_sdc.tcl``, and the functional one has ``core_clk`` at 813.8 ps.

``runs/r21/routed.png`` is the final database, written by ``flow/final.tcl`` and reduced with ImageMagick
(``convert -resize 75% -colors 64 PNG8:``).
