=================
tre integration
=================

This note is for the owner of the pipe that places 256 copies of ``tre``
(four pipes of 16 stages, four slices each).

Rebanking and latency
=====================

The memory release withdraws the 256x128 single-port macro that the block
was first drawn around. Each of the eight banks is now a pair of
``fakeram_256x64`` macros, ``lo`` (bits 63:0 of the 128-bit SEC-DED row) and
``hi`` (bits 127:64), with a shared address, chip enable and write enable.
Both are always read and written together, so a bank behaves as one 256x128
memory. The two macros face each other across a 17 um channel that holds
the read register, syndrome, corrector and comparator, so both halves of a
row reach one decoder over a few microns and the pair adds no cycle.

A lookup presented in cycle t returns its result in cycle t+7, with or
without contention, updates, migration or clearing. The bound of ten cycles
is that of the old shape. The testbench's sustained workload measured 7
cycles with a spread of 0 at 2,000 lookups per 1,000 cycles, and a 256-row
migration in 256 idle cycles of its source bank (runs record, Release 1.0,
recorded figures). No instance of the withdrawn macro is left in the final
netlist or GDS (same run).

What the pipe must provide
==========================

- Clocks: ``clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
  each other. ``scan_en`` is held low in functional mode. In scan shift it is
  high and both clocks run at 200 MHz.
- Resets: ``rst_n`` low for at least 32 ``clk`` cycles and ``ring_rst_n``
  for at least 4 ``ring_clk`` cycles, with both clocks running.
- Port timing within the budgets below, counted from the mean clock arrival
  at the block's registers, with every input driven by ``BUFx2_ASAP7_75t_L``
  and every output loaded with 5 fF (tre interface, section Ports).
- A key generator that leaves a cycle without a lookup of a table for each
  update of that table it expects to see written, and one for each row of a
  migration. A table looked up in every cycle holds its updates, and once
  four wait the update port stops for every table (tre interface, section
  Key generator obligation).
- Supply on the block's M9 straps (41 VDD, 40 VSS) over its whole area.

=========================  ==============  =================  =================
interface                  clock           input budget       output budget
=========================  ==============  =================  =================
lookup and result (west)   ``clk``         400 ps             450 ps
update (east)              ``clk``         550 ps             450 ps
header bus (south, north)  ``clk``         500 ps             500 ps
register ring (east)       ``ring_clk``    4 ns               4 ns
scan chains (east)         of the chain    40% of the period  40% of the period
=========================  ==============  =================  =================

Static drop is limited to 2% per rail, and the drops of the levels add. The
block's own drop is 0.46% (3.19 mV) with every M9 strap held at the rail,
the workload's activity and each SRAM taken as 4 mW (runs record, Release
1.0). We keep 0.5% for the block, which leaves 1.5% per rail to the grids
above its M9 straps. The SRAM power is the specification's, so the block's
share is an estimate.

Hand-off views
==============

``make views`` writes the GDS, abstract, slow and fast timing models, final
netlist, SPEF and the constraints of both modes (the README lists the
files). ``make views-read`` reads them as the pipe will. On the build of
release 1.0 it passed all 29 checks:

- The abstract is 209.034 by 149.310 um, the die. Its 1,487 signal pins lie
  on their planned edges, on M4 (west 268, east 193) and M5 (south and north
  513 each), centred on the block's tracks of 0.048 um pitch. The block's
  origin must lie on a multiple of 0.048 um in x and y, so that the top's
  M4 and M5 tracks, which start at the same offset, meet the pins. M1 to M9
  are blocked over the whole block, and every pin sits at the edge, where
  it is reached from outside on its own layer.
- Every pin of both models has its arcs: setup and hold to its clock for
  inputs, clock to output for outputs, and pulse width, period and tree
  delay for the clocks. The netlist, SPEF, DEF and GDS come from one run:
  the 38,076 netlist instances are those of the DEF, and its 113,501
  components with fill, tap and decap cells are those of the GDS. One SPEF
  serves both corners, since ASAP7 has one set of extraction rules.
- For 20 ports the models give the same setup, hold and clock-to-output as
  the block's own paths at its budgets, timed by the router on the final
  database with its parasitics. The largest differences, in ps:

==================  ===========  ===========  ===================
interface           setup        hold         clock to output
==================  ===========  ===========  ===================
lookup and result   0.00 / 0.00  0.00 / 0.00  0.57 / 0.53
update              0.00 / 0.00  0.00 / 0.00  0.22 / 0.36
header bus          0.00 / 0.00  0.00 / 0.00  0.56 / 0.60
register ring       0.40 / 0.20  0.00 / 0.00  0.17 / 0.13
resets              0.00 / 0.00  none         none
==================  ===========  ===========  ===================

Figures are slow / fast. Note when the models are used:

- The setup and hold arcs carry the 5% OCV derate, but the clock-to-output
  arcs carry none. The top's 5% cell derate must reach the block's cell, as
  it does with a derate on all cells, and the outputs then match the table.
- ``rst_n`` and ``ring_rst_n`` have a setup arc to their clock and no hold
  arc. The block bounds them by 1.0 ns instead, so the top's check is the
  tighter one. ``scan_en`` has no arcs in functional mode.
- The clock tree delay from ``clk`` to the registers is 221 to 249 ps at
  the slow corner and 142 to 164 ps at the fast one, and from ``ring_clk``
  67 to 68 ps and 40 to 41 ps, without derates (flow clock report of the
  release run). The top's tree must allow for it.
- The SRAM has a typical-only view with 10% derates. No port path passes
  through it, but the block's setup slack in the release run (+67.1 ps)
  does, and is an estimate.

Not checked: how the top's grid joins the M9 straps under the blockage,
the models' figures on ports other than the 20 read, and a timing model of
the shift mode, which is not written.

Release 1.1
===========

Release 1.1 adds the error location register ``ERR_LOG`` at ring address
0x2C (tre interface, section Error location register) as a functional ECO
on the routed layout of release 1.0. For the pipe:

- Ports and abstract are unchanged. The abstract written from the ECO
  layout is byte for byte that of release 1.0, and the sign-off of the ECO
  compared ports, pins, pin order and outline with release 1.0's layout
  and found no change (runs record, Release 1.1 ECO). The supply straps,
  the pin tracks and the origin rule above stand as they are.
- The timing models, GDS, netlist, SPEF and constraints are written again
  from the ECO layout (``make signoff`` writes them to ``build/eco/views``,
  and ``make views-read`` read all of them, 29 checks passed). The top
  must take the 1.1 models with the 1.1 GDS and netlist. For the 20 ports
  read, the figures moved by at most 22.0 ps: ``update_ready`` and
  ``header_out_valid`` have their latest output 22 ps earlier at the slow
  corner (their paths start at the core reset synchronizer, whose net the
  ECO repaired), ``result0_valid`` 6.4 ps later at the slow corner and 7.0
  ps later at the fast one, and every other figure within 5.1 ps. Each
  model stays within 0.60 ps of its own layout. The budgets of the table
  above are unchanged and met.
- The clock tree delay from ``clk`` to the registers is 221 to 249 ps at
  the slow corner and 142 to 165 ps at the fast one (flow clock report of
  the ECO layout); the 62 new registers hang on leaves of the released
  tree. ``ring_clk`` is unchanged.
- The ring carries one more register. A read of 0x2C returns ``ERR_LOG``;
  release 1.0 returned 0 there. Its reset and clear rules, and how
  software uses it, are in the interface note. Software written for 1.0
  sees no other change.
- The scan chain on ``scan_in[4]`` and ``scan_out[4]`` is 62 flops longer
  (1,115), so a shift of that chain takes 1,115 cycles. The other chains
  are unchanged.
- The block's drop is unchanged at 0.46% (release run), and its power at
  the workload's activity is 119.4 mW, as before (estimates, as above).

Speed grade 1.1 GHz (release 2.0)
=================================

Release 2.0 is release 1.1's block (``ERR_LOG`` included) laid out again
for a core clock of 1.1 GHz (0.909 ns). For the pipe:

- What stays the same: the function and registers of release 1.1, the
  lookup latency of 7 cycles, the ports and their order, the outline, and
  the supply straps. The grade's abstract was compared with release 1.0's
  by the view reader and has the same outline (209.034 by 149.310 um), the
  same 1,487 signal pins with their layers and shapes, and the same 81
  straps on M9. The sign-off of the grade compared ports, pins, pin order
  and outline with release 1.0's layout and found no change. The pin
  tracks and the origin rule above hold as they are.
- Clocks: ``clk`` at 1.1 GHz, ``ring_clk`` at 100 MHz, scan shift at 200
  MHz on both. The minimum core reset stays 32 ``clk`` cycles, 29.1 ns.
- The views are new (``make grade-views`` writes them to
  ``build/tre_1100/views``), and the timing models must be taken with the
  grade's GDS and netlist. Models of the shift mode are written too, as
  ``tre_slow_shift.lib`` and ``tre_fast_shift.lib``.

Port budgets at 1.1 GHz keep their share of the core cycle, counted from
the mean clock arrival at the block's registers as before:

=========================  ==============  =================  =================
interface                  clock           input budget       output budget
=========================  ==============  =================  =================
lookup and result (west)   ``clk``         364 ps             410 ps
update (east)              ``clk``         500 ps             410 ps
header bus (south, north)  ``clk``         455 ps             455 ps
register ring (east)       ``ring_clk``    4 ns               4 ns
scan chains (east)         of the chain    40% of the period  40% of the period
=========================  ==============  =================  =================

The view reader timed 20 ports of every interface on the grade's layout
at both corners in the functional mode (24 with the scan ports in shift),
and each model gives the block's figures within 0.66 ps in both modes. The clock tree delay from ``clk`` to
the registers is 226 to 244 ps at the slow corner and 143 to 160 ps at the
fast one, and from ``ring_clk`` 63 to 65 ps and 37 to 41 ps (flow clock
report of the grade's layout), about as in release 1.1 on ``clk`` (221 to
249 ps and 142 to 165 ps). The top's tree must allow for it.

Power on the testbench's workload is 131.7 mW at the grade's clock, with
each SRAM taken as 4.4 mW, against 119.4 mW for release 1.0. The block's
own static drop is 0.81% (5.67 mV, on VSS; 0.47% on VDD) with every M9
strap held at the rail. That is over the 0.5% that release 1.0 kept for
the block, so the grids above it have 1.19% per rail. Both figures rest on the SRAM's typical-only
view and are estimates.

The layout carries 423 spare gates for metal-only changes, in 47 clusters
of one INVx2, BUFx2, NAND2x1, NOR2x1, AO21x1, AO22x1, OA21x2, OA22x2 and
XOR2x1 each, every input on a TIEHI or TIELO cell of its cluster. They are
named ``spare_REGION_INDEX_FUNCTION`` and lie in the spine, the eight bank
channels, the header strips and the ring corner, so that every row point
is within 25 um of a cluster (plan, section Spare cells). They drive
nothing and appear in the netlist, the DEF and the GDS. Each cluster also
holds a spare scan flop (SDFHx1) on the core clock, with D tied low, in a
scan chain; the ring corner's cluster has a second one on ``ring_clk``.
These 48 flops are clock sinks of the block's tree and shift in the
chains. The grade's chains are stitched afresh: 1,068 or 1,069 flops on
``scan_in[6:0]`` and 77 on ``scan_in[7]`` (release 1.1: 1,053, 1,115 on
``scan_in[4]``, and 76), so a shift takes 1,069 cycles. The pipe sees no
other change from the spares.

The grade is signed off as release 2.0 (runs record, Speed grade 1.1 GHz,
section Release 2.0). Its bench runs at exactly 0.909 ns, and its
functional figures at the pins are those of release 1.1.

Release 2.1
===========

Release 2.1 is release 2.0 with two changes that software sees, made by
wires and spare cells on release 2.0's layout. The pipe sees none: the
ports, pins and pin order, the abstract, the timing views' interface
budgets, the clock tree and the scan chains are release 2.0's (the views
read compares the abstract with release 2.0's and passes), and the block
keeps the 1.1 GHz grade's limits. Its power on the workload is 131.667 mW
against release 2.0's 131.659 mW, both sign-off estimates from one run
(runs record, Release 2.1 metal-only ECO, section Release run).

- ``CONFIG`` reads revision 1 in bits 7:4: 0x0018 at eight banks, where
  releases 1.0, 1.1 and 2.0 read 0x0008. Software that finds revision 0
  must take ``ERR_LOG``'s more bit by release 1.1's rule.
- ``ERR_LOG``'s more bit counts only an error at another bank or row, or
  several banks in one cycle (interface note, section Release 2.1: more
  names another location). A row that keeps being looked up no longer
  sets more, so software that has rewritten the logged entry and sees more
  set knows that another location reported an error, and reads the
  counter and the next log after its clear to find it. Valid, bank, row,
  the clear and both resets behave as in release 1.1.

Of the 423 spare gates, release 2.1 uses 44 in 11 clusters; 379 gates and
all 48 spare flops remain for later changes. Five high tie cells whose
last gate was used drive nothing and have no net in the parasitics.

Compact derivative (release 3.1)
================================

Release 3.1 is release 2.1's block at 1.0 GHz in a shorter outline, for a
pipe whose stages are 133.38 um tall, with the update port's issue window
mended. Release 3.0, the same outline without the mend, is replaced by it.
The figures below come from its release run (runs record, Compact
derivative, release 3.1, section Release run).

- Outline: 209.034 by 133.380 um (27,881 um^2), 15.930 um shorter than
  releases 1.0 to 2.1 and as wide. It misses the requirements' shape of
  width 1.4 times the height. The abstract is written with the other
  views (``make compact-views``).
- Header bus: every ``header_in`` and ``header_out`` pin at release 1.0's
  x on M5, so stages still abut south to north. The ``header_out`` pins
  sit at the new top edge.
- West and east pins: the same ports, layer (M4) and order along each
  edge, spread over the spine. West pins lie at y 54.06 to 79.69 um, 0.096
  um apart; east pins at y 53.05 to 80.70 um, 0.144 um apart. A pin moves
  by up to 14.0 um (west) and 16.8 um (east) against release 1.0.
- Update port: with three updates waiting on a table that is looked up in
  every cycle, the port takes an update of another table in every cycle,
  and it stops once four wait (interface note, section Where requests
  meet). Releases 1.0 to 3.0 take such an update only every other cycle.
- What stays the same for the pipe: release 2.1's registers, ``CONFIG``
  reading 0x0018, the 7-cycle lookup latency, the port budgets and clocks
  of section What the pipe must provide, the ring, and the resets.
- Power 120.0 mW on the workload at TT (release 1.0: 119.4 mW). The drop
  is 0.49% on VDD and 0.42% on VSS with every M9 strap held at the rail,
  within the block's 0.5% share. Both are estimates, since each SRAM is
  taken as 4 mW.
- Supply: 41 VDD and 40 VSS M9 straps over the shorter height.
- Scan: eight chains restitched for this layout, seven on ``clk`` of
  1,067 or 1,068 flops and one on ``ring_clk`` of 77. Chains 0, 3 and 7
  end inverted at ``scan_out``, the others true.
