Ingwiller-RAE interface
=======================

The engine sits between the receive pipeline of one NIC port and the memory
system. Accumulate messages come in on the ingress stream, each line that they
touch is read from memory, combined with the payload and written back, and
one event per message goes out on the event stream. Firmware sets up windows
and finishes firmware operations over an AHB-Lite port on its own clock.

Everything that the bench checks is given here. All multi-bit fields are
little-endian: bit 0 is the least significant bit, and element ``e`` of a
256-bit beat is bits ``64e+63:64e``, at byte offset ``8e`` of its 32-byte
chunk.

Clocks and resets
-----------------

=========== ====== =================================================================
port        dir    description
=========== ====== =================================================================
clk         in     core clock, 1.25 ns (800 MHz); every port except AHB is timed
                   on it
rst_n       in     core reset, active low, asserted asynchronously
hclk        in     fabric clock, 5.0 ns (200 MHz), asynchronous to ``clk``
hresetn     in     fabric reset, active low, asserted asynchronously
=========== ====== =================================================================

The AHB master may start a transfer in the first ``hclk`` cycle after
``hresetn`` rises. The port's own reset is released through a synchroniser
two or three ``hclk`` edges later, and a transfer whose address phase comes
before then gets wait states until it ends. It is then handled as any other
transfer, so it takes effect or, while ``STATUS.READY`` is 0, gets an ERROR
response. Such a transfer takes up to three ``hclk`` cycles longer than
usual. Each reset must be held low for at least 20 ns, and for at least 8 cycles of
``clk`` and 4 cycles of ``hclk``, with both clocks running. That covers the
two-flop synchronisers, two edges behind a closed clock gate and the handshake
between the clocks. Resets may assert and release at any time relative to
either clock.

After ``rst_n`` releases, the engine clears the window table and the hazard
banks. This takes 140 cycles of ``clk`` at most. ``STATUS.READY`` is 0 until
it ends, ``in_ready`` stays low and every AHB transfer other than a read of
``ID`` or ``STATUS`` gets an ERROR response. While ``rst_n`` is low, AHB
transfers are answered as before READY.

What each reset does:

* ``rst_n`` alone: every message in flight is dropped without an event, the
  window table is cleared to 0 (every window UNPOSTED, epoch 0), and the fence,
  active-window table and firmware table are emptied. The memory system is
  reset by the same ``rst_n`` and owes no responses afterwards. An AHB
  transfer that is waiting for the core gets an ERROR response. The AHB side
  keeps running.
* ``hresetn`` alone: the AHB side returns to idle. A register access that the
  core has already started completes in the core, one that it has not seen is
  dropped. The AHB master is reset with the port, so no response is owed.
  Traffic on the other ports continues.
* both: as ``rst_n``.

While a reset is low, every handshake output (``in_ready``,
``mem_rd_req_valid``, ``mem_rd_rsp_ready``, ``mem_wr_req_valid``,
``evt_valid`` for ``rst_n``, ``hreadyout`` low-to-high only for ``hresetn``)
is held inactive from the cycle in which the reset falls, so no transfer
completes on that edge. ``hreadyout`` is 1 while ``hresetn`` is low. After
``rst_n`` releases, ingress beats are dropped until the next beat with
``in_sop``.

``hclk`` may stop while no AHB transfer is under way and both resets are high.

Ingress stream (west edge)
--------------------------

=========== ====== =================================================================
port        dir    description
=========== ====== =================================================================
in_valid    in     beat valid
in_ready    out    registered; a beat transfers when both are 1 at a ``clk`` edge
in_sop      in     first beat of a message; ``in_hdr`` is valid with it
in_eop      in     last beat of a message
in_hdr      in     128-bit header, read only with ``in_sop``
in_data     in     256-bit payload beat, four 64-bit elements
in_keep     in     one bit per element; an element with keep 0 is left unchanged
=========== ====== =================================================================

A message is one header and 1 to 8 payload beats. The header rides on the
first beat, so a message of N beats takes N transfers. ``in_valid`` may fall
before its beat is taken. The beat count in the header frames the message.
``in_eop`` must be 1 exactly on the last beat, and a mismatch sets
``ERRORS.FRAME`` and changes nothing else. A beat with ``in_sop`` inside a
message is taken as a payload beat, and a beat without ``in_sop`` that is not
inside a message is dropped. Neither sets ``ERRORS.FRAME``.

Header fields:

======== ======= ==================================================================
bits     field   meaning
======== ======= ==================================================================
3:0      op      operation, see below
4        clean   1 when no earlier message of this origin to this window is
                 unacknowledged
7:5      beats   number of payload beats minus 1
15:8     window  window index, 0 to 255
31:16    origin  origin rank
47:32    epoch   the access epoch that the origin is in
63:48    tag     returned in the message's event
106:64   addr    target address bits 47:5 (the 32-byte chunk of the first beat)
127:107  --      reserved, ignored
======== ======= ==================================================================

Beat ``j`` of a message applies to chunk ``addr + j`` (modulo 2^43). Two
chunks make a 64-byte line, and line number ``chunk >> 1`` identifies it. A
message of N beats touches between ``ceil(N/2)`` and ``ceil(N/2) + 1`` lines.

Operations
~~~~~~~~~~

In each element with keep 1, ``m`` is the value in memory and ``p`` the
payload element. The result replaces ``m``.

====== ========= =====================================================================
op     name      result
====== ========= =====================================================================
0x0    ADD       ``m + p`` modulo 2^64
0x1    SMIN      smaller of ``m`` and ``p`` as signed 64-bit integers
0x2    SMAX      larger, signed
0x3    UMIN      smaller, unsigned
0x4    UMAX      larger, unsigned
0x5    AND       ``m & p``
0x6    OR        ``m | p``
0x7    XOR       ``m ^ p``
0x8    REPLACE   ``p``
0x9    FADD      IEEE 754 binary64 ``m + p``, see below
0xA    FADD32    firmware operation (binary32 sum)
0xB    MUL       firmware operation (integer product)
0xC    FMUL      firmware operation (binary64 product)
0xD    FMUL32    firmware operation (binary32 product)
0xE    COMPLETE  closes the origin's access epoch on the window; payload ignored
0xF    --        reserved: the message is drained and gets a BAD_OP event
====== ========= =====================================================================

FADD rounds to nearest, ties to even. Subnormal inputs and results are kept
(no flush to zero). Overflow gives an infinity of the right sign. If either
input is a NaN, or the sum is infinity minus infinity, the result is the one
canonical quiet NaN ``0x7FF8000000000000``. An exact zero sum is +0, except
that ``-0 + -0`` is -0.

A COMPLETE message should carry one beat; its payload is never used.

Memory interface (east edge)
----------------------------

================= ====== ===========================================================
port              dir    description
================= ====== ===========================================================
mem_rd_req_valid  out    read request
mem_rd_req_ready  in
mem_rd_req_addr   out    [47:5], one 32-byte chunk
mem_rd_rsp_valid  in     read response
mem_rd_rsp_ready  out
mem_rd_rsp_data   in     [255:0]
mem_wr_req_valid  out    write request, posted
mem_wr_req_ready  in
mem_wr_req_addr   out    [47:5]
mem_wr_req_data   out    [255:0]
mem_wr_req_keep   out    [3:0], one bit per element; keep 0 elements are not written
================= ====== ===========================================================

Every beat of a hardware operation makes exactly one read request and, after
its response, exactly one write request to the same chunk, with the message's
keep bits for that beat. Read responses return in request order. The memory
system must order a read after every earlier accepted write to the same
address, and must drop every response that it owes when ``rst_n`` asserts.
A line is retired when the write request of its last beat is accepted.

Events (south edge)
-------------------

========== ====== ============================
port       dir    description
========== ====== ============================
evt_valid  out
evt_ready  in
evt_data   out    [63:0], fields below
========== ====== ============================

====== ========= ===============================================================
bits   field     meaning
====== ========= ===============================================================
3:0    kind      event kind
5:4    fw_slot   firmware table entry (FIRMWARE events), else 0
7:6    --        0
15:8   window    the message's window
31:16  origin    the message's origin (0 for WAIT_DONE)
47:32  tag       the message's tag (0 for WAIT_DONE)
63:48  epoch     the message's epoch; for WAIT_DONE the epoch that closed
====== ========= ===============================================================

===== ============= ==============================================================
kind  name          posted when
===== ============= ==============================================================
0     DONE          the last line of a hardware operation has retired
1     RETRY         the message was not applied and should be sent again
2     STALE         the message's epoch is earlier than the window's
3     CLOSED        the message's epoch equals the window's, which is closed,
                    or a COMPLETE arrived with no completes remaining
4     FIRMWARE      a firmware operation holds all its lines
5     WAIT_DONE     the window's epoch has closed and its operations have retired
6     BAD_OP        reserved opcode
7     COMPLETE_ACK  a COMPLETE was accepted
===== ============= ==============================================================

Every message gets exactly one event of kinds 0 to 4, 6 or 7. Events of
different messages may come in any order, with three exceptions. A DONE or
FIRMWARE event comes after the event of every earlier message that touched a
line in common with it. WAIT_DONE comes after the DONE events of all the
window's operations in the epoch and after its last COMPLETE_ACK. A message's
event never comes before its last beat has been accepted. Its ``evt_valid``
rises at the earliest in the cycle after the edge that takes the last beat.

Control port (south edge)
-------------------------

AHB-Lite slave on ``hclk``: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``,
``hresp``, ``hrdata[31:0]``. Only 32-bit transfers (``hsize`` = 2) to the
registers below are accepted. Any other transfer gets a two-cycle ERROR
response. Accesses cross into ``clk``, so a transfer takes several ``hclk``
cycles with ``hreadyout`` low. Reads of reserved bits return 0.

A register access takes the window pipe's next slot ahead of any waiting
match, so traffic does not hold it up. A WIN_LO read takes 9 ``hclk`` cycles
to ``hreadyout`` high, the address phase included (seven wait states), at 800
and 200 MHz, and at most 10 with the engine taking one message per cycle. A
synchronizer that resolves late adds one cycle.

================ ====== ====== ===============================================================
register         offset access description
================ ====== ====== ===============================================================
ID               0x000  RO     0x52414501
STATUS           0x004  RO     [0] READY, [4:1] firmware entries in use (one bit each),
                               [9:5] active windows, [14:10] wait-list entries in use,
                               [15] bit 5 of the active-window count in release 1.2 and at
                               four lanes, reserved in release 1.0 at two lanes
ERRORS           0x008  RW1C   [0] FRAME, [1] FENCE_OVERFLOW; reset 0
WIN_INDEX        0x010  RW     [7:0] window for WIN_LO and WIN_HI; reset 0
WIN_LO           0x014  RW     read: reads the entry, returns bits 31:0 and keeps 63:32;
                               write: stages bits 31:0
WIN_HI           0x018  RW     read: bits 63:32 kept by the last WIN_LO read;
                               write: writes {wdata, staged} to the entry
FW_DONE          0x020  WO     [15:0] tag, [17:16] entry: retires that firmware operation
FW_SELECT        0x024  RW     [1:0] entry, [4:2] beat, [6:5] element, [7] upper half; reset 0
FW_DATA          0x028  RO     the payload word that FW_SELECT names
FW_INFO          0x02C  RO     for entry FW_SELECT[1:0]: [0] valid, [4:1] op, [7:5] beats,
                               [15:8] window, [31:16] tag
FW_ADDR_LO       0x030  RO     [31:5] addr bits 31:5
FW_ADDR_HI       0x034  RO     [15:0] addr bits 47:32
FW_KEEP          0x038  RO     keep bit of beat b, element e at bit 4b+e, and 0 for the
                               bits of beats past the message's length
FW_ORIGIN        0x03C  RO     [15:0] origin, [31:16] epoch
FENCE_CLEAR      0x040  WO     [7:0] window, [23:8] origin, [31] every origin of the window
FENCE_STATUS     0x044  RO     [4:0] fence entries in use, [5] some window is in overflow
================ ====== ====== ===============================================================

Every register is in the core: ``rst_n`` returns each to its reset value and
``hresetn`` changes none.

The active-window count in STATUS is ``{STATUS[15], STATUS[9:5]}`` wherever
the table has 32 entries, which is in release 1.2 (``rae_eco1``) and in
``rae_lanes4``. Release 1.0 at two lanes has 16 entries, and there bit 15 is
reserved and reads 0. Firmware that masks the reserved bits by release 1.0's
map reads 0 active windows when 32 are active, so firmware for release 1.2
must take bit 15 into the count.

Window entry (64 bits, one per window):

====== ========== =====================================================================
bits   field      meaning
====== ========== =====================================================================
15:0   epoch      the exposure epoch
31:16  group      access group size (kept for firmware, not used by the engine)
47:32  remaining  COMPLETE messages still expected in this epoch
49:48  state      0 UNPOSTED, 1 OPEN, 2 CLOSED, 3 treated as CLOSED
63:50  --         kept as written
====== ========== =====================================================================

Firmware posts an epoch by writing WIN_INDEX, WIN_LO (epoch and group) and
WIN_HI (remaining, usually the group size, and state OPEN). The write of
WIN_HI is refused with an ERROR response, and the entry left unchanged, while
the window has operations in flight. Firmware reads an entry with WIN_LO then
WIN_HI.

A firmware operation takes the lowest free firmware entry, which its
FIRMWARE event names in ``fw_slot``. FW_DONE names the entry as well as the
tag, because two origins can use one tag. It gets an ERROR response, and
changes nothing, if that entry is empty, still waiting for its lines, or
holds another tag. FW_INFO gives the beat count minus 1, as the header does. FW_DATA
reads 0 for a beat past the message's length or an empty entry.

A write to a read-only register is ignored and a read of a write-only
register returns 0, both with an OKAY response. Any offset not listed gets
an ERROR response. FENCE_CLEAR removes the fence
entries of the window and origin, or of every origin of the window with bit
31, which also ends the window's fence overflow. It is meant for recovery
after a job ends or an origin fails: used while the window's origins are
still sending, it can let a message overtake a retried one.

Message handling
----------------

The engine takes each message through these decisions in order.

1. A reserved opcode gets BAD_OP.
2. Fence. If the fence holds an entry for the message's window and origin,
   the message is retried unless its tag equals the entry's tag, in which case
   the entry is removed and the checks go on. If the window is in fence
   overflow and ``clean`` is 0, the message is retried.
3. Epoch. An UNPOSTED window retries every message, whatever its epoch.
   Otherwise, with ``d = (msg.epoch - window.epoch) mod 2^16``: ``d`` = 0 is
   accepted if the window is OPEN and gets CLOSED if it is CLOSED. ``d`` from
   1 to 0x7FFF (a later epoch) is retried. ``d`` from 0x8000 to 0xFFFF (an
   earlier epoch) gets STALE.
4. A message retried by the epoch check whose window and origin have no
   fence entry takes a free entry with its tag. With all 16 entries in use,
   the window enters fence overflow and ``ERRORS.FENCE_OVERFLOW`` is set. A
   message retried by the fence itself (step 2) takes no entry.
5. An accepted COMPLETE decrements ``remaining`` and gets COMPLETE_ACK. If
   ``remaining`` was already 0 it gets CLOSED instead and nothing changes.
   When ``remaining`` reaches 0 the window becomes CLOSED, and WAIT_DONE is
   posted once the closed epoch's operations have retired. Operations of a
   later epoch do not hold it.
6. An accepted operation counts against its window until it retires. A
   hardware operation retires when its last line does, and gets DONE. A
   firmware operation takes a firmware table entry, keeps its payload, and
   holds each of its lines like a hardware operation. When it holds all of
   them it gets FIRMWARE. It retires when firmware writes its entry and tag to
   FW_DONE, which releases its lines.

An origin that gets RETRY must send that message again, followed by every
message that it sent to the same window after it, in the original order and
before anything new to that window. It ignores the events of those later
messages from the first round. It sets ``clean`` only on a message sent when
every earlier message to the window, in the origin's own order, has had its
event. Events of two sends of one message arrive in send order, and the
origin acts only on the event of the newest send. With that rule, the
fence keeps each origin's messages to a window in order across a post, and
in overflow the window still makes progress one clean message at a time.

A message that would be accepted stalls the decision stage while a table that
it needs is full: the message table, the active-window table, the firmware
table (for a firmware operation) or the wait list. A full wait list stalls
every operation, even one whose lines would be granted at once. A message that
gets RETRY, STALE, CLOSED, BAD_OP or COMPLETE_ACK never stalls on a table.
While ``evt_ready`` is low, the engine stops taking messages once its event
queues are full, and goes on when events are taken again. An operation that
finds the wait list, message table, active-window table or firmware table full
at its match has not been accepted: it repeats its window lookup when the
stall ends, and a post to its window meanwhile is taken. An operation is in
flight from its acceptance until it retires, so a later line of an accepted
message that waits for room in the wait list keeps its window busy. A COMPLETE
on an OPEN window whose ``remaining`` is already 0 gets CLOSED and leaves the
entry unchanged. WAIT_DONE comes only from a COMPLETE that brings
``remaining`` to 0. A COMPLETE touches no lines and no memory, whatever its
beat count. The engine makes no memory access for a firmware operation.

Where requests meet
-------------------

============================================================== =====================================================
case                                                           outcome
============================================================== =====================================================
two operations on one line                                     applied in arrival order; the later one reads memory
                                                               only after the earlier one's last write was accepted
operations on lines whose keys collide                         as for one line: the later waits, the result is the
                                                               same
operations on different lines                                  order free
more than 16 operations waiting                                the 17th stalls ``in_ready`` until one is released
operations sent right behind the one that fills the wait list  one matched before the wait list is full is accepted
                                                               and waits for room, so a post to its window gets
                                                               ERROR; which of them are is free
a post (WIN_HI write) racing a message                         the message sees the entry either before or after the
                                                               whole 64-bit write, never half of it; which one is
                                                               free
a post to a window with operations in flight                   ERROR, entry unchanged
a retry racing a post                                          the fence retries every later message of that origin
                                                               to that window until the retried tag comes back
AHB window access while the decision stage is stalled          the access completes; the stalled message repeats its
                                                               window lookup when the stall ends
firmware operation and a later operation on one of its lines   the later one waits until FW_DONE of the firmware one
a fifth firmware operation                                     stalls the decision stage; FW_DONE is never held up
a 17th window with operations in flight                        stalls the decision stage (a 33rd in release 1.2
                                                               and at four lanes)
FW_DONE and a retire in the same cycle                         both take effect
COMPLETE and the last retire of its window in the same cycle   WAIT_DONE once both have happened, whichever is last
AHB read of a window while a COMPLETE updates it               returns the entry before or after the update
============================================================== =====================================================

Latency and rate
----------------

With no contention, the first read request of a message leaves the port at
most 7 ``clk`` cycles after its header is accepted (6 as built). The ingress
takes beats in consecutive cycles while its buffers have room and sustains one
beat every ``4 / LANES`` cycles. ``LANES`` is 2 in the released block, so the
engine sustains one beat every two cycles. With the memory always
ready it keeps that rate for messages of every length up to about 50
cycles of read latency, when they go to at most 16 windows at a time. The
four-lane derivative takes one beat per cycle (see Four lanes). Operations on
one hot line run at one per memory round trip.

In release 1.0 with two lanes, one-beat messages spread round-robin over more
windows than the 16 active-window entries run below the lane rate, because
each window holds its entry from match to last retire (about 51 cycles at 40
cycles of read latency). Over 20 windows the bench measures 262 beats per
1,000 cycles against 500. This is the known limit of release 1.0. Release 1.2
(``rae_eco1``) removes it with 32 active-window entries at two lanes, as at
four, and its bench measures the lane rate of 500 over 20 windows. A 33rd
window with operations in flight stalls the decision stage, and the header to
read latency does not change.

Four lanes
----------

The four-lane derivative (``rae_lanes4``) has the same ports, registers and
events. It takes one beat per cycle, and two tables are deeper:

=============================== ============= ==========================================
table                           four lanes    stall when full
=============================== ============= ==========================================
message table                   64 entries    the 65th message stalls the decision stage
active-window table             32 entries    a 33rd window stalls the decision stage
=============================== ============= ==========================================

STATUS[15] then carries bit 5 of the active-window count, which reaches 32.
The rate of one beat per cycle holds at 40 cycles of read latency for
one-beat messages, an even mix of one- and two-beat messages and one- to
three-beat messages over 20 windows. The WIN_LO bound above holds at both
lane counts. Nothing else differs.

Test port (south edge)
----------------------

============ ====== ==================================================================
port         dir    description
============ ====== ==================================================================
scan_en      in     scan shift enable, 0 in functional operation
scan_mode    in     test mode: internal resets come straight from the reset ports
scan_in      in     [7:0] chain inputs
scan_out     out    [7:0] chain outputs, 0 until the chains are stitched
============ ====== ==================================================================

In shift mode both clocks run at 100 MHz in phase.
