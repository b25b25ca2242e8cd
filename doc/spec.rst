Warpath-WCB specification
=========================

Warpath-WCB is the write-combining buffer of one CXL 3 root port. The mesh stop
sends it uncacheable and streaming writes, which it merges into 64-byte line
entries and drains to the device on the M2S RwD channel. The device sends
back-invalidate snoops (BISnp), which search the buffer. A snoop
that finds its line closes the entry, drains it ahead of other lines and is
answered with a BIRsp once the line has left on RwD. A snoop that finds nothing
is answered at once.

The block is one flat level in ASAP7 with the top module ``wcb``. The base
revision runs at 870 MHz and the ECO revision at 900 MHz, and release 2.0 adds
a speed grade at 1 GHz (see `Release 2.0`_). Because the ECO may only resize,
swap, add or move cells, the RTL is pipelined for 900 MHz from the first
synthesis. The ports, transfers, register map and the rules that can be seen at
the ports are given in the Warpath-WCB interface specification. This document
describes the design behind them.


Normal operation
----------------

In each cycle the block takes one write, searches one snoop and drains one
line. That is 64 bytes a cycle, or 57.6 GB/s at 900 MHz.

- A write is registered in a two-slot skid buffer. In the next cycle it
  searches the match array. If an open entry holds its line, the write merges
  into it. If no entry holds the line, it allocates a free entry. Its data,
  byte mask and byte parity are written into the macros at the next edge.
- An entry stays open to collect further writes to its line. It closes when
  its eight 8-byte chunks have each been filled by a single write, when a snoop
  hits it, when its age reaches the timeout, on a flush, or to keep eight
  entries free.
- A closed entry waits in the drain order. The drain reads the line from the
  macros, checks parity and sends it on RwD, as MemWr when all 64 bytes were
  written and as MemWrPtl otherwise. The entry is freed at its RwD handshake.
- A snoop is registered and searched in the next cycle, against the match
  array and against the writes still in the mesh skid buffer. A miss is
  answered one cycle later. A hit takes a slot in the hit tracker, which sends
  the BIRsp after all lines that the snoop found have left on RwD.

Entry count is the parameter ``ENTRIES`` (even, 96 to 128, default 96). It was
set after the first synthesis, as derived under `Sizes and margins`_.


Units
-----

Each unit is one module in one file. Macros, clock gates and synchronizers sit
behind wrappers. Cell and flop figures are the plan's estimates at 128 entries.
The measured figures are under `Sizes and margins`_.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - unit
     - job
     - estimate
   * - ``wcb_match``
     - match array (line address, state, chunk-full bits, age and flags of
       each entry), write search, snoop search, allocation, state update,
       timeout tick
     - 25,000 cells, 7,800 flops
   * - ``wcb_order``
     - drain vectors with rotating priority encoders, D0 select, drain
       pacing counter, hit tracker (response slots, owed masks)
     - 4,000 cells, 1,300 flops
   * - ``wcb_mesh_in``
     - two-slot mesh skid buffer, so that ``mesh_wr_ready`` comes from a flop
     - 1,250 flops
   * - ``wcb_write_path``
     - byte parity, W2 registers near the macros, masked write words for the
       data, mask and parity macros, error injection
     - 2,500 cells, 660 flops
   * - ``wcb_store``
     - 20 macro wrappers in two banks
     - 20 macros
   * - ``wcb_drain``
     - D0 to D2 read pipeline, bank select, parity check, five-line RwD output
       queue
     - 8,000 cells, 3,800 flops
   * - ``wcb_snoop``
     - BISnp input register, miss queue, BIRsp register, response pacing
       counter, ``bisnp_ready``
     - 1,000 cells, 150 flops
   * - ``wcb_regs``
     - APB4 registers in the ``pclk`` domain, configuration copy and error
       record crossings
     - 2,000 cells, 400 flops
   * - ``wcb_sram_64x64``, ``wcb_clock_gate``, ``wcb_sync``,
       ``wcb_reset_sync``
     - wrappers for the macro, the ICG cell, the two-flop synchronizer and the
       reset synchronizer
     -

The match array is the hardest unit and is written first.


Entries
-------

Each entry holds the following.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - field
     - bits
     - meaning
   * - line
     - 40
     - line address, bits [45:6] of the byte address
   * - state
     - 2
     - FREE, OPEN, CLOSED or READING
   * - chunk_full
     - 8
     - bit k is set when one write enables all eight bytes of chunk k (bytes
       8k to 8k+7)
   * - age
     - 8
     - timeout ticks since allocation, saturating at 255
   * - hit
     - 1
     - a snoop hit the entry, so it drains first
   * - promoted
     - 1
     - a write waits for the entry, so it drains before other closed entries

The tag of an owed BIRsp is not kept in the entry. It lives in the hit tracker,
which keeps an owed mask per entry (see `Hit tracker`_). The written-byte mask
is kept only in the mask macro, whose read port serves the drain. That is why
a line written in pieces smaller than a chunk is closed by the timeout or for
space, and never by its content.

At most one live entry (OPEN, CLOSED or READING) holds a given line. A snoop
therefore hits at most one entry per line.

States and transitions
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - from
     - to
     - cause
     - edge
   * - FREE
     - OPEN
     - a write allocates the entry in W1
     - W1 update
   * - FREE
     - CLOSED
     - a write allocates the entry in W1 and fills all eight chunks, or the
       write is owed to a snoop (hit set)
     - W1 update, queued one edge later
   * - OPEN
     - CLOSED
     - a merge fills the last chunk
     - W1 update, queued one edge later
   * - OPEN
     - CLOSED
     - snoop hit (hit set), timeout, flush, or closing for space
     - update edge, queued at once
   * - CLOSED
     - CLOSED
     - a snoop hit sets hit, a write that finds the entry sets promoted
     - update edge
   * - CLOSED
     - READING
     - D0 selects the entry
     - D0 edge
   * - READING
     - FREE
     - RwD handshake of the line
     - handshake edge

An entry is "queued" when it is in one of the drain vectors. An entry that the
write path closes joins its vector one edge after W1 (at the W2 edge), which
keeps its read two edges clear of its last macro write. The age counts only
while the entry is OPEN. The hit and promoted flags are cleared when the entry
is freed.

Closing rules
~~~~~~~~~~~~~

- Chunk-full. The entry closes in the W1 update of the write that sets the last
  chunk-full bit. A single write with all 64 byte enables closes its entry at
  once.
- Snoop hit. See `Hit tracker`_.
- Timeout. A free-running counter gives a tick every 16 ``clk`` cycles. At
  each tick the age of each OPEN entry counts up by one (saturating at 255).
  Allocation resets the age, and merges do not. An OPEN entry closes in the
  first update in which its registered age is at least ``CTRL.TIMEOUT``.
  ``TIMEOUT`` = 0 disables the timeout. After a core reset the timeout is also
  disabled until the configuration copy has arrived (see `Resets`_).
- Flush. The flush request closes all entries that are OPEN after the update of
  the cycle in which it arrives.
- Space. In each cycle in which fewer than eight entries are FREE (counted on
  the registered state), the first OPEN entry at or after the allocation
  pointer closes. Allocation is circular, so this entry is roughly the oldest.

A write merged or allocated in the same update as a timeout, flush or space
close goes into the closing line.


Ordering rules
--------------

These rules keep the buffer coherent with the device. Their port-level
consequences are listed in the interface specification.

- Writes pass W1 in the order they were accepted. A write that waits holds
  the one behind it.
- A write that finds its line CLOSED waits until that entry is FREE, and sets
  the entry's promoted flag so that the wait is short. A write that finds its
  line READING waits the same way. It then allocates a new entry, so two RwD
  transfers of one line leave in the order of their writes.
- A write with no free entry waits.
- A snoop is ordered after every write accepted on the mesh port at the same
  edge or earlier. S1 compares the snoop with the match array and with both
  mesh skid slots. A skid write that matches counts as an owed line (see
  `Hit tracker`_).
- When the write in W1 and the snoop in S1 have the same line (for a block
  snoop, the same masked line), the write waits one cycle. The snoop sees the
  buffer as it was before the write and owes the write through its skid slot.
  The write then sees the snoop's effect.
- The RwD handshake and the snoop search are resolved in one update of the
  match array. An entry whose handshake happens in the cycle of the search does
  not count as a hit, so a snoop that meets a line as it leaves is answered as
  a miss.
- A BIRsp for a hit is sent only after the RwD handshakes of all lines that
  the snoop owes. BIRsp order is otherwise free, because responses carry tags.


Drain order and pacing
----------------------

``wcb_order`` keeps three vectors over the entries. Each has its own rotating
priority encoder whose pointer moves past the entry it last selected.

- hit vector: queued CLOSED entries with the hit flag
- promoted vector: queued CLOSED entries with the promoted flag and no hit
- closed vector: the other queued CLOSED entries

In D0 the select takes the first non-empty vector in that order. It never
selects the entry held in the W2 registers (``w2_valid``, ``w2_entry``), and it
selects only when ``sel_room`` says the RwD output queue has
room for the read (see `Pipeline`_). Drain order between different lines is
otherwise free. A flush or timeout may queue many entries in one cycle.

Two counters keep both ports moving when snoops hit.

- Drain pacing. The counter counts starve events, cycles in which D0 selected
  a hit entry while the promoted or closed vector held a selectable entry. It
  restarts at zero when D0 selects a promoted or closed entry. When a starve
  event in the D0 cycle that ends at edge e finds the count at
  ``PACE_LIMIT`` - 1, ``pace_drop`` is set at e, ``bisnp_ready`` is 0 in the
  cycle after edge e+1, and the counter restarts at zero. The hit line
  selected at e reaches its RwD handshake at edge e+4 at the earliest. Drops therefore come exactly ``PACE_LIMIT`` starve events
  apart for as long as hits keep taking the drain ahead of a waiting line. A
  stalled RwD with no hits never drops ``bisnp_ready``. The limit is 8 in
  releases 1.0 and 1.1, where a 3-bit counter restarts by rolling over, and 9
  in release 1.2, where the counter has four bits and restarts explicitly.
  Without that restart the count would run on from 9 to 15 and wrap after the
  first drop, and the next drop would come 16 events later.
- Response pacing. The counter counts cycles in which a miss was loaded into
  the BIRsp register while a hit response was ready. It restarts when a hit
  response is loaded. When it reaches 8, ``bisnp_ready`` drops for one cycle
  and the counter restarts. With the parameter ``PACE_HOLD`` set (release
  1.1), the counter stops at 7 and ``bisnp_ready`` stays low from then until
  a hit response is loaded. The one-cycle pause can fall where the BIRsp
  register cannot load. With ``birsp_ready`` high at every second edge and a
  miss every cycle, the miss queue is then never empty at a load and the hit
  waits for good. Holding the port lets the queue drain, and the hit goes
  next. The counter forces some hit response to be loaded, not the one that
  waits longest. Only with the turn order of release 2.1 (see `Handshake and
  response`_) does it bound the wait of each response.

With no hits neither counter moves, and the snoop port takes one snoop a cycle.


Pipeline
--------

Edge 0 is the clock edge at which the input handshake completes. A stage is
named by the cycle that ends at its edge. Stage W2, for example, is the cycle
between edges 1 and 2. An entry can be selected in the cycle after the edge at
which it is queued. The drain edges count from the edge n at which the entry
is queued.

.. list-table::
   :header-rows: 1
   :widths: 10 10 62 18

   * - path
     - stage
     - work
     - ends at edge
   * - write
     - W0
     - handshake, write registered in a mesh skid slot
     - 0
   * - write
     - W1
     - search, merge or allocate, chunk-full and state update. Beside it,
       byte parity of the skid head. The W2 registers near the macros take
       valid, entry, allocate flag, data, byte enables and parity.
     - 1
   * - write
     - W2
     - macro write from the W2 registers
     - 2
   * - snoop
     - S0
     - handshake, snoop registered in the BISnp input register
     - 0
   * - snoop
     - S1
     - search of match array and skid slots, slot allocation, state update.
       A miss enters the miss queue.
     - 1
   * - snoop
     - S2
     - miss loaded into the BIRsp register, ``birsp_valid``
     - 2
   * - drain
     - D0
     - select, read entry registered
     - n+1
   * - drain
     - D1
     - macro read
     - n+2
   * - drain
     - D2
     - bank output captured (D2 registers)
     - n+3
   * - drain
     - D3
     - parity check, poison and opcode, written into the RwD output queue.
       ``rwd_valid`` when the line is at the queue head.
     - n+4

A snoop hit is queued at edge 1 and reaches ``rwd_valid`` at edge 5, and its
RwD handshake is at edge 6 at the earliest. A miss reaches ``birsp_valid`` at
edge 2. The limits that apply at the ports are in the interface
specification.

Hazards and how they are closed:

- Write before read. A read of an entry must come after its last macro write.
  Writes merge only into OPEN entries and the drain reads only CLOSED ones. An
  entry that closes in the same update as a merge (timeout, flush, space) is
  queued at edge 1. Selected in the next cycle, it would be read at edge 3, one
  edge after the merge reaches the macros at edge 2. D0 also skips the entry
  held in the W2 registers, and an entry closed by the write path is queued at
  the W2 edge. Both rules add one edge of margin. Neither delays a hit on an
  entry, because a write to a snooped line waits (see `Ordering rules`_). The
  bench
  asserts that no macro word is read at the edge of a write to it.
- Read pipeline stalls. ``rwd_ready`` is never used to stall D0 to D3. Instead
  ``sel_room`` lets D0 select only when the queue can hold all reads in
  flight plus the new one (see `Sizes and margins`_).
- Macro read-during-write. The macro model returns the old word for a read at
  the edge of a write to the same word. The design never relies on it.


Memories and bank mapping
-------------------------

Line data, byte masks and byte parity sit in 20 ``fakeregfile_64x64`` macros
(masked 1R1W, 64 words of 64 bits). Each macro is wrapped by
``wcb_sram_64x64``.

- Entry e is in bank e / (ENTRIES/2) at word e mod (ENTRIES/2). At 96 entries a
  bank uses words 0 to 47.
- Each bank has eight data macros (macro k holds bytes 8k to 8k+7 of the line),
  one mask macro (bit i = byte i written) and one parity macro (bit i = even
  parity of byte i, the XOR of its eight bits).
- The W2 word goes to both banks. Only the write enable of the entry's bank is
  set. One write and one read per bank per cycle are possible, and the design
  needs at most one of each in the whole block.
- A merge writes data and parity under the byte enables and writes ones into
  the mask under the same enables. An allocation writes data and parity under
  the byte enables and rewrites the whole mask word with the byte enables.
  Bytes that a line never wrote hold old data and parity, which the drain
  ignores.
- Both clock pins of a macro take ``clk``. The macros are never reset.

The drain reads the three kinds of macro for one entry in D1. In D3 a parity
error counts only for a byte whose mask bit is set. ``rwd_poison`` is the OR of
those errors, ``rwd_be`` is the mask word, and the opcode is MemWr when all 64
mask bits are set and MemWrPtl otherwise. Unwritten bytes never poison a line
and never log an error. ``rwd_data`` bytes whose mask bit is clear are
undefined.


Hit tracker
-----------

The hit tracker in ``wcb_order`` records which snoops wait for which lines.

- Response slots. There are ``HIT_SLOTS`` = 8 slots. Each holds valid,
  tag[11:0] and the BIRsp opcode[3:0]. A slot keeps no count: it still owes
  lines while any owed mask has its bit set.
- Owed masks. Each entry has an owed mask of 8 bits (one per slot), and so does
  each of the two mesh skid slots.

Snoop search (S1)
~~~~~~~~~~~~~~~~~

The snoop's line address is masked for a block snoop (bit 6 for two lines,
bits 7:6 for four lines). S1 forms two sets.

- H, the live entries whose masked line matches, leaving out an entry whose RwD
  handshake happens in this cycle.
- K, the valid mesh skid slots whose masked line matches.

The count is popcount(H) + popcount(K), at most 4 + 2 = 6.

- Count 0 is a miss. The tag and opcode go into the miss queue in
  ``wcb_snoop``.
- Otherwise the lowest free slot is allocated, and its bit is set in the
  owed masks of the entries in H and the skid slots in K. Entries of H that are
  OPEN or CLOSED become CLOSED with the hit flag and are queued at once. An
  entry already READING only gets the owed bit.

A snoop that hits an entry which already owes another snoop gets its own slot,
owed on the same entry, and does not wait. Both responses follow the
handshake.

S1 never stalls for a slot. ``bisnp_ready`` keeps ``HIT_RESERVE`` slots in
reserve (see `Snoop port flow control`_), and the RTL and the bench assert that
S1 always finds a free slot.

Snoops against waiting writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write accepted at the snoop's edge or earlier may still be in the mesh skid
buffer, because it arrived with the snoop or because it waits for a closed
line or a free entry. Its skid slot carries the owed bits. When the write
passes W1, the skid slot's owed mask moves into the entry's owed mask, and the
entry is CLOSED with the hit flag and queued at the W2 edge, one edge after
W1. Such a write always allocates. An OPEN entry of its line cannot exist at
that time, because the snoop would have hit it or the write would have been
owed earlier in the same way.

In the common case (write and snoop accepted at the same edge, no older entry
of the line) the write passes W1 at edge 2 and the line reaches ``rwd_valid``
at edge 7. Such a line is not a hit on the buffer and the 6-cycle limit does
not apply to it.

Block snoops
~~~~~~~~~~~~

A block snoop searches once with the masked compare. Up to four entries and
both skid slots can match, all owed by one slot. The single BIRspIBlk goes out
after all of those lines have left. The same-cycle wait of a write in W1
uses the masked compare too.

Handshake and response
~~~~~~~~~~~~~~~~~~~~~~

At each RwD handshake of entry E, E's owed mask is cleared. A valid slot whose
bit is set in no owed mask is ready from the next cycle. ``wcb_snoop`` loads
the BIRsp register from the head of the miss queue when it holds a miss, and
otherwise from a ready slot. Up to release 2.0 that is the lowest ready slot.
From release 2.1 it is the lowest ready slot above the one loaded last
(``hit_above_q``), and the lowest ready slot when none lies above, so ready
responses are loaded in turn. A new hit takes the lowest free slot, and with
the lowest ready slot loaded first it can pass an older ready response at
every hit load. The slot is freed when it is loaded. The BIRsp register is
loaded whenever it is empty or its response is taken at that edge.

Snoop port flow control
~~~~~~~~~~~~~~~~~~~~~~~

``bisnp_ready`` is a flop, masked by the core reset. Computed from the
registered state, it is 0 in the next cycle when any of these holds:

- fewer than ``HIT_RESERVE`` hit slots are free
- fewer than 3 places in the four-place miss queue are free
- ``pace_drop`` is set, or, with ``PACE_HOLD``, the response pacing counter
  stands at 7 with a hit response ready

Without ``PACE_HOLD``, as in release 1.0, the response pacing drop comes from
the load itself, and ``bisnp_ready`` is 0 in the cycle right after the edge of
the load that takes the 3-bit counter from 7 back to 0.

The snoop input register is a single register, not a two-slot skid buffer.
S1 takes the snoop in that register every cycle and never stalls, so the
reserves above cover all snoops that can arrive before the lowered ready takes
effect.

``HIT_RESERVE`` (3 to 8) and ``PACE_HOLD`` (0 or 1) are parameters of
``wcb`` from release 1.1, and ``PACE_LIMIT`` (1 to 16, the range of the 4-bit
counter) from release 1.2. Three is the exact reserve (see `Eight hit
slots`_). At 2 the slots overflow, and at 9 or more the snoop port stops after
its first snoop. The 1.2 RTL stops elaboration for a reserve or a limit
outside its range. The revisions differ only in these values.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 36

   * - revision
     - release
     - ``HIT_RESERVE``
     - ``PACE_HOLD``
     - ``PACE_LIMIT``
     - built as
   * - ``wcb``
     - 1.0, 870 MHz
     - 4
     - 0
     - 8
     - the flow from the frozen netlist
   * - ``wcb_eco``
     - 1.0, 900 MHz
     - 4
     - 0
     - 8
     - timing ECO on the routed ``wcb``
   * - ``wcb_eco2``
     - 1.1, 900 MHz
     - 3
     - 1
     - 8
     - functional ECO on the routed ``wcb_eco``
   * - ``wcb_spare``
     - 1.2, 900 MHz
     - 3
     - 1
     - 8
     - spare cells added to the routed ``wcb_eco2``
   * - ``wcb_metal``
     - 1.2, 900 MHz
     - 3
     - 1
     - 9
     - metal-only ECO on the routed ``wcb_spare``
   * - ``wcb_fast``
     - 2.0, 1 GHz
     - 3
     - 1
     - 9
     - new layout of the 1.2 RTL at 1.000 ns (see `Release 2.0`_)

The RTL in ``rtl/`` is the frozen text of release 1.0, which has none of the
parameters. Release 1.1 is a patch on it and release 1.2 a second patch on
top, both in ``eco/``, and make applies them to copies under ``build/src``.
In the patched RTL the defaults are 4, 0 and 8, and the macros
``WCB_HIT_RESERVE``, ``WCB_PACE_HOLD`` and ``WCB_PACE_LIMIT``, where defined,
set them. That is how the bench and each revision's design description select
the values. Each revision's netlist is proved equal to its own RTL through a
synthesis of that RTL, and make compares each synthesized netlist with the
one that its release signed off (see `RTL freeze`_).


Configuration and error reporting
---------------------------------

``wcb_regs`` keeps the APB registers in the ``pclk`` domain (register map in
the interface specification). The core sees three signals, already
synchronized to ``clk``: ``cfg_timeout[7:0]``, ``flush_pulse`` and
``inject_pulse`` (each pulse one ``clk`` cycle).

Configuration copy
~~~~~~~~~~~~~~~~~~

The ``pclk`` side holds a copy register (TIMEOUT, flush request, injection
request) stable while a four-phase request and acknowledge handshake moves it
to ``clk``. The ``clk`` side captures the copy when it sees the request,
applies it (new TIMEOUT, one-cycle flush and injection pulses) and then
acknowledges. A write to ``CTRL`` or ``ERR_INJECT`` during a copy is collected
and sent in the next copy with the latest TIMEOUT, and flush and injection
requests are ORed until they are sent. A copy is started after either reset is
released, so the core always runs on what ``CTRL`` reads. ``STATUS.CFG_BUSY``
is 1 from a write, from the start of a core reset or from the end of an APB
reset, until the copy holding the latest values is acknowledged.

The core's copy resets to TIMEOUT = 0x40 and is marked not yet received. Until
a copy arrives after a core reset, the timeout closes no entry.

Error injection
~~~~~~~~~~~~~~~

``inject_pulse`` arms the write path. The next write that passes W1 with byte
enable 0 set gets the stored parity bit of byte 0 inverted, and the arm
clears. The line then leaves with ``rwd_poison`` set and logs a parity error,
unless a later merge rewrites byte 0.

Error record
~~~~~~~~~~~~

The ``clk`` side keeps sticky flags (PARITY, SNP_OPCODE, OVERFLOW) and one
record (type, entry, line address bits [21:6]), sent to ``pclk`` by a
four-phase handshake.

- Error events are a parity error of a drained line (``par_err_fire``, high
  in the cycle after the RwD handshake of a poisoned line, with entry and
  line) and a snoop with a reserved opcode or block encoding (``opc_err_fire``
  in S1, the cycle after the BISnp handshake, with the snoop's line, entry 0).
  Both occur in one cycle when both handshakes are at the same edge. The
  parity error then takes the record and both flags are set.
- When an event occurs with no transfer in flight, the record takes that
  event and a transfer starts at the next edge, carrying the record and the
  flags gathered so far. The record is then frozen until the transfer is done.
- An event while a transfer is in flight sets its flag and OVERFLOW. When the
  transfer is done and flags are waiting, a flags-only transfer follows.
- The ``pclk`` side ORs the flags of each transfer into ``ERR_FLAGS``. A
  transfer with a record loads ``ERR_INFO`` when PARITY and SNP_OPCODE in
  ``ERR_FLAGS`` are both 0 after any clear in that cycle. A flag set by a
  transfer stays set when a W1C clears it in the same cycle.
- ``STATUS.ERR_PENDING`` is the ``clk`` side's "transfer in flight or flags
  waiting" level, synchronized to ``pclk``.
- From release 2.1 the flags and record offered to the ``pclk`` side
  (``tx_flags``, ``tx_rec``) have no reset and are loaded only when a
  transfer starts outside reset. A core reset clears ``err_req`` while the
  ``pclk`` side can still take the request for up to three ``pclk`` edges,
  until its copy of the core reset rises, and the offered data stays as sent
  in that time. Up to release 2.0 the reset clears them at once, so a
  transfer taken in that window can set flags without their record or take
  a changing flop.


Clocks and crossings
--------------------

``clk`` (core) and ``pclk`` (APB, 100 MHz) are unrelated. Both macro clock pins
take ``clk``. There is no divided or generated clock.

All crossings go through ``wcb_sync`` (two flops in the destination domain).
Multi-bit data crosses only while held stable by a four-phase handshake.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - crossing
     - from
     - to
     - method
   * - configuration copy
     - pclk
     - clk
     - request and acknowledge, data held stable
   * - error record and flags
     - clk
     - pclk
     - request and acknowledge, data held stable
   * - ERR_PENDING level
     - clk
     - pclk
     - level through ``wcb_sync``
   * - core reset state
     - clk
     - pclk
     - level through ``wcb_sync``. It holds the copy sender and the error
       receiver idle, and its release starts a copy
   * - APB reset state
     - pclk
     - clk
     - level through ``wcb_sync``. It holds the copy receiver and the error
       sender idle and clears the error record and flags

The data of a crossing is captured two or three destination edges after it was
last changed, so its path is constrained by a datapath-only maximum delay of
one destination period. ``clk`` and ``pclk`` are otherwise asynchronous clock
groups.


Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain, both
active low. Each goes through its own ``wcb_reset_sync``, two flops in its own
domain that synchronize both assertion and release. These four flops are the
only non-scan registers. With ``test_mode`` = 1 the synchronizer passes the
port straight through. The synchronized reset (``rst``, active high) drives
the synchronous reset of the registers in its domain, masks the handshake
outputs of its domain at once, and is ORed into the clock-gate enables so
that gated registers reset.

- In the ``clk`` domain ``mesh_wr_ready``, ``bisnp_ready``, ``rwd_valid`` and
  ``birsp_valid`` are each the AND of a flop and NOT ``rst``.
- In the ``pclk`` domain ``apb_ready`` is the AND of a flop and NOT ``rst`` of
  that domain.

A transfer accepted before the synchronized reset asserts is discarded. The
``clk`` ready flops reset to 1, so ``mesh_wr_ready`` and ``bisnp_ready`` rise
right after the edge at which ``rst`` falls. The ``apb_ready`` flop resets to 0
and sets at the first edge after the reset, because ``apb_rdata`` is a register
that the reset holds at 0 at that edge. An access waiting in its access phase
then reads valid data.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` alone. All entries become FREE and buffered lines are lost. The
  skid buffer, the snoop register, the miss queue, the BIRsp register, the hit
  tracker and the RwD queue are emptied, so accepted writes not yet sent are
  lost and unanswered snoops get no BIRsp. The core's configuration returns to
  the default and is marked not received. The error sender and its flags
  clear. The ``pclk`` side sees the core reset, drops any copy in flight and
  starts a new copy after the release, carrying TIMEOUT and any flush or
  injection request that the core had not yet taken. APB accesses go on.
- ``presetn`` alone. The registers return to their reset values and
  ``apb_ready`` is 0. The ``clk`` side sees the APB reset, clears its error
  record, flags and any transfer, and discards error events until the release.
  The core keeps running on its configuration until the copy of the defaults,
  sent after the release, arrives. An injection already armed in the write
  path stays armed.
- Both together. Both of the above.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held for at least 8 ``pclk`` periods (80 ns at 100 MHz)
with both clocks running. The figure covers the longer of two needs.

- ``rst_n``. The port must be seen by the ``clk`` synchronizer, which takes up
  to two ``clk`` periods at assertion and at release, so ``rst`` is high for at
  least the port length less 2 x 1.149 ns. ``rst`` must stay high until the
  ``pclk`` side has seen it (up to 3 ``pclk`` periods through ``wcb_sync``) and
  has dropped its copy request (1 ``pclk`` period), so that after the release
  the ``clk`` side starts from an idle handshake. That is 40 ns + 2.3 ns, about
  43 ns.
- ``presetn``. The port must be seen by the ``pclk`` synchronizer, which takes
  up to two ``pclk`` periods at assertion and at release, and ``rst`` of the
  ``pclk`` domain must be high for at least one ``pclk`` edge, which also
  gives the ``clk`` side (3 ``clk`` periods to see it, 1 to act) ample time.
  That is 20 ns + 10 ns = 30 ns.

All pipelines clear in one edge, because all registers reset synchronously
and all clock gates open during reset. 80 ns gives about twice the longer
need.


Scan and clock gating
---------------------

All registers but the four reset synchronizer flops are scan flops with a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

- 16 chains, 15 on ``clk`` and one on ``pclk``, so that no chain crosses
  domains. At about 15,000 ``clk`` flops a ``clk`` chain holds about 1,000
  flops. The chains are stitched by location after the first global placement.
  In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unused.
- In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
  100 MHz from their ports. ``test_mode`` takes each internal reset straight
  from its port.
- Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``wcb_clock_gate``, with the
  test enable on ``scan_en``. They gate the line address register of each entry,
  the W2 data registers (enable on a valid skid head), the D2 registers (enable
  on a read in D1) and each line of the RwD output queue (enable on a write
  into it). Each enable is ORed with ``rst``.
- The W1 result arrives too late in its cycle to meet an ICG enable, so no
  enable depends on it. The line address register of an entry is enabled when
  the entry is the allocation candidate (the first FREE entry at or after the
  allocation pointer, from registered state) and takes the skid head's line in
  each such cycle. A FREE entry never matches, so the state update alone
  decides whether the new line becomes live.


Floorplan
---------

The outline comes from the area and the data flow, and is fixed from the
measured area at RTL freeze.

- About 9,000 um2 of cells (about 50,000 cells, 15,000 of them scan flops) and
  20 macros of 8.36 x 28 um (4,682 um2) at 47% utilization need about
  29,100 um2. At 1.6 to 1 that is 215.8 x 134.9 um, so we start from a core of
  215 x 135 um (29,025 um2, 47.1%).
- Bank 0 forms a row along the north edge and bank 1 a row along the south
  edge, 2 um inside the core. Macros stand upright in mirrored pairs. The west
  macro of a pair is mirrored so that its pin edge faces east, and the pin
  edges of the pair face a shared channel of 10 um. A pair is 26.72 um wide,
  and pairs stand 2 um apart back to back.
- The pairs run in slice order from west to east (data 0 and 1, 2 and 3, 4 and
  5, 6 and 7, then mask and parity), starting 10 um from the west edge. A row
  is 141.6 um long and ends at x = 151.6 um.
- Each macro keeps a 2 um halo, and the channel is its halo on the pin side.
  The middle band between the rows is 71 um tall.
- The mesh skid buffer sits at the west end of the middle band, the match
  array and ``wcb_order`` in its centre, and the RwD output queue, the snoop
  register, the hit tracker and the BIRsp register at its east
  end and in the east area beside the rows. The W2 and D2 registers of each
  slice are placed in the middle band below the channel of their north macro
  and above that of their south macro.
- Pins. The mesh port (624 pins) is on the west edge along the middle band. The
  BISnp, BIRsp and RwD ports (711 pins) are on the east edge. APB, clock, reset
  and scan (126 pins) are on the south edge east of the macro row, with
  ``wcb_regs`` beside them. West and east pins use M4 and M6, south pins M5.
- Signals route on M2 to M7 (M1 only inside cells and for pin access). The top
  level runs the mesh's crossing links over the block on M7. In every 120 M7
  tracks (7.68 um at the 64 nm pitch) one stripe of 40 tracks (2.56 um) stays
  free of our wires and vias, over the whole height of the block. Counted from
  the block's first M7 track at its west edge, tracks 40 to 79 of each period
  are reserved, and the top level lays its links on the same phase. That is 29
  stripes across the die's 219.78 um, and it leaves two thirds of M7 to us.


Power grid and IR drop
----------------------

- The grid uses the stock M1 and M2 rails under the cell rows, M5 and M6
  straps over the core, M5 straps over each macro to reach its M4 supply pins,
  one VDD and VSS pair of M7 straps in the free 80 tracks of each 120-track
  period, and M8 straps as the block's supply pins. Vias to M7 and M8 stay
  outside the reserved M7 stripes.
- Static IR drop must stay within 3% of 0.7 V, that is 21 mV, on each rail
  (VDD drop and VSS rise separately), with 1.5 mW in each macro (2.1 mA, or
  43 mA for the 20 macros). Logic power comes from the activity of the
  sustained workload run.
- The 3% is this block's own share, measured from its M8 supply pins. The drop
  in the chip's grid above those pins is budgeted at the top level. A hand
  estimate before layout gives about 11 mV on a logic path.


Spare cells
-----------

From release 1.2 the layout carries clusters of spare cells, so that a later
logic change can be made in metal alone. They are added to the routed 1.1
database as the revision ``wcb_spare`` (``eco/spare_cells.tcl``), in free
sites with every other cell locked, and only their tie nets are routed.

- A cluster holds 14 cells named ``spare_cNN_<function>_<n>``: two inverters
  and two buffers, one each of NAND2, NOR2, AND2, OR2, XOR2, AOI22 and OAI22,
  one scan flop (``SDFHx1``, the registers' own cell) and a tie-low and a
  tie-high cell. Inverters and buffers are over a third of the netlist's
  cells, so a cluster has two of each. Each gate has the drive that the
  netlist uses most for its function and that the dont-use list allows, in
  LVT, because a change through a spare adds up to a cluster's distance of
  wire to its path. The flop is RVT like the registers.
- Inputs of NAND2 and AND2 are on the cluster's tie-high net and every other
  input on its tie-low net, the flop's clock, data, scan enable and scan input
  among them. Outputs are open. The clock tree is unchanged and the spares
  draw no clock power. A spare flop stays out of the scan chains, and the scan
  checks accept that only while its clock is on a tie cell and its output
  drives nothing.
- Count. Every change against the base, the spares included, must stay under
  3% of the base's 65,285 cells, which allows 1,958. The two ECO rounds take
  1,529, and 30 are kept back for later rounds, which leaves 399 cells, or 28
  clusters of 14 (392 cells, 2.94% with the rounds).
- Pitch. Control logic (the snoop unit, the drain order, the registers and the
  match array's control, apart from its line registers) covers 5,351 um2 of
  rows, and the data path 18,162 um2. Control clusters lie 1.5 times closer
  than data-path ones. With pitch p over control and 1.5p elsewhere, 28
  clusters need 5,351/p2 + 18,162/(1.5p)2 = 28, so p = 21.9 um. Placed on
  rows, the grid came out at 23.9 x 22.5 um over control and 35.9 x 33.8 um
  elsewhere, 12 control and 16 data-path clusters.
- Distance. No standard cell lies farther than 34.6 um from a cluster in the
  control logic, or 39.0 um in the data path.

The spare list (instance, cell, place, cluster, used or free) is written from
each layout's database and is a hand-off view, because the next metal-only
change starts from it.



RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``f3890a1``. Two changes followed. For a failing
sign-off report, the test-mode bypass of ``wcb_reset_sync`` became a library
AND-OR cell (commit ``a2161d9``), because synthesis had merged it into gates
that kept the port reset visible to the crossing check. For the random-start
bench run, the RTL assertions are held off until their domain's reset has been
seen (commit ``a37041b``). That change touches simulation-only code, and the
synthesized netlist stayed the same file, byte for byte. The signed-off base
(run record "Base sign-off passes at 870 MHz") measured the outline below,
which is the goal on ``die_area_um2``. Later RTL changes need a reason from a
report, a review or a failing test.

For release 1.1 the hit-slot reserve and the response pacing hold became the
parameters ``HIT_RESERVE`` and ``PACE_HOLD`` (commit ``aa1fbcb``), after the
review of the change (the Warpath-WCB design review, Hit-slot reserve of
release 1.1). With the defaults the synthesized netlist is the file of
release 1.0, byte for byte (sha256 ``04be7918...``). The 1.1 values reach the
900 MHz layout only through the functional ECO.

Release 1.2 returned ``rtl/`` and ``tb/`` to the text of release 1.0 and carries
the 1.1 change as a patch in ``eco/``, with the drain pacing limit of 1.2 as a
second patch on top. Make applies them to copies under ``build/src``, and each
revision synthesizes, simulates and signs off its own copy. ``make
check-netlists`` compares each synthesized netlist with the one its release
signed off: ``04be7918...`` for ``wcb`` and ``wcb_eco``, ``75c54b26...`` for
``wcb_eco2`` and ``wcb_spare``, ``61d5a6d9...`` for ``wcb_metal``,
``9d893ca1...`` for ``wcb_fast`` and ``ea00255b...`` for ``wcb_fix`` and
``wcb_fix_fast``. The 1.2 value reaches the 900 MHz layout only
through the metal-only ECO on the spare cells.

Release 2.1 adds a third patch, ``eco/release_2_1.patch`` (commit
``ea5b67e``), for three faults that cases at the ports and a crossing
assertion showed (the Warpath-WCB design review, Faults mended in release
2.1). Ready hit responses are loaded in turn, and ``tx_flags`` and ``tx_rec``
leave the reset. The 2.1 copy is laid out anew (``make fix``), since the
change adds registers and the released 900 MHz chain has no change budget
left for it.

=========================  ===============================
figure                     measured
=========================  ===============================
standard-cell area         10,164 um2 (routed, sign-off)
macro area                 4,682 um2 (20 macros)
cells at synthesis         51,404
core                       215.46 x 135.00 um, 29,087 um2
die                        219.78 x 139.32 um, 30,620 um2
utilization at floorplan   46.9% of the core, aspect 1.596
=========================  ===============================


Release 2.0
-----------

Release 2.0 adds a speed grade, the revision ``wcb_fast``, which runs the
function of release 1.2 at 1 GHz (1.000 ns). Like ``wcb_metal`` it has a
hit-slot reserve of 3, the pacing hold and a drain pacing limit of 9
(``HIT_RESERVE`` = 3, ``PACE_HOLD`` = 1, ``PACE_LIMIT`` = 9). Unlike the ECO
levels it is a new all-layer layout. The flow builds it under ``build/fast/``
from a synthesis of the 1.2 RTL copy at 1.000 ns, and it is signed off with
``signoff/wcb_fast.toml``, which includes the locked limits of
``signoff/wcb_fast.limits.toml``. Its hand-off revision is ``fast``. The
released levels stay as they are and keep building byte for byte.

Drop-in for the 900 MHz block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level must be able to put the fast block where the 900 MHz block
stands, with the same floorplan and the same wiring over it. The items below
are therefore kept as in ``wcb_metal``, and the top level's abstract of the
block does not change.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - how it is held
   * - outline, ports, pin places and pin order
     - The floorplan stage reads the die, rows, tracks, pins and macro places
       from the routed ``wcb_metal`` layout, and sign-off's frozen items
       compare the result with that layout.
   * - reserved M7 stripes
     - Same track offset and pitch as in ``wcb_metal``, tracks 40 to 79 of
       every 120 counted from the first M7 track (see `Floorplan`_). They are
       read with the floorplan, and the comparison of the hand-off LEF
       abstracts holds them.
   * - M8 supply straps
     - sign-off's frozen items (layer M8)
   * - mean clock insertion delay at the port registers
     - within 10 ps of ``wcb_metal``'s at SS and at FF, printed for both
       levels by the clock report

The layer check tests a layout against the stripes in its own floorplan, so
it cannot see stripes that have moved as a whole, for example under a denser
M7 strap pattern laid from a new offset. The mesh links that the top level
routes on the old stripes would then short. For that reason the hand-off LEF
of ``fast`` must equal that of ``metal`` in SIZE, in the geometry of every PIN
and in every OBS. Only the antenna figures may differ. They change with any new
routing, so they are exempt by rule and not by a recorded reason, which would
be given on every run.

The top level times its side of every port budget from the mean clock arrival
at the port registers. A new tree that moved that mean by 25 ps would take
25 ps from the device's 400.5 ps on RwD and 25 ps of hold from every input
with a minimum delay of 0, and the block's own sign-off would pass either way.
The new tree's mean is therefore held to ``wcb_metal``'s. The macros' clock
lead may change only by moving the macro taps.

Cells, the clock tree and the signal routing are new. Macro places and the M1
to M7 grid outside the reserved stripes may change where a report calls for
it.

Timing at 1.000 ns
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - ``clk`` period
     - 1.000 ns (1 GHz)
   * - ``pclk`` period, shift clock
     - 10 ns, as in the other revisions
   * - setup uncertainty
     - 34.5 ps on ``clk``, 0.3 ns on ``pclk`` and in shift
   * - hold uncertainty
     - 8 ps
   * - derates
     - 5% on cells and nets, 10% on the macros
   * - SLVT
     - at most 25% of cells

The setup uncertainty stays at the 34.5 ps of the 900 MHz revisions. That is
3.45% of the period, above the 3% (30 ps) that the requirements ask for, and we
keep it because the clock's jitter and the margin that it covers do not shrink
with the bin.

The port budgets keep their shares. The SDC computes each budget from the
period (``PERIOD`` = 1000 in the sign-off configuration), so no figure is
rounded. A budget of 400 ps in place of 400.5 ps would give the block half a
picosecond of the device's share. What is left inside the block after the
uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - interface
     - budget
     - inside
     - inside at 900 MHz
   * - mesh write (49.95%)
     - 499.5 ps
     - 466.0 ps
     - 522 ps
   * - BISnp (40.05%)
     - 400.5 ps
     - 565.0 ps
     - 632 ps
   * - RwD (40.05%)
     - 400.5 ps
     - 565.0 ps
     - 632 ps
   * - BIRsp (45%)
     - 450.0 ps
     - 515.5 ps
     - 577 ps
   * - APB (50% of ``pclk``)
     - 5,000 ps
     - 4.7 ns
     - 4.7 ns

Scan shift keeps 50% of its 10 ns period on every port.

At 1.111 ns the worst setup paths in sign-off were ``birsp_ready`` into the
BIRsp register (+65.7 ps in ``wcb_eco``, 511 ps inside the block) and, from
release 1.1, ``u_order.owed_q`` to ``u_snoop.ready_q`` (+50.9 ps, about
1.026 ns from register to register). With the same netlist at 1.000 ns the
first would keep +4.5 ps and the second would miss by about 60 ps. The match
loop must still finish in one cycle (see `Timing budgets`_). Its worst
estimate of 945 ps derated now stands against 965.5 ps less the flop setup.

We close 1 GHz in four steps:

- synthesis at 1.000 ns
- threshold voltages chosen by the layout's repair, on the paths that need them
- placement that keeps the cells of the snoop loop close together (match
  compare, hit qualification, order and snoop control)
- timing ECO rounds on the routed database for the last misses

Because no register may be added (see `Sources and settings`_), the match
loop can be shortened only by logic structure, placement and cell choice.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps the 1.2 RTL to RVT cells alone at 1.000 ns, as it did for the
released levels at 1.111 ns. The layout's repair then swaps cells to LVT or
SLVT only on paths that miss without them. ``make check-vt`` counts the SLVT
share of the fast layout against the cap of 25%, over every cell but taps,
fill and decaps. The released layouts hold 2.1%.

Dynamic power rises with the clock and leakage with the SLVT share. The static
drop must stay within 3% of the supply on each rail, as in `Power grid and IR
drop`_ (VDD 2.26% at 900 MHz). The 1.5 mW of each macro is a fixed figure and
is not scaled with the clock.

Spare cells designed in
~~~~~~~~~~~~~~~~~~~~~~~

The fast layout carries spare cells from the start, in clusters made to the
recipe of `Spare cells`_. They are inserted after global placement, because
the denser part of the grid follows the control logic, which is found by a
query of placed instances. Before global placement those instances have no
places, and the coordinates of release 1.2 mark where ``wcb_eco2`` had its
control logic, not where the fast layout keeps the snoop loop.

The spares go in as FIXED cells marked dont_touch. Every other cell is then
legalized around them before the clock tree, so that repair cannot resize or
remove a spare and the router works around them. They are counted in the cell
total of the layout, and so in the cell count of the SLVT share.

The count of release 1.2 came from the ECO budget, 3% of the base's cells for
every change. That budget does not bind a designed-in set, because no cell of
the fast layout is a change against a signed-off database. We keep the count of
release 1.2 instead, 28 clusters or 392 cells, so that a later metal-only
change finds about as many spares as in ``wcb_metal``. The pitch follows from
that count by the rule of release 1.2. With the row areas of the two classes
taken after global placement, the control pitch p solves
28 = A_control/p2 + A_data/(1.5p)2. The grids are then laid from a fifth below
that estimate, and the pitch grows until they hold no more than 28 clusters.
On the fast layout no pitch gives exactly 28: 25.7 um gives 29 and 25.8 um
gives 23. The script keeps the 29 points of 25.7 um and drops the fine point
with the fewest control cells near it. A grid point on a macro row moves into
the nearest free rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (``wcb_spare``)
     - release 2.0 (``wcb_fast``)
   * - row area, control logic and data path
     - 5,351 and 18,162 um2
     - 5,669 and 17,844 um2
   * - pitch estimate from area and count, control
     - 21.9 um
     - 22.0 um
   * - clusters, control logic and data path
     - 12 and 16
     - 10 and 18
   * - spare cells
     - 392
     - 392
   * - pitch on the rows, control logic
     - 23.9 x 22.5 um
     - 26.9 x 27.0 um
   * - pitch on the rows, data path
     - 35.9 x 33.8 um
     - 35.9 x 33.8 um
   * - farthest cell from a cluster, control logic
     - 34.6 um
     - 33.7 um
   * - farthest cell from a cluster, data path
     - 39.0 um
     - 36.8 um

The fast layout's distances are measured where the spares go in, on the
globally placed cells. One dropped fine point leaves the control grid coarser
than in release 1.2, but its farthest control cell is nearer, because the
fast placement keeps the control logic more compact.

Sources and settings
~~~~~~~~~~~~~~~~~~~~

The fast level builds the 1.2 RTL and bench as released, that is ``rtl/`` and
``tb/`` with the 1.1 and 1.2 patches of ``eco/`` applied to a copy. The bench
sources and both patches are not changed for this level, so a push for speed
cannot weaken the bench. New bench files may be added beside them. The bench
runs ``clk`` at 1.000 ns against ``pclk`` at 10 ns.

An RTL change for timing is a further patch in ``eco/`` on top of 1.2, with a
reason from a timing report. It may restructure logic between registers, but
it must add, remove or retime no register. Each patched copy is proven equal to
the 1.2 RTL register by register before the patch lands, so every port
behaves as in 1.2 cycle for cycle, drain and response order included. The
bench cannot show this. Drain order between lines is free in this
specification, so a faster arbiter that grants another closed line passes
every bench check and may even raise the hit-stream figures, while RwD order
differs from 1.2. Sign-off proves the netlist only against the patched RTL.
The proof's bad input is therefore a patch that changes a drain grant, which
the proof must reject.

Settings that the fast level needs, such as its repair margins and whatever
the timer correlation below changes, are its own (``flow/fast.mk``) and reach
no released level. A shared setting changed for the speed grade would rebuild
the base layout with other cells, and the ECO scripts would then run on
databases that were never signed off, while the netlist hashes still matched
because synthesis is untouched. Make therefore checks each released level's
routed DEF against the hash recorded at its release, beside the synthesized
netlists of ``make check-netlists``. Once released, a later layout's own DEF
and netlist join both lists (fast: ``159a1dc4...`` and ``9d893ca1...``; the
2.1 layout: ``a66a8f87...`` and ``ea00255b...``), so a setting changed for a
still later layout cannot rebuild it unseen either.

Flow timer against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own timer has read setup tighter than sign-off on the same layout,
by about 9 ps in the 900 MHz ECO round (+56.8 against +65.7 ps) and by about
30 ps in the metal round (+21.1 against +50.9 ps on the worst path of the
spare layout). At 1.000 ns a 30 ps gap is 3% of the period, too much to close
against. The cause is therefore found first, on the worst paths of the fast
layout, and the flow's timer must come within 5 ps of sign-off's there. The
repair margins of the fast level are then set from the gap that remains.

The cause is the extraction. The router's own extractor gives 8% more net
capacitance than sign-off's on the same wires (17% at the median net), which
made the 29.8 ps of the metal revision's worst path. A second, smaller cause
is the order of reading: the flow read the SDC before any parasitics, so the
input budgets counted from a register 3.5 ps before the extracted mean. The
fast level's ECO round therefore extracts its routed DEF as sign-off does and
reads the parasitics ahead of the constraints and again after them. The
released levels keep their reading, so their layouts stay as released. Output
ports stay about 40 ps pessimistic for setup in the flow's timer, because it
takes the reference register's clock on the capture side of an output path,
and no setting changes that. They err on the safe side and need no margin.
The setup margin of 2 ps covers the largest remaining optimism (1.4 ps on APB
paths in shift mode). The hold margin of 8 ps is kept for flat timing at the
top, which was seen to read hold inside a block 4 to 6 ps worse.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - ``wcb_fast``
   * - flow timer against sign-off, ten worst setup and five worst hold paths of each mode, before the change
     - 1.4 to 3.3 ps tighter (29.8 ps on the metal revision's worst path)
   * - the same, on sign-off's extraction read ahead of the constraints
     - -0.0 to +1.4 ps, every path within 5 ps
   * - output ports, either reading
     - about 40 ps tighter for setup, up to 5.4 ps for hold
   * - setup and hold margins of the fast level's ECO round
     - 2 ps and 8 ps

Acceptance
~~~~~~~~~~

The fast level is accepted with SIGNOFF PASS at 1.000 ns and every project
check passing on its layout: scan shift through every chain, the four-state
reset check, the floorplan, the reserved M7 stripes, the SLVT share and the
clock report. The bench must show the throughput of `Normal operation`_
(64 bytes a cycle, 64 GB/s at 1 GHz) and both hit-stream figures at 0.72 or
more. The 1.2 function gives 8 hits in 11 cycles (0.727) in both cases (see
`Eight hit slots`_). A target that three different, well-founded attempts
miss stays listed with its best figure and its cause.


Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - ``clk`` period
     - 1.149 ns base (870 MHz), 1.111 ns ECO (900 MHz), 1.000 ns speed grade
       (1 GHz, see `Release 2.0`_)
   * - ``pclk`` period
     - 10 ns, asynchronous to ``clk``
   * - shift clock
     - 10 ns on both clock ports
   * - setup uncertainty
     - 34.5 ps on ``clk`` in every revision (3% of the base period), 0.3 ns on
       ``pclk`` and in shift
   * - hold uncertainty
     - 8 ps
   * - derates
     - 5% on cells and nets, 10% on the macros, which have only a typical view
   * - corners
     - setup at SS 0.63 V 100 C with OCV, hold at SS and FF
   * - SLVT
     - at most 25% of cells

Port budgets are shares of the period, so one SDC serves every revision. Each
budget is the external delay, counted from the mean clock arrival at the port
registers, with a minimum delay of 0. All handshake signals of an interface,
in either direction, take that interface's share. The shares, and the
figures in ps, are in the interface specification. What is left inside the
block at 900 MHz, after the uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - interface
     - inside
     - consequence
   * - mesh write (49.95%)
     - 522 ps
     - inputs go straight into the skid slots, ``mesh_wr_ready`` from a flop
   * - BISnp (40.05%)
     - 632 ps
     - inputs go straight into the snoop register, ``bisnp_ready`` from a flop
   * - RwD (40.05%)
     - 632 ps
     - outputs from the queue head flops through the head mux. ``rwd_ready``
       reaches the H qualification of S1 and ``sel_room`` in the same cycle,
       which is the tightest input path
   * - BIRsp (45%)
     - 577 ps
     - outputs from the BIRsp register, ``birsp_ready`` loads it
   * - APB (50% of ``pclk``)
     - 4.7 ns
     - ``apb_rdata`` and ``apb_slverr`` registered at the end of the setup
       phase

Match loop. Snoop search, hit qualification, allocation and state update must
finish in one cycle, so that back-to-back snoops and writes to one line see
each other. The loop from the entry flops through the search-bus tree, the
compares, hit qualification, allocation and the state update is estimated at
700 to 900 ps at SS. With the 5% derate the worst estimate is 945 ps, against
1,111 - 34.5 = 1,077 ps less the flop setup at 900 MHz. The compare cones may
need LVT.

Macros. The macro clock pins are tapped from the tree about 60 ps ahead of the
register mean. The macro input hold of 50 ps (55 ps derated) plus 8 ps of
uncertainty is then met by the launching flop's clock-to-output with few
buffers, and the W2 registers still have about 960 ps to the macro inputs. The
W2 registers take the skid head's data across the middle band in the W1 cycle,
beside the match loop and not through it, because the data come from flops and
only ``w2_valid`` and ``w2_entry`` depend on the search. Read
data (218 ps typical, 240 ps derated) is valid about 180 ps after the register
mean, which leaves about 860 ps for the bank select into the D2 registers.


Sizes and margins
-----------------

Entry count
~~~~~~~~~~~

The match array is most of the block. The first synthesis measured an entry
at about 76 flops and 357 cells over the whole block (two 40-bit compares,
state, age, the line register and its clock gate, and 8 owed bits in the hit
tracker), so ``ENTRIES`` moves the count by about 2,900 cells per 8 entries.
What entries buy is merge time. With one new line a cycle, closing for space
keeps about ENTRIES - 8 lines open, so a line collects writes for about that
many cycles. ``ENTRIES`` is even because the banks are equal, and at most 128
because a bank has 64 words. The requirements accept 96 to 128. We chose 96
after the first synthesis (1.111 ns, SS, RVT), because it comes nearest the
plan of 50,000 cells: 53,442 cells and 13,597 flops at 96 against 64,870 cells
and 16,029 flops at 128. The planned size is corrected to about 54,000 cells.

Eight free entries
~~~~~~~~~~~~~~~~~~

An entry closed for space at edge c is selected at c+1, read at c+2, captured
at c+3, presented at c+4 and freed at its handshake at c+5. W1 can allocate it
at c+6 at the earliest. The count that starts the closing is registered, so
when it first shows fewer than T free entries, T - 1 are free and the closing
happens at the next edge c. With one new line a cycle, the allocations at c to
c+5 use six free entries before the first entry closed for space comes back.
T - 1 >= 6 gives seven as the least threshold that keeps one write a cycle,
and we keep eight for one spare.

Five-line RwD queue
~~~~~~~~~~~~~~~~~~~

In steady flow with ``rwd_ready`` high, three lines are in D0 to D2 and one is
at the queue head waiting for its handshake, four in all. ``sel_room`` is
registered, so it is computed from the count after the last edge (lines queued
and in flight, with the select and the handshake of that cycle) and must leave
room for one more select. The count plus one must not exceed the depth, so
four lines need five places. With four places the drain falls to about four
lines in five cycles. After a stall the five places are full and drain at one a
cycle while D0 refills, so a hit whose snoop comes after the stall, with
``rwd_ready`` high from then on, still reaches ``rwd_valid`` within 5 cycles.

Eight hit slots
~~~~~~~~~~~~~~~

A hit on an open or closed entry holds its slot from S1 (edge 1) until its
response is loaded into the BIRsp register (edge 7 at the earliest), six
cycles. The slot is valid after edges 1 to 6 and is free again after edge 7.
A hit on an entry already being read frees its slot sooner.

The reserve follows from the registered free count F, read in the cycle that
ends at edge k. F is the number of slots that are free after edge k-1. Three
snoops that F does not count can still take a slot.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - snoop
     - accepted at
     - takes its slot at
   * - a
     - edge k-1
     - edge k, from S1 in the cycle that F is read in
   * - b
     - edge k, with the ready that F of the cycle before allowed
     - edge k+1
   * - c
     - edge k+1, with the ready that F allows
     - edge k+2

In the cycle that ends at edge k+1, F already counts snoop a, so a fourth
snoop is allowed only by a new count that has room for it. Slots freed in
between only add room. The ready must therefore stay high only while F is at
least 3, and three is the exact reserve. It is exact only because F is taken
from the slot flops of the last edge, so a register stage added to the count
or to the ready would need 4. With a reserve of 2, three hits against two free
slots leave snoop c without a slot.

With a reserve R the ready is high after edge k when F >= R in the cycle
ending at edge k. In a stream of snoops that all hit an open entry, with
``rwd_ready`` and ``birsp_ready`` high and no other line queued, the loop
reacts two edges late in both directions. The two snoops taken at and just
before the edge at which the ready falls still take slots, and after slots
free up the first new snoop takes its slot two edges after the ready rises.
The stream settles into a cycle of 11 edges.

.. list-table::
   :header-rows: 1
   :widths: 22 13 15 15 35

   * - release
     - reserve
     - hits per cycle, alone
     - with a closed line waiting
     - steady pattern
   * - 1.0 (``wcb``, ``wcb_eco``)
     - 4
     - 7/11 = 0.636
     - 7/11 = 0.636
     - ready high for 7 cycles and low for 4, slots in use between 2 and 6
   * - 1.1, and 1.2 before the metal ECO (``wcb_eco2``, ``wcb_spare``)
     - 3
     - 8/11 = 0.727
     - 8/12 = 0.667
     - ready high for 8 cycles and low for 3, slots in use between 3 and 6
   * - 1.2 (``wcb_metal``) and 2.0 (``wcb_fast``)
     - 3
     - 8/11 = 0.727
     - 8/11 = 0.727
     - as 1.1

With a reserve of 3 each burst is eight hits long. In release 1.1 that is the
drain pacing limit. Where a closed or promoted line stays selectable through
the burst, the eighth starve event drops the ready for one more cycle, and the
stream runs at 8 hits in 12 cycles. At the limit of 9 in release 1.2 the count
peaks at 8, and the closed line that takes the drain in the gap between bursts
restarts it, so the stream keeps 8 in 11. Bursts of seven at a reserve of 4
never reach either limit.

With ``rwd_ready`` high throughout and snoops that each hit one line, a
closed line waits behind at most the rest of one burst, 11 - R hit drains in a
row (8 from release 1.1, 7 in 1.0), because D0 takes the first cycle of
the gap that the ready leaves between bursts. No bound holds otherwise. A
block snoop owes up to four lines, so eight slots can keep more than a dozen
hit lines queued, and an RwD that is ready one cycle in five or more lets each
freed slot bring a new hit before the next select. Either way a hit is queued
at every D0 select. The drain pacing drop then slows the snoop port by one
cycle but does not give the closed line the drain, which leaves only when the
hits stop. That holds in every release (see the design review, Spare cells and
drain pacing of release 1.2).

The figures are lower than (8 - R)/6, the rate of a loop without delay (2/3
and 5/6). One hit a cycle needs six slots in use at every edge, and the ready falls
once six are in use with a reserve of 3, or five with a reserve of 4. Misses pass at one
a cycle. Hits need a line that the host wrote and still holds, so long runs of
them are rare. With ``rwd_ready`` held low no slot taken after that frees,
and the port stops once 9 - R slots are in use, with up to two snoops still
on their way. Only hits that arrive back to back then fill all eight slots at
a reserve of 3 (seven at 4). Hits spaced two or three cycles apart stop at
seven or six (six or five at 4).

Miss queue
~~~~~~~~~~

With ``birsp_ready`` high a miss spends one cycle in the queue, so one place
is in use in steady flow. The same three snoops can arrive after the lowered
ready, so ``bisnp_ready`` falls when fewer than three places are free, and the
queue has four places. After ``birsp_ready`` has been low, the queue drains at
one a cycle and the ready stays low until at most one place is in use, so a
later miss again sees a latency of 2.

Other sizes
~~~~~~~~~~~

- Mesh skid buffer, two slots. ``mesh_wr_ready`` is a flop that is 1 while a
  slot is free after the edge, and W1 can wait, so one slot holds a waiting
  write while the other takes the write already on its way.
- Pacing thresholds of 8 cost at most one snoop cycle in nine (one in ten at
  the drain pacing limit of 9), and only while hits are waiting or taking the
  drain.
- ``TIMEOUT`` of 8 bits in ticks of 16 cycles reaches 4,080 cycles (4.5 us at
  900 MHz). The default 0x40 is 1,024 cycles.
- Flops. The entries take about 7,800, the owed masks 1,024, the mesh skid
  buffer 1,234, the W2 registers about 650, D2 and the RwD queue about 3,700
  and the rest about 700. That is about 15,000 at 128 entries, 1,000 above
  the first estimate because of the per-entry owed masks.


Protocol models
---------------

The ordering and response rules were model-checked before the control RTL, with
two Murphi models under ``model/`` that ``make model`` builds with Rumur and
runs (four threads, a limit of 15 minutes each; five minutes until release 2.0). A third Murphi model, added for
release 1.1, checks the snoop port's reserves at full size in the same run, and
``model/wcb_model.py`` is the transaction-level reference for the bench. The message model, the pipeline
model and the reference run at the smallest size at which requests meet: two
entries, two lines, two snoop tags and two hit slots, and a line of two bytes
that form one chunk. Idle fields are left undefined so that they add no
states.

- ``wcb_protocol.m`` models the messages between mesh, buffer and device, one
  transfer per step: a write accepted into the skid buffer, a snoop accepted,
  snoop search, write search (merge, allocate, or wait and promote), closing
  for timeout, flush or space, drain select, RwD handshake, BIRsp register
  load and BIRsp handshake. A message that the receiving state does not expect
  is an error.
- ``wcb_pipeline.m`` models the pipeline one clock edge per step, with the
  mesh skid slots and their owed masks, the snoop input register, W1 and the
  W2 registers, the closed, promoted and hit vectors with their queueing
  edges, D0 to D3, the RwD queue, the hit slots and owed masks, the miss queue
  and the BIRsp register. Each edge picks the inputs: a write, a line or block
  snoop, ``rwd_ready``, ``birsp_ready`` and a timeout of either entry.
- ``wcb_reserve.m`` models the snoop port one clock edge per step, with the
  eight hit slots and their owed bits, the four-place miss queue, the snoop
  input register, S1, the BIRsp register and the ``bisnp_ready`` flop. The
  ready rule takes the constants ``HIT_RESERVE`` = 3 and ``MISS_RESERVE`` = 3
  and reads the free counts of the registered state, as in `Snoop port flow
  control`_. Entries, lines, tags and data are left out. Each edge picks the
  inputs: a snoop accepted, whether the snoop in S1 hits, how many slots see
  their last owed line leave on RwD, ``birsp_ready`` and a drain pacing drop.
  The response pacing counter and ``PACE_HOLD`` are modelled as in
  ``wcb_snoop``.

The message and pipeline models check the same properties.

- Ownership: at most one live entry per line, and each slot's count equals the
  entries and skid slots that owe it.
- Order: when a BIRsp is taken, no write accepted at or before its snoop's
  edge is still in the skid buffer or in a live entry. This is tracked by a
  check-only bit per write and tag, set when the snoop is accepted.
- Data: each byte copy carries one bit that is true while it holds the newest
  write of that byte. The device must hold the newest byte of every line once
  the buffer is empty. The pipeline model also compares every RwD line with
  the bytes merged into its entry, and fails when a macro word is read at the
  edge of a write to it.
- Deadlock: every write accepted so far can still leave on RwD, and every
  snoop accepted so far can still get its BIRsp. Each is a liveness property
  of Rumur (an empty buffer, and no tag outstanding), which Rumur checks as
  reachability of that state from every reached state. That is the same as
  asking for both on every run in which an input that stays available is
  eventually taken, so RwD and BIRsp are ready again and again, and so are the
  timeout and the idle inputs.

The reserve model checks the following.

- Every snoop in S1 finds a free miss queue place, because every snoop writes
  the tail place, and every hit also finds a free slot. These are the two
  assertions of the RTL.
- Every snoop accepted so far can still get its BIRsp, as in the other models.
- Two covers must be hit: all eight slots in use, and all four miss queue
  places in use. Rumur fails a cover that is never hit, so a reserve above the
  exact value fails the model as well.
- A ready hit response is loaded within 11 BIRsp loads, counted from the cycle
  in which it becomes ready or from the last hit load. In the periodic case
  (``wcb_reserve_periodic``), where the device sends a snoop whenever
  ``bisnp_ready`` is high and ``birsp_ready`` is high at one edge in 2, 3 or 4
  at every phase, it is also loaded within 11 periods of ``birsp_ready``.
  Covers show that both bounds are reached, so a bound one lower fails.

The bound of 11 loads follows from the pacing hold. The counter stops at 7 at
the edge L of the seventh miss loaded over the hit, and the port is closed
from edge L+1 until a hit is loaded. Only the misses in the queue after L, the
snoop in S1 and a snoop accepted at L+1 can still pass the hit. A snoop
accepted at L+1 needs the ready set at L, which needs at most one place in use
before L, so at most one miss is queued after L. A snoop accepted at L alone
needs at most one place in use before L-1, so at most two are queued after L.
With no snoop accepted at L or L+1, the queue holds at most four misses before
L and three after it. At most three misses follow the seventh, and the hit
takes the eleventh load. The bench's bound of 12 in `Pacing hold`_ also counts
the place that the seventh load frees. Each hit load restarts the count, so
the bound holds between hit loads and not for one response: up to release 2.0
a newer hit in a lower slot can take every hit load while a ready response in
a higher slot waits.

The turn model (``wcb_turn.m``) keeps every slot in its place, with new hits
in the lowest free slot and the pick of release 2.1. For one watched response
at a time it counts the loads and the hit loads while that response is ready.
It checks the following.

- A ready hit response is loaded within 77 BIRsp loads, counted from the
  cycle in which it becomes ready and including its own load. Every cycle with
  ``birsp_ready`` high loads the register while a response is ready, so it is
  also loaded within 77 cycles in which ``birsp_ready`` is high.
- At most seven other hit responses are loaded ahead of it.
- Covers show both bounds reached. The worst case is seven runs of ten misses
  with one hit load between runs, 7 x 11 loads. An eighth run cannot follow,
  because with all eight slots in use the snoop port is closed.

``make model-turn-bad`` builds the model with the 1.2 pick (lowest ready slot)
and passes only when it fails with more than seven hit responses loaded ahead
of a ready one.

With the values of release 1.0 (reserve 4, no hold), ``make
model-pacing-bad`` runs the periodic case at one ``birsp_ready`` edge in 2, 3
and 4 and passes only when each run fails the load bound. The traces were 23
to 46 edges long. In the pace-2 trace the miss queue reserve closes the port
most of the time, and the one-cycle pause falls inside such a closure. The
model shows that the hit waits past the bound, not that it starves for ever.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``wcb_protocol.m``
     - 1,937,339
     - 6,168,112
     - 39 s
   * - ``wcb_pipeline.m``
     - 1,453,340
     - 7,971,052
     - 234 s
   * - ``wcb_reserve.m``
     - 558,661
     - not recorded
     - 142 to 144 s
   * - ``wcb_reserve.m``, periodic case
     - 4,031,312
     - not recorded
     - 87 to 115 s
   * - ``wcb_turn.m``
     - 68,107,349
     - 350,962,312
     - 322 to 358 s

The figures of the message and pipeline models are from one ``make model``
run, which took 303 s in all. Those of the reserve model are from runs after it
gained the response pacing counter and the periodic case, when a whole ``make
model`` took 9 min 19 s, each model within its five minutes. Rumur decides liveness after the search, in one
thread. The pipeline model spends 33 s in the search and about 200 s in the
liveness pass. A second run of ``make model`` took 244 s for it, so its margin
to the five-minute limit was about 55 to 65 s. On a machine about half as fast
(that of runs 34 and 36) the pipeline model timed out at five minutes and
passed in 352 s with the limit raised, so the limit is 15 minutes since
release 2.0. The reserve model spends 24 s in
the search and the rest in the liveness pass. In the periodic case the device
never lets the system empty, so its deadlock property holds trivially and only
the two bounds apply.

All three pass on the rules of this specification. Each check was also seen to
fail on a changed model. A snoop search that leaves out the skid slots fails the
order check in the message model and the slot count check in the pipeline
model (after three edges). A search that counts the entry in its own
handshake cycle leaves an owed bit on a freed entry, which the pipeline model
reports after nine edges. A drain select that never takes the promoted vector
violates both deadlock properties in both models, and the message model also
stops in a stuck state. A BIRsp register that loads only at an edge where its
response is taken violates the snoop property in the pipeline model and in the
reserve model (444 states), and so does a hit response that can be loaded only
into a full BIRsp register in the message model.

The reserves are checked by changing their constants. ``make
model-reserve-bad`` builds the reserve model with ``HIT_RESERVE`` = 2 and with
``MISS_RESERVE`` = 2 and passes only if each stops at the assertion that its
reserve protects. In the ``make model`` run above, the hit reserve of 2 failed
after 19 edges (1,936 states) and the miss queue reserve of 2 after 7 edges
(238 states). The traces change from run to run, because four threads search.
The hit trace ends in the case of `Eight hit slots`_. Slots 0 to 4 are held
because ``birsp_ready`` stays low, so the free count read in the cycle ending
at edge 17 is 2 and the ready stays high after edge 17.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - inputs
     - after the edge
   * - 16
     - snoop accepted, the one in S1 hits
     - slot 5 valid
   * - 17
     - snoop accepted, the one in S1 hits
     - slot 6 valid
   * - 18
     - snoop accepted, the one in S1 hits
     - slot 7 valid, ``bisnp_ready`` low
   * - 19
     - the snoop accepted at edge 18 hits in S1
     - no free slot

The log gives the failed assertion and then the trace, which ends with edges
18 and 19.

::

   Assertion failed: build/model/wcb_reserve_hit2.m:94.7-72: snoop search found no free response slot
   ...
   Rule "clock edge", snoop: true, hit: true, rwd: 0, birsp_ready: false, pace: false fired.
   bisnp_ready:false
   slot[7].valid:true
   slot[7].owed:true
   ----------

   Rule "clock edge", snoop: false, hit: true, rwd: 0, birsp_ready: false, pace: false fired.
   ----------

With ``HIT_RESERVE`` = 4 (``make build/model/wcb_reserve_hit4.log``) the
search covers 25,833 states in 1 s and no assertion fails, but the cover of
eight slots in use is never hit, so the run fails. A reserve of 4 is safe and
stops at seven slots. Rumur skips the liveness pass after a failed cover, so
that run does not check deadlock. A miss queue reserve of 4 leaves the queue
cover unhit in the same way (62,533 states).

Counterexample
~~~~~~~~~~~~~~

With the write timing first planned (W1 result registered at edge 1, W2
registers at edge 2, macro write at edge 3) and D0 skipping only the W2
entry, the pipeline model reads a stale word in six edges.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - write A to line L (byte 0) accepted
   * - 2
     - A allocates entry E
   * - 3
     - write B to line L (byte 0, new data) accepted
   * - 4
     - B merges into E, and E closes by timeout in the same update and is
       queued at once
   * - 5
     - D0 selects E, because B is in the first write register, not in W2
   * - 6
     - E is read at the edge of B's macro write and returns the word without B

The RwD line then carries A's byte and B is lost. With the timing of this
specification (W2 registers loaded at the W1 edge, macro write one edge
later) the same sequence reads E at edge 6 after B's write at edge 5, and D0
skipping the W2 entry adds one more edge. The bench runs this case in
``+test=ordering`` with A and B as 32-byte and 8-byte writes to one line and
the flush request swept over the cycles around B's merge. It checks that the
line leaves as MemWrPtl with B's bytes, and that the no-read-at-write
assertion never fires.

Choices made in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A snoop that hits the entry which D0 selects in the same cycle only sets
  its owed bit, and the entry goes to READING. The hit vector bit is not set,
  so the line is read once.
- A snoop hit on an entry that the write path has closed but not yet queued
  puts it in the hit vector at once. This is safe because a snoop to that line
  in the write's own W1 cycle makes the write wait.
- Allocation takes the lowest free entry, and each vector selects its lowest
  entry. The device uses the lowest free tag. The rotating pointers are
  left out, since drain order between lines is free.
- Timeouts are a free input. A flush adds no state at two entries (the
  pipeline model reached the same 6,383,420 states with and without it), so
  it was left out of the pipeline model.
- Data is one bit per byte copy, which is enough to show a lost, stale or
  reordered byte.
- The pipeline model enumerates only the legal inputs of an edge (240
  combinations), because the liveness pass expands every combination in
  every state.
- In the reserve model, slots are allocated lowest first as in the RTL, and
  the BIRsp register takes the lowest ready slot, the pick up to release 2.0.
  The turn model has the pick of release 2.1. It leaves out tags, addresses,
  entries and the drain pacing drop, lets any set of owed slots clear at an
  edge, and watches one response at a time, which covers every response
  because each one is watched on some run. An edge's RwD input is the
  number of slots whose last owed line leaves, and the lowest slots that owe a
  line clear first. Which slots clear does not change any free count, and one
  handshake can clear several slots because one entry can owe them all.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Sizes. In the message and pipeline models, the slot reserve and the miss
  queue reserve never drop ``bisnp_ready`` with two tags, and ``sel_room``
  never holds D0 back with two entries. The reserves are checked in the
  reserve model instead, and ``sel_room`` is covered by the bench.
- In the reserve model, a hit and the handshakes that clear its owed bits are
  free inputs, so the last owed line can leave one edge after S1, where the
  RTL takes at least five edges. Tags are left out, so the device can send a
  snoop whenever ``bisnp_ready`` is high. The drain pacing drop is a free
  input that can only lower the ready, and it is off in the periodic case. Each of these adds behaviour and
  removes none, so the model's pass holds for the RTL's timing. The model
  checks no order or data, which the other two models cover.
- The pacing counters, latency limits, parity and poison, the APB side,
  resets, the bank mapping and the eight chunk-full bits. Only the reserve
  model has pacing: the response counter as in the RTL, and the drain drop
  as a free input.
- In the pipeline model, partial writes go to byte 0 only. With both byte
  positions the model reached 6,383,420 states in 222 s, too close to the
  limit. Merges of different bytes are checked in the message model.
- Starvation. The deadlock properties do not cover a mesh, a device or a
  timeout that keeps one write or snoop waiting by its choice of inputs while
  RwD and BIRsp stay ready often enough. A partial line is closed only by the
  timeout, a flush, space or a snoop, so with ``TIMEOUT`` = 0 a write can stay
  in an open entry indefinitely, as specified. The pacing counters are left
  out, and the bench covers them. From release 1.1 the response pacing counter
  bounds the gap between hit loads, and from release 2.1, with ready responses
  loaded in turn, the wait of each hit response (see `Drain order and
  pacing`_ and the turn model). Neither bounds the wait of a closed or promoted
  line behind hit drains (see `Eight hit slots`_).

The reference model checks the same order and data rules on the bench's
port transcript at full size. Each RwD line must be the in-order merge of
the oldest writes of its line still pending, with MemWr only for a full
mask, and a BIRsp is allowed only after every write accepted at or before its
snoop's edge has left on RwD, in a later cycle. Its self-test
(``python3 model/wcb_model.py --self-test``) runs six legal and five illegal
transcripts, one of them the stale read above.


Verification
------------

The self-checking testbench drives the ports with protocol models of the mesh,
the device and the APB host, and compares every RwD line, BIRsp and register
read with a reference model of the buffer. Its runs are the bench entries of
the design description, one test or a list of tests each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it covers
   * - ``workload``
     - one write, one snoop and one drained line every cycle for 2,048
       cycles, which gives the throughput figures and the activity for power
   * - ``random`` (seeds 1 and 2)
     - random writes, snoops and backpressure on every interface
   * - ``ordering``
     - the cases of the interface specification where requests meet on one
       line, and the stale-read case of the pipeline model
   * - ``pacing``
     - drain and response pacing, and a stream of snoops that hit open lines
       in every cycle, which gives the figure ``hit_snoops_per_cycle``
   * - ``fill``
     - a full buffer and the eight free entries
   * - ``regs``
     - the register map, error injection, parity and the error record
   * - ``reset_core``, ``reset_apb``
     - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
   * - ``reset_min``
     - both resets at their minimum length, alone and together, from a random
       two-state start of every register
   * - ``timeout,pacing_hold``
     - timeout and chunk-full closing on every entry, and the pacing-hold
       cases below. From release 1.2 the entry is
       ``timeout,pacing_hold,drain_pacing``, with the drain pacing case below
   * - ``alloc,priority,hit_slots``
     - allocation order after wrap-round and reset, a snooped or promoted line
       drained ahead of the others, and the hit slots filled with RwD held in
       135 rounds of nine snoops, each slot swept over all 96 entries

The RTL assertions are held off until the synchronized reset of their clock
domain has been seen, by a flag that only simulation sets. A two-state
simulator starts every register at random, and before the synchronizer has
filled a check could compare values that no reset has defined.

Each release's bench runs on that release's RTL. ``make sim`` builds four
binaries: release 1.0 from ``rtl/`` and ``tb/`` at 1.149 and 1.111 ns, release
1.1 from its patched copy with ``WCB_HIT_RESERVE`` = 3 and ``WCB_PACE_HOLD`` =
1, release 1.2 from its copy with ``WCB_PACE_LIMIT`` = 9 as well, and the 1.2
copy again at a limit of 8 (the 1.1 values), each at 1.111 ns. The patched
bench takes the reserve and the pacing limit from the same macros as the RTL.
Each configuration runs the bench entries of its revision's design
description. All 60 runs passed, each in under 3 s: the 36 of releases 1.0
and 1.1 once the sources had become patches, and the 24 of release 1.2 after
its last bench change.

Hit stream
~~~~~~~~~~

The hit stream in ``pacing`` keeps a snoop waiting at the port in every cycle.
Each snoop goes to an open line written at least eight edges before, and a
fresh line is written for each snoop, so no other line is queued. RwD and
BIRsp are ready. The rate is counted over 1,100 cycles, 100 periods of the
steady pattern, after 200 cycles of warm-up. A window of whole periods holds
an exact number of hits, so only a shift of the pattern at either end can
change the count. The run fails when the rate is more than two snoops over
the window (0.0018) from 7/11 at a reserve of 4 or 8/11 at 3, when a snoop
misses, or when the port has no snoop waiting in some cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - run
     - reserve
     - ``hit_snoops_per_cycle``
   * - ``pacing`` at 1.149 ns and sign-off run ``bench-base-pre``, RTL
       before the parameter
     - 4
     - 0.636 (700 hits in 1,100 cycles)
   * - ``make sim``, ``pacing``, RTL with the parameter (both periods)
     - 4
     - 0.636 (700 in 1,100)
   * - ``make sim``, ``pacing``, 1.111 ns
     - 3
     - 0.727 (800 in 1,100)
   * - sign-off runs ``bench-base`` and ``bench-eco``
     - 4
     - 0.636
   * - sign-off run ``bench-eco2``
     - 3
     - 0.727
   * - sign-off runs of ``wcb_spare`` and ``wcb_metal`` (release 1.2)
     - 3
     - 0.727

Pacing hold
~~~~~~~~~~~

``pacing_hold`` runs three cases after the review of the reserve change.

- A miss every cycle, one hit on an open entry, RwD ready and ``birsp_ready``
  high at every second, third or fourth edge. In release 1.1 the hit's BIRsp
  must come within 12 loads of its line leaving RwD (seven paced misses, four
  queue places and the hit itself), and ``bisnp_ready`` must stay low from the
  seventh paced miss until the hit is loaded. It came 19 to 20, 28 to 29 and
  40 edges after the line left, against bounds of 24, 36 and 48. With the
  values of release 1.0 the case is skipped with a printed note, because the
  one-cycle pause of 1.0 starves the hit. Run by hand on the 1.0 values, no
  hit BIRsp came in 3,000 cycles at any of the three paces, while about 1,499,
  1,000 and 748 misses were loaded past it.
- A hit stream with full lines kept closed and undrained through the window,
  counted over 528 cycles, whole periods at either reserve. It prints
  ``hit_snoops_mixed_per_cycle``, 0.667 at a reserve of 3 and 0.636 at 4, and
  fails beyond 0.010 of 8/12 or 7/11.
- Hits spaced one, two and three cycles apart with RwD held from an empty
  tracker. The port took 8, 7 and 6 at a reserve of 3 and 7, 6 and 5 at 4, as
  the stop rule of `Eight hit slots`_ gives, and every tag was answered once
  RwD ran.

Each check of ``pacing_hold`` was seen to fail on a copy of the bench that
expects the other release's behaviour. From release 1.2 the mixed rate is
expected from the reserve and the pacing limit together: 8 in 12 where the
eight-hit burst reaches the limit (1.1), 8 in 11 at a limit of 9. The same
case counts the hit lines that leave in a row while a full line waits, in the
window where ``rwd_ready`` stays high, and fails above 11 - R. It measured 8
at both limits (``FIGURE hit_lines_ahead_of_closed_max``), and was seen to
fail with a wrong bound of 9 - R (6).

Drain pacing
~~~~~~~~~~~~

``drain_pacing`` (release 1.2 bench) runs four rounds. In each, RwD is held
while 12 full lines are written (five fill the RwD queue, seven wait in the
closed vector) and two block snoops hit eight open lines. RwD is then released
and ten more block snoops of four lines each come, one every four cycles, so
48 starve events follow in a row. Every snoop hits, so neither the miss queue
nor response pacing lowers ``bisnp_ready``. The bench follows the hit slots
from the ports (taken the edge after the handshake, freed at the edge that
loads the BIRsp) and applies the reserve rule at every edge, so a low edge that
the rule does not explain is a pacing drop. Starve events are counted on the
RwD handshakes of hit lines while a full line waits, since RwD order is drain
order, and a full line leaving restarts the count. After the first drop, which
sets the offset from drop to handshake, ``bisnp_ready`` must match the
prediction at every edge: a drop every ``PACE_LIMIT`` starve events.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - configuration
     - drops checked
     - offset
     - full line passed by
   * - release 1.2 (limit 9)
     - 20
     - 3 edges
     - 48 hit lines
   * - release 1.2 RTL at 1.1 values (limit 8)
     - 24
     - 3 edges
     - 48 hit lines

The waiting full line is passed by all 48 hit lines of a round, as the case
of finding 4.6 in the design review predicts, so the bound that the case
asserts on that wait (``WCB_STARVE_BOUND``, 48 by default) is the round's own
size and checks nothing. The case was seen to fail on an RTL copy whose
counter does not restart at the drop (drops 16 events apart after the first),
on a bench built for a limit of 9 run on the 1.1 RTL, and with the bound set to
47. Those runs used a copy of the bench that differed from the final one only
in the text of three messages.

Hit slots
~~~~~~~~~

Each round of ``hit_slots`` writes the lines, holds RwD and sends nine snoops
that hit. From an empty tracker, back to back, the port must take seven at a
reserve of 4 and eight at 3, and the rest wait until RwD is released. The
bench predicts the edge at which each snoop is taken from the rule of `Snoop
port flow control`_, and compares ``bisnp_ready`` with that rule after every
edge of the round, counting the hits that it saw taken. Every BIRsp must carry
the tag and the opcode of an owed snoop, and must follow the handshake of the
last line that the snoop owes. The S1 assertion in ``wcb_order`` checks in
the same runs that S1 always finds a free slot.

The case ``hit_slots_three_free`` sends three snoops, pauses for six edges and
sends six more back to back. The registered count then reads exactly three
free slots while the burst's third snoop is in S1 and two more are on their
way. At a reserve of 3 all three take a slot and the port stops at eight. At 4
the ready falls at that count and the last of them waits at the port. Four of
its 12 rounds send five snoops before the pause, which leaves three slots free
with the port idle. The port then stays closed at 4 and takes three more at 3.

With a reserve of 4, hit slot 7 is never used, because slots are taken lowest
first and ``bisnp_ready`` falls before an eighth snoop can hit. With a reserve
of 3 every round fills it, so a fault there shows at the ports.
``make check-bench-slot7`` applies a deliberate fault to a copy of the RTL
(slot 7 keeps its tag with bit 0 inverted), builds the bench at 3 and runs
``hit_slots``. It passes only when the bench fails with a BIRsp whose tag is
not owed. On the changed copy it reported::

    hit slot 7 fault caught: ERROR 332.744 ns: edge 300: BIRsp tag 0x006 is not owed

Run on an unchanged copy (``SLOT7_PATCH=``), it reported::

    hit slot 7 fault not caught (last line "BENCH PASS"), see build/tb/slot7/bench.log: FAIL

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Each revision's configuration was run with the checks design, bench, coverage
and mutants, on the RTL with the parameter, and the bench of each revision
runs with that revision's values. The runs of ``wcb`` and ``wcb_eco`` leave
the macros undefined, so the RTL's defaults apply.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 17 17

   * - configuration
     - sign-off run
     - lines
     - branches
     - mutants
     - control mutants
   * - ``wcb``
     - ``bench-base``
     - 692 of 696
     - 220 of 222
     - 30 of 30
     - 19 of 20
   * - ``wcb_eco``
     - ``bench-eco``
     - 692 of 696
     - 220 of 222
     - 30 of 30
     - 19 of 20
   * - ``wcb_eco2``
     - ``bench-eco2``
     - 692 of 696
     - 220 of 222
     - 30 of 30
     - 19 of 20

Lines and branches are 99.4% and 99.1% in all three. The lines left are the
two cases in ``wcb_regs`` where a configuration copy is lost while a flush or
an injection waits. The one control survivor in each
set is the ``w2_valid`` reset below.

The survivor resets ``w2_valid`` to 1 in ``wcb_write_path``. No port can show
it. While ``rst`` is high, and at the first edge after it falls, the W2
registers then name entry 0 (``w2_entry`` resets to 0) with the allocate flag
clear, so bank 0 writes word 0 of its data, mask and parity macros with a
stale skid head. No read can meet these writes, because ``d0_valid`` resets to
0 and entry 0 is FREE after the reset, while D0 selects only a CLOSED entry.
Entry 0 is the first allocation candidate after a reset. Its allocation write
comes at least two edges after the last stray write and rewrites the whole
mask word, and the drain ignores data and parity of bytes whose mask bit is
clear. Only the W2 check in ``wcb_order`` sees the mutant, at the first edge
after every core reset, and sign-off draws its mutants without assertions.
Every bench run was repeated on the RTL and on a copy with the mutant, both
without assertions, from a zero, an all-ones and two random starts. The
outputs were equal at every ``clk`` edge in all 48 pairs, while the copy had
``w2_valid`` set with ``rst`` high on 86 to 2,405 edges a run. The mutant stays
listed as a survivor.
