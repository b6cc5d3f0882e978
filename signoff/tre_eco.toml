include = ["signoff/tre.limits.toml", "signoff/tre_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/results/1_synth.v"
def = "build/eco/flow/results/6_final.def"
gds = "build/eco/flow/results/6_final.gds"
