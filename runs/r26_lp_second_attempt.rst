Run r26: release 2.1, second attempt
====================================

What was run
------------

In the development checkout at 8 threads, on 2026-12-28, from run r24's placed database (synthesis and placement
unchanged, since none of their inputs changed): ``make lp-cts`` and ``make lp-flow`` at commit c1eb6ea, 16:41 to
19:12 UTC. The route stage waited for the detailed route of run r25 (release 2.0's rebuild) to end, so that two
detailed routes of about 27 GB never ran side by side.

Result: the flow stopped in the repair of the routed database with 246 routing violations, so there is no final
database and no sign-off. Attempt 2 of release 2.1 failed.

Changes against run r24
-----------------------

* Every session reads its constraints again once its parasitics are in place (``flow/port_references.tcl``).
* The tree's far-pin buffers: one buffer for each cluster of a driver's slow register clock pins. The tree gave 5
  such buffers (13, 18, 6, 3 and 15 pins of the read register trees of grid banks 1, 3, 5 and 6) where run r24's
  gave 62.
* The routed repair buffers clock buffer and gate inputs and register clock pins from 55 ps at SS, one buffer for
  each cluster of a driver's slow pins: 8 buffers, where run r24's repair gave 54.

Figures
-------

.. list-table:: Stage figures of run r26 (the flow's own timing, SS and FF in one session, constraints read after
   the parasitics)
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree
     - setup WNS at SS -7.8 ps (25 endpoints, all ``fft_data`` into the west capture registers), hold WNS at FF
       +5.1 ps; 4,922 hold buffers and 44 in shift mode; worst register clock slew 63.0 ps at SS and 59.6 ps at TT
       (run r24 at the same point, with the constraints read before the parasitics: +6.8 and -0.9 ps)
   * - Global route
     - setup -9.3 ps, hold +3.7 ps, 178 hold buffers; detailed route 0 violations, 3,151 s
   * - Swap
     - before: setup WNS at SS +1.4 ps, hold WNS at FF -1.2 ps; 38 cells to SLVT on 7 paths, 6 taken back for hold;
       after: setup +4.7 ps, 32 cells on SLVT
   * - Repair
     - 8 clock buffers, 57 hold buffers (RSZ-0064: not every hold check repaired within its 8 ps margin), 129 nets
       with changed pins; the first detailed route stopped with DRT-1231 (``est_rdata[4]/SI`` without an access
       point), and the second, with that net routed again too, ended after 28 min with 246 violations: metal
       spacing on M2 (156) and M1 (82), 5 shorts on M2 and 3 cut spacings on V5, 159 of them against the supply
       rails, a third of them at 20 to 40 um x 140 to 160 um beside the estimate SRAMs. The timing of that
       database: setup +4.5 ps at SS, hold -7.7 ps at FF (13 endpoints).

Causes and what comes next
--------------------------

* The constraints read after the parasitics show the west inputs' true window: at the tree, setup -7.8 ps at SS
  while hold at FF is +5.1 ps. The hold repairs no longer overshoot, but the window between setup at SS and hold at
  FF on these inputs is too narrow for both, and the post-route swap's SLVT cells closed setup at the cost of hold.
  The west capture registers' tree needs to reach them with less uncommon path to the reference register, or
  their hold delay must come from cells whose delay grows less from FF to SS than the RVT buffers' (about 33 ps at
  SS for 11 ps at FF).
* The repair's detailed route: run r24's repair routed 240 changed nets without a violation, this one 130 after a
  DRT-1231 stop, with violations against the rails on nets that it had not changed. Routing the changed nets once
  more, or every net again from its guides, is the next step to try.
