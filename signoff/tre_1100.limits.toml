kind = "block"
kit = "asap7"
cells = 96000

# SPEED GRADE 1.1 GHZ
# The same block as release 1.1 (function, bench, outline, pins, macros), closed at a
# core clock of 1.1 GHz. Port budgets keep their share of the core cycle; the register
# ring and scan shift keep their clocks.

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# 4 mW per macro at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x64 = 4.4

# Crossings into the core are bounded by one core period
[timing]
max_delay_ns = 0.909

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# REGISTER RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# LOOKUP AND RESULT PORTS (west): 40% and 45% of the core cycle
[[timing.port]]
name = "lookup*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "result*"
modes = ["func"]
output_pct = [0, 45]

# UPDATE PORT (east): 55% in, 45% on ready
[[timing.port]]
name = "update_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 45]

# HEADER VECTOR BUS (south in, north out): 50% each way
[[timing.port]]
name = "header_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# REGISTER RING (east)
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT, LATENCY AND MIGRATION (latency held at the released 7 cycles)
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 2000

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

[[goal]]
figure = "bench_lookup_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_migration_idle_cycles"
max = 256

# OUTLINE (release 1.0's: die 209.034 by 149.310 um)
[[goal]]
figure = "die_area_um2"
max = 31211
