include = ["signoff/tre_1100.limits.toml", "signoff/tre_common.toml", "signoff/tre_1100_modes.toml"]
design = "build/tre_1100/design.json"

# The grade's own layout. Its profile times release 1.1's layout under the grade's
# constraints with -D layout=build/eco/flow/results.
[vars]
layout = "build/tre_1100/flow/results"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RELEASE 1.0 OUTLINE AND PINS
# The grade is a drop-in for release 1.1, so it keeps release 1.0's die, core, pin
# shapes and pin order. Its cells are placed afresh.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the same block, pin for pin a drop-in for release 1.1"
