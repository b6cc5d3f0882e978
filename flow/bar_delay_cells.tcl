# DELAY CELLS
# The HB delay cells serve hold repair after the tree alone. Placement's repairs would
# take them as cheap buffers on long wires.
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
