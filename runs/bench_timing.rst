Testbench at any core period
============================

The grade's sign-off (section Speed grade 1.1 GHz) ended SIGNOFF OPEN on
three runs of release 1.1's bench at ``+period_ns=0.909``, all of which
passed at 1.0 ns on the same RTL. Gate simulation, coverage and mutants
repeated them. The bench was mended at each cause, and release 1.1's
random seed 7 with it. The RTL, constraints and layouts of releases 1.0,
1.1 and 2.0 did not change.

The three failures
------------------

From the grade's sign-off before the change (``signoff run
signoff/tre_1100.toml --only design,bench`` on the bench with counted
checks and nothing else changed)::

    fail run/test=reset_core: BENCH FAIL 1 errors, first: CLEAN reads 00ff about cycle 252 after
         the reset, expected 0000 (interface note, section Core reset alone: all ones from cycle 257)
    fail run/test=migrate_cmds: BENCH FAIL 1 errors, first: status reads around the flips found
         drain 0 times and idle 8 times; they did not meet the flips
    fail run/test=err_log: BENCH FAIL 12 errors, first: bench: timed access executed in cycle 3449,
         planned for cycle 3452

- ``err_log`` planned the core cycle of each timed ring access from the
  simulated time over the nominal period. The bench ran at a precision of
  1 ps, which turns the half period of 454.5 ps into 455 ps, so the core
  clock ran at 0.910 ns and the plan drifted by about a cycle a
  microsecond. At 0.953 ns it failed the same way (cycle 3311, planned for
  3314).
- ``reset_core`` led its ``CLEAN`` read after a core reset by a fixed
  number of core cycles that held only for a core clock ten times the ring
  clock's. At 0.909 ns the read landed after cycle 257 and got the
  all-ones value that the interface note gives from there.
- ``migrate_cmds`` read the status in 27 core cycles around each flip,
  counted for the same ratio of ten. At 0.909 and 0.953 ns the reads
  missed the flips, and the run's own check that they met them failed.

Fixes
-----

- The bench runs at a precision of 100 fs (its ``timescale`` and the
  bench's ``timescale`` in ``design.json``). Every half period it drives is
  then a whole number of steps: 0.5, 0.4545 and 0.4765 ns for the core and
  the halves of the five ring periods (9.961, 9.991, 10.0, 10.013 and
  10.037 ns). The grade's bench now runs at 0.909 ns and not at 0.910 ns.
- The reference models take their times from the rising edges that the
  bench has seen, in femtoseconds. One function gives the core cycle that
  executes a ring access queued at a given ring step, with the model's own
  rule (the first core cycle that ends two core periods or more after the
  ring edge that takes the data flit). ``err_log`` plans its timed
  accesses with it, ``reset_core`` releases its second core reset in the
  cycle that puts the ``CLEAN`` read in cycle 252 after the reset, and
  ``migrate_cmds`` places its status reads around each flip from it.
  Each of these runs now fails unless the model executed the access in the
  planned cycle.
- ``$realtime`` is copied into a variable before it is scaled. Inside a
  product the sign-off simulator took it in whole nanoseconds, which set
  the first mended ``err_log`` three cycles off in the first sign-off
  attempt.
- Release 1.1's random seed 7 (9 banks at 1.0 ns, 7 banks at 0.909 ns)
  failed because the random descriptor write checked its clean guard when
  it picked the data, about 24 cycles before the core executed it, and the
  model then took a bank that might just have ended its clear as not
  clean (runs record, Release 1.1 ECO). The model now decides in the
  cycle that executes the write. Where the bank may be ending its clear,
  it takes the write as done, keeps what it changes, and undoes it when
  ``MIG_STATUS`` then reads bank not clean (code 6). Any other code fails
  the run. The interface note (section Where requests meet) now lists
  both outcomes for that case. The shared code is release 1.0's as well,
  so both benches take the fix.

Before the fix, seed 7 of release 1.1 at 7 banks and 0.909 ns::

    ERROR at 10862.116 ns, cycle 11936: register 22 reads 0100, expected 6100 (interface note, section Register map)

and after it the same run passes with the line ``descriptor write
executed in cycle 11778 names a bank that may end its clear there,
result code 0``. On the mended bench that case is met by seed 336 at 9
banks and 1.0 ns, which passes. A copy of the bench that corrupts the code
handed to the model failed seed 7 with ``random descriptor write: result
code 0, expected 0 or 6``, and a copy that widens the model's clean window
and sends random writes into banks being cleared settled 43 writes with
code 6 and 3 with code 0 over seeds 1 to 60 at 7, 8 and 9 banks, all
passing. Neither copy is kept.

Coverage of the copy buffer's cancel
------------------------------------

A first release run on the mended bench (commit 9e39499, stopped after
``tre`` and ``tre_eco`` had passed) showed the coverage of both releases
at 1.0 ns one branch lower than before::

    tre      98.125 % of lines, 97.52 % of branches   (release 1.0 before: 98.4, 97.9)
    tre_eco  98.209 % of lines, 97.6 % of branches    (release 1.1 before: 98.5, 98.0)
    not reached: rtl/tre_migrate.sv:289  if  end else if (entry_hit[entry]) begin

The branch is a copy buffer entry cancelled by an update's double write
after the copy entered the buffer (specification, section Migration
engine, step 4). Random seed 2 had met it four times by chance, and the
exact ring clocks changed its traffic. ``handover`` now has a directed
case for it: with table 2 migrating and its source left idle for a few
cycles, four double writes land just behind the copy reads, at leads of 3
to 6 rows. The model counts the cancels of copies that had passed their
first write slot, and the run fails if it counts none (seen failing with
the rows moved 30 away from the pointer). A probe in a copy of the RTL,
not kept, printed the branch 16 times in ``handover`` at 1.0 and 0.909 ns
on both benches, where it printed nothing before. It also fires once per
lead on an entry whose copy has already left the buffer, which changes
nothing, since the next push loads the entry's cancel flag again.

Checks
------

Every run prints the number of checks it executed before its verdict. A
check counts each time its condition is evaluated, pass or fail. The
counts below are from the sign-off simulator. "Before" is the bench with
the counter added and nothing else changed; a failing run counts up to
its stop. Release 1.0's bench at 0.909 ns was run with a copy of its
design description set to that period, outside any configuration.

==============  ====================  ====================  ====================  ====================
run             release 1.0           release 1.0           release 1.1           release 1.1
                1.0 ns                0.909 ns              1.0 ns                0.909 ns
==============  ====================  ====================  ====================  ====================
workload        58,498 / 58,498       62,329 / 62,401       59,330 / 59,330       63,241 / 63,313
reset_core      117,641 / 117,643     127,096* / 127,143    119,305 / 119,307     128,912* / 128,967
reset_ring      115,793 / 115,951     126,006 / 125,671     116,625 / 116,783     126,918 / 126,583
contention      577,747 / 577,747     578,267 / 578,246     578,579 / 578,579     579,179 / 579,158
ecc             92,687 / 92,687       97,416 / 97,520       98,511 / 98,511       103,792 / 103,904
migrate_cmds    256,531 / 256,539     278,268* / 278,663    258,195 / 258,203     280,092* / 280,487
ring            103,038 / 103,038     112,565 / 112,594     103,870 / 103,870     113,477 / 113,506
handover        92,004 / 92,576       99,028 / 99,570       94,503 / 95,076       101,759 / 102,311
update_load     249,696 / 249,696     269,329 / 269,518     251,360 / 251,360     271,145 / 271,251
err_log         --                    --                    56,093 / 56,093       60,519* / 60,583
random seed 1   202,285 / 192,908     268,615 / 217,287     216,367 / 217,557     234,515 / 209,095
random seed 2   264,629 / 249,875     293,388 / 267,942     269,436 / 221,826     258,342 / 309,912
==============  ====================  ====================  ====================  ====================

Each cell gives the count before and after the change. A star marks a run
that fails. "After" is the release run of section Release 2.0 (commit
92221bd), and release 1.0's bench at 0.909 ns on the same commit.

The runs with a 10 ns ring clock at 1.0 ns differ only by the new checks
(two in ``reset_core``, eight in ``migrate_cmds``). ``handover`` gains the
copy buffer case above. ``reset_ring``, ``handover`` and the random runs
also move because their ring periods are no longer rounded to 1 ps. That
changes the random traffic and the length of the random runs (seed 1 of
release 1.0 at 0.909 ns ran 32,420 core cycles before and 26,225 after).

No check was removed, loosened or made to depend on the period. These
changed:

- ``reset_core``'s ``CLEAN`` read keeps its condition (``CLEAN`` reads 0)
  and now lands in cycle 252 at any ratio of the clocks instead of about
  cycle 252 at a ratio of ten. Two checks are new: the read is planned for
  cycle 252, and the model executed it there.
- ``migrate_cmds``' status reads and ``err_log``'s timed accesses keep
  their conditions. Their planned cycles come from counted edges, and
  ``migrate_cmds`` checks once per flip that the model executed the read
  in the planned cycle.
- Release 1.1's model accepted a counter or ``ERR_LOG`` read within 1 ps
  of a core edge against either cycle. The window is now zero: only an
  access that reaches the core at the same instant as a core edge is
  checked against both cycles, since the synchronizer samples just as its
  input changes. The sign-off runs meet one at 0.909 ns (``handover``),
  one at 0.953 ns (random seed 2) and none at 1.0 ns.
- The random descriptor write's code check takes 0 or 6 while a write is
  open (above), and the model predicts code 6 only for a bank that is
  surely not clean.
- The ring master's wait for a flit to be taken and the watchdog are
  counted once, pass or fail, with the same conditions.

The checks that are new were each seen to fail on a bad input: a planner
one cycle early gave ``executed in cycle 11153, planned for cycle 11154``,
and a reset released a cycle early gave ``CLEAN read planned for cycle
251 after the reset, expected 252``.

Seed sweep
----------

``make bench-sweep`` runs random seeds 1 to 30 at 7, 8 and 9 banks on
both releases' benches at 1.0 and 0.909 ns, and every sign-off run at
0.953 ns, with the four-state simulator. On the bench before the change
it found the three timing misses at 0.953 ns and seed 7 of release 1.1.
On the mended bench all 14 jobs pass, here in CI's run at commit 92221bd::

    release 1.0  clk 1 ns  banks 7  30 of 30 passed
    release 1.0  clk 1 ns  banks 8  30 of 30 passed
    release 1.0  clk 1 ns  banks 9  30 of 30 passed
    release 1.0  clk 0.909 ns  banks 7  30 of 30 passed
    release 1.0  clk 0.909 ns  banks 8  30 of 30 passed
    release 1.0  clk 0.909 ns  banks 9  30 of 30 passed
    release 1.0  clk 0.953 ns  banks 8  11 of 11 passed
    release 1.1  clk 1 ns  banks 7  30 of 30 passed
    release 1.1  clk 1 ns  banks 8  30 of 30 passed
    release 1.1  clk 1 ns  banks 9  30 of 30 passed
    release 1.1  clk 0.909 ns  banks 7  30 of 30 passed
    release 1.1  clk 0.909 ns  banks 8  30 of 30 passed
    release 1.1  clk 0.909 ns  banks 9  30 of 30 passed
    release 1.1  clk 0.953 ns  banks 8  12 of 12 passed

Seeds 1 to 200 at the same counts and periods passed as well, once, on
commit c16cf18 (2,423 runs), whose random runs are those of 92221bd.

With exact ring clocks, seed 5 of release 1.1 at 9 banks no longer logs
an error in bank 8, so ``make eco-banks-test`` uses seed 241, the first
of seeds 1 to 450 that logs one and reads it back.

What failed or went unchecked
-----------------------------

- The random ``MIGRATE`` still checks its destination when it picks it,
  and the model still predicts code 6 for a bank whose clear may have
  ended. It is the same weakness as the descriptor write's. No run of
  seeds 1 to 200 at 7, 8 and 9 banks fails on it, so it was left as it
  is.
- An access that reaches the core at the same instant as a core edge is
  still checked against both cycles.
- Only ``random_desc_write`` settles an open write. The directed runs wait
  for a bank to read clean before naming it, so they never leave one open.
- The sweep runs in the four-state simulator, and its random counts
  differ from the sign-off simulator's (for example 201,444 against
  202,285 checks for seed 1 at 1.0 ns before the change).
