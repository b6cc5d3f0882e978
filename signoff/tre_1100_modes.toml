# MODES
[[mode]]
name = "func"
sdc = ["constraints/tre_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_1100_shift.sdc"]

# SHIFT MODE PORT BUDGETS
# In shift every other port keeps at least the tightest functional budget at 1.1 GHz: 40% of
# 0.909 ns in and 45% out.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.40905]
