r04: frozen RTL and die, whole flow from an empty build, and a whole sign-off run
==================================================================================

Commit ffaf1be, with the ``[power]`` change below in the working tree (committed with this record), built from
an empty ``build/pdcch`` by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. The
RTL is the frozen RTL, and the die is the frozen 239.76 x 159.84 um outline.

Changes since r03
-----------------

* Synthesis maps arrays to one register per element without widening, keeps every register through the
  elaboration (no merging of equal registers) and keeps state machines in their RTL encoding. On the r03 netlist
  ``rtl`` had failed 810 of 5,622 registers: the lane equalizers' ``lower4`` and ``upper4`` and the LLR queue
  had been widened into 88-bit words, whose flops no longer matched the RTL by name; the eight grid banks' read
  addresses (equal at ``LANES`` = 2, without reset) had been merged into one flop; and the grid writer's
  ``block_code`` had been recoded. A trial ``signoff run --only rtl`` on a floorplan database of the new netlist
  passed, with nine groups of register bits that synthesis replaces by constants listed under ``[[retimed]]``.
  The netlist grew from 67,861 to 69,933 cells.
* ``[power]`` no longer adds ``macro_mw``: the SRAM view's own internal power carries the macros' current (design
  review R8), and the goal ``macro_power_mw`` checks it.
* ``make signoff`` also runs the re-estimation latency bench (``make latency``), which ``make checks-faults``
  shows failing on a re-estimator whose writes leave one cycle late.

Stage run times
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 156 s
   * - Floorplan and power grid
     - 126 s
   * - Placement with scan stitching
     - 329 s
   * - Clock tree and repair, then hold repair in shift mode
     - 556 s and 65 s
   * - Global route and its repair
     - 462 s
   * - Detailed route
     - 4,167 s (0 violations after 5 iterations)
   * - Fill, database, extraction
     - 107 s
   * - GDS
     - 24 s
   * - ``signoff run signoff/pdcch.toml -j 8 --record``
     - 28 minutes (``rtl`` ended last, 1,651 s after the start)

Flow figures
------------

Placement: WNS -3.2 ps, TNS -27.7 ps at SS with ideal clocks; eight chains of 725 and 726 flops. After the tree:
setup WNS -0.0 ps at SS (1 endpoint), hold +27.1 ps at SS and +11.6 ps at FF. Global route used 17.2% of the
resources with no overflow. The final database holds 75,933 cells (376 clock buffers, 3,968 hold buffers,
1.5% SLVT) and 403,833 fill cells.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed, ``electrical`` failed on slew, and ``rtl`` and ``record`` failed only
because the pending list still held rows for them from r03, under which nothing failed any more::

    FAIL  electrical   11 of 13 items passed, 435 s
            fail slew/func/SS: 15 pins over; worst _125924_/B 0.38 ns (at most 0.32), _125923_/Y 0.37 ns (at most 0.32)
            fail slew/shift/SS: 15 pins over; worst _125924_/B 0.38 ns (at most 0.32), _125923_/Y 0.37 ns (at most 0.32)
    FAIL  rtl          7 of 8 items passed, 1651 s
            fail pending/*: nothing fails under the pending row pdcch:rtl: remove the row
            note: behind [[retimed]], and never changed in the random cycles: u_seq.bank_offset[14], u_seq.bank_offset[7], u_seq.feed[2], u_seq.grid_word[0], u_seq.grid_word[1] and 20 more
            note: not a full proof: 934 of 18794 compare points rest on 20000 random cycles (fft_ready, g_lane[0].u_demap.lower9[0][10], g_lane[0].u_demap.lower9[0][11] and 931 more)
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pdcch:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pdcch (not signed off): 26 passed; failed: rtl, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both stale rows are removed, and the slew row stands in ``signoff/pending``. ``runs/signoff.csv`` holds this
run's figures.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack at SS / TT / FF
     - +0.035 ps / +106.7 ps / +152.4 ps
     - +833.8 ps / +854.1 ps / +865.9 ps
   * - Hold slack at SS / TT / FF
     - +25.7 ps / +16.2 ps / +8.2 ps
     - +19.1 ps / +8.0 ps / +5.5 ps
   * - Worst setup path at SS
     - ``g_lane[0].u_lane_eq.bank[1]`` to ``g_lane[0].u_lane_eq.y2[12]``
     - ``core_rst_n`` to its first synchronizer stage
   * - Worst hold path at FF
     - ``g_grid[0].u_grid_ram.wdata[43]`` to the SRAM's ``wd_in[43]``
     - ``core_ack`` to ``u_bridge.u_ack_sync.meta``

No setup or hold endpoint fails; the functional setup slack at SS is only 0.035 ps. Other figures: clock skew
85.7 ps, port skew 26.5 ps (limit 45.2 ps), worst clock slew 58.6 ps at TT (limit 60 ps), ``core_clk`` mean
arrival 287 ps at SS; IR drop 0.77% on VDD and 0.99% on VSS (7.0 mV, limit 3%); power 79.0 mW at TT over the
workload run, of which 50.0 mW in the SRAMs, 4.5 mW in the clock tree and 2.1 mW leakage; DRC 0 violations
beyond the 73,375 stock markers; LVS (metal traced to the cells' pins, the kit has no device deck) clean;
routing 0 violations, 444,692 um of wire, nothing above M7; cell area 9,272 um² at 56.2% utilization;
coverage 100% of lines and branches; mutants 28 of 30 and 18 of 20; gate-level runs of all 11 tests on the
synthesized and the final netlist from three random starts and all ones.

Project checks (``make signoff`` after the command): the four-state reset simulation passed on the RTL and the
netlist (3 of 3 cases); latency 12 cycles; the scan shift simulation passed all eight chains of the routed
netlist (5,805 flops); utilization 54.3% at the floorplan with scan flops, SLVT 1.5%, no banned cell. The
clock tree reports failed to run: ``scripts/report/timing_checks.tcl`` stopped on a clock-tree buffer output
without a net (``get_property NULL``). The script now skips such outputs; run alone on this database it reports
``core_clk`` insertion of 247.8 to 337.6 ps at SS (skew 89.8 ps) at the registers and 275.3 to 321.8 ps at the
SRAMs, and 10 SLVT four-input AOI cells on setup paths within 45 ps of failing (design review R9).

Diagnosis and next fix
----------------------

The 15 pins over the slew limit lie on wires of about 95 um driven by x1 cells (``AO21x1`` gates and the
``QN`` of grid-bank read flops feeding the scan chain and the lanes). The global route's estimate gave them 233
to 254 ps, just under the 256 ps that the 20% margin repairs, and extraction up to 380 ps, 1.5 times as much.
Run r05 keeps 35% of slew in hand at the global-route repair.

A repair on the extracted wires of ``route.odb``, in a session of its own (``global_route -start_incremental``,
``repair_design``, legalization of the 16 resized and 44 new cells, the 117 touched nets' wires destroyed,
``global_route -end_incremental``, ``detailed_route``), was also tried. The incremental global route gave
guides to all 623,871 nets, and the detailed router's first pass reached 1.28 million violations at 60%; the
run was stopped and the script is not kept.
