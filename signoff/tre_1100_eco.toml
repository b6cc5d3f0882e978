include = ["signoff/tre_1100.limits.toml", "signoff/tre_common.toml", "signoff/tre_1100_modes.toml"]
design = "build/tre_1100_eco/design.json"

# RELEASE 2.1
# Release 2.0's routed layout, changed by wires and spare cells alone (make grade-eco). The
# patched copy's synthesis, with the grade's settings, is the netlist that equivalence
# compares the changed layout with.
[vars]
layout = "build/tre_1100_eco/flow/results"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RELEASE 2.0 LAYOUT
# The change starts from the routed database of release 2.0, which make rebuilds from the
# unchanged sources, and is compared with the DEF written from it. Only wires may differ.
[frozen]
start = "build/tre_1100/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change: spare cells take the new logic, and only the wires of the nets they touch may differ"

# ECO TARGETS
# The plan touches 116 nets: 44 new and 72 that gain or lose a load, ties included. The
# detailed router may also move a neighbour's wire to clear its own markers; the first
# routed run moved three, so the goal allows four (plan, section Release 2.1 metal-only
# change).
[[goal]]
figure = "cells_added"
max = 0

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
max = 120
