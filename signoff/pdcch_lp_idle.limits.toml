# PDCCH demodulator limits, speed grade 1228.8 MHz with clock gating, idle power

kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Setup at SS 0.63 V 100 C, hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks by mode: core_clk ten cycles per 122.88 Msps sample
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Port budgets by interface
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the workload run
[[goal]]
figure = "bench_load_cycles"
max = 864

[[goal]]
figure = "pass_fill_cycles"
value = "(bench_coreset_cycles - bench_load_cycles) / 3 - 1728 / bench_lanes"
max = 16

# Power at TT over a window of the testbench in which the block holds no job,
# with nothing added to the SRAMs
[[goal]]
figure = "power_mw"
max = 5.0

# That window lasts at least 500 ns
[[goal]]
figure = "workload_ns"
min = 500.0

# Die outline of releases 1.1 and 2.0, kept: 239.76 x 159.84 um, 1.5:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 38323.3
