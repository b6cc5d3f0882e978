========
tre plan
========

The design
==========

``tre`` is one slice of the exact-match memory of a match-action stage. It
serves two table lookups per cycle from eight banks of SRAM, takes entry
writes from the control plane, and moves a way of a table from one bank to
another while lookups go on. The switch holds 256 copies of the block (four
pipes of 16 stages, four slices each), so every cell and every margin we
spend here is spent 256 times.

The block is closed flat, as one level, on ASAP7 at 1.0 GHz. It holds
sixteen ``fakeram_256x64`` macros, two for each bank, and 38,060 standard
cells in the final layout (closure run; 38,314 at RTL freeze), against
about 48,000 estimated before synthesis. The memory
release withdraws the 256x128 macro that the earlier architecture used. No
file of the project instantiates it, and the flow removes it from a
run-time copy of the platform before synthesis.

In normal operation the key generator presents up to two lookups per cycle,
each with a logical table (0 to 7), a row index and a 96-bit key. A
logical-to-physical map in flops gives, for each table, up to eight ways,
each held in one bank. The key is sent to every bank of its table, each bank
reads the row, corrects it and compares the key, and the hit of the lowest
way returns on the result port after a fixed seven cycles. The control plane
writes entries through a valid/ready update port, and programs the map and
starts migrations through a 16-bit register ring on its own clock. A
512-bit header-vector bus crosses the block from south to north through two
flop stages.

What is seen at the pins and registers is given in the interface note
(``tre interface``). This plan gives the structure behind it, the numbers
that depend on that structure, and the units the RTL is written in.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns (func), 5.0 ns (shift)
     - lookup, update, migration, map, clear, header bus, core register
       block, core side of the crossing
   * - ``ring_clk``
     - 10.0 ns (func), 5.0 ns (shift)
     - ring node and ring side of the crossing

The two clocks are asynchronous. The only crossings are the four-phase
request and acknowledge of the register crossing, each through a two-flop
synchronizer, and the data that the handshake holds steady. The crossing
paths carry a ``set_max_delay`` of 1.0 ns.

Each reset pin is synchronized in its own domain by ``tre_reset_sync``, two
flops without reset whose output is registered, so assertion and release
both take two edges (the cycle counts are in the interface note, section
Resets). Every other register resets synchronously from that output, or not
at all, because no ASAP7 scan flop has an asynchronous reset. The output
valid and ready pins (``result0_valid``, ``result1_valid``, ``update_ready``,
``header_out_valid``, ``ring_out_valid``) are each ANDed with the
synchronized reset of their domain, and so are the result hit and action
pins and the ring start and data pins. The AND gate sees a registered
signal, so no path runs from a reset pin to a neighbour's synchronous input.
A transfer accepted between the fall of a reset pin and the synchronized
reset is lost with the rest of the block's state.

What a reset of one domain alone does is listed in the interface note. In
short, a core reset empties the lookup and update pipelines, clears the map
to empty descriptors, resets the engine and counters, and clears every bank
afterwards, while the ring node goes on. A ring reset breaks the ring at
this node and empties the read buffer, while the core goes on.

Two modes are signed off. In ``func`` the clocks run at their periods and
``scan_en`` is 0. In ``shift`` both clock pins run at 200 MHz and ``scan_en``
is 1. There is no separate capture mode.


Lookup pipeline
===============

A request presented in cycle t has its result on the result pins throughout
cycle t+7. The stages are:

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 28

   * - stage
     - work (registered at the end of the stage's cycle)
     - cycle
     - place
   * - L0
     - input registers of both ports
     - t
     - west end of the spine
   * - L1
     - map read for both ports, per-bank select (port, way), contention
       check
     - t+1
     - west end
   * - L2
     - key and row broadcast register
     - t+2
     - middle of the spine
   * - L3
     - per-bank slot mux from L2 and the write, copy and clear sources into
       the macro pins (address, ``ce_in``, ``we_in``, 128-bit write data).
       The macros sample at the end of the cycle. The lookup key and tag are
       registered at the channel mouth.
     - t+3
     - channel mouth
   * - L4
     - read data of both macros arrives and is registered with its syndrome
     - t+4
     - bank channel
   * - L5
     - correction and compare, with hit, port, way and action registered
     - t+5
     - bank channel
   * - L6
     - merge by lowest hitting way, registered at the output flops
     - t+6
     - west end
   * - out
     - result on the pins
     - t+7
     - west edge

A lookup uses the map version that is active in its L1 cycle (t+1). A flip
changes the active bit at one clock edge, so every lookup sees one whole
version. Because of the ownership invariant (section Map) the two ports
never select one bank in one cycle, and L1 needs no arbitration beyond the
contention check.

Contention is checked in L1. When both ports are valid on one table, port 0
selects the table's banks and port 1 selects none. Port 1 keeps its valid
bit through a four-stage delay line at the west end, so it still gets a
result, a miss, in cycle t+7. Every valid lookup follows the same delay line,
and a table whose active version names no bank gives a miss in the same way.

The bank slot (one access of a macro pair per cycle, in L3) is given in this
order: lookup, update write, copy read, copy write, clear write. The update
window and the migration engine decide one cycle ahead, from the L1
registers' bank use (which banks the lookups will take in L3 in the next
cycle), so a lower source never meets a higher one in the same slot. An idle
cycle of a bank is a cycle with no lookup and no update write in that bank's
L3 slot.


Data organization and ECC
=========================

Each bank holds 256 rows. A row holds a 96-bit key and a 24-bit action
pointer, 120 data bits, under a (128,120) extended Hamming SEC-DED code:

- Data bits: ``data[23:0]`` is the action, ``data[119:24]`` the key.
- Codeword: ``code[119:0]`` is the data, ``code[126:120]`` the check bits
  ``c[6:0]``, ``code[127]`` the overall parity.
- Data bit i has the column h(i), the i-th 7-bit value of weight two or more
  in increasing order (h(0) = 3, h(1) = 5, h(2) = 6, h(3) = 7, h(4) = 9, and
  so on to h(119) = 127). Check bit j has the column 2^j. The 120 data
  columns and 7 check columns are exactly the 127 non-zero 7-bit values.
- ``c[j]`` is the XOR of the data bits whose column has bit j set.
  ``code[127]`` makes the XOR of all 128 bits zero.
- Syndrome: ``s[6:0]`` is the XOR of the columns of all set bits of
  ``code[126:0]``, and ``q`` the XOR of all 128 bits. The syndrome register
  holds ``{q, s}``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - syndrome
     - outcome
   * - q = 0, s = 0
     - no error
   * - q = 1
     - one error, corrected: in data bit i if s = h(i), in a check bit if s
       is a power of two, in ``code[127]`` if s = 0
   * - q = 0, s not 0
     - uncorrectable: the way never hits, and the error is counted

The all-zero codeword is valid and holds action 0, which is an empty row. A
clean bank holds it in every row. Corrected rows are not written back. A
corrected error costs nothing but a count, and a write-back would need a
fourth write source in the slot order. An update rewrites the whole row
anyway.

The codeword is split over the two macros of the bank: ``code[63:0]`` in
macro ``lo`` and ``code[127:64]`` in macro ``hi``. Both share address,
``ce_in`` and ``we_in`` and are always read and written together. The row
index of a lookup addresses the same row in every way of its table.

Macro model
-----------

The kit's model of ``fakeram_256x64`` ORs a write into the old row, which is
wrong for an overwrite memory. The project keeps its own model of the macro,
under the same name and pins, used in every simulation and in sign-off:

- A write at a rising edge with ``ce_in`` and ``we_in`` 1 replaces the row.
- A rising edge with ``ce_in`` 1 loads ``rd_out`` with the row as it was
  before the edge, for a read and a write alike, so a write cycle returns
  the old row.
- A rising edge with ``ce_in`` 0 makes ``rd_out`` unknown.
- With ``ce_in`` 1, an unknown ``we_in`` or address makes the whole content
  unknown, as in the kit's model.
- The content is unknown at the start of simulation.
- Error injection: a package that the testbench calls asks for a set of bits
  to be inverted in one stored row of one macro, named by the end of its
  hierarchical instance name (for example ``g_bank[3].u_bank.u_sram.u_hi``).
  The inversion lasts until that row is next written. Nothing else in the
  model depends on the package.


Map
===

The map is kept in flops at the west end. It holds, for each of the eight
tables, two descriptors (version 0 and 1) and one active bit. A descriptor
has eight way slots of four bits, each a bank number from 0 to ``BANKS``-1,
or 15 for an unused way. Lookups resolve through the active version. Control
writes only the inactive version. After a core reset every slot is 15 and
version 0 is active.

The ownership invariant holds at every clock edge:

- A bank is named by at most one table, over both versions of every table.
- A bank is named at most once in each version.
- A bank that a table names in slot k of either version appears in the
  other version only in slot k.
- No slot holds a value from ``BANKS`` to 14.

The register block checks every descriptor write and command against the
invariant, the clean mask and the engine state, and rejects what would
break it (the codes and their order are in the interface note, section
Result codes). Without the invariant two lookups could read one bank in one
cycle, or a double write could land in another way's bank.

While the inactive descriptor of a table differs from the active one in slot
k, an update of way k is written to both banks in the same cycle (a double
write). This is how a new or migrated way is filled.

A flip inverts the active bit of one table at one clock edge. At the same
edge the new inactive descriptor is set equal to the new active one, which
ends the double writes. A bank that no version names after the flip is
released.


Clean banks and the clear engine
================================

A bank is clean when every row holds the all-zero codeword. Each bank has
its own clear counter and a zero source in the channel. A clear writes rows
0 to 255, one per cycle, in the lowest place of the slot order. Nothing else
uses the slot of a bank that is being cleared (no table owns it, and no
update targets it), so a clear takes exactly 256 cycles. ``CLEAN`` shows a
bank as clean from the cycle after its last clear write until a descriptor
write or command names it again.

Clears start in two cases:

- After a core reset every bank is cleared, all at once, in cycles 1 to 256
  after the reset. The clear counters reset to a running clear of row 0.
- A bank is released when a flip or a descriptor write leaves it named by no
  version of any table (S5 in the review). If that happens at the edge that
  ends cycle E, the clear starts in the first cycle from E+4 on in which no
  lookup that could read the bank is left before L5, and no update in the
  update resolve stage, the issue window or on the write bus still targets
  the bank (S4). The lookup condition always holds from E+4 on, because the
  last lookup that used the old map had its L1 cycle in E. When no update
  targets the bank, its first clear write is in cycle E+4, E+5 or E+6.
- At the release edge, a released bank is taken out of the targets of every
  entry of the issue window that names it. Only a double write can name it
  (the bank was the inactive target), and its other target, the active
  bank, keeps the write. Without this, a double write that waits on a table
  looked up in every cycle would hold the clear of a bank that the table no
  longer names, and the bank could not be named again.

A descriptor write or command may name only a clean bank that no table
owns. Without the clear, a bank handed to another table would return the old
table's actions as hits.


Update path
===========

The update path sits at the east end of the spine.

U0 is a standard two-entry skid buffer: a main register and a skid register,
with a registered ready. The pins reach the main register through a 2:1 mux
and an enable only. ``update_ready`` falls when the skid register holds an
entry, which happens only when the main register cannot move on. The ready
register resets to 1, so ``update_ready`` is 1 in cycle 1 after a core
reset.

U1 is one register. The entry is SEC-DED encoded on its way from U0 into
U1. In every cycle in which U1 holds an entry, it reads the active and the
inactive slot of its table and way from the map. The entry leaves U1 at the
end of a cycle in which it is not held and one of these holds:

- Both slots are 15. The entry is dropped and counted.
- The issue window holds fewer than four entries at the start of the
  cycle, or it holds four and one of them is chosen for the write bus in
  the cycle. The entry enters the window with its active bank and, if the
  inactive slot names a different bank, its inactive bank. In a full window
  it takes the place of the chosen entry, so up to three updates waiting
  on busy banks leave the port at one update per cycle, and four stop it.

An entry is held while a flip of its table is being prepared (the drain,
section Migration engine). Because U1 reads the map in the cycle the entry
leaves, a held entry takes the targets of the new version after the flip.
An update is resolved, in the sense used below, in the cycle it leaves U1.

U2 is the issue window, four entries. In every cycle it chooses, for the
write bus in the next cycle, the oldest entry for which:

- no target bank is used by a lookup in the next cycle's L3 slot (from the
  L1 registers' bank use), and
- no older entry in the window has a target bank in common.

The chosen entry is registered onto the write bus, which runs from the east
end to a register near the middle of the spine, and is written to every
target bank in the L3 slot of the next cycle, all targets at once. Updates
to one bank are thus written in order, and updates to different banks can
pass each other, so one update waiting on a busy table does not block the
others. One update is written per cycle. An update accepted in cycle a is
in U0 in a+1, in U1 in a+2, in the window from a+3 and written at the
earliest in a+4. The rules that a scoreboard uses are in the interface note,
section Update visibility.

During the drain of a table, the window writes each of that table's pending
double writes to its inactive bank only (S2). That bank has no lookups, so
each such entry is eligible at once.


Migration engine
================

``MIGRATE(table, way, dst)`` moves one way of a table to a clean bank that
no table owns. ``FLIP(table)`` flips a table whose inactive descriptor
software has prepared. The engine serves one command at a time.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - state
     - code
     - behaviour
   * - idle
     - 0
     - after reset and after a flip. Takes a checked MIGRATE (to wait) or
       FLIP (to drain).
   * - wait
     - 1
     - the inactive slot of the way names dst. Waits until every update of
       the table resolved before that change has been written (S1).
   * - copy
     - 2
     - copies src to dst in the idle cycles of src.
   * - drain
     - 3
     - holds new updates of the table in U1, writes its pending double
       writes to the inactive banks, then flips.

Steps of a migration:

1. The register block checks the command (interface note, section Result
   codes). If it is accepted in core cycle A, the inactive slot of the way
   becomes dst at the edge that ends A, src is the bank in the active slot,
   the pointer is set to 0 and the engine enters wait. From here until the
   flip, src and dst are both named by the table, so the ownership checks
   cover them, and FLIP and descriptor writes for this table are rejected.
2. Wait. Updates of the table that left U1 at or before the edge ending A
   were resolved to src only. The first copy read waits until every one of
   them has had its write slot. Updates resolved later are double writes to
   src and dst. Without this wait such an update, written to src after the
   copy of its row, would be missing from dst after the flip.
3. Copy. The pointer runs from 0 to 256. In every idle cycle of src the
   engine reads row ``pointer`` of src in the L3 slot and advances the
   pointer. The raw codeword, errors included, is taken from the src bank's
   read register two cycles later onto a copy bus of its own, into a
   four-entry copy buffer near the middle of the spine, and written to the
   same row of dst in the first slot from three cycles after the read in
   which dst has no update write. The copy therefore never waits for the
   update write bus.
4. Cancel. An update write to row r of dst cancels the copy of row r if
   that copy was read before the update's slot and has not yet been
   written, because the double write holds newer data. The cancelled copy
   leaves the buffer at its turn without a write.
5. Drain. The copy has landed in the cycle W of the last copy's write turn
   (with the pointer at 256). From W+1 the engine is in drain: new updates of
   the table are held in U1, and the window writes the table's pending
   double writes to the inactive bank only. When neither the window nor the
   write bus holds a double write of the table, the table flips at the edge
   that ends cycle F, with W+1 <= F <= W+6. Lookups presented in cycle F or
   later use the new version. A software FLIP accepted in core cycle A goes
   through the same drain, with A in place of W.
6. Release. After the flip, src is named by no version and is released and
   cleared (section Clean banks and the clear engine). Its first clear write
   is in cycle F+4 at the earliest.

The copy reads never stop for a full buffer during the copy. A copy write is
only held back by an update write to dst, and every such write is a double
write that also takes the slot of src, so no copy read is issued in that
cycle. At most four copies are between read and write at any time.

The drain bound follows from the window. At most four entries of the table
are pending at W+1. Every one is eligible at once and one entry is issued
per cycle, so the last is chosen by W+4 and written in W+5. The engine sees
the window and write bus free of them in its registered state in W+6 and
flips at the end of that cycle at the latest. A steady stream of updates
cannot delay the flip, because new ones are held in U1.

If c is the idle cycle of the last copy read and no update of the table is
in the update path, the last copy is written in cycle c+3 and the flip is at
the end of cycle c+9 at the latest.

Migration figure
----------------

``migration_idle_cycles`` counts the idle cycles of src from the first copy
read until the pointer passes row 255 (reaches 256). Each idle cycle in the
copy state issues one copy read, so the figure is exactly 256. The drain to
the flip is not part of it and is bounded separately above.

The testbench measures it through the ring. It starts the migration while
the table is looked up in every cycle and no update of the table is pending,
reads ``MIG_STATUS`` until the state is copy with the pointer at 0, then
offers a known number n of cycles without a lookup of the table, and reads
the pointer again, which must be n. It repeats this until the pointer reaches
256, and the figure is the total of idle cycles offered.


Register ring and core register block
=====================================

The ring node runs on ``ring_clk`` at the east end. It passes every flit
through one register stage, which also serves as the input register of the
ring pins, so a flit leaves one ring cycle after it arrived. The header
rewrite (hop count, response bit, status) and the replacement of a fetch's
data flit are a few gates between the pins and that register, timed against
the 4 ns budget within the 10 ns period. The node remembers whether the
previous flit was a header, which is all it needs to drop a data flit
without its header. The frame format and the node's rules are in the
interface note, section Register ring.

Behind the node sits the ring side of the crossing (request register, held
address, data and write flag, synchronized acknowledge) and the read buffer,
which is empty, holds an outstanding read, or holds data with its address.
A fetch with an empty buffer and no read outstanding answers error, so after
a ring reset the master does not wait for data that will never come (S6).

On the core side the crossing synchronizes the request, executes the access
once in the core register block and raises the acknowledge with the read
data held. The core register block holds ``COMMAND``, the result code, the
counters and the contention flag, and reads the map, the engine state, and
the clean and owned masks. It runs the checks on every descriptor write and
command, in the order given in the interface note, and passes an accepted
one to the map or the engine in the same cycle.

The crossing's reset rules give the lower bound of 32 cycles on ``rst_n``.
If the ring side has already seen the acknowledge and lowered its request
while the core is in reset, the core must not leave reset still seeing the
old request high. The ring side lowers the request one ring cycle after
it sees the acknowledge, up to 20 ns after the acknowledge was sampled, and
the core synchronizer takes about 3 ns more. A core reset of 32 ns covers
that.


Error location register (release 1.1)
=====================================

Release 1.1 adds ``ERR_LOG`` (interface note, section Error location
register) as a functional ECO on the routed layout of release 1.0. The RTL
of release 1.0 stays as frozen (section RTL freeze); the change is a patch
that the build applies to a copy, and everything below describes the
patched copy.

- A new unit ``tre_err_log`` carries the row of each lookup port from L2 to
  L5: three registers of eight bits for each port (L3, L4 and L5), loaded in
  every cycle from ``l2_row``, with no reset and no clock gate. A bank reads
  the row of its lookup port in L3, so in the cycle in which ``l5_valid``,
  ``l5_port`` and ``l5_uncorrectable`` of a bank are valid (t+6), the L5 row
  register of port ``l5_port`` holds the row that bank read.
- In that cycle the unit takes the banks with ``l5_valid`` and
  ``l5_uncorrectable``, picks the lowest-numbered, and loads valid, more,
  bank and row by the rules of the interface note. The register has a
  synchronous reset from the core reset, like the counters, and no clock
  gate. It sits with the register block at the east end; the error flags
  reach it across the spine in the same cycle as they reach the counters'
  adder.
- ``tre_regs`` decodes 0x2C: a write gives the unit a clear strobe in the
  cycle the access is executed, and a read selects the register into the
  read data, which the crossing holds as for every other register.
- Registers: 48 for the rows and 14 for ``ERR_LOG``. All are scan flops in
  the existing chains.
- With ``BANKS`` of 7 or 9 the bank field still holds every bank number
  (four bits).

A lookup whose port took no bank reads no row and reports no error, so the
row registers may hold stale or unknown values then. They are read only with
an error flag. At eight banks the top bit of the bank field is always 0; its
register is kept, as synthesis keeps it, so that the patch is the same for 7
to 9 banks.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - signal
     - width
     - from
     - to
     - cycle
   * - ``l2_row``
     - 2x8
     - ``tre_bcast``
     - ``tre_err_log`` (L3 row registers)
     - reg, t+3
   * - ``l5_valid``, ``l5_port``, ``l5_uncorrectable``
     - BANKS each
     - ``tre_bank``
     - ``tre_err_log``
     - t+6
   * - ``err_log_clear``
     - 1
     - ``tre_regs``
     - ``tre_err_log``
     - comb, in the access cycle
   * - ``err_log``
     - 16
     - ``tre_err_log``
     - ``tre_regs`` (read data)
     - reg

In the layout the new logic hangs off the released registers through one
buffer each, placed beside the register, so a released net gains one load
and no long wire, and the L3 path from ``l2_row`` to the macro address pins
keeps its timing. The logging path runs in cycle t+6 from the banks' L5
registers across the spine to the register block, as the counters' error
flags do before their count register. The 62 new registers are appended to
one of the seven ``clk`` chains, never to the ``ring_clk`` chain, and their
clocks come from leaves of the released tree that drive registers only. The
runs record (Release 1.1 ECO) gives the chain, the leaves and the timing.

Header bus
==========

``header_in`` is registered in a stage along the south edge (H0) and again
in a stage along the north edge (H1), so ``header_out`` follows
``header_in`` by exactly two cycles. The valid stages reset to 0 and take 0
while the core is in reset. The data stages have no reset and are clock
gated by the valid bit of their input: H0 data loads when
``header_in_valid`` is 1, H1 data when the H0 valid bit is 1. The 513
wires between the stages cross the die vertically on M5 and M7.


Scan and clock gating
=====================

Scan is full. Every flop except the synchronizer stages (the two reset
synchronizers and the request and acknowledge synchronizers of the register
crossing, eight flops) becomes a scan flop after synthesis, and eight chains
are stitched by placement: ``scan_in[6:0]`` to ``scan_out[6:0]`` in the
``clk`` domain, 1,053 flops each, and chain 7 in the ``ring_clk`` domain,
76 flops, so no chain crosses a clock. That is 7,447 scan flops in the
final layout (closure run, as in the second whole sign-off run). Keeping the synchronizers out
of the chains keeps every chain from ending on a synchronizer's first stage.
The kit's scan flop has only an inverted output, so a chain of odd length
returns the complement of what was shifted in. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied to 0. The stitched netlist drives
``scan_out`` from the last flop of each chain, so the tie to 0 holds only
in the RTL.

Every clock gate is an instance of ``tre_icg``, which instantiates the
kit's integrated clock gate (``ICGx1_ASAP7_75t_R``, pins ``CLK``, ``ENA``,
``SE``, ``GCLK``) with ``scan_en`` on its test enable. Every ICG cell is on
the don't-use list, so synthesis and repair keep the instantiated cell (56
in the synthesized netlist). Gated groups are the L0, L1 and L2 row and key
registers (by port valid), the bank mouth, read and result registers (by
access valid), the header data stages, the update skid, U1, window entries
and the write bus data (by load), the copy buffer, the map descriptors (by
write) and the counters.

The flow's constraints leave ``scan_en`` free, so that shift paths through
the clock gates are timed and get hold repair. The sign-off modes fix it by
case analysis.


Floorplan
=========

Outline
-------

The outline is sized from the netlist synthesized at RTL freeze, at 52%
utilization with width 1.4 times height, and is fixed from then on (section
RTL freeze):

- Macros: 16 of 16.72 by 42.0 um, 702.24 um^2 each, 11,235.8 um^2 in all.
- Cells: 28,985 standard cells of 4,526.6 um^2. With the macros the netlist
  holds 29,001 cells and 15,762.4 um^2 as the floorplan reads it (synthesis
  reports 15,534.1 um^2, since it takes the macros' Liberty area).
- Core: 15,762.4 / 0.52 = 30,312 um^2. With width 1.4 times height, the
  height is 147.14 um, rounded to 545 rows of 0.27 um (147.150 um), and the
  width 206.00 um, rounded to 3,815 sites of 0.054 um (206.010 um). The
  core is 30,314.4 um^2, at 52.0%.
- Die: the core is set in by 1.080 um (four rows) at the south and north
  edges and by 1.512 um (28 sites) at the west and east edges, 1.4 times as
  much, so the die keeps the ratio.
- Macros take 37% of the core.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - area
     - corners (um)
     - size
   * - die
     - (0, 0) to (209.034, 149.310)
     - 209.034 by 149.310 um, 31,210.9 um^2, width 1.400 times height
   * - core
     - (1.512, 1.080) to (207.522, 148.230)
     - 206.010 by 147.150 um (545 rows), 30,314.4 um^2

The outline never grows after RTL freeze, and the limits hold the die area
to at most 31,211 um^2 as a goal. The swap to scan flops raises the
utilization to 53.8% in the floorplan (CI floorplan check at commit
858c010), and placement, the tree and repair raise it to 56.5% in the final
layout (closure run).

Before synthesis we estimated 48,000 cells of about 0.12 um^2 on average
(5,760 um^2), which gave a core of 214.0 by 153.09 um. The first full-size
synthesis (runs record, First synthesis and bank count) gave 30,254 cells
with 7,435 registers, and the synthesis at RTL freeze 29,001 cells with
7,455 registers, both counts with the macros.

Bank count
----------

``BANKS`` stays at 8. Nine banks would bring the cell count nearest the
planned 48,000, but only to about 33,500 (each bank adds about 1,500 cells of
its own and widens the select, merge and map), and five bank pairs of 50.44
um with their gaps need 260 um of row, against a core about 210 um wide at
52% with 18 macros. Seven banks would move further from the plan. The
difference from the estimate lies mostly in the per-bank logic, which
synthesized to about 1,500 cells per bank against the planned 2,500.

Bank rows and spine
-------------------

Each bank is a pair of macros facing each other across a 17 um channel:
macro ``hi`` on the west side of the channel, with its pins on the east
edge, and macro ``lo`` on the east side, with its pins on the west edge.
The macro's address, enables and clock pins sit at the top of its pin
column (y 38.2 to 41.7 um in R0), the write data in the middle and the read
data at the bottom, so each row of banks is oriented with the pin tops
toward the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - south row (banks 0 to 3)
     - north row (banks 4 to 7)
   * - ``hi`` orientation
     - MY
     - R180
   * - ``lo`` orientation
     - R0
     - MX
   * - y of macros (die)
     - 6.480 to 48.480 um
     - 100.440 to 142.440 um

Across the core, from south to north: a strip for H0, the south bank row
(42 um), the spine, the north bank row (42 um) and a strip for H1, 147.15
um in all. The spine is planned at 55 um and the strips take what is left,
4.08 um each. Each macro row is then moved toward the spine to the nearest
row boundary at which the macro pins lie on M4 tracks. That leaves a south
strip of 5.40 um, a spine of 51.96 um and a north strip of 5.79 um. The H0
and H1 flops are fixed in four full rows of their strip, two rows in from
the edge, each flop beside its pin.

Along a row, from west to east: 0.65 um of margin, then four banks of two
16.72 um macros and a 17 um channel, 50.44 um each, with 1 um between the
backs of neighbouring pairs, then 0.61 um. Macro corners snap to the 0.054
um site grid, so the channels are 16.98 or 17.03 um wide and the gaps 0.992
um. The row is then 201.77 um of banks, 2.98 um of gaps and 1.26 um of
margins, 206.01 um in all. The banks of each row start at x = 2.160, 53.568,
105.030 and 156.438 um (die), and the channel centres are at 27.37, 78.80,
130.24 and 181.67 um. The 1 um halo of each macro covers the gaps and the
end margins, so no rows remain there.

Each channel keeps a row halo of at most 1 um toward its macros, which
leaves 15 um of rows. Taps are placed in every row segment of the channels
by our own script, because the stock tap script skips rows beside a macro
that are shorter than 14 um, and the early sign-off checks them. The read
register, syndrome, decoder and comparator (L4 and L5) sit in the channel
between the two pin columns, so both halves of a row reach one decoder over
a few microns. Each of the 1,024 read flops is fixed in the channel row of
its macro pin, next to the macro, before placement. At about 2,100 cells
(about 250 um^2) in 630 um^2 of rows, a channel is at about 40% density. The
key register and slot mux of L3 sit at the channel mouth in the spine, to
keep the channel under 55%. A partial blockage caps each channel at 55%
during global placement and is removed before detailed placement.

The spine holds, from west to east:

- West end, under the lookup and result pins: L0, the map, L1, the valid
  delay line and L6 with the output flops.
- Middle (x about 104 um): the L2 broadcast register, the write bus register
  and the copy buffer, so that no L3 path is longer than about 85 um.
- Channel mouths along both edges of the spine: the L3 slot muxes and key
  registers of each bank.
- East end, under the update, ring, clock, reset and scan pins: U0 to U2,
  the migration engine, the clear control, the core register block, the
  crossing, the reset synchronizers and the ring node.

Routing
-------

Signals are routed on M2 to M7, the clock on M4 to M7. Macros block M1 to
M4, so M5 to M7 run over them. The spine carries the key broadcast eastward
(two ports of 104 bits), the write bus westward from the east end to the
middle (128 data bits with row and bank enables), the copy bus (128 bits)
between the banks and the middle, and the results westward (29 bits from
each bank). The busiest cross-section of the spine carries about 710
horizontal wires against about 1,900 tracks on M4 (48 nm pitch) and M6 (64
nm pitch) over 52 um, about 37%. The 513 header wires run vertically on M5
and M7 across the macros and the spine. Global routing keeps back 0.20 of
the M4 tracks and 0.15 of the M6 tracks for detailed routing, and 0.25 of
the others. In the closure run's layout no gcell edge is over that derated
capacity before detailed routing (runs record, Closure run).

Pins
----

The pin script places each edge's ports in the order lookup 0, result 0,
lookup 1, result 1 on the west edge and update, ring, clocks, resets and
scan on the east edge, each group by bit. Bit i of ``header_in`` and
``header_out`` sits at the same x, so the header bus runs straight north.

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 24 20

   * - edge
     - interfaces
     - pins
     - span (die), layer
     - pitch
   * - west
     - lookup 0 and 1, result 0 and 1
     - 268
     - y 55.2 to 93.7 um in the spine, M4
     - 0.144 um
   * - east
     - update, ring, clocks, resets, scan
     - 193
     - y 51.4 to 97.5 um in the spine, M4
     - 0.240 um
   * - south
     - ``header_in``
     - 513
     - x 6.2 to 202.8 um, M5
     - 0.384 um
   * - north
     - ``header_out``
     - 513
     - x 6.2 to 202.8 um, M5
     - 0.384 um

Power
-----

M8 and M9 carry the power grid. The M9 straps run north-south and are the
block's supply pins, and M8 straps tie them into a mesh. Narrow M7 stripes
cross the rows and take the via stacks from the M1 and M2 rails of the
cells, so those stacks never pass M8. The grid also connects down to the
M4 supply stripes of each macro, on every stripe but within 1.5 um of the
macro's pin column, which stays free for the pins' wires. Each macro is
taken as 4 mW (64 mW for the
sixteen) in the IR-drop analysis, which must stay within 2% on each rail.
The widths and pitches are derived in the power grid note (Power grid,
section Structure), and the drop is measured, not estimated here: 0.46%
in the closure run, an estimate since the SRAM's power is the 4 mW figure.


Timing budget
=============

At SS (0.63 V, 100 C) with 5% OCV, 30 ps of setup uncertainty and about 80
ps of flop clock-to-output and setup, a stage has about 850 ps for logic and
wire. The estimates below are before synthesis. The macro's clock to output
of 218 ps is taken as 240 ps, 10% more, because the kit gives one typical
view for all corners, so every figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - stage
     - path
     - wire
     - estimate
   * - L0
     - lookup pins to L0 flops
     - < 10 um
     - 400 ps outside, 40 ps inside
   * - L1
     - L0, map mux (16:1 of 32 bits), slot compares, port select, to L1
     - < 30 um
     - 400 ps
   * - L2
     - L1 at the west end to the L2 register in the middle
     - 100 um
     - 250 ps
   * - L3
     - L2, write bus or copy buffer, to the mouth mux and the macro pins
       (setup 50 ps) and the mouth key register
     - 85 um
     - 400 ps
   * - L4
     - macro clock to output (240 ps), syndrome XOR trees, to the read
       register
     - 20 um
     - 450 ps
   * - L5
     - syndrome decode, correction, 96-bit compare, action test, to L5
     - local
     - 450 ps
   * - L6
     - L5 in the channels to the west output flops, lowest-way select
     - 220 um
     - 670 ps, the worst
   * - result out
     - output flops, AND gate, pins
     - < 10 um
     - 450 ps outside
   * - U0
     - update pins, 2:1 mux, main register
     - < 10 um
     - 550 ps outside, 40 ps inside
   * - U0 to U1
     - SEC-DED encoder
     - local
     - 300 ps
   * - U1 to U2
     - U1 table and way to the map at the west end, slot mux, banks back
       east, window entry
     - 430 um
     - 650 ps
   * - U2 issue
     - L1 bank use from the west end, eligibility and oldest choice, 4:1
       entry mux, to the write bus register in the middle, and from
       release 3.1 on to U1's move and the entries' clock gates
     - 320 um
     - 650 ps
   * - copy bus
     - src read register to the copy buffer
     - 130 um
     - 250 ps
   * - header
     - H0 to H1
     - 146 um
     - 200 ps, 500 ps outside at each end
   * - ring
     - ring pins, node logic, ring output registers
     - local
     - 4 ns outside, 0.3 ns inside, of 10 ns
   * - crossing
     - held data into the other domain
     - local
     - max delay 1.0 ns

U1 to U2 and the U2 issue are the tightest paths outside the lookup pipeline.
If they miss, the first fix is to move the window's eligibility logic
toward the middle of the spine, since the write bus register sits there
anyway.

Every macro input needs about 50 ps of hold at every corner, which the L3
paths get from hold buffers at the channel mouths.

The final layout (closure run) has +67.1 ps of setup slack at the slow
corner and +3.3 ps of hold slack at the fast corner in sign-off, and +50.7
and +7.1 ps in the flow's final report. The fourth run's layout had +87.2
and +7.8 ps, with its worst setup path (+75.0 ps in the flow) between two
map descriptor registers, not in L6.


Units
=====

The RTL is SystemVerilog, one module per file, each named after its module.
Instance names that the testbench depends on are fixed: bank b is
``g_bank[b].u_bank``, its macro pair ``u_sram``, and the macros ``u_lo`` and
``u_hi``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - module
     - role
     - stage
     - place
   * - ``tre``
     - top: instances, output AND gates, ``scan_out`` tied to 0
     - 
     - 
   * - ``tre_pkg``
     - parameters (``BANKS`` = 8, ``TABLES`` = 8, ``WAYS`` = 8), register
       addresses, result codes, opcodes, state codes
     - 
     - 
   * - ``tre_icg``
     - clock gate wrapper around the kit's ICG cell
     - 
     - 
   * - ``tre_sync``
     - two-flop synchronizer of one level, no reset
     - 
     - 
   * - ``tre_reset_sync``
     - two-flop reset synchronizer, registered output, no reset
     - 
     - east
   * - ``tre_sram``
     - the two ``fakeram_256x64`` of one bank, ``lo`` and ``hi``
     - L3, L4
     - bank
   * - ``tre_lookup_in``
     - input registers of both lookup ports
     - L0
     - west
   * - ``tre_map``
     - descriptors and active bits, write ports, owned mask
     - L1
     - west
   * - ``tre_select``
     - map read per port, per-bank select, contention
     - L1
     - west
   * - ``tre_bcast``
     - key and row broadcast register
     - L2
     - middle
   * - ``tre_bank``
     - one bank: slot mux, mouth registers, ``tre_sram``, read register
       with syndrome, correction and compare, clear counter
     - L3 to L5
     - mouth, channel
   * - ``tre_secded_enc``
     - encoder, 120 to 128 bits, combinational
     - U0 to U1
     - east
   * - ``tre_secded_syndrome``
     - syndrome ``{q, s}`` of a codeword, combinational
     - L4
     - channel
   * - ``tre_secded_dec``
     - correction and error class from codeword and syndrome,
       combinational
     - L5
     - channel
   * - ``tre_merge``
     - valid delay line, lowest-way merge, output registers
     - L6
     - west
   * - ``tre_update_skid``
     - two-entry skid buffer, registered ready
     - U0
     - east
   * - ``tre_update_resolve``
     - U1 register, encoder, map read, hold and drop
     - U1
     - east
   * - ``tre_update_window``
     - four-entry issue window, drain conversion, write bus register
     - U2
     - east, middle
   * - ``tre_migrate``
     - command execution, state machine, copy control, copy buffer, cancel,
       drain and flip
     - 
     - east, middle
   * - ``tre_clear``
     - clean mask, release detection, clear start
     - 
     - east
   * - ``tre_regs``
     - core register block: decode, checks, result code, counters, flag
     - 
     - east
   * - ``tre_handshake``
     - four-phase crossing, ring side and core side
     - 
     - east
   * - ``tre_ring_node``
     - ring flit register, frame rules, read buffer
     - 
     - east
   * - ``tre_header``
     - header stages H0 and H1
     - 
     - south, north

``tre_icg`` has the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. ``tre_sync`` has ``clk``, ``d`` and ``q``. ``tre_reset_sync``
has ``clk``, ``rst_n`` (the pin) and ``reset_n`` (synchronized, active low).
``tre_sram`` has ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``
and ``rdata[127:0]``. ``tre_secded_enc`` maps ``data[119:0]`` to
``code[127:0]``, ``tre_secded_syndrome`` maps ``code[127:0]`` to
``syndrome[7:0]`` (bit 7 is q), and ``tre_secded_dec`` maps ``code[127:0]``
and ``syndrome[7:0]`` to ``data[119:0]``, ``corrected`` and
``uncorrectable``.

Signals between units
---------------------

Per-port signals are packed arrays indexed by port (``[1:0]``), per-bank
signals by bank (``[BANKS-1:0]``). The map is ``map_desc[7:0][1:0][7:0][3:0]``
(table, version, slot, bank number). In the cycle column, t is the cycle of
a lookup request, c the L3 slot cycle of a bank access, and a the cycle of
an update's acceptance. "reg" is a register output that may change in any
cycle, "comb" a signal that is valid in the cycle it is produced. Banks
receive the shared bus signals and pick their own bit of the per-bank ones.

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 26 18

   * - signal
     - width
     - from
     - to
     - cycle
   * - ``core_reset_n``
     - 1
     - ``tre_reset_sync``
     - every core unit, ``tre`` AND gates
     - reg
   * - ``ring_reset_n``
     - 1
     - ``tre_reset_sync``
     - ``tre_ring_node``, ``tre_handshake``, ``tre`` AND gates
     - reg (ring)
   * - ``l0_valid``, ``l0_table``, ``l0_row``, ``l0_key``
     - 2, 2x3, 2x8, 2x96
     - ``tre_lookup_in``
     - ``tre_select``
     - t+1
   * - ``map_desc``
     - 512
     - ``tre_map``
     - ``tre_select``, ``tre_update_resolve``, ``tre_regs``, ``tre_migrate``
     - reg
   * - ``map_active``
     - 8
     - ``tre_map``
     - same as ``map_desc``
     - reg
   * - ``map_owned``
     - BANKS
     - ``tre_map``
     - ``tre_regs``, ``tre_clear``
     - comb from map registers
   * - ``desc_write_en``, ``desc_write_table``, ``desc_write_version``,
       ``desc_write_half``, ``desc_write_data``
     - 1, 3, 1, 1, 16
     - ``tre_regs``
     - ``tre_map``
     - comb, applied at the end of the access cycle
   * - ``mig_set_en``, ``mig_set_table``, ``mig_set_way``, ``mig_set_bank``
     - 1, 3, 3, 4
     - ``tre_migrate``
     - ``tre_map``
     - comb in the MIGRATE access cycle A
   * - ``flip_en``, ``flip_table``
     - 1, 3
     - ``tre_migrate``
     - ``tre_map``
     - reg, the flip is at the end of the cycle
   * - ``l1_valid``
     - 2
     - ``tre_select``
     - ``tre_merge``
     - t+2
   * - ``l1_bank_use``, ``l1_bank_port``, ``l1_bank_way``
     - BANKS, BANKS, BANKSx3
     - ``tre_select``
     - ``tre_bcast``, and ``l1_bank_use`` also to ``tre_update_window``,
       ``tre_migrate``
     - t+2 (bank use in slot t+3)
   * - ``l1_row``, ``l1_key``
     - 2x8, 2x96
     - ``tre_select``
     - ``tre_bcast``
     - t+2
   * - ``l1_contention``
     - 1
     - ``tre_select``
     - ``tre_regs``
     - t+2
   * - ``l2_bank_use``, ``l2_bank_port``, ``l2_bank_way``
     - BANKS, BANKS, BANKSx3
     - ``tre_bcast``
     - ``tre_bank``
     - t+3 = c
   * - ``l2_row``, ``l2_key``
     - 2x8, 2x96
     - ``tre_bcast``
     - ``tre_bank``
     - t+3 = c
   * - ``wr_bank``, ``wr_row``, ``wr_data``
     - BANKS, 8, 128
     - ``tre_update_window``
     - ``tre_bank``, ``tre_migrate``, ``tre_clear``
     - c (write bus register)
   * - ``wr_table``, ``wr_double``
     - 3, 1
     - ``tre_update_window``
     - ``tre_migrate``
     - c
   * - ``iss_valid``, ``iss_bank``, ``iss_row``, ``iss_entry``
     - 1, BANKS, 8, 4
     - ``tre_update_window``
     - ``tre_migrate``
     - comb in c-1, for the write in slot c
   * - ``win_valid``, ``win_table``, ``win_double``, ``win_bank``
     - 4, 4x3, 4, 4xBANKS
     - ``tre_update_window``
     - ``tre_migrate``, ``tre_clear``
     - reg
   * - ``win_space``
     - 1
     - ``tre_update_window``
     - ``tre_update_resolve``
     - comb (fewer than four entries, or an entry eligible for issue)
   * - ``u0_valid``, ``u0_table``, ``u0_way``, ``u0_row``, ``u0_key``,
       ``u0_action``
     - 1, 3, 3, 8, 96, 24
     - ``tre_update_skid``
     - ``tre_update_resolve``
     - a+1 at the earliest
   * - ``u0_ready``
     - 1
     - ``tre_update_resolve``
     - ``tre_update_skid``
     - comb (U1 empty or leaving)
   * - ``update_ready_q``
     - 1
     - ``tre_update_skid``
     - ``tre`` AND gate
     - reg
   * - ``u1_move``, ``u1_table``, ``u1_row``, ``u1_code``,
       ``u1_active_bank``, ``u1_inactive_bank``
     - 1, 3, 8, 128, 4, 4
     - ``tre_update_resolve``
     - ``tre_update_window``
     - comb, enters the window at the end of the cycle (a+2 at the
       earliest), with inactive bank 15 when equal to the active one
   * - ``u1_drop``
     - 1
     - ``tre_update_resolve``
     - ``tre_regs``
     - comb
   * - ``drain_valid``, ``drain_table``
     - 1, 3
     - ``tre_migrate``
     - ``tre_update_resolve`` (hold), ``tre_update_window`` (inactive bank
       only)
     - reg
   * - ``cp_read_bank``, ``cp_read_row``
     - BANKS, 8
     - ``tre_migrate``
     - ``tre_bank``
     - c (registered)
   * - ``cp_rd_valid``, ``cp_rd_data``
     - 1, 128 per bank
     - ``tre_bank``
     - ``tre`` OR into ``cp_bus_valid``, ``cp_bus_data`` for ``tre_migrate``
     - c+2 of the copy read, data 0 when not valid
   * - ``cp_write_bank``, ``cp_write_row``, ``cp_write_data``
     - BANKS, 8, 128
     - ``tre_migrate``
     - ``tre_bank``
     - c (registered)
   * - ``mig_busy``, ``mig_state``, ``mig_pointer``
     - 1, 3, 9
     - ``tre_migrate``
     - ``tre_regs``
     - reg
   * - ``mig_table``, ``mig_way``, ``mig_src``, ``mig_dst``
     - 3, 3, 4, 4
     - ``tre_migrate``
     - ``tre_regs``
     - reg
   * - ``cmd_migrate``, ``cmd_flip``, ``cmd_table``, ``cmd_way``, ``cmd_dst``
     - 1, 1, 3, 3, 4
     - ``tre_regs``
     - ``tre_migrate``
     - comb in the access cycle A, checked
   * - ``clr_start``
     - BANKS
     - ``tre_clear``
     - ``tre_bank``
     - reg pulse in s, clear writes in s+1 to s+256
   * - ``clr_done``
     - BANKS
     - ``tre_bank``
     - ``tre_clear``
     - comb in the slot of the last clear write
   * - ``clean_mask``
     - BANKS
     - ``tre_clear``
     - ``tre_regs``
     - reg
   * - ``l5_valid``, ``l5_port``, ``l5_way``, ``l5_hit``, ``l5_action``
     - BANKS, BANKS, BANKSx3, BANKS, BANKSx24
     - ``tre_bank``
     - ``tre_merge``
     - t+6
   * - ``l5_corrected``, ``l5_uncorrectable``
     - BANKS, BANKS
     - ``tre_bank``
     - ``tre_regs``
     - t+6, only with ``l5_valid``
   * - ``result_valid_q``, ``result_hit_q``, ``result_action_q``
     - 2, 2, 2x24
     - ``tre_merge``
     - ``tre`` AND gates
     - t+7
   * - ``acc_valid``, ``acc_write``, ``acc_addr``, ``acc_wdata``
     - 1, 1, 6, 16
     - ``tre_handshake``
     - ``tre_regs``
     - comb pulse (core), fields held
   * - ``acc_rdata``
     - 16
     - ``tre_regs``
     - ``tre_handshake``
     - comb in the ``acc_valid`` cycle
   * - ``hs_start``, ``hs_write``, ``hs_addr``, ``hs_wdata``
     - 1, 1, 6, 16
     - ``tre_ring_node``
     - ``tre_handshake``
     - ring cycle of the data flit
   * - ``hs_idle``, ``hs_done``, ``hs_rdata``
     - 1, 1, 16
     - ``tre_handshake``
     - ``tre_ring_node``
     - ring, ``hs_done`` pulses when the acknowledge is seen, with the data
   * - ``ring_out_valid_q``
     - 1
     - ``tre_ring_node``
     - ``tre`` AND gate
     - ring reg
   * - ``header_out_valid_q``
     - 1
     - ``tre_header``
     - ``tre`` AND gate
     - reg

Notes for the units:

- ``tre_bank``: the slot mux gives the slot to the first of lookup
  (``l2_bank_use``), update write (``wr_bank``), copy read, copy write and
  clear. The others are never scheduled into a taken slot, and an assertion
  checks that. The clear counter advances only when its write takes the
  slot. The mouth registers hold key, port, way and a copy tag. The read
  register loads only in the cycle after an access, so unknown read data
  after an idle cycle never enters the pipeline.
- ``tre_select``: bank b is used by port p when the port is served and a
  slot of its table's active descriptor holds b. Port 1 is not served under
  contention.
- ``tre_merge``: for port p it takes the banks with ``l5_valid``,
  ``l5_port`` = p and ``l5_hit``, and picks the lowest ``l5_way``. The
  output registers load 0 for hit and action when there is no result.
- ``tre_update_window``: the targets of an entry are its active and
  inactive bank. While ``drain_valid`` names its table and the inactive bank
  differs from the active one, only the inactive bank counts.
- ``tre_migrate``: for the wait state it notes, at the edge ending A, the
  window entries that hold the table in cycle A+1. These include an entry
  that ``u1_move`` brings in at that edge, and exclude one that
  ``iss_entry`` takes out, which the write bus then holds in A+1 and which is
  noted as well. A note is cleared when ``iss_entry`` picks its entry. The
  first copy read may be in a slot after the write of every noted entry.
  Idle of src in slot c is known in c-1 from ``l1_bank_use`` and
  ``iss_bank``. A copy read in slot c is in the buffer from c+3. A copy write
  in slot c is scheduled in c-1 when ``iss_bank`` does not name dst, and
  ``iss_row`` against the buffered rows gives the cancels.
- ``tre_clear``: a bank whose ``map_owned`` bit falls starts its release.
  Its ``clr_start`` is raised when the conditions of section Clean banks and
  the clear engine hold. A bank whose bit rises loses its clean bit.
- ``tre_regs`` passes ``acc_valid`` writes to ``DESC`` and ``COMMAND`` through
  the checks and updates the result code in the same cycle.


RTL freeze
==========

The RTL is frozen at its content in commit f9d16c1 (the files of the design
description, package and units). Every bench run passes on it in the
simulator and on the synthesized and final netlists (third and fourth whole
sign-off runs, runs record). The frozen figures are:

- ``BANKS`` = 8, sixteen ``fakeram_256x64`` macros.
- Lookup latency 7 cycles, for every request.
- 28,985 standard cells after synthesis and 38,314 in the final layout
  (second whole sign-off run), with the 16 macros on top of both counts.
- The outline of section Outline.

After the freeze, an RTL change needs a reason from a report, a review
finding or a failing test, and its commit message gives that reason.

Verification plan
=================

The migration protocol was model-checked before its RTL was written (see
Protocol models), and each counterexample there is a testbench case.
The reference model and the self-checking testbench are written from this
plan and the interface note, by someone other than the RTL's author. The
testbench drives only the pins and the macro model's error-injection
package. It acts as key generator, control plane, ring master and header
source, and checks every result, every header vector and every ring
response in every cycle, valid or not. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - covers
   * - ``+test=workload``
     - two lookups per cycle to different tables with updates to other
       tables and a migration. Prints ``lookups_per_kcycle``,
       ``lookup_latency_cycles``, ``lookup_latency_spread_cycles`` and
       ``migration_idle_cycles`` (measured as in section Migration figure),
       and gives the activity for power. Also a migration while another
       table takes one update per cycle.
   * - ``+test=reset_core``
     - core reset alone in mid-traffic, asserted in a cycle with update
       valid and ready high and with results due, map and banks cleared,
       clean mask from cycle 257, lookup, update and header vector in cycle
       1, a register access pending across the reset executed once, the
       ring going on, old entries of all eight banks missing after the
       reset, the clean mask still 0 in cycle 252, a reset while copy reads
       of the source are in flight
   * - ``+test=reset_ring``
     - ring reset alone at every flit position of a frame, malformed frames
       dropped, registers unchanged, fetch error after the reset, the core
       going on with lookups and a migration
   * - ``+test=contention``
     - both ports on one table, port 1 misses at the normal latency, flag
       and counter, counter saturation and clearing
   * - ``+test=ecc``
     - single errors in data, check and parity bits, double errors, hits
       with corrected rows, no hit on uncorrectable rows, counters, a row
       copied with its error, a single error at every bit position in every
       bank, errors in up to seven banks in one cycle with exact counts
   * - ``+test=migrate_cmds``
     - every result code and its check order, FLIP and descriptor write at
       pointer 100, a bank removed from an inactive descriptor is cleared,
       clean and owned masks, status and target registers, a migration of
       every table with status reads in the cycles around its flip
   * - ``+test=ring``
     - header layout, hop counts, responses passed through, back-to-back
       frames answered busy, not ready, fetch, reserved opcode, repeated
       writes
   * - ``+test=handover``
     - a bank handed from one table to another (old keys miss), an update
       accepted just before MIGRATE, updates to the migrating way, the
       drain under lookups in every cycle with the flip within its bound
       (seen through an error injected into src), a pending write against
       the clear of a released bank, single writes waiting in the issue
       window across a FLIP between equal versions. Double writes that
       reach dst while the copy of their row waits in the copy buffer
       cancel it there, and the run fails if the model sees no such cancel.
   * - ``+test=update_load``
     - update rate with two tables looked up in every cycle, updates to
       other tables accepted every cycle, the skid buffer with U1 stalled,
       update visibility and write times, double writes into every
       inactive bank number
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random lookups, updates, register traffic, migrations, flips and
       errors against the reference model
   * - ``+test=err_log`` (release 1.1 only)
     - ``ERR_LOG`` after reset, one error, a second error while valid,
       errors in two banks in one cycle on both ports (lowest bank and its
       port's row logged, more set), every bank logged first with a row of
       its own, back-to-back lookups, writes of several values clearing
       it, reads and clearing writes timed to the exact core cycle around
       the a-7 and a-6 boundary for ``ERR_LOG`` and ``CNT_UNCORRECTABLE``,
       a migration copying damaged rows (copy reads neither logged nor
       counted, the copied error logged at dst), a ring reset alone, and a
       core reset in mid-traffic with a read executed in cycle 1 after it

Every run prints the number of checks it executed before its verdict
(``tre_tb: N checks executed``). A check counts each time its condition
is evaluated, whether it passes or fails.

The testbench is simulated at a precision of 100 fs (``timescale`` of
1ns/100fs, also given as the bench's ``timescale`` in ``design.json``).
Every clock it drives is then exact, because the half periods of the core
clock (0.5, 0.4545 and 0.4765 ns for 1.0, 0.909 and 0.953 ns) and of the
ring clock (periods of 9.961, 9.991, 10.0, 10.013 and 10.037 ns) are
whole steps of 100 fs. At 1 ps the core clock of the grade ran at 0.910
ns. The reference model and the planned ring accesses also take their
times from the rising edges that the testbench has seen, in femtoseconds,
and not from the nominal periods. The model executes a register access in
the first core cycle that ends two core periods or more after the ring edge
that takes its data flit. A run that needs an access in a given core cycle
(the ``CLEAN`` read in cycle 252 after a core reset, the status reads
around each flip in ``migrate_cmds``, the timed accesses of ``err_log``)
queues it at a ring step chosen from those edges, and fails unless the
model executed it in that cycle. We do both: the precision keeps the
simulated clocks at the periods that are signed off, and the counted edges
keep the plans right for any ratio of the two clocks and any precision.

A random descriptor write that the core executes while a bank it newly names
may be ending its clear is checked against both outcomes that the interface
note allows there (done or bank not clean). The model takes the write as done
and undoes it when ``MIG_STATUS`` then reads bank not clean.

Release 1.1's bench is the patched copy (section Error location register).
Its reference model predicts ``ERR_LOG`` in every cycle, and predicts the
counters with the clear rule of the interface note exactly, and every run
that reads the counters reads ``ERR_LOG`` too. Three limits of that bench
are known. The model executes a register access that was pending across a
core reset in cycle 4 after it, where the design does so in cycle 1; the
registers read 0 in all four cycles, so the bench cannot tell them apart.
A ring access that reaches the core at the same instant as a core clock
edge is checked against the cycles on both sides of that edge, because the
request synchronizer then samples as its input changes. With exact clocks
no other access is in doubt. Of the sign-off runs, one access meets an
edge at 0.909 ns (in ``handover``), one at 0.953 ns (in ``random`` with
seed 2) and none at 1.0 ns. During a flip, where the results cannot show
which map version a lookup used, the model keeps both candidate values of
``ERR_LOG`` (three lookups in ``handover``).

The sign-off mutant check catches 29 of 30 mutants over all modules and 19
of 20 in control logic (runs record, Mutants). The two survivors cannot be
seen at the pins with the clocks of this plan:

- The register block's copy of the engine's table not loaded by a FLIP. It
  is read only while the engine is busy, which after a software FLIP lasts
  at most six core cycles, and the next register access reaches the core at
  least five ring cycles later (the ring side samples the acknowledge,
  lowers the request, samples the acknowledge low and only then raises a
  new request), 50 core cycles at 1.0 GHz and 55 at 1.1 GHz.
- The core reset of one bank's copy-read valid flag lost. It differs only in
  the first cycle of a core reset with a copy read in flight, and what it
  can change there (copy buffer entry 0 and registers that are loaded again
  before they are read) is reset or overwritten in the next cycles. A run
  with a core reset during copy reads of that bank passes with and without
  it.

The sign-off runs do not override parameters, so ``BANKS`` of 7 and 9 is
checked by a short simulation outside sign-off (``make banks-test``, in CI).
For each count the testbench is built against a copy of the package with
that ``BANKS`` and with its own bank count set to match, and it runs
``migrate_cmds``, ``handover`` and ``random`` with seed 1. The bad bank
numbers of these runs start at ``BANKS``, and ``CONFIG`` and ``CLEAN`` are
expected at the same count, so every result code and its check order is
exercised at 7 and 9 banks as well. The other runs are made at 8 banks only,
since several of them map bank 7 or give one table eight distinct banks.
Release 1.1's patched copy gets the same runs (``make eco-banks-test``, in
CI), and at 9 banks also ``err_log`` and ``random`` with seed 241. The
``err_log`` run names banks 0 to 7 only, so bank 8 of ``ERR_LOG`` is reached
by the random run alone. A probe bound into the register block prints every
read of ``ERR_LOG`` that returns an error, and the run fails unless one of
them names bank 8.
Separate project scripts run a scan shift simulation through every chain
(``make scan-test``) and a short four-state simulation in which no control
output is unknown after reset (``make xcheck``, on the RTL and the final
netlist). ``make signoff`` runs both.


Speed grade 1.1 GHz
===================

The grade is release 1.1's block (``ERR_LOG`` included) closed at a core
clock of 0.909 ns, as a drop-in for the next pipe: the same function,
outline, pins and pin order, abstract and lookup latency of 7 cycles. Its
limits are the grade's locked limits. The ring clock (10 ns) and scan shift
(5 ns) are unchanged. It is a new layout of release 1.1's RTL from
synthesis, in a flow folder of its own (``make grade-gds``), with the
floorplan scripts, outline and pin places of release 1.0. Releases 1.0 and
1.1 stay as they are and still build from the same sources.

Budgets at 0.909 ns
-------------------

The port budgets keep their share of the core cycle. The constraints
compute them from the functional core period and round each up to a whole
picosecond, so release 1.0's values come out unchanged.

=====================  =======  ===========  ===========
ports                  share    1.0 GHz      1.1 GHz
=====================  =======  ===========  ===========
lookups in             40%      400 ps       364 ps
results out            45%      450 ps       410 ps
update in              55%      550 ps       500 ps
``update_ready`` out   45%      450 ps       410 ps
header bus in and out  50%      500 ps       455 ps
ring in and out                 4 ns         4 ns
crossings (bound)      100%     1.0 ns       0.909 ns
=====================  =======  ===========  ===========

In shift mode every port but the scan ports keeps the tightest functional
budget, 364 ps in and 410 ps out, as release 1.0 keeps 400 and 450 ps. A
register-to-register stage loses 91 ps: with 30 ps of uncertainty and about
80 ps of flop clock-to-output and setup, and 5% OCV on what is left, it
has about 760 ps of logic and wire at SS instead of about 850 ps.

Profile of release 1.1's layout
-------------------------------

Release 1.1's final layout, timed under these constraints (runs record,
Speed grade 1.1 GHz: profile of release 1.1's layout), misses setup by
40.4 ps in sign-off (521 endpoints) and by 53.8 ps in the router's timer.
The failing classes are the crossing bound from the ring side's held
address into the map descriptors (-47.9 ps, 519 endpoints, in both modes),
the register read into the crossing's read data (-53.8 ps), the descriptor
ownership checks (-36.7 ps), the L1 map read (-27.8 ps), the L6 merge
(-25.7 ps), the update clock-gate enables (-18.9 ps) and one L3 write-data
pin (-4.4 ps). Every one is limited mainly by logic depth, in cells that
synthesis mapped for a 1.0 ns clock, mostly RVT. None is limited by a
wire. The register-to-register misses also launch from gated registers
that the tree reaches 34 to 49 ps after their ungated capture registers.
The SRAM read, decode and compare, key broadcast, ports and header bus
meet as they are. Hold meets at FF in both modes.

Closure plan
------------

The levers are taken cheapest first, and each is judged at global route.

- Synthesis at the grade's period. Synthesis reads the grade's flow
  constraints (0.909 ns). At 1.0 ns every failing path above had 40 to 90
  ps of slack, so synthesis chose area over speed on it. The worst miss is
  54 ps over 17 to 22 levels, about 3 ps a level, which a mapping for the
  shorter clock recovers without new structure. This is expected to close
  every class, and it is the only change in the first layout.
- Vt assignment. SLVT may take 25% of the cells (about 9,700 of 39,000);
  release 1.0 uses 2.7%. Synthesis and the flow's repair give SLVT to the
  cells on failing paths, which are the control classes above. The share
  is measured on the final layout by the project's script, and stays well
  under the limit unless the repair starts to swap whole classes.
- Placement. Only if the crossing bound still fails: the held address and
  data registers of the crossing are placed toward the middle of the
  spine, since their loads are the map descriptors at the west end and the
  register block at the east end.
- Clock arrival. No useful skew is planned. The gated launch registers of
  the failing paths are reached up to 49 ps after their capture registers,
  which the tree builder's balance does not remove at this skew bound, and
  the paths are to meet with that skew by their logic. A skew is added
  only where a report shows the gain, with hold at FF timed in the same
  run.
- Floorplan and macros. Unchanged. The outline and pins are frozen, and no
  class is limited by a wire.
- RTL. No change is planned. One would come only where a report shows
  that no implementation fix closes a class, as a patch in ``eco/`` after
  release 1.1's, with the locked bench passing unchanged and the latency
  still 7 cycles.

Hold margin of the grade
------------------------

Release 1.0 met hold at FF by +3.3 ps at sign-off against +7.1 ps in the
flow's final timer. The two reports of its worst path (runs record, Hold
gap at the fast corner) differ by 3.76 ps of parasitics and 0.03 ps of
timer: the router's extraction reads about 15% more capacitance on small
nets than sign-off's, which slows a register into a short net. The core
inputs carry a second term of 4.85 ps, because the flow's constraints
refer them to the register that was nearest the mean clock arrival on
placement estimates. Derates, uncertainty and common path credit are the
same in both timers.

The margin is applied by the last hold repair, on global-route estimates,
so it must cover each endpoint's loss from that estimate to sign-off. On
release 1.0's global-route database the worst loss was 14.8 ps, and 12 ps
held only because no endpoint that lost over 10 ps was near the margin.
The grade's flow therefore takes its global-route estimates from the
extraction rules and reads its constraints again before each repair.
The worst loss then falls to 10.0 ps, and ``HOLD_SLACK_MARGIN`` stays at
12 ps with 2 ps over it. Without the change it would have to be 17 ps,
which pads about twice as many endpoints. The flow's final hold figure is
taken as up to 5 ps optimistic. Since the worst extraction term on
release 1.0 was 4.96 ps, every layout of the grade is timed by sign-off
(``--only slack,electrical``) before it goes further, whatever its flow
figure.

Spare cells
-----------

The grade carries spare cells for metal-only ECOs: 423 gates and 48 scan
flops in 47 clusters, about 1.2% of the placed cells. A cluster holds one
each of INVx2, BUFx2, NAND2x1, NOR2x1, AO21x1, AO22x1, OA21x2, OA22x2 and
XOR2x1 (LVT), with its inputs on a TIEHI and a TIELO cell of its own, so
that an ECO finds both constants beside its gates. The spares are named
``spare_REGION_INDEX_FUNCTION`` and fixed after the power grid and before
global placement, so that placement, repair, the tree and fill leave them
in place (``flow/spares.tcl``). The gates and ties are dont_touch.

Each cluster also holds one spare flop, the design's own scan flop
(SDFHx1, LVT), whose clock pin is on the ungated root of ``clk`` and whose
D is on the cluster's TIELO; the ring corner's cluster has a second one on
``ring_clk`` for the ring node. A flop left off the clock would need a new
tree branch in an ECO, which a metal-only change cannot build, so the
spares are sinks of the tree from the start: the tree builder balances
them with the other registers. They are not dont_touch, because the tree
builder stops on a dont_touch sink. SE is on ``scan_en``, and scan
stitching takes each spare into the chain of its domain by location, so
the chains shift through them and the scan check flushes them with the
rest. In functional mode a spare's D is 0 and its output reaches only the
next flop's scan input, so nothing observable changes: sign-off's
equivalence with the synthesized netlist, the comparison with the RTL,
the structure check and the crossings check pass with them (runs record,
Speed grade 1.1 GHz, run 5). An ECO that uses a spare flop moves D from
the tie to its new logic and takes QN where it is needed, and leaves SI
on the chain. A trial on a copy of the grade's layout takes one ring node
net through a spare buffer by wires alone, and sign-off's frozen check
with base layers kept judges it (``make grade-spare-trial``; runs record,
Speed grade 1.1 GHz, section Spare cell trial).

The script finds the regions from the rows and the macros: the south and
north strips of the header bus, the spine (west end with the lookup and
result logic, middle, east end with the update, ring and crossing logic),
each of the eight bank channels and the ring corner under the east pins.
Every point of every row lies within 25 um of a spare of each gate
function and of a spare flop, Manhattan. A fix
then adds at most about 50 um of wire, from the old net to the spare and
back. That is about 9 fF, some 45 ps at SS through an x1 driver and the
spare, 5% of the period, and each region has clusters of its own, so no
fix wire crosses a macro. The script stops
the floorplan stage when any row point is farther, and lists every spare
with its place in ``spare_cells.txt`` of the reports.

Routing of the grade
--------------------

The grade keeps release 1.0's layer adjustments in global routing (M4
0.20 and M6 0.15 of the tracks kept back, 0.25 on the other layers), with
the edges that need them named from the grade's own congestion map. At
the platform's 0.25 on M4 and M6, the grade's global route leaves 96 gcell
edges over the derated capacity (65 on M6, 14 on M4, 17 on M2), all
horizontal and all with free tracks: over the pin columns of the central
macros (x about 89 and 120 um, banks 1, 2, 5 and 6, where the release
found the SRAM stacks' pads on M5 to M7), and in two parts of the spine,
x 50 to 77 um (among the channel-mouth registers of banks 0 and 1 and the
copy buffer) and x 170 to 185 um (around bank 3's channel mouth). With the release's adjustments no edge is over,
once the placer's target for its route estimate is 0.72 (0.8 in the
release). The grade's route asks about 4% more of M6, which 0.75 answered
before the spare flops; with them in the netlist 0.75 left two horizontal
edges one track over in the spine, at x 64 and 161 um, among the same
channel-mouth logic, and 0.72 clears them.

Hold, IR drop and the crossing at 1.1 GHz
-----------------------------------------

- Hold. SLVT cells make the short paths faster, so hold at FF is repaired
  by the flow as in release 1.0, with the margin
  given in section Hold margin of the grade. The hold buffers are counted
  by interface on the final layout (``make grade-hold-report``).
- IR drop. Each SRAM is taken as 4.4 mW. The logic's power scales with
  the clock, so the block's power rises from 119.4 mW to about 131 mW,
  and the static drop from 0.46% to about 0.5% per rail, against 2%. The
  grid is release 1.0's.
- Crossing. The crossing's bound is one core period (0.909 ns) without
  clock latency. The held data is used at the third core edge after the
  request is sampled, so the bound keeps about one period of margin. The
  request synchronizer on ``clk`` has one core period less its flop's
  clock-to-output and setup to resolve, about 0.83 ns instead of 0.92 ns.
  The acknowledge synchronizer runs on ``ring_clk`` and keeps its 10 ns.
  The kit gives no metastability data, so no MTBF figure is computed for
  the shorter window. The minimum core reset of 32 cycles lasts 29.1 ns,
  which still covers the 23 ns that the ring side can take to lower a
  request (section Register ring and core register block). The
  testbench runs at ``+period_ns=0.909``, so both clocks keep the grade's
  ratio in simulation.
- Map flip. A flip applies to the very next lookup because the map read
  and bank select stay one cycle (L1). At 0.909 ns L1 is one of the failing
  classes, and it must meet in the grade's layout without a change to the
  pipeline.

Verification of the grade
-------------------------

The grade runs release 1.1's testbench with the runs and seeds of release
1.1's sign-off and ``+period_ns=0.909``, and all twelve runs pass. The
workload gives 2,000 lookups per 1,000 cycles, a latency of 7 cycles with
a spread of 0, and 256 idle source cycles for a migration.

Three of the runs failed in the testbench's own timing of ring accesses
until the testbench was mended, and passed at 1.0 ns on the same RTL.
``err_log`` planned its timed accesses from the simulated time over the
nominal period, while a precision of 1 ps ran the clock at 0.910 ns.
``reset_core`` and ``migrate_cmds`` counted core cycles for ring accesses
as if the core clock were ten times the ring clock's. The testbench now
plans every such access from counted clock edges at a precision of 100 fs
(section Verification plan). The same runs pass at 1.0 and 0.909 ns on both
releases' benches and at 0.953 ns, a period with no whole ratio to any ring
period (``make bench-sweep``). Release 1.1's patched bench also runs at
``BANKS`` 7 and 9 (``make eco-banks-test``), with an error in bank 8
logged and read back at 9 banks.


Release 2.1 metal-only change
=============================

Release 2.1 is release 2.0 with the ``ERR_LOG`` rule of the interface note
(section Release 2.1: more names another location) and ``CONFIG`` revision
1, made on release 2.0's routed database by wires and spare cells alone.
The base layers, the clock tree, the pins and the outline of release 2.0
stay, and releases 1.0, 1.1 and 2.0 still build byte for byte. The RTL of
release 2.0 is not touched: a patch in ``eco/`` applies after release 1.1's
to a copy, and the copy's synthesis at the grade's settings is the netlist
that equivalence compares the changed layout with (``make
grade-eco-synth``).

Function in the RTL
-------------------

In ``tre_err_log`` the branch that sets more while valid is 1 takes the
comparison as one more term: an error sets more when several banks report
one, or when the lowest bank in error differs from the logged bank in any
of the four bits, or its row differs from the logged row in any of the
eight. The take and clear branches stay ahead of it, so the first cycle,
the clear, the clear-and-error cycle and both resets keep release 1.1's
rules. ``tre_regs`` returns ``{8'h00, REVISION, BANKS}`` at ``CONFIG`` with
``REVISION`` 1 in the package.

The same next state in gates
----------------------------

Synthesis of release 2.0 left no net that carries the lowest bank's row or
port: the row registers' next state selects the row, take and clear in one
cone. So the change builds the comparison from nets that do exist, and
masks the released next state of more with it:

    more_next' = more_next & (more | several | bank differs | row differs)

The mask can only turn a 1 into a 0, and only where the released next
state is 1 and more is 0. Reset and a clear without an error end in 0, and
take ends in several, which the mask holds; so the mask acts only where an
error arrives while valid is 1 and no clear is executed, and there it is
the RTL's rule. The comparison then matters only when a single bank
reports, so the lowest bank is that bank and its row is the row of its
lookup port.

- The lookup port of the bank in error is the OR over the banks of error
  and L5 port, from the banks' error flags (an OR2 of each bank's QNs that
  release 2.0 already has) and the L5 port registers. Four OA22 take the
  banks in pairs.
- Each row bit is an AO22 that selects port 0's or port 1's L5 row register
  by that port, and an XOR2 with the logged row bit.
- The bank bits 2:0 of the lowest bank in error exist as nets for one bank
  in error; each goes through an XOR2 with the logged bank bit. The top bit
  is always 0 at eight banks, so the logged bank's top bit is taken alone.
- NOR2 and NAND2 gates gather the eight row bits; an OA22 and an AO21 apply
  the mask in front of the more register's D.
- ``CONFIG`` bit 4 is an AO21 in front of read data bit 4's D: access
  strobe and address 0x27, decoded from the two decodes of address bits
  1:0 and 5:2 that release 2.0 already has, through an OA21 with one input
  on the cluster's low tie.

``scripts/eco_nets.py`` finds each of these nets by simulating the cone in
front of the ``ERR_LOG`` and read data registers from 8,192 random states,
a third of them with one bank in error at the logged bank and a row at most
one bit off. A net is taken where it equals the reference on every state
(for the bank bits, every state with one bank in error). It then simulates
the gate list on the same states against the next state written from the
interface note, and writes the net map only when all agree (514 of them
repeat the logged row with more 0). A quarter of the states that repeat the
logged bank set the bank field's top bit, which eight banks never log but
equivalence compares register by register. Broken copies of the gate list
(a wrong row bit, swapped port polarities, a wrong tie, the top bank bit
left out, ``CONFIG`` on any address, an undriven signal) and a missing
netlist are refused (``make grade-spare-eco-cases``). That is the plan's own check; sign-off's
equivalence proves the layout.

Gates and spares
----------------

The change needs 44 gates: 11 XOR2, 8 AO22, 5 OA22, 7 NAND2, 7 NOR2, 4 OA21
and 2 AO21, and no inverter or buffer. The XOR2 sets the count of
clusters, since each cluster has one, so the change uses 11 of the 47
clusters. The sources lie in two places: the banks' error flags and L5 port
registers at about x 100 um, y 76 to 87 um in the spine, and the row and
``ERR_LOG`` registers at x 122 to 142 um, y 81 to 91 um. The eight row bits
take the eight clusters nearest the row registers (``spine_middle_5``,
``_6``, ``_7``, ``_1``, ``_2``, ``_3``, ``bank6_0`` and ``spine_east_3``),
the port logic the middle clusters next to the error flags, and the three
bank bits, which have over 170 ps to spare, the next three clusters. The
port and its complement each load four row clusters on each side, so each
side has its own pair, and the OR comes from an OA21x2. ``CONFIG``'s two
gates sit in ``spine_east_3`` beside the read data register and the
address decodes.

``flow/err_log_eco.gates`` lists every gate with its function, cluster and
connections, and ``flow/spare_eco.tcl`` makes the change on a copy of the
final database: it checks that each named spare is free, moves its inputs
from the ties to the nets, gives its output a new net and moves the more
register's D and read data bit 4's D to theirs. With ``ECO_MODE=estimate``
it stops there and times each new net on placement parasitics (``make
grade-spare-eco-plan``). The table gives that estimate, made before the
first routed run, with the distance from each spare to the mean place of
the pins it connects. The ECO's goals come from it: no cell added, removed,
moved or resized, and at most 120 nets routed again. The edit touches 116
nets (44 new ones and 72 existing ones that gain or lose a load, 18 tie
nets among them); the detailed router may move a neighbour's wire to clear
a marker of its own, which the first routed run did for three nets, so the
goal leaves four for that.

.. list-table::
   :header-rows: 1
   :widths: 16 9 30 11 17 17

   * - gate
     - function
     - spare
     - from its pins (um)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``port01_n``
     - oa22
     - ``spare_spine_middle_1_oa22``
     - 22.6
     - 138.3
     - 174.0
   * - ``port23_n``
     - oa22
     - ``spare_spine_middle_2_oa22``
     - 24.2
     - 131.8
     - 169.9
   * - ``port45_n``
     - oa22
     - ``spare_spine_middle_5_oa22``
     - 6.0
     - 171.4
     - 157.9
   * - ``port67_n``
     - oa22
     - ``spare_spine_middle_6_oa22``
     - 14.8
     - 162.6
     - 168.3
   * - ``port_low``
     - nand2
     - ``spare_spine_middle_2_nand2``
     - 19.6
     - 131.8
     - 169.9
   * - ``port_high``
     - nand2
     - ``spare_spine_middle_5_nand2``
     - 24.4
     - 162.6
     - 157.9
   * - ``port_west``
     - oa21
     - ``spare_spine_middle_6_oa21``
     - 21.9
     - 180.7
     - 165.9
   * - ``port_n_west``
     - nor2
     - ``spare_spine_middle_6_nor2``
     - 22.9
     - 144.3
     - 162.5
   * - ``port_east``
     - oa21
     - ``spare_spine_middle_7_oa21``
     - 12.2
     - 171.1
     - 160.5
   * - ``port_n_east``
     - nor2
     - ``spare_spine_middle_7_nor2``
     - 11.7
     - 131.8
     - 157.9
   * - ``row_n_0``
     - ao22
     - ``spare_spine_middle_6_ao22``
     - 5.7
     - 144.3
     - 111.8
   * - ``row_n_1``
     - ao22
     - ``spare_spine_middle_5_ao22``
     - 22.1
     - 185.7
     - 110.9
   * - ``row_n_2``
     - ao22
     - ``spare_spine_middle_2_ao22``
     - 24.9
     - 177.1
     - 114.9
   * - ``row_n_3``
     - ao22
     - ``spare_spine_middle_1_ao22``
     - 39.2
     - 146.0
     - 136.2
   * - ``row_n_4``
     - ao22
     - ``spare_spine_middle_7_ao22``
     - 5.1
     - 166.4
     - 100.9
   * - ``row_n_5``
     - ao22
     - ``spare_spine_middle_3_ao22``
     - 24.5
     - 197.1
     - 104.4
   * - ``row_n_6``
     - ao22
     - ``spare_bank6_0_ao22``
     - 19.9
     - 193.6
     - 100.7
   * - ``row_n_7``
     - ao22
     - ``spare_spine_east_3_ao22``
     - 22.1
     - 131.8
     - 127.8
   * - ``diff_0``
     - xor2
     - ``spare_spine_middle_6_xor2``
     - 12.2
     - 144.3
     - 111.8
   * - ``diff_1``
     - xor2
     - ``spare_spine_middle_5_xor2``
     - 11.9
     - 185.7
     - 104.2
   * - ``diff_2``
     - xor2
     - ``spare_spine_middle_2_xor2``
     - 13.0
     - 177.1
     - 106.2
   * - ``diff_3``
     - xor2
     - ``spare_spine_middle_1_xor2``
     - 26.0
     - 146.0
     - 135.6
   * - ``diff_4``
     - xor2
     - ``spare_spine_middle_7_xor2``
     - 12.3
     - 166.4
     - 97.3
   * - ``diff_5``
     - xor2
     - ``spare_spine_middle_3_xor2``
     - 11.6
     - 197.1
     - 95.1
   * - ``diff_6``
     - xor2
     - ``spare_bank6_0_xor2``
     - 10.1
     - 193.6
     - 91.0
   * - ``diff_7``
     - xor2
     - ``spare_spine_east_3_xor2``
     - 25.9
     - 131.8
     - 123.3
   * - ``same_13``
     - nor2
     - ``spare_spine_middle_5_nor2``
     - 15.2
     - 146.0
     - 104.2
   * - ``same_02``
     - nor2
     - ``spare_spine_middle_2_nor2``
     - 17.0
     - 144.3
     - 106.2
   * - ``same_45``
     - nor2
     - ``spare_spine_middle_3_nor2``
     - 17.0
     - 166.4
     - 95.1
   * - ``same_67``
     - nor2
     - ``spare_bank6_0_nor2``
     - 25.1
     - 131.8
     - 91.0
   * - ``row_low``
     - nand2
     - ``spare_spine_middle_6_nand2``
     - 8.5
     - 144.3
     - 104.2
   * - ``row_high``
     - nand2
     - ``spare_spine_middle_7_nand2``
     - 2.0
     - 131.8
     - 91.0
   * - ``bank_same_0``
     - xor2
     - ``spare_bank2_1_xor2``
     - 40.5
     - 174.6
     - 131.6
   * - ``bank_same_1``
     - xor2
     - ``spare_spine_east_0_xor2``
     - 42.5
     - 186.7
     - 116.7
   * - ``bank_same_2``
     - xor2
     - ``spare_bank6_1_xor2``
     - 45.1
     - 212.5
     - 138.3
   * - ``bank_low``
     - nand2
     - ``spare_spine_middle_3_nand2``
     - 13.4
     - 174.6
     - 116.7
   * - ``bank_high``
     - nand2
     - ``spare_bank6_0_nand2``
     - 22.1
     - 212.5
     - 113.8
   * - ``bank_equal``
     - nor2
     - ``spare_spine_east_3_nor2``
     - 16.5
     - 174.6
     - 113.8
   * - ``quiet``
     - oa21
     - ``spare_spine_middle_3_oa21``
     - 27.7
     - 154.9
     - 99.9
   * - ``other``
     - nand2
     - ``spare_spine_east_3_nand2``
     - 22.0
     - 154.9
     - 99.9
   * - ``row_set``
     - oa22
     - ``spare_spine_middle_7_oa22``
     - 6.7
     - 131.8
     - 91.0
   * - ``more``
     - ao21
     - ``spare_spine_middle_7_ao21``
     - 4.9
     - 131.8
     - 91.0
   * - ``config_sel``
     - oa21
     - ``spare_spine_east_3_oa21``
     - 6.8
     - 527.8
     - unconstrained
   * - ``config_4``
     - ao21
     - ``spare_spine_east_3_ao21``
     - 13.6
     - 173.2
     - 69.5

The slowest new path starts at a bank's uncorrectable flag and passes the
error flag, the port logic, a row mux, an XOR2 and the gathering gates to
the more register: 131.8 ps of setup slack at SS in the estimate. The
released path into more's D keeps its own logic and gains the OA22 and
AO21; the worst path through those two gates has the same 131.8 ps. Hold
has 69.5 ps or more at FF, so no hold buffer is needed. ``CONFIG``'s
select starts at the ring-clock address register, whose path to the read
data register is timed only as the bounded crossing (no hold check).

Wire: the 44 new nets add about 880 um, the half-perimeter of each net's
pins at the places of release 2.0's DEF (20 um on average, 74 um for the
port pair of the east side), and the 55 branches from existing nets about
1,480 um, each measured from the nearest pin of its net (27 um on average).
The longest branches, 71 and 74 um, take the lowest bank's bits to the
bank XOR2 in ``bank2_1`` and ``spine_east_0``, whose paths have over 170
ps to spare. So a fix through spares here is longer than the 50 um that
the cluster grid promises for one gate beside its net (section Spare
cells), because one function needs eleven clusters. The layout of the
release run has 2,417 um more wire than release 2.0's (runs record,
Release 2.1 metal-only ECO, section Release run).

Routing and checks
------------------

Only the touched nets lose their wires. The global router runs
incrementally on them and the detailed router routes them on M2 to M7;
nothing else moves, the fill stays, and the stock final and GDS steps run
on the result in release 2.1's flow folder (``make grade-spare-eco-gds``).
Sign-off runs on ``signoff/tre_1100_eco.toml``: the grade's locked limits,
the patched copy's bench at 0.909 ns, and a frozen check against release
2.0's DEF that keeps ports, pins, pin order, outline, base layers and the
clock tree. No spare flop is used, so every scan chain is release 2.0's.
The project's own checks (scan shift through every chain, the four-state
check, the withdrawn macro and the hand-off views read against release
2.0's abstract) run on the layout as for the other releases.

Compact derivative (releases 3.0 and 3.1)
=========================================

Release 3.0 is release 2.1's block, with ``CONFIG`` reading revision 1, at
the core clock of releases 1.0 and 1.1 in a shorter outline. Release 3.1 is
the same derivative with the issue window's admission of section Update
path (``eco/rtl_3_1.patch``, after release 2.1's patches), laid out again
from synthesis with the settings below. The switch
carries 256 copies, so the block's area counts 256 times. The width stays
release 1.0's (209.034 um), so that the header bus pins keep their x and
the stages still abut south to north, and the die may be at most 133.38 um
tall, at most 27,881 um^2. Every timing, port, layer and IR-drop limit is
release 1.0's, and the lookup latency stays at 7 cycles. It is a new
layout of the patched copy (release 1.1's patches, then release 2.1's and
release 3.1's) from synthesis at 1.0 ns, in a flow folder of its own (``make compact-gds``),
with the floorplan, grid, pin, spare and repair scripts of the earlier
releases and its own settings (``flow/tre_compact.mk``). Releases 1.0 to
2.1 stay as they are and rebuild to their released DEFs.

Measurements of release 1.0
---------------------------

We measured release 1.0's final layout before choosing the outline
(``make compact-measure`` and ``make compact-profile``, runs record,
Compact derivative, section Measurements). Cell area counts logic cells
without macros, taps and fill.

===================  ==========  ==========  =======
region               rows um^2   cells um^2  density
===================  ==========  ==========  =======
south strip          890         283         32%
each bank channel    660         99 to 163   17-26%
spine, west third    3,412       1,241       37%
spine, middle third  3,412       1,504       45%
spine, east third    3,412       1,469       43%
north strip          946         252         27%
===================  ==========  ==========  =======

- The spine is 51.96 um between the macro rows and holds 4,213 of the
  5,766 um^2 of logic. The channels hold 1,017 um^2 in 5,287 um^2 of rows.
- The busiest cross-section of the spine carries 1,359 horizontal wires
  (x = 170 um): 459 on M2, 580 on M4 (x = 75 um) and 358 on M6. The copy
  bus is over half of the wires at the middle (the read codes of the banks
  to the copy buffer, 380 wires, and the buffer back to the banks, 152),
  then the write bus (10%), the results (9%) and the key broadcast (6%).
  The header bus runs north and crosses no section.
- Tracks across the spine: M4 1,083 at 51.96 um, 767 at 36.84 um and 687
  at 33 um. Global routing keeps back a fifth of M4, so the busiest M4
  section would need 94% of the derated tracks of a 36.84 um spine, and
  more than all of them at 33 um, if nothing left the spine. M2 and M6 stay
  under 70% of their raw tracks.
- The global route's own usage by gcell (runs record, occupancy picture)
  is highest in the spine's west and east thirds and on M6 over the
  central macros. Its usage counts the grid's via pads as well, so it
  reads about twice the wire count and only shows where the spine is
  busiest.
- The map's 520 flops sit at the east end of the spine (x 149 to 195 um),
  beside the update path that reads them too, and the L1 select registers
  at x 123 to 145 um, not at the west end that section Bank rows and spine
  gives. The L2 broadcast registers sit at the west end (x 12 to 28 um).
- Worst paths by class at SS (func), with the length of the path through
  its pins: map read and bank select +60.7 ps (128 um), key broadcast to
  L3 +109.4 ps (138 um), SRAM read to L4 +159.6 ps, decode and compare
  +97.3 ps (117 um), result merge +69.0 ps (90 um), lookup inputs +218.7
  ps, result outputs +134.6 ps, update inputs +148.0 ps, ``update_ready``
  +107.6 ps, the ring-to-core crossing +50.7 ps (79 um, the worst path of
  the block), the header bus from H0 to H1 +462.5 ps (161 um) and to its
  outputs +103.6 ps. Scan shift has over 2.6 ns. Hold at FF is +7.1 ps at
  worst, on a scan path.

Outline
-------

We take the goal's outline and no less. It misses the requirements'
outline target, width 1.4 times the height at 52% starting utilization,
which at this width only release 1.0's outline meets. The miss is listed
with its figures in the pending list and checked in CI.

- Die (0, 0) to (209.034, 133.380) um, 27,881.0 um^2. The core keeps
  release 1.0's margins, (1.512, 1.080) to (207.522, 132.300) um: 486 rows
  of 0.27 um and 3,815 sites, 27,032.6 um^2.
- The floorplan reads 5,120 um^2 of cells (after the scan swap, 58 um^2 of
  spares aside) and 11,236 um^2 of macros, 60.5% of the core, against
  53.8% in release 1.0.
- The macro rows, their orientations and the snapping of each row to the
  nearest row boundary that puts the macro pins on M4 tracks are
  unchanged. The header strips are held at their least height (4.0 um)
  and the spine takes the rest (``TRE_SPINE_TARGET`` 39 um). The south row
  stays at y 6.48 um and the north row snaps down to 85.32 um. That
  gives a south strip of 5.40 um, a spine of 36.84 um (48.48 to 85.32 um)
  and a north strip of 4.98 um.

Every row that the outline loses is a spine row, since the strips are at
their least and the macro rows are fixed. The next smaller outline that
keeps the macro pins on M4 tracks is 2.16 um shorter (eight rows) and
would leave a 34.68 um spine, in which the busiest M4 section of release
1.0 would need 98% of the derated tracks. We stop at the goal,
because the first run at this outline already left 13 edges over the
derated capacity with release 1.0's settings, and the closure margin of
the smaller spine would go to detours in the spine.

What leaves the spine
---------------------

The channels and the strips have rows to spare (17 to 32% full), and the
spine must lose about 1,100 um^2 of logic to stay near release 1.0's 45%
at 36.84 um, and the wires of its busiest M4 section about a fifth to stay
within the derated tracks. We expect placement to move both, since every
unit that crowds the spine has its other end in a channel or a strip:

- The L3 slot muxes, key registers and mouth gates of each bank go into
  the channel mouth. The channel cap stays at 55% during global
  placement, which keeps the rows beside the pin columns below the
  density at which the pin columns' wires are blocked. The read flops stay
  fixed beside their macro pins.
- The copy buffer's read side and the result gathering move toward the
  channels they read.
- The header stages stay in the strips, whose rows at 4.98 and 5.40 um
  hold their flops and buffers.

The spine's edge strips, 6 um under each macro row, were held at 35% in
release 1.0 to keep the mouth logic from packing along them. In a spine of
36.84 um they are a third of the rows, so they may fill to 40%. Placement
aims its swelling at 0.70 of the derated capacity, a little before the
grade's 0.72, to spread the spine, where the map read, the lookup front end
and the migration engine meet the key broadcast and the update port's
wires cross the mouth of bank 3. Release 3.0 was laid out with 45% and
0.72, which leave release 3.1's netlist seven edges one track over the
derated capacity.

Pins
----

Ports and pin order are release 1.0's, and the pin script spreads each
edge's ports over the tracks of the spine, 2 um in from its edges:

- West: 268 pins on M4 at 0.096 um (two tracks), y 54.06 to 79.69 um. A
  pin moves by up to 13.97 um against release 1.0 (``result1_valid``).
- East: 193 pins on M4 at 0.144 um (three tracks), y 53.05 to 80.70 um. A
  pin moves by up to 16.80 um (``scan_out[7]``).
- South and north: the 513 header pins of each edge at release 1.0's x
  and layer (M5), the north ones at the new top edge.

The floorplan check in CI holds the header pins to release 1.0's x, layer
and edge, and every pin to its edge and order there.

Power grid
----------

The grid script is unchanged. Its straps are set by pitch, so the M9
straps keep their places and the M8 straps run 5.4 um apart over the
shorter core. The macros' stacks are those of release 1.0. Every M9 strap
is held at the rail, so the drop follows the current density: the same
power in a core 10.7% smaller gives about 0.46% / 0.893 = 0.52% per rail.
That is within the 2% limit but over the 0.5% that the integration note
keeps for the block (section What the pipe must provide), so sign-off's
figure at the workload's activity decides, and the note gives it.

Spare cells
-----------

The spare script of release 2.0 places clusters of nine gate functions,
both ties and a scan flop, each region within 25 um of every row point:
41 clusters, 369 gates and 42 flops, about 1.0% of the placed cells.

Routing
-------

The layer adjustments stay at 0.20 on M4 and 0.15 on M6, as in releases
1.0 and 2.0. Global routing runs with the grade's extraction-rule
estimates and reads the constraints again before each repair, and the
hold margin stays at 12 ps.

Timing classes that move
------------------------

We estimate each change from the length of the class's worst path at
about 1 ps per um of buffered wire at SS.

- Key broadcast to L3 and result merge: the spine's middle line moves
  from y 74.46 to 66.90 um, so each bank row is 7.56 um nearer it, and the
  north row 15.12 um nearer the south. The paths along the spine keep
  their length, so we expect no loss and up to 8 ps of gain.
- Map read and bank select: the path runs along the spine from the west
  port registers to the map and select at the east, and should keep its
  +60 ps, less any detour in the denser spine (we allow 20 ps). The same
  map bits feed the update port register and the update window (+81.3
  and +75.9 ps in release 1.0), which take the same loss. L1 can't take
  a second cycle, since a flip must apply to the very next lookup.
- The ring-to-core crossing, bounded by one core period, runs in the east
  end and should keep its +50 ps.
- Lookup and result ports: the west pins span 25.6 um instead of 38.5 um,
  which moves no pin by more than 12 um. The ports keep over 100 ps.
- Update ports and ``update_ready``: the east pins move by at most 14 um,
  with over 100 ps to spare.
- Header bus: each bit's path from H0 to H1 is 15.93 um shorter.
- Hold at FF: the clusters are denser, so more short paths need padding.
  The 12 ps margin and the grade's estimates stay. Release 1.0 lost 3.8 ps
  from the flow's +7.1 ps to sign-off's +3.3 ps, and we expect as much.

Scan
----

The scan script stitches the chains afresh. The core flops and the 42
spare flops give seven chains of 1,067 or 1,068 flops on ``clk`` (release
1.0: 1,053), and the ring chain holds 77. Chains 0, 3 and 7 end
inverted at their ``scan_out``, the others true; the chain report gives
each, and the scan shift check in ``make signoff`` shifts through every
chain of the final netlist.

The layout's own figures by class are in the runs record (Compact
derivative, section Timing by class).
