Releases
========

The block has three releases at 1105.92 MHz (1.0, 1.1 and 1.2), a speed grade at 1228.8 MHz (2.0) and the
speed grade with gated clocks (2.1). Each release is one commit. Its figures are first recorded by a sign-off run with ``--record`` and committed in ``runs/signoff.csv``.
Its release gate then rebuilds it from an empty checkout with ``SIGNOFF_FLAGS=--release``, which applies the
release bars and compares the figures with that record. The sign-off command refuses both flags in one run, so a
release takes two runs. Releases 1.0 and 1.1 were gated with ``make signoff``, which built them at their commits.
Their builds are now ``make signoff-1.0`` and ``make signoff-1.1``.

Paths through the SRAMs rest on their typical-only timing view with a 10% derate, so the figures of those paths
are estimates. There is one level, so the block needs no flat-timing script across a hierarchy.

Release 1.0
-----------

Release 1.0 is commit 6a3371e. It holds the frozen design on the installed kit and the kit-update ECO of its final
database on the updated kit. The die outline is frozen (239.76 x 159.84 um, 38,323 um²). The RTL is frozen but for
one change after the freeze, four copies of each lane's bank select (commit ef9e917), made for the only setup miss
of run r05, and for the release 1.1 patch in ``eco/``. The kit-update ECO changed no RTL and no script of the
frozen flow.

Release gate
~~~~~~~~~~~~

Run r15 was the release gate. It ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty checkout at 8 threads,
rebuilt the frozen design and the kit-update ECO from nothing and ended with exit status 0 after 3 hours 18
minutes. It gave:

* ``SIGNOFF PASS`` with 29 checks for the frozen design on the installed kit
  (``signoff run signoff/pdcch.toml --release``), its figures within the record of run r12;
* ``SIGNOFF PASS`` with 30 checks for the kit-update ECO database on the updated kit
  (``signoff run signoff/pdcch_eco.toml --release``), with 0 banned instances, 1 of 75,199 standard cells changed
  (0.001%) besides the 20 swapped banned cells, and macros and pins unmoved;
* a pass of every project script at both databases (xstate, latency, scan shift, report-checks, and the ECO's own
  checks).

Figures
~~~~~~~

The table quotes run r12, the same build from an empty checkout at commit 0c89e18, whose sign-off runs with
``--record`` wrote ``runs/signoff.csv``. Run r15's log reads line for line as run r12's but for times and the
sign-off verdicts, and each figure recorded in ``runs/signoff.csv`` came out the same.

The frozen design's figures come from ``signoff run signoff/pdcch.toml --record`` on the build of ``make signoff``
at commit 0c89e18 (``build/signoff/pdcch/report.json``) unless a figure names another report. The kit-update ECO's
figures come from run r12's ECO database (``make eco`` in the same ``make signoff``) and
``signoff run signoff/pdcch_eco.toml --record``, on the updated kit's extraction rules.

.. list-table:: Release 1.0 against the specification (run r12)
   :header-rows: 1

   * - Target
     - Specification
     - Frozen design, installed kit
     - Kit-update ECO, updated kit
   * - Core clock, setup
     - 1105.92 MHz (904.2 ps), 27 ps setup uncertainty, 5% derates
     - func: WNS +25.7 ps at SS, +117.5 ps at TT, +155.5 ps at FF, TNS 0; shift (100 MHz): +841.2 ps at SS
     - func: WNS +12.8 ps at SS, +116.6 ps at TT, +154.8 ps at FF, TNS 0; shift (100 MHz): +839.8 ps at SS
   * - Hold
     - met at SS and FF; at least 6 ps at FF for timing inside a parent
     - func and shift: +25.1 ps at SS, +19.0 ps at TT, +7.8 ps at FF; TNS 0
     - func and shift: +26.9 ps at SS, +20.0 ps at TT, +8.6 ps at FF; TNS 0
   * - Kit update (wire capacitance +10% / +6%)
     - margin kept for the ECO
     - margin kept: 20 ps of setup at SS (run r05_kit_update_delta)
     - setup at SS 25.7 ps on the installed kit, 12.9 ps on the updated parasitics before the ECO's changes, 12.8 ps
       after (the stage's own extraction); 12.8 ps in sign-off
   * - Slew, capacitance
     - 320 ps, 23 fF (kit's Liberty)
     - 0 pins over; worst 284.4 ps at SS, 13.44 fF
     - 0 pins over; worst 261.1 ps at SS, 13.96 fF
   * - Clock tree
     - one ``core_clk`` tree over registers and SRAMs; clock slew at most 60 ps at TT at every clock pin
     - at TT: register pins 45.2 ps (sign-off), SRAM clock pins 27.0 ps, buffer and gate inputs 49.8 ps (``make
       report-checks``); insertion 216.2 to 276.1 ps at TT; skew 74.5 ps, port skew 35.8 ps (limit 45.2 ps)
     - at TT: register pins 47.2 ps (sign-off), SRAM clock pins 27.0 ps, buffer and gate inputs 51.8 ps (``make
       report-checks`` on the ECO database); insertion 219.1 to 280.4 ps at TT; skew 76.5 ps, port skew 36.2 ps (limit
       45.2 ps); tree unchanged (``frozen``)
   * - Routing, DRC, LVS
     - clean
     - routing check 0 violations; DRC deck 0 markers (77 of 384 windows); lvs 7 of 7 items
     - routing check 0 violations; DRC deck 0 markers; lvs 7 of 7 items; 2 nets routed again by the stage, 34 nets
       with changed wires by sign-off's count
   * - Static IR drop
     - at most 3% a rail
     - VDD 0.71% (4.99 mV), VSS 0.99% (6.94 mV); 16 um pads every 50 um
     - VDD 0.72% (5.04 mV), VSS 0.99% (6.95 mV)
   * - Power
     - SRAMs at least 32 mW
     - 79.1 mW at TT over the workload run, 50.1 mW of it in the SRAMs, 2.2 mW leakage
     - 79.5 mW at TT over the workload run, 50.1 mW of it in the SRAMs, 2.2 mW leakage
   * - Size
     - about 50,000 placed cells, ``LANES`` 2 to 4
     - ``LANES`` = 2: 69,051 cells at synthesis, 75,199 placed and routed
     - 69,051 cells at synthesis, 75,200 placed and routed; 20 banned cells swapped to allowed twins, 1 buffer added
       (a slew repair)
   * - Area, utilization
     - 1.5:1, 53% starting utilization
     - die 239.76 x 159.84 um, core 235.44 x 155.52 um; 52.9% starting (54.07% by ``make report-checks``), 56.2%
       final; 9,238 um² of cells
     - 9,238 um² of cells, 56.2% final
   * - Macros
     - 16 x 256x64
     - 16 ``fakeram_256x64``
     - 16 of 16 in place (``make eco-checks``)
   * - SLVT share
     - at most 35% of cells
     - 5.55% (``make report-checks``)
     - 5.52%
   * - Banned cells
     - no fractional-drive cell; after the kit update also no SLVT four-input AOI or OAI
     - 0
     - 0 of 279 banned masters (``make eco-checks``); changed share 0.001%, limit 5%
   * - Load
     - 864 cycles for 48 RB x 3 symbols
     - 864 cycles (``load_cycles``)
     - 864 cycles
   * - Pass fill
     - at most 16 cycles a pass
     - 10.3 cycles (``coreset_cycles`` 3,487)
     - 10.3 cycles
   * - Re-estimation latency
     - at most 13 cycles
     - 12 cycles (``make latency``)
     - 12 cycles
   * - Testbench
     - every run passes
     - every run on the RTL, the synthesized and the final netlists
     - every run, the ECO's netlist included
   * - Coverage, mutants
     - 90% lines and branches, 26 of 30 and 14 of 20 mutants
     - 100% lines and branches, 28 of 30 and 18 of 20 mutants
     - the same
   * - Netlist against RTL
     - proved equal
     - ``rtl`` passed: 934 of 18,827 compare points rest on 20,000 random cycles, not on a proof
     - the same

Release 1.1
-----------

Release 1.1 is commit 834097e. It corrects one defect of release 1.0 by a functional ECO. ``reg_ack`` could rise
for one ``reg_clk`` cycle after the host had lowered ``reg_req`` when a register reset came while an access was in
flight (PDCCH demodulator interface, section Register reset alone). The bridge now sets ``reg_ack`` only while
``reg_req`` is high. The change is a patch in ``eco/``, applied to a copy of the RTL and the testbench under
``build/``. It was built by editing release 1.0's kit-update ECO database, with 4 standard cells added and 2
removed, 6 of 75,200 (0.008%), and with macros, pins, outline and clock tree unchanged (run r16). Release 1.0's
frozen design and kit-update ECO are built from unchanged files, and ``make views RELEASE=1.0`` still builds its
views.

Release gate
~~~~~~~~~~~~

Run r18 was the release gate. It ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty checkout at commit
834097e, at 8 threads, rebuilt and signed off all three databases in turn and ended after 5 h 2 min with its pass
line. It gave:

* ``SIGNOFF PASS`` with 29 checks for the frozen design on the installed kit
  (``signoff run signoff/pdcch.toml --release``);
* ``SIGNOFF PASS`` with 30 checks for the kit-update ECO on the updated kit
  (``signoff run signoff/pdcch_eco.toml --release``);
* ``SIGNOFF PASS`` with 31 checks for the functional ECO on the updated kit
  (``signoff run signoff/pdcch_ack_eco.toml --release``), with both planted faults of release 1.0's bridge caught
  and 6 of 75,200 standard cells changed (0.008%);
* a pass of every project check at the three databases, and 19 of 19 items in each sign-off's ``record`` check.

The frozen and kit-update ECO databases are byte for byte those of run r15 (DEF, netlist, SPEF but for its date
line), and the functional ECO's database is byte for byte that of run r16.

Run r18 did not capture the command's exit status. Its last line, which the target prints only when all three
parts end with status 0, shows the pass. The next release gate records the exit status.

Rebuild with release 2.0's flow files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 changed flow files, constraints and the Makefile that releases 1.0 and 1.1 are built from, each grade
setting through a variable whose default keeps release 1.x as it was. Run r23 rebuilt releases 1.0 and 1.1 from an
empty checkout at commit 3d20677 with ``make signoff-1.1 SIGNOFF_FLAGS=--release`` at 8 threads: 4 h 21 min, exit
status 0, ``SIGNOFF PASS`` for all three databases with the release bars (``lock`` and ``record`` passing) and
every project check passing. ``make release-1x-check`` found all 11 files (synthesized and final netlists, DEF,
SPEF but for its date line, of the frozen design, the kit-update ECO and the functional ECO) byte for byte those
of run r18 (``runs/r23_release_1x_rebuild.rst``).

An earlier attempt at commit 4d911d6, run r17, was stopped in the functional ECO's stage, because its working time
could not hold the rest of the run.

Figures
~~~~~~~

The table quotes run r16, ``make ack-eco`` on run r15's kit-update ECO database and
``signoff run signoff/pdcch_ack_eco.toml --record`` (``build/signoff/pdcch_ack_eco/report.json``), with the stage
files of commit fe41933 and the record committed in 4d911d6. Run r18, the release gate at commit 834097e, gave the
same figures with ``--release``.

.. list-table:: Release 1.1 against the specification (run r16)
   :header-rows: 1

   * - Target
     - Specification
     - Functional ECO, updated kit
   * - Core clock, setup
     - 1105.92 MHz (904.2 ps), 27 ps setup uncertainty, 5% derates
     - func: WNS +12.9 ps at SS, +115.8 ps at TT, +154.8 ps at FF, TNS 0; shift (100 MHz): +839.8 ps at SS
   * - Hold
     - met at SS and FF; at least 6 ps at FF for timing inside a parent
     - func and shift: +26.8 ps at SS, +20.0 ps at TT, +8.6 ps at FF; TNS 0
   * - Kit update (wire capacitance +10% / +6%)
     - margin kept for the ECO
     - on the updated kit; the stage's own extraction: setup at SS 12.8 ps before the edit, 12.9 ps after
   * - Slew, capacitance
     - 320 ps, 23 fF (kit's Liberty)
     - 0 pins over; worst 261.1 ps at SS, 13.96 fF
   * - Clock tree
     - one ``core_clk`` tree over registers and SRAMs; clock slew at most 60 ps at TT at every clock pin
     - at TT: register pins 47.2 ps (sign-off), buffer and gate inputs 51.8 ps (``make report-checks``); tree
       unchanged (``frozen``); ``reg_clk`` mean arrival at SS 313.3 ps against 312.4 ps, the extraction of the tree
       nets beside the edit
   * - Routing, DRC, LVS
     - clean
     - routing check 0 violations; DRC deck 0 markers; lvs 7 of 7 items; 13 nets routed by the stage, 39 nets with
       changed wires by sign-off's count
   * - Static IR drop
     - at most 3% a rail
     - VDD 0.72% (5.04 mV), VSS 0.99% (6.95 mV)
   * - Power
     - SRAMs at least 32 mW
     - 79.5 mW at TT over the workload run
   * - Size
     - about 50,000 placed cells, ``LANES`` 2 to 4
     - 68,054 cells at synthesis of the patched RTL (sign-off's count), 75,202 placed and routed; 4 cells added (3 of
       the patched cone, 1 hold buffer), 2 removed
   * - Area, utilization
     - 1.5:1, 53% starting utilization
     - 9,238 um² of cells
   * - Macros
     - 16 x 256x64
     - 16 of 16 in place (``make ack-eco-checks``)
   * - SLVT share
     - at most 35% of cells
     - 5.52%
   * - Banned cells
     - no fractional-drive cell; after the kit update also no SLVT four-input AOI or OAI
     - 0; changed share 0.008% of the kit-update ECO's standard cells, limit 0.1% (``make ack-eco-checks``)
   * - Load
     - 864 cycles for 48 RB x 3 symbols
     - 864 cycles
   * - Pass fill
     - at most 16 cycles a pass
     - 10.3 cycles
   * - Re-estimation latency
     - at most 13 cycles
     - 12 cycles (on the patched RTL)
   * - Testbench
     - every run passes
     - every run of the patched testbench on the patched RTL, its synthesized netlist and the functional ECO's
       netlist; run reg_reset fails on release 1.0's RTL and its netlists
   * - Coverage, mutants
     - 90% lines and branches, 26 of 30 and 14 of 20 mutants
     - 100% lines and branches, 28 of 30 and 18 of 20 mutants, the same four survivors, on the patched copy
   * - Netlist against RTL
     - proved equal
     - ``rtl`` passed against the patched RTL: 934 of 18,827 compare points rest on random cycles

Release 1.2
-----------

Release 1.2 is release 1.1 with the ``STATUS`` mend: ``PASSES`` from the end of a job's load to its last LLR write
(PDCCH demodulator specification, section Registers). It is the release at 1105.92 MHz that reads an activity bit
in ``STATUS`` at every edge while a job is in the block. Releases 1.0 and 1.1 as signed off read none at the edge
after a job's last beat and at the last 15 edges of pass 3: ``make status-sweep-frozen`` shows it on their sources,
where all 12 runs of ``status_edges`` (``LANES`` 2, 3 and 4 at 904.2 and 813.8 ps) fail, each with 16 reads without
an activity bit. Their signed-off configurations keep the bench runs that they were signed off with, so they do not
run ``status_edges``; this is their listed miss.

Release 1.2's sources (``make status-sources``: release 1.1's patched copy with ``eco/status_rtl.patch``) pass
``status_edges`` in all 6 runs of ``make status-sweep``. Its layout is a functional ECO on release 1.1's database on
the updated kit (``flow/status_eco.tcl``), built by ``make status-eco`` and signed off by ``make signoff-status``
with ``signoff/pdcch_status_eco.toml``. The edit adds the two registers ``u_seq.jobs_in_passes[0]`` and ``[1]``
(``SDFHx1``, clocked from the leaf of their neighbour ``u_seq.feed[24]`` and placed on scan chain 3, which grows
from 727 to 729 flops) and rebuilds the cone of ``core_rdata[2]``, the ``STATUS`` word's ``PASSES`` bit: 52 cells
added and 6 removed, 58 of release 1.1's 75,202 standard cells (0.077%), with the macros, pins and outline
unchanged and no clock buffer added or removed; the routed repair changed no cell.

Run r32 (``runs/r32_release_1_2_status_eco.rst``) built it from an empty build folder at commit 78720fe with the
make files that record it: ``make signoff-status SIGNOFF_FLAGS=--record`` rebuilt releases 1.0 and 1.1 byte for
byte as run r18 (``make release-1x-check``, 11 of 11), built the ECO, gave ``SIGNOFF PASS pdcch_status_eco`` with
30 checks passing, and passed every project check of the ECO, of its edit and of its database. ``make
release-1.2-check`` compares a build with run r32's checksums (``runs/r32/release_1_2.sha256``); no second build
has been compared with them. ``make views RELEASE=1.2`` builds its hand-off views. Its release gate, a rebuild from
an empty checkout with ``--release``, has not run.

.. list-table:: Release 1.2 against the specification (run r32)
   :header-rows: 1

   * - Target
     - Specification
     - Functional ECO on release 1.1's database, updated kit
   * - Core clock, setup
     - 1105.92 MHz (904.2 ps), 27 ps setup uncertainty, 5% derates
     - func: WNS +12.8 ps at SS, +116.1 ps at TT, +155.3 ps at FF, TNS 0; shift (100 MHz): +839.8 ps at SS
   * - Hold
     - met at SS and FF; at least 6 ps at FF for timing inside a parent
     - func and shift: +26.9 ps at SS, +19.8 ps at TT, +8.9 ps at FF (``fft_data[40]`` into its capture
       register); TNS 0
   * - Slew, capacitance
     - 320 ps, 23 fF (kit's Liberty)
     - 0 pins over; worst 312.6 ps at SS at ``status_eco_120465_/A``, an input of the edit; 13.96 fF
   * - Clock tree
     - one ``core_clk`` tree over registers and SRAMs; clock slew at most 60 ps at TT at every clock pin
     - at TT: register pins 47.2 ps (sign-off), SRAM clock pins 27.0 ps, buffer and gate inputs 51.8 ps (``make
       report-checks``); port register skew at SS 35.7 ps (limit 45.2 ps)
   * - Routing, DRC, LVS
     - clean
     - routing check 0 violations, 0 opens; DRC deck 0 markers; lvs 7 of 7 items; 93 nets routed by the stage,
       151 nets with changed wires by sign-off's count
   * - Static IR drop
     - at most 3% a rail
     - VDD 0.72% (5.04 mV), VSS 0.99% (6.95 mV)
   * - Power
     - SRAMs at least 32 mW
     - 79.5 mW at TT over the workload run (SRAMs 50.1 mW)
   * - Size
     - about 50,000 placed cells, ``LANES`` 2 to 4
     - 69,634 cells at synthesis of the mended RTL (sign-off's count), 75,248 placed and routed
   * - Area, utilization
     - 1.5:1, 53% starting utilization
     - 9,243 um² of cells; 54.07% at the frozen design's floorplan
   * - Macros, pins
     - 16 x 256x64; pins as release 1.1's
     - 16 of 16 in place, 278 of 278 pins unchanged (``make status-eco-checks``); 278 pins and the outline as
       release 1.1's list (``make pins-check``)
   * - SLVT share
     - at most 35% of cells
     - 5.52%
   * - Banned cells
     - no fractional-drive cell; after the kit update also no SLVT four-input AOI or OAI
     - 0; changed share 0.077% of release 1.1's standard cells, limit 0.5% (``make status-eco-checks``)
   * - Load, pass fill, latency
     - 864 cycles, at most 16 and 13 cycles
     - 864 cycles, 10.3 cycles, 12 cycles
   * - Testbench
     - every run passes
     - bench 16 of 16 items, ``status_edges`` included, on the mended RTL; gate level 24 of 24 on its synthesized
       netlist and the ECO's netlist; release 1.1's netlist fails ``status_edges`` (the planted fault)
   * - Coverage, mutants
     - 90% lines and branches, 26 of 30 and 14 of 20 mutants
     - 100% lines and branches, 28 of 30 and 18 of 20 mutants, release 1.1's four survivors
   * - Netlist against RTL
     - proved equal
     - ECO netlist against synthesis proved (103 of 103 outputs, 5,835 of 5,835 registers); ``rtl`` passed, 934
       of 18,833 compare points on random cycles; the three edited cones proved equal to synthesis before the
       repair (``make status-edit-check``), which refuses an edit that reads the wrong register

Release 2.0
-----------

Release 2.0 is a speed grade at 1228.8 MHz (``core_clk`` 813.8 ps) on the updated kit. It is built from release
1.2's patched copy (release 1.1 with the ``STATUS`` mend) with the grade patch ``eco/grade_1228_rtl.patch`` by
``make signoff-2.0`` and is signed off with ``signoff/pdcch_1228.toml``.

Its layout with the mend is run r27 (stage inputs of commit 15218ea): ``SIGNOFF PASS pdcch_1228`` with
``--record`` (``runs/signoff.csv``), and every project check but ``report-checks``, whose clock-tree report finds
two clock buffer inputs at 62.3 and 62.0 ps at TT against the 60 ps of the specification. ``make
release-2.0-check`` compares a build with run r27's checksums (``runs/r27/release_2_0.sha256``). ``make views
RELEASE=2.0`` builds its hand-off views from that database in about 2 minutes, and both constraint files pass
``check_sdc``. That layout's release gate, from an empty checkout with ``--release``, has not run.

Its first layout, without the mend, was run r21 (commit 1312d26), gated by run r22 from an empty checkout at that
commit and rebuilt byte for byte by run r25. Its checksums stay in ``runs/r21/release_2_0.sha256``; make at the
present commit no longer builds it, since its sources lack the mend and its shift-mode sessions did not time the
gated registers.

Figures
~~~~~~~

.. list-table:: Release 2.0, run r27 (sign-off with ``--record``), and run r21 before the mend
   :header-rows: 1

   * - Figure
     - Run r27
     - Run r21
   * - Setup at SS, func and shift
     - +17.5 ps and +725.5 ps at 813.8 ps; TT +93.9 ps, FF +128.0 ps (func)
     - +28.6 ps and +737.5 ps; TT +112.6 ps, FF +146.9 ps
   * - Hold at SS, TT and FF
     - func +10.1, +7.6 and +3.5 ps; shift +1.1, +6.3 and +3.5 ps
     - +20.9, +14.3 and +7.3 ps in both modes
   * - Cells: synthesized, placed (final)
     - 59,444 and 65,415
     - 59,375 and 65,355 (release 1.1: 68,054 and 75,202)
   * - SLVT share, banned cells
     - 1.58%, 0
     - 2.11%, 0
   * - Clock tree at TT
     - register pins: worst slew 43.2 ps, insertion 218.6 to 281.0 ps (skew 62.5 ps); buffer and gate inputs:
       62.3 and 62.0 ps on two, over the 60 ps limit (``make report-checks``)
     - registers 218.2 to 286.8 ps (skew 68.6 ps), SRAMs 204.5 to 214.1 ps, worst slew 57.6 ps
   * - Port skew at SS
     - 40.4 ps (limit 40.69 ps)
     - 37.2 ps (limit 40.7 ps)
   * - Power at TT, static IR drop
     - 85.74 mW (SRAMs 55.38 mW, leakage 2.14 mW); VSS 1.09% (7.66 mV), VDD 0.81%
     - 85.6 mW (SRAMs 55.4 mW, leakage 2.15 mW); VSS 1.09% (7.66 mV), VDD 0.77%
   * - Cycles
     - load 864, pass fill 11.0, latency 13, a CORESET every 3,489
     - the same
   * - Pins
     - 278 pins and the outline as in release 1.1 (``make pins-check``)
     - the same; LEF view identical to release 1.1's
   * - Function
     - bench 16 of 16 (``status_edges`` included) and gate-level 24 of 24 at 813.8 ps; netlist proved equal to the
       synthesized netlist; coverage 100%, mutants 28 of 30 and 18 of 20, the same four survivors as release 1.1
     - bench 15 of 15 and gate-level 22 of 22; the same proof, coverage and mutants

Release 2.1
-----------

Release 2.1 is release 2.0 with gated clocks: an idle gate on ``core_clk``, a gate for each unit and lane, and two
for each SRAM (PDCCH demodulator specification, section Power recovery (release 2.1)). ``make signoff`` builds it,
and its layout, run r29, passes ``signoff/pdcch_lp.toml`` and ``signoff/pdcch_lp_idle.toml`` with ``--record`` and
every project check (``make lp-checks``). Its release gate from an empty checkout has not run. On the
RTL, which has the ``STATUS`` mend since it starts from release 2.0's sources, ``make port-compare`` finds every
port of release 2.0 and 2.1 equal at every cycle over 13 of 13 runs (``status_edges`` included), ``make
gate-shares`` finds no gate open in the idle window, the bench passes 16 of 16 with both planted faults caught,
coverage is 100% and the mutants 27 of 30 and 17 of 20 in both configurations, with the revised ``status_edges``
(``signoff run --only lock,design,mutants`` on ``pdcch_lp`` and ``pdcch_lp_idle``).

Release 2.0 draws 67.79 mW over release 2.1's idle window (run r25, release 2.0's layout before the mend).

.. list-table:: Attempts at release 2.1's layout
   :header-rows: 1

   * - Attempt
     - Changes
     - Result
   * - 1, run r24 (commit a0e1aee)
     - the flow as committed for release 2.1
     - ``SIGNOFF FAIL`` on slack (setup -9.2 ps at SS on the west inputs) and clocks (60.449 ps at TT on grid bank
       5's read registers); hold at FF +5.2 ps; workload 35.78 mW and idle 3.37 mW, both met
   * - 2, run r26 (commit c1eb6ea)
     - constraints read again after each session's parasitics; one tree buffer and one repair buffer for each
       cluster of a driver's slow clock pins; repair from 55 ps at SS, register clock pins included
     - stopped in the routed repair with 246 routing violations after a DRT-1231 stop; no final database, no
       sign-off. The tree read setup -7.8 ps at SS and hold +5.1 ps at FF on the west inputs
   * - 3, run r28 (stage inputs of commit 15218ea)
     - the ``STATUS`` mend; west inputs repaired for hold in a round of their own with SLVT buffers; shift-mode
       sessions time the gated registers; the routed repair routes every net again
     - ``SIGNOFF FAIL`` on ``electrical`` alone in both configurations: ``u_idle_gate.u_icg/SE`` at 327.0 ps at SS
       (332.7 ps at FF) against 320 ps. Setup +2.5 ps at SS, hold +5.3 ps at FF, clock slew 50.3 ps at TT, every
       project check passes; workload 35.78 mW
   * - 4, run r29 (commit 54b56be)
     - run r28's database with a touch-up after the routed repair: one ``BUFx6f`` halfway to the idle gate's
       ``SE``, two nets routed again
     - ``SIGNOFF PASS`` in both configurations, every project check passes. Setup +1.5 ps at SS, hold +5.3 ps at
       FF, worst slew 301.9 ps at FF, clock slew 50.3 ps at TT; workload 35.78 mW, idle 3.50 mW

Known weaknesses
----------------

These notes apply to releases 1.0 and 1.1 unless they name one.

Releases 1.0 and 1.1 carry the ``STATUS`` fault that release 1.2 mends (section Release 1.2). ``rtl/`` and the flow
build them as signed off: the flow changes since release 2.0 reach release 1.x's sessions only through settings
that they leave unset, and runs r30 and r32 rebuilt both releases byte for byte as run r18 (``make
release-1x-check``, 11 of 11 files).

Release 1.2 (run r32): its worst slew at SS, 312.6 ps at an input of the edit, is 7.4 ps under the limit of 320 ps.
Its release gate from an empty checkout has not run, and no second build has been compared with its checksums.

Release 2.0 (run r27): hold at FF is +3.5 ps on ``scan_in[3]`` into ``pilot_wdata[45]/SI``, under the 6 ps kept for
timing inside a parent, and shift-mode hold at SS is +1.1 ps on ``u_bridge.u_ack_sync.meta``; the port register skew
at SS is 40.4 ps against its limit of 40.69 ps; ``make report-checks`` finds two clock buffer inputs at 62.3 and
62.0 ps at TT (run r27, section Project checks). The routed repair judges clock slews before its last route, and
release 2.0's sessions take the port budgets' reference registers before their parasitics, which read
``scan_in[3]``'s hold at FF 18 ps better than sign-off's references (run r31). The touch-up (``TOUCHUP=1``) and
``GRADE_PORT_REFERENCE_BY_CORNER=1`` address the two, but the one layout with both that got past the routed repair,
run r33, stopped in the touch-up: its route left 56 metal spacing violations, each naming a clock net that it did
not route (an incremental route of the repaired database with no change left the same 56), and its repair read hold
at FF +4.9 ps after its last route. Release 2.0's make therefore leaves both off and rebuilds run r27. The
paragraphs below that name release 2.0 give run r21's layout, before the mend.

Release 2.1 (run r29): the mutants are 27 of 30 and 17 of 20, under the 28 and 18 that its goals ask
and the 28 and 18 of release 2.0. The two new survivors, the pilot estimator's gate enable with its READY term
inverted (mutant 28) and the pass gate's reset term held at 0 (mutant 99), change no port in any run of the locked
testbench; ``make gate-shares`` counts each gate's edges and refuses both (``make gate-shares-faults``, 3 of 3).
Release 2.1's tree needs about 1,400 more hold buffers than release 2.0's (5,129 in run r24 against 3,750): the
gated subtrees spread the register clock arrivals over 113.4 ps at TT against 68.6 ps in release 2.0. The west
inputs' window between setup at SS and hold at FF is the tightest of the block: on run r24's final database the
flow's session, with the constraints read after the SPEF, gave them -11.0 ps of setup at SS and +8.2 ps of hold at
FF.

Timing and layout
~~~~~~~~~~~~~~~~~

The west inputs' capture registers carry five or six hold buffers on each input. The inputs may arrive as early as
the registers' mean clock, and their capture registers stand at the end of long branches of the tree. Hanging them
one tree level higher gained about two buffers. One of them has the worst hold at FF in run r12 (+7.8 ps).

Hold slack at FF is +7.8 ps in both modes (run r12, frozen design) and +8.6 ps on the kit-update ECO's database and
on release 1.1's (run r16). This is 1.8 ps above the 6 ps kept for timing inside a parent, which may read 4 to 6 ps
worse than the block alone. Its worst paths are a west input into its capture register and SRAM write data, whose
hold rests on the SRAM's typical-only view (PDCCH demodulator integration notes, section Timing in the parent).

The clock-net split of the tree stage places each driver copy at the centre of its half, which stretched the trunk
nets above them. The repair stage then buffered five clock inputs over 60 ps at SS on the extracted wires (runs r10
and r12), which adds one more tree level on those branches.

The block must be placed in R0, because the pins of a mirrored instance fall off the parent's routing tracks. The
standalone SDCs of ``make views`` choose each port budget's reference register with SS, TT and FF loaded, while
sign-off times one corner at a time. At SS their budgets therefore sit about 1.6 ps from sign-off's (run r08's
database, functional setup 15.1 ps against 13.5 ps). Both points are described in the integration notes (sections
Placement and Hand-off views).

The functional ECO of release 1.1 moved the ``reg_clk`` registers' clock arrival by about 1 ps at SS, although the
tree is unchanged. The new wires beside the ``reg_ack`` register change the coupling of the tree nets there. The
``reg_clk`` arcs of the Liberty views move with it, and the functional SDC names another ``core_clk`` reference
register at the mean arrival, with the same values (PDCCH demodulator integration notes, section Hand-off views).

In release 2.0 the west inputs carry two to four hold buffers each (333 on the 109 inputs' worst hold paths at FF,
against 396 in release 1.1, run r21), and the worst hold at FF is a west input at +7.3 ps, 1.3 ps above the 6 ps
kept for a parent. The stretched trunk remains: its slowest inputs read 57.6 and 56.3 ps at TT against the 60 ps
limit, and the grade's repair leaves inputs up to 66 ps at SS unbuffered, relying on ``make report-checks`` at TT.
The port register skew at SS is 37.2 ps against a limit of 40.7 ps.

The flow's stages time SS and FF in one session, so the port budgets' reference register is one near the mean
clock arrival at both corners, while sign-off picks one for each corner. In release 2.0's tree the two differ by up
to 19.5 ps at FF, so the flow's hold figures at the ports can differ from sign-off's by that much in either
direction (run r21: a west input at +9.7 ps in the flow's view, +0.6 ps at sign-off and -9.7 ps in a session with
FF alone). Sign-off's figure is the one that counts, and its hold at FF is what the release bars judge.

Verification
~~~~~~~~~~~~

``rtl`` passes, but not wholly by proof. 934 of 18,827 compare points (the multipliers' partial products and what
they feed) rest on 20,000 random cycles (run r12), and 25 registers fed by the bits listed under ``[[retimed]]``
never changed in such runs (run r08). For them only the gate-level testbench runs stand.

Four mutants survive. Three change no port value in any run, compared cycle by cycle with the unmutated design. They
are a bank-2 read moved one cycle earlier in the same word (mutant 5), a lane valid bit kept set during reset, which
only holds a clock gate open (95), and an in-flight counter of the LLR output whose reset is lost but which empties
within 4 of the 32 reset edges (104). The fourth (16) changes ``dec_data`` only while ``dec_valid`` is low during a
core reset, where the specification leaves the value open.

The testbench's core resets come after jobs of case reset, whose ``CORESET`` values all have ``R`` at 0, and none
reads a setting register back after a reset that followed a write of other values. A copy of release 1.0's RTL whose
core reset leaves ``R`` as written passes the 11 runs of the testbench that release 1.0 passes (``status_edges`` fails
on both, the ``STATUS`` fault). The testbench is locked with the specification, so the setting register reset bench
(``tests/reset/pdcch_settings_reset_tb.sv``, ``make settings-reset``) checks this at the register port: five rounds of
writes to the four setting registers, each followed by a register reset, which must keep them, and a core reset, which
must restore every field to 0. It passes on the RTL of releases 1.0, 1.1, 1.2, 2.0 and 2.1 and fails on that copy
(``make settings-reset-faults``, both in CI). It is not one of sign-off's benches, so the recorded sign-offs do not
include it, and no synthesized or final netlist has run it.

The RTL assertions (one access a cycle in ``sram_256x64``, preparation before load, latency) are not masked before
the first reset, so an RTL simulation that starts from random register values stops at 0 ns. The sign-off bench
starts from zeros and its gate-level runs have no assertions, so neither is affected.

At ``LANES`` = 4 lane 1 sees only pilots, so its multipliers are removed by synthesis and only the runs with
``LANES`` 2 and 3 exercise that datapath.

The testbench cuts 20 register writes by a register reset during the handshake, at steps of a quarter core cycle
after ``reg_req``, and accepts either outcome that the specification allows. All 20 are performed, because the
bridge takes the request at the first ``reg_clk`` edge after ``reg_req`` and the register reset reaches it two
edges late. Those cuts therefore never reach a skipped write. A directed case raises eight setting writes into a
register reset that is already low and drops each at the first ``reg_clk`` edge that sees the reset. 2 are
performed and 6 skipped, and the run fails unless at least one is skipped (seen to fail on a bridge that keeps a
request through the reset).

Release 1.0 has a defect that release 1.1 corrects. In 11 of those 20 cut writes, ``reg_ack`` pulses for one
``reg_clk`` cycle after the host has lowered ``reg_req``, against the interface's rule that it rises only while
``reg_req`` is high, once for each access. Release 1.0's testbench counts the pulse and does not fail on it. The
patched testbench of release 1.1 fails run reg_reset on release 1.0's RTL and on its synthesized and final netlists
with 23 errors (Design review, finding E1). On release 1.1, 6 of the 20 cut writes are acknowledged, all while
``reg_req`` is still high, and 12 of the 36 accesses of the directed case that lowers ``reg_req`` while the
acknowledge crosses into a register reset.

The patched testbench's check that ``reg_ack`` rises at most once for each request can fire only in run regs'
accesses whose request stays high 1 to 16 ``reg_clk`` cycles after ``reg_ack``. Everywhere else its host lowers
``reg_req`` at the falling edge after it sees ``reg_ack``, so a second rise is reported first as a rise while
``reg_req`` is low. On a bridge whose ``reg_ack`` falls one cycle after it rises (a scratch copy, not kept as a
planted fault), the check fired 6 times, with 654 falls while ``reg_req`` was high. Release 1.0's and release 1.1's
RTL pass those accesses, and run r18's sign-off ran them in ``bench`` and ``gatesim``.

Run time
~~~~~~~~

The repair stage and the ECO route only the nets whose pins changed, but the detailed router still visits the
whole block in its first passes. It took 43.9 minutes and 29.0 GB for 43 nets in run r12's repair stage, and 47.2
minutes and 29.2 GB for the ECO's 2 nets (23.5 and 24.5 minutes, 29.3 and 29.6 GB, on run r15's faster machine).
Sign-off counted 34 nets whose wires the ECO changed. Routed in a scratch session from the DEF with every other net
held special (run r14, an experiment outside the flow), the ECO's 2 nets took 4.4 minutes and 5.1 GB, and no other
net's wiring changed. The spliced database was not signed off, and the flow keeps the whole-block route.

The functional ECO's stage routes 13 nets, but its detailed route visits the whole block, as the repair stage does
(29.9 minutes and 29.1 GB in run r16). With three databases, release 1.1's build and sign-off from an empty checkout
needs 5 h 2 min on this machine (run r18) and 4 h 21 min in run r23, and run r17 could not finish within its
working time.
