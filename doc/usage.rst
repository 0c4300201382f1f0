PDCCH demodulator make targets
==============================

Every result of the project is built by ``make`` from committed files into ``build/``. A stage is redone when the
content of its inputs changes, not their dates. ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv`` and
``SIGNOFF_FLAGS=--release`` compares with it. The flow's scripts and checks also run without make, with the
settings given in the PDCCH demodulator specification (section Flow).

Sign-off of each release
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Command
     - Release
     - What it does
   * - ``make signoff``
     - 2.1
     - Build of release 2.1 from release 2.0's sources and the power patch ``eco/power_lp_rtl.patch``, sign-off of
       its one database with ``signoff/pdcch_lp.toml`` (workload) and ``signoff/pdcch_lp_idle.toml`` (idle
       window), then ``make lp-checks``
   * - ``make signoff-2.0``
     - 2.0
     - Build and sign-off of release 2.0 from release 1.2's patched copy and the grade patch
       ``eco/grade_1228_rtl.patch`` with ``signoff/pdcch_1228.toml``, then ``make grade-checks``. ``TOUCHUP=1``
       adds the routed touch-up, and ``GRADE_PORT_REFERENCE_BY_CORNER=1`` takes the port references after the
       parasitics (run r31); no layout with them has finished (run r33 stopped in the touch-up), so both are off by
       default
   * - ``make signoff-1.2``
     - 1.2
     - ``make signoff-1.1``, then ``make signoff-status``: release 1.1 rebuilt and signed off, and the ``STATUS``
       mend's functional ECO on its database built and signed off
   * - ``make signoff-1.1``, ``make signoff-1.0``
     - 1.1, 1.0
     - Rebuild and sign-off of the frozen design, the kit-update ECO and (1.1) the functional ECO
   * - ``make signoff-frozen``, ``make signoff-eco``, ``make signoff-ack``, ``make signoff-status``
     - 1.0, 1.0, 1.1, 1.2
     - One database each, built from whatever is missing, signed off with ``pdcch.toml``, ``pdcch_eco.toml``,
       ``pdcch_ack_eco.toml`` or ``pdcch_status_eco.toml`` and checked by the project's scripts (``signoff-status``
       also runs the edit's checks and the pin check against release 1.1)
   * - ``make release-1x-check``, ``make release-1.2-check``, ``make release-2.0-check``
     - 1.0 and 1.1, 1.2, 2.0
     - The synthesized and final netlists, DEF and SPEF (date line excepted) of a build (``REBUILD_DIR``) against
       run r18's checksums in ``runs/r18/release_1x.sha256`` (runs r30 and r32 rebuilt them at this flow), run
       r32's in ``runs/r32/release_1_2.sha256`` or run r27's in ``runs/r27/release_2_0.sha256``; ``-faults`` shows
       each refusing a bad input

Release 2.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - What it does
   * - ``make lp-sources``
     - Release 2.0's patched RTL and testbench with the power patch, in ``build/pdcch_lp/``
   * - ``make lp-synth``, ``lp-place``, ``lp-cts``, ``lp-route``, ``lp-flow``
     - The flow's stages in ``build/pdcch_lp/`` with ``flow/grade_lp.tcl``, and ``lp-flow`` to the GDS through
       the placement gate ``lp-place-gate`` and the touch-up after the routed repair (``flow/touchup.tcl``)
   * - ``make ci-flow``
     - Release 2.1 through placement in ``build/pdcch_lp_ci/`` without the placement gate, then the placed
       database's checks in both modes, the floorplan check and ``signoff run signoff/pdcch_lp.toml --early``
   * - ``make lp-checks``
     - Four-state reset simulation, latency, scan shift, layout reports with the clock-tree report at SS, TT and
       FF, pin check and port comparison on release 2.1's sources and database
   * - ``make port-compare``, ``make port-compare-faults``
     - Release 2.0's and 2.1's RTL in lockstep over every run of the locked testbench and the idle-stall bench,
       every output port at every cycle; and the comparison refusing a gate that drops one edge
   * - ``make gate-shares``, ``make gate-shares-faults``
     - Edges passed by each clock gate in the workload run and the idle window against
       ``tests/power/gate_edges.ref``; and the check refusing the three gating mutants that change no port

Release 2.0 and 1.x
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Command
     - Release
     - What it does
   * - ``make grade-sources``, ``grade-synth``, ``grade-place``, ``grade-cts``, ``grade-route``, ``grade-flow``,
       ``grade-checks``
     - 2.0
     - Release 1.2's patched copy with the grade patch in ``build/pdcch_1228/``, the flow's stages there on the
       updated kit, and the project's checks on its database
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``swap``, ``repair``, ``final``, ``gds``,
       ``flow``
     - 1.0
     - Frozen flow stages into ``build/pdcch/``, and ``flow`` for all of them to ``build/pdcch/final/pdcch.gds``
   * - ``make kit``, ``make eco``
     - 1.0
     - Kit update into ``build/kit/``, and the kit-update ECO into ``build/pdcch/eco/``
   * - ``make ack-sources``, ``make ack-synth``, ``make ack-eco``
     - 1.1
     - Patched copy in ``build/pdcch_ack/``, its synthesis, and the functional ECO
   * - ``make status-sources``
     - 1.2
     - Release 1.1's patched copy with the ``STATUS`` mend ``eco/status_rtl.patch`` in ``build/pdcch_status/``,
       which releases 2.0 and 2.1 start from
   * - ``make status-synth``, ``status-cones``, ``status-edit``, ``status-eco``
     - 1.2
     - Synthesis of that copy, the cones of the two new ``jobs_in_passes`` registers and of ``core_rdata[2]``
       (``flow/status_cone.py``), the edit of release 1.1's database (``flow/status_eco.tcl``, which also puts
       the new registers on a scan chain), and the repair, final stage and GDS in ``build/pdcch_status/eco/``.
       ``STATUS_START`` and ``STATUS_CHAINS_START`` can name another start database and its chain table
   * - ``make status-edit-check``, ``make status-edit-check-faults``
     - 1.2
     - The edited database before its repair: its cones proved equal to synthesis (``flow/cone_check.py``) and a
       shift through every chain; and the cone check refusing an edit that reads the wrong register

Views, pins and checks
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Command
     - Release
     - What it does
   * - ``make views``, ``make views-compare``
     - 2.1
     - Hand-off views (``RELEASE=2.0``, ``1.2``, ``1.1`` or ``1.0`` for the older releases), and two releases' views
       compared by ``scripts/views/compare_views.py`` (``VIEWS_OLD``, ``VIEWS_NEW``, by default 2.0 and 2.1)
   * - ``make views-summary``, ``make views-summary-faults``
     - all
     - Clock latency and the worst arc of each port group in a release's Liberty views
       (``scripts/views/liberty_summary.py``, ``RELEASE`` as for ``make views``), and the summary refusing a view
       without its time unit and a folder without its TT view
   * - ``make pins-check``, ``make pins-check-faults``
     - all
     - Pins and outline of a database against ``scripts/pins/pins_release_1.1.txt``, written by ``make
       pins-list`` from release 1.1's database, and the check on ten bad inputs
   * - ``make xstate``, ``make latency``, ``make scan-shift``, ``make report-checks``
     - all
     - The project's own checks
   * - ``make eco-checks``, ``make ack-eco-checks``, ``make status-eco-checks``
     - 1.0, 1.1, 1.2
     - Each ECO's own targets (banned instances, changed share, macros and pins unmoved)
   * - ``make checks-faults``, ``make kit-faults``, ``make eco-checks-faults``, ``make ack-eco-checks-faults``,
       ``make views-faults``
     - all
     - Each check on bad inputs, which it must refuse
   * - ``make dont-use``
     - all
     - Regenerates ``flow/dont_use.txt`` from the kit's Liberty files with ``flow/dont_use.tcl``

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - What it does
   * - ``make ci``
     - Everything that CI runs (``.ci/run`` calls it): model tests, unit benches, testbench, coverage and mutants
       of the frozen RTL, of the functional ECO's patched copy, of releases 1.2's, 2.0's and 2.1's sources,
       the setting register reset bench and its fault case, release 2.1's port comparison and gate edge check with
       their fault cases, and release 2.1's flow through placement with its checks. It ends with ``N passed, N
       failed``.
   * - ``make status-sweep``, ``make status-sweep-faults``, ``make status-sweep-frozen``
     - Testbench run ``status_edges`` at ``LANES`` 2, 3 and 4 and at 904.2 and 813.8 ps on the sources of releases
       1.2, 2.0 and 2.1; the sweep refusing ``PASSES`` taken from the pass counter on release 1.2's copy; and the
       sweep on releases 1.0 and 1.1 as signed off, which must fail in each of their 12 runs (their listed miss)
   * - ``make settings-reset``, ``make settings-reset-faults``
     - Setting register reset bench (``tests/reset/``) on the RTL of releases 1.0 to 2.1, each at its ``core_clk``
       period: five rounds of setting writes, each followed by a register reset, which must keep the settings,
       and a core reset, which must restore every setting field to 0 and set ``RESET_SEEN``; and the bench
       refusing a copy of the frozen RTL whose core reset leaves ``CORESET``'s ``R`` field as written
       (``tests/faults/regs_r_code_reset.patch``)
   * - ``make bench``, ``make unit``, ``make model-tests``, ``make cases``
     - Top-level testbench under ``signoff run --only lock,design,bench``, unit benches, model self-tests, and
       vectors regenerated into ``tests/cases/``
