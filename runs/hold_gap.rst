Hold gap at the fast corner
===========================

Release 1.0 met hold at FF by +3.3 ps at sign-off, while the flow's final
timer read +7.1 ps (`Closure run`_). We timed sign-off's worst hold paths
again in the router, as ``flow/final_report.tcl`` and
``flow/hold_report.tcl`` do (both corners defined, the final SPEF read for
each), on copies of the release build's ``6_final.odb``, ``6_final.sdc``
and ``6_final.spef``. Then we put in sign-off's own inputs one at a time:
its extraction for FF, the functional constraints as it wrote them back,
and its copies of the register libraries. The router gave the flow's +7.12
ps again, and with sign-off's parasitics and constraints +3.36 ps on the
endpoint where sign-off reports +3.33 ps.

Worst path
----------

Sign-off's worst hold path is the same in the functional and the shift
mode. It is a scan shift from ``u_header.h0_data[4]`` (QN) into
``g_bank[0].u_bank.read_code[86]`` (SI), launched below the header's clock
gate and captured below bank 0's read gate. The flow reads it at +7.63 ps.
The flow's own worst endpoint, ``g_bank[1].u_bank.read_code[1]`` at +7.12
ps, is second at sign-off with +4.63 ps.

The two reports of the worst path at FF, in ps. Both columns come from the
router, the second with sign-off's parasitics. Sign-off's own report gives
the same terms to 0.1 ps (134.5, 42.5, 2.2, 167.1, -7.4, 6.2, slack 3.3)::

                                              flow    sign-off  slack
                                              SPEF    SPEF      change
    launch clock at h0_data[4]/CLK          135.10    134.54    -0.56
    h0_data[4] CLK to QN                     44.39     42.52    -1.87
    wire to read_code[86]/SI                  2.39      2.18    -0.21
    data arrival                            181.88    179.23
    capture clock at read_code[86]/CLK      165.93    167.14    -1.21
    clock uncertainty                        10.00     10.00     0.00
    clock reconvergence pessimism            -7.41     -7.46    +0.05
    library hold time                         5.73      6.19    -0.46
    data required                           174.24    175.87
    slack                                     7.63      3.36    -4.27

The derates (0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on
the SRAM), the 10 ps of uncertainty and the way the common path is
credited are the same in both timers. The flow writes the derates into
``6_final.sdc`` and sign-off reads them from the mode's constraints. The
library hold time moves only with the slew at SI, which is 45.7 ps in the
flow and 41.6 ps at sign-off.

Cause: the two extractions
--------------------------

Sign-off extracts the routed layout again with the open extractor and the
platform's rules. The flow's SPEF comes from the router's own extraction
with the same rules. Over the whole layout the router finds 87.44 pF of
wire capacitance and sign-off 80.31 pF (8.9% less). Net by net the router
reads a median 15% more, 19% more on the 29,724 nets under 2 fF and 6% on
nets of 10 fF and more. It counts 60.1 pF to ground and 27.4 pF of
coupling, where sign-off counts 40.1 pF and 40.2 pF (both timers take
coupling as ground). Its resistance is 1.7% lower (median). The nets of the
worst path (wire capacitance in fF, resistance in ohm):

=========================  ==================  ======  ========  ======  ========
net                        on the path         C flow  C sign-   R flow  R sign-
                                                       off               off
=========================  ==================  ======  ========  ======  ========
``_01237_``                data, QN to SI      6.43    5.59      1,320   1,328
``clknet_leaf_0__08493_``  launch leaf         3.75    2.66      1,470   1,505
``clknet_2_0__f__08493_``  launch branch       4.54    4.17      981     999
``clknet_0__08493_``       launch branch       17.88   17.23     2,414   2,433
``clknet_leaf_0_clk``      common trunk        46.90   47.43     5,743   5,797
``clknet_leaf_1_clk``      capture branch      7.51    7.55      1,276   1,298
``clknet_leaf_1__08509_``  capture leaf        1.15    0.83      963     992
=========================  ==================  ======  ========  ======  ========

We read sign-off's extraction of each group of nets over the flow's SPEF,
group after group, and timed the path after each step:

=================================================  ============  =====
nets taken from sign-off's extraction              slack change  slack
=================================================  ============  =====
none (flow)                                                      7.63
common trunk (``clk`` to ``clknet_leaf_0_clk``)    -0.65         6.98
launch branch below the header's gate (4)          -1.06         5.92
data net ``_01237_``                               -2.42         3.50
capture branch below the read gate (5)             -0.14         3.36
=================================================  ============  =====

The data net alone gives 2.42 ps. Its 0.84 fF more in the flow slows the
register's clock to QN by 1.73 ps and its wire by 0.21 ps, and the slower
edge at SI asks 0.47 ps less hold time. The four nets of the launch
branch (its leaf net has 41% more in the flow) make the launch 0.92 ps
later. A hold path this short is mostly a register driving a small load,
which is where the two extractions differ most, so the flow sees it slower
than sign-off does.

With sign-off's SPEF alone the router's worst becomes +3.36 ps. Of the 3.79
ps between the two worst figures, 3.76 ps are parasitics and 0.03 ps the
timer. Sign-off's copies of the register libraries (clock gates without
their ``when`` conditions) change no hold figure at FF. With sign-off's
parasitics and constraints, the router is never more than 0.11 ps above
sign-off on the 5,701 endpoints within 20 ps. It is more than 0.2 ps below
on four only: two SRAM write data pins (6 to 7 ps), an SRAM address pin
and an update input (under 0.8 ps).

Second cause on the input ports
-------------------------------

The next endpoints at sign-off are lookup inputs, and they carry a second
term. ``6_final.sdc`` refers the core inputs to
``g_bank[2].u_bank.mouth_key[80]``, the register nearest the mean arrival
when the flow read its constraints again after the tree, on placement
estimates. On the routed tree its early arrival at FF is 144.38 ps. Sign-off
resolves the reference per corner on its own timing and takes
``u_map.g_table[7].g_version[0].desc[9]`` at 139.53 ps. Every core input is
launched 4.85 ps earlier at sign-off. Slack at FF in ps:

=========================================  =====  =========  ===========  =====  ========
endpoint                                   flow   sign-off   sign-off     both   sign-off
                                                  SPEF       constraints
=========================================  =====  =========  ===========  =====  ========
``g_bank[0].u_bank.read_code[86]``, SI     7.63   3.36       7.63         3.36   3.33
``g_bank[1].u_bank.read_code[1]``, SI      7.12   4.73       7.12         4.73   4.63
``g_bank[0].u_bank.read_code[0]``, SI      7.94   5.26       7.94         5.26   5.22
``u_lookup_in.g_port[0].row[3]``           11.30  10.24      6.45         5.73   5.70
``u_lookup_in.g_port[0].key[18]``          11.99  10.34      7.14         5.84   5.81
``u_lookup_in.g_port[0].key[88]``          12.01  10.58      7.16         6.07   6.04
``u_lookup_in.g_port[0].key[65]``          11.98  10.69      7.13         6.18   6.15
``u_lookup_in.g_port[0].key[25]``          12.49  11.00      7.64         6.49   6.45
=========================================  =====  =========  ===========  =====  ========

The same terms over the 5,701 endpoints within 20 ps at sign-off, as the
change of slack from the flow to sign-off (ps):

=============  =========  =================  =================  =========
endpoints      count      extraction,        extraction,        reference
                          mean               worst
=============  =========  =================  =================  =========
input ports    322        -1.18              -3.90              -4.85
register D     783        -0.96              -4.96              0
scan shift SI  4,585      -0.44              -4.27              0
SRAM pins      11         -2.98              -4.70              0
=============  =========  =================  =================  =========

Reading the flow constraints again on the final extraction (both corners)
picks ``u_map.g_table[7].g_version[0].desc[29]``, 0.09 ps from sign-off's
reference. The nine lookup inputs among the twelve worst endpoints then
read 0.3 to 1.5 ps above sign-off, which is the extraction term.

What would not close the gap
----------------------------

- Reading a SPEF per corner. Sign-off's SS, TT and FF files are
  identical, since the rules hold one model, and the flow already reads
  its one file for both corners.
- A setting of the router's extraction. We extracted the final layout with
  a coupling threshold of 0.1 fF (as sign-off), with sign-off's via
  resistances, with resistance from the LEF, with a context depth of 1,
  with couplings looked for one track away and with the router's older
  extraction versions. None brings the small nets to sign-off's values.
  The pair that matches sign-off's total (context depth 1 with an older
  version, 80.33 pF) still reads the worst path at +6.23 ps against 3.33 ps.

Hold margin for the 1.1 GHz grade
---------------------------------

The margin is applied by the last hold repair, on global-route estimates.
For every endpoint it must cover the loss from that estimate to sign-off:
detailed routing, the gap between the two extractions and the drift of the
port reference. We timed the release's ``5_1_grt.odb`` on its estimate
(worst +12.03 ps, 12.0 ps in the stage summary) and compared each endpoint with
sign-off. Loss in ps over the 5,701 endpoints within 20 ps at sign-off:

==================================================  =====  =====  ======  ======
global-route view                                   mean   1%     0.1%    worst
==================================================  =====  =====  ======  ======
as the flow runs                                    -0.72  -7.41  -11.57  -14.77
estimate following the extraction rules             -0.69  -6.59  -8.68   -9.96
the same, constraints read again on that estimate   -0.59  -5.03  -8.09   -9.96
==================================================  =====  =====  ======  ======

As the flow runs, the worst loss (14.77 ps) is on sign-off's worst path
itself. The global-route estimate put the header's gated branch 15.5 ps
later than the routed tree (in the flow's extraction) and bank 0's read
branch only 7.6 ps later, so the path had 18.10 ps at global route and was
never padded. The 12 ps margin held in release 1.0 only because every
endpoint that lost more than 10 ps (scan shifts and register copies
between gated subtrees) had 15.4 ps or more at global route.

We propose for the grade's flow:

- ``HOLD_SLACK_MARGIN = 12`` ps, with the router's estimates following the
  extraction rules in the global-route stage (a setting of the router, in
  the tools notes). The worst loss is then 9.96 ps, and 12 ps keeps 2 ps
  over it, about the distance between the 0.1% point and the worst in this
  one layout. On the release's database 14 endpoints fall under 12 ps with
  this estimate (28 with the constraints read again), so the padding grows
  little.
- Read the flow constraints again after the global-route estimate, before
  the repair, and in ``flow/final_report.tcl`` after the final SPEF, so
  that the inputs refer to a register near the mean arrival of the layout
  being timed. The stock stage has no hook between its estimate and its
  repair, but the wrapper that ``flow/hold_options.tcl`` puts around the
  repair helper runs right after the estimate.
- Keep the router's extraction for the final report, and take its FF hold
  as up to 5 ps optimistic (the worst extraction term above). A final hold
  under 5 ps calls for ``signoff run --only slack,electrical`` before the
  layout goes further.

Without the change of estimate the margin would have to be 17 ps (14.77
ps and the same 2 ps), which pads every endpoint now between 12 and 17 ps
at global route, 4,262 of them against the 2,223 padded now.

The shorter clock and the SLVT cells do not change this argument. Hold at
FF is checked on one clock edge, the minimum input delays stay 0 and only
the maximum budgets follow the period. The losses come from the clock tree,
whose buffers are SLVT in both grades, and from registers driving short
nets. The registers stay LVT, since the scan flops are on the don't-use
list and repair leaves them. SLVT logic has a lower drive resistance, and
the extraction term shrinks on the paths it enters. What the grade does
change is the number of short paths: setup
repair at 0.909 ns will bring more endpoints to the margin, and the tail of
the loss is met more often. That is why the margin rests on the worst loss
and not on a percentile. Every ps of margin also costs setup on paths that
are tight both ways, which argues for the change of estimate rather than
17 ps.

What was run
------------

- Router sessions as ``run_pnr`` starts them (4 threads), with the fast
  and slow libraries of the three threshold voltages: ``define_corners slow
  fast``, ``read_liberty -corner``, ``read_db``, ``read_sdc``, ``read_spef
  -corner slow`` and ``-corner fast``, then ``report_checks -path_delay min
  -corner fast -to PIN -format full_clock_expanded -fields {slew cap
  fanout}`` on the twelve worst endpoints at sign-off, and
  ``find_timing_paths -path_delay min -corner fast -endpoint_path_count 1``
  for the slack of each of the 16,729 hold endpoints.
- The same with sign-off's FF SPEF for the fast corner, with its written
  functional constraints (read with ``set_cmd_units -time ns``), with its
  register library copies, and with SPEF files that hold only chosen nets
  of its extraction, read over the flow's.
- ``5_1_grt.odb`` with ``5_1_grt.sdc``, the platform's ``setRC.tcl`` and
  ``estimate_parasitics -global_routing``, with and without the estimate
  following the rules, and with the flow constraints sourced again.
- ``extract_parasitics`` on ``6_final.odb`` with the settings listed above,
  compared net by net with sign-off's SPEF. The comparisons of SPEF files
  and of endpoints with sign-off's ``sta.tsv`` were short Python scripts
  that are not kept.

Not checked
-----------

- No layout was built with the proposed settings. The losses under the
  changed estimate come from timing the release's global-route database
  again, not from a repair made on that estimate. Its effect on setup
  repair and on run time is unknown.
- Only FF was compared. Hold at SS (+22.4 ps at sign-off) and TT were not.
- The four endpoints that the router reads lower than sign-off on the
  same parasitics and constraints, and the result outputs, which it reads
  16.5 ps lower with more than 80 ps of slack, were not explained. The
  router's figure is the lower one in every case.
- The grade's layout does not exist yet, and the paragraph on the shorter
  clock and SLVT rests on reasoning, not on a run.
