Full adders behind the SRAM
===========================

The first placement with the platform's cell list missed by 7 ps. The worst
path ran from ``g_bank[3].u_bank.u_sram.u_hi/rd_out[50]`` through the
syndrome tree to ``read_syndrome[7]``. Synthesis had used ``FAx1`` as a
three-input XOR in that tree, and its weak sum output took about 198 ps per
stage at the slow corner.

We barred ``FAx1`` in synthesis and in the layout flow. The same path then
had 57 ps of slack for about 4.4% more cells, and the flow's first placement
on the barred netlist met with +50.4 ps (TNS 0). Its worst paths:

==================================================================  =============
path                                                                slack
==================================================================  =============
``u_hi/rd_out[50]`` to ``g_bank[3].u_bank.read_syndrome[7]``        +50.4 ps
``u_handshake.acc_addr[5]`` to the map (1 ns crossing bound)        +59.6 ps
map descriptor paths                                                +60 to +74 ps
==================================================================  =============

The syndrome register still lay in the spine near x = 81 um, far from bank
3's channel. The SRAM read registers are now fixed beside their macro pins.
