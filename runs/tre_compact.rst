Compact derivative (release 3.0)
================================

Release 2.1's patched copy at 1.0 ns, laid out from synthesis in a die of
209.034 by 133.380 um (plan, section Compact derivative). Every run below
was made in the working build on the sources of commit c685c6e, with
eight threads. No clean-checkout release run of the derivative has been
made yet, so none of these figures is a release figure.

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

Not done
--------

- The clean-checkout release run of ``make signoff`` with the
  derivative, which writes its record row: started on commit cfcae47 and
  stopped after a minute, since it takes about three hours and would not
  have ended within this working session.
- No placement region for the map and select and no fence for the port
  registers (design review, C1 and C2).
- No spare-cell change was tried on the derivative's layout.
