Run r14: the ECO's changed nets routed in a scratch session
==========================================================

Date 2026-12-26. An experiment on run r12's build (code of commit 0c89e18); nothing of it is in the flow. The
scripts are in ``r14_eco_scratch_route/`` beside this record. OpenROAD at 4 threads in every session.

Question
--------

The kit-update ECO stage (``flow/repair_routed.tcl`` with ``SWAP_BANNED=1``) destroys the wires of the nets whose
pins changed, runs the incremental global route and then ``detailed_route`` on the whole block. In run r12 that
router call rerouted the 2 changed nets, took 47 min 14 s and peaked at 29,172 MB (``DRT-0267`` line quoted in
``r12_clean_run.rst``), and changed the wiring of 32 other nets as well. The sign-off tool's notes on closing
(section "ECOs") describe another way: in a scratch session from the DEF, make every held net special, with its
shapes as special wires, route the changed nets, and splice their wiring into the patched database. This run
measures that way on r12's ECO.

Steps
-----

1. ``repair_preroute.patch`` applied to ``flow/repair_routed.tcl``: the stage stops after its incremental
   global route and writes the database, a DEF, the guides and the list of changed nets. Run with the ECO's
   environment (updated kit of r12's build, frozen database of r12). Its log repeats r12's lines: 20 banned cells
   swapped, 1 buffer added, 2 changed nets (``g_lane\[1\].u_lane_eq.g_next\[0\]``, ``net5597``).
2. ``scratch_route.tcl``: the kit's LEFs as ``flow/floorplan.tcl`` reads them, the pre-route DEF; each of the
   76,232 other nets made special, its wire's shapes written as special wires (559,987 segments, 733,408 vias,
   121,008 patches) and its wire removed; the stage's routing layers; the changed nets' guides; the stage's
   ``detailed_route -output_drc ... -droute_end_iter 64 -verbose 1``.
3. ``splice.tcl``: the two routed wires encoded into the pre-route database, each decoded again and compared.
4. ``compare_wires.tcl``: every net's raw wire encoding, spliced database against pre-route database, and r12's
   routed ECO database (``repaired.odb``) against the pre-route database. ``check_connect.tcl``: each changed net's
   wire and pin shapes form one connected group; it fails on the pre-route database, whose two nets have no wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory (``/usr/bin/time -v``)
     - Result
   * - 1, stage to the incremental global route
     - 5 min 49 s
     - 3.64 GB
     - 2 changed nets, as in r12
   * - 2, scratch session
     - 4 min 24 s (router 205 s)
     - 5.12 GB
     - ``Number of snets: 76234``, ``Number of nets: 2``; pin access on 4,982 pins (r12: 247,956); iteration 0:
       10 violations (M4: 7 shorts, 3 end-of-line keep-out), iteration 1: 0; router report empty
   * - 2, repeated
     - 4 min 58 s (router 227 s)
     - 5.12 GB
     - the same routes
   * - 3, splice
     - 5 s
     - 0.48 GB
     - 2 nets spliced, 0 open nets
   * - r12's stage, for comparison
     - 47 min 14 s in the router, 8 threads
     - 29,172 MB
     - 2 nets routed, 32 other nets' wiring changed, among them ``clknet_0_core_clk``, both lane clock roots,
       ``core_clk_regs`` and ``reg_clk``

* Spliced database against the pre-route database: 76,234 nets with identical wire encodings; only the two
  changed nets differ. Connectivity: both nets join their 2 pins (``check_connect: 0 failures``).
* The two routes are not r12's: ``g_lane\[1\].u_lane_eq.g_next\[0\]`` 55.0 um and 18 vias (r12: 54.0 um, 6 vias),
  ``net5597`` 84.8 um and 69 vias, 7.4 um of it on M6 (r12: 83.4 um, 43 vias, 1.2 um on M6).
* A scratch session from the ``.odb`` instead of the DEF stopped with ``DRT-0218`` (guides on the nets made
  special); with those guides cleared the router reached 0 violations and then crashed (signal 11 while writing
  access points), as the sign-off tool's notes say.

Not run, open
-------------

* The spliced database was not filled, streamed, extracted, timed or signed off; no design-rule check ran on it
  beyond the router's own. The release flow keeps the whole-block route of ``flow/repair_routed.tcl``.
* The held nets are special in the scratch session, so the router does not apply a net's non-default spacing
  against them. No wire of the 30 nets with a non-default rule lies near the two routes here; a larger ECO could
  route next to one.
* Adopting the method in the ECO stage would change the ECO database (other nets, clock roots included, keep
  their wiring), so it needs its own ``make signoff`` run.
