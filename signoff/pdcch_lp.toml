include = ["signoff/pdcch_lp.limits.toml", "signoff/pdcch_common.toml", "signoff/pdcch_lp_common.toml"]
name = "pdcch_lp"

# Power over the bench's workload run. The gated SRAMs draw less than the 2.0 mW each that the IR analysis
# assumes, so that much is added to each, and the limits take 32 mW off the power figure again.
[power]
workload = "test=workload,period_ns=0.8138"
macro_mw.fakeram_256x64 = 2.0
