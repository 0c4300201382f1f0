Run r31: release 2.0's port references after the parasitics (stopped runs)
===========================================================================

What was run
------------

Release 2.0's layout with the ``STATUS`` mend, run r27, left hold at FF at +3.5 ps (``scan_in[3]`` into
``pilot_wdata[45]/SI``), under the 6 ps that the specification keeps for timing inside a parent, and two clock
buffer inputs over 60 ps at TT. This run was to lay release 2.0 out again with the touch-up stage, after release
1.2's run r32 had ended, on the same machine with no other layout beside it.

1. ``make signoff-2.0 TOUCHUP=1 SIGNOFF_FLAGS=--record`` in run r32's checkout (stage inputs of commit 15218ea
   for every stage up to the repair), at 8 threads, from 09:41 UTC on 2027-01-01 in an empty ``build/pdcch_1228``.
   It gave the same figures as run r27 up to the Vt swap: placed setup WNS at SS +15.8 ps, routed setup +6.2 ps
   at SS and hold +9.7 ps at FF. It was stopped at 10:45 UTC during the routed repair, after the reading below,
   since that showed a cause of the hold miss that the next layout has to take.
2. ``make signoff-2.0 TOUCHUP=1 GRADE_PORT_REFERENCE_BY_CORNER=1 SIGNOFF_FLAGS=--record`` from 10:45 UTC, with the
   setting of commit 54337cc, whose make files it ran with (section Cause and mend).

Stage times of the first part: synthesis 103 s, floorplan 109 s, placement 265 s, tree 392 s, shift-mode hold
60 s, route 2,299 s, Vt swap 91 s; the continuous integration run of commit ab08a66 and ``make status-sweep`` ran
beside its first 20 minutes.

Reading on the routed database
------------------------------

A scratch OpenROAD session (not a project script) read the first part's Vt-swapped database
(``build/pdcch_1228/swapped.odb``) with the routed repair's own extraction of it (``repaired_input.spef``) and the
functional constraints, and reported hold at FF from five input ports:

.. list-table:: Hold slack at FF, functional mode, before the routed repair
   :header-rows: 1

   * - From
     - Constraints read before the parasitics, SS and FF loaded (the flow's way for release 2.0)
     - Read after the parasitics with ``PDCCH_PORT_REFERENCE_BY_CORNER=1``, SS and FF loaded
     - The same, FF alone
   * - ``scan_in[3]`` (to ``pilot_wdata[45]/SI``)
     - +18.79 ps
     - +0.83 ps
     - +0.83 ps
   * - ``scan_in[4]``
     - +20.85 ps
     - +2.89 ps
     - +2.89 ps
   * - ``scan_in[5]``
     - +26.98 ps
     - +9.02 ps
     - +9.02 ps
   * - ``fft_data[40]``
     - +28.30 ps
     - +10.34 ps
     - +10.34 ps
   * - ``fft_data[60]``
     - +31.50 ps
     - +13.54 ps
     - +13.54 ps
   * - worst endpoint
     - +9.70 ps (``g_lane[0].u_demap.sign9[0]/SI``)
     - +0.83 ps (``pilot_wdata[45]/SI``)
     - +0.83 ps

Cause and mend
--------------

Release 2.0's constraints take each port budget's reference register, the one nearest the mean clock arrival,
when they are read. The flow's sessions read them before their parasitics, so at FF the budgets rest on a register
chosen on arrivals without wires, 18 ps away from the one that sign-off takes on the extracted database. Every
input port's hold at FF then reads 18 ps better in the flow than at sign-off, and the routed repair, which repairs
to 8 ps, leaves ``scan_in[3]`` alone. Sign-off read +3.5 ps on run r27's final database. Release 2.1 met the same
fault on its west inputs and takes the references again after the parasitics (``PDCCH_PORT_REFERENCE_BY_CORNER``,
set in ``flow/grade_lp.tcl``); the reading above shows that this equals the single-corner reading at FF.

``GRADE_PORT_REFERENCE_BY_CORNER=1`` now sets the same for release 2.0's sessions (``mk/grade.mk``), and the
stage stamps name it (``FLOW_TOOL`` in the Makefile), so that a layout with it never reuses a stage without it.
Unset, every stamp of releases 1.x, 2.0 and 2.1 is as it was. ``flow/grade_1228.tcl``, which release 2.1 also
reads, is unchanged.

Second part
-----------

With ``GRADE_PORT_REFERENCE_BY_CORNER=1`` every stage from the floorplan ran again (synthesis is unchanged):
floorplan 67 s, placement 229 s, tree 385 s, shift-mode hold 71 s, route 2,162 s, Vt swap 106 s. The run was stopped
at 11:41 UTC in the routed repair, since the repair, the touch-up, the final stage and sign-off (about 2 h more)
would have run past the session's working time.

.. list-table:: Flow figures at SS and FF, without and with the setting (the stages' own reports)
   :header-rows: 1

   * - Stage
     - First part (as run r27)
     - Second part, port references by corner
   * - Placement
     - setup +15.8 ps
     - setup +15.8 ps
   * - Tree
     - setup -4.9 ps (2 endpoints, TNS -7.5 ps), hold +13.6 ps at FF
     - setup +10.1 ps, hold +13.6 ps at FF
   * - Route, as the Vt swap reads it (the route stage's own hold repair added 117 buffers in the second part)
     - setup +6.2 ps, hold +9.7 ps at FF
     - setup +19.9 ps, hold +9.9 ps at FF

The same scratch reading on the second part's Vt-swapped database, FF alone with the references after the
parasitics, gave hold at FF of +16.30 ps from ``scan_in[3]`` (first part: +0.83 ps), +9.94 ps from ``scan_in[4]``
(the worst endpoint, against +0.83 ps), +34.15 ps from ``scan_in[5]``, +21.13 ps from ``fft_data[40]`` and
+27.31 ps from ``fft_data[60]``.

So with the setting the flow repairs the input ports' hold against sign-off's references, and reads 13.7 ps
more setup at SS after routing (part of that is the port budgets' other reference at SS). Whether the routed repair and the touch-up keep this to sign-off is not known: the
layout has not been finished, and release 2.0 stays run r27.

What was not run
----------------

The routed repair, touch-up, final stage, GDS, sign-off and project checks of either part.
