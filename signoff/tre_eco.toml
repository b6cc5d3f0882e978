include = ["signoff/tre.limits.toml", "signoff/tre_common.toml", "signoff/tre_modes.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/results/1_synth.v"
def = "build/eco/flow/results/6_final.def"
gds = "build/eco/flow/results/6_final.gds"

# RELEASE 1.0 LAYOUT
# The ECO starts from the routed database of release 1.0, which make rebuilds from the
# unchanged sources, and is compared with the DEF written from it, since the sign-off
# tools cannot read the router's database. Every released cell keeps its place.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_err_log.*"]
reason = "the 62 registers of the error location register are new clock sinks, on leaves of the released tree"

# ECO TARGETS
# The patch adds cells and routes their nets again, and leaves every released cell as
# it was: no cell removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 520
