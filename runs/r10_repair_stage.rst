Run r10: run r09's routed database through the fixed swap stage and the new repair stage
========================================================================================

What was run
------------

``make signoff-frozen SIGNOFF_FLAGS=--record`` at 8 threads in run r09's checkout and build folder, from the
stage that changed: the swap stage at commit 302802e (extraction in a session of its own), the new repair stage
at commit bb45573 (``flow/repair_routed.tcl`` on the routed wires with the installed kit, clock inputs over 60 ps
at SS buffered halfway), then fill, GDS, the whole sign-off run and the project's checks at commit 41f0080, which
changes only the repair stage's slew step (not run here) and documents. Synthesis, floorplan, placement, the
clock tree and the route are r09's. A first start of the repair stage, without the clock step, was stopped in
its detailed route.

Verdict: ``SIGNOFF FAIL``, 25 checks passed, routing (0 violations) and the DRC deck (0 markers) among them;
failed: electrical (one pin over the slew limit), and lvs and drc on one item each, ``gds/wires``: 4 M2 shapes of
the database missing from the GDS. Every project check passed: xstate, latency (12 cycles), the scan shift of 8
chains, and the 10 layout reports, the clock-tree report at TT among them (worst clock pin 49.8 ps). The pending
list was empty.

Repair stage: the router's own lines
------------------------------------

The stage changed the pins of 41 nets (22 instances added, 0.029% of the standard cells: 5 clock buffers and 17
from the setup, slew and hold repair), destroyed only their wires and routed them again after an incremental global
route of those nets. The detailed router still visits the whole block in its first passes
(``build/pdcch/log/repair.log``)::

    [INFO DRT-0267] cpu time = 00:43:17, elapsed time = 00:05:39, memory = 3756.75 (MB), peak = 3780.50 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0267] cpu time = 02:25:47, elapsed time = 00:19:38, memory = 27060.16 (MB), peak = 28623.27 (MB)
    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 05:26:21, elapsed time = 00:46:29, memory = 27484.41 (MB), peak = 29668.42 (MB)

46.5 minutes and 29.7 GB for 41 nets: the stage is kept, since the ECO needs the same step, but each round costs
about as much as half a route stage.

.. list-table:: The repair stage's own timing on extracted wires (``repair_routed_timing.txt``)
   :header-rows: 1

   * - Figure
     - Before (swap stage's database)
     - After
   * - Setup WNS at SS / FF, func
     - +29.3 / +154.0 ps
     - +25.9 / +154.0 ps
   * - Hold WNS at SS / FF, func
     - +25.6 / +7.6 ps
     - +24.9 / +8.7 ps
   * - Hold WNS at SS / FF, shift
     - +32.6 / +7.6 ps
     - +32.0 / +7.5 ps
   * - Slew violations
     - 1
     - 1

The clock step put buffers halfway to five clock inputs over 60 ps at SS::

    repair_routed: clock input clkbuf_3_0_0_core_clk_regs/A at 71.7 ps: buffer at (38.6, 87.6) um from clkbuf_2_0_0_core_clk_regs
    repair_routed: clock input clkbuf_macro_5/A at 60.8 ps: buffer at (79.1, 62.2) um from clkbuf_3_1_0_core_clk_regs
    repair_routed: clock input clkbuf_macro_9/A at 62.6 ps: buffer at (84.9, 62.1) um from clkbuf_3_1_0_core_clk_regs
    repair_routed: clock input clkbuf_split_4/A at 62.6 ps: buffer at (81.9, 64.3) um from clkbuf_3_1_0_core_clk_regs
    repair_routed: clock input clkbuf_split_5/A at 78.1 ps: buffer at (39.7, 66.7) um from clkbuf_2_0_0_core_clk_regs

``repair_design`` did not mend the slew violation, the lane clock gate's SE pin at 337.4 ps: it judges each net
on its own placement estimate, not on the extracted wires. The stage now buffers each pin still over its limit
on the extracted wires (commit 41f0080), which r10 did not run.

Figures
-------

.. list-table:: Run r10, sign-off run (``build/signoff/pdcch/report.json``) unless named
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Cells at synthesis, routed
     - 69,051 / 75,176
     - 69,051 / 75,198
   * - Setup WNS at SS / TT / FF, func
     - +29.3 / +117.8 / +155.6 ps
     - +25.9 / +116.8 / +155.7 ps (TNS 0)
   * - Setup WNS at SS, shift
     - +841.2 ps
     - +841.2 ps
   * - Hold WNS at SS / TT / FF, func and shift
     - +25.6 / +19.7 / +6.6 ps
     - +24.9 / +18.9 / +8.0 ps
   * - Clock slew at TT: register pins (sign-off); SRAM pins, buffer inputs (``make report-checks``)
     - 45.2 ps; 27.1 ps, 74.7 ps (2 over 60 ps)
     - 45.2 ps; 27.0 ps, 49.8 ps (0 over)
   * - ``core_clk`` insertion at TT, registers (``make report-checks``)
     - 216.3 to 275.6 ps
     - 216.1 to 276.0 ps (skew 59.9 ps)
   * - Clock skew, port skew (sign-off)
     - 70.5 ps, 35.7 ps
     - 74.5 ps, 35.8 ps (limit 45.2 ps)
   * - Static IR drop, VDD / VSS
     - 0.99% (VSS)
     - 0.71% (5.0 mV) / 0.99% (6.9 mV)
   * - Power at TT, SRAMs, leakage
     - 79.1 mW, 50.1 mW
     - 79.1 mW, 50.1 mW, 2.2 mW
   * - Cell area, utilization
     - 9,235 um², 56.1%
     - 9,238 um², 56.2%
   * - SLVT share, banned instances (``make report-checks``)
     - not read
     - 5.55%, 0
   * - Routing check, DRC deck
     - 33,004 violations; 28,559 markers
     - 0; 0
   * - ``gds/wires`` (lvs and drc)
     - passed
     - 4 M2 shapes missing
   * - Slew (electrical)
     - 1 pin over 320 ps
     - the same pin, 337.4 ps at SS

Worst paths, from the sign-off's reports (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``; shift mode at
FF gave the same list), each path's group, slack in ns, start and end, as printed by
``awk '/^Startpoint:/{s=$2} /^Endpoint:/{e=$2} /^Path Group:/{g=$3} /slack \(/{print g, $1, s, e}'``::

    func, SS, setup
    core_clk 0.0259 u_reest.recip9[6]$_DFFE_PP_ u_reest.part10[2][43]$_DFF_P_
    core_clk 0.0273 u_reest.recip9[6]$_DFFE_PP_ u_reest.part10[2][36]$_DFF_P_
    core_clk 0.0293 g_lane[0].u_lane_eq.factor_y[67]$_DFF_P_ g_lane[0].u_lane_eq.upper4[2][20]$_DFF_P_
    func, FF, hold
    core_clk 0.0080 fft_data[40] u_writer.capture_data[40]$_DFF_P_
    core_clk 0.0087 g_grid[0].u_grid_ram.wdata[32]$_DFF_P_ g_grid[0].u_grid_ram.u_macro
    core_clk 0.0087 g_grid[0].u_grid_ram.wdata[40]$_DFF_P_ g_grid[0].u_grid_ram.u_macro
    reg_clk 0.0151 reg_ack$_SDFFE_PP0P_ bridge_req$_SDFFE_PP0P_

The SRAM write-data paths rest on the SRAM's typical-only view with a 10% derate, so their hold figures are
estimates.

GDS
---

The 4 shapes missing from the GDS were stubs that the stream itself had left out: with the router's own wires
(no longer rewritten by an extraction), such a stub is a path of its own, ``NEW M2 ( 224577 90063 0 ) ( 224580 *
)``, and the stream's rule took its first point away. Commit d830db9 keeps a path that is a stub alone; on r10's
DEF it then leaves out nothing, and the reader joins no path.

The GDS of r10 streamed again at commit d830db9 (``make gds``) and checked by ``signoff run signoff/pdcch.toml
--only lvs,drc -j 6 --out build/so_r10_gds``::

    PASS  lvs          7 of 7 items passed, 278 s
    PASS  drc          3 of 3 items passed, 1276 s

That leaves the slew pin as r10's only sign-off failure. Its fix (commit 41f0080) runs in run r11, a copy of
r10's build redone from the repair stage, which had not reached sign-off when this record was written: its
repair stage put a buffer halfway to the SE pin (345.6 ps at SS on its extracted wires before).

