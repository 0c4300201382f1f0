# pdcch

`pdcch` is a 5G PDCCH demodulator for a handset modem. It takes one CORESET of up to 48 resource blocks by three
symbols from two receive antennas, estimates the channel from the DMRS, equalizes with maximum-ratio combining and
refines the estimate twice from its own confident decisions before it hands QPSK LLRs to the polar decoder. The
block is implemented flat on ASAP7 at 1105.92 MHz with 16 SRAM macros `fakeram_256x64`.

![Routed block (run r04)](runs/routed.png)

The block is not signed off. The RTL and the die outline are frozen since commit ffaf1be (the RTL files last
changed at commit 7ca49f1; die 239.76 x 159.84 um, 38,323 um²; core 235.44 x 155.52 um, 36,616 um²). Run r04
took the frozen RTL from an empty build through synthesis, scan, the clock tree, routing, fill and GDS, and the
whole `signoff run signoff/pdcch.toml` ended `SIGNOFF FAIL`: 15 pins were over the 320 ps slew limit at SS on
extracted wires, and two rows left in `signoff/pending` from run r03, under which nothing failed any more,
failed `rtl` and `record`. Every other check passed, including timing in both modes at SS, TT and FF, DRC,
LVS, IR drop, power and the comparison of the final netlist with the RTL. Run r05, the flow as it stands (the
route stage keeps 35% of slew in hand), met the slew limit everywhere but missed setup at SS by 9.3 ps on one
endpoint, the lane path that r04 met by 0.035 ps; that item is the one row of `signoff/pending`, and
`runs/signoff.csv` holds r05's figures.

## Targets and results

Figures come from the sign-off run of r04 (commit ffaf1be, `runs/r04_frozen_full_pass.rst`) unless a row names
another source. Paths through the SRAMs rest on their typical-only timing view with a 10% derate.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, setup | 1105.92 MHz (904.2 ps), 27 ps setup uncertainty, 5% derates | func: WNS +0.035 ps at SS, +106.7 ps at TT, +152.4 ps at FF, TNS 0; shift (100 MHz): +833.8 ps at SS. Run r05: -9.3 ps at SS on 1 endpoint, open | runs r04, r05 |
| Hold | met at SS and FF | func: +25.7 ps at SS, +8.2 ps at FF; shift: +19.1 ps at SS, +5.5 ps at FF; TNS 0 | run r04 |
| Slew, capacitance | 320 ps, 23 fF (kit's Liberty) | 15 pins over 320 ps at SS (worst 380 ps), none at TT or FF; capacitance met. Run r05: no pin over at any corner | runs r04, r05 |
| Clock tree | one `core_clk` tree over registers and SRAMs; clock slew at most 60 ps at TT | skew 85.7 ps, port skew 26.5 ps (limit 45.2 ps), clock slew 58.6 ps at TT, mean `core_clk` arrival 287 ps at SS | run r04 |
| DRC, LVS | clean | DRC 0 beyond the 73,375 stock markers; LVS clean (metal traced to cell pins; the kit has no device deck) | run r04 |
| Static IR drop | at most 3% a rail | 0.77% VDD, 0.99% VSS (7.0 mV), 16 um pads every 50 um | run r04 |
| Power | SRAMs at least 32 mW | 79.0 mW at TT over the workload run, 50.0 mW of it in the SRAMs, 2.1 mW leakage | run r04 |
| Size | about 50,000 placed cells, `LANES` 2 to 4 | `LANES` = 2: 69,933 cells at synthesis, 75,933 placed and routed (376 clock and 3,968 hold buffers) | run r04 |
| Area, utilization | 1.5:1, 53% starting utilization | die 239.76 x 159.84 um, core 235.44 x 155.52 um; 53.1% starting (54.3% with scan flops), 56.2% final; 9,272 um² of cells | run r04 |
| Macros | 16 x 256x64 | 16 `fakeram_256x64` | run r04 |
| SLVT share | at most 35% of cells | 1.5% | run r04 |
| Banned cells | no fractional-drive cell | 0 | run r04 |
| Scan | 8 balanced chains | 8 chains of 725 and 726 flops; every chain shifts in the routed netlist | run r04, `make scan-shift` |
| Load | 864 cycles for 48 RB x 3 symbols | 864 cycles (`load_cycles`) | run r04, bench `+test=workload` |
| Pass fill | at most 16 cycles a pass | 10.3 cycles (`coreset_cycles` 3,487) | run r04, bench `+test=workload` |
| Re-estimation latency | at most 13 cycles | 12 cycles | `make latency` |
| Testbench | every run passes | 11 of 11 runs on the RTL; all 11 on the synthesized and final netlists from three random starts and all ones | run r04 |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% of 1,108 lines and 537 branches, 28 of 30 and 18 of 20 mutants | run r04 |
| Netlist against RTL | proved equal | `rtl` passed: 934 of 18,794 compare points rest on 20,000 random cycles, not on a proof | run r04 |

There is one level, so the block needs no flat-timing script across a hierarchy.

## Known weaknesses

* Setup at SS has no margin: +0.035 ps in run r04 and -9.3 ps in run r05 on the same path, from a lane's bank
  select over long buffered wires to its multiplexed data, with the launch clock 61 ps later than the capture
  clock. Any change to the layout is likely to need timing repair.
* Hold slack at FF is +8.2 ps in func and +5.5 ps in shift. Timing inside a parent, with its wires and clock,
  may read a few picoseconds worse than the block alone, which this margin barely covers.
* The SRAM clock pins see up to 90.6 ps of clock slew at TT in the flow's own report of r04 (their 25 fF pins
  at the end of dedicated buffers); sign-off's 60 ps clock-slew limit counts the 5,816 register clock pins,
  where the worst is 58.6 ps.
* `rtl` passes, but not wholly by proof: 934 of 18,794 compare points (the multipliers' partial products and
  what they feed) rest on 20,000 random cycles, and 25 registers fed by the bits listed under `[[retimed]]`
  never changed in those cycles, so for them only the gate-level testbench runs stand.
* A repair of the routed database in a session of its own could not be routed incrementally with this
  OpenROAD: the incremental global route gave guides to every net and the detailed router started over
  (run r04). Late slew and timing fixes therefore go into the route stage, which costs a detailed route.
* The clock-tree reports of `make report-checks` failed to run in r04 on a tree buffer output without a net;
  the mended script ran inside `make signoff` in r05. In shift mode it reads the registers behind the lane
  clock gates as unclocked (OpenSTA passes no edge through an ICG whose SE is held at 1) and prints their
  insertion delay as -inf; sign-off times them.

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
* The testbench's register-reset sweep never sees a write skipped by the reset, although the specification
  allows it.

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
| `make ci` | Everything that CI runs: model tests, unit benches, testbench, coverage and mutants, and the flow through placement with its checks. It ends with a line `N passed, N failed`. `.ci/run` calls it. |
| `make bench` | The top-level testbench under `signoff run --only lock,design,bench` |
| `make unit` | The unit benches of `tests/unit/` |
| `make model-tests`, `make cases` | The reference model's self-tests, and the testbench vectors regenerated into `tests/cases/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds` | Flow stages, each saving a database under `build/pdcch/` and reporting timing in both modes |
| `make flow` | Every stage to the GDS `build/pdcch/final/pdcch.gds` |
| `make signoff` | The flow from whatever is missing, then `signoff run signoff/pdcch.toml` and the project's own checks; it fails where any of them fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | Hand-off views under `build/pdcch/views/`: LEF, Liberty at SS, TT and FF (one session a corner), netlist, parasitics and SDC |
| `make ci-flow` | The flow through placement with its checks and `signoff run --early` |
| `make xstate`, `make latency`, `make scan-shift`, `make report-checks` | The project's own checks: four-state reset simulation, re-estimation latency (at most 13 cycles), scan shift simulation of every chain, and layout reports (utilization at the floorplan, SLVT share, banned cells, insertion delay, skew and clock slew of each tree at SS, TT and FF in both modes, SLVT four-input AOI and OAI cells within 45 ps of failing) |
| `make checks-faults` | Each of the project's checks on a bad input, which it must fail |

`build/` holds everything that is built. A stage is redone when the content of its inputs changes.

## Repository

| Folder | Content |
| --- | --- |
| `doc/` | `spec.rst` (the specification, with floorplan and clocking), `interface.rst` (what is seen at the ports and registers), `design_review.rst` (review findings and the tests that cover them) |
| `rtl/` | SystemVerilog, one module per file, top `pdcch` |
| `tb/` | The top-level testbench, written from the specification, and the project's simulation models of the SRAM and the clock gate |
| `model/` | The bit-exact Python reference model and the vector generator |
| `tests/` | Vectors written by the model (`cases/`), unit benches (`unit/`) and the planted faults of the project's checks (`faults/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `mk/` | The project's own checks and the CI script |
| `signoff/` | `pdcch.toml` with the locked limits `pdcch.limits.toml`, `design.json`, and `pending` (the open sign-off items) |
| `runs/` | Run records (`runs.rst` and one file a run), `signoff.csv` (the recorded sign-off figures) and the layout pictures |
| `eco/` | Patches of the kit-update ECO (not created yet) |

