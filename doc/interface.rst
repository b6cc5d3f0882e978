=====================
tre interface
=====================

``tre`` takes two lookups per cycle on the west edge and returns their
results there seven cycles later. Entry writes arrive on a valid/ready
update port on the east edge, beside the register ring that programs the
map and starts migrations. The header-vector bus enters at the south edge
and leaves at the north edge two cycles later. The structure behind these
ports is in the plan, and the sections of the plan named below are part of
what a testbench or reference model needs.

Cycles are counted on ``clk`` unless the ring is meant. A transfer "in
cycle t" is sampled by the block at the rising edge that ends cycle t. An
output "in cycle t" changes after the edge that starts cycle t and is
sampled by the receiver at the edge that ends it.


Ports
=====

Every input is registered near its pin, through at most an enable or a 2:1
mux, except the ring inputs, which reach the ring node's output registers
through a few gates (see Register ring). Every output comes from a flop,
through at most one AND gate with the synchronized reset of its domain.
Drivers are ``BUFx2_ASAP7_75t_L`` and every output load is 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 5 6 9 14 38

   * - name
     - width
     - dir
     - edge
     - clock
     - budget (func)
     - meaning
   * - ``lookup0_valid``, ``lookup1_valid``
     - 1
     - in
     - west
     - ``clk``
     - 400 ps in
     - a lookup request on the port in this cycle
   * - ``lookup0_table``, ``lookup1_table``
     - 3
     - in
     - west
     - ``clk``
     - 400 ps in
     - logical table, 0 to 7
   * - ``lookup0_row``, ``lookup1_row``
     - 8
     - in
     - west
     - ``clk``
     - 400 ps in
     - row index, the same row in every way of the table
   * - ``lookup0_key``, ``lookup1_key``
     - 96
     - in
     - west
     - ``clk``
     - 400 ps in
     - search key
   * - ``result0_valid``, ``result1_valid``
     - 1
     - out
     - west
     - ``clk``
     - 450 ps out
     - the result of the port's lookup of seven cycles before
   * - ``result0_hit``, ``result1_hit``
     - 1
     - out
     - west
     - ``clk``
     - 450 ps out
     - 1 on a hit, 0 on a miss and whenever valid is 0
   * - ``result0_action``, ``result1_action``
     - 24
     - out
     - west
     - ``clk``
     - 450 ps out
     - action pointer of the winning way, 0 on a miss and whenever valid is 0
   * - ``update_valid``
     - 1
     - in
     - east
     - ``clk``
     - 550 ps in
     - an entry write is offered
   * - ``update_table``
     - 3
     - in
     - east
     - ``clk``
     - 550 ps in
     - logical table
   * - ``update_way``
     - 3
     - in
     - east
     - ``clk``
     - 550 ps in
     - way (descriptor slot) of the table
   * - ``update_row``
     - 8
     - in
     - east
     - ``clk``
     - 550 ps in
     - row index
   * - ``update_key``
     - 96
     - in
     - east
     - ``clk``
     - 550 ps in
     - key written to the row
   * - ``update_action``
     - 24
     - in
     - east
     - ``clk``
     - 550 ps in
     - action pointer written to the row, 0 empties the row
   * - ``update_ready``
     - 1
     - out
     - east
     - ``clk``
     - 450 ps out
     - the block takes an offered entry in this cycle
   * - ``ring_in_valid``
     - 1
     - in
     - east
     - ``ring_clk``
     - 4 ns in
     - a flit arrives
   * - ``ring_in_start``
     - 1
     - in
     - east
     - ``ring_clk``
     - 4 ns in
     - the flit is a header
   * - ``ring_in_data``
     - 16
     - in
     - east
     - ``ring_clk``
     - 4 ns in
     - flit contents
   * - ``ring_out_valid``
     - 1
     - out
     - east
     - ``ring_clk``
     - 4 ns out
     - a flit leaves
   * - ``ring_out_start``
     - 1
     - out
     - east
     - ``ring_clk``
     - 4 ns out
     - the flit is a header, 0 whenever valid is 0
   * - ``ring_out_data``
     - 16
     - out
     - east
     - ``ring_clk``
     - 4 ns out
     - flit contents, 0 whenever valid is 0
   * - ``header_in_valid``
     - 1
     - in
     - south
     - ``clk``
     - 500 ps in
     - a header vector arrives
   * - ``header_in_data``
     - 512
     - in
     - south
     - ``clk``
     - 500 ps in
     - header vector
   * - ``header_out_valid``
     - 1
     - out
     - north
     - ``clk``
     - 500 ps out
     - a header vector leaves
   * - ``header_out_data``
     - 512
     - out
     - north
     - ``clk``
     - 500 ps out
     - header vector
   * - ``clk``
     - 1
     - in
     - east
     - 
     - 1.0 ns period
     - core clock, 5.0 ns in shift mode
   * - ``rst_n``
     - 1
     - in
     - east
     - none
     - asynchronous, 1.0 ns max delay to its synchronizer
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - east
     - 
     - 10.0 ns period
     - ring clock, asynchronous to ``clk``, 5.0 ns in shift mode
   * - ``ring_rst_n``
     - 1
     - in
     - east
     - none
     - asynchronous, 1.0 ns max delay to its synchronizer
     - ring reset, active low
   * - ``scan_en``
     - 1
     - in
     - east
     - none
     - 0 in func, 1 in shift
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 8
     - in
     - east
     - ``clk``, bit 7 ``ring_clk``
     - 40% of the clock period in, in both modes
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - 8
     - out
     - east
     - ``clk``, bit 7 ``ring_clk``
     - 40% of the clock period out, in both modes
     - scan chain outputs, tied to 0 in the RTL

In shift mode both clocks have a 5.0 ns period, and the port budgets of
the table apply unchanged.

``BANKS`` is 8, as chosen after the first synthesis. A count of 7 or 9
changes no port.


Lookup and result
=================

The two lookup ports are valid-only. A request on port N in cycle t (with
``lookupN_valid`` 1) gets exactly one result on result port N, in cycle
t+7, for every request, with or without contention, updates, migration or
clearing. The result is valid for that one cycle. Results are never
reordered or dropped, except by a core reset (see Resets).

The lookup reads the descriptor of its table in the map version that is
active in cycle t+1. For each way w of that version that names a bank, it
reads row ``lookupN_row`` of the bank and corrects it (see the plan, section
Data organization and ECC). Way w hits when the row has no uncorrectable
error, its corrected key equals ``lookupN_key`` and its corrected action is
not 0. The result is:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - case
     - hit
     - action
   * - one or more ways hit
     - 1
     - action of the hitting way with the lowest way number
   * - no way hits, or the table names no bank
     - 0
     - 0
   * - port 1 under contention
     - 0
     - 0

Both ports naming one table in one cycle is contention. Port 0 is served as
usual. Port 1 gets a miss in cycle t+7, the contention counter is
incremented and the sticky contention flag is set. Lookups of two different
tables in one cycle never affect each other, so the block serves 2,000
lookups per 1,000 cycles when the key generator offers them.

Every bank read by a served lookup counts a corrected error if it found one,
and an uncorrectable error if it found one, whether or not the way hits.
Reads by the migration engine are not counted. A corrected row is not
written back, so every later read counts it again.


Update port
===========

A transfer is a rising edge of ``clk`` at which ``update_valid`` and
``update_ready`` are both 1. The fields are taken at that edge and need not
be held afterwards. ``update_ready`` is registered. It is 1 in cycle 1 after a core reset. It
falls when the skid buffer holds two entries, which happens only when the
entry ahead of them cannot move on, because the issue window is full or an
update is held for a flip. The update path never drops an entry for lack of
room.

An update writes one whole row, the 96-bit key and the 24-bit action under
SEC-DED, into way ``update_way`` of ``update_table`` at row ``update_row``.
An action of 0 empties the row, since such a row never hits. The way is
resolved through the map when the update enters the issue window, at the
earliest in cycle a+2 for an update accepted in cycle a. It is written to the
bank that the active version names in that slot and, if the inactive
version names a different bank there, to that bank as well, both in the
same cycle. An update to a way that names no bank in either version is
dropped and counted.

Updates of one row are written in the order they were accepted. Updates of
different tables can be written out of order.

Update visibility
-----------------

Let an update be accepted in cycle a and written in the bank slot of cycle
w (the cycle in which the macros take the write). A lookup presented in
cycle t reads its banks in the slot of cycle t+3. Then:

- w is at least a+4.
- A lookup of the same table, way and row returns the new entry if t+3 is
  after w, and the old entry otherwise. A lookup presented in cycle a+1 or
  earlier always returns the old entry.
- Once a lookup has returned the new entry, no lookup presented later
  returns the old one (contention misses aside), across a migration and its
  flip as well.
- When no earlier update is still in the update path (accepted and not yet
  written) and no flip of the table is being prepared, w is the first cycle
  from a+4 on such that no served lookup presented in cycle w-3 reads a
  target bank of the update (no lookup reads a bank that only the inactive
  version names). With the target banks free and the path empty, the
  earliest and latest write time are therefore both a+4.
- There is no latest write time. A table that is looked up in every cycle
  holds its updates to the banks that its active version names until the
  key generator leaves a cycle free (see Key generator obligation).
- During the drain before a flip, a double write of the table is written to
  the inactive bank only. A lookup returns it from the first lookup
  presented in the flip cycle F or later, and never before.

While a flip of the table is being prepared (see the plan, section Migration
engine), an update of that table is held before the issue window for at
most six cycles.


Header bus
==========

``header_out_valid`` and ``header_out_data`` in cycle t+2 equal
``header_in_valid`` and ``header_in_data`` of cycle t, provided that the
core is out of reset in cycles t, t+1 and t+2. Nothing is ever held back or
reordered. While ``header_out_valid`` is 0, ``header_out_data`` keeps its
last value (a vector in flight when a core reset starts can still reach the
data pins, with valid 0). Header vectors presented while the core is in
reset are ignored.


Resets
======

Each reset pin is synchronized in its own clock domain by a chain of two
flops, for assertion and for release alike. If ``rst_n`` is first sampled
low at the edge ending cycle k, the core is in reset from cycle k+2. If it
is then first sampled high at the edge ending cycle m, the core is in reset
up to cycle m+1, and cycle m+2 is cycle 1 after core reset. The ring reset
works the same way on ``ring_clk``.

``rst_n`` must stay low for at least 32 cycles of ``clk`` and
``ring_rst_n`` for at least 4 cycles of ``ring_clk``, with both clocks
running. The lower bound on ``rst_n`` lets the register crossing settle (see
Register crossing).

In every cycle in which the core is in reset, ``result0_valid``,
``result1_valid``, ``update_ready`` and ``header_out_valid`` are 0, and so
are the result hit and action pins. In every ring cycle in which the ring
node is in reset, ``ring_out_valid``, ``ring_out_start`` and
``ring_out_data`` are 0. In cycles k and k+1 the block still runs. Whatever
it accepts in them is lost with the rest of its state.

Core reset alone
----------------

- A lookup presented in cycle t gets its result only if the core is out of
  reset in every cycle from t to t+7. Lookups presented in reset are
  ignored.
- Updates in the path are lost. Every bank is cleared after the reset, so
  no entry written before it survives.
- The map is cleared: every slot of both versions holds 15, and version 0
  is active for every table.
- Every bank is cleared in cycles 1 to 256 after core reset, all eight at
  once. The clean mask reads all ones from cycle 257. Until a bank is clean,
  no descriptor write or command can name it.
- Counters, the contention flag, the result code, the migration state and
  pointer, and in release 1.1 ``ERR_LOG``, are reset to the values in the
  register map.
- The ring keeps running. A register access that the ring node has handed
  to the core and that was not completed before the reset is executed once
  after it, on the reset state. The node answers busy to new requests until
  then.

Ring reset alone
----------------

- The ring is broken at this node. No flit leaves while the node is in
  reset, and flits that arrive then, or that the node holds, are lost. The
  master repeats frames that do not come back complete.
- The read buffer is emptied and the node's half of the register crossing
  returns to idle.
- The core keeps running: lookups, updates, a migration and the clear
  engine carry on. A register access already handed to the core completes
  there, and its read data is discarded.
- In release 1.1, ``ERR_LOG`` keeps its value and goes on logging.

First cycle after each reset
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - access in cycle 1 after reset
     - outcome
   * - lookup, after core reset
     - a miss in cycle 8, since the map is empty
   * - update, after core reset
     - ``update_ready`` is 1, the update is accepted and dropped (no way
       names a bank), and the dropped counter reads 1
   * - header vector, after core reset
     - passed to ``header_out`` two cycles later
   * - register access pending across a core reset
     - executed once in the core on the reset state
   * - header flit, after ring reset
     - handled as usual and forwarded one ring cycle later
   * - data flit, after ring reset
     - dropped, since no header came before it in this node
   * - fetch, after ring reset
     - status error (empty read buffer, no read outstanding)
   * - write or read request, after ring reset
     - status done, since the crossing is idle after the 4-cycle reset
   * - read of ``ERR_LOG`` executed in cycle 1 after core reset (release
       1.1)
     - 0x0000, since no lookup can reach its event cycle before cycle 7
   * - read of ``ERR_LOG``, first access after ring reset alone (release
       1.1)
     - the value it held before the ring reset, with more set by later
       errors, or as cleared by a write that the node had already handed to
       the core


Register ring
=============

The ring carries 16-bit flits on ``ring_clk``. A frame is a header flit
(``valid`` 1, ``start`` 1) followed in the next ring cycle by one data flit
(``valid`` 1, ``start`` 0). Frames pass every node and return to the ring
master. Nodes never create frames and answer requests in place.

Header flit:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - values
   * - 15
     - response
     - 0 request, 1 response
   * - 14:13
     - opcode (request)
     - 0 read request, 1 write, 2 fetch, 3 reserved
   * - 14:13
     - status (response)
     - 0 done, 1 busy, 2 not ready, 3 error
   * - 12:6
     - hop count
     - number of nodes still to pass before the addressed one
   * - 5:0
     - address
     - register address in the addressed node

The data flit carries the write data of a write, the read data of a
completed fetch, and is ignored in a read request.

Node behaviour
--------------

The node has a latency of one ring cycle: every flit it forwards leaves in
the ring cycle after the one in which it arrived. For each arriving flit:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - arriving flit
     - flit leaving in the next ring cycle
   * - none (``ring_in_valid`` 0)
     - none
   * - header, response bit 1
     - the same header
   * - header, request, hop count h greater than 0
     - the same header with hop count h-1
   * - header, request, hop count 0
     - a response header for this node (table below), hop count 0
   * - data flit right after a header
     - the same data flit, or the buffered read data for a completed fetch
   * - data flit not right after a header
     - none (the flit is dropped)

A request header that arrives with hop count 0 is addressed to this node. Its
status is decided from the node's state when the header arrives, and its
action starts when the data flit arrives in the next ring cycle. A header
that is not followed by its data flit starts nothing. It has already been
forwarded, so the master receives an incomplete response and repeats the
frame.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - opcode
     - condition when the header arrives
     - status
     - action on the data flit
   * - write
     - crossing idle
     - done
     - write the data to the address in the core
   * - write
     - crossing busy
     - busy
     - none
   * - read request
     - crossing idle
     - done
     - read the address in the core. The buffer holds an outstanding
       read, then the data
   * - read request
     - crossing busy
     - busy
     - none
   * - fetch
     - read data in the buffer
     - done
     - the data flit is replaced by the buffered data and the header's
       address by the buffered read's address. The buffer is emptied
   * - fetch
     - read outstanding
     - not ready
     - none
   * - fetch
     - buffer empty and no read outstanding
     - error
     - none
   * - reserved
     - any
     - error
     - none

The crossing is idle when the node's request to the core is low and the
core's acknowledge, as seen on ``ring_clk``, is low. It becomes busy in the
ring cycle after a data flit starts an access and stays busy for five ring
cycles, so a second frame sent right behind the first to the same node is
answered busy. A read request
discards buffered data that was not fetched.

"Done" on a write or read request means that the node took the access, not
that the core accepted it. The outcome of a descriptor write or command is
read afterwards from the status register. Every access is executed in the
core in the order the node took it.

The master retries a frame answered busy or not ready, and repeats the read
request after a fetch answered error. It repeats any frame that comes back
incomplete or not at all. A request that comes back as a request addressed
no node. Every write may be repeated safely: a repeated MIGRATE is rejected
(engine busy while the first runs, bank owned after it), a repeated FLIP
flips between two equal versions, and every other write gives the same
state.

Register crossing
-----------------

A node access crosses to ``clk`` through a four-phase request and
acknowledge handshake, with the address, write data and write flag held
steady by the ring side while the request is high, and the read data held
steady by the core side while the acknowledge is high.

- Ring side: it raises the request only when idle, lowers it when it sees
  the acknowledge high (taking the read data), and is idle again once it
  sees the acknowledge low.
- Core side: when it sees the request high and its acknowledge is low, it
  executes the access once and raises the acknowledge. When it sees the
  request low, it lowers the acknowledge.
- A reset of either side returns that side to its idle level, and each side
  waits for the other's idle level before it starts again. A request still
  high when a core reset ends is therefore executed once after the reset, on
  the reset state, whether or not it was executed before.

If the ring edge that takes an access's data flit falls in core cycle c, the
core executes the access in cycle c+2, or in c+3 when the request
synchronizer samples the request as it rises. With the clocks of section
Ports, a header that arrives in the five ring cycles after that data flit is
answered busy, and a later one finds the crossing idle.


Register map
============

Registers are 16 bits wide. Reads of unlisted addresses return 0 and writes
to them, or to read-only registers, are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00 to 0x1F
     - ``DESC``
     - rw
     - 0xFFFF
     - address bits 4:2 table, bit 1 version, bit 0 half. Half 0 holds slots
       0 to 3 and half 1 slots 4 to 7, four bits each, the lowest slot in
       bits 3:0. A slot holds a bank number, or 15 for an unused way. Only
       the inactive version can be written.
   * - 0x20
     - ``ACTIVE``
     - r
     - 0x0000
     - bit t is the active version of table t
   * - 0x21
     - ``COMMAND``
     - rw
     - 0x0000
     - 15:14 command (1 MIGRATE, 2 FLIP), 9:6 dst, 5:3 way, 2:0 table. A
       write starts the command, a read returns the last value written.
   * - 0x22
     - ``MIG_STATUS``
     - r
     - 0x0000
     - 15:12 result code of the last descriptor write or command, 11:9
       engine state (0 idle, 1 wait, 2 copy, 3 drain), 8:0 copy pointer (0
       to 256, set to 0 by an accepted MIGRATE and kept until the next one,
       so 256 after a migration; a FLIP leaves it)
   * - 0x23
     - ``MIG_TARGET``
     - r
     - 0x3FC0
     - of the last accepted MIGRATE: 13:10 dst, 9:6 src, 5:3 way, 2:0
       table
   * - 0x24
     - ``FLAGS``
     - rw
     - 0x0000
     - bit 0 sticky contention flag, cleared by writing 1
   * - 0x25
     - ``CLEAN``
     - r
     - 0x0000
     - bit b is 1 when bank b is clean
   * - 0x26
     - ``OWNED``
     - r
     - 0x0000
     - bit b is 1 when a version of some table names bank b
   * - 0x27
     - ``CONFIG``
     - r
     - BANKS, plus 0x0010 in release 2.1
     - 3:0 number of banks; 7:4 revision, 0 in releases 1.0, 1.1 and 2.0
       and 1 in release 2.1 (section Error location register); 15:8 read 0
   * - 0x28
     - ``CNT_CORRECTED``
     - rw
     - 0x0000
     - corrected errors on lookup reads
   * - 0x29
     - ``CNT_UNCORRECTABLE``
     - rw
     - 0x0000
     - uncorrectable errors on lookup reads
   * - 0x2A
     - ``CNT_CONTENTION``
     - rw
     - 0x0000
     - cycles with contention
   * - 0x2B
     - ``CNT_DROPPED``
     - rw
     - 0x0000
     - updates dropped because their way names no bank
   * - 0x2C
     - ``ERR_LOG``
     - rw
     - 0x0000
     - release 1.1 and later (section Error location register): 15 valid,
       14 more, 11:8 bank, 7:0 row of the first uncorrectable error; 13:12
       read 0. A write of any value clears it. Release 1.0 reads 0 here.

The four counters are 16 bits wide and stop at 0xFFFF. A write of any value
clears a counter. In a cycle in which several banks report an error, the
counter adds their number. ``CLEAN`` and ``OWNED`` use bits ``BANKS``-1 to 0.

Each counter takes the events of one cycle, its event cycle, and adds them
at the end of the next cycle. The event cycle of an error counted by
``CNT_CORRECTED`` or ``CNT_UNCORRECTABLE`` is t+6 for a lookup presented in
cycle t (its L5 cycle, plan section Lookup pipeline); that of a contention
is t+2; that of a dropped update is the cycle in which it leaves U1 (plan
section Update path). A clearing write is executed in some core cycle a
(section Register crossing) and clears at the end of a. It meets the
events of cycle a-1, whose addition falls on that same edge: the clear
wins and they are lost. Events of cycle a are added to the cleared count
at the end of a+1. For the error counters this means: a clearing write in
cycle a takes off the errors of lookups presented up to cycle a-7 and
counts those of lookups presented from cycle a-6 on. The same holds in
release 1.0. The contention flag is set at the end of the cycle after a
contention's event cycle, when the counter adds it, but where a write that
clears the flag meets that setting, the flag stays set.
A bank is owned from the write or command that names it until the write or
flip that leaves no version naming it. It is clean from the end of its clear
until it is named again.

Error location register
-----------------------

Release 1.1 adds ``ERR_LOG`` at 0x2C, so that software that sees
``CNT_UNCORRECTABLE`` rise can find the damaged entry and rewrite it
through the update port. Release 1.0 has no such register and reads 0
there, like any unlisted address.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 15
     - valid
     - an uncorrectable error was logged since the last clear or core reset
   * - 14
     - more
     - a further uncorrectable error arrived while valid was 1, or several
       banks reported one in the cycle that was logged; in release 2.1 a
       further error counts only at another bank or row (section Release
       2.1: more names another location)
   * - 13:12
     - (none)
     - read 0
   * - 11:8
     - bank
     - bank of the logged error, 0 to ``BANKS``-1
   * - 7:0
     - row
     - row of the logged error, the row that the lookup read in that bank

- The events are those that ``CNT_UNCORRECTABLE`` counts: a lookup read
  whose codeword has an uncorrectable error, in the bank that its table's
  way named. Copy reads of a migration and clear writes are not logged.
- The error of a lookup presented in cycle t is logged at the end of cycle
  t+6, its event cycle, so ``ERR_LOG`` holds it from cycle t+7, the cycle of
  its result. ``CNT_UNCORRECTABLE`` counts it one cycle later.
- While valid is 0, the first cycle with an error loads valid 1, the bank
  and the row. When several banks report an error in that cycle, the
  lowest-numbered bank is logged with its row, and more is set.
- While valid is 1, later errors change nothing but more, which they set
  (in release 2.1, only those at another location: section Release 2.1:
  more names another location). Bank and row stay those of the first error.
- A write of any value, executed in core cycle a, clears the register at
  the end of a. An error in that same cycle a is kept: the register ends
  the cycle holding that error as the first after the clear (valid 1, more
  0 unless several banks reported one in cycle a). Errors of earlier cycles
  are cleared with the register. With the counters' rule above, a clearing
  write in cycle a therefore removes, from ``ERR_LOG`` as from
  ``CNT_UNCORRECTABLE``, exactly the errors of lookups presented up to cycle
  a-7.
- A core reset clears it (valid, more, bank and row all 0). A ring reset
  alone leaves it. A read returns the value held in the cycle in which the
  core executes the read, through the same crossing and read buffer as
  every other register.

Software finds the damaged entry as follows. It polls ``ERR_LOG`` rather
than the counter, since the two are cleared by separate accesses and an
error between those accesses is in one and not the other. When valid is 1,
it reads the descriptors to find the table and way whose active version
names the logged bank, rewrites that entry through the update port, waits
until the write has been made (plan section Update path), and then clears
``ERR_LOG``. In releases 1.1 and 2.0, more does not tell a second damaged
row from the logged row read again, so a row that keeps being looked up sets
more until it is rewritten. In release 2.1 it does: more set means that an error was
seen at some other location, which may need the same procedure after this
one (a way that a MIGRATE moved reports its damaged row at the dst bank,
another location).

- The bank is the bank that the lookup read. A MIGRATE copies codewords
  with their errors, so if the way moved after the error was logged, the
  damaged codeword is now at the same row of the migration's dst
  (``MIG_TARGET``) and the logged bank may be named by no table. Software
  that finds the logged bank unowned takes table and way from ``MIG_TARGET``
  when its src is the logged bank. Otherwise the log no longer locates the
  entry, and the row is logged again when it is next looked up in its new
  bank.
- A write that the master repeats (section Register ring) clears the
  register twice, and an error logged between the two executions is lost
  from ``ERR_LOG``, as its count is from a repeated counter clear. It is
  logged again at its row's next lookup.
- Release 1.0 reads 0 at 0x2C, the same as an empty log in 1.1. ``CONFIG``
  does not tell releases 1.0, 1.1 and 2.0 apart: all three read revision 0
  in bits 7:4. Release 2.1 reads revision 1 there.

Release 2.1: more names another location
----------------------------------------

Release 2.1 changes one rule of ``ERR_LOG``: while valid is 1, an
uncorrectable error of a later cycle sets more only when it is at a bank or
a row other than the logged one, or when several banks report one in that
cycle. A lookup that reads the logged row of the logged bank again, alone
in its cycle, leaves more as it is. The location of an error is the bank
that the lookup read and the row it read there, as logged; all four bits of
the bank field and all eight of the row are compared. Everything else is as
in release 1.1: the event cycle (t+6, so more changes at the end of t+6 and
reads changed from t+7), the first cycle's rule (several banks: lowest bank
logged, more set), the clear, the clear-and-error cycle, core reset and ring
reset. Software tells release 2.1 from the others by ``CONFIG`` bits 7:4,
which read 1 (the register reads 0x0018 at eight banks, 0x0017 at seven and
0x0019 at nine).

Outcome of an event cycle e, with valid 1 and no clearing write executed in
e, where L is the logged bank and row:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - errors reported in cycle e
     - release 2.1: more at the end of e
     - releases 1.1 and 2.0
   * - none
     - unchanged
     - unchanged
   * - one bank, at L (the logged row read again)
     - unchanged
     - set
   * - one bank, the logged bank at another row
     - set
     - set
   * - one bank, another bank at the logged row
     - set
     - set
   * - one bank, another bank and another row
     - set
     - set
   * - several banks, one of them at L
     - set
     - set
   * - several banks, none at L
     - set
     - set

Where the rules meet:

- Clear in the cycle of a repeat. A clearing write executed in cycle e
  clears the register at the end of e, and an error of e is kept as the
  first after the clear, as in release 1.1. So an error at L in e ends with
  valid 1, bank and row L, and more 0 (more 1 if several banks reported one
  in e). The comparison with L plays no part in that cycle.
- Repeat in the first cycle after a clear. A write executed in cycle a
  leaves valid 0 from a+1. An error at the old L in a+1 is then a first
  error: valid 1, bank and row L, more 0 unless several banks reported one.
  If an error was kept in a (the clear-and-error cycle), that error is L,
  and an error at L again in a+1 leaves more 0.
- Several banks, one at L. More is set, whatever the other banks are.
- First cycle. While valid is 0 nothing is compared: the first cycle with
  an error logs the lowest bank with its row, and more is 1 exactly when
  several banks reported one.
- Core reset. Valid, more, bank and row read 0 from the first cycle after
  the reset; the first later error is a first error. A read of ``ERR_LOG``
  executed in cycle 1 after a core reset returns 0x0000, and one of
  ``CONFIG`` returns the revision with the bank count.
- Ring reset alone. ``ERR_LOG`` keeps its value and goes on logging by the
  rule above.
- ``BANKS`` 7 and 9. The rule is the same; the bank field holds every bank
  number (0 to 6, or 0 to 8), and the compared bank is all four bits.
- A MIGRATE that moves the logged row's way makes the row's next error an
  error at the dst bank: another bank, so more is set.

Result codes
------------

Every write to ``DESC`` or ``COMMAND`` sets the result code. A rejected write
or command changes nothing else.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - code
     - name
     - meaning
   * - 0
     - done
     - accepted
   * - 1
     - active version
     - descriptor write to the active version of the table
   * - 2
     - table busy
     - descriptor write or FLIP for a table with a migration or flip in
       progress
   * - 3
     - bad bank
     - a bank number from ``BANKS`` to 14
   * - 4
     - bank twice
     - a bank named in two slots of the version written
   * - 5
     - bank owned
     - a bank owned by another table, or for MIGRATE a dst owned by any
       table
   * - 6
     - bank not clean
     - a bank newly named that is not clean
   * - 7
     - slot moved
     - a bank that the table names already (in either version) placed in
       another slot
   * - 8
     - way unused
     - MIGRATE of a way whose active slot is 15
   * - 9
     - no dst
     - MIGRATE with dst 15
   * - 10
     - versions differ
     - MIGRATE of a table whose two versions differ
   * - 11
     - engine busy
     - MIGRATE while a migration or flip is in progress, or FLIP while the
       engine serves another table
   * - 12
     - bad command
     - command code 0 or 3

Codes 13 to 15 are unused. When several checks fail, the first in the
following orders is reported:

- Descriptor write: 1, 2, 3, 4, 7, 5, 6. Checks 3 to 6 apply to every slot
  of the written half that is not 15. Check 4 looks at all eight slots of the
  version after the write. A bank is newly named when neither version of
  the table names it before the write.
- MIGRATE(table, way, dst): 11, 10, 8, 9, 3, 5, 6.
- FLIP(table): 2, 11.
- Any command code other than 1 or 2: 12.

An accepted descriptor write that leaves a bank named by no version of any
table releases that bank, and it is cleared (see the plan, section Clean
banks and the clear engine).


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - lookup and update on one row
     - see Update visibility
   * - two updates on one row
     - written in the order accepted
   * - updates of different tables
     - the order is free. An update waiting on a busy table does not hold
       back the others until four wait at once (from release 3.1; releases
       1.0 to 3.0 refuse every other offer while three wait)
   * - update and copy on one row
     - the copy never overwrites an update. After the flip the way holds the
       last update accepted before it, or a later one
   * - update of a table whose flip is being prepared
     - held before the issue window for at most six cycles, then written
       through the new version
   * - flip against lookups in flight
     - if the flip is at the edge that ends cycle F, lookups presented before
       cycle F use the old version and those from F on the new (see the
       plan, section Migration engine). A migration gives both versions the
       same content, so results do not change at the flip
   * - two ports on one table in one cycle
     - contention, see Lookup and result
   * - two ports on different tables in one cycle
     - both served
   * - an update to a busy table (looked up in every cycle)
     - waits in the issue window until a cycle in which no lookup reads its
       target banks
   * - MIGRATE or FLIP during a migration
     - MIGRATE: engine busy. FLIP of the migrating table: table busy. FLIP of
       another table: engine busy
   * - descriptor write during a migration
     - for the migrating table: table busy (or active version). For another
       table the usual checks, with src and dst owned by the migrating
       table
   * - descriptor write or command naming a bank being cleared
     - bank not clean. The checks use the clean mask of the core cycle that
       executes the access. The end of a clear is only bounded (plan,
       section Clean banks and the clear engine), so an access executed
       within those bounds gets either bank not clean or the outcome of the
       other checks, as if the bank were clean
   * - update resolved to a bank that is then released
     - written before the clear of that bank starts
   * - two register frames back to back to this node
     - the second is answered busy
   * - core reset alone, ring reset alone
     - see Resets
   * - an access in the first cycle after each reset
     - see First cycle after each reset
   * - header vectors against anything else
     - independent


Key generator obligation
========================

An update is written only in a cycle in which no lookup reads its target
banks. A table that is looked up in every cycle therefore
starves its own updates, and once four such updates wait in the issue window
the update port stops for every table. A migration copies one row of its
source bank per free cycle of that bank. The key generator must leave a
cycle without a lookup of a table for each update of that table it expects
to see written, and one for each row of a migration.
