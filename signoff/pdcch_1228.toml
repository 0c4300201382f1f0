include = ["signoff/pdcch_1228.limits.toml", "signoff/pdcch_common.toml"]
name = "pdcch_1228"

# Release 1.2's RTL and bench (release 1.1 with the STATUS mend) with the grade's RTL patch, copied into the build
# folder by make grade-sources
design = "build/pdcch_1228/design.json"

[files]
synth = "build/pdcch_1228/synth/pdcch.v"
odb = "build/pdcch_1228/final/pdcch.odb"
gds = "build/pdcch_1228/final/pdcch.gds"

# Modes at the grade's clock and crossing bound
[[mode]]
name = "func"
sdc = ["constraints/pdcch_func.sdc"]
vars = { PDCCH_CORE_PERIOD_PS = "813.8", PDCCH_CROSSING_BOUND_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_shift.sdc"]
vars = { PDCCH_CROSSING_BOUND_PS = "800" }

# Power over the bench's workload run, which runs at the grade's period
[power]
workload = "test=workload,period_ns=0.8138"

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

# Release 1.0's bridge fails the grade's bench
[[fault]]
name = "ack_release_1_0_rtl"
patch = "eco/faults/grade_1228_release_1_0_rtl.patch"
fails = "bench"
