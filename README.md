# pdcch

`pdcch` is a 5G PDCCH demodulator for a handset modem. It takes one CORESET of up to 48 resource blocks by three
symbols from two receive antennas, estimates the channel from the DMRS, equalizes with maximum-ratio combining and
refines the estimate twice from its own confident decisions before it hands QPSK LLRs to the polar decoder. The
block is implemented flat on ASAP7 with 16 SRAM macros `fakeram_256x64` in a frozen outline of 239.76 x 159.84 um.
Releases 1.0, 1.1 and 1.2 run at 1105.92 MHz. Release 1.2, release 1.1 with the `STATUS` mend, is the release to
use at that clock; releases 1.0 and 1.1 carry the `STATUS` fault. Release 2.0 is a speed grade at 1228.8 MHz of
release 1.2's sources, and release 2.1 is release 2.0 with gated clocks.

![Routed block, release 2.1 (run r29)](runs/r29/routed.png)

## Targets and results

Release 1.0 holds the frozen design on the installed kit and its kit-update ECO on the updated kit, and where the
two differ the ECO's figure follows in parentheses. Release 1.1 is a functional ECO on that database, and release
1.2 a functional ECO on release 1.1's. Paths
through the SRAMs rest on their typical-only timing view with a 10% derate, so their figures are estimates.
[Releases](runs/releases.rst) gives every figure with its run and report.

| Target | Specification | Release 1.0 (commit 6a3371e, figures of run [r12](runs/r12_clean_run.rst), gate run [r15](runs/r15_release_run.rst)) | Release 1.1 (commit 834097e, figures of run [r16](runs/r16_ack_eco.rst), gate run [r18](runs/r18_release_run.rst)) | Release 1.2, `STATUS` mend (figures of run [r32](runs/r32_release_1_2_status_eco.rst), no gate run yet) | Release 2.0 at 1228.8 MHz, `core_clk` 813.8 ps, with the `STATUS` mend (figures of run [r27](runs/r27_release_2_0_status_layout.rst), no gate run yet) | Release 2.1, clock gating (figures of run [r29](runs/r29_lp_touchup.rst), no gate run yet) |
| --- | --- | --- | --- | --- | --- | --- |
| Setup at SS (func) | 904.2 ps (2.0: 813.8 ps), 27 ps uncertainty, 5% derates | +25.7 ps (+12.8 ps) | +12.9 ps | +12.8 ps | +17.5 ps | +1.5 ps |
| Hold at FF | met at SS and FF, 6 ps at FF for a parent | +7.8 ps (+8.6 ps) | +8.6 ps | +8.9 ps | +3.5 ps (shift at SS +1.1 ps) | +5.3 ps |
| Slew, capacitance | 320 ps, 23 fF | 0 pins over | 0 pins over | 0 pins over (worst 312.6 ps at SS) | 0 pins over | 0 pins over |
| Clock slew at TT, worst clock pin | at most 60 ps | 49.8 ps (51.8 ps) | 51.8 ps | 51.8 ps | 62.3 ps (2 buffer inputs over; register pins 43.2 ps) | 50.3 ps |
| Routing, DRC, LVS | clean | 0 violations, 0 markers, 7 of 7 | 0 violations, 0 markers, 7 of 7 | 0 violations, 0 markers, 7 of 7 | 0 violations, 0 markers, 7 of 7 | 0 violations, 0 markers, 7 of 7 |
| Static IR drop | at most 3% a rail | VSS 0.99%, 6.94 mV (6.95 mV) | VSS 0.99%, 6.95 mV | VSS 0.99%, 6.95 mV | VSS 1.09%, 7.66 mV | VSS 0.93%, 6.49 mV |
| Power at TT | SRAMs at least 32 mW; 2.1: workload at most 50 mW, idle 5 mW | 79.1 mW (79.5 mW) | 79.5 mW | 79.5 mW | 85.7 mW (SRAMs 55.4 mW) | 35.8 mW workload, 3.50 mW idle |
| Placed cells | about 50,000, `LANES` 2 to 4 | 75,199 (75,200), `LANES` = 2 | 75,202 | 75,248 | 65,415 | 65,009 |
| SLVT share | at most 35% | 5.55% (5.52%) | 5.52% | 5.52% | 1.58% | 2.59% |
| Banned cells, changed share | 0, ECO at most 5% | 0, 0.001% | 0, 0.008% (at most 0.1%) | 0, 0.077% (at most 0.5%) | 0 (a new layout) | 0 (a new layout) |
| Load, pass fill, latency | 864, at most 16 and 13 cycles | 864, 10.3 and 12 | 864, 10.3 and 12 | 864, 10.3 and 12 | 864, 11.0 and 13 | 864, 11.0 and 13 |
| Testbench | every run passes | every run, on the RTL and the netlists | every run of the patched testbench | every run with `status_edges`, on the RTL and the netlists | every run at 813.8 ps with `status_edges`, on the RTL and the netlists | every run at 813.8 ps with `status_edges`; ports cycle for cycle as 2.0 |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100%, 28 of 30 and 18 of 20 | the same, on the patched copy | the same four survivors | the same four survivors | 100%, 27 of 30 and 17 of 20 |
| Netlist against RTL | proved equal | passed, 934 of 18,827 points on random cycles | the same | proved: 5,835 of 5,835 registers, 103 of 103 outputs; 3 of 3 edited cones | proved: 6,342 of 6,342 registers, 103 of 103 outputs | proved |

## Status

Release 1.2 is the release at 1105.92 MHz with the `STATUS` mend: a functional ECO on release 1.1's database on
the updated kit, built and signed off in run [r32](runs/r32_release_1_2_status_eco.rst) from an empty build folder
(`make signoff-status`): `SIGNOFF PASS pdcch_status_eco` with `--record`, and every project check of the ECO, its
edit and its database. The edit adds 52 cells (the two `jobs_in_passes` registers on scan chain 3) and removes 6,
0.077% of release 1.1's cells, with no banned instance and no macro or pin moved. `make views RELEASE=1.2` builds
its hand-off views. Its release gate from an empty checkout (`--release`) has not run, and no second build has been
compared with its checksums (`make release-1.2-check`).

Releases 1.0 and 1.1 are signed off (gate runs r15 and r18) and carry the `STATUS` fault: no activity bit reads 1
at the edge after a job's last beat and at the last 15 edges of pass 3 (`make status-sweep-frozen`, a listed
miss). `rtl/` is release 1.0's frozen RTL, and make at this commit rebuilds both releases byte for byte as run r18
(run r32, `make release-1x-check` 11 of 11). The mend is `eco/status_rtl.patch`, release 1.2's sources, which pass
`status_edges` in every run of `make status-sweep`.

Release 2.0 with the mend is a new layout, run [r27](runs/r27_release_2_0_status_layout.rst), the last finished
layout of release 2.0 (stage inputs of commit 15218ea), which its make rebuilds: `SIGNOFF PASS` for `pdcch_1228`,
and every project check but `make report-checks`, which finds two clock buffer inputs at 62.3 and 62.0 ps at TT
against 60 ps. Its hold at FF is +3.5 ps, under the 6 ps kept for a parent. The routed repair judges clock slews
before its last route, and release 2.0's sessions take the port budgets' reference registers before their
parasitics. The flow has a setting for each: the touch-up (`TOUCHUP=1`) buffers clock pins over 59 ps at TT after
that route, and `GRADE_PORT_REFERENCE_BY_CORNER=1` takes the references after the parasitics, as sign-off does.
Release 2.0's make leaves both off, since no layout with them has finished: run
[r33](runs/r33_release_2_0_touchup.rst) stopped in the touch-up, whose route left 56 spacing violations on clock
wires it did not touch, and its repair read hold at FF +4.9 ps after its last route. `make views RELEASE=2.0` builds
the hand-off views from run r27's database (both constraint files pass `check_sdc`), its gate run from an empty
checkout has not run, and the integration notes' release 2.0 figures are those of its first layout (run r21, before
the mend). Four mutants survive, and the block must be placed in R0.

Release 2.1, the same block with gated SRAM, unit and idle clocks, is signed off in run
[r29](runs/r29_lp_touchup.rst): `SIGNOFF PASS` for `pdcch_lp` and `pdcch_lp_idle` with `--record`, and every
project check. Its flow adds a touch-up after the routed repair, which buffered the idle gate's `SE` that run r28
had left at 332.7 ps at FF. Setup is +1.5 ps at SS, hold +5.3 ps at FF (under the 6 ps kept for a parent), and both
power goals are met (35.8 mW over the workload, 3.50 mW idle). Its gate run from an empty checkout has not run.
Runs [r24](runs/r24_lp_first_attempt.rst), [r26](runs/r26_lp_second_attempt.rst) and
[r28](runs/r28_lp_third_attempt.rst) were the earlier attempts. Its mutants are 27 of 30 and 17 of 20, under the 28
and 18 asked: the two new survivors change no port and are caught by `make gate-shares`.

A setting register reset bench (`tests/reset/`, `make settings-reset`) writes the four setting registers, then checks
at the register port that a register reset keeps them and a core reset restores every field to 0. It runs in CI on the
RTL of every release and refuses a copy of the frozen RTL whose core reset leaves `CORESET`'s `R` field as written
(`make settings-reset-faults`), which passes every run of the locked testbench that release 1.0 passes. No netlist has
run it, and the sign-offs recorded for the releases do not include it.

These and the other known weaknesses are in [Releases](runs/releases.rst) (section Known weaknesses) and the
[integration notes](doc/integration.rst).

## Tools

The project needs these tools, which it does not install itself:

* `signoff`, the sign-off command of this design environment. `signoff run signoff/pdcch.toml` is the block's
  sign-off, and only its `SIGNOFF PASS` counts. The kit-update ECO, the functional ECO and releases 1.2, 2.0 and
  2.1 have their own configurations beside it.
* Yosys 0.69 with its built-in `read_slang`, OpenROAD with OpenSTA, KLayout, Verilator 5 and Icarus Verilog.
* The ASAP7 platform of OpenROAD-flow-scripts, found through `FLOW_HOME`.
* Python 3 with numpy. `.ci/run` installs pytest.

The project's own scripts cover what the sign-off command does not measure: a four-state reset simulation, a setting
register reset bench, the re-estimation latency, a scan shift simulation of every chain, and layout reports
(utilization at the floorplan, SLVT share, banned cells, insertion delay, skew and clock slew of each tree at SS, TT
and FF in both modes, and SLVT four-input AOI and OAI cells within 45 ps of failing) and the pin comparison with
release 1.1. There is one level, so the block needs no flat-timing script across a hierarchy.

## Use

| Command | What it does |
| --- | --- | --- |
| `make ci` | Everything that CI runs (`.ci/run` calls it), ending with `N passed, N failed` |
| `make signoff` | Release 2.1 from the sources to sign-off of `pdcch_lp` and `pdcch_lp_idle` and the project's checks |
| `make signoff-2.0` | Build and sign-off of release 2.0 |
| `make signoff-status`, `make signoff-1.2` | Release 1.2's ECO built on release 1.1's database and signed off with the project's checks; `signoff-1.2` signs off releases 1.0 and 1.1 first |
| `make signoff-1.1`, `make signoff-1.0` | Rebuild and sign-off of releases 1.1 and 1.0 as signed off |
| `make views`, `make views-compare` | Hand-off views of release 2.1 (`RELEASE=` for another), and two releases' views compared |

[Make targets](doc/usage.rst) lists every target. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` compares with it. `build/` holds everything that is built.

## Repository

| Folder | Content |
| --- | --- | --- |
| `doc/` | The [specification](doc/spec.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst) and [design review](doc/design_review.rst), and the [make targets](doc/usage.rst) |
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL (top `pdcch`), the top-level testbench written from the specification with its SRAM and clock-gate models, and the bit-exact Python reference model with the vector generator |
| `tests/` | Vectors (`cases/`), unit benches (`unit/`), the setting register reset bench (`reset/`), the idle-stall bench and gate edge reference of release 2.1 (`power/`), planted faults (`faults/`) and `run_own_bench.sh`, which builds and runs the own benches of the top |
| `constraints/`, `flow/` | SDC of the `func` and `shift` modes, and one Yosys or OpenROAD script a stage |
| `scripts/`, `mk/` | The project's own checks and the CI script |
| `signoff/` | `pdcch.toml`, `pdcch_eco.toml`, `pdcch_ack_eco.toml`, release 1.2's `pdcch_status_eco.toml`, release 2.0's `pdcch_1228.toml` and release 2.1's `pdcch_lp.toml` and `pdcch_lp_idle.toml` (common part `pdcch_lp_common.toml`) with the locked limits (`pdcch.limits.toml`, `pdcch_1228.limits.toml`, `pdcch_lp.limits.toml`, `pdcch_lp_idle.limits.toml`), the common part `pdcch_common.toml` and release 1.x's modes `pdcch_modes.toml`, `design.json`, and `pending` (open items) |
| `runs/` | [Run records](runs/runs.rst) with one file a run, [releases](runs/releases.rst), `signoff.csv` (the recorded figures) and pictures |
| `eco/` | Patches of release 1.1 (`ack_rtl.patch`, `ack_tb.patch`), release 1.2 (`status_rtl.patch`), release 2.0 (`grade_1228_rtl.patch`) and release 2.1 (`power_lp_rtl.patch`), and in `faults/` the planted faults |
