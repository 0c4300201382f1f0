Runs
====

Each run that decided something has a record beside this table. Placement figures are from the flow's own
reports at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and estimated wires, routed figures from the
sign-off run on extracted wires, both with 5% derates and 27 ps of setup uncertainty. Paths through the SRAMs rest
on their typical-only view with a 10% derate, so they are estimates. Commits marked "+" ran on the working tree
above that commit.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - LANES
     - Cells (synthesis / placed)
     - Utilization
     - WNS / TNS at SS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - Std-cell area
   * - r01_place_lanes4
     - 2026-12-25
     - before 4026b02
     - placement
     - 4
     - 92,241 / 94,457
     - 55%
     - +5.8 ps / 0 ps
     - +10.6 ps / not timed
     - 0
     - not run
     - 11,530 um²
   * - r02_place_lanes2
     - 2026-12-25
     - 404c7c1
     - placement
     - 2
     - 67,735 / 68,832
     - 52.6% start, 54.5% placed
     - -3.1 ps / -19.5 ps
     - +10.2 ps / not timed
     - 0
     - not run
     - 8,624 um²
   * - r03_first_full_flow
     - 2026-12-25
     - 70ebbbc +
     - sign-off
     - 2
     - 67,735 / 73,941
     - 55.7%
     - +0.3 ps / 0 ps
     - func +25.0 / -1.6 ps, shift -8.1 / -8.3 ps
     - 0
     - router 0, deck 239 beyond stock
     - 9,090 um²
   * - r04_frozen_full_pass
     - 2026-12-25
     - ffaf1be
     - sign-off (``SIGNOFF FAIL``: slew at SS)
     - 2
     - 69,933 / 75,933
     - 53.1% start, 56.2% final
     - +0.035 ps / 0 ps
     - func +25.7 / +8.2 ps, shift +19.1 / +5.5 ps
     - 0
     - router 0, deck 0 beyond stock
     - 9,272 um²
   * - r05_route_slew_margin
     - 2026-12-25
     - 983f9c1
     - sign-off (``SIGNOFF FAIL``: setup at SS)
     - 2
     - 69,933 / 76,118
     - 53.1% start, 56.3% final
     - -9.3 ps / -9.3 ps
     - func +26.8 / +8.5 ps, shift +19.0 / +5.6 ps
     - 0
     - router 0, deck 0 beyond stock
     - 9,296 um²
   * - r05_kit_update_delta
     - 2026-12-25
     - 96be69d
     - timing of r05's routed database on the updated kit
     - 2
     - 69,933 / 76,118
     - 56.3% final
     - -39.5 ps / -95.9 ps (kit: -9.3 / -9.3 ps)
     - func +28.3 / +10.0 ps, shift +27.0 / +9.3 ps
     - 
     - 
     - 
   * - r06_tree_and_margins
     - 2026-12-25
     - 129da9f
     - global route repair (stopped)
     - 2
     - 69,067 / 77,233
     - 52.9% start, 57% after the tree
     - -47.9 ps / -1,705.5 ps after the tree
     - func +32.0 / +14.0 ps after the tree
     - 
     - not run
     - 9,367 um² after the tree
   * - r07_grid_m7
     - 2026-12-25
     - 799fbfa
     - detailed route (``DRT-0255``)
     - 2
     - 69,067 / 75,631
     - 52.9% start
     - -24.8 ps after the tree, +6.5 ps after the global route repair
     - func +32.0 / +14.0 ps after the tree
     - 0
     - stopped
     - 
   * - r08_closure_attempt
     - 2026-12-26
     - 0c657aa
     - sign-off (``SIGNOFF FAIL``: routing, drc, lvs)
     - 2
     - 69,051 / 75,880
     - 52.9% start, 56.3% final
     - +13.5 ps / 0 ps
     - func +18.2 / +4.2 ps, shift +1.3 / +4.2 ps
     - 0
     - router 0; sign-off's routing check 15 of 20 rules failed; deck 28,995 markers
     - 9,286 um²
   * - r09_clean_run
     - 2026-12-26
     - ed9ab61, ff7f552 from the GDS stage
     - sign-off (``SIGNOFF FAIL``: lvs on its pending row only, electrical; routing and drc open)
     - 2
     - 69,051 / 75,176
     - 52.9% start, 56.1% final
     - +29.3 ps / 0 ps
     - func +25.6 / +6.6 ps, shift +25.6 / +6.6 ps
     - 0
     - router 0; sign-off's routing check 33,004, deck 28,559 markers (the swap stage's extracted wires)
     - 9,235 um²
   * - r10_repair_stage
     - 2026-12-26
     - 302802e (swap), bb45573 (repair), 41f0080 (final, GDS, sign-off); r09's build
     - sign-off (``SIGNOFF FAIL``: electrical, lvs and drc on ``gds/wires``)
     - 2
     - 69,051 / 75,198
     - 52.9% start, 56.2% final
     - +25.9 ps / 0 ps
     - func +24.9 / +8.0 ps, shift +24.9 / +8.0 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r12_clean_run
     - 2026-12-26
     - 0c89e18, empty checkout
     - sign-off of the frozen design and of the ECO database on the updated kit (both ``SIGNOFF PASS``, with ``--record`` and with ``--release``, on the build of ``make signoff``)
     - 2
     - 69,051 / 75,199
     - 52.9% start, 56.2% final
     - +25.7 ps / 0 ps
     - func +25.1 / +7.8 ps, shift +25.1 / +7.8 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r13_release_run
     - 2026-12-26
     - efffb1e, empty checkout
     - ``make signoff SIGNOFF_FLAGS=--release``, cut by a machine stop after the ECO's GDS: frozen design ``SIGNOFF PASS`` with the release bars, project checks passed; ECO sign-off not reached
     - 2
     - 69,051 / 75,199
     - 52.9% start, 56.2% final
     - +25.7 ps / 0 ps
     - func +25.1 / +7.8 ps, shift +25.1 / +7.8 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r15_release_run
     - 2026-12-26
     - 6a3371e, empty checkout (release 1.0)
     - ``make signoff SIGNOFF_FLAGS=--release``: frozen design and ECO database both ``SIGNOFF PASS`` with the release bars, every project check passed, exit status 0 after 3 h 18 min
     - 2
     - 69,051 / 75,199
     - 52.9% start, 56.2% final
     - +25.7 ps / 0 ps
     - func +25.1 / +7.8 ps, shift +25.1 / +7.8 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r16_ack_eco
     - 2026-12-27
     - fe41933+ on run r15's build (release 1.1's functional ECO)
     - ``make ack-eco`` on release 1.0's kit-update ECO database, then ``signoff run signoff/pdcch_ack_eco.toml --record``: ``SIGNOFF PASS``, 30 checks; 4 cells added, 2 removed (0.008%); views of both releases compared
     - 2
     - 68,054 / 75,202
     - 56.2% final
     - +12.9 ps / 0 ps
     - func +26.8 / +8.6 ps, shift +26.8 / +8.6 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r17_release_run
     - 2026-12-27
     - 4d911d6, empty checkout (release 1.1 candidate)
     - ``make signoff SIGNOFF_FLAGS=--release``, stopped in the functional ECO's repair stage: frozen design and kit-update ECO ``SIGNOFF PASS`` with the release bars, project checks passed, both databases those of run r15; functional ECO not signed off
     - 2
     - 69,051 / 75,199
     - 52.9% start, 56.2% final
     - +25.7 ps / 0 ps
     - func +25.1 / +7.8 ps, shift +25.1 / +7.8 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r18_release_run
     - 2026-12-27
     - 834097e, empty checkout (release 1.1)
     - ``make signoff SIGNOFF_FLAGS=--release``, 5 h 2 min: frozen design (29 checks), kit-update ECO (30) and functional ECO (31) ``SIGNOFF PASS`` with the release bars, project checks passed; all three databases those of runs r15 and r16
     - 2
     - 68,054 / 75,202
     - 56.2% final
     - +12.9 ps / 0 ps
     - func +26.8 / +8.6 ps, shift +26.8 / +8.6 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r20_grade_first_run
     - 2026-12-27
     - 61d9c42 to 13f929e, development checkout (speed grade)
     - repair of the routed database, stopped on hold at FF (the SRAM inputs)
     - 2
     - 59,375 / 60,669
     - 52.7% start
     - placed +16.5 ps / 0 ps at 813.8 ps; routed +11.2 ps
     - routed: func +21.3 / +3.6 ps
     - 0
     - router 0; no final database
     - not measured
   * - r21_grade_record_run
     - 2026-12-27
     - 0ac20e3 (flow), bd1937a+ (repair again, recorded sign-off)
     - sign-off recorded (``SIGNOFF PASS``), views
     - 2
     - 59,375 / 65,355 final
     - 54.1% final
     - +28.6 ps / 0 ps at 813.8 ps
     - func +20.9 / +7.3 ps, shift +20.9 / +7.3 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 8,476 um²
   * - r22_release_run
     - 2026-12-27
     - 1312d26, empty checkout (release 2.0 gate)
     - release gate (``SIGNOFF PASS``, exit status 0, 1 h 57 min)
     - 2
     - 59,375 / 65,355 final
     - 54.1% final
     - +28.6 ps / 0 ps at 813.8 ps
     - func +20.9 / +7.3 ps, shift +20.9 / +7.3 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 8,476 um²
   * - r23_release_1x_rebuild
     - 2026-12-28
     - 3d20677, empty checkout (releases 1.0 and 1.1 with release 2.0's flow files)
     - ``make signoff-1.1 SIGNOFF_FLAGS=--release``, exit status 0, 4 h 21 min: frozen design (29 checks), kit-update ECO (30) and functional ECO (31) ``SIGNOFF PASS`` with the release bars, project checks passed; ``make release-1x-check`` 11 of 11 files byte for byte run r18's
     - 2
     - 68,054 / 75,202
     - 56.2% final
     - +12.9 ps / 0 ps
     - func +26.8 / +8.6 ps, shift +26.8 / +8.6 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,238 um²
   * - r24_lp_first_attempt
     - 2026-12-28
     - a0e1aee
     - ``make lp-flow`` to GDS, both release 2.1 configurations signed off without ``--record``: ``SIGNOFF FAIL`` on slack (setup -9.2 ps at SS on the west inputs), clocks (60.449 ps at TT) and record; power met (workload 35.78 mW, idle 3.37 mW)
     - 2
     - 57,268 / 64,974
     - 54.1% final
     - -9.2 ps / 52 endpoints
     - func +29.5 / +5.2 ps, shift +29.5 / +5.2 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 8,492 um²
   * - r25_release_2_0_rebuild
     - 2026-12-28
     - a0e1aee, empty checkout (release 2.0 with release 2.1's first flow files)
     - ``make grade-flow`` to GDS (interrupted and resumed, see its record); ``make release-2.0-check`` 4 of 4 files byte for byte run r21's; release 2.0's idle power 67.79 mW; sign-off not run
     - 2
     - 59,375 / 65,355
     - as r21
     - as r21
     - as r21
     - 0
     - as r21
     - as r21
   * - r26_lp_second_attempt
     - 2026-12-28
     - c1eb6ea
     - ``make lp-flow`` from run r24's placement with the second attempt's changes: stopped in the routed repair with 246 routing violations, no final database, not signed off
     - 2
     - 57,268 / not final
     - not final
     - +4.5 ps / 0 ps (the repair's own timing)
     - func +15.9 / -7.7 ps (the repair's own timing)
     - 0
     - router 246 violations
     - not final
   * - r27_release_2_0_status_layout
     - 2026-12-29
     - 15218ea (stage inputs)
     - release 2.0 laid out again with the ``STATUS`` mend, ``SIGNOFF PASS`` recorded; ``make report-checks`` fails (2 clock buffer inputs at 62.3 and 62.0 ps at TT)
     - 2
     - 59,444 / 65,415 final
     - 54.1% final
     - +17.5 ps / 0 ps at 813.8 ps
     - func +10.1 / +3.5 ps, shift +1.1 / +3.5 ps
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 8,487 um²
   * - r28_lp_third_attempt
     - 2026-12-29
     - 15218ea (stage inputs)
     - release 2.1's third attempt, to sign-off: ``SIGNOFF FAIL`` on ``electrical`` alone (``u_idle_gate.u_icg/SE`` 327.0 ps at SS against 320 ps); ``make lp-checks`` passes
     - 2
     - 57,205 / 65,008 final
     - 54.1% final
     - +2.5 ps / 0 ps at 813.8 ps
     - +24.5 / +5.3 ps in both modes
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 8,484 um²
   * - r29_lp_touchup
     - 2026-12-30
     - 54b56be (stage inputs)
     - run r28's repaired database through the new touch-up (one buffer at the idle gate's ``SE``), ``SIGNOFF PASS`` in both configurations recorded; ``make lp-checks`` passes
     - 2
     - 57,205 / 65,009 final
     - 54.1% final
     - +1.5 ps / 0 ps at 813.8 ps
     - +24.5 / +5.3 ps in both modes
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 8,484 um²
   * - r30_release_1x_rebuild
     - 2026-12-30
     - 9c81460 (stamps unchanged at 4be8c2b)
     - releases 1.0 and 1.1 rebuilt from an empty build folder (without their sign-offs): ``make release-1x-check`` 11 of 11 as run r18; release 1.2's edit checked on the rebuilt database
     - 2
     - 68,054 / 75,202 final (release 1.1)
     - as r18
     - as r18
     - as r18
     - 0
     - router 0
     - as r18
   * - r31_release_2_0_port_references
     - 2027-01-01
     - 78720fe+, then the make files of 54337cc
     - release 2.0 with the touch-up, stopped in the routed repair; then with port references by corner (``GRADE_PORT_REFERENCE_BY_CORNER=1``), stopped in the routed repair
     - 2
     - 59,444 / -
     - as r27
     - routed +6.2 ps, then +19.9 ps (flow's reading)
     - routed +9.7 ps at FF, then +9.9 ps (flow's reading)
     - 0
     - router 0
     - -
   * - r32_release_1_2_status_eco
     - 2027-01-01
     - 78720fe+
     - release 1.2 built on release 1.1's database rebuilt from an empty build folder (``release-1x-check`` 11 of 11 as run r18), signed off (``SIGNOFF PASS pdcch_status_eco`` with ``--record``) with every project check
     - 2
     - 69,634 / 75,248
     - 54.07% at the floorplan
     - +12.8 ps / 0 ps
     - +26.9 / +8.9 ps in both modes
     - 0
     - router 0; sign-off's routing check 0, deck 0 markers
     - 9,243 um²
   * - r33_release_2_0_touchup
     - 2027-01-01
     - b98ce67 with ``TOUCHUP=1 GRADE_PORT_REFERENCE_BY_CORNER=1``
     - release 2.0 with the touch-up and port references by corner: stopped with an error in the touch-up, whose route left 56 metal spacing violations on clock nets it did not route; no final database, not signed off
     - 2
     - 59,444 / not final
     - not final
     - +20.2 ps / 0 ps (the repair's own timing)
     - func +19.4 / +4.9 ps, shift +1.4 / +4.9 ps (the repair's own timing)
     - 0
     - router 0 after the repair, 56 after the touch-up
     - not final

Run r14 (``r14_eco_scratch_route.rst``) was an experiment on run r12's build, not a flow run: the ECO's two
changed nets routed in a scratch session with every other net held special, 4 min 24 s and 5.12 GB against the
stage's 47 min and 29 GB. The flow does not use it.

Run r19 (``r19_grade_cone_study.rst``) was a study on run r18's build, not a flow run: release 1.1's worst cones
timed at the speed grade's 813.8 ps as built, with every cell on SLVT, and resized, which decided the grade's RTL
changes.

``placed.png`` (run r02) and ``routed.png`` (run r12) are written by the flow (``flow/place.tcl`` and
``flow/final.tcl``, ``save_image``) and reduced with ImageMagick before they are committed: ``placed.png`` to
640 pixels wide, ``routed.png`` by ``convert -resize 75% -colors 64 PNG8:``. ``signoff.csv`` is written by
``signoff run --record``.
