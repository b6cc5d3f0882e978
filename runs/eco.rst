Release 1.1 ECO
===============

Release 1.1 adds the error location register ``ERR_LOG`` (interface note,
section Error location register) as a functional ECO on the routed
database of release 1.0. ``make signoff`` rebuilds release 1.0 from
nothing, byte for byte the release's DEF, and then runs the ECO stage on a
copy of its ``6_final.odb``:

1. ``make eco-src`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a
   copy of the design, bench and model, and ``make eco-synth`` synthesizes
   the patched RTL with the release's synthesis script.
2. ``scripts/eco_cones.py`` pairs the registers of the released and the
   patched synthesized netlists by name. Every register of the patched one
   is in the released one, and 62 are new (``u_err_log``). The script lists
   them with the 157 gates of their D cones, back to released registers.
3. ``flow/eco.tcl`` builds them in the database: the registers as scan
   flops of the same drive and Vt, the gates, one tap buffer beside each of
   the 50 released registers that feed them, and the read term of 0x2C ORed
   in at the D pins of the 14 read data registers that it reaches (bits 13
   and 12 read 0). Released cells are locked, the new ones start at the
   mean of their pins and are legalized, their clocks come from the nearest
   leaves of the released ``clk`` tree that drive registers only (18
   leaves, at most four new sinks each), and the 62 registers are appended
   as one segment to the ``clk`` chain whose end lies nearest. Only the
   nets that the patch touches may be repaired, then those nets' wires are
   removed and both routers route them again, and the fill is placed
   again.
4. The stock final and GDS steps run on the result in the ECO's own flow
   folder, and sign-off runs on ``signoff/tre_eco.toml``, which includes
   the same locked limits, with the 1.0 DEF as the ``[frozen]`` start.

Netlist difference
------------------

=========================  ==============  ==============
netlist                    release 1.0     release 1.1
=========================  ==============  ==============
synthesized cells, SRAMs   29,001          29,283
synthesized registers      7,455           7,517
placed cells (sign-off)    38,060          38,383
=========================  ==============  ==============

The 323 cells that the ECO added, marked in red in
``runs/tre_eco_layout.png`` (``make eco-picture``):

=================================================  ======
cells                                              number
=================================================  ======
registers of ``u_err_log``                         62
gates of their cones, from the patched netlist     155
tap buffers beside released registers              50
read term of 0x2C (decode 5, AND and OR 28)        33
setup repair buffers                               6
hold buffers                                       17
=================================================  ======

Repair took out two of the 157 cone gates and resized 55 new cells. No
released cell was removed, moved or resized (sign-off figures
``cells_removed``, ``cells_moved`` and ``cells_resized``, all 0). The row
pipeline and the log sit in the spine east of the broadcast register, the
read term beside the crossing at the east end.

Fixes on the way
----------------

- The first ECO took clocks from any ``clknet_leaf_*_clk`` net. One of
  them feeds clock gates and reaches them early, so one new register was
  clocked at 120.5 ps against 221 to 249 ps for the rest, and the skew at
  the slow corner rose from 27.4 to 117.8 ps (flow clock report). Leaves
  are now taken only where every sink is a register, and the skew is 27.3
  ps.
- The same run tied the cones straight to the released registers' nets.
  The crossing path from ``acc_addr`` into the map then lost 32 ps (flow
  setup WNS +18.1 ps against +50.7 in release 1.0), from the long wires to
  the new gates in the spine. With a tap buffer beside each released
  register the flow's WNS is +37.2 ps, and sign-off's worst crossing path
  (shift mode, ``acc_addr`` to the map) +60.3 ps.
- ``[frozen]`` first named the 1.0 database as its start, and the sign-off
  command's reader stopped on its newer schema (0.139 against 0.129). The
  start is the DEF written from that database.
- The layout picture left out every cell whose DEF line carries
  ``+ SOURCE TIMING``, the hold and repair buffers of release 1.0 too. It
  now draws them.
- With release 1.0's bench on the patched RTL, mutants 10 (bank 6 not
  taken in the lowest-bank search) and 108 (every write clears
  ``ERR_LOG``) survived. The patched bench's ``err_log`` run and its model
  catch both.

Timing before and after
-----------------------

Sign-off slack in ns (release run), the worst of register and output
paths at each corner, in ``func``; the clock skew is the flow's clock
report (slow corner, every sink):

=========================  ==============  ==============
check                      release 1.0     release 1.1
=========================  ==============  ==============
setup, SS                  +0.0671         +0.0506
setup, SS, ``shift``       +0.0671         +0.0603
setup, TT                  +0.2229         +0.2362
setup, FF                  +0.2783         +0.2839
hold, SS                   +0.0224         +0.0270
hold, TT                   +0.0155         +0.0167
hold, FF                   +0.0033         +0.0033
clock skew, clk, SS        27.4 ps         27.3 ps
=========================  ==============  ==============

The worst setup path of release 1.1 runs from a descriptor register
through the read mux and the new OR gate into ``u_handshake.read_data[5]``.
The worst hold path at FF is release 1.0's (``u_header.h0_data[4]`` to a
bank's scan input), unchanged. The ECO's hold repair found 25 endpoints
under the flow's 12 ps margin, the worst the new segment's first scan input
at -8.3 ps, and inserted 17 hold buffers on the nets of the patch. The
worst endpoint left under the margin after it was a released one (a scan
input in the broadcast register, +10.2 ps in the flow's timer), whose nets
are held.

Hold at SS is 4.5 ps better on the same released path
(``g_bank[2].u_bank.clear_running`` to a scan input of the bank); we did
not trace why.

The repair of the touched nets changed one released net as well. The core
reset synchronizer's output feeds the new registers' reset logic, so its
net was one of the patch's. Setup repair grew its tap buffer to
``BUFx6f_ASAP7_75t_SL`` and moved three released loads (``rebuffer7724``,
and behind a new repair buffer ``_31938_`` and ``rebuffer7641``) from the
synchronizer's output onto the tap's net. No released cell moved or
changed, and equivalence with the patched RTL holds, but the path from
the synchronizer to ``update_ready`` and ``header_out_valid`` is now 22 ps
earlier at the slow corner (timing models below). Found by reading the
two layouts' worst paths to those ports with the router's timer.

The hand-off views of both layouts were written and read in the release
run. The abstract of release 1.1 is byte for byte release 1.0's. For the 20
ports that ``make views-read`` times, the block's port timing moved by at
most 22.0 ps (the two outputs above, earlier), then 7.0 ps
(``result0_valid``, later at FF), and by under 5.1 ps for every other
figure; each model stays within 0.60 ps of its own layout.

Sign-off
--------

The release run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
clean checkout of commit ad7e778 with an empty build folder, beside the
locked limits (60 minutes, 8 cores, with the CI run beside it for 22 of
them). It rebuilt release 1.0 to the same DEF as the release (digest
55663f49), ran the ECO on its database and signed off both. Lines of the
``tre_eco`` report (notes shortened where marked ...)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 177 s
            note: clock_tree: frozen.except allows 62 changes
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  drc          3 of 3 items passed, 1485 s
    PASS  lvs          7 of 7 items passed, 266 s
    PASS  bench        16 of 16 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1532 s
            note: survivor 28 (all): .../tre_regs.sv:92: u_migrate.cmd_flip stuck at 0 ...
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=119.45 period_ns=1 setup_slack_ns=0.050583 hold_slack_ns=0.003327 ...
    SIGNOFF PASS tre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The report's items (its JSON report) give each frozen aspect (ports, pins,
pin order, outline, placement, clock tree) 0 changes, and the goals
``cells_added`` 323 (at most 350), ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 (at most 0), ``nets_rerouted`` 488 (at most 520).
The bounds on cells added and nets rerouted were set after the ECO's first
run, at about 8% above its figures, and not from an estimate made before
it.

Release 1.0 in the same run: ``SIGNOFF PASS tre: 28 passed``, with the
figures of the release (setup +0.067069 ns, hold +0.003327 ns, 119.37 mW).
The project's own checks of the ECO layout in the same run::

    chain 4: walking one after 1115 of 1115 cycles, 2250 of 2250 scan_out bits and 35680 of 35680 flop values right
    SCAN PASSED
    xcheck rtl: passed      xcheck netlist: passed
    check_withdrawn: PASS, no fakeram_256x128 in 2 files
    read_views: 29 checks passed, 0 failed

After it, ``signoff run signoff/tre_eco.toml --release`` on the same build,
with its own output folder, compared the recorded figures (25 minutes on 8
cores)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Other sign-off figures of the ECO layout: coverage 98.5% of lines and
98.0% of branches of the patched RTL, mutants 29 of 30 and 20 of 20 in
control logic, IR drop 0.455% (VDD) and 0.447% (VSS), clock slew 33.6 ps
at TT, port skew 13.6 ps at SS, power 119.4 mW at TT on the workload.

Not checked or not run
----------------------

- The ECO was made only at ``BANKS`` = 8, the release's count. The patched
  bench was not run at 7 or 9 banks in this run. ``make eco-banks-test``
  now runs it there, and at 9 banks the random run with seed 5 logs an
  error in bank 8 and reads it back (``ERR_LOG`` c80b, bank 8, row 11).
- Random seed 7 of the patched bench fails at ``BANKS`` = 9 because of the
  bench, and the design is right. Seeds 1 to 30 pass at 7 and 8 banks. The
  write at issue is a random descriptor write of banks 2 and 0 to table 6,
  version 1, half 1 (0x1B, data f02f), which the core executes in cycle
  9946. Bank 0 was released by the flip of table 0 after its migration. The
  design flipped at the edge that ends cycle 9682, two cycles after the last
  copy write, wrote the clear of bank 0 in cycles 9686 to 9941 and shows it
  clean from 9942, as the plan allows (sections Migration engine and Clean
  banks and the clear engine). In cycle 9946 the register block sees the
  clean mask 100000101 and the owned mask 011111010 (bits 8 to 0), with bank
  0 named by no version of table 6, and accepts the write with code 0
  (interface note, section Result codes). The model only knows the flip to
  lie in cycles 9681 to 9686, so it can only place the end of the clear
  between 9941 and 9954. Its descriptor check treats that unknown state as
  not clean and predicts code 6. The random test skips a bank in that state,
  but it makes this check when it picks the data, in cycle 9922, while bank
  0 was still being cleared. Every later error follows from table 6, whose
  inactive version the design changed and the model did not.
- The fix belongs to the bench: check the guard again just before the
  write, or leave out of the random writes any released bank that is not
  surely clean. The random MIGRATE has the same guard. The bench was locked
  at the time, so nothing was changed then. The descriptor write was mended
  later (runs record, Testbench at any core period); the random MIGRATE was
  not. Bank 8 plays no part (clean and unowned
  throughout), and neither does the ``ERR_LOG`` logic. The ninth bank and
  the patched random test only change the random stream, which is why
  release 1.0's seed 7 is another run.
- A probe bound into the bench, not kept, listed every descriptor write
  and MIGRATE that the core executed while a bank it newly names was in
  the model's window:

  =======================  =======  =============================================
  bench and ``BANKS``      seeds    writes in the window
  =======================  =======  =============================================
  release 1.1, 9           1-60     seed 7 (fails), seed 26 (code 7 comes first)
  release 1.1, 8           1-60     none
  release 1.0, 9           1-200    none
  release 1.0, 8           1-200    seeds 48, 73, 136, 151 (codes 3, 4 or 5 first)
  =======================  =======  =============================================

  All of these runs pass but seed 7. Release 1.0's bench can therefore
  hit the same case with another seed, though none of these seeds fails.
  Release 1.1 was not swept past seed 60, and at 7 banks only its seeds 1
  to 30 were run, without the probe.
- ``nets_rerouted`` (488) counts every net whose wires changed. The ECO
  script removed the wires of 406, those whose pins changed and the new
  ones; the other 82 are released nets that the detailed router moved
  while it routed them.
- Equivalence of the ECO netlist with the patched RTL is not a full
  proof: as in release 1.0, 70 compare points (the banks'
  ``read_syndrome`` registers) rest on 20,000 random cycles, which the
  sign-off command's note states.
- The timing models' figures were compared between the two layouts only
  for the 20 ports that ``make views-read`` times.
- The ECO script is run on one start only, the rebuilt release 1.0
  database. A start with other names would stop it: it looks up every
  released register and port by name and fails on one that is missing.
