Run r09: routing and DRC failures traced to the swap stage's extraction
=======================================================================

What was run
------------

Commit ed9ab61, cloned into an empty checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
at 8 threads. While the route stage ran, the checkout was moved on to commit ff7f552, which changes only the
stream (``flow/stream.py``), the bench and the specification's text: the stages up to the swap stage had the same
inputs in both commits, the GDS was streamed and the sign-off run made at ff7f552. Against r08: the power grid
back to straps on M5, M6 and M7 below the M8/M9 mesh, the ``core_clk`` port chain built in order, clock nets with
slow buffer inputs split by a copy of their driver, path ends of zero extension left out of the streamed DEF,
and the bench's register writes cut by a register reset.

Verdict: ``SIGNOFF FAIL``, 24 checks passed; failed: lvs (only on its pending row, under which nothing failed any
more) and electrical; open under their pending rows: routing and drc. The project's clock-tree report failed at
TT on two clock buffer inputs; xstate, latency and the scan shift of 8 chains passed.

Figures
-------

.. list-table:: Run r09, sign-off run (``build/signoff/pdcch/report.json``) unless named
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Cells at synthesis, routed
     - 69,051 / 75,880
     - 69,051 / 75,176
   * - Setup WNS at SS / TT / FF, func
     - +13.5 / +108.0 / +152.2 ps
     - +29.3 / +117.8 / +155.6 ps (TNS 0)
   * - Setup WNS at SS, shift
     - +841.9 ps
     - +841.2 ps
   * - Hold WNS at SS / TT / FF, func
     - +18.2 / +11.5 / +4.2 ps
     - +25.6 / +19.7 / +6.6 ps
   * - Hold WNS at SS / TT / FF, shift
     - +1.3 / +6.2 / +4.2 ps
     - +25.6 / +19.7 / +6.6 ps
   * - Clock slew at TT, register pins (sign-off)
     - 45.4 ps
     - 45.2 ps
   * - Clock slew at TT, SRAM pins and buffer inputs (``make report-checks``)
     - 27.1 ps; 19 buffer inputs over 60 ps, worst 87.4 ps
     - 27.1 ps; 2 buffer inputs over 60 ps (74.7 and 67.7 ps)
   * - ``core_clk`` insertion at TT, registers (``make report-checks``)
     - 285.5 to 351.0 ps (skew 65.6 ps)
     - 216.3 to 275.6 ps (skew 59.3 ps)
   * - Clock skew, port skew (sign-off)
     - 79.3 ps, 41.4 ps
     - 70.5 ps, 35.7 ps (limit 45.2 ps)
   * - Static IR drop
     - 1.38% (M7 straps only)
     - 0.99% (6.9 mV)
   * - Power at TT, SRAMs
     - 79.1 mW, 50.1 mW
     - 79.1 mW, 50.1 mW
   * - Cell area, utilization
     - 9,286 um², 56.3%
     - 9,235 um², 56.1%
   * - Routing check, DRC deck
     - 15 of 20 rules failed; 28,995 markers
     - 33,004 violations; 28,559 markers
   * - Slew (electrical)
     - met
     - 1 pin over 320 ps at every corner

Routing and DRC: the swap stage's extraction
--------------------------------------------

Sign-off's routing check, on the restored grid::

    rules/Min_Area/M2 fail 23990 in .../routing/violations.txt: _000001_ at 70.713 107.145 um, ...
    rules/Corner_Spacing/M3 fail 5723 in .../routing/violations.txt: _000002_ and _009358_ at 43.227 123.993 um, ...
    rules/Corner_Spacing/M4 fail 690 ...
    rules/Min_Area/M3 fail 1296 ...

and its DRC deck::

    rule/V1.M2.EN.2 fail 26138 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
    rule/M3.S.6 fail 2144 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The router had reported 0 violations, and run r05's routing, with the same grid, passed both checks. The counts
are nearly those of r08, whose grid was different, so the grid was not the cause. What r08 and r09 share and
r05 lacks is the swap stage (``flow/vt_swap.tcl``). It extracted the routed wires and then wrote its database from
the same session; ``extract_parasitics`` rewrites every net's wires (it merges each net's paths and drops the
router's patches and end extensions), and fill, the GDS and sign-off then read those wires. Minimum-area patches
and via end caps are what the failing rules measure. The five M2 shapes that r08's GDS lacked were probably of
the same kind: r05, without the swap stage, had none. Fix (commit 302802e): the swap stage extracts in a session
of its own that writes only the SPEF.

LVS
---

``gds/wires`` passed; the lvs check failed only because nothing failed under its pending row any more. Before
streaming, the stream left out 11 path ends of zero extension that lie within half a width of the segment before
them (commit 9833839). On r08's database the same change took ``gds/wires`` from 5 missing shapes to none.

Slew
----

::

    fail slew/func/SS fail 1 pins over; worst g_lane[1].u_clock_gate.u_icg/SE 0.3374 ns (at most 0.32)
    fail slew/func/FF fail 1 pins over; worst g_lane[1].u_clock_gate.u_icg/SE 0.3456 ns (at most 0.32)

The lane clock gate's SE pin hangs at the end of a scan-enable branch: a ``BUFx24`` at (70.0, 109.6) um drives 62
pins, the gate 107 um away at (146.2, 78.0) um. The route stage repairs slew on global-route estimates with 35% in
hand and did not see it. Fix: the flow's repair stage on the routed database (commit c60ac81), which repairs slew,
capacitance, setup and hold on extracted wires and routes only the nets whose pins changed.

Clock slew
----------

The port chain in order and the split clock nets took the buffer inputs over 60 ps at TT from 19 (r08) to 2,
and ``core_clk``'s mean latency at the registers at TT by 75 ps (318.0 to 243.0 ps). The two left are the inputs of the west quarter's
trunk copies (``clkbuf_split_5`` 74.7 ps, ``clkbuf_3_0_0_core_clk_regs`` 67.7 ps). The split placed each copy at
the centre of its half, 62 and 102 um from their driver; the placement estimate read the worst input at 50.0 ps at
SS, on M5 wires. A stronger driver was tried on the extracted wires: ``BUFx16f`` and ``BUFx24`` took 74.7 ps to
73.2 and 72.1 ps, since the wire's resistance sets the edge. Fix (commit bb45573): the repair stage puts a buffer
halfway along each clock wire whose input exceeds 60 ps at SS on extracted wires, one more level on that branch.

Hold at FF
----------

+6.6 ps at FF in both modes (r08: +4.2 ps). r08's worst path, a scan path into a lane-0 register behind the lane
tree's 84 um leaf net, is no longer the worst; r09's is the west input ``fft_data[40]`` into its capture register
``u_writer.capture_data[40]``, in both modes. The flow's swap stage read 4.2 ps on the same extraction because it read the SPEF once
with both corners loaded; a session with FF alone read 7.6 ps (commit 320e5c4 reads it once for each corner).
