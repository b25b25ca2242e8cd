Warpath-WCB interface
=====================

Warpath-WCB (top module ``wcb``) has four streaming interfaces on ``clk``, an
APB4 port on ``pclk``, and clock, reset and scan pins. The mesh stop sends
writes through the mesh port on the west edge. The device side is on the east
edge, where the block sends M2S RwD lines, takes back-invalidate snoops (BISnp)
and returns their responses (BIRsp). Configuration and error status are on the
APB port on the south edge. This document gives what can be seen at those
ports, fully enough to verify the block from. The design behind it is in the
Warpath-WCB specification.


Ports
-----

Budgets are external delays, as shares of the period of the port's clock,
counted from the mean clock arrival at the port registers, with a minimum of
0. The ps figures are at 1 GHz (1.000 ns), 900 MHz (1.1111 ns) and 870 MHz
(1.1494 ns) for ``clk`` ports and at 100 MHz for ``pclk`` ports. In ``shift``
mode every port has 50% of the 10 ns shift period (5,000 ps).

.. list-table::
   :header-rows: 1
   :widths: 12 18 7 7 8 10 9 9 9

   * - interface
     - signal
     - dir
     - width
     - edge
     - budget
     - ps 1000
     - ps 900
     - ps 870
   * - mesh write
     - ``mesh_wr_valid``
     - in
     - 1
     - west
     - 49.95%
     - 499.5
     - 555.0
     - 574.1
   * - mesh write
     - ``mesh_wr_ready``
     - out
     - 1
     - west
     - 49.95%
     - 499.5
     - 555.0
     - 574.1
   * - mesh write
     - ``mesh_wr_addr``
     - in
     - 46
     - west
     - 49.95%
     - 499.5
     - 555.0
     - 574.1
   * - mesh write
     - ``mesh_wr_data``
     - in
     - 512
     - west
     - 49.95%
     - 499.5
     - 555.0
     - 574.1
   * - mesh write
     - ``mesh_wr_be``
     - in
     - 64
     - west
     - 49.95%
     - 499.5
     - 555.0
     - 574.1
   * - BISnp
     - ``bisnp_valid``
     - in
     - 1
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - BISnp
     - ``bisnp_ready``
     - out
     - 1
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - BISnp
     - ``bisnp_addr``
     - in
     - 46
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - BISnp
     - ``bisnp_opcode``
     - in
     - 4
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - BISnp
     - ``bisnp_tag``
     - in
     - 12
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - BIRsp
     - ``birsp_valid``
     - out
     - 1
     - east
     - 45.0%
     - 450.0
     - 500.0
     - 517.2
   * - BIRsp
     - ``birsp_ready``
     - in
     - 1
     - east
     - 45.0%
     - 450.0
     - 500.0
     - 517.2
   * - BIRsp
     - ``birsp_opcode``
     - out
     - 4
     - east
     - 45.0%
     - 450.0
     - 500.0
     - 517.2
   * - BIRsp
     - ``birsp_tag``
     - out
     - 12
     - east
     - 45.0%
     - 450.0
     - 500.0
     - 517.2
   * - RwD
     - ``rwd_valid``
     - out
     - 1
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - RwD
     - ``rwd_ready``
     - in
     - 1
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - RwD
     - ``rwd_addr``
     - out
     - 46
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - RwD
     - ``rwd_opcode``
     - out
     - 4
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - RwD
     - ``rwd_data``
     - out
     - 512
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - RwD
     - ``rwd_be``
     - out
     - 64
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - RwD
     - ``rwd_poison``
     - out
     - 1
     - east
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - APB
     - ``pclk``
     - in
     - 1
     - south
     - clock
     -
     -
     -
   * - APB
     - ``presetn``
     - in
     - 1
     - south
     - 40.05% of ``pclk``
     - 4,005
     - 4,005
     - 4,005
   * - APB
     - ``apb_sel``
     - in
     - 1
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_enable``
     - in
     - 1
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_write``
     - in
     - 1
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_addr``
     - in
     - 12
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_wdata``
     - in
     - 32
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_strb``
     - in
     - 4
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_prot``
     - in
     - 3
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_rdata``
     - out
     - 32
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_ready``
     - out
     - 1
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - APB
     - ``apb_slverr``
     - out
     - 1
     - south
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000
   * - clock, reset, test
     - ``clk``
     - in
     - 1
     - south
     - clock
     -
     -
     -
   * - clock, reset, test
     - ``rst_n``
     - in
     - 1
     - south
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - clock, reset, test
     - ``scan_en``
     - in
     - 1
     - south
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - clock, reset, test
     - ``test_mode``
     - in
     - 1
     - south
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - clock, reset, test
     - ``scan_in``
     - in
     - 16
     - south
     - 40.05%
     - 400.5
     - 445.0
     - 460.3
   * - clock, reset, test
     - ``scan_out``
     - out
     - 16
     - south
     - 40.05%
     - 400.5
     - 445.0
     - 460.3

Pin counts are 624 on the west edge, 711 on the east edge and 126 on the
south edge. ``rst_n`` and ``presetn`` are active low and are synchronized
inside the block. In functional mode ``scan_en`` and ``test_mode`` are 0. In
``shift`` mode both are 1 and both clocks run at 100 MHz. Scan chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``, and chain 15 is the ``pclk``
chain.


Transfers
---------

Each streaming interface uses valid and ready. A transfer happens at a rising
edge of ``clk`` at which valid and ready are both 1. A sender holds valid and
its payload unchanged until the transfer. The block follows this rule on RwD
and BIRsp, except that a core reset drops its valid at once. The block may
lower a ready without a transfer.

Mesh write
~~~~~~~~~~

``mesh_wr_addr`` is a byte address. Bits [5:0] are ignored and bits [45:6]
are the line address. Byte i of the line is ``mesh_wr_data[8i+7:8i]`` and is
written when ``mesh_wr_be[i]`` is 1. A write with no byte enable set is handled
like any other write.

BISnp
~~~~~

``bisnp_tag`` is returned with the response. The device must not reuse a tag
until its BIRsp has been taken. The block does not check this. A line snoop
covers the line of ``bisnp_addr[45:6]``. A block snoop covers two or four lines
as given by ``bisnp_addr[7:6]``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - ``bisnp_addr[7:6]``
     - lines
     - notes
   * - 01
     - 2
     - 128-byte aligned, address bit 6 ignored
   * - 10, 11
     - 4
     - 256-byte aligned, address bits 7:6 ignored
   * - 00
     - 4
     - reserved, handled as four lines so that nothing is missed, logged as
       ``SNP_OPCODE``

``bisnp_ready`` is 0 in the cycle after one in which fewer than the reserve of
the eight hit slots are free, fewer than three of the four miss queue places
are free, the drain pacing limit was reached, or, from release 1.1, the
response pacing counter stands at 7 with a hit response ready. It is 1 in
every other cycle outside a core reset and the response pacing drop of
release 1.0. The hit-slot
reserve is 4 in the revisions of release 1.0 (``wcb``, ``wcb_eco``) and 3 in
those of releases 1.1 (``wcb_eco2``, ``wcb_spare``), 1.2 (``wcb_metal``), 2.0
(``wcb_fast``) and 2.1 (``wcb_fix``, ``wcb_fix_fast``). The drain pacing limit is the number of hit lines that
leave on RwD ahead of a waiting closed or promoted line before ``bisnp_ready``
drops for one cycle. It is 8 in releases 1.0 and 1.1 and 9 from release 1.2. Drops come exactly that many such drains apart. The response pacing
counter counts misses loaded into the BIRsp register while a hit response was
ready, and restarts when a hit response is loaded. From release 1.1 it stops
at 7. In release 1.0 it has three bits, and the response pacing drop is the
cycle right after the edge of the load that takes it from 7 back to 0. A hit
holds its slot until its BIRsp is loaded, so with ``rwd_ready`` low the port
stops once 9 - R slots are in use for a reserve R. From an empty
tracker, hits every cycle stop after seven with a reserve of 4 and after eight
with 3.

BIRsp
~~~~~

``birsp_tag`` is the snoop's tag. The buffer keeps no copy of a line after it
leaves, so all responses are invalid responses.

RwD
~~~

``rwd_addr`` is the line address with bits [5:0] zero. ``rwd_be`` gives the
written bytes, and ``rwd_data[8i+7:8i]`` holds byte i where ``rwd_be[i]`` is 1.
Bytes whose enable is 0 are undefined. ``rwd_poison`` is 1 when a written byte
of the line failed its parity check. The device must keep taking RwD
transfers whether or not snoops are answered, because a full hit tracker
stops the snoop port until lines leave.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - channel
     - code
     - name
     - use
   * - BISnp
     - 0000
     - BISnpCur
     - line snoop
   * - BISnp
     - 0001
     - BISnpData
     - line snoop
   * - BISnp
     - 0010
     - BISnpInv
     - line snoop
   * - BISnp
     - 0100
     - BISnpCurBlk
     - block snoop
   * - BISnp
     - 0101
     - BISnpDataBlk
     - block snoop
   * - BISnp
     - 0110
     - BISnpInvBlk
     - block snoop
   * - BISnp
     - other, bit 2 = 0
     - reserved
     - handled as a line snoop, logged as ``SNP_OPCODE``
   * - BISnp
     - other, bit 2 = 1
     - reserved
     - handled as a block snoop, logged as ``SNP_OPCODE``
   * - BIRsp
     - 0000
     - BIRspI
     - response to a line snoop
   * - BIRsp
     - 0100
     - BIRspIBlk
     - response to a block snoop
   * - RwD
     - 0001
     - MemWr
     - all 64 bytes written (``rwd_be`` all ones)
   * - RwD
     - 0010
     - MemWrPtl
     - any other line, including one with no byte written

The three snoop kinds behave alike, because the buffer writes the line back
and keeps nothing.


Data and ordering rules
-----------------------

These are the rules a scoreboard checks. A snoop's range is its line, or the
lines of its block.

- Each enabled byte of an accepted write leaves in exactly one RwD
  transfer of its line, unless a core reset discards it.
- For each line, the RwD transfers split the line's writes into consecutive
  groups in acceptance order. A transfer's ``rwd_be`` is the OR of its group's
  byte enables, and each enabled byte holds the value from the last write of
  the group that enabled it. Transfers of one line leave in group order.
- The opcode is MemWr exactly when ``rwd_be`` is all ones. ``rwd_poison`` is
  set only for a line that holds an injected parity error.
- Transfers of different lines leave in any order.
- A snoop accepted at edge s is ordered after every write accepted at edge s or
  earlier. All such writes to the snoop's range have had its RwD handshake
  before the snoop's BIRsp is presented.
- For a snoop at s, no group of a line in its range holds both a write
  accepted at or before s and a write accepted after s.
- BIRsp order is free. Responses are matched by tag.


Where requests meet
-------------------

s is the edge of a snoop's handshake, and h the edge of a line's RwD
handshake.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - write and snoop to one line at the same edge
     - The write is ahead of the snoop. The BIRsp follows the transfer that
       holds the write. Inside, the write waits one cycle and the snoop owes
       it through its skid slot. With no older entry of the line, the line is
       presented at s+7. An older entry of the line is hit and presented at
       s+5, and the write leaves in a later transfer, also before the BIRsp.
   * - write at s-1, snoop to its line at s
     - The write is ahead of the snoop. The BIRsp follows the transfer that
       holds the write.
   * - snoop at s, write to its line at s+1
     - The write is after the snoop. The BIRsp does not wait for it. If the
       snoop hit an entry of the line, the write waits for that line to leave
       and goes into a new transfer.
   * - write to a line that is closed or being read
     - The write waits until the old line's handshake and then starts a new
       group. Writes behind it wait too, in order. ``mesh_wr_ready`` falls
       when both skid slots are full.
   * - two writes to one open line, at any spacing
     - Both go into one group unless the line closes between them. A later
       byte overwrites an earlier one.
   * - two snoops to one line, at any spacing
     - Each is ordered after the writes accepted at or before its own edge
       and gets its own BIRsp. The second neither waits for the first nor
       holds later snoops. The order of the two responses is free.
   * - snoop and the line's RwD handshake, h >= s+2
     - The line is still buffered when the snoop searches. The snoop is a hit
       and its BIRsp is presented at h+1 or later.
   * - snoop and handshake, h = s+1
     - The search happens in the handshake cycle, so the snoop is answered as a
       miss, with the BIRsp at s+2 = h+1.
   * - snoop and handshake, h <= s
     - The line has left. The snoop is a miss (BIRsp at s+2) unless newer
       writes to its range are buffered.
   * - flush or timeout during a merge
     - A write merged in the closing cycle is in the closing line. A write one
       cycle later waits and starts a new group. Which of the two happens near
       a flush or timeout is free, and the data rules hold either way.
   * - drain read and write of one entry
     - They never meet. A write merges only into an open entry, and a closed
       entry is read only after its last macro write. The bench asserts that
       no macro word is read at the edge of a write to it.
   * - BIRsp order
     - Free. Misses take the BIRsp register ahead of hit responses that wait.
       From release 2.1 ready hit responses take it in turn, so a newer hit
       never passes a ready one twice.
   * - snoop against a write accepted but still waiting inside
     - The snoop owes the write. The write goes into a new entry that closes at
       once and drains ahead of closed lines, and the BIRsp follows its
       transfer. Other snoops are not held.
   * - block snoop
     - One search covers the whole block. Up to four buffered lines and the
       waiting writes to the block are owed, and the single BIRspIBlk follows
       all of their transfers. A write to any line of the block at the same
       edge is treated as in the first row.
   * - snoop with a reserved opcode or block encoding 00
     - Handled as described under Opcodes, answered normally, and logged.
   * - snoop hit on a line that closes by timeout, flush or space in the same
       cycle
     - The line is a hit and drains first.
   * - APB traffic while ``rst_n`` is asserted
     - Accesses complete normally. ``STATUS.CFG_BUSY`` is 1 until the copy
       sent after the core reset ends has been taken. ``ERR_PENDING`` is 0.
   * - mesh, BISnp, BIRsp and RwD traffic while ``presetn`` is asserted
     - The core runs on. Error events in that time are not logged. The core
       keeps its configuration until the copy of the defaults, sent after the
       APB reset ends, arrives.
   * - ``CTRL`` or ``ERR_INJECT`` written while a copy is in flight
     - The latest values go in the next copy. Flush and injection requests are
       not lost. ``CFG_BUSY`` stays 1 until the latest values are taken.
   * - two error events at consecutive edges, each event at the edge of its
       RwD or BISnp handshake
     - Both flags and ``OVERFLOW`` are set. ``ERR_INFO`` holds the first if
       the flags were clear before.
   * - parity and opcode error at the same edge
     - Both flags are set, ``OVERFLOW`` is not. ``ERR_INFO`` holds the parity
       error.
   * - W1C of ``ERR_FLAGS`` in the cycle an error transfer arrives
     - A flag that the transfer sets stays set.


Latency limits
--------------

Miss. A snoop that finds nothing in its range, and a snoop whose only line
leaves in its search cycle, gets ``birsp_valid`` with its tag at edge s+2, or
later only behind an earlier miss presented at s+2 or later, and at the latest
at s+4. A snoop is exempt when, at some edge from s until its
response is presented, ``birsp_valid`` was 1 and ``birsp_ready`` 0, and across
a core reset. The bench
can check this at the ports. A response presented after s+4 without such
backpressure must follow, after s, the RwD handshake of a line in the snoop's
range.

Hit. For a snoop and a line of its range holding a write accepted at s-1 or
earlier that did not wait for an older transfer of its line, for a free entry
or for a snoop to its line accepted at its own edge, and was not behind an
earlier write that waited, that line is presented (``rwd_valid`` with its
address at the queue head) by edge s+6+m. A line that was open or closed at
the search, with nothing competing, is presented at s+5. Here m counts the
lines owed to other snoops, or other lines of the same block snoop,
that are presented from edge s+5 up to this line.
Exempt are:

- a snoop with RwD backpressure (``rwd_valid`` 1 and ``rwd_ready`` 0) at some
  edge from s until the line is presented
- any snoop across a core reset

A hit's BIRsp is presented at h+1 at the earliest, where h is the last
handshake of the lines it owes. From release 2.1 it is then loaded within 77
cycles in which ``birsp_ready`` is high, with at most seven other hit
responses ahead of it. Up to release 2.0 no such bound holds, because newer
hits in lower slots can be loaded ahead of it for as long as they come.


APB registers
-------------

APB4 with no wait states. ``apb_addr[1:0]`` and ``apb_prot`` are ignored.
``apb_strb`` masks the byte lanes of writes to RW and W1C fields. ``apb_rdata``
and ``apb_slverr`` are loaded at every ``pclk`` edge at which ``apb_sel`` is 1,
so a read returns the value at the end of its setup phase. A write takes effect
at the edge that ends its access phase. ``apb_slverr`` is 1 for an unmapped
offset (read data 0) and for a write to ID, STATUS or ERR_INFO, which has no
effect. Every write to ``CTRL``, and a write of 1 to ``ERR_INJECT.ARM``, starts
a copy of the configuration to the core.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 12 10 10 36

   * - offset
     - register
     - bits
     - field
     - reset
     - access
     - meaning
   * - 0x000
     - ID
     - [31:0]
     - ID
     - 0x5743_4201
     - RO
     - block identifier
   * - 0x004
     - CTRL
     - [7:0]
     - TIMEOUT
     - 0x40
     - RW
     - timeout in ticks of 16 ``clk`` cycles, 0 = never
   * - 0x004
     - CTRL
     - [8]
     - FLUSH
     - 0
     - RW
     - write 1 to request a flush, reads 0
   * - 0x008
     - STATUS
     - [0]
     - CFG_BUSY
     - 0
     - RO
     - a copy of the configuration to the core is requested or in flight
   * - 0x008
     - STATUS
     - [1]
     - ERR_PENDING
     - 0
     - RO
     - the core has an error transfer in flight or flags waiting
   * - 0x00C
     - ERR_FLAGS
     - [0]
     - PARITY
     - 0
     - W1C
     - a line with a parity error in a written byte had its RwD handshake
   * - 0x00C
     - ERR_FLAGS
     - [1]
     - SNP_OPCODE
     - 0
     - W1C
     - a snoop had a reserved opcode or block encoding
   * - 0x00C
     - ERR_FLAGS
     - [2]
     - OVERFLOW
     - 0
     - W1C
     - an error event came while an earlier one was being reported
   * - 0x010
     - ERR_INFO
     - [1:0]
     - TYPE
     - 0
     - RO
     - first error since PARITY and SNP_OPCODE were last clear (1 parity,
       2 opcode)
   * - 0x010
     - ERR_INFO
     - [8:2]
     - ENTRY
     - 0
     - RO
     - entry of a parity error, 0 for an opcode error
   * - 0x010
     - ERR_INFO
     - [31:16]
     - LINE
     - 0
     - RO
     - address bits [21:6] of the line or snoop
   * - 0x014
     - ERR_INJECT
     - [0]
     - ARM
     - 0
     - RW
     - Write 1 to arm a one-shot parity error. Reads 1 until the core has
       taken it. A write of 0 has no effect.

Unlisted bits read 0 and ignore writes. ``CTRL`` resets to 0x0000_0040 and
every other register but ID to 0.

- Timeout. With the other ports idle and ``rwd_ready`` high, an open line is
  closed by the timeout and presented between 16 x (TIMEOUT - 1) and
  16 x TIMEOUT + 8 cycles after the write that started its group was
  accepted.
- Flush. The flush closes all lines open when the request reaches the core,
  before ``CFG_BUSY`` reads 0. Writes still waiting inside are not covered, so
  the bench keeps the mesh port idle for 64 cycles (with ``rwd_ready`` high)
  before the write to ``CTRL``. With ``rwd_ready`` high and no snoops, all
  lines are then presented within ENTRIES + 16 ``clk`` cycles after
  ``CFG_BUSY`` reads 0.
- Injection. The first write with ``mesh_wr_be[0]`` set that enters an entry
  after the core receives the arm, which can be one accepted earlier and
  still waiting inside, gets the stored parity of byte 0 inverted. Its line
  leaves with ``rwd_poison`` 1 and logs a parity error, unless a later write
  to the same open line rewrites byte 0. The bench keeps the mesh port idle
  until ``ARM`` reads 0.
- Error reporting. ``ERR_PENDING`` rises within 4 ``pclk`` periods of an error
  event and falls only after the flags of all events are in ``ERR_FLAGS``.
  Two events at different edges less than 2 ``pclk`` periods apart always
  set ``OVERFLOW``, and two events more than 16 ``pclk`` periods apart never
  do. Between the two spacings ``OVERFLOW`` is free.
  ``ERR_INFO.ENTRY`` is below ENTRIES and is not otherwise checked.


Resets at the ports
-------------------

Each reset is synchronized in its own domain at assertion and at release. The
synchronized reset rises at the second or third edge of its clock after the
port falls, and falls at the second or third edge after the port rises. Work
still inside the block when it rises is discarded, including transfers
accepted between the port falling and the synchronized reset rising.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``mesh_wr_ready``, ``bisnp_ready``
     - 0 while the core reset is active, 1 from the edge at which it falls
     - unchanged
   * - ``rwd_valid``, ``birsp_valid``
     - 0 while the core reset is active, pending transfers lost
     - unchanged
   * - ``apb_ready``
     - unchanged, accesses complete
     - 0 while the APB reset is active and in the first ``pclk`` cycle after
   * - buffered writes and lines
     - lost, including writes accepted but not yet sent
     - kept
   * - snoops not yet answered
     - lost, no BIRsp is sent
     - answered normally
   * - registers
     - unchanged
     - reset values
   * - configuration used by the core
     - the default, with the timeout off until a new copy arrives
     - the old one until the copy of the defaults arrives
   * - ``CFG_BUSY``
     - 1 until the copy sent after the release is taken
     - 1 after the release until the copy of the defaults is taken
   * - errors not yet in ``ERR_FLAGS``
     - lost, except that from release 2.1 a transfer that the APB side takes
       before its copy of the core reset rises sets its flags and
       ``ERR_INFO`` whole. Before 2.1 that transfer can be taken torn.
     - lost, and events during the reset are not logged
   * - injection and flush requests
     - lost if the core already has them, otherwise sent after the release
     - requests not yet sent are lost, an injection already armed in the core
       is kept

Both resets together do both. The first transfer after ``rst_n`` rises
completes at the third or fourth ``clk`` edge after it. An APB access already
in its access phase when ``presetn`` rises completes at the fourth or fifth
``pclk`` edge after it. In ``shift`` mode (``test_mode`` = 1) each internal
reset follows its port directly.


Other numbers for verification
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 54 46

   * - item
     - value
   * - ``ENTRIES``
     - 96 by default (even, 96 to 128)
   * - hit BIRsp, watchdog for the bench
     - 200 cycles in which ``birsp_ready`` is high, counted from the last owed
       handshake (met from release 2.1; earlier releases can miss it)
   * - minimum length of each reset, alone or together
     - 8 ``pclk`` periods (80 ns), both clocks running
   * - ``CFG_BUSY`` falls after a write to ``CTRL`` or ``ERR_INJECT``, or after
       the later reset release
     - within 16 ``pclk`` periods
   * - sustained workload (full-line writes to distinct lines, a missing
       snoop every cycle, ``rwd_ready`` and ``birsp_ready`` high), over at
       least 2,000 steady cycles
     - 64 bytes written and 64 drained per cycle, 1.000 snoop per cycle
   * - partial writes to distinct lines, long timeout, ``rwd_ready`` high,
       no snoops
     - one write accepted every cycle from ENTRIES + 16 cycles after the start
   * - ``bisnp_ready`` with no snoop hits and ``birsp_ready`` high, RwD
       stalled or not
     - stays 1 outside reset
   * - snoops that hit open entries every cycle, ``rwd_ready`` and
       ``birsp_ready`` high, no other line queued
     - 7 taken in 11 cycles (0.636) with a hit-slot reserve of 4 (release
       1.0), 8 in 11 (0.727) with 3 (from release 1.1)
   * - the same with a closed line waiting throughout
     - 7 in 11 (release 1.0), 8 in 12 (0.667, release 1.1), 8 in 11 (0.727,
       from release 1.2)
   * - hit lines leaving on RwD in a row while a closed or promoted line
       waits, with no such line leaving between them
     - ``bisnp_ready`` drops for one cycle after every 8th (releases 1.0 and
       1.1) or 9th (from release 1.2)
   * - hit lines leaving on RwD in a row ahead of a waiting closed line,
       with ``rwd_ready`` high throughout and snoops that each hit one line
     - at most 7 (release 1.0) or 8 (from release 1.1). With block
       snoops, or with ``rwd_ready`` high only at times, no bound holds.
