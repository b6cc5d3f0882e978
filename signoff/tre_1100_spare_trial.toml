include = ["signoff/tre_1100.limits.toml", "signoff/tre_common.toml", "signoff/tre_1100_modes.toml"]
design = "build/tre_1100/design.json"

# SPARE CELL TRIAL
# The grade's layout with one net of the ring node taken through the ring corner's spare
# buffer by wires alone (make grade-spare-trial). It is judged with --only: the layout
# checks, timing, equivalence and the comparison with the grade's final layout, whose
# cells, places and fill must be unchanged.
[vars]
layout = "build/tre_1100/flow/spare_trial/results"

[files]
synth = "build/tre_1100/flow/results/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/tre_1100/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only change: only the wires of the buffered net and the spare's tie net may differ"
