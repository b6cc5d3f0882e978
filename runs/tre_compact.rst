Compact derivative (release 3.0)
================================

Release 2.1's patched copy at 1.0 ns, laid out from synthesis in a die of
209.034 by 133.380 um (plan, section Compact derivative). The runs up to
section Sign-off were made in the working build on the sources of commit
c685c6e, with eight threads. The release run (section Release run) on
commit 492e260 rebuilt the same layout from nothing, to the same DEF, and
its figures are the release's.

Measurements
------------

``make compact-measure`` and ``make compact-profile`` on release 1.0's
final layout wrote ``tre_compact_measure.txt``, the picture
``tre_compact_occupancy.png`` (the global route's usage over capacity by
gcell, horizontal layers left, vertical right) and
``tre_compact_timing_classes.txt``. The plan's section Measurements of
release 1.0 gives their main figures.

Runs
----

The first run took release 1.0's settings unchanged into the new outline,
as a measurement of the outline before the plan. Placement gave +48.0 ps
(placement estimate), and the global route left 13 horizontal edges over
the derated capacity by one track each, all in the spine's west half (x 46
to 66 um, y 57 to 72 um, ``tre_compact_congestion_first.png``, drawn by
``flow/congestion_picture.py`` from that global route as ``make
congestion-picture`` draws it). The cells
there were the migration engine's copy buffer (159 cells), 207 rebuffers
and 97 hold buffers, with L3 mouth logic of banks 1 to 3 and 7.

Two causes were read from it. The spine's 6 um edge strips, capped at 35%,
are a third of a 36.84 um spine and pushed the mouth logic and the copy
buffer into the middle rows. And the placer's swelling started at 0.8 of
the derated capacity, where the grade had needed 0.72 for its spine. Three
global routes judged them, each from a new placement:

================================  ==========  ========  ======
settings                          setup (ps)  overflow  cells
================================  ==========  ========  ======
release 1.0's (first run)         +24.1       13 edges  38,565
swelling from 0.72                +19.5       1 edge    39,143
swelling from 0.72, edges at 45%  +23.5       0         39,160
swelling from 0.65                +26.2       1 edge    39,764
================================  ==========  ========  ======

The third is in ``flow/tre_compact.mk``. Its detailed route left no
marker, and the final layout gave +35.7 ps setup and +8.7 ps hold in the
flow's timing, 2,043 hold buffers and a flow drop of 1.20% on VDD at
default activity (release 1.0: 1.14%). No fix was needed after routing,
so no ECO stage was run on the routed database.

Density and wires before and after
----------------------------------

``tre_compact_final_measure.txt`` and ``tre_compact_final_occupancy.png``
are the same measurements on the derivative's final layout.

===============  ===============  =================
region           release 1.0      release 3.0
===============  ===============  =================
south strip      283 um^2, 32%    570 um^2, 65%
bank channels    17 to 26%        35 to 39%
spine            4,213 um^2, 42%  3,106 um^2, 44%
north strip      252 um^2, 27%    405 um^2, 52%
all rows         5,766 um^2, 34%  6,013 um^2, 44%
busiest section  1,359 wires      1,043 wires
busiest on M4    580 wires        472 of 768 tracks
===============  ===============  =================

About 1,100 um^2 of logic left the spine for the channels and strips, as
the plan expected, but not only the mouth logic: half of the map's flops,
some port registers and part of the write bus register went too (design
review, C1 and C2).

Timing by class
---------------

``make compact-profile`` on the final layout wrote
``tre_compact_final_timing_classes.txt``. Setup at SS in the router's
timing, release 1.0 against release 3.0:

========================  ===========  ===========  ====================
class                     release 1.0  release 3.0  plan's estimate
========================  ===========  ===========  ====================
map read and bank select  +60.7        +35.7        +40 or more (missed)
key broadcast to L3       +109.4       +167.9       +109 to +117
SRAM read to L4           +159.6       +138.6       unchanged
decode and compare        +97.3        +121.7       unchanged
result merge              +69.0        +170.0       +69 to +77
ring to core crossing     +50.7        +49.4        +50
lookup inputs             +218.7       +235.4       over +100
result outputs            +134.6       +137.9       over +100
update inputs             +148.0       +138.7       over +100
header H0 to H1           +462.5       +558.3       +478
========================  ===========  ===========  ====================

The map read missed the plan's allowance because half of the map's flops
left the spine (design review, C1). Hold at FF is +7.2 ps at worst in the
same timing, on ``lookup0_key[2]``, whose register was placed 55 um from
its pin.

Hold buffers
------------

``make compact-hold-report``: 2,043 hold buffers (5.2% of cells), every
one classified. By interface: lookup 204, update 135, header 513, scan 8,
internal 1,183 (register to register 720, scan shift 433, SRAM inputs 30).

Sign-off
--------

``signoff run signoff/tre_compact.toml -j 8`` on that layout::

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tre_compact: run once with --record, and commit it
    SIGNOFF FAIL tre_compact (not signed off): 29 passed; failed: record

Every check but the record passed. The record compares a run's figures
with the row of ``runs/signoff.csv``, which a run with ``--record``
writes; the release run of ``make signoff`` passes ``--record``. Figures:
setup +49.1 ps (func) and +66.9 ps (shift) at SS, hold +4.1 ps at FF on
``lookup0_key[2]``, 120.2 mW on the workload at TT, drop 0.42% on VDD and
0.44% on VSS, die 27,881 um^2, wire 570,190 um, line and branch coverage
98.5% and 98.0%, mutants 29 of 30 and control 20 of 20, lookups 2000 per
1000 cycles, latency 7 cycles with spread 0, migration 256 cycles, frozen
ports and pin order with no change.

The project's own checks on the same layout passed: scan shift through
all eight chains (``make compact-scan-test``), the four-state check, the
withdrawn macro, the views read with the abstract's differences from
release 1.0's (``tre_compact_lef.txt``: the height, all west, east and
north pins moved, every header pin at release 1.0's x, every edge's order
unchanged), the abstract's bad-input cases and the floorplan check on the
final layout. ``tre_compact_layout.png`` is the layout with the 411
spare cells marked.

Release run
-----------

Release 3.0 is commit 492e260. A clean checkout of it beside the
project's own, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It took 3 h 05 min and exited 0. It rebuilt
releases 1.0, 1.1, 2.0 and 2.1 to their released DEFs byte for byte
(digests f54e6650, 1dae1d0d, 5640d1b5 and e31a3f8f), and the derivative
from synthesis to DEF digest e430effd, the working build's DEF. The
sign-off command ran on the five configurations in turn::

    SIGNOFF PASS tre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_1100_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  routing      5 of 5 items passed, 873 s
    PASS  bench        16 of 16 items passed, 1951 s
    PASS  coverage     3 of 3 items passed, 1980 s
    PASS  gatesim      24 of 24 items passed, 1996 s
    PASS  power        4 of 4 items passed, 2051 s
    PASS  drc          3 of 3 items passed, 2053 s
    PASS  ir           2 of 2 items passed, 2140 s
    PASS  mutants      2 of 2 items passed, 2620 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tre_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the derivative's 18 figures to ``runs/signoff.csv``; the
rows of the four earlier releases came out unchanged. The derivative's
figures are those of section Sign-off:

- setup at SS +49.1 ps (func), worst on a path inside the map (table 1's
  descriptor to table 0's), and +66.9 ps (shift); hold +4.1 ps at FF on
  ``lookup0_key[2]``, and +26.0 ps at SS;
- frozen ports and pin order: 0 changes against release 1.0's DEF;
- 120.16 mW on the workload, drop 0.42% on VDD and 0.44% on VSS
  (estimates: typical-only SRAM view, 4 mW per SRAM);
- die 27,881 um^2 (goal at most 27,881), core 27,033 um^2, cells
  6,013.1 um^2, 29,259 cells after synthesis, wire 570,187 um;
- 2,000 lookups per 1,000 cycles, latency 7 cycles with spread 0,
  migration in 256 idle cycles;
- lines 98.5% (660 of 670) and branches 98.0% (245 of 250); mutants 29 of
  30 and 20 of 20 in control logic. The survivor is draw 28, the
  ``engine_table`` mutant that releases 1.1 to 2.1 leave too
  (specification, section Verification plan, and runs record, Mutants).

The project's own checks on all five layouts passed in the same run: scan
shift through every chain (on the derivative, eight chains of 1,067 or
1,068 flops on ``clk`` and 77 on ``ring_clk``, every scan_out bit and
flop value right), the four-state check, the withdrawn macro, the views
read (29, 29, 41, 41 and 42 checks), release 2.1's change cases, and on
the derivative the abstract's bad-input cases, the floorplan check on the
final layout (header pins and pin order of release 1.0, 60.5% at the
floorplan) and the hold buffers by interface (2,043, all classified).

``signoff run signoff/tre_compact.toml -j 8 --release --out
build/signoff/tre_compact_release`` on the same build then compared the
figures with the new row::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tre_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Map region trials (design review, C1)
-------------------------------------

After the release run, two placements of the derivative judged whether
the map read and bank select gains from holding the map's 528 registers
near the bank select. ``make compact-map-trial THREADS=8`` places the
derivative again from its synthesis with ``flow/tre_compact_map_region.mk``:
the release settings, and an inclusive region in the spine's full rows
(y 49.68 to 84.24 um) that holds every register of ``u_map``
(``TRE_MAP_REGION``). It times the worst setup paths from the map, to the
bank select and of all at the clock tree with placement estimates, on the
release layout and on the trial's (``flow/unit_paths.tcl``), then routes
globally and draws the congestion. Each trial's floorplan DEF equals the
release's (digest 8574f31d), and the same trial at seven threads gave the
same figures.

=====================  ============  ============  ============  ============  ===============
layout                 from the map  to the bank   all paths     global route  over derated
                       (tree, ps)    select (ps)   (tree, ps)    setup (ps)    capacity
=====================  ============  ============  ============  ============  ===============
release 3.0            +40.7         +43.8         +40.7         +23.5         0
region x 20 to 110 um  +41.5         +54.3         +41.5         +20.5         3,996 edges
region x 60 to 74 um   +52.3         +66.4         +47.3         +16.2         438 edges
=====================  ============  ============  ============  ============  ===============

The placer treats an inclusive region as a fence: it kept other cells out
of it. The first region, 90 um wide, held 762 cells (209 um^2, the map's
528 registers and legalized strays) where the release layout has 8,318
(1,307 um^2). The rest of the spine's logic was pushed out of it, and the
global route overflowed over the middle macro columns and the spine
between them, x about 88 to 124 um, from the south edge to the north,
tightest at the region's east edge (``tre_compact_trial_map_congestion.png``);
the map's registers sat at the region's east end, x 70 to 110 um, pulled
by the ring and migration logic. The second region, 14 um wide (484 um^2 of rows, the registers at
40%), took the registers at the density of the release layout and kept
out the 175 um^2 of other logic that stood there. It gained 22.6 ps on the
bank select at the tree and 6.6 ps on the block's worst path, but the
map's outputs and inputs leave it through its two sides, and the global
route overflowed along both edges, x about 57 to 64 and 72 to 75 um,
across the spine's height
(``tre_compact_trial_fence_congestion.png``), and its setup at global
route was 7.3 ps below the release's. Neither was routed in detail, and
release 3.0 keeps its placement. A guide that lets other cells stay
among the map's registers is what the finding needs; this placer offers
none that does, and no wider fence, which would keep more logic out of the
spine, was tried.

Not done
--------

- No region for the map that leaves room for other cells, and no fence
  for the port registers (design review, C1 and C2); two fenced regions
  for the map were judged at global route and overflowed (section Map
  region trials).
- No spare-cell change was tried on the derivative's layout.
