# pdcch

`pdcch` is a 5G PDCCH demodulator for a handset modem. It takes one CORESET of up to 48 resource blocks by three
symbols from two receive antennas, estimates the channel from the DMRS, equalizes with maximum-ratio combining and
refines the estimate twice from its own confident decisions before it hands QPSK LLRs to the polar decoder. The
block is implemented flat on ASAP7 at 1105.92 MHz with 16 SRAM macros `fakeram_256x64`.

![Routed block (run r12)](runs/routed.png)

Release 1.1 corrects one defect of release 1.0 by a functional ECO: `reg_ack` could rise for one `reg_clk` cycle
after the host had lowered `reg_req` when a register reset came while an access was in flight (PDCCH
demodulator interface, section Register reset alone). The bridge now sets `reg_ack` only while `reg_req` is
high. The change is a patch in `eco/`, applied to a copy of the RTL and the testbench under `build/`, and it was
built by editing release 1.0's kit-update ECO database: 4 standard cells added and 2 removed, 6 of 75,200
(0.008%), with macros, pins, outline and clock tree unchanged (run r16, `runs/r16_ack_eco.rst`). Release 1.0's
frozen design and kit-update ECO are built from unchanged files, and `make views RELEASE=1.0` still builds its
views.

Release 1.1 is commit 834097e. Run r18 (`runs/r18_release_run.rst`) was its release gate:
`make signoff SIGNOFF_FLAGS=--release` from an empty checkout at that commit, at 8 threads, which rebuilt and signed
off all three databases in turn and ended after 5 h 2 min with its pass line:

* the frozen design on the installed kit, `signoff run signoff/pdcch.toml --release`: `SIGNOFF PASS`, 29 checks;
* the kit-update ECO on the updated kit, `signoff run signoff/pdcch_eco.toml --release`: `SIGNOFF PASS`, 30
  checks;
* the functional ECO on the updated kit, `signoff run signoff/pdcch_ack_eco.toml --release`: `SIGNOFF PASS`, 31
  checks, with both planted faults of release 1.0's bridge caught; 6 of 75,200 standard cells changed (0.008%);
* every project check at the three databases, and each sign-off's `record` check 19 of 19 items.

The frozen and kit-update ECO databases are byte for byte those of run r15 (DEF, netlist, SPEF but for its date
line), and the functional ECO's database is byte for byte that of run r16, so the release 1.1 column below quotes
run r16. An earlier attempt at commit 4d911d6, run r17 (`runs/r17_release_run.rst`), was stopped in the functional
ECO's stage.

Release 1.0 is commit 6a3371e. Run r15 (`runs/r15_release_run.rst`) was its release gate:
`make signoff SIGNOFF_FLAGS=--release` from an empty checkout, at 8 threads, which rebuilt the frozen design and
the kit-update ECO from nothing and ended with exit status 0 after 3 hours 18 minutes:

* the frozen design on the installed kit, `signoff run signoff/pdcch.toml --release`: `SIGNOFF PASS`, 29
  checks, its figures within the record of run r12 (`runs/signoff.csv`);
* the kit-update ECO database on the updated kit, `signoff run signoff/pdcch_eco.toml --release`: `SIGNOFF PASS`,
  30 checks; 0 banned instances, 1 of 75,199 standard cells changed (0.001%) besides the 20 swapped banned
  cells, macros and pins unmoved;
* every project script at both databases: xstate, latency, scan shift, report-checks, and the ECO's own checks.

The two release 1.0 columns below quote run r12 (`runs/r12_clean_run.rst`): run r15's log reads line for line as
run r12's but for times and the sign-off verdicts, and each figure recorded in `runs/signoff.csv` came out the
same. Run r12 was the same build from an empty checkout at commit 0c89e18, whose sign-off runs with `--record`
wrote `runs/signoff.csv`. A release takes two runs: the figures are recorded with `--record` and committed, and
then `make signoff SIGNOFF_FLAGS=--release` compares with them (the sign-off command refuses both flags in one
run). The functional ECO's figures were recorded by run r16.

The die outline is frozen (239.76 x 159.84 um, 38,323 um²). The RTL is frozen but for one change after the freeze,
four copies of each lane's bank select (commit ef9e917), made for the only setup miss of run r05, and for the
release 1.1 patch in `eco/`. The kit-update ECO changed no RTL and no script of the frozen flow.

## Targets and results

Frozen design: run r12, `signoff run signoff/pdcch.toml --record` on the build of `make signoff` at commit
0c89e18 (`build/signoff/pdcch/report.json`) unless a figure names another report; run r15, the release gate at
commit 6a3371e, gave the same figures with `--release`. ECO: run r12's ECO database
(`make eco` in the same `make signoff`), `signoff run signoff/pdcch_eco.toml --record`, on the updated kit's
extraction rules. Functional ECO: run r16, `make ack-eco` on run r15's kit-update ECO database and
`signoff run signoff/pdcch_ack_eco.toml --record` (`build/signoff/pdcch_ack_eco/report.json`), with the stage
files of commit fe41933 and the record committed in 4d911d6; run r18, the release gate at commit 834097e, gave
the same figures with `--release`. Paths through the SRAMs rest on their typical-only
timing view with a 10% derate.

| Target | Specification | Frozen design, installed kit (run r12, commit 0c89e18) | ECO, updated kit (run r12, commit 0c89e18) | Functional ECO, release 1.1, updated kit (run r16; release commit 834097e, run r18) |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1105.92 MHz (904.2 ps), 27 ps setup uncertainty, 5% derates | func: WNS +25.7 ps at SS, +117.5 ps at TT, +155.5 ps at FF, TNS 0; shift (100 MHz): +841.2 ps at SS | func: WNS +12.8 ps at SS, +116.6 ps at TT, +154.8 ps at FF, TNS 0; shift (100 MHz): +839.8 ps at SS | func: WNS +12.9 ps at SS, +115.8 ps at TT, +154.8 ps at FF, TNS 0; shift (100 MHz): +839.8 ps at SS |
| Hold | met at SS and FF; at least 6 ps at FF for timing inside a parent | func and shift: +25.1 ps at SS, +19.0 ps at TT, +7.8 ps at FF; TNS 0 | func and shift: +26.9 ps at SS, +20.0 ps at TT, +8.6 ps at FF; TNS 0 | func and shift: +26.8 ps at SS, +20.0 ps at TT, +8.6 ps at FF; TNS 0 |
| Kit update (wire capacitance +10% / +6%) | margin kept for the ECO | margin kept: 20 ps of setup at SS (`runs/r05_kit_update_delta.rst`) | setup at SS 25.7 ps on the installed kit, 12.9 ps on the updated parasitics before the ECO's changes, 12.8 ps after (the stage's own extraction); 12.8 ps in sign-off | on the updated kit; the stage's own extraction: setup at SS 12.8 ps before the edit, 12.9 ps after |
| Slew, capacitance | 320 ps, 23 fF (kit's Liberty) | 0 pins over; worst 284.4 ps at SS, 13.44 fF | 0 pins over; worst 261.1 ps at SS, 13.96 fF | 0 pins over; worst 261.1 ps at SS, 13.96 fF |
| Clock tree | one `core_clk` tree over registers and SRAMs; clock slew at most 60 ps at TT at every clock pin | at TT: register pins 45.2 ps (sign-off), SRAM clock pins 27.0 ps, buffer and gate inputs 49.8 ps (`make report-checks`); insertion 216.2 to 276.1 ps at TT; skew 74.5 ps, port skew 35.8 ps (limit 45.2 ps) | at TT: register pins 47.2 ps (sign-off), SRAM clock pins 27.0 ps, buffer and gate inputs 51.8 ps (`make report-checks` on the ECO database); insertion 219.1 to 280.4 ps at TT; skew 76.5 ps, port skew 36.2 ps (limit 45.2 ps); tree unchanged (`frozen`) | at TT: register pins 47.2 ps (sign-off), buffer and gate inputs 51.8 ps (`make report-checks`); tree unchanged (`frozen`); `reg_clk` mean arrival at SS 313.3 ps against 312.4 ps, the extraction of the tree nets beside the edit |
| Routing, DRC, LVS | clean | routing check 0 violations; DRC deck 0 markers (77 of 384 windows); lvs 7 of 7 items | routing check 0 violations; DRC deck 0 markers; lvs 7 of 7 items; 2 nets routed again by the stage, 34 nets with changed wires by sign-off's count | routing check 0 violations; DRC deck 0 markers; lvs 7 of 7 items; 13 nets routed by the stage, 39 nets with changed wires by sign-off's count |
| Static IR drop | at most 3% a rail | VDD 0.71% (4.99 mV), VSS 0.99% (6.94 mV); 16 um pads every 50 um | VDD 0.72% (5.04 mV), VSS 0.99% (6.95 mV) | VDD 0.72% (5.04 mV), VSS 0.99% (6.95 mV) |
| Power | SRAMs at least 32 mW | 79.1 mW at TT over the workload run, 50.1 mW of it in the SRAMs, 2.2 mW leakage | 79.5 mW at TT over the workload run, 50.1 mW of it in the SRAMs, 2.2 mW leakage | 79.5 mW at TT over the workload run |
| Size | about 50,000 placed cells, `LANES` 2 to 4 | `LANES` = 2: 69,051 cells at synthesis, 75,199 placed and routed | 69,051 cells at synthesis, 75,200 placed and routed; 20 banned cells swapped to allowed twins, 1 buffer added (a slew repair) | 68,054 cells at synthesis of the patched RTL (sign-off's count), 75,202 placed and routed; 4 cells added (3 of the patched cone, 1 hold buffer), 2 removed |
| Area, utilization | 1.5:1, 53% starting utilization | die 239.76 x 159.84 um, core 235.44 x 155.52 um; 52.9% starting (54.07% by `make report-checks`), 56.2% final; 9,238 um² of cells | 9,238 um² of cells, 56.2% final | 9,238 um² of cells |
| Macros | 16 x 256x64 | 16 `fakeram_256x64` | 16 of 16 in place (`make eco-checks`) | 16 of 16 in place (`make ack-eco-checks`) |
| SLVT share | at most 35% of cells | 5.55% (`make report-checks`) | 5.52% | 5.52% |
| Banned cells | no fractional-drive cell; after the kit update also no SLVT four-input AOI or OAI | 0 | 0 of 279 banned masters (`make eco-checks`); changed share 0.001%, limit 5% | 0; changed share 0.008% of the kit-update ECO's standard cells, limit 0.1% (`make ack-eco-checks`) |
| Load | 864 cycles for 48 RB x 3 symbols | 864 cycles (`load_cycles`) | 864 cycles | 864 cycles |
| Pass fill | at most 16 cycles a pass | 10.3 cycles (`coreset_cycles` 3,487) | 10.3 cycles | 10.3 cycles |
| Re-estimation latency | at most 13 cycles | 12 cycles (`make latency`) | 12 cycles | 12 cycles (on the patched RTL) |
| Testbench | every run passes | every run on the RTL, the synthesized and the final netlists | every run, the ECO's netlist included | every run of the patched testbench on the patched RTL, its synthesized netlist and the functional ECO's netlist; run reg_reset fails on release 1.0's RTL and its netlists |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines and branches, 28 of 30 and 18 of 20 mutants | the same | 100% lines and branches, 28 of 30 and 18 of 20 mutants, the same four survivors, on the patched copy |
| Netlist against RTL | proved equal | `rtl` passed: 934 of 18,827 compare points rest on 20,000 random cycles, not on a proof | the same | `rtl` passed against the patched RTL: 934 of 18,827 compare points rest on random cycles |

There is one level, so the block needs no flat-timing script across a hierarchy.

## Known weaknesses

* The west inputs' capture registers carry five or six hold buffers on each input: the inputs may arrive as early
  as the registers' mean clock, and their capture registers stand at the end of long branches of the tree. Hanging
  them one tree level higher gained about two buffers; one of them has the worst hold at FF in run r12 (+7.8 ps).
* The repair stage and the ECO route only the nets whose pins changed, but the detailed router still visits the
  whole block in its first passes: 43.9 minutes and 29.0 GB for 43 nets in run r12's repair stage, 47.2 minutes
  and 29.2 GB for the ECO's 2 nets (23.5 and 24.5 minutes, 29.3 and 29.6 GB, on run r15's faster machine);
  sign-off counted 34 nets whose wires the ECO changed. Routed in a scratch session from
  the DEF with every other net held special (run r14, `runs/r14_eco_scratch_route.rst`, an experiment outside the
  flow), the ECO's 2 nets took 4.4 minutes and 5.1 GB and no other net's wiring changed; the spliced database was
  not signed off, and the flow keeps the whole-block route.
* The clock-net split of the tree stage places each driver copy at the centre of its half, which stretched the
  trunk nets above them; the repair stage then buffered five clock inputs over 60 ps at SS on the extracted
  wires (runs r10 and r12), one more tree level on those branches.
* Hold slack at FF is +7.8 ps in both modes (run r12, frozen design; +8.6 ps on the kit-update ECO's database and on release 1.1's, run r16): 1.8 ps above the 6 ps kept for timing inside a parent, which may read 4 to 6 ps worse than the block alone. Its worst paths are a west input into its capture register and SRAM write data, whose hold rests on the SRAM's typical-only view.
* `rtl` passes, but not wholly by proof: 934 of 18,827 compare points (the multipliers' partial products and
  what they feed) rest on 20,000 random cycles (run r12), and 25 registers fed by the bits
  listed under `[[retimed]]` never changed in such runs (run r08), so for them only the gate-level testbench runs
  stand.
* The block must be placed in R0: the pins of a mirrored instance fall off the parent's routing tracks.
* The standalone SDCs of `make views` choose each port budget's reference register with SS, TT and FF loaded,
  while sign-off times one corner at a time: at SS their budgets sit about 1.6 ps from sign-off's (run r08's
  database: functional setup 15.1 ps against 13.5 ps).

* Four mutants survive. Three change no port value in any run (compared cycle by cycle with the unmutated
  design): a bank-2 read moved one cycle earlier in the same word (mutant 5), a lane valid bit kept set during
  reset, which only holds a clock gate open (95), and an in-flight counter of the LLR output whose reset is lost
  but which empties within 4 of the 32 reset edges (104). The fourth (16) changes `dec_data` only while
  `dec_valid` is low during a core reset, where the specification leaves the value open.
* The RTL assertions (one access a cycle in `sram_256x64`, preparation before load, latency) are not masked before
  the first reset, so an RTL simulation that starts from random register values stops at 0 ns. The sign-off
  bench starts from zeros and its gate-level runs have no assertions, so neither is affected.
* At `LANES` = 4 lane 1 sees only pilots, so its multipliers are removed by synthesis and only the runs with
  `LANES` 2 and 3 exercise that datapath.
* The testbench cuts 20 register writes by a register reset during the handshake, at steps of a quarter core
  cycle after `reg_req`, and accepts either outcome that the specification allows. All 20 are performed (the
  bridge takes the request at the first `reg_clk` edge after `reg_req`, and the register reset reaches it two
  edges late), so those cuts never reach a skipped write. A directed case raises eight setting writes into a
  register reset that is already low and drops each at the first `reg_clk` edge that sees the reset: 2 are
  performed and 6 skipped, and the run fails unless at least one is skipped (seen to fail on a bridge that keeps
  a request through the reset).
* Release 1.0 has a defect that release 1.1 corrects. In 11 of those 20 cut writes, `reg_ack` pulses for one
  `reg_clk` cycle after the host has lowered `reg_req`, against the interface's rule that it rises only while
  `reg_req` is high, once for each access. Release 1.0's testbench counts the pulse and does not fail on it. The
  patched testbench of release 1.1 fails run reg_reset on release 1.0's RTL and on its synthesized and final
  netlists with 23 errors (design review, finding E1). On release 1.1, 6 of the 20 cut writes are acknowledged,
  all while `reg_req` is still high, and 12 of the 36 accesses of the directed case that lowers `reg_req` while
  the acknowledge crosses into a register reset.
* The patched testbench's check that `reg_ack` rises at most once for each request can fire only in run regs'
  accesses whose request stays high 1 to 16 `reg_clk` cycles after `reg_ack`: everywhere else its host lowers
  `reg_req` at the falling edge after it sees `reg_ack`, so a second rise is reported first as a rise while
  `reg_req` is low. On a bridge whose `reg_ack` falls one cycle after it rises (a scratch copy, not kept as a
  planted fault), the check fired 6 times, with 654 falls while `reg_req` was high. Release 1.0's and release
  1.1's RTL pass those accesses, and run r18's sign-off ran them in `bench` and `gatesim`.
* The functional ECO's stage routes 13 nets but its detailed route visits the whole block, as the repair stage
  does: 29.9 minutes and 29.1 GB in run r16. With three databases, `make signoff` from an empty checkout needs
  5 h 2 min on this machine (run r18), and run r17 could not finish within its working time.
* The functional ECO moved the `reg_clk` registers' clock arrival by about 1 ps at SS, although the tree is
  unchanged: the new wires beside the `reg_ack` register change the coupling of the tree nets there. The
  `reg_clk` arcs of the Liberty views move with it, and the functional SDC names another `core_clk` reference
  register at the mean arrival, with the same values (PDCCH demodulator integration notes, section Hand-off
  views).

## Tools

The project needs these tools, which it does not install itself:

* `signoff`, the sign-off command of this design environment. `signoff run signoff/pdcch.toml` is the block's
  sign-off, and only its `SIGNOFF PASS` counts.
* Yosys 0.69 with its built-in `read_slang`, OpenROAD with OpenSTA, KLayout, Verilator 5 and Icarus Verilog.
* The ASAP7 platform of OpenROAD-flow-scripts, found through `FLOW_HOME`.
* Python 3 with numpy. `.ci/run` installs pytest.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | Everything that CI runs: model tests, unit benches, testbench, coverage and mutants of the frozen RTL and of the functional ECO's patched copy, and the flow through placement with its checks. It ends with a line `N passed, N failed`. `.ci/run` calls it. |
| `make bench` | The top-level testbench under `signoff run --only lock,design,bench` (for release 1.1's patched copy: `make ack-sources`, then the same with `signoff/pdcch_ack_eco.toml`) |
| `make unit` | The unit benches of `tests/unit/` |
| `make model-tests`, `make cases` | The reference model's self-tests, and the testbench vectors regenerated into `tests/cases/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make swap`, `make repair`, `make final`, `make gds` | Flow stages, each saving a database under `build/pdcch/` and reporting timing in both modes; `swap` repairs setup on the routed database's extracted wires by swaps to SLVT twins, which keep every wire; `repair` repairs slew, capacitance, setup, hold and slow clock inputs on the extracted wires and routes again only the nets whose pins changed (`flow/repair_routed.tcl`) |
| `make flow` | Every stage to the GDS `build/pdcch/final/pdcch.gds` |
| `make dont-use` | Regenerates the committed dont-use list `flow/dont_use.txt` from the kit's Liberty files (`flow/dont_use.tcl`) |
| `make signoff` | `make signoff-frozen`, `make signoff-eco`, then `make signoff-ack`; it fails where any of them fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that file, so a release first records and commits them (the sign-off command refuses both flags in one run) |
| `make signoff-frozen` | The frozen flow from whatever is missing, then `signoff run signoff/pdcch.toml` and the project's own checks on the final database |
| `make eco`, `make signoff-eco` | The kit-update ECO of the final database on the updated kit into `build/pdcch/eco/` (banned cells swapped to allowed twins, repair on the updated parasitics, only changed nets routed again, fill, GDS); then `signoff run signoff/pdcch_eco.toml`, `make eco-checks` and the project's checks on the ECO database |
| `make views`, `make views-faults`, `make views-compare` | Hand-off views of release 1.1, the functional ECO's database, under `build/pdcch/views_1.1/` (`RELEASE=1.0`: the kit-update ECO's database, under `build/pdcch/views_1.0/`): GDS, LEF, netlist, Liberty at SS, TT and FF (one session a corner), SPEF for each corner, one standalone SDC a mode, the kit-update script and a manifest; the standalone-SDC check on eight bad inputs; and the views of the two releases compared (`scripts/views/compare_views.py`) |
| `make ci-flow` | The flow through placement with its checks and `signoff run --early` |
| `make xstate`, `make latency`, `make scan-shift`, `make report-checks` | The project's own checks: four-state reset simulation, re-estimation latency (at most 13 cycles), scan shift simulation of every chain, and layout reports (utilization at the floorplan, SLVT share, banned cells, insertion delay, skew and clock slew of each tree at SS, TT and FF in both modes, SLVT four-input AOI and OAI cells within 45 ps of failing) |
| `make checks-faults` | Each of the project's checks on a bad input, which it must fail |
| `make kit`, `make kit-faults` | The kit update after freeze (`flow/kit_update.py`): banned cells by Liberty query, wire capacitance scaled in the flow's RC and the extraction rules, written to `build/kit/`; and the script on five broken kits, which it must refuse |
| `make eco-checks`, `make eco-checks-faults` | The ECO's own targets against the frozen database: banned instances, share of changed standard cells (at most 5%), macros and pins unmoved; and the checks on eight bad inputs |
| `make ack-sources`, `make ack-synth` | The functional ECO's patches in `eco/` applied to a copy of `rtl/` and the testbench in `build/pdcch_ack/`, with its design description for sign-off; and that copy synthesized by `flow/synth.tcl` |
| `make ack-eco`, `make signoff-ack` | The functional ECO of release 1.1 on the kit-update ECO's database (the changed cone of `reg_ack` built in the routed netlist, the repair stage, fill, GDS) into `build/pdcch_ack/eco/`; then `signoff run signoff/pdcch_ack_eco.toml`, `make ack-eco-checks` and the project's checks on the patched RTL, its netlist and the functional ECO's database |
| `make ack-eco-checks`, `make ack-eco-checks-faults` | The functional ECO's own targets against the kit-update ECO's database: banned instances, share of added, removed, resized or moved standard cells (at most 0.1%), macros and pins unmoved; and the share check on a copy with 150 cells moved |

`build/` holds everything that is built. A stage is redone when the content of its inputs changes.

You can also run the flow's scripts and the project's checks without make. Their settings are given in the PDCCH
demodulator specification (section Flow).

## Repository

| Folder | Content |
| --- | --- |
| `doc/` | `spec.rst` (the specification, with floorplan and clocking), `interface.rst` (what is seen at the ports and registers), `integration.rst` (integration notes for the chip team), `design_review.rst` (review findings and the tests that cover them) |
| `rtl/` | SystemVerilog, one module per file, top `pdcch` |
| `tb/` | The top-level testbench, written from the specification, and the project's simulation models of the SRAM and the clock gate |
| `model/` | The bit-exact Python reference model and the vector generator |
| `tests/` | Vectors written by the model (`cases/`), unit benches (`unit/`) and the planted faults of the project's checks (`faults/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `mk/` | The project's own checks and the CI script |
| `signoff/` | `pdcch.toml` (the frozen design), `pdcch_eco.toml` (the kit-update ECO on the updated kit) and `pdcch_ack_eco.toml` (the functional ECO of release 1.1 on the updated kit), each with the locked limits `pdcch.limits.toml` and the common part `pdcch_common.toml`; `design.json`, and `pending` (the open sign-off items) |
| `runs/` | Run records (`runs.rst` and one file a run), `signoff.csv` (the recorded sign-off figures) and the layout pictures |
| `eco/` | Patches of release 1.1: `ack_rtl.patch` (the register bridge) and `ack_tb.patch` (the testbench); `faults/` holds the planted fault that restores release 1.0's bridge in the patched copy |

