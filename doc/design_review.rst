=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each looked for one kind of
failure across the whole design: ordinary operation, limits with errors and
mode changes, and the budgets, with one further reading without a focus.
Every finding came with a failing case. The plan was then fixed, and a
second review of the fixed plan found six more cases (S1 to S6). Every fix
below is now part of the specification.

Severity is high where data is lost or wrong, medium where the block hangs
or a limit fails, and low where only a check is weakened.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - FLIP or a descriptor write for a table while one of its ways migrates
       (pointer at 100). Lookups miss the rows not yet copied, double writes
       stop, a later copy overwrites a new update, and src can be handed to
       another table while it is still read.
     - high
     - FLIP and descriptor writes for the migrating table are rejected
       (table busy). src and dst stay named by the table until the flip, so
       every ownership check covers them.
     - ``migrate_cmds`` (FLIP and descriptor write at pointer 100, result
       code, no lost update)
   * - R2
     - Ring reset released between the two flits of a frame: the data flit
       is taken as a header, and a data word can become a false write, even
       a MIGRATE. Reset asserted after a header has left: the next node
       pairs it with the next header.
     - high
     - A start bit marks headers, a data flit without its header is
       dropped, a header without its data flit starts nothing, and nodes
       never create frames.
     - ``reset_ring`` (reset at every flit position, registers unchanged)
   * - R3
     - Two banks swapped between two ways of one table in the inactive
       version: the next double write puts one way's entry over the other's
       in the active bank. A bank number from BANKS to 14, or a MIGRATE to
       dst 15, passed the check and lost a way.
     - medium
     - A bank is named once per version and only in the same slot in both
       versions. Bank numbers and dst 15 are checked, each with its own
       result code.
     - ``migrate_cmds`` at BANKS 8, and ``migrate_cmds``, ``handover`` and
       ``random`` (seed 1) at BANKS 7 and 9 outside sign-off (``make
       banks-test``, in CI)
   * - R4
     - Two requests back to back to one node: the second arrives while the
       crossing is busy, and a reply inserted into the next free slot
       collides with a header that arrives a cycle later.
     - medium
     - Frames are answered in place and return to the master. A busy node
       answers busy. A read is a read request followed by a fetch.
     - ``ring`` (back-to-back frames, busy and not-ready retries)
   * - R5
     - ``rst_n`` falls in a cycle with ``update_valid`` and ``update_ready``
       high. The registered ready stays high to the next edge, the sender
       counts the update as taken, and the skid buffer is cleared at that
       edge. The result and header valids behave the same way.
     - medium
     - Every output valid and ready is ANDed with its domain's synchronized
       reset. The transfers of the two cycles before it takes effect are
       stated as lost with the block's state (see S3).
     - ``reset_core``, and the four-state simulation after reset (``make
       xcheck``)
   * - R6
     - Table 1 gives up bank 3 and table 4 takes it. A lookup of table 4
       with an old key of table 1 hits and returns table 1's action. A core
       reset clears the map but not the macros.
     - high
     - The clear engine writes the all-zero codeword into every released
       bank and into every bank after a core reset. Only clean banks that
       no table owns can be named.
     - ``handover`` (old keys miss), ``reset_core`` (lookups right after
       the clear)
   * - R7
     - The kit's macro model ORs a write into the old row and starts
       unknown. The first rewrite of a row stores the OR of two codewords,
       which is not a codeword.
     - high
     - The project's own macro model with overwrite writes, the kit's read
       behaviour and an error-injection hook, used in every simulation and
       in sign-off.
     - every run, and ``ecc`` (single and double errors)
   * - R8
     - One write bus for updates and copy writes. A migration from an idle
       source, while another table takes one update per cycle, copies no
       row, and the 256-cycle figure fails by an unbounded amount.
     - high
     - A copy bus of its own from the source bank's read register to a copy
       buffer and the destination's slot mux. The copy buffer never fills
       during the copy.
     - ``workload`` (migration under a full update stream,
       ``migration_idle_cycles``)
   * - R9
     - An update to a table that is looked up in every cycle waits at the
       head of the update path forever. Updates to idle tables queue behind
       it and ``update_ready`` stays low.
     - high
     - A four-entry issue window, in order per bank and in free order
       across banks, and a stated obligation of the key generator.
     - ``update_load``
   * - R10
     - Double writes to the migrating way take source cycles, and a steady
       stream of them keeps a double write pending, so the table never
       flips. The drain also pushed the figure past 256.
     - medium
     - An idle cycle has no lookup and no update write. After the copy has
       landed, new updates of the table are held for the bounded drain. The
       figure counts from the first copy read to the pointer passing row
       255, and the drain is stated separately.
     - ``workload`` and ``handover`` (updates to the migrating way, flip
       within the drain bound)
   * - R11
     - A 12 um bank channel with 2 um row halos leaves 8 um rows. They get
       no taps (rows under 14 um beside a macro get none) and the bank
       logic is at about 90% density.
     - high
     - 17 um channels, a row halo of at most 1 um, taps placed by our own
       script, and the key register and slot mux moved to the channel mouth
       in the spine.
     - CI: early sign-off on the placed layout (taps), and the floorplan
       check (channels 16.98 to 17.03 um, halos at most 1 um)
   * - R12
     - Registered ``update_ready`` with the pins straight into flops: with
       U1 stalled, a third transfer is accepted into a full buffer and
       overwrites an entry.
     - high
     - A standard two-entry skid buffer with a registered ready, with one
       2:1 mux between pin and flop inside the 550 ps budget.
     - ``update_load`` (U1 stalled, every accepted update written)
   * - R13
     - The latency goal had only a maximum of 10 cycles, so a design giving
       7 cycles, and 9 under an update, would pass.
     - low
     - A goal on ``bench_lookup_latency_spread_cycles`` of at most 0, and a
       latency of exactly 7 cycles for every request.
     - ``workload``
   * - R14
     - With ``scan_en`` set to 1 in the flow's constraints, the clock gates
       pass no edge in the timer, so shift paths get no hold repair and fail
       at the fast corner.
     - medium
     - The flow leaves ``scan_en`` free. The sign-off modes fix it by case
       analysis.
     - sign-off ``slack`` check, hold in the ``shift`` mode at the fast
       corner among every mode and corner (closure run)
   * - R15
     - The locked cell setting of 96,000 is twice the estimate of 48,000,
       and the size check accepts 1.5 times the setting, so it alone passes
       up to 144,000 cells, three times the planned block.
     - low
     - Kept as a ceiling, since synthesis settings alone move the count by
       about half. The estimate is held by the bank count chosen after the
       first synthesis, by the outline locked at RTL freeze, and by the
       placed-cell figure in the README.
     - sign-off ``size`` check (28,985 synthesized cells), and the
       outline goal of at most 31,211 um^2 of die in the sign-off
       ``goals`` check (both passed in the closure run)
   * - S1
     - An update accepted just before MIGRATE resolves to the source bank
       only. If it is written after the copy of its row, the new bank lacks
       it after the flip.
     - high
     - After the inactive slot is set, the first copy read waits until every
       update of the table resolved before the change has been written (the
       wait state).
     - ``handover`` (update accepted right before MIGRATE, with the table
       looked up so that it is written late)
   * - S2
     - The drain before a flip has no bound when the table is looked up in
       every cycle, since pending double writes cannot reach the looked-up
       bank.
     - medium
     - Once the copy has landed, or a FLIP is accepted, pending double
       writes of the table are written to the inactive bank only, which has
       no lookups. The flip follows within six cycles and makes them
       visible.
     - ``handover`` (drain under lookups in every cycle, flip seen within
       the bound)
   * - S3
     - The output AND gates took the reset synchronizer's asynchronously
       falling output, so a reset assertion reached neighbours' synchronous
       inputs without a clock edge.
     - medium
     - Each reset pin is synchronized in its own domain on assertion and on
       release, and the AND gates see the registered output.
     - ``reset_core``, ``reset_ring``, sign-off ``crossings`` check
   * - S4
     - A write still pending for a released bank lands after the row was
       cleared, and the next owner of the bank finds an old entry.
     - high
     - A clear starts only once no lookup that could read the bank is left
       before L5, and no update in the update path or on the write bus
       still targets it.
     - ``handover`` (pending write against the clear of a released bank)
   * - S5
     - A bank removed from an inactive descriptor before any flip is never
       cleared, so it can never be named again.
     - medium
     - A descriptor write that leaves a bank named by no table releases and
       clears it.
     - ``migrate_cmds`` (bank removed from an inactive descriptor, clean
       again after 256 cycles)
   * - S6
     - After a ring reset, a fetch whose read request was lost answers "not
       ready" forever.
     - medium
     - A fetch with an empty read buffer and no read outstanding answers
       error, and the master repeats the read request.
     - ``reset_ring``, ``ring``
   * - M1
     - Found by the protocol model. A bank added to an inactive descriptor
       takes a double write, and a descriptor write then removes it. The
       double write waits on a table looked up in every cycle, so the clear
       of the released bank waits too, and the bank can never be named again.
     - medium
     - At the release edge the released bank is taken out of the targets of
       every issue-window entry that names it.
     - ``make model``: the message model fails its progress check with
       the fix switched off. ``handover`` (bank removed while its double
       write waits)

The budget reading of the plan's review also recomputed and found sound: the
stage timing at SS (worst about 670 ps, the result merge), the outline (about
214 by 153 um at 52%, on the estimate of 48,000 cells), the pin counts per
edge against the M4 to M7 pitches, the spine and channel-mouth routing (under
35% of their tracks), and an IR drop of about 5 to 9 mV against the 2% limit
with the grid fed over the M9 pins. The strap widths and pitches were not in
the plan, so the IR drop and the via-stack blockage are measured on the
layout.

Two of these figures moved with the design and were not reviewed again,
since the architecture did not change. The outline was sized from the
synthesized netlist at RTL freeze to a die of 209.034 by 149.310 um, and
the spine came out at 51.96 um, which puts the spine's busiest cross-section
at about 37% of its tracks. The plan, section Floorplan, derives both. The closure run measured what the review left to the layout: a static IR
drop of 0.46% per rail with the workload's activity, and no global-route
edge over the derated capacity once the placement, the SRAM stacks at the
pin columns and the layer adjustments were fixed (runs record, Closure
run).


Release 1.1 review
==================

The change of release 1.1 (interface note, section Error location register,
and plan, section Error location register) was reviewed before its testbench
and layout by one reviewer with no part in it, who read the requirements, the
plan and the change's description, and the release 1.0 RTL of the units it
touches. The review looked for faults between the parts. It found the row
pipeline aligned with the error flags in every case it worked (back-to-back
lookups, both ports in one cycle, a port that took no bank), copy reads kept
out of the log, and the clear rule consistent between ``ERR_LOG`` and
``CNT_UNCORRECTABLE``. Its findings, E1 to E11, and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - E1
     - An error logged against the source bank of a way that a MIGRATE
       then moves: the codeword was copied with its error to dst, the
       logged bank may be named by no table, and a rewrite by bank finds no
       entry.
     - medium
     - Kept as specified (bank and row, as the pipe asked). The interface
       note gives the procedure: table and way from ``MIG_TARGET`` when its
       src is the logged bank, else the row is logged again at its next
       lookup.
     - ``err_log``: copy reads of damaged rows are neither logged nor
       counted, and the copied error is logged at dst after the flip. The
       ``MIG_TARGET`` procedure is not tested.
   * - E2
     - A clearing write that the ring master repeats loses an error logged
       between the two executions.
     - low
     - Kept: a write of any value clears, as for the counters. The interface
       note states the loss and that the row is logged again at its next
       lookup.
     - Not tested. Interface note, section Error location register.
   * - E3
     - The counter and the log are cleared by separate accesses, so an
       error between them is in one and not the other.
     - low
     - Software polls ``ERR_LOG``, not the counter (interface note).
     - Not tested.
   * - E4
     - The first read after a ring reset alone was specified as the value
       held before the reset, which is wrong when a clearing write had
       already reached the core or when valid was already 1.
     - medium
     - Table row corrected: the value before the reset, with more set by
       later errors, or as cleared by a write already handed to the core.
     - ``err_log`` (an error during a ring reset alone sets more, and the
       first access after it reads the kept value). A clearing write in
       flight across the ring reset is not run.
   * - E5
     - No testbench case for the register; bank 8 at ``BANKS`` = 9 never
       logged; mutants of the row's port select or stage would survive.
     - high
     - New run ``+test=err_log`` on the patched bench, and ``ERR_LOG`` in
       the reference model of every run.
     - ``err_log`` at BANKS 8 and 9, which never names bank 8. Bank 8 at
       BANKS 9 is logged and read back in ``random`` (seed 241) outside
       sign-off (``make eco-banks-test``, in CI)
   * - E6
     - At eight banks the top bit of the bank field is constant 0.
     - low
     - Kept, as synthesis keeps it, so that one patch serves 7 to 9 banks.
       Plan, section Error location register.
     - Equivalence of the ECO netlist with the patched RTL (sign-off)
   * - E7
     - New nets, the logging path in t+6 and the added load on ``l2_row``
       (the L3 macro address path) are missing from the plan's tables.
     - low
     - Signal table in the plan's section. In the layout every released
       register feeds the patch through one buffer beside it.
     - Sign-off timing of the ECO layout (runs record, Release 1.1 ECO)
   * - E8
     - How 62 flops join the routed chains is unspecified, and the unit
       lies beside the ``ring_clk`` chain.
     - medium
     - One segment appended to a ``clk`` chain, never the ``ring_clk``
       one; clocks from register-only leaves of the released tree.
     - ``make eco-scan-test`` and sign-off's clock checks on the ECO
       layout
   * - E9
     - The 48 row registers are clocked in every cycle.
     - low
     - Kept: no clock gate, so that the ECO adds no gate to the released
       tree. Power rose 0.1 mW in the workload (runs record).
     - Sign-off power of the ECO layout
   * - E10
     - More cannot tell a second damaged row from the logged row read
       again.
     - low
     - Kept in releases 1.1 and 2.0. Closed in release 2.1, in which more
       counts only an error at another bank or row (interface note,
       section Release 2.1: more names another location), made by spare
       cells on release 2.0's layout.
     - Release 2.1's ``err_log_more`` run at 0.909 ns and at ``BANKS`` 7,
       8 and 9, and its sign-off (``signoff/tre_1100_eco.toml``)
   * - E11
     - Release 1.0 reads 0 at 0x2C, the same as an empty log.
     - low
     - Kept for releases 1.0, 1.1 and 2.0, which all read revision 0 in
       ``CONFIG``. Release 2.1 reads revision 1 in ``CONFIG`` bits 7:4, so
       software tells it from the others.
     - The ``CONFIG`` checks of release 2.1's bench and its sign-off



1.1 GHz grade review
====================

The plan of the 1.1 GHz grade (plan, section Speed grade 1.1 GHz) was
reviewed by one reviewer with no part in it, who read the requirements,
the plan, the profile of release 1.1's layout, the hold gap record, the
grade's limits and sign-off settings and the constraints, and the RTL
where a case needed it. The review looked for faults against the budgets
at 0.909 ns. It recomputed the port budgets (364, 410, 500, 410 and 455
ps), the map flip (a flip at the end of cycle F reaches the lookups of F
onwards, and the last old-version lookup has its L3 slot in F+2, before
the first clear write in F+4), the crossing bound (about one period of
margin), the 32-cycle reset (27.3 ns at 0.909 ns against the 20 ns that it
must cover), IR drop (about 131 mW, about 0.56% per rail) and the spares
(47 clusters of 9 gates, 1.08% of the placed cells), and found them sound.
Its findings, G1 to G6, and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - G1
     - The locked testbench at ``+period_ns=0.909`` fails three of its
       twelve runs, all of which pass at 1.0 ns. At a 1 ps precision the
       half period of 454.5 ps rounds to 455 ps, and ``err_log`` predicts
       the cycle of a timed access from the simulation time, which then
       drifts about a cycle per microsecond. ``reset_core`` and
       ``migrate_cmds`` count fixed numbers of core cycles for ring
       accesses that assume a core clock ten times the ring clock's (the
       ``CLEAN`` read's lead, 27 status read cycles), and also fail at
       0.908 and 0.910 ns.
     - high
     - The bench was mended once the grade was closed. It runs at a
       precision of 100 fs, at which every clock it drives is exact, and
       plans each timed ring access from counted clock edges, so the
       ``CLEAN`` read and the status reads land in the planned core cycle
       at any ratio of the two clocks (specification, section
       Verification plan). No check was removed or loosened.
     - Sign-off of ``tre_1100``, bench, gate simulation, coverage and
       mutants; ``make bench-sweep`` at 0.909 and 0.953 ns (the runs
       record, Testbench at any core period)
   * - G2
     - The stage budget at 0.909 ns left out the 5% OCV: about 760 ps of
       logic and wire, not 800, so the L6 estimate of 670 ps keeps about
       90 ps.
     - low
     - Plan corrected.
     - The grade's profile and sign-off slack
   * - G3
     - The profile gave 14 ps as the spread of the clock over every
       register, which is the port registers' deviation from the mean.
       Over all registers the spread is 27.3 ps, and the failing paths of
       the profile launch from gated registers 34 to 49 ps after their
       capture registers, so clock arrival is part of those misses. The
       grade's tree is also slower, not faster (mean 278.8 against 236.0
       ps at SS).
     - low
     - Profile and plan corrected. The grade's layout meets every class
       with that skew.
     - The grade's profile by class and its clock report
   * - G4
     - The plan gave both synchronizers two core cycles to resolve. The
       acknowledge synchronizer runs on ``ring_clk`` and keeps 10 ns; the
       request synchronizer has one core period less its flop's
       clock-to-output and setup, about 0.83 ns instead of 0.92 ns, and
       no MTBF is given for it across 256 copies.
     - low
     - Plan corrected. The kit gives no metastability data, so no MTBF
       is computed, and the plan says so.
     - Not tested; analysis only.
   * - G5
     - The mutant survivor argument counted about 40 core cycles between
       register accesses as two ring cycles, which are 22 core cycles at
       0.909 ns. The handshake needs at least five ring cycles, 55 core
       cycles, against at most six cycles of engine activity after a FLIP.
     - low
     - Plan corrected; the conclusion holds.
     - The mutant check of ``tre_1100``
   * - G6
     - The rule that a flow hold figure under 5 ps calls for sign-off
       timing left 0.04 ps over the worst extraction term seen on release
       1.0 (4.96 ps).
     - low
     - Every layout of the grade is timed by sign-off before it goes
       further, whatever its flow figure.
     - ``signoff run --only slack,electrical`` on each grade layout (runs
       record)


Release 2.1 review
==================

The metal-only change of release 2.1 (plan, section Release 2.1 metal-only
change) was reviewed by one reviewer with no part in it, who read the
requirements, the plan, the interface note, the RTL patch, the gate list,
the scripts that find the nets and make the edit, and the estimate and
routed timing. The review looked for faults between the parts: the
compared bank and row against the logged ones in the same cycle, the
clear, both resets, several banks, ``BANKS`` 7 and 9, the timing of the
new wires and scan. It worked the gate mask by hand through reset, take,
clear and an error with more 0 and 1, checked the found nets over all
65,536 combinations of the banks' valid and uncorrectable flags, ran the
net finder with three more seeds, traced the row pipeline against the
banks' L3 address, and ran a unit bench of ``tre_err_log`` at 7, 8 and 9
banks, which failed once on the release 1.1 rule. It found the mask, the
cycle alignment, ``CONFIG`` (0x0017, 0x0018, 0x0019, and 0x0018 in the
first cycle after a core reset) and the scan claim sound. It did not run
sign-off, equivalence, the crossing check or DRC. Its findings, R1 to R5,
and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - R1
     - The copy had no release 2.1 bench: the build took the bench patch
       only if present, and release 1.1's bench failed six of twelve runs
       on the patched RTL (``CONFIG`` 0x0018 against 0x0008, and more left
       0 where the old model set it). ``err_log`` has no case that reads
       the logged row again, so it passes under both rules.
     - high
     - The bench patch of release 2.1 gives the model the new rule and the
       revision, and a directed run, ``err_log_more``, checks every row of
       the interface note's outcome table and each case where the rules
       meet. The build names the patch, so a missing one fails it.
     - Release 2.1's bench in sign-off and in CI, ``make
       grade-eco-banks-test`` at 7, 8 and 9 banks
   * - R2
     - Each bank's L5 port register and error flag now also drives an
       OA22 15 to 25 um away, with no buffer. The L6 merge paths from the
       port registers lose 14 to 41 ps in the router's timing (worst 37.4
       to 10.8 ps at SS), and only paths through the new nets were timed.
     - medium
     - Kept: the paths meet, and sign-off's setup slack went from 40.9 to
       34.0 ps. A buffer on each of the 16 taps would need 16 spare
       buffers beside the L5 registers, where two clusters hold one each.
       The path report now times every touched net on both layouts.
     - ``make grade-eco-paths`` (runs record, Release 2.1), sign-off slack
   * - R3
     - The path report's design-wide worst line read the constraints
       before the clock tree was marked built, so port budgets counted
       from the ideal edge (-132 ps at ``header_out_valid``).
     - medium
     - The report marks the tree built before reading the constraints,
       and leaves the design-wide figure to sign-off.
     - ``make grade-eco-paths``
   * - R4
     - The edit counted new nets that later gates read among the existing
       touched nets (114 existing, 158 to route, where 72 and 116 are
       right), and the goal allowed 200 rerouted nets against a plan of
       158. The router also moved three neighbouring nets.
     - low
     - Counts corrected; the goal is 120, the 116 touched nets and four for
       the router's own repairs.
     - The frozen check's figure (119 nets rerouted)
   * - R5
     - Wording: the outcome table did not say which release its column
       gives; "more set means another location needs the procedure"
       overstates it after a MIGRATE; the plan's mask paragraph read as if
       the mask were exact only with an error; the ECO script's header
       still described a nearest-spare search. ``rtl/files.f`` of the copy
       lacks ``tre_err_log.sv`` (since release 1.1), and the port
       constraints source the sign-off command's SDC helper from its
       install path.
     - low
     - Documents and the script header corrected. The copy's scripts take
       the RTL list from the design description, not ``files.f``; the SDC
       helper is sourced as the sign-off command documents it.
     - Not tested; wording.

Compact derivative review
=========================

The plan of the compact derivative (plan, section Compact derivative) was
reviewed by one reviewer with no part in it, who read the requirements,
the plan, the locked limits, the flow settings and floorplan scripts, and
the measurements of release 1.0's layout. The review worked the spine's
capacity against the derated tracks, the densities by region, the port
budgets with the shorter pin spans, the map read and bank select, hold at
FF, the grid's drop, scan, spare reach and the frozen pin order, and used
the routed derivative in the working build as evidence. It rechecked the
outline arithmetic (486 rows, a 36.84 um spine, 60.5% of the core), the
spare reach (41 clusters, at most 24.17 um) and the header pins (all 1,026
at release 1.0's x on M5), and found them sound. It did not run sign-off.
Its findings, C1 to C8, and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - C1
     - The map's flops sit at the east end in both layouts (x 149 to 195
       um in release 1.0), not at the west end. In the derivative 271 of
       its 520 flops were placed outside the spine, and L1 became the
       block's worst path in the router's timing, +35.7 ps over 105.7 um,
       below the plan's allowance of +40.7 ps. The same bits start the
       update register and window paths (+47.5 and +42.0 ps, from +81.3
       and +75.9 ps).
     - high
     - Plan corrected (map and L2 places, the update paths named). No
       region was added: L1 keeps its one cycle and meets with margin,
       +49.1 ps at sign-off being the block's worst setup slack, on a map
       path. Two regions for the map's registers, tried after the
       release, gained up to 22.6 ps on the bank select at the tree but
       overflowed at global route, since the placer keeps other cells out
       of a region; release 3.0 keeps its placement.
     - Sign-off slack (runs record, Compact derivative (release 3.0));
       the bench's flip-then-lookup runs on the netlist (sign-off
       gatesim); ``make compact-map-trial`` (section Map region trials)
   * - C2
     - Port registers left the spine as well: 12 lookup flops, 16 update
       flops and 76 of 144 write-bus flops. ``lookup0_key[2]`` runs 55 um
       to its register, and the south strip reached 64.5% against the
       plan's header stages alone.
     - medium
     - Kept. Every port budget meets at sign-off; the hold padding of the
       long input paths is counted by interface. Fencing the port
       registers is listed as not tried.
     - Sign-off port budgets and hold, ``make compact-hold-report``
   * - C3
     - Hold at FF: the flow ends at +7.2 ps, and release 1.0 lost 3.8 ps
       from flow to sign-off, so sign-off could fall to about +3 ps.
     - medium
     - Kept at the 12 ps margin. Sign-off gives +4.1 ps at FF, on
       ``lookup0_key[2]``.
     - Sign-off slack (hold at FF)
   * - C4
     - The drop was compared with the 2% limit only; the integration note
       keeps 0.5% for the block, and the same power in a 10.7% smaller
       core gives about 0.52%.
     - medium
     - Plan corrected. Sign-off gives 0.42% on VDD and 0.44% on VSS at the
       workload's activity, within the block's 0.5%.
     - Sign-off IR drop
   * - C5
     - The spine's capacity was counted against raw tracks. Against the
       derated M4 tracks of a 36.84 um spine the busiest section of
       release 1.0 needs 94%, and the router's own usage in the derivative
       reaches 92% on M4 and 98% on M6 in the worst column, which leaves
       little for a later metal-only change there.
     - medium
     - Plan corrected. The derivative's busiest section carries 472 M4
       wires (1,043 in all, from 1,359), and its global route has no
       edge over. No spare-cell change was tried on it.
     - ``make compact-measure`` on the final layout, the global route's
       overflow check
   * - C6
     - The plan's pin moves were low: ``result1_valid`` moves 13.97 um
       and ``scan_out[7]`` 16.80 um.
     - low
     - Plan corrected; the abstract's differences are listed and checked
       by kind.
     - ``make compact-views-read``, ``make compact-lef-cases``
   * - C7
     - The plan said nothing on scan: the chains are restitched, 1,067 or
       1,068 flops on ``clk`` and 77 on ``ring_clk``, with chains 0, 3 and
       7 inverted.
     - low
     - Plan and integration note give the chains.
     - ``make compact-scan-test``
   * - C8
     - Both bank rows move 7.56 um toward the spine's middle line, not the
       north row 15.12 um; the H1 flops move 15.93 um.
     - low
     - Plan corrected.
     - Not tested; geometry.
