# CLOCK WIRE ESTIMATE
# The tree's trunks run on M5 (19 ohm/um), not on the platform's default clock layer.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the clock net while the tree is built. The tree builder
# balances them with the registers (239 to 253 ps against a mean of 244 ps at the slow
# corner). Held off the tree and hung on it afterwards, they came 30 ps early to 100 ps
# late, because the registers beside them are gated and no ungated net of the tree
# passes near the bank channels.
