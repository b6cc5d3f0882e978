Speed grade 1.1 GHz
===================

The grade is a new layout of release 1.1's RTL at a core clock of 0.909
ns, in release 1.0's outline and pins (plan, section Speed grade 1.1 GHz).
Its first lever, synthesis at the grade's period, closed setup in the
router's timer on the first layout, so the later runs dealt with the
global route, the hold margin and the spare cells. Every run below ran the
whole grade flow (``make grade-grt`` or ``make grade-final``, about four
minutes on 4 to 8 cores), and each layout that reached the final stage was
timed by sign-off (``--only slack,electrical``) in its own output folder.

=====================================  ==========  =========  ==========  ========  ===========  ======  ==========
run                                    stage       cells      setup (ps)  hold FF   hold         over-   sign-off
                                       reached                            (ps)      buffers      flow    setup/hold
=====================================  ==========  =========  ==========  ========  ===========  ======  ==========
1 synthesis at 0.909 ns                global      39,131     +23.9       +12.0     2,848        3       
                                       route
1, routed outside the flow's gate      final       39,131     +29.0       +8.5      2,848        (3)     met, 36 of
                                                                                                         36 items
2 estimates from the extraction        global      38,442     +25.3       +12.0     2,187        3       
rules, constraints read again          route
3 placer's route target 0.75           final       38,471     +26.5       +5.2      2,585        0       +33.2/+4.3
4 spare cells                          final       39,198     +21.9       +10.4     2,585        0       +32.1/+9.3
5 spare flops, route target 0.75       global      38,823     +16.0       +12.0     2,180        2
                                       route
5 route target 0.72                    final       38,806     +28.1       +10.0     2,076        0       +40.9/+7.1
=====================================  ==========  =========  ==========  ========  ===========  ======  ==========

Setup is at SS and hold at FF in the router's timer at the stage reached.
Overflow counts the gcell edges over the derated capacity at the end of
global routing, which stops the flow before detailed routing.

Run 1: synthesis at the grade's period
--------------------------------------

Synthesis at 0.909 ns gave 29,063 standard cells (release 1.0: 28,985),
6.5% of them SLVT. Placement read -153.2 ps with ideal clocks, the tree
and its repair +32.7 ps, and the global route +23.9 ps, against +24.3 ps
for release 1.0 at 1.0 ns. So every class of the profile closed by its
mapping alone, and no other timing lever of the plan was needed. The
global route stopped with three gcell edges one track over the derated
capacity, in the spine::

    5_1_grt
      setup WNS slow      23.9 ps
      hold WNS fast       12.0 ps
      cells              39131
      hold buffers        2848
      overflow        3 tracks on 3 gcell edges over the derated capacity

To learn what the layout would give, we routed a copy of it past the
flow's overflow gate, outside the flow: 0 routing markers, +29.0 ps and
+8.5 ps in the router's timer, and sign-off's slack check passed in both
modes at both corners. That copy is not a layout of the grade.

The global-route repair had swapped or resized 10,523 cells for three
endpoints within the setup margin, and then found 750 endpoints under the
hold margin and inserted 751 hold buffers. On release 1.0 the same step
inserted 396.

Run 2: hold estimates
---------------------

The hold gap record (Hold gap at the fast corner) found that the router's
global-route estimate differs from sign-off's extraction by up to 14.8 ps
of hold on release 1.0, and by 10.0 ps once the estimates follow the
extraction rules. The grade's global-route hook sets them so, and the
constraints are read again before each repair so that the port reference
follows the tree (``flow/tre_1100_grt.tcl``, ``TRE_REREAD_SDC``). The
global-route repair then inserted 90 hold buffers instead of 751, and the
layout has 2,187 in all. The three edges over the derated capacity stayed,
in other places of the spine (x 72, 82 and 178 um).

Run 3: the placer's route target
--------------------------------

The grade's global route asked 164,700 tracks of M6 against 158,200 for
release 1.0, about 4% more, and its last edges over the derated capacity
were horizontal ones in the spine. We lowered the placer's target for its
route estimate from 0.8 to 0.75, so that it swells the spine's cells
earlier. No edge was left over, and setup at global route fell to +16.3
ps. The routed layout gave 0 markers, +26.5 ps and +5.2 ps in the router,
and +33.2 ps and +4.3 ps at sign-off.

Run 4: spare cells
------------------

The 423 spare gates in 47 clusters were fixed after the grid (plan,
section Spare cells), with their 94 tie cells. Global route left no edge
over the derated capacity, and the final layout has 39,198 cells, setup
+21.9 ps and hold +10.4 ps in the router, 0 routing markers and 4.9% SLVT.
Every spare kept its place through placement, the tree, repair and fill
(``spare_cells.txt``, and the DEF's 517 spare and tie instances).
``runs/tre_1100_layout.png`` draws the layout with the clusters in red.
Sign-off's structure check finds no constant output, unread input or
undriven net among the spares, since their outputs drive no net. An
``[[allow]]`` entry naming ``spare_*`` as constant outputs failed that
check as matching no finding (``--only structure``, 34 s), so the
configuration lists none. Equivalence, the RTL comparison and the
crossings check pass with the spares in the netlist.

At the platform's layer adjustments of 0.25 on M4 and M6, this placement's
global route leaves 96 edges over the derated capacity (65 on M6, 14 on
M4, 17 on M2), drawn in ``runs/tre_1100_congestion_platform.png``: over
the pin columns of the central macros and in two parts of the spine. With
release 1.0's adjustments none is left, in run 4 as in run 5
(``runs/tre_1100_congestion.png`` draws run 5's).

Run 5: spare flops
------------------

Each cluster got a spare scan flop (SDFHx1) on the ungated root of
``clk``, with D on the cluster's TIELO and SE on ``scan_en``, and the ring
corner's cluster a second one on ``ring_clk`` (plan, section Spare cells):
48 flops, not dont_touch, since the tree builder stops on a dont_touch
sink. The scan swap and stitch took them in as any other flop of their
domain (``scan: 8 chains stitched, lengths 1068 1069 1068 1069 1068 1069
1069 77``).

At the placer's route target of 0.75 the global route stopped with two
horizontal edges one track over the derated capacity, in the spine at
(64.4, 66.1) and (161.3, 65.0) um, with free tracks, among channel-mouth
logic and away from any spare (the spine's spare flops stand at y 61.0
and 85.9 um). The first route asked less of M6 than run 4's (171,500
against 176,000 tracks), so the two edges came from the placement moving,
not from more demand; the runs record of release 1.0 saw the last edges
move by a handful with any change. We lowered the route target to 0.72,
which spreads the spine's cells a little further, and no edge was left
over. The final layout has 38,806 cells in the router (38,901 placed at
sign-off), setup +28.1 ps and hold +10.0 ps in the router, 0 routing
markers, and every one of the 471 spares and 94 ties at the place that
``spare_cells.txt`` gives.

Before the sign-off run, ``signoff run --only
equiv,rtl,structure,crossings`` on the global-route DEF of the layout at
0.75 (a configuration of our own under ``build/``, 2 minutes) passed all
four with the spare flops in the netlist: equivalence proved 7,546 of
7,546 registers' next states against the synthesized netlist, and the RTL
comparison 7,476 of 7,546 by proof with the same 70 points as before on
random cycles. ``make grade-scan-test`` flushed all eight chains (7,557
scan flops), and the four-state and withdrawn-macro checks passed.

Sign-off of run 5 (``signoff run signoff/tre_1100.toml -j 8`` in its own
output folder, 24 minutes)::

    PASS  frozen       4 of 4 items passed, 144 s
    PASS  slack        36 of 36 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  rtl          7 of 7 items passed, 847 s
    PASS  clocks       16 of 16 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1375 s
    OPEN  bench        13 of 16 items passed, 1165 s
    OPEN  coverage     1 of 2 items passed, 1214 s
    OPEN  mutants      0 of 1 items passed, 1280 s
    OPEN  gatesim      18 of 24 items passed, 1324 s
    PASS  record       20 of 20 items passed, 0 s
    figures: power_mw=131.56 period_ns=0.909 setup_slack_ns=0.040885 hold_slack_ns=0.007149
    SIGNOFF OPEN tre_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
          not applicable: antenna, rebuilt, levels, faults

Setup meets by +40.9 ps (func) and +48.0 ps (shift) at SS, and hold by
+7.1 ps at FF in both modes, on ``lookup0_row[0]``; the router's final
hold figure was 2.9 ps optimistic, within the 5 ps that the plan allows
(section Hold margin of the grade). 38,901 placed cells, 5,930.1 um^2 of
cells, power 131.6 mW and a static drop of 0.81% on VSS (5.67 mV) and
0.47% on VDD, both at a clock leaf buffer at (72.3, 47.5) um. The drop
rose from run 4's 0.58%; it stays under the 2% limit, and the SRAM
figures beneath it are estimates. The open checks fail on the same three
bench runs as run 4's, as listed in ``tb/pending``.

Spare cell trial
----------------

To show that a spare serves a metal-only change, ``make
grade-spare-trial`` takes a copy of run 5's final database, with its
fill, and runs ``flow/spare_trial.tcl``: it picks the net of one load into
a ring node register's D nearest the ring corner's cluster, and takes it
through that cluster's spare buffer. The buffer's input leaves its tie,
the register's D moves to the buffer's output, and only the wires of the
three nets concerned are removed and routed again, with no cell added,
moved or resized and no fill taken out. The stock final and GDS steps
then run in the trial's own flow folder (``build/tre_1100/flow/spare_trial``).
The script's report::

    net _15221_: _36703_/Y to u_ring_node.ring_out_data_q\[4\]$_SDFF_PP0_/D, 4.6 um from spare_ring_0_buf by both ends
    route: _15221_, spare_trial__15221_ and spare_ring_0_low routed again, 0 routing markers

``signoff run signoff/tre_1100_spare_trial.toml --only
frozen,equiv,rtl,structure,placement,routing,slack,electrical,clocks,lvs,drc``
compared the result with run 5's final DEF, keeping ports, pins, pin
order, outline and base layers (the same cells in the same places, fill
too). All eleven checks passed (22 minutes on 8 cores), with
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 3; equivalence with the grade's
synthesized netlist held, and setup (+40.9 ps) and hold (+7.1 ps) were run
5's, since the ring node runs at 10 ns. The sign-off DRC deck ran on 63 of
the die's 315 windows, and none of them held the buffer at (205.1, 88.6)
um. Three more ``--only drc`` runs with ``--seed`` 1, 2 and 3 passed, and
each drew a window that holds the buffer and its wires (by a scan of the
window GDS files), so the deck judged the change there.
The trial is one buffer on a slow net; it does not show a change through
a spare flop, or what a fix on a 0.909 ns path costs.

Timing by class before and after
--------------------------------

``make grade-profile`` on release 1.1's layout and ``make
grade-profile-final`` on run 5's, functional mode, setup at SS in the
router's timer (ps; endpoints below 0 in brackets):

=================================  ===============  ===============
class                              release 1.1      grade, run 5
=================================  ===============  ===============
lookup inputs (L0)                 +163.5           +110.7
map read and bank select (L1)      -27.8 (7)        +28.1
key broadcast (L2)                 +190.9           +317.7
channel mouth and SRAM pins (L3)   -4.4 (1)         +83.6
SRAM read (L4)                     +68.5            +73.9
decode and compare (L5)            +6.5             +57.3
result merge (L6)                  -25.7 (26)       +37.4
result outputs                     +77.5            +105.6
update inputs (U0)                 -13.5 (1)        +58.0
``update_ready`` output            +78.8            +185.1
update resolve and window          -18.9 (1)        +68.3
map and migration control          -47.9 (1,042)    +31.4
ring crossing                      -53.8 (3)        +74.3
ring node and outputs              +713.1           +754.1
header bus                         +79.8            +103.8
scan outputs                       +165.7           +230.3
all                                -53.8 (1,081)    +28.1
=================================  ===============  ===============

The 48 spare flops form a class of their own in run 5 (their D on a tie):
+674.9 ps. In shift mode the grade's worst setup is +37.3 ps (map and
migration control), and hold at FF is +8.4 ps in both modes with the
grade's constraints read afresh. Run 4's figures were +21.9 ps in func,
+25.4 ps in shift (the crossing bound) and +8.9 ps of hold.

Vt mix and hold buffers
-----------------------

``scripts/slvt_share`` on run 5's final DEF::

    cells 38901  LVT 11153  RVT 25988  SLVT 1760  SLVT share 4.5% (limit 25%)

The synthesized netlist holds 6.5% SLVT and the placed one 14.7%. The
repairs after the tree trade most of it back for RVT, where the paths have
slack, so the final layout keeps 4.5%, far under the 25% allowed (run 4:
4.9%).

``make grade-hold-report`` on run 5 counts 2,076 hold buffers (5.3% of
the cells, 152.7 um^2), all of them HB delay cells:

=========  ============================  =======  =========  =========  ===========
interface  cause                         buffers  endpoints  delay per  margin only
                                                             endpoint
=========  ============================  =======  =========  =========  ===========
lookup     input port                    210      199        35.6       7
update     input port                    175      168        28.7       38
header     input port                    512      512        42.2       0
ring       input port                    1        1          12.7       1
scan       input port                    5        5          28.9       2
internal   SRAM input                    31       31         43.2       11
internal   register to register          674      668        13.5       660
internal   scan shift                    468      465        18.0       378
=========  ============================  =======  =========  =========  ===========

Release 1.0's closure layout has 2,418 and run 4 had 2,585, most of the
difference in the header inputs (816 in run 4) and register-to-register
paths (899), where the placement moved. Of run 5's endpoints, 1,097 meet
hold at FF without their buffers and were padded for the 12 ps margin
alone, most of them register-to-register and scan shift paths.

Sign-off of run 4
-----------------

``signoff run signoff/tre_1100.toml`` on run 4's layout, before the misses
were listed (30 minutes on 8 cores)::

    PASS  frozen       4 of 4 items passed, 168 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 1762 s
    PASS  ir           2 of 2 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 1735 s
    FAIL  bench        13 of 16 items passed, 1476 s
        fail run/test=reset_core: BENCH FAIL 1 errors, first: CLEAN reads 00ff about cycle 252 after the reset,
             expected 0000 (interface note, section Core reset alone: all ones from cycle 257)
        fail run/test=migrate_cmds: BENCH FAIL 1 errors, first: status reads around the flips found drain 0 times
             and idle 8 times; they did not meet the flips
        fail run/test=err_log: BENCH FAIL 12 errors, first: bench: timed access executed in cycle 3449, planned
             for cycle 3452
    FAIL  gatesim      18 of 24 items passed, 1642 s   (the same three runs on both netlists)
    ERROR coverage     1 of 2 items passed, 1533 s     (run test=reset_core does not pass)
    ERROR mutants      0 of 1 items passed, 1627 s     (with no mutant on, run test=reset_core does not pass)
    figures: power_mw=131.35 period_ns=0.909 setup_slack_ns=0.032081 hold_slack_ns=0.009349
             ir_drop_pct=0.577 placed_cells=39293 cell_area_um2=5940.3 die_area_um2=31211
    SIGNOFF FAIL tre_1100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

Setup meets by +32.1 ps in the functional mode and +36.1 ps in shift at
SS, and hold by +9.3 ps at FF in both. The frozen check found release
1.0's ports, pins, pin order and outline unchanged. Power on the workload
is 131.4 mW (119.8 mW of it in the sixteen SRAMs) and the static drop 0.58% (4.04 mV), an estimate since
the SRAM has a typical view only. The record check had no row for the
grade yet.

The three bench runs are the locked testbench's, and the failures are in
its timing at 0.909 ns, not in the design. Each stops on the bench's own
bookkeeping of when a ring access lands. ``err_log`` plans its accesses
from the simulated time over the period, which at a precision of 1 ps
rounds the half period to 455 ps and drifts. ``reset_core`` reads ``CLEAN``
after cycle 257 and gets the all-ones value that the interface note gives
from there, while it expects the value of the cycles before, since its
lead in core cycles assumes a core clock ten times the ring clock's.
``migrate_cmds`` checks that its status reads met the flips, and they no
longer do at the new ratio. All three pass at 1.0 ns on the same RTL
(release 1.1's sign-off). Coverage and mutants need every run to pass and
make no figure. The rows stand in the testbench's pending list, and the
bench is not changed while it is locked.

What failed or went unchecked
-----------------------------

- Bench, gate simulation, coverage and mutants of the grade stayed open
  for the cause above until the bench was mended (runs record, Testbench
  at any core period). They pass in the release run of section Release
  2.0.
- No attempt changed the clock tree, the Vt settings or the floorplan:
  synthesis at the grade's period closed setup, so the later levers of the
  plan were not tried.
- Run 1's routed copy passed the flow's overflow gate by hand and is not
  a layout of the grade. Its sign-off clock check was stopped unfinished.
- The spares are not stitched into any function. The one metal-only
  trial (section Spare cell trial) took a ring node net through a spare
  buffer; no change through a spare flop and no fix on a core path was
  tried, so the reach of 25 um and the 45 ps that the plan gives a fix
  are estimates.
- The two edges of run 5 at the route target of 0.75 show again that the
  last edges over the derated capacity move with any change of the
  netlist; the zero of run 5 rests on the target of 0.72.
- The SRAM figures of power and drop are estimates (typical-only view,
  4.4 mW per macro from the limits).

Release 2.0
-----------

Release 2.0 is commit 92221bd: run 5's flow with the bench mended for any
core period (runs record, Testbench at any core period). We made a clean
checkout of it beside the project's own, with an empty build folder, and
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` there. It took 89 min
17 s and exited 0. It rebuilt release 1.0 and release 1.1 to their released
DEFs byte for byte, and the grade to run 5's DEF (digests f54e6650,
1dae1d0d and 5640d1b5). The sign-off command ran on the three
configurations in turn::

    SIGNOFF PASS tre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 113 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  power        4 of 4 items passed, 1216 s
    PASS  bench        16 of 16 items passed, 1261 s
    PASS  coverage     3 of 3 items passed, 1288 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  gatesim      24 of 24 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  mutants      2 of 2 items passed, 1462 s
    SIGNOFF PASS tre_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's coverage is 98.5% of lines and 98.0% of branches, and the
mutant check catches 29 of 30 and 20 of 20, all with the bench at 0.909
ns. The survivor is the ``engine_table`` mutant that release 1.1 leaves
too (specification, section Verification plan). Releases 1.0 and 1.1 keep
their figures at 1.0 ns: 98.4% and 97.9%, 29 of 30 and 19 of 20; 98.5% and
98.0%, 29 of 30 and 20 of 20. The layout figures are run 5's. Of the
grade's recorded figures only two moved, because the clock of the
workload run is now exactly 0.909 ns: ``bench_cycles`` from 7,627 to 7,636
and power from 131.564 to 131.659 mW. ``runs/signoff.csv`` was renewed
with them; no figure of releases 1.0 and 1.1 moved. The project's own
checks of the three layouts passed in the same run, as in the run below
(scan shift through every chain, four-state outputs, no withdrawn macro,
29, 29 and 41 view checks).

``signoff run signoff/tre_1100.toml -j 8 --release --out
build/signoff/tre_1100_release`` on the same build took 28 min 41 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tre_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run before it, on commit 347cd5a (run 5's flow with the bench
as it was locked), is kept below.

We made a clean checkout of 347cd5a beside the project's own, with an
empty build folder, and ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` there. It took 79 min 49 s and
exited 0. It rebuilt release 1.0 and release 1.1 to their released DEFs
byte for byte, and laid the grade out from synthesis to the same DEF as
run 5 (the same digest, and the same picture). The sign-off command ran on
the three configurations in turn::

    SIGNOFF PASS tre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 98 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  rtl          7 of 7 items passed, 706 s
    PASS  ir           2 of 2 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1176 s
    OPEN  bench        13 of 16 items passed, 927 s
    OPEN  coverage     1 of 2 items passed, 795 s
    OPEN  mutants      0 of 1 items passed, 1273 s
    OPEN  gatesim      18 of 24 items passed, 1193 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tre_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
          not applicable: antenna, rebuilt, levels, faults, record

The open checks fail on the three bench runs of section Sign-off of run 4,
as listed in ``tb/pending``, and on nothing else. The grade's figures are
run 5's: setup +0.040885 ns (func) and +0.047983 ns (shift), hold
+0.007149 ns, 131.56 mW, drop 0.81%, 38,901 placed cells, 5,930.1 um^2 of
cells, die 31,211 um^2. The project's own checks of the three layouts
passed in the same run::

    SCAN PASSED                                    (release 1.0, release 1.1, grade)
    xcheck rtl: passed      xcheck netlist: passed (each layout)
    check_withdrawn: PASS, no fakeram_256x128 in 2 files (each layout)
    read_views: 29 checks passed, 0 failed         (release 1.0 and 1.1)
    read_views: 41 checks passed, 0 failed         (grade, shift models and the abstract against release 1.0's)

An earlier release run on commit 41b897d (run 4's flow, 97 min 42 s)
ended the same way, with run 4's figures (setup +0.032081 ns, hold
+0.009349 ns, 131.35 mW, 39,293 placed cells); run 5 replaced that
layout because it adds the spare flops. ``signoff run --release`` was not
run on the grade, since its bars allow nothing open.
