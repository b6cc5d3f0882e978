include = ["signoff/tre_compact.limits.toml", "signoff/tre_common.toml", "signoff/tre_modes.toml"]
design = "build/tre_compact/design.json"

# RELEASE 3.0
# Release 2.1's patched copy at 1.0 ns, laid out from synthesis in the shorter outline
# (make compact-gds)
[vars]
layout = "build/tre_compact/flow/results"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RELEASE 1.0 PORTS
# The derivative keeps release 1.0's ports and the order of the pins along each edge. The
# outline is new, and the west and east pins are spread along the shorter edges, so their
# shapes move; the floorplan check holds the header pins to release 1.0's x positions.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pin_order"]
reason = "a shorter layout of release 2.1's function, pin for pin in release 1.0's order"

# OUTLINE TARGET OF THE REQUIREMENTS
# Width 1.4 times the height, within the floorplan check's 1%. The shorter outline keeps
# release 1.0's width in 10.7% less area and misses it (tb/pending).
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.386
max = 1.414
