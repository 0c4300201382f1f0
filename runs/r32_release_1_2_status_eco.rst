Run r32: release 1.2, the STATUS mend as a functional ECO on release 1.1's database
=================================================================================

What was run
------------

Releases 1.0 and 1.1 read no activity bit in ``STATUS`` at the edge after a job's last beat and at the last 15
edges of pass 3 (PDCCH demodulator specification, section Registers). Release 1.2 mends that by a functional ECO
on release 1.1's routed database (``flow/status_eco.tcl``). Its edit had been checked on release 1.1's database
in run r30, but its repair, final stage, GDS and sign-off had never run.

The checkout was commit 78720fe with the Makefile, ``mk/status.mk``, ``mk/rebuild.mk`` and the scripts that the
commit recording this run adds (the ``signoff-1.2``, ``release-1.2-check`` and ``views-summary`` targets, and the
edit checks and pin check in ``signoff-status``). No stage stamp hashes those files, and no flow, constraint or
RTL file differed from commit 78720fe. The build folder was empty. ``make signoff-status SIGNOFF_FLAGS=--record``
ran at 8 threads from 06:22 to 09:41 UTC on 2027-01-01 and ended with exit status 0: it rebuilt the frozen
design, the kit-update ECO and release 1.1's functional ECO, then built the STATUS mend's ECO on release 1.1's
database, signed it off with ``signoff/pdcch_status_eco.toml`` and ran the project's checks on it. No other
layout ran beside it. A 40 GB swap file was switched on; the memory log shows no swap in use, and the largest
session (the frozen design's routed repair) held 29.3 GB.

The sign-offs of the frozen design, the kit-update ECO and release 1.1's database (``make signoff-1.1``) did not
run: ``make release-1x-check`` compared those databases with run r18's instead (section Releases 1.0 and 1.1).

Stages
------

.. list-table:: Stage times of run r32, with run r30's in the last column
   :header-rows: 1

   * - Stage
     - Run r32
     - Run r30
   * - Synthesis, floorplan, placement
     - 68 s, 63 s, 204 s
     - 96 s, 96 s, 270 s
   * - Clock tree and its shift-mode hold repair
     - 347 s, 49 s
     - 532 s, 77 s
   * - Route, swap
     - 2,245 s, 95 s
     - 3,069 s, 148 s
   * - Repair, final
     - 1,561 s, 92 s
     - 3,155 s (third try), 102 s
   * - Kit-update ECO: repair, final
     - 1,623 s, 101 s
     - 1,766 s, 116 s
   * - Release 1.1's functional ECO: synthesis, edit, repair, final
     - 64 s, 15 s, 1,717 s, 108 s
     - 78 s, 16 s, 1,655 s, 107 s
   * - Release 1.2's functional ECO: synthesis, edit, repair, final, GDS
     - 71 s, 15 s, 1,764 s, 105 s, 14 s
     - not run
   * - Sign-off of release 1.2, then the project's checks
     - 19 min, then 7 min
     - not run

The repair lines of the first three databases equal runs r18 and r30: the frozen design's repair took setup at SS
from +29.3 to +25.7 ps with 23 instances added and 43 nets routed again, the kit-update ECO's +12.9 to +12.8 ps
with 20 cells resized and 2 nets routed again, and release 1.1's +12.8 to +12.9 ps and hold at FF from +7.6 to
+9.9 ps with 1 instance added and 13 nets routed again.

Releases 1.0 and 1.1
--------------------

``make release-1x-check`` on this build folder::

    PASS release-1x-check: 11 of 11 files of build as in run r18

So make at this commit still builds releases 1.0 and 1.1 byte for byte as they were signed off.

Release 1.2's edit and repair
-----------------------------

From the chain's log::

    status_cone: 68070 cells in build/pdcch_ack/synth/pdcch.v, 69650 in build/pdcch_status/synth/pdcch.v
    status_eco: neighbour u_seq.feed\[24\]$_DFF_P_ at 17.3 um from the centre, clock clknet_leaf_96_core_clk_regs
    status_eco: chain 3 in scan_in[3] out scan_out[3] length 729 inversions 729 lockup 0 after SI net net3926
    status_eco: 52 cells added (2 registers), 6 removed, 37 reused
    status_eco: 93 nets changed, 6 removed
    repair_routed: func setup WNS at SS ps                    12.9         12.8
    repair_routed: func hold WNS at FF ps                      9.8          9.9
    repair_routed: shift hold WNS at FF ps                     7.2          8.5
    repair_routed: instances added         0   0.000%
    repair_routed: banned cells 0, swapped 0, without an allowed twin 0
    repair_routed: nets routed again 93
    repair_routed: routing violations 0

The routed repair found nothing to repair on the stage's own extraction and routed the 93 changed nets.

Sign-off
--------

``signoff run signoff/pdcch_status_eco.toml -j 8 --record``: ``SIGNOFF PASS pdcch_status_eco: 30 passed; not
applicable: antenna, rebuilt, levels, record``. ``record`` wrote its 17 figures to ``runs/signoff.csv``.

.. list-table:: Sign-off figures (``build/signoff/pdcch_status_eco/report.json``), with release 1.1's (run r16)
   :header-rows: 1

   * - Figure
     - Run r32, release 1.2
     - Run r16, release 1.1
   * - Setup at SS, func
     - +12.8 ps (``u_reest.recip9[6]`` to ``u_reest.part10[2][43]``)
     - +12.9 ps
   * - Hold at SS, TT and FF, both modes
     - +26.9, +19.8 and +8.9 ps (``fft_data[40]`` into ``u_writer.capture_data[40]`` at FF)
     - +26.8, +20.0 and +8.6 ps
   * - Electrical
     - 0 pins over; worst slew ``status_eco_120465_/A`` 312.6 ps at SS (limit 320 ps), worst load 13.96 fF
     - 0 pins over; worst 261.1 ps at SS, 13.96 fF
   * - Clock tree at TT
     - register pins 47.2 ps; port register skew at SS 35.7 ps (limit 45.2 ps)
     - register pins 47.2 ps
   * - Routing, DRC, LVS
     - 0 violations, 0 opens of 76,282 nets; deck 0 markers (77 of 384 windows); lvs 7 of 7
     - the same
   * - Frozen
     - ports, pins, pin order and outline unchanged; 52 cells added, 6 removed, 151 nets with changed wires
     - 4 added, 2 removed, 39 nets
   * - Static IR drop
     - VDD 0.72% (5.04 mV), VSS 0.99% (6.95 mV)
     - the same
   * - Power at TT, workload
     - 79.53 mW (SRAMs 50.09 mW, clock 4.89 mW, leakage 2.17 mW)
     - 79.52 mW
   * - Size
     - 69,634 cells at synthesis (sign-off's count), 75,248 placed, 9,242.6 um² of cells
     - 68,054, 75,202, 9,238.2 um²
   * - Bench, gate level
     - bench 16 of 16 items (12 runs, ``status_edges`` included), gatesim 24 of 24 on the synthesized and final
       netlists
     - run ``status_edges`` not in its configuration
   * - Coverage, mutants
     - 100% lines (1,121) and branches (542); 28 of 30 and 18 of 20
     - the same
   * - Netlist against synthesis, RTL
     - ``equiv``: 103 of 103 outputs and 5,835 of 5,835 registers proved; ``rtl`` passed, 934 of 18,833 compare
       points on random cycles
     - ``rtl`` passed, 934 of 18,827 compare points on random cycles
   * - Planted fault
     - release 1.1's netlist caught by ``gatesim`` on ``status_edges`` (16 errors)
     - its own two faults

The worst slew at SS is at an input of the edit, 7.4 ps under the limit; release 1.1's worst was 261.1 ps.

Project checks
--------------

``make signoff-status`` ran these after the sign-off, each with its pass line::

    PASS eco_banned: 0 banned instances
    PASS eco_changes: 58 of 75202 standard cells changed, 0.077%, limit 0.5%
    PASS eco_macros: 16 of 16 macros in place
    PASS eco_pins: 278 of 278 block pins unchanged
    PASS cone_check: 3 of 3 cones equal
    PASS scan: 8 of 8 chains shift, 5821 flops
    PASS status-edit-check-faults: the wrong edit failed on core_rdata[2] alone
    PASS pins: 278 pins and the outline as in scripts/pins/pins_release_1.1.txt
    PASS xstate rtl: 3 of 3 cases with every control output known
    PASS xstate netlist: 3 of 3 cases with every control output known
    PASS latency: 12 cycles, at most 13
    PASS scan: 8 of 8 chains shift, 5821 flops
    PASS utilization: utilization 54.07%
    PASS slvt_share: SLVT 5.52% of 75248 cells, limit 35%
    PASS banned_cells: 0 banned instances
    PASS slvt_aoi_oai: 0 SLVT four-input AOI and OAI cells within 45.0 ps of failing
    PASS clock_tree_func_TT: worst clock slew 51.8 ps, 0 pins over the limit
    PASS clock_tree_shift_TT: worst clock slew 51.8 ps, 0 pins over the limit
    PASS report-checks: 10 of 10 reports

The first ``scan`` line is the edited database before its repair, the second the final one. The clock tree's worst
pin at TT is a buffer input, ``clkbuf_split_9/A``, at 51.8 ps as in release 1.1.

Views
-----

``make views RELEASE=1.1`` and ``make views RELEASE=1.2`` (3 min each, beside the sign-off) built both releases'
views from this build, and ``make views-compare VIEWS_OLD=1.1 VIEWS_NEW=1.2`` compared them:

* LEF and ``kit_update.py`` identical;
* netlist: the 52 cells of the edit added and 6 removed, with fill cells added, removed and swapped beside them;
* SPEF: 4,316 of 76,112 nets with other capacitance, 52 added and 6 removed;
* Liberty: about 900 of 1,354 tables differ at each corner; at SS 27 pins by more than 0.5 ps, the most
  ``scan_out[4]`` (2.9 ps) and ``scan_out[0]`` (2.5 ps), and every functional port by at most 1.0 ps
  (``reg_rdata[2]``, the ``PASSES`` bit's output, 0.97 ps);
* SDC: only the reference registers of the port budgets (392 lines in ``func``, 394 in ``shift``).

``make views-summary RELEASE=1.1`` gives the latency and port-arc figures that the integration notes quote for
release 1.1 (section Speed grade 1228.8 MHz). ``make views-summary-faults`` refused a view without its time unit and
a folder without its TT view.

Checksums
---------

``runs/r32/release_1_2.sha256`` holds this build's synthesized netlist of the mended RTL and the final netlist,
DEF and SPEF of release 1.2 (``scripts/rebuild/release_1_2_sums.sh``). ``make release-1.2-check`` compares a build
with them; on this build it passes by construction, and no second build has been compared with it yet.
``make release-1.2-check-faults`` refused a DEF with one changed line.

What was not run
----------------

* Release 1.2's release gate, a rebuild from an empty checkout with ``SIGNOFF_FLAGS=--release``, and ``make
  signoff-1.2`` as a whole (it signs off releases 1.0 and 1.1 before ``make signoff-status``).
* The sign-offs of the frozen design, the kit-update ECO and release 1.1's database in this build (their databases
  are run r18's, byte for byte).
* A second build compared with ``runs/r32/release_1_2.sha256``.

``routed.png`` is the final stage's picture of release 1.2's database, reduced by ``convert -resize 75% -colors 64
PNG8:``.
