Speed grade 1.1 GHz: profile of release 1.1's layout
=====================================================

Before the grade's first layout we timed release 1.1's final layout, as it
stands, under the grade's constraints (core clock 0.909 ns, port budgets
at their shares of it, crossings bounded by 0.909 ns). ``make
grade-profile`` times it in the router, one session for each mode, corner
and check, with the layout's own parasitics, and counts each endpoint's
worst slack by path group and by the unit that captures it
(``flow/timing_profile.tcl``). ``signoff run signoff/tre_1100.toml --only
slack -D layout=build/eco/flow/results`` timed the same layout with
extracted parasitics in its own output folder. Both ran at commit
``b23389a``'s constraints, which the later commits moved to
``constraints/tre_1100_*.sdc`` unchanged.

Sign-off::

    FAIL  slack        34 of 36 items passed, 214 s
        fail setup/func/SS: -0.040417 ns (at least 0), u_map.g_table[5].g_version[1].desc[22]$_SDFF_PP1_/QN
             to u_handshake.read_data[5]$_DFFE_PP_/D; 521 of 16265 endpoints miss, by 7.654 ns in all
        fail setup/shift/SS: -0.030675 ns (at least 0), u_handshake.acc_addr[3]$_DFFE_PP_/QN
             to u_map.g_table[0].g_version[0].desc[8]$_SDFF_PP1_/D; 502 of 16265 endpoints miss, by 7.498 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.040417 hold_slack_ns=0.003327

The router's timer, functional mode, setup at SS (slack in ps; the counts
are endpoints whose worst path is below each figure):

=================================  =========  =======  =====  =======  =======  ========
class                              endpoints  worst    < 0    < -25    < -50    < -100
=================================  =========  =======  =====  =======  =======  ========
lookup inputs (L0)                 434        +163.5   0      0        0        0
map read and bank select (L1)      504        -27.8    7      2        0        0
key broadcast (L2)                 498        +190.9   0      0        0        0
channel mouth and SRAM pins (L3)   2,824      -4.4     1      0        0        0
SRAM read (L4)                     3,800      +68.5    0      0        0        0
decode and compare (L5)            520        +6.5     0      0        0        0
result merge (L6)                  120        -25.7    26     1        0        0
result outputs                     52         +77.5    0      0        0        0
update inputs (U0)                 542        -13.5    1      0        0        0
``update_ready`` output            1          +78.8    0      0        0        0
update resolve and window          1,894      -18.9    1      0        0        0
map and migration control          3,539      -47.9    1,042  452      0        0
ring crossing                      106        -53.8    3      2        1        0
ring node and outputs              138        +713.1   0      0        0        0
header bus                         2,567      +79.8    0      0        0        0
scan outputs                       8          +165.7   0      0        0        0
all                                17,547     -53.8    1,081  457      1        0
=================================  =========  =======  =====  =======  =======  ========

By path group the same endpoints split into ``clk`` (16,680 endpoints,
worst -53.8 ps, 562 below 0), the crossing bounds (694 endpoints, worst
-47.9 ps, 519 below 0) and ``ring_clk`` (173, all met by over 5 ns). In
shift mode every register-to-register path meets by over 2.6 ns at the
5 ns clock, and only the crossing bounds miss (-47.9 ps, 519 endpoints),
since a bound does not follow the clock. Hold at FF meets in both modes
(+7.1 ps in the router's timer, +3.3 ps at sign-off), with the layout's
release 1.0 hold buffers.

Worst path of each failing class
--------------------------------

- Crossing bound, ring-side held address to the map descriptors (-47.9 ps,
  519 endpoints): 22 levels of decode and descriptor-write logic from
  ``u_handshake.acc_addr`` at the east end to ``u_map`` descriptor
  registers at the west end, mostly RVT and LVT AND-OR gates of 40 to 76
  ps each. The largest load is 38 fF (an AND2x6 of fanout 53). Cause:
  logic depth, mapped for a 1.0 ns bound. Wire adds little, as no net on
  the path carries over 38 fF.
- Ring crossing, register read into ``u_handshake.read_data`` (-53.8 ps):
  the core register read multiplexer from a map descriptor, 17 levels, RVT
  AO332 and OR5 cells of 42 to 84 ps. Cause: logic depth.
- Descriptor to descriptor (-36.7 ps): the ownership checks of a
  descriptor write. Cause: logic depth.
- L1 map read and bank select (-27.8 ps): table ID through two rebuffers of
  fanout 4 and 7 and an AND4 of fanout 21 (120 ps), then nine levels of RVT
  OA and AND cells. Cause: logic depth with high fanout on the table
  decode.
- L6 result merge (-25.7 ps): the lowest-way select, 16 levels of RVT OA332
  and OA211 cells and an AO21 of fanout 24. Cause: logic depth. The wire
  from the channel to the west end is buffered and not the main term.
- Update clock-gate enables (-18.9 and -13.5 ps at the ICG ``ENA`` pins of
  ``u_update_resolve`` and ``u_update_skid``): the window-full decision
  from ``u1_way_hot``, 13 levels with a 68 ps gating setup. Cause: logic
  depth against an early clock-gate check.
- L3 SRAM write data (-4.4 ps): copy-write select with an HB4 hold cell of
  157 ps at the macro pin. Cause: a hold delay cell on a setup-critical
  pin.

Every failing class is mainly logic depth in cells that synthesis chose for
a 1.0 ns clock, most of them RVT. None is limited by a wire or by fanout
alone. Clock arrival adds to the register-to-register misses: each of them
launches from a register behind a clock gate, which the tree reaches at
252 to 257 ps at SS, and is captured by an ungated register at 205 to 221
ps, so 34 to 49 ps of each miss is launch against capture (read data 49
ps, L6 41 ps, L3 37 ps, L1 34 ps). Over all registers the arrivals spread
by 27.3 ps at SS, and the port registers lie within 14.2 ps of the mean.
The SRAM read (L4), decode and compare (L5), the key broadcast, the ports
and the header bus meet at 0.909 ns as laid out for 1.0 GHz.
