Run r12: the frozen design from an empty checkout to SIGNOFF PASS
=================================================================

What was run
------------

Commit 0c89e18, cloned into an empty checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS="--release
--record"`` at 8 threads, started 2026-12-26 09:53. Every stage of the frozen flow ran from nothing: synthesis
159 s, floorplan 148 s, placement 447 s, clock tree 783 s, route 5,270 s, swap 184 s, repair 3,542 s, fill and
final reports 163 s, GDS 25 s (2 h 58 min to the GDS).

The sign-off command refused the pair of flags without running a check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff-frozen`` failed on that line, ran the project's checks on the final database, which all
passed, and ``make signoff`` went on to the kit update and the ECO stage. The frozen sign-off was then made on the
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
