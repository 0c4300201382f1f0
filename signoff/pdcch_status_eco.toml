include = ["signoff/pdcch.limits.toml", "signoff/pdcch_common.toml", "signoff/pdcch_modes.toml"]
name = "pdcch_status_eco"

# Release 1.2: release 1.1's RTL and bench with the STATUS mend (eco/status_rtl.patch), copied into the build folder
# by make status-sources. Its layout is a functional ECO on release 1.1's database, which make does not build yet, so
# only this configuration's function checks (lock, design, bench, coverage, mutants) run; a layout check fails on
# the missing files below.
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
