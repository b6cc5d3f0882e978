Compact derivative, release 3.1
===============================

Release 3.1 is the compact derivative with ``eco/rtl_3_1.patch`` and its
bench test ``eco/bench_3_1.patch`` after release 2.1's patches (plan,
section Update path). The runs below were made in the working build at
eight threads unless a row says otherwise. With three updates of a table
that is looked up in every cycle waiting in the issue window, the entry
that U1 moved in made the window full at the start of the next cycle, and
U1 could not move while that entry issued, so ``update_ready`` fell every
other cycle. The bench's ``update_wait`` shows it on release 2.1's copy at
7, 8 and 9 banks. With the bench patch whole, the model's ready check
fails first; with the test alone, the test's own count::

    banks 8  test=update_wait     FAIL  ERROR at 2151.000 ns, cycle 2151: update_ready 0, expected 1
    tre_tb: 98 of 200 offers refused with three updates of table 0 waiting

and passes at 7, 8 and 9 banks on release 3.1's copy (``make
compact-banks-test``: 0 of 200 offers refused, and with a fourth update
waiting 3 offers taken and 37 refused). The mend counts an entry that
issues in the cycle as room, and a full window gives the arriving entry
the issuing entry's place. The new enable reaches U1's move and the
entries' clock gates: on the first placement's tree the worst paths from
the L1 bank use to the entry gates kept +92 ps with placement estimates,
and the worst path of the block stayed inside the map.

Layout
------

Synthesis of the copy at 1.0 ns gave 29,229 cells (release 3.0: 29,275).
The first layout with release 3.0's settings left 7 gcell edges one track
over the derated capacity (release 3.0's own netlist gives none again with
them). The router ends its rounds once every edge over the derated
capacity has free tracks, so what is left moves with any change. Each row
below is the same netlist placed and globally routed anew at seven or
eight threads (the same layout at both):

=======================================  ===========  ========  ============
settings (swelling, edge strips)         setup (ps)   overflow  hold buffers
=======================================  ===========  ========  ============
0.72, 45% (release 3.0's)                +16.0        7 edges   2,300
0.72, 45%, placer draws 2, 3, 4, 5       +16 to +26   12, 3,    2,145 to
                                                      5, 2      2,426
0.72, 45%, M6 kept back 10%, not 15%     +20.0        3 edges   2,304
0.72, 50%                                +21.0        3 edges   1,924
0.74, 45%                                +18.7        4 edges   2,368
0.70, 45%                                +18.5        1 edge    2,479
0.70, 50%                                +30.4        6 edges   1,960
0.68, 45%                                +28.2        10 edges  2,487
0.68, 50%                                +28.7        3 edges   2,298
0.70, 40%                                +14.8        0         2,314
=======================================  ===========  ========  ============

The edges over were one track each, most in the spine where the update
port's wires cross the mouth of bank 3 (x 168 to 182 um) and west of the
centre (x 45 to 64 um), with a few in the channels. A scripted padding of
the cells around each such edge, tried on a copy of the first layout, took
6 edges to 1 in one round and no further, since the last one carries
through wires. The last row is in ``flow/tre_compact.mk``, so the zero rests
on these two values. The hold buffers move with the tree: the header's
inputs took 546 here against 513 in release 3.0.

Its detailed route left no marker. The final layout gave +32.0 ps setup
and +9.7 ps hold in the flow's timing (release 3.0: +35.7 and +8.7 ps),
39,448 cells with 2,314 hold buffers, and a flow drop of 1.30% on VDD at
default activity. No fix was needed after routing, so no ECO stage was
run on the routed database.

Sign-off in the working build
-----------------------------

``signoff run signoff/tre_compact.toml -j 8`` on that layout::

    PASS  slack        36 of 36 items passed, 133 s
    PASS  bench        16 of 16 items passed, 1610 s
    PASS  coverage     3 of 3 items passed, 1654 s
    PASS  mutants      2 of 2 items passed, 1811 s
    PASS  power        4 of 4 items passed, 1853 s
    PASS  ir           2 of 2 items passed, 1922 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_aspect/max: 1.5672 (at most 1.414) [open: width 1.567 times the height ...]
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL tre_compact (not signed off): 28 passed; failed: record; open: goals

Every other check passed. The goal ``die_aspect`` holds the die to the
requirements' width of 1.4 times the height; the shorter outline misses
it, and the miss is listed in the pending list, so the configuration can
end SIGNOFF OPEN at best. The record's other 19 figures lay within 2% of
release 3.0's row. Figures: setup at SS +48.2 ps in both modes, worst
from the ring crossing's write data into a map descriptor; hold +7.4 ps
at FF on ``g_bank[7].u_bank.l5_action[0]`` to the result merge, and +22.6
ps at SS; 119.99 mW on the workload at TT; drop 0.486% on VDD and 0.424%
on VSS (estimates: typical-only SRAM view, 4 mW per SRAM); 29,213 cells
after synthesis, 39,531 placed, 6.2% SLVT; wire 574,492 um; lines 98.5%
(660 of 670) and branches 98.0% (245 of 250); mutants 29 of 30 and 20 of
20, the survivor the ``engine_table`` mutant (draw 29) that releases 1.1
to 3.0 leave too.

The project's own checks on the same layout passed: scan shift through
all eight chains (1,067 or 1,068 flops on ``clk``, 77 on ``ring_clk``),
the four-state check, the withdrawn macro, the views read (42 checks),
the abstract's bad-input cases, the hold buffers by interface (2,314, all
classified) and the floorplan check of the final layout, which ends
LISTED MISS: its outline (width 1.567 times the height) and utilization
(60.5% at the floorplan) against the requirements' 1.4 and 52%, both
listed in the pending list with these figures.

Release run
-----------

Release 3.1 is commit 5e2dcdc. A clean checkout of it beside the project's
own, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It took 2 h 08 min and exited 0. It rebuilt
releases 1.0, 1.1, 2.0 and 2.1 to their released DEFs byte for byte
(digests f54e6650, 1dae1d0d, 5640d1b5 and e31a3f8f), and the derivative
from synthesis to DEF digest dedd3d8f, the working build's DEF::

    SIGNOFF PASS tre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_1100_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 1361 s
    PASS  coverage     3 of 3 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1503 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_aspect/max: 1.5672 (at most 1.414) [open: width 1.567 times the height ...]
    SIGNOFF OPEN tre_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the derivative's row to ``runs/signoff.csv``, with the new
figure ``die_aspect``; the rows of the four earlier releases came out
unchanged. The derivative's figures are those of section Sign-off in the
working build. The project's own checks on all five layouts passed in the
same run: scan shift through every chain, the four-state check, the
withdrawn macro, the views read (29, 29, 41, 41 and 42 checks), release
2.1's change cases, and on the derivative the abstract's bad-input cases,
the floorplan check on the final layout (LISTED MISS, as listed) and the
hold buffers by interface (2,314, all classified). The sign-off command's
release bars were not run on the derivative, since an open item fails
them.

Not done
--------

- No fresh design review of the admission change; its test is
  ``update_wait`` and the random runs.
- ``update_wait`` and the four-entry stop rest in part on the model: the
  window counts and drain waits come from it, while the refusal counts and
  the hit and miss checks read the pins. The bound of three updates taken
  behind the fourth comes from the plan's U1 and two-entry skid register.
- Release 2.1's bench cases ``update_load`` and ``workload`` still map
  banks 7 and up and are not run at seven banks.
- No spare-cell change, no fence for the port registers and no region for
  the map that leaves room for other cells were tried on this layout.
