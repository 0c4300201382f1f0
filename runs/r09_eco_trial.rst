Run r09 ECO trial: the kit-update ECO stage up to detailed routing
==================================================================

What was run
------------

``make eco`` (commit c60ac81, ``flow/repair_routed.tcl`` with ``SWAP_BANNED=1``, 6 threads) in a checkout of its
own, on a copy of run r09's final database (commit ff7f552) and its synthesized netlist, with the updated kit
that ``make kit`` wrote (wire capacitance x1.10 on M1 to M3 and x1.06 on M4 to M7 in the RC settings and the
extraction rules; 279 banned cells, of which 213 lie in the libraries that the flow reads). The stage was stopped
at the start of its detailed route, to leave the memory to the frozen flow's rerun (run r10), so no ECO
database, GDS or ECO sign-off came of it. The copied database carried the swap stage's extracted wires (see
run r09's record), which the ECO's router would have met too.

Figures
-------

The stage's own timing on the updated kit, before any change (extracted in a session of its own with the updated
rules, SS and FF each read once), beside the same routed wires on the installed kit, as run r10's repair stage
read them on the swap stage's database (the same routing as r09's, before fill):

.. list-table:: ECO trial on run r09's final database, ``build/pdcch/log/eco_repair.log``
   :header-rows: 1

   * - Figure
     - Installed kit (run r10's repair stage, before its changes)
     - Updated kit (ECO stage, before its changes)
   * - Setup WNS at SS, func
     - +29.3 ps
     - +13.4 ps, TNS 0
   * - Hold WNS at SS / FF, func
     - +25.6 / +7.6 ps
     - +26.4 / +8.2 ps
   * - Hold WNS at SS / FF, shift
     - +32.6 / +7.6 ps
     - +34.2 / +8.3 ps
   * - Slew violations
     - 1
     - 1
   * - Banned instances
     - 0 on the installed kit's list
     - 20, all swapped to allowed twins of the same function and footprint

The repair that followed changed the pins of 2 nets (the count that one buffer for the pin over the slew limit
gives); the swaps between flavours keep the wires. The loss of 15.9 ps of setup at SS lies within the 20
ps margin that the flow keeps (specification, section Kit update and margins).

Open
----

The ECO's detailed route, fill, GDS and sign-off of ``signoff/pdcch_eco.toml`` on a signed-off frozen database,
and the hand-off views built from the ECO database.
