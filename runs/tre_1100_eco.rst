Release 2.1 metal-only ECO
==========================

Release 2.1 changes ``ERR_LOG``'s more bit and adds ``CONFIG`` revision 1
(interface note, section Release 2.1: more names another location) on the
routed database of release 2.0, by wires and spare cells alone (plan,
section Release 2.1 metal-only change). ``make signoff`` rebuilds release
2.0 from nothing, byte for byte the release's DEF, and then:

1. ``make grade-eco-src`` applies release 1.1's patches and
   ``eco/rtl_2_1.patch`` and ``eco/bench_2_1.patch`` to a copy, and ``make
   grade-eco-synth`` synthesizes it at the grade's settings, the netlist
   that equivalence compares the layout with.
2. ``scripts/eco_nets.py`` finds in release 2.0's final netlist the 54
   existing nets that the gate list reads, and checks the 44 gates of
   ``flow/err_log_eco.gates`` against the new next state of more and of
   read data bit 4 on 8,192 states (514 of them repeat the logged row with
   more 0). All 8,192 agree.
3. ``flow/spare_eco.tcl`` moves each gate's spare from its ties to the
   nets, gives it a new output net, moves the more register's D and read
   data bit 4's D to the new nets, removes the wires of the 116 touched
   nets, and routes them again: the global router incrementally, the
   detailed router on M2 to M7. It left 0 routing markers, in under a
   minute at 8 threads.
4. The stock final and GDS steps run in release 2.1's flow folder, and
   sign-off runs on ``signoff/tre_1100_eco.toml``.

Release run
-----------

Release 2.1 is commit 6e21d8c. A clean checkout of it beside the project's
own, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It took about 2 h 12 min and exited 0. It rebuilt
releases 1.0, 1.1 and 2.0 to their released DEFs byte for byte (digests
f54e6650, 1dae1d0d and 5640d1b5), then release 2.1 from release 2.0's
routed database (digest e31a3f8f, the DEF of the first routed run). The
sign-off command ran on the four configurations in turn::

    SIGNOFF PASS tre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tre_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  slack        36 of 36 items passed, 191 s
    PASS  routing      5 of 5 items passed, 1490 s
    PASS  power        4 of 4 items passed, 1894 s
    PASS  coverage     3 of 3 items passed, 1894 s
    PASS  bench        16 of 16 items passed, 1926 s
    PASS  gatesim      24 of 24 items passed, 1956 s
    PASS  rtl          7 of 7 items passed, 1972 s
    PASS  ir           2 of 2 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2045 s
    PASS  mutants      2 of 2 items passed, 2104 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS tre_1100_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.1's figures from that run, beside release 2.0's from the same
run (the same as at its own release):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack at SS, func and shift
     - +40.9 ps, +48.0 ps
     - +34.0 ps, +47.9 ps
   * - hold slack at FF
     - +7.1 ps
     - +7.0 ps
   * - power on the workload (estimate)
     - 131.659 mW
     - 131.667 mW
   * - IR drop per rail (estimate)
     - 0.81%
     - 0.81%
   * - placed cells, cell area
     - 38,901, 5,930.1 um^2
     - 38,901, 5,930.1 um^2
   * - wire, vias
     - 535,174 um, 460,597
     - 537,591 um, 461,941
   * - cells added, removed, moved, resized; nets rerouted
     - laid out again from synthesis
     - 0, 0, 0, 0; 119
   * - coverage of lines and branches
     - 98.5%, 98.0%
     - 98.5%, 98.0% (patched copy)
   * - mutants caught, all and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (patched copy)
   * - DRC, router markers
     - 0, 0
     - 0, 0

The mutant that survives on the patched copy is the ``engine_table`` one
that release 2.0 leaves too. The sign-off command's equivalence compared
the layout with the patched copy's synthesis with ``scan_en`` at 0, and
its RTL check left 70 of 24,370 compare points (the banks' read syndrome
bits) on 20,000 random cycles, as in release 2.0. ``runs/signoff.csv`` got
release 2.1's 18 figures; no figure of the three earlier releases moved.

``signoff run signoff/tre_1100_eco.toml -j 8 --release --out
build/signoff/tre_1100_eco_release`` on the same build took about 42 min,
with the recorded figures compared::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tre_1100_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks of the four layouts passed in the same run: scan
shift through all eight chains, four-state outputs after reset in RTL and
netlist, no withdrawn macro in the final netlist or GDS, and the view read
(29, 29, 41 and 41 checks; on release 2.1 the abstract against release
2.0's and the five high ties with no load). The bad-input cases of the
gate list passed on release 2.0's netlist (``spare eco cases: 0 failed``).

Plan and first runs
-------------------

The first mapping took each gate to the free spare of its function nearest
to the drivers of its inputs, in the file's order. On placement
parasitics it left -8.6 ps at SS: the port logic sat at the error flags
and the row mux and XOR of one bit in different clusters. Iterated means
over inputs and loads made it worse (-106 ps), and a relaxed placement
snapped to spares -23 ps, because the scarce XOR2 and AO22 were taken in
order. The plan then names the cluster of every gate: each row bit's mux
and XOR share one of the eight clusters nearest the row registers, the
port logic sits in the middle clusters beside the error flags, each side
of the spine gets its own port pair, and the port's OR comes from an x2
spare. That estimate gave +131.8 ps and hold of 69.5 ps or more, and the
plan's table holds it. The first routed run, on the working tree that
became commit fa11a98, gave the DEF of every later run (digest e31a3f8f):
frozen, equivalence and timing passed in ``signoff run --only
frozen,equiv,timing``, with setup +34.0 ps and hold +7.0 ps.

Netlist difference
------------------

Both netlists have 38,917 instances, and none is added, removed, moved or
resized. 46 instances connect differently: the 44 spares, the more
register (its D) and read data register 4 (its D).

=========================================================  ======
nets                                                       number
=========================================================  ======
new nets, one for each gate's output                       44
register outputs read (L5 rows 16, logged row 8, logged    30
bank 4, L5 ports 8, more 1), all QN
other existing nets read (error flags 8, lowest bank 3,    16
several, access strobe, two address decodes, the two
released next states)
tie nets that lost a load                                  18
nets the router moved beside them (``_16194_``,            3
``_16196_``, ``net4180``)
nets rerouted, the frozen check's figure                   119
=========================================================  ======

Five clusters' high ties lost their last load (``spare_bank6_0``,
``spine_east_3``, ``spine_middle_2``, ``_3`` and ``_5``). Their nets have no
load and no SPEF net, which the views read now allows for a tie cell alone.

Spares as made
--------------

Every gate took the spare that the plan names; the table in the plan
(section Release 2.1 metal-only change, Gates and spares) is the mapping
as made. The used spares, by cluster:

===================  ====================================================
cluster              gates
===================  ====================================================
``spine_middle_1``   port01_n, row_n_3, diff_3
``spine_middle_2``   port23_n, port_low, row_n_2, diff_2, same_02
``spine_middle_5``   port45_n, port_high, row_n_1, diff_1, same_13
``spine_middle_6``   port67_n, port_west, port_n_west, row_n_0, diff_0,
                     row_low
``spine_middle_7``   port_east, port_n_east, row_n_4, diff_4, row_high,
                     row_set, more
``spine_middle_3``   row_n_5, diff_5, same_45, bank_low, quiet
``bank6_0``          row_n_6, diff_6, same_67, bank_high
``spine_east_3``     row_n_7, diff_7, bank_equal, other, config_sel,
                     config_4
``bank2_1``          bank_same_0
``spine_east_0``     bank_same_1
``bank6_1``          bank_same_2
===================  ====================================================

.. image:: tre_1100_eco_layout.png
   :width: 480

The 44 used spares are marked in red (``make grade-eco-picture``).

New paths against the estimate
------------------------------

Each new net's worst path at SS for setup and at FF for hold, in ps:
the estimate on placement parasitics before the first routed run (``make
grade-spare-eco-plan``), and the final layout with its extracted
parasitics, one corner a session (``make grade-eco-paths``). The worst
final setup is 129.0 ps, through the two last gates from the released
logic: the error flags and lowest-bank nets that the ECO also loads slowed
the released path into more's D, which had 290.8 ps in release 2.0. The
estimate had the row paths within 20 ps and that path 2.8 ps off. Hold is
70.1 ps or more. ``config_sel`` starts at the ring-clock address register,
whose path into the read data register is timed only as the bounded
crossing, so it has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - new net
     - setup at SS, estimate
     - setup at SS, final
     - hold at FF, estimate
     - hold at FF, final
     - hold at FF, shift
   * - ``eco_port01_n``
     - 138.3
     - 155.4
     - 174.0
     - 171.2
     - 171.2
   * - ``eco_port23_n``
     - 131.8
     - 145.6
     - 169.9
     - 163.6
     - 163.6
   * - ``eco_port45_n``
     - 171.4
     - 172.2
     - 157.9
     - 161.3
     - 161.3
   * - ``eco_port67_n``
     - 162.6
     - 162.4
     - 168.3
     - 172.8
     - 172.8
   * - ``eco_port_low``
     - 131.8
     - 145.6
     - 169.9
     - 163.6
     - 163.6
   * - ``eco_port_high``
     - 162.6
     - 162.4
     - 157.9
     - 161.3
     - 161.3
   * - ``eco_port_west``
     - 180.7
     - 179.9
     - 165.9
     - 169.0
     - 169.0
   * - ``eco_port_n_west``
     - 144.3
     - 145.6
     - 162.5
     - 166.1
     - 166.1
   * - ``eco_port_east``
     - 171.1
     - 191.1
     - 160.5
     - 163.4
     - 163.4
   * - ``eco_port_n_east``
     - 131.8
     - 152.8
     - 157.9
     - 161.3
     - 161.3
   * - ``eco_row_n_0``
     - 144.3
     - 156.8
     - 111.8
     - 109.3
     - 109.3
   * - ``eco_row_n_1``
     - 185.7
     - 181.4
     - 110.9
     - 114.0
     - 114.0
   * - ``eco_row_n_2``
     - 177.1
     - 184.5
     - 114.9
     - 109.1
     - 109.1
   * - ``eco_row_n_3``
     - 146.0
     - 145.6
     - 136.2
     - 133.4
     - 133.4
   * - ``eco_row_n_4``
     - 166.4
     - 168.1
     - 100.9
     - 101.2
     - 101.2
   * - ``eco_row_n_5``
     - 197.1
     - 200.7
     - 104.4
     - 100.5
     - 100.5
   * - ``eco_row_n_6``
     - 193.6
     - 200.8
     - 100.7
     - 95.3
     - 95.3
   * - ``eco_row_n_7``
     - 131.8
     - 152.8
     - 127.8
     - 116.9
     - 116.9
   * - ``eco_diff_0``
     - 144.3
     - 156.8
     - 111.8
     - 109.3
     - 109.3
   * - ``eco_diff_1``
     - 185.7
     - 181.4
     - 104.2
     - 107.6
     - 107.6
   * - ``eco_diff_2``
     - 177.1
     - 184.5
     - 106.2
     - 106.0
     - 106.0
   * - ``eco_diff_3``
     - 146.0
     - 145.6
     - 135.6
     - 132.4
     - 132.4
   * - ``eco_diff_4``
     - 166.4
     - 168.1
     - 97.3
     - 98.1
     - 98.1
   * - ``eco_diff_5``
     - 197.1
     - 200.7
     - 95.1
     - 95.2
     - 95.2
   * - ``eco_diff_6``
     - 193.6
     - 200.8
     - 91.0
     - 91.2
     - 91.2
   * - ``eco_diff_7``
     - 131.8
     - 152.8
     - 123.3
     - 116.9
     - 116.9
   * - ``eco_same_13``
     - 146.0
     - 145.6
     - 104.2
     - 107.6
     - 107.6
   * - ``eco_same_02``
     - 144.3
     - 156.8
     - 106.2
     - 106.0
     - 106.0
   * - ``eco_same_45``
     - 166.4
     - 168.1
     - 95.1
     - 95.2
     - 95.2
   * - ``eco_same_67``
     - 131.8
     - 152.8
     - 91.0
     - 91.2
     - 91.2
   * - ``eco_row_low``
     - 144.3
     - 145.6
     - 104.2
     - 106.0
     - 106.0
   * - ``eco_row_high``
     - 131.8
     - 152.8
     - 91.0
     - 91.2
     - 91.2
   * - ``eco_bank_same_0``
     - 174.6
     - 209.0
     - 131.6
     - 125.9
     - 125.9
   * - ``eco_bank_same_1``
     - 186.7
     - 197.4
     - 116.7
     - 110.7
     - 110.7
   * - ``eco_bank_same_2``
     - 212.5
     - 223.9
     - 138.3
     - 119.9
     - 119.9
   * - ``eco_bank_low``
     - 174.6
     - 197.4
     - 116.7
     - 110.7
     - 110.7
   * - ``eco_bank_high``
     - 212.5
     - 223.9
     - 113.8
     - 103.4
     - 103.4
   * - ``eco_bank_equal``
     - 174.6
     - 197.4
     - 113.8
     - 103.4
     - 103.4
   * - ``eco_quiet``
     - 154.9
     - 151.1
     - 99.9
     - 99.6
     - 99.6
   * - ``eco_other``
     - 154.9
     - 151.1
     - 99.9
     - 99.6
     - 99.6
   * - ``eco_row_set``
     - 131.8
     - 129.0
     - 91.0
     - 91.2
     - 91.2
   * - ``eco_more_eco``
     - 131.8
     - 129.0
     - 91.0
     - 91.2
     - 91.2
   * - ``eco_config_sel``
     - 527.8
     - 507.5
     - unconstrained
     - unconstrained
     - unconstrained
   * - ``eco_read_eco_4``
     - 173.2
     - 167.3
     - 69.5
     - 70.1
     - 70.1

Touched released paths
----------------------

The ECO loads each bank's L5 port register and error flag with an OA22 15
to 25 um away, with no buffer between (review finding R2). The worst path
through each L5 port net, func at SS, in the router's timing (``make
grade-eco-paths`` on both layouts), in ps:

=============  ===========  ===========  ======================================
L5 port of     release 2.0  release 2.1  endpoint
=============  ===========  ===========  ======================================
bank 0         45.7         16.4         ``u_merge.result_action_q[8]``
bank 1         37.4         10.8         ``u_merge.result_action_q[8]``
bank 2         46.1         25.1         ``u_merge.result_action_q[43]``
bank 3         56.4         15.6         ``u_merge.result_action_q[8]``
bank 4         41.9         27.7         ``u_merge.result_action_q[8]``
bank 5         58.2         43.5         ``u_merge.result_action_q[8]``
bank 6         48.6         21.3         ``u_merge.result_action_q[8]``
bank 7         63.6         48.2         ``u_merge.result_action_q[8]``
=============  ===========  ===========  ======================================

Sign-off's setup slack of the layout went from +40.9 to +34.0 ps (func,
SS); hold stayed at +7.0 ps (+7.1 in release 2.0). The address decodes
that ``CONFIG`` reads lost 3.8 and 11.6 ps to read data, with over 120 ps
left.

Frozen check
------------

``signoff/tre_1100_eco.toml`` starts from release 2.0's DEF::

    PASS  frozen       6 of 6 items passed
        ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
        base_layers 0 changes, clock_tree 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 119

The goals allow no cell added, removed, moved or resized and 120 nets
rerouted: the plan's 116 touched nets and four for the router's own moves.
The plan had first counted 158, because the edit listed the new nets that
later gates read among the existing ones; the review found it (R4).

What failed or went unchecked
-----------------------------

- The first routed run's views read failed on the five unloaded high ties
  (no SPEF net). The read now allows a tie cell with no load and still
  fails on any other missing instance (bad-input case ``tie_dropped``).
- Release 1.1's bench failed six of twelve runs on the patched copy before
  ``eco/bench_2_1.patch`` existed (review finding R1). With it, all twelve
  runs pass at 0.909 ns; the err_log run takes the release 2.1 cases after
  release 1.1's, since sign-off allows twelve runs. With ``eco/rtl_2_1.patch``
  reverted, err_log fails with 17 errors, 14 from the more bit.
- Bench cases not made: two banks of one lookup in error at the logged
  location (several is made only across the two ports); the logged bank's
  top bit is compared with a real bank only at nine banks; the model's
  early and late clear and flip-split paths meet the new rule only in the
  random runs; at seven banks only ``err_log_more`` of the release 2.1
  cases runs, since release 1.1's err_log uses bank 7.
- The reads of ``ERR_LOG`` and ``CONFIG`` held across a core reset run in
  cycle 4 after it, the earliest that the register crossing allows; no
  bench read reaches cycle 1 itself.
- No spare flop is used, so no chain changed; scan shift passed through
  release 2.0's eight chains on the release 2.1 netlist.
- ``scripts/eco_nets.py`` checks the gate list by simulation of 8,192
  states, not by proof; sign-off's equivalence is the proof. Its bad-input
  cases first passed a gate list that ignored the logged bank's top bit,
  because no state set that bit with a repeat; a quarter of the repeating
  states now set it.
- Only one metal-only change was made on this layout; the spares it left
  are 379 gates and all 48 flops.
