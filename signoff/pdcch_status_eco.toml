include = ["signoff/pdcch.limits.toml", "signoff/pdcch_common.toml", "signoff/pdcch_modes.toml"]
name = "pdcch_status_eco"

# Release 1.2: release 1.1's RTL and bench with the STATUS mend (eco/status_rtl.patch), copied into the build folder
# by make status-sources. Its layout is a functional ECO on release 1.1's database, built by make status-eco.
design = "build/pdcch_status/design.json"

[files]
synth = "build/pdcch_status/synth/pdcch.v"
odb = "build/pdcch_status/eco/pdcch.odb"
gds = "build/pdcch_status/eco/pdcch.gds"

# Updated kit: the locked corners take the extraction rules with the raised wire capacitance
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

[frozen]
start = "build/pdcch_ack/eco/pdcch.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the mend adds the registers jobs_in_passes[0] and [1] and rebuilds the next state of core_rdata[2] on purpose, so logic is not kept, and the two registers are new sinks of a u_seq leaf of the core_clk tree, so the clock tree is not kept either; the changed cells and their share of release 1.1's instances are the project's own ECO checks"

# Release 1.1's netlists fail the mended bench's status_edges run
[[fault]]
name = "status_release_1_1_netlist"
build = "cp build/pdcch_ack/eco/pdcch.odb build/pdcch_status/eco/pdcch.odb && cp build/pdcch_ack/synth/pdcch.v build/pdcch_status/synth/pdcch.v"
needs = ["build/pdcch_ack/eco/pdcch.odb", "build/pdcch_ack/synth/pdcch.v"]
fails = "gatesim"
