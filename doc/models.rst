===============
Protocol models
===============

We check the migration protocol in two small Murphi models before its RTL
is written. ``model/murphi/migrate.m`` follows the map, the update window,
the migration engine and the clear as messages between units, one message
per step. ``model/murphi/pipeline.m`` follows the lookup stages L1 to L3
and the update stages U1 and U2 cycle by cycle, with one rule firing per
clock cycle. Both run at the smallest size at which requests collide: two
tables, three banks and two rows.

``make model`` runs them with rumur (the Debian package ``rumur``, version
2025.02.02) on two threads, outside CI, in ``build/model``. The target
stops with a message when rumur is missing and installs nothing. Every fix
that the models check is a constant in the model file. For each one, the
target also runs a variant with that constant set to false and passes only
if the variant fails with the expected check, so that every check is seen to
fail once. A run that takes more than five minutes fails.


Message model
=============

The start state is the one left by a core reset and two descriptor writes:
table 0 has way 0 in bank 0, table 1 has way 0 in bank 1, bank 2 is clean,
and both tables have a second way slot that is unused. From there the model
offers, in any order:

- a lookup, which reads every bank of its table's active version and stays
  in flight until it leaves L5,
- an update to either way of either table, accepted and resolved in one
  step to its active bank and, if different, its inactive bank,
- the write of a pending update, to all its targets at once, only when no
  target is looked up in every cycle and no older pending update shares a
  target,
- descriptor writes of one inactive slot, ``MIGRATE`` and ``FLIP``, with
  the plan's checks,
- wait, copy read, copy write with cancel, drain and flip, as in the plan,
- release, clear start and clear writes of a bank, one row per step,
- a table that from now on is looked up in every cycle.

Every access reaches a bank through one procedure that knows which
accesses each bank state expects. Any other access, such as an update write
to a bank that is being cleared, stops the run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - property
   * - ownership
     - A bank is named by at most one table, once per version and in one
       slot. A bank is owned exactly while some version names it. During a
       migration the table names src in its active slot and dst in its
       inactive slot.
   * - data
     - At every flip, each bank that the new version adds holds the newest
       update accepted for each of its rows, for a migration including
       those accepted before the ``MIGRATE``. A lookup never returns
       another table's or way's entry. A clean bank holds only empty rows,
       and a named bank only entries of its own way.
   * - order
     - Updates to one row land in acceptance order. A copy write never
       replaces a newer update. Once a lookup has returned an entry, no
       later lookup returns an older one.
   * - progress
     - From every reachable state the engine can return to idle and every
       released bank can become clean, also when a table is looked up in
       every cycle from any point outside the wait and copy of its own
       migration.

The model leaves out the core reset and its clears, ECC, contention and
counters, result codes and their order, four-slot descriptor writes,
``FLIP`` of a table whose versions are equal, updates to a way that names
no bank, and bank numbers from ``BANKS`` to 14.


Pipeline model
==============

The registers are L1 and L2 of both ports, U1, a window of two entries, the
write bus register, the copy pipeline (read slot, read register, copy bus
and a buffer of four), the engine and a clear counter per bank. In each
cycle the model chooses the requests of both ports, an update and a command
(``MIGRATE``, a descriptor write that replaces a table's bank by a clean
one, or ``FLIP``), then checks the L3 slots and loads the registers as the
plan states: a lookup uses the version active in its L1 cycle, the window
and the engine decide one cycle ahead from the L1 registers' bank use, the
wait notes the table's entries in the window, the drain holds the table
in U1 and writes its double writes to the inactive bank only, and a
released bank gets its first clear write from E+4 on, once no lookup
before L5 and no pending write targets it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - property
   * - slot
     - Every L3 slot holds at most one access per bank. An update write
       never takes a lookup's slot. Copy reads and writes use only free
       slots of owned banks.
   * - version
     - Every lookup reads the bank that the version of its L1 cycle names,
       or a released bank whose clear has not started.
   * - clear
     - A clear write comes after the last lookup slot and the last pending
       write of its bank.
   * - drain bound
     - The flip is at the end of cycle W+WINDOW+2 at the latest, which is
       W+6 for the window of four.
   * - copy figure
     - Every idle cycle of src in the copy state carries a copy read.
   * - progress
     - From every reachable state the engine can return to idle and every
       released bank can become clean.

This model has one way per table. The map is read once per lookup, in L1,
so a version with several ways is read whole by the same argument. Port 1
asks only for table 1, which still gives contention and two tables in one
cycle. The model leaves out data, the cancel (the message model covers
it), L0, L4 to L6, the skid buffer (an update enters U1 when U1 is free)
and descriptor writes that remove a bank.
With two rows no more than two copies are ever in flight, so the claim that
a buffer of four never stops the copy is not exercised.


Choices made in the models
==========================

- A run of the message model accepts at most two updates and three
  commands, and a run of the pipeline model three commands. Two updates
  suffice for every fault found, and three made the message model run past
  five minutes.
- "Looked up in every cycle" is a property of a table that, once set,
  stays set. It is never set while a migration of the table waits or
  copies, because the key generator must leave free cycles for the copy. A
  bank of such a table is never idle, and every other bank may be idle at
  any step.
- An entry is represented by its table, way and acceptance number. The data
  checks compare acceptance numbers.
- In the message model the acceptance and the U1 resolution are one step,
  and so are a lookup's map read and its bank read. A bank cannot change
  hands between them, because its release waits for the lookup. The
  pipeline model covers the cycles in between.
- A bank that software adds to the inactive version is expected to hold
  only the updates accepted after that descriptor write. An update resolved
  before it goes to the old bank only. Software must rewrite the entries it
  wants in the new way before ``FLIP``. After such a flip, the check that
  no lookup returns an older entry than an earlier one starts again for
  that way.
- When a descriptor write releases a bank, the window removes that bank
  from the targets of its pending entries (finding 6 below). An entry left
  with no target is dropped.
- The progress checks use rumur's ``liveness``: from every reachable state
  some path reaches the goal. No fairness is assumed beyond that.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 10 28

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``migrate``
     - 1,704,224
     - 8,495,960
     - 69 s
     - pass
   * - ``pipeline``
     - 349,872
     - 6,952,824
     - 111 s
     - pass

The twelve runs of ``make model``, variants included, take about nine
minutes. Each variant switches one fix off and fails with its check:

.. list-table::
   :header-rows: 1
   :widths: 36 44 10 10

   * - variant (constant set to false)
     - failing check
     - steps
     - time
   * - ``migrate`` ``OLDER_UPDATE_WAIT``
     - new bank misses the newest update
     - 7
     - 5 s
   * - ``migrate`` ``DRAIN_TO_INACTIVE``
     - progress
     - 15
     - 123 s
   * - ``migrate`` ``CLEAR_WAITS_FOR_WRITES``
     - access to a bank being cleared
     - 6
     - 2 s
   * - ``migrate`` ``CLEAR_REMOVED_BANK``
     - a bank is owned exactly while it is named
     - 2
     - 0 s
   * - ``migrate`` ``COPY_CANCEL``
     - copy write replaces a newer update
     - 6
     - 2 s
   * - ``migrate`` ``DROP_REMOVED_TARGET``
     - progress
     - 16
     - 120 s
   * - ``pipeline`` ``LOOKAHEAD_FROM_L1``
     - update write takes a lookup's slot
     - 4
     - 4 s
   * - ``pipeline`` ``DRAIN_TO_INACTIVE``
     - flip later than the drain bound
     - 6
     - 7 s
   * - ``pipeline`` ``CLEAR_WAITS_FOR_LOOKUPS``
     - lookup reads a bank being cleared
     - 5
     - 5 s
   * - ``pipeline`` ``CLEAR_WAITS_FOR_WRITES``
     - update write to a bank being cleared
     - 9
     - 14 s

With the drain bound lowered to W+WINDOW+1, ``pipeline`` fails, so the
bound is reached.


Findings
========

1. Older updates (S1). Without the wait, an update resolved to src before
   the ``MIGRATE`` is written to src after the copy has read its row, and
   dst misses it at the flip. In the RTL this needs the single write bus: an
   older eligible update of another table takes the write in the first idle
   cycle of src, and the copy read takes that slot. The wait fixes it.
2. Drain under lookups in every cycle (S2). Without writing to the inactive
   bank only, a double write pending after the copy waits for a free cycle
   of src that never comes, and the table never flips. With it, the flip
   comes within the bound.
3. Pending write against a clear (S4). After a software ``FLIP``, updates
   that were resolved to the old bank before the descriptor write are still
   in the window. A clear that does not wait for them is overwritten in a
   row it has already cleared, and the bank is later handed out holding the
   old table's entry.
4. Removed bank (S5). A bank that a descriptor write adds and a second one
   removes is named by no version but never released, so it is lost.
5. Cancel. Without it, a copy of row r read before a double write to row r
   and written after it replaces the newer entry in dst.
6. Clear of a removed bank starved, not in the review. Table A is looked up
   in every cycle, a descriptor write adds bank n to its inactive version,
   an update to that way becomes a double write to A's active bank and n,
   and a second descriptor write removes n. The update waits for a free
   cycle of A, and the clear of n waits for the update, so n stays unclean
   as long as A is looked up in every cycle. The models drop n from the
   targets of pending entries when it is released, which costs one compare
   per window entry. The specification must either adopt that or state the
   wait as part of the key generator obligation (then
   ``DROP_REMOVED_TARGET`` is set to false and the progress check no longer
   holds).
7. Visibility during the drain. An update written to the inactive bank only
   during a drain is not returned by lookups until the flip, although its
   write slot w has passed. The rule in the interface note, section Update
   visibility, should say that for such a write a lookup returns the new
   entry from the first cycle that uses the new version.
8. Software-prepared ways. The specification does not yet say what a bank
   added by a descriptor write holds at the flip. We take it to hold only
   updates resolved after the write, as in the choices above.

The slot rule (decide from the L1 registers), the clear start from E+4 and
the drain bound were found correct as the plan states them. Deciding the
window from the L2 registers instead puts an update write into a lookup's
slot, and starting the clear at the flip lets a lookup from before the flip
read a bank that is being cleared.


Testbench cases
===============

Each counterexample is a case. "Busy" means looked up in every cycle.
Results and registers are read at the pins and through the ring.

1. Older update before ``MIGRATE`` (``+test=handover``). Keep tables A and B
   busy, accept an update of B and then an update U of A to row 0, both
   waiting. Write ``MIGRATE(A, k, dst)``, then free A and B in the same
   cycles. Expected: ``MIG_STATUS`` shows wait with the pointer at 0 until U
   is written, and after the flip a lookup of row 0 returns U's action.
2. Drain under load (``+test=handover``). Migrate a way of A, offering
   only the idle cycles of A that the copy needs. A few cycles before the
   last of them accept an update U of that way, and keep A busy from then
   on. Expected: the flip comes no later than the end of cycle c+9, with c
   the cycle of the last copy read, and lookups from the flip on return U.
3. Write against the clear (``+test=handover``). Keep A busy and accept four
   updates of A (rows r1 to r4), all waiting. Replace A's bank b by a clean
   bank in the inactive descriptor and ``FLIP(A)``. Later name b for table
   C and flip C. Expected: b becomes clean, and lookups of C at rows r1 to
   r4 with the keys of those updates miss.
4. Removed bank (``+test=migrate_cmds``). Add a clean bank n to an unused
   inactive slot of A, then write that slot back to 15. Expected:
   ``OWNED`` bit n falls, ``CLEAN`` bit n returns after the clear, and a
   ``MIGRATE`` with dst n is accepted.
5. Cancel (``+test=handover``). During a copy with src idle, accept an
   update U of row r so that its write slot falls one or two cycles after
   the copy read of row r. Expected: after the flip, row r returns U's
   action.
6. Removed bank under load (``+test=migrate_cmds``). Keep A busy, add bank n
   to A's inactive version, accept an update of that way, and remove n
   again. Expected, if finding 6 is adopted: ``CLEAN`` bit n returns while
   A is still busy, and the update is written to A's active bank at A's
   next free cycle.
7. Slot look-ahead (``+test=update_load``). Look up A in every other cycle
   and accept an update U of A. Expected: U is written in the first slot w
   from a+4 on with no lookup of A presented in w-3, and every lookup of its
   row presented after w-3 returns U.
8. Lookups across the flip (``+test=handover``). Look up the migrating
   table in every cycle around the flip, with the same rows in every cycle.
   Expected: every lookup hits, none returns a cleared row.
