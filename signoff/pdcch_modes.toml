# PDCCH modes of release 1.x

[[mode]]
name = "func"
sdc = ["constraints/pdcch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_shift.sdc"]

# Power over the bench's workload run
[power]
workload = "test=workload"
