Run r12: the frozen design and the kit-update ECO from an empty checkout to SIGNOFF PASS
========================================================================================

What was run
------------

Commit 0c89e18, cloned into an empty checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS="--release
--record"`` at 8 threads, started 2026-12-26 09:53. Every stage of the frozen flow ran from nothing: synthesis
159 s, floorplan 148 s, placement 447 s, clock tree 783 s, route 5,270 s, swap 184 s, repair 3,542 s, fill and
final reports 163 s, GDS 25 s (2 h 58 min to the GDS).

The sign-off command refused the pair of flags without running a check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff-frozen`` failed on that line, ran the project's checks on the final database, which all
passed, and ``make signoff`` went on to the kit update and the ECO stage (ECO repair 3,860 s, fill 169 s, GDS 27 s),
where ``make signoff-eco`` stopped on the same line and the ECO's own checks and the project's checks on the ECO
database all passed. ``make signoff`` ended at 14:19 with exit status 2, 4 h 27 min after its start, on the two
refused sign-off runs only. The frozen sign-off was then made on the
same build by ``signoff run signoff/pdcch.toml -j 8 --record`` (13:04 to 13:34, 29.7 min, alongside the ECO
stage). A release run compares its figures with a record that an earlier run wrote, so a release takes two runs
of the command: one with ``--record``, whose file is committed, and then one with ``--release``.

Verdict of the frozen design: ``SIGNOFF PASS``, 28 checks passed; not applicable: frozen, antenna (the kit has no
antenna rules), rebuilt, levels, faults, record (written by this run, not compared). Project checks at the final
database, all passed: xstate (3 of 3 cases on the RTL and 3 of 3 on the netlist), latency (12 cycles, at most 13),
scan shift (8 of 8 chains, 5,819 flops), report-checks (10 of 10 reports). The pending list was empty.

The repair stage
----------------

The route was r09's to the violation count (14,986 after the first pass of the detailed router). The repair stage
ran with the slew step of commit 41f0080 for the first time to its end::

    repair_routed: slew 345.6 ps at g_lane[1].u_clock_gate.u_icg/SE (limit 320.0): buffer at (108.1, 93.8) um from wire1178
    repair_routed: 1 buffers for pins over their slew limit on the extracted wires
    repair_routed: instances added        23   0.031%
    repair_routed: nets routed again 43
    repair_routed: routing violations 0
    [INFO DRT-0267] cpu time = 05:06:57, elapsed time = 00:43:54, memory = 26978.43 (MB), peak = 28998.05 (MB)

The five clock buffers of run r10 were put in again (the same five inputs, 60.8 to 78.1 ps at SS before). The lane
clock gate's SE pin, r10's only electrical failure (337.4 ps at SS in sign-off), is no longer the worst pin: the
worst slew in sign-off is 284.4 ps at SS (``g_lane[1].u_lane_eq.factor_g[0]$_DFF_P_/D``, limit 320 ps).

Figures
-------

.. list-table:: Run r12, frozen design, sign-off run (``build/signoff/pdcch/report.json``) unless named
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Verdict
     - ``SIGNOFF FAIL`` (electrical; lvs and drc on ``gds/wires``)
     - ``SIGNOFF PASS``
   * - Cells at synthesis, routed
     - 69,051 / 75,198
     - 69,051 / 75,199
   * - Setup WNS at SS / TT / FF, func
     - +25.9 / +116.8 / +155.7 ps
     - +25.7 / +117.5 / +155.5 ps (TNS 0)
   * - Setup WNS at SS, shift
     - +841.2 ps
     - +841.2 ps
   * - Hold WNS at SS / TT / FF, func and shift
     - +24.9 / +18.9 / +8.0 ps
     - +25.1 / +19.0 / +7.8 ps (TNS 0)
   * - Slew, capacitance (electrical)
     - 1 pin over: 337.4 ps at SS
     - 0 pins over; worst 284.4 ps at SS (320 ps), 13.44 fF (23.04 fF)
   * - Clock slew at TT: register pins (sign-off); SRAM pins, buffer inputs (``make report-checks``)
     - 45.2 ps; 27.0 ps, 49.8 ps
     - 45.2 ps; 27.0 ps, 49.8 ps (0 over 60 ps)
   * - ``core_clk`` insertion at TT, registers (``make report-checks``)
     - 216.1 to 276.0 ps
     - 216.2 to 276.1 ps (skew 59.9 ps)
   * - Clock skew, port skew (sign-off)
     - 74.5 ps, 35.8 ps
     - 74.5 ps, 35.8 ps (limit 45.2 ps)
   * - Static IR drop, VDD / VSS
     - 0.71% / 0.99%
     - 0.71% (4.99 mV) / 0.99% (6.94 mV)
   * - Power at TT, SRAMs, leakage
     - 79.1 mW, 50.1 mW, 2.2 mW
     - 79.1 mW, 50.1 mW, 2.2 mW
   * - Cell area, utilization
     - 9,238 um², 56.2%
     - 9,238 um², 56.2% (54.07% at the floorplan, ``make report-checks``)
   * - SLVT share, banned instances (``make report-checks``)
     - 5.55%, 0
     - 5.55%, 0
   * - Routing check, DRC deck, LVS
     - 0; 0 markers; ``gds/wires`` 4 shapes missing
     - 0 violations; 0 markers (77 of 384 windows); lvs 7 of 7 items
   * - Wall time of the sign-off run
     - 
     - 29.7 min

Worst paths, from the sign-off's reports (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``; shift mode at
FF gave the same list), each path's group, slack in ns, start and end, as printed by
``awk '/^Startpoint:/{s=$2} /^Endpoint:/{e=$2} /^Path Group:/{g=$3} /slack \(/{print g, $1, s, e}'`` and sorted by
slack::

    func, SS, setup
    core_clk 0.0257 u_reest.recip9[6]$_DFFE_PP_ u_reest.part10[2][43]$_DFF_P_
    core_clk 0.0272 u_reest.recip9[6]$_DFFE_PP_ u_reest.part10[2][36]$_DFF_P_
    core_clk 0.0293 g_lane[0].u_lane_eq.factor_y[67]$_DFF_P_ g_lane[0].u_lane_eq.upper4[2][20]$_DFF_P_
    func, FF, hold
    core_clk 0.0078 fft_data[40] u_writer.capture_data[40]$_DFF_P_
    core_clk 0.0087 g_grid[0].u_grid_ram.wdata[32]$_DFF_P_ g_grid[0].u_grid_ram.u_macro
    core_clk 0.0087 g_grid[0].u_grid_ram.wdata[40]$_DFF_P_ g_grid[0].u_grid_ram.u_macro

The SRAM write-data paths rest on the SRAM's typical-only view with a 10% derate, so their hold figures are
estimates.

The kit-update ECO
------------------

``make eco`` inside the same ``make signoff``: the kit update (``flow/kit_update.py``: 279 banned cells, 276 of
fractional drive and 13 SLVT four-input AOI and OAI, 10 under both rules; wire capacitance x1.10 on M1 to M3 and
x1.06 on M4 to M7 in the flow's RC and the extraction rules), then ``flow/repair_routed.tcl`` on the frozen final
database with the updated dont-use list and parasitics::

    repair_routed: before, func setup WNS at SS ps 12.9
    repair_routed: before, func hold WNS at FF ps 9.9
    repair_routed: 20 banned cells, 20 swapped, 0 without an allowed twin
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    repair_routed: func setup WNS at SS ps                    12.9         12.8
    repair_routed: instances added         1   0.001%
    repair_routed: instances resized      20   0.027%
    repair_routed: nets routed again 2
    repair_routed: routing violations 0
    [INFO DRT-0267] cpu time = 05:23:55, elapsed time = 00:47:14, memory = 26954.45 (MB), peak = 29171.66 (MB)

The updated parasitics took 12.8 ps of setup at SS from the frozen design (25.7 to 12.9 ps before the ECO's
changes): within the 20 ps margin that closure kept. No setup or hold repair was needed; one buffer mended a slew
violation on the updated parasitics. The detailed router took 47.2 minutes for the 2 nets whose pins changed,
and sign-off counted 34 nets with changed wires (``nets_rerouted``): the router also moves neighbours.

ECO checks (``make eco-checks``, inside ``make signoff-eco``)::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 1 of 75199 standard cells changed, 0.001%, limit 5%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged

The added cell is ``wire5597`` (``BUFx2_ASAP7_75t_L``); the 20 swaps of banned cells are counted apart, as the
ECO's target asks. The project's checks on the ECO database passed: xstate 3 of 3 cases on the RTL and on the
netlist, latency 12 cycles, scan shift 8 of 8 chains, report-checks 10 of 10 (SLVT 5.52%, 0 banned, clock slew at
TT 51.8 ps at buffer inputs, 47.2 ps at register pins, 27.0 ps at SRAM pins).

ECO sign-off, ``signoff run signoff/pdcch_eco.toml -j 8 --record`` (14:12 to 14:42, 29.9 min): ``SIGNOFF PASS``,
29 checks passed; not applicable: antenna, rebuilt, levels, faults, record (written). ``frozen`` passed on ports,
logic, clock tree, pins, pin order and outline (0 changes each); its figures: ``cells_added`` 1,
``cells_removed`` 0, ``cells_resized`` 20, ``cells_moved`` 0, ``nets_rerouted`` 34.

.. list-table:: Run r12, ECO database on the updated kit (``build/signoff/pdcch_eco/report.json``) against the frozen design
   :header-rows: 1

   * - Figure
     - Frozen design, installed kit
     - ECO database, updated kit
   * - Setup WNS at SS / TT / FF, func
     - +25.7 / +117.5 / +155.5 ps
     - +12.8 / +116.6 / +154.8 ps (TNS 0)
   * - Setup WNS at SS, shift
     - +841.2 ps
     - +839.8 ps
   * - Hold WNS at SS / TT / FF, func and shift
     - +25.1 / +19.0 / +7.8 ps
     - +26.9 / +20.0 / +8.6 ps (TNS 0)
   * - Worst slew, capacitance
     - 284.4 ps, 13.44 fF
     - 261.1 ps, 13.96 fF
   * - Clock slew at register pins (TT), skew, port skew
     - 45.2 ps, 74.5 ps, 35.8 ps
     - 47.2 ps, 76.5 ps, 36.2 ps
   * - Static IR drop, VDD / VSS
     - 0.71% / 0.99%
     - 0.72% (5.04 mV) / 0.99% (6.95 mV)
   * - Power at TT, SRAMs, leakage
     - 79.1, 50.1, 2.2 mW
     - 79.5, 50.1, 2.2 mW
   * - Cells placed, cell area, utilization
     - 75,199, 9,238 um², 56.2%
     - 75,200, 9,238 um², 56.2%
   * - Routing check, DRC deck, LVS
     - 0, 0, 7 of 7
     - 0, 0, 7 of 7

ECO worst paths, as above (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``)::

    func, SS, setup
    core_clk 0.0128 u_reest.recip9[6]$_DFFE_PP_ u_reest.part10[2][43]$_DFF_P_
    core_clk 0.0134 g_lane[0].u_lane_eq.factor_g[17]$_DFF_P_ g_lane[0].u_lane_eq.upper4[4][20]$_DFF_P_
    core_clk 0.0141 u_reest.recip9[6]$_DFFE_PP_ u_reest.part10[2][36]$_DFF_P_
    func, FF, hold
    core_clk 0.0086 fft_data[40] u_writer.capture_data[40]$_DFF_P_
    core_clk 0.0099 g_grid[0].u_grid_ram.wdata[40]$_DFF_P_ g_grid[0].u_grid_ram.u_macro
    core_clk 0.0102 g_grid[0].u_grid_ram.wdata[32]$_DFF_P_ g_grid[0].u_grid_ram.u_macro

Hand-off views
--------------

``make views`` on the ECO database (14:20 to 14:25): GDS, LEF, netlist, Liberty at SS, TT and FF (one OpenROAD
session a corner), SPEF for each corner (copies of one extraction with the updated rules), the standalone SDC of
each mode (``check_sdc`` passed on both: 845 and 841 commands, 2 clocks, nothing sourced, no variable or
expression), the kit-update script and ``MANIFEST.txt``. Clock latency in the Liberty views, min and max at the
smallest input transition: ``core_clk`` 245.8 and 335.2 ps at SS, 189.8 and 256.4 ps at TT, 158.3 and 212.4 ps
at FF; ``reg_clk`` 297.8 and 314.9, 216.8 and 228.4, 169.3 and 178.0 ps.

Release runs
------------

After the two records were committed (commits a632cab and 9243ac8), the release bars were applied to the same
build in run r12's checkout at commit 9243ac8, both runs side by side at 8 cores each (14:42 to 15:21)::

    signoff run signoff/pdcch.toml -j 8 --release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/pdcch_eco.toml -j 8 --release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pdcch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first release run of the frozen design at commit a632cab, alongside the ECO's detailed route, passed the same
way (29 checks). Also run on the build: ``make views-faults`` (8 bad inputs refused, the written constraints
passed) and ``make eco-checks-faults`` (8 bad inputs refused, the frozen database against itself passed). CI
(``.ci/run`` in a fresh clone at 9243ac8 with an empty HOME): 15 passed, 0 failed.

Not run: one ``make signoff SIGNOFF_FLAGS=--release`` from an empty checkout at commit 9243ac8, the release gate
as a single command.

Wall time: ``make signoff`` 4 h 27 min (09:53 to 14:19, of which 2 h 58 min to the frozen GDS and 1 h 11 min for
the kit update and the ECO); each sign-off run about 30 minutes, 39 minutes for the two release runs side by side.
