# Release 2.1: release 2.0's RTL and bench with the grade's and the power patch, copied into the build folder by
# make lp-sources

design = "build/pdcch_lp/design.json"

[files]
synth = "build/pdcch_lp/synth/pdcch.v"
odb = "build/pdcch_lp/final/pdcch.odb"
gds = "build/pdcch_lp/final/pdcch.gds"

# Modes at the grade's clock and crossing bound
[[mode]]
name = "func"
sdc = ["constraints/pdcch_func.sdc"]
vars = { PDCCH_CORE_PERIOD_PS = "813.8", PDCCH_CROSSING_BOUND_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_shift.sdc"]
vars = { PDCCH_CROSSING_BOUND_PS = "800" }

# Updated kit: every corner takes the extraction rules with the raised wire capacitance
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# Release 1.0's bridge fails the bench
[[fault]]
name = "ack_release_1_0_rtl"
patch = "eco/faults/power_lp_release_1_0_rtl.patch"
fails = "bench"

# A read register on the macro's own gate misses its capture edge
[[fault]]
name = "read_register_on_macro_gate"
patch = "eco/faults/power_lp_read_on_macro_gate.patch"
fails = "bench"
