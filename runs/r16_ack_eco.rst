Run r16: functional ECO of reg_ack, first build and record
==========================================================

What was run
------------

The functional ECO stage (``make ack-eco``) on the working tree that became commit fe41933 (its stage scripts and
sign-off configuration are unchanged since), started from release 1.0's
kit-update ECO database as run r15 built it (a copy of that build, whose frozen and kit-update ECO databases are
the ones that run r15 signed off), on the updated kit at 8 threads, on 2026-12-27. Then
``signoff run signoff/pdcch_ack_eco.toml -j 8 --record`` (1,759 s), which wrote the configuration's 17 figures
into ``runs/signoff.csv`` (committed in 4d911d6), the functional ECO's own checks and the project's checks on its
database, and the hand-off views of both releases with their comparison (``make views``, ``make views
RELEASE=1.0`` and ``make views-compare``, from links to the two databases).

An earlier start of the stage was stopped during its repair: its edit took the ``reg_req`` port after its port
buffer only, so the hold buffer ``hold2152`` that served the released gate was swept, and the repair saw
-5.1 ps of hold at FF on that path. The edit now takes an input port after the buffers that served only the
replaced gates, which kept ``hold2152``.

The patched cone
----------------

``flow/ack_cone.py`` on the two synthesized netlists (69,067 and 68,070 cells, ``synth_stat``; the two
syntheses differ everywhere in their gate and net names)::

    ack_cone: reg_ack$_SDFFE_PP0P_: released cone 6 cells, patched cone 5 cells, changed
    ack_cone:   patched kept _124120_ NOR2x1_ASAP7_75t_L A=u_bridge.ack_sync$_DFF_P_:QN B=bridge_req$_SDFFE_PP0P_:QN
    ack_cone:   patched kept _124121_ BUFx2_ASAP7_75t_L A=_124120_:Y
    ack_cone:   patched new  _124122_ INVx1_ASAP7_75t_L A=_124121_:Y
    ack_cone:   patched new  _112392_ NAND3x1_ASAP7_75t_L A=reg_req B=reg_rst$_DFF_P_:QN C=u_reg_rst_sync.stage2$_DFF_P_:QN
    ack_cone:   patched new  _127734_ AOI21x1_ASAP7_75t_L A1=reg_ack$_SDFFE_PP0P_:QN A2=_124122_:Y B=_112392_:Y

The released cone computed ``(reg_ack & reg_req | complete) & !rst & !port_rst`` with an AO21 and an AND3, the
patched one ``(reg_ack | complete) & reg_req & !rst & !port_rst`` with an inverter, a NAND3 and an AOI21.

Cells and nets changed
----------------------

.. list-table:: Changes against the kit-update ECO's database
   :header-rows: 1

   * - Step
     - Cells
     - Nets
   * - Edit (``flow/ack_eco.tcl``)
     - Added ``ack_eco_124122_`` (INVx1, at 26.190 149.580 um), ``ack_eco_112392_`` (NAND3x1, at 27.486
       153.360 um), ``ack_eco_127734_`` (AOI21x1, at 27.702 153.630 um), all LVT. Removed ``_129725_``
       (AND3x1) and ``_129724_`` (AO21x1), which drove nothing after the register's input moved. Reused
       ``_126106_`` (NOR2x1, the crossing's ``complete``) and ``_126172_`` (BUFx2 on it)
     - New ``ack_eco_net_0`` to ``ack_eco_net_2``. Pins changed on ``_000942_`` (``reg_ack`` flop's QN),
       ``_006242_``, ``_006243_`` (reset synchronizer), ``_063935_``, ``_063938_``, ``_063981_``, ``net2152``
       (``reg_req`` after its hold buffer) and ``net221``. Removed ``_009429_`` and ``_066553_``
   * - Repair (``flow/repair_routed.tcl``)
     - Added ``hold5598`` (BUFx2, RVT) on the ``reg_req`` port, for hold at FF on the new path (7.6 ps on the
       edit's estimate, margin 8 ps)
     - Pins changed on ``reg_req``, new ``net5598``

The repair stage routed 13 nets in all (0 routing violations, 0 open nets). Its detailed route visited the whole
block again: 29 min 53 s, peak 29,073 MB. Stage times: edit 26 s, repair 2,544 s, fill and final 132 s, GDS 18 s.

The stage's own figures on the extracted wires (``repair_routed_timing.txt``, before and after the repair; the
edit's nets were unrouted before)::

    func setup WNS at SS ps                    12.8         12.9
    func hold WNS at FF ps                      7.6          9.9
    shift hold WNS at FF ps                     7.6          8.5

Checks
------

Sign-off, updated kit::

    SIGNOFF PASS pdcch_ack_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` wrote the figures and did not compare them. ``frozen`` kept ports, clock tree, pins, pin order and
outline (0 changes each) and counted 4 cells added, 2 removed, 0 resized, 0 moved and 39 nets with changed wires.
``rtl`` proved the final netlist against the patched RTL (934 of 18,827 compare points rest on random cycles, as
in release 1.0), ``equiv`` against the patched synthesized netlist. ``mutants`` on the patched copy: the same four
survivors as release 1.0 (5, 16, 95, 104), no new one. ``faults`` caught both release 1.0 entries::

    ack_release_1_0_rtl: caught by bench:run/test=reg_reset: BENCH FAIL: 23 errors, after: ERROR 566.377 ns,
        cycle 627: reg_ack rose at a reg_clk edge where reg_req was low (edge at 561.377 ns, reg_rst_n low,
        edge 2 of the reset)
    ack_release_1_0_netlist: caught by gatesim:synth/test=reg_reset: fails from seed1, seed2, seed3, ones

The gate-level run of that fault failed on release 1.0's final netlist (the kit-update ECO database) as well::

    fail final/test=reg_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: 23 errors, after: ERROR 566.377 ns,
        cycle 627: reg_ack rose at a reg_clk edge where reg_req was low (edge at 561.377 ns, reg_rst_n low, edge 2
        of the reset)
    ERROR 4181.377 ns, cycle 4625: reg_ack rose at a reg_clk edge where reg_req was low (edge at 4176.377 ns,
        reg_rst_n low, edge 2 of the reset)

The functional ECO's own checks against the kit-update ECO's database, and the project's checks::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 6 of 75200 standard cells changed, 0.008%, limit 0.1%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged
    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5819 flops
    PASS report-checks: 10 of 10 reports
    PASS ack-eco-checks-faults: the moved cells failed at 0.1%, the unchanged database passed

The last line is the share check on a copy of the kit-update ECO's database with every 500th standard cell moved
one site (150 cells, 0.199%), which it failed at the 0.1% limit.

Figures
-------

.. list-table:: Kit-update ECO (run r15) and functional ECO (this run), sign-off on the updated kit
   :header-rows: 1

   * - Figure
     - Kit-update ECO
     - Functional ECO
   * - Setup WNS, func, SS / TT / FF
     - +12.8 / +116.6 / +154.8 ps
     - +12.9 / +115.8 / +154.8 ps
   * - Setup WNS, shift, SS
     - +839.8 ps
     - +839.8 ps
   * - Hold WNS, func and shift, SS / TT / FF
     - +26.9 / +20.0 / +8.6 ps
     - +26.8 / +20.0 / +8.6 ps
   * - Slew, capacitance
     - 261.1 ps, 13.96 fF
     - 261.1 ps, 13.96 fF
   * - Clock slew at TT (sign-off, register pins)
     - 47.2 ps
     - 47.2 ps
   * - IR drop VDD / VSS
     - 0.72% / 0.99%
     - 0.72% / 0.99%
   * - Power at TT
     - 79.52 mW
     - 79.52 mW
   * - Wire length
     - 458,796 um
     - 458,805 um

The worst hold path at FF is the same west input (``fft_data[40]`` into its capture register) in both. The
``reg_clk`` registers' mean clock arrival at SS moved from 312.4 to 313.3 ps: the extraction gave the ``reg_clk``
tree nets beside the edit other coupling, although the tree's cells and wires are unchanged.

Hand-off views
--------------

``make views-compare`` (``scripts/views/compare_views.py``, threshold 0.5 ps) between the views of release 1.0
and release 1.1, each built on this build:

* LEF and the shift-mode SDC are identical.
* The functional SDC has the same values. Its 392 ``core_clk`` port budgets name another reference register at
  the mean clock arrival (``u_reest.part10[1][65]`` in place of ``u_reest.part10[1][8]``).
* The netlist has the 4 added and 2 removed cells above, and fill cells moved around them.
* SPEF: 253 nets of other capacitance, 4 added, 2 removed, of 76,110.
* Liberty: at SS the ``reg_req`` setup and hold tables moved by up to 25.6 ps (the new hold buffer and gates),
  ``reg_addr[3]`` by up to 5.2 ps, ``reg_ack``'s clock-to-output by up to 1.2 ps, and the other ``reg_clk``
  arcs by about 1 ps (the ``reg_clk`` latency above). At FF the figures are 11.7, 2.4 and 0.9 ps. Every other
  table moved by less than 0.5 ps.

Release 1.0's views rebuilt here are identical to those of run r15.

Not checked here
----------------

This run did not rebuild the frozen design or the kit-update ECO. That is the release gate, run r17.
