r03: first pass to GDS and the first whole sign-off run
=======================================================

The placed block of r02 was taken through scan stitching, the clock tree, routing and fill to a GDS, and
``signoff run signoff/pdcch.toml -j 8`` was run on the result. Run times at 8 threads:

.. list-table:: Stage run times
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 107 s
   * - Floorplan and power grid
     - 93 s
   * - Placement with scan stitching
     - 261 s
   * - Clock tree and repair
     - 518 s
   * - Global route and its repair
     - 447 s
   * - Detailed route
     - 3,407 s
   * - Fill, database, extraction and reports
     - 137 s, then 3 minutes of stage reports
   * - GDS
     - 19 s
   * - Sign-off
     - 47 minutes

Scan and clock tree
-------------------

The 5,718 scan flops form eight chains of 714 and 715 flops, chain 0 ending with the 70 ``reg_clk`` flops behind
the lockup latch ``scan_lockup_0``. ``make scan-shift`` on a stitched database passed all eight chains
(715 cycles back, odd parity).

The first tree hung the SRAM clock pins on the nearest register leaf nets. Their 25 fF pins slowed the edges at
those leaves' registers to 182 ps at SS, so each SRAM was given a buffer of its own. ``reg_clk`` then reached its
registers 340 ps before ``core_clk``, which shift mode times as a synchronous path::

    Startpoint: bridge_req$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by reg_clk)
    Endpoint: u_regs.u_req_sync.meta$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      -290.0   slack (VIOLATED)

A delay line of 15 ``BUFx2`` at the root of ``reg_clk`` matched the two trees at SS. Hold repair then added
4,148 buffers, most of them on scan paths (2,781 endpoints at -83 ps at worst before repair).

Routing
-------

Global routing used 16.3% of the resources without overflow. The first detailed placement after the global-route
repair failed on two long-wire buffers that the repair had put in the channel of a north SRAM pair, which holds no
rows (``DPL-0036``). The legalizer was then allowed to move cells farther. The detailed route ended with no
violation after 64 minutes.

Results
-------

.. list-table:: Final figures of the flow, extracted
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup WNS at SS
     - +0.3 ps
     - +851.9 ps
   * - Hold WNS at SS / FF
     - +25.0 / -1.6 ps
     - -8.1 / -8.3 ps
   * - ``core_clk`` latency at SS
     - 286 to 338 ps
     - 
   * - Worst clock slew at TT
     - 82.6 ps at the north SRAMs' clock pins, under 55 ps at every register
     - 

The block holds 73,941 cells (4,349 hold and 374 clock buffers, 1.2% SLVT) with 9,090 um² of standard cells at
55.7% utilization, and 409,830 fill cells.

Sign-off ended with ``SIGNOFF FAIL``: 20 checks passed and rtl, structure, crossings, ir, drc, slack, electrical,
exceptions and record failed::

    FAIL  ir           drop/VDD: 9.2683 % (at most 3), 64.9 mV at g_llr[2].u_llr_ram.u_macro
    FAIL  drc          rule/M6.W.2: 129, rule/M7.W.2: 86, rule/V7.M7.EN.1: 24; stock blocks have none
    FAIL  electrical   slew/func/SS: 33 pins over; worst _126499_/B 0.4186 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.001574 ns, g_est[3].u_est_ram.rd_en$_SDFF_PP0_/QN to ...u_macro/ce_in
    FAIL  slack        hold/shift/TT: -0.010657 ns, core_ack$_SDFFE_PP0P_/QN to u_bridge.u_ack_sync.meta$_DFF_P_/D
    FAIL  crossings    1020 crossings with no [[crossing]] entry
    FAIL  rtl          810 of 5622 registers' next states differ from the RTL

Power was 110.6 mW, of which 82.0 mW in the SRAMs (32 mW of it the 2 mW per macro that the IR analysis adds),
clock skew 45.6 ps, port skew 23.2 ps and clock slew 46.7 ps.

Diagnosis and fixes
-------------------

* IR drop: M9 has about 0.4 ohm a square, and the 1.6 um straps at a 10.8 um pitch carried up to 7.3 mA each
  from the pads. The M8 and M9 straps are now 2 um wide (the layers' maximum) at a 6 um pitch.
* DRC: the via stacks from M5 to M8 and from the SRAM pins to M9 left pads on M6 and M7 that were wider than the
  deck's 640 nm. M6 and M7 now carry straps of their own (0.288 um and 0.544 um), and the SRAMs join the M5 straps.
  The deck's upper-layer rules, run on the new floorplan, leave only the stock ``AUX.2`` via markers.
* Slew: nets that the global route's estimate kept under 320 ps came out at up to 418 ps. Repair after the tree
  and at global route now keeps 20% of slew and capacitance in hand.
* Hold: each SRAM clock buffer now hangs one level above the leaf, and a second session repairs hold with the
  shift constraints, which time the ``reg_clk`` to ``core_clk`` crossings.
* Crossings: the bridge's request and acknowledge synchronizers and the held address, data and read data are
  listed, and ``scan_out[0]``, which the ``reg_clk`` flops at the end of chain 0 drive, is timed against
  ``reg_clk``. Two exceptions that shared a comment got their own.
* Structure: the unread ``reg_addr[1:0]`` and ``reg_wdata[31:30]`` and the constant ``reg_rdata[31]`` are listed
  under ``[[allow]]`` with the register map as the reason.
* rtl: equiv (final against synthesized netlist) passed, so the difference lies between the RTL and synthesis. 707
  RTL registers found no partner (``dec_data``, ``u_llr_out.queue_data``, the odd grid banks' ``rdata``) and the
  lane equalizers' ``lower4`` registers differed in random runs. This is not diagnosed yet.
