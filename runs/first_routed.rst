First routed pass
=================

The flow was taken through scan stitching, the clock tree, repair, routing
and GDS on the netlist synthesized at that time (28,835 cells before
scan and repair). The first clock tree with the stitched chains in
placement order needed 6,442 hold buffers. Most of them padded scan paths
between flops on different clock leaves, and input ports, whose minimum
delay of 0 gets no common-path credit over about 250 ps of insertion delay.

Three changes cut them to 2,271: the chains are reordered by clock leaf
after the tree (each chain keeps its flops and length), the HB delay cells
are allowed for hold repair after the tree only, and hold repair works on
missed endpoints with a 10 ps margin.

=====================  ========  ===============
figure                 placed    final (routed)
=====================  ========  ===============
setup WNS, slow        +61.9 ps  +51.6 ps
hold WNS, fast         -0.3 ps   +8.2 ps
cells                  35,136    37,537
hold buffers           0         2,271
global-route overflow            239 tracks
router markers                   0
=====================  ========  ===============

Global routing left 239 tracks over the derated capacity on 229 edges,
with free tracks on every edge, and detailed routing finished without a
marker. The SRAM clock pins stayed on the clock net during tree building:
held off and joined afterwards, they were clocked from 30 ps early to
100 ps late, because no ungated tree net passes near the bank channels.
