include = ["signoff/pdcch_lp_idle.limits.toml", "signoff/pdcch_common.toml", "signoff/pdcch_lp_common.toml"]
name = "pdcch_lp_idle"

# Power over the register run before its first doorbell: the core reset ends at 28.1 ns, the register accesses
# run from 48.9 ns, and the first doorbell request rises at 6183.9 ns, so the block holds no job in between
[power]
workload = "test=regs,period_ns=0.8138"
from_ns = 230.0
to_ns = 6080.0
