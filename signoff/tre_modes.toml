# MODES
[[mode]]
name = "func"
sdc = ["constraints/tre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_shift.sdc"]

# SHIFT MODE PORT BUDGETS
# In shift every other port keeps at least the tightest functional budget at 1.0 GHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
