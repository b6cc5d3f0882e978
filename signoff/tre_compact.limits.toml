kind = "block"
kit = "asap7"
cells = 96000

# COMPACT DERIVATIVE
# Release 2.1's function at the core clock of releases 1.0 and 1.1, in an outline of
# release 1.0's width and at most 133.38 um tall. Every timing, port and layer limit is
# release 1.0's; the lookup latency stays at the released 7 cycles.

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0

[timing]
max_delay_ns = 1.0

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# LOOKUP AND RESULT PORTS (west)
[[timing.port]]
name = "lookup*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.45]

# UPDATE PORT (east)
[[timing.port]]
name = "update_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]

# HEADER VECTOR BUS (south in, north out)
[[timing.port]]
name = "header_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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

# OUTLINE (die 209.034 um wide, as release 1.0, by at most 133.38 um: 10.7% less area)
[[goal]]
figure = "die_area_um2"
max = 27881
