r05: route stage with 35% slew margin, and a whole sign-off run
================================================================

Commit 983f9c1 (``flow/route.tcl`` keeps 35% of slew in hand at the global-route repair instead of 20%), run by
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads on the build of r04. The stamps found the inputs of
synthesis, floorplan, placement and the clock tree unchanged, so the flow restarted at the route stage from
r04's ``cts.odb``.

Flow
----

The global-route repair found 205 slew violations against the 35% margin, resized 97 cells and inserted 225
buffers on 110 nets, then 118 buffers for setup and 104 for hold; timing on the global route's wires was WNS 0.0
ps with hold at least 15 ps. Detailed routing took 4,763 s and ended with 0 violations. The final database has
76,118 cells (3,978 hold buffers, 1.5% SLVT, 9,296 um² of cells) and 403,027 fill cells.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed; ``slack`` failed on one setup endpoint, and ``electrical`` failed only
because the slew row of r04 was still pending, under which nothing failed any more (the row is replaced by one
for the setup miss)::

    FAIL  electrical   13 of 14 items passed, 371 s
            fail pending/slew/*/SS: nothing fails under the pending row pdcch:electrical:slew/*/SS: remove the row
    FAIL  slack        35 of 36 items passed, 373 s
            fail setup/func/SS: -0.009314 ns (at least 0), g_lane[0].u_lane_eq.bank[1]$_DFF_P_/QN to g_lane[0].u_lane_eq.y2[9]$_DFF_P_/D; 1 of 12691 endpoints miss, by 0.009314 ns in all
    SIGNOFF FAIL pdcch (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack at SS / TT / FF
     - -9.3 ps / +106.6 ps / +152.5 ps
     - +833.7 ps / +854.1 ps / +865.9 ps
   * - Hold slack at SS / TT / FF
     - +26.8 ps / +15.6 ps / +8.5 ps
     - +19.0 ps / +8.0 ps / +5.6 ps

Other figures: no pin over the slew or capacitance limits at any corner; clock skew 85.3 ps, port skew 26.5 ps,
clock slew 58.8 ps at TT; IR drop 0.77% on VDD and 0.99% on VSS; power 79.1 mW at TT (50.0 mW in the SRAMs);
DRC 0 beyond the 73,360 stock markers, LVS clean; 444,831 um of wire; 9,296 um² of cells at 56.3%.
``runs/signoff.csv`` now holds this run's figures.

Project checks of ``make signoff``: four-state reset simulation (RTL and netlist), latency 12 cycles, scan shift
of all eight routed chains, utilization 54.3% at the floorplan, SLVT 1.5%, no banned cell, and all six
clock-tree reports passed (10 of 10 reports). ``core_clk`` reaches the registers 247.7 to 337.2 ps after the
port at SS (skew 89.5 ps) and the SRAMs 275.1 to 322.2 ps; ``reg_clk`` 348.2 to 351.0 ps. Ten SLVT
``AOI22x1`` cells lie on setup paths within 45 ps of failing (design review R9). In shift mode the script reads
the registers behind the lane clock gates as unclocked (OpenSTA passes no edge through an ICG whose SE is held
at 1), so it prints their insertion delay as -inf; the functional figures are the tree's.

Diagnosis and next fix
----------------------

The slew limit is met at every corner. The one setup miss is the path that r04 met by 0.035 ps::

    Startpoint: g_lane[0].u_lane_eq.bank[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_lane[0].u_lane_eq.y2[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                      324.5  324.5   clock network delay (propagated)
         ...  128.7  923.9 v wire280/Y (BUFx12f_ASAP7_75t_R)
         ...   69.7 1080.2 ^ _126324_/Y (NAND2x2_ASAP7_75t_R)
                      263.4 1167.6   clock network delay (propagated)
                      -41.3 1099.3   library setup time
                              -9.3   slack (VIOLATED)

The lane's bank select reaches its multiplexers over long buffered wires (one BUFx12f stage alone takes
129 ps), its clock arrives 61 ps after the capturing flop's, and the capturing flop's data slew of 185 ps costs
41 ps of setup time. The next fix is physical, since the RTL is frozen: balance the two flops' clock arrival
(the bank select's leaf is late) or repair setup at the global route with a few picoseconds in hand.
