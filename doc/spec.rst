Ingwiller-RAE specification
===========================

Ingwiller-RAE is the RMA accumulate engine of one port of a 200 Gb/s HPC NIC.
It takes accumulate messages from the receive pipeline, checks each one
against the exposure epoch of its target window, keeps operations on one
64-byte line in arrival order, reads the line from memory, applies the
operation in ``LANES`` 64-bit lanes and writes the line back. It then counts
the operation off its window and posts completion and wait-done events.
Firmware sets windows up and finishes the operations that the hardware does
not apply over an AHB-Lite port on the fabric clock.

The block is built in ASAP7 for 800 MHz at the NIC's long-life grade, with
about 50,000 standard cells and ten 128x64 two-port SRAMs. Ports, header and
event fields, registers and the outcome of every conflict are given in the
interface specification (Ingwiller-RAE interface). This document explains
how the engine produces that behaviour, and derives its sizes and margins.

Normal operation
----------------

A message arrives on the ingress stream as a header on its first beat and 1
to 8 payload beats. Each beat takes a payload slot and is written into the
payload buffer. The header goes to the epoch matcher, which reads the
window's entry from the window table, and the line sequencer splits the
message into the 64-byte lines it touches. For each line the hazard unit
reads the in-flight count of the line's key. When the matcher accepts the
message and the count is zero, the line is granted and its beats are read
from memory. Otherwise the line waits in the wait list until the earlier
operation on that key retires.

Read responses return in request order. The read tracker, an in-order queue
of every outstanding read, names the payload slot and message of each
response. The payload element and the memory element meet in the ALU lanes,
and the result goes out as a write request with the beat's keep bits. When
the write of a line's last beat is accepted the line retires, the hazard
unit releases the oldest waiter on that key, and the message table counts
the beats down. When a message's last line retires, the completion unit
decrements its window's count of operations in flight and posts DONE.

A window's epoch ends when every origin of its access group has sent
COMPLETE. WAIT_DONE is posted once the count of expected completes and the
count of operations in flight are both zero.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - unit
     - job
     - storage
   * - ingress
     - skid buffer behind the registered ``in_ready``, header split, line sequencer, payload slot allocation from a 128-bit free map
     - flops
   * - epoch matcher
     - window lookup, serial epoch compare, fence check, accept, retry or error
     - flops
   * - window pipe
     - every window-table access in one ordered pipe, one per cycle: match lookups, COMPLETE updates, AHB reads and writes
     - window table, 2 SRAMs
   * - active windows
     - 16 entries of window, operations in flight and closing flag (32 in release 1.2 and at four lanes)
     - flops
   * - retry fence
     - 16 entries of window, origin and retried tag, and one overflow flag per window
     - flops
   * - hazard unit
     - line key, in-flight count read, compare, forward and stall in one cycle, 16-entry wait list, a two-entry write queue per bank
     - 4 SRAMs
   * - payload buffer
     - 128 beat slots, one write and one read per cycle
     - 4 SRAMs, one per element
   * - read tracker
     - in-order queue of 128 outstanding reads (slot, message, beat, keep, last beat of line)
     - flops
   * - message table
     - 32 messages in flight (address, tag, window, origin, epoch, op, beats left), taken and retired in any order
     - flops
   * - ALU lanes
     - ``LANES`` lanes of integer operations and a pipelined FP64 adder
     - flops
   * - completion unit
     - line and message retire, window count decrement, zero detect, DONE and WAIT_DONE
     - flops
   * - firmware table
     - 4 firmware operations, their lines held until FW_DONE
     - flops
   * - event queue
     - merges the event sources into ``evt_*``
     - flops
   * - control port
     - AHB-Lite slave on ``hclk``, toggle handshake into ``clk``, registers
     - flops

Every SRAM is a ``fakeregfile_128x64`` behind the wrapper ``rae_sram_128x64``
(one read and one masked write port on one clock). SRAM inputs are driven from
registers and SRAM outputs are registered at once.

Pipeline
--------

A header accepted at cycle 0 reaches memory as follows when nothing stalls.

===== ======================================================================
cycle step
===== ======================================================================
0     header queued; window-table read address register loaded
1     window table read; the beat leaves the skid buffer, takes a payload
      slot and starts the hazard lookup of its first line
2     window data registered; fence lookup; payload write; hazard bank
      read address registered
3     decision: fence, epoch compare, resources, COMPLETE write-back with
      bypass; outcome registered
4     line decision into the hazard unit; message-table entry taken
5     grant registered in the hazard unit
6     read request in the port register (``mem_rd_req_valid``)
===== ======================================================================

The requirement is 7 cycles at most. The bench measures it on an idle engine
and asserts the limit. The plan had the hazard decision at cycle 3 beside the
epoch decision. Feeding the registered epoch outcome into the hazard decision
of the same cycle was too long a path at 1.25 ns, so the line decision comes a
cycle later and the read leaves at cycle 6.

Each message takes one window-table access (its match), so messages of every
length from 1 to 8 beats run at one beat per cycle. A COMPLETE also writes
its entry back. The operations in flight are counted in the active-window
table in flops, not in the window table, because a second SRAM access per
message would halve the rate of one-beat messages. In release 1.0 sixteen
windows with operations in flight is the limit, and a seventeenth stalls the
match. Release 1.2 has 32 entries, and a 33rd window stalls it.

Hazard unit
~~~~~~~~~~~

The key of a 64-byte line is an XOR fold of its line number into 12 bits
(``rae_pkg::line_key``). Key bits 1:0 select the bank, bits 8:2 the row and
bits 11:9 one of eight 8-bit count fields in the row. The hazard key uses the
line alone, not the origin and line. With origin in the key, two origins
adding into one line would read, modify and write it at the same time and
lose an update. Keying on the line stalls every pair that the origin-and-line
key stalls, so order within an origin holds too. Keys that collide only
stall.

The count of a key is the number of granted and waiting lines with that key.
A line is granted when the count reads zero, and otherwise takes a wait-list
entry. A full wait list stalls the decision stage and drops ``in_ready``.
The lines of a refused message still pass the decision, as drops that take no
entry and write no count, so a full wait list never holds them up. A
retire releases the oldest waiter with the same key and writes the count
without reading it, because the new count is the number of waiters with that
key that the release search has just found. Each bank has a two-entry write
queue that the forwarding compare covers, so reads are only for decisions,
and a retire never waits on a stalled decision.

Message table
~~~~~~~~~~~~~

An accepted operation takes any free entry of the message table, chosen a
cycle ahead, and the entry retires once the operation is complete, whatever
the order in which operations complete. Retiring in arrival order would let
one operation that waits for a line, behind a firmware operation for
instance, hold every later one in flight. The interface still wants a DONE or
FIRMWARE event after the event of every earlier message on a common line, and
a two-line message whose second line waits has already retired its first, so
a later message on that first line can complete before it. Each entry
therefore counts the valid entries that overlap its lines in the cycle after
its allocation, and each retirement decrements the count of the entries that
it overlaps. An entry retires only with its count at zero, so every valid
entry overlapping it then is later, and no age order is kept. Lines overlap
where the low 12 line bits meet as ranges and a fold of the upper bits, as in
the line key, is equal. Two messages on different lines therefore wait for
each other only where their keys collide. Complete entries retire
round-robin, one a cycle.

Window pipe and matcher
~~~~~~~~~~~~~~~~~~~~~~~

The window pipe carries match lookups, COMPLETE write-backs and AHB accesses
in one order, one per cycle. A COMPLETE decrements ``remaining`` in the cycle
after its read, with the zero detect and the select of the bypassed value in
that one cycle, so a lookup of the same window right behind it sees the new
value. A match that stalls at the decision stage (wait list full, a window
beyond the active-window table, a fifth firmware operation, a full message
table) leaves the pipe: it is held in the decision register and repeats its
lookup when the stall ends. AHB window accesses pass it meanwhile. Without
that, a window read by firmware behind a stalled match would hold
``hreadyout`` low, and the FW_DONE that ends the stall could never be written.

The stall ends as soon as the held message has what its own decision needs.
A refused message needs only room for its outcome. An operation also needs a
message-table entry and wait-list room, a firmware entry if it is a firmware
operation, and an active-window entry if its window has none. The repeated
lookup decides afresh, so a post made meanwhile is seen, and it may stall
again on another shortage.

Epochs compare as serial numbers modulo 2^16, because a 16-bit epoch wraps
many times in ten years of service.

Retry fence
~~~~~~~~~~~

A post that lands between two messages of one origin could otherwise let the
second overtake the first: the first is retried, the second accepted, and the
resent first arrives after it. The fence records the window, origin, epoch
and tag of the first retried message, and retries every later message of that
origin to that window until that tag comes back. The origin resends the
retried message and everything after it in order, so the fence opens only
when the whole sequence is being replayed.

With all 16 entries in use, a retry that needs an entry sets the window's
overflow flag. While it is set, only messages with ``clean`` set are
evaluated, so every origin makes progress one fully acknowledged message at a
time and none can overtake. FENCE_CLEAR ends the overflow and removes entries
that a failed origin left behind.

Firmware operations
~~~~~~~~~~~~~~~~~~~

FP32 and product operations are not applied in hardware. They take one of
four firmware table entries, keep their payload slots, and hold each of their
lines through the hazard unit exactly as a hardware operation would, except
that a granted line is not read. Lines of one firmware message that share a
key count as one hold, otherwise the second would wait for a retire that
never comes. Once every line is held, FIRMWARE is posted. Firmware reads the
operands over FW_SELECT and FW_DATA, applies the operation to memory itself,
and writes the tag to FW_DONE, which releases the lines and retires the
operation. FW_DONE goes straight to the firmware table and never waits on the
window pipe. A fifth firmware operation stalls the decision stage.

Rate and latency
----------------

Each lane takes one element per cycle, so four lanes carry one beat per cycle
and two lanes one beat every two cycles. The ingress is throttled to the
lanes' rate.

Full rate needs enough messages, windows and payload slots in flight to
cover the read latency ``L``. A one-beat message holds its message-table
entry for about ``L + 14`` cycles (read request at cycle 6, response at
``L + 6``, four lane stages, write, counter), and a payload slot for about
the same. A window holds its active-window entry from its match to its last
retire, about ``L + 11`` cycles. The tables take their depth from the lane
count:

=================== ================= ========== ==========================================
table               two lanes         four lanes full rate at 40 cycles of read latency
=================== ================= ========== ==========================================
message table       32                64         one-beat messages need ``(L + 14) / (4 / LANES)``,
                                                 27 at two lanes and 54 at four
active-window table 16 (32 in         32         one message per window in turn needs as many
                    release 1.2)                 windows as messages
payload slots       128               128        eight-beat messages up to about 110 cycles
=================== ================= ========== ==========================================

In release 1.0, one-beat messages that go round-robin to more than 16
windows are limited at two lanes by the active-window table, since each
window keeps its entry for the whole round trip. Over 20 windows the bench
measures 262 beats per 1,000 cycles at 40 cycles of latency, against the lane
rate of 500 (the plan reckoned about 310 from 16 entries over 51 cycles).
This is the known limit of release 1.0, which its ``onebeat`` bench run
prints and does not check. At four lanes the same case runs at the lane
rate. Release 1.2 removes the limit at two lanes.

Release 1.2 is the functional ECO ``rae_eco1`` of the released block. Its
one RTL change gives the two-lane engine 32 active-window entries, as at four
lanes (``WIN_ENTRIES`` in ``rae_pkg``), and ``STATUS[15]`` then carries the
sixth bit of the active-window count (see Ingwiller-RAE interface, Control
port). The released RTL is left as it is, and the change is kept as a patch
that the build applies to a copy. With 32 entries the 20 windows fit in the
table at once, and the next limit is the message table. Its 32 entries, each
held about 54 cycles by a one-beat message, carry about 0.59 message per
cycle against the 0.5 that two lanes need. The release 1.2 bench checks
one-beat messages over 20 windows at 99% of the lane rate (at least 495 beats
per 1,000 cycles) and measures 500. A 33rd window stalls the decision stage,
and the match latency does not change.

At two lanes the active-window table of release 1.2 has as many entries as the
message table. A full active-window table with message-table entries free
therefore arises only while closed windows keep their entries waiting for
WAIT_DONE, for example while the event output is held. The release 1.2 bench's
``conflict`` run builds that case to test the stall.

The bench measures the rate at 16 and 40 cycles of latency, in steady state:
it counts write-backs (one for each beat) between the tenth and the
ninetieth percentile of a run, so that neither the fill of the payload
buffer, which the ingress takes at one beat a cycle, nor the drain counts as
rate. A figure may not exceed the lanes' rate by more than one beat per
thousand cycles of rounding. At 40 cycles it holds the engine to 99% of the
lane rate on 1,000 one-beat messages, on one- and two-beat messages in turn,
and on one- to three-beat messages over 20 windows, at both lane counts.

A hot line runs at one operation per memory round trip, because each
operation waits for the previous one's retire. Sixteen waiters on one line
fill the wait list and stall the port until the first is released.

Clocks and resets
-----------------

``clk`` (1.25 ns) and ``hclk`` (5.0 ns) are unrelated. The control port
crosses by a toggle handshake with held data. The request and acknowledge
toggles pass a two-flop synchroniser (``rae_sync``) and two further flops, and
the paths are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period. The handshake registers in both domains are reset by the union
of both resets, each synchronised into the domain on assertion and release.
The extra toggle flops make the reset arrive before any toggle change that
the reset itself causes, so a reset of one side cannot leave an edge that
replays a transfer.

Every flop except the reset synchronisers and one flag of the control port
has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The flag marks an AHB address phase that came in the first cycles after
``hresetn`` rose, while the port's synchronised reset still held its state
machine, and the port answers that transfer with wait states until the reset
ends. ``hresetn`` clears the flag directly, so a new reset drops the kept
transfer at once. Its release needs no synchroniser, because the master, in
the same reset, drives IDLE at that edge and holds the flag's input at 0. The
flag stays off the scan chains. The handshake outputs are also
forced inactive by the raw reset port, so no transfer completes on the edge
where a reset arrives. Each clock gate's enable is ORed with its domain's
reset, so flops behind a closed gate still see edges in reset. In
``scan_mode`` the internal resets come straight from the ports.

The minimum reset length is 20 ns, and at least 8 ``clk`` and 4 ``hclk``
cycles. It covers the two synchroniser stages, two edges behind a closed
gate and the handshake of the slower clock.

Test and clock gating
---------------------

Full scan has eight balanced chains, stitched by location after the first
global placement. In shift both clocks run at 100 MHz in phase, and the
tester holds both resets released. The first chain starts with the 93
``hclk`` flops and passes to ``clk`` flops through a lockup latch that opens
on the falling ``hclk`` edge, so every chain ends on a ``clk`` flop and no
chain ends on a synchroniser's first stage. Once the clock tree stands, the
flops of each chain are put in the order of the tree's leaves, which keeps
most shift paths under one leaf buffer and saves hold buffers.
Clock gates are ``rae_icg`` wrappers around the ASAP7 ICG, with the test
enable on ``scan_en``. Each unit sits behind a coarse gate near the root that
closes when the unit is idle, and synthesis adds fine gates from register
enables. The target is at least 90% of flops behind a gate. Once the engine
is idle (every message has its event, nothing waits at the ingress and no
register access is under way), each of the twelve coarse gates passes no
clock edge from the sixteenth cycle on. Idle power rests on this.

Long-life grade
---------------

A build-time script reads the kit's Liberty and writes the timing settings,
taking the tighter of the kit's value and ours.

=============================== ==================================================
setting                         value
=============================== ==================================================
OCV, every mode                 5% early and late, on cells and nets
aging, ``*_aged`` modes         5% more late derate on every cell (1.05 x 1.05)
macros (typical view only)      10% more each way
max transition                  75 ps on data, 45 ps on clock nets, at SS
setup uncertainty               35 ps on ``clk``, 100 ps on ``hclk``
hold uncertainty                10 ps on both
port budgets (from the mean     ingress 500 ps, memory 625 ps, events 550 ps,
clock arrival)                  AHB 2.5 ns, 40% of 10 ns in shift
=============================== ==================================================

At SS the aged modes age setup, and at FF they age the capture clock for hold.

Floorplan
---------

The outline is a rectangle with its west and east edges 1.3 times as long as
its north and south edges, sized for 54% starting utilization of the cells
after scan plus the macros. Each macro is 8.36 um wide and 33.6 um tall, with
every pin on one long edge, so the ten macros take 2,809 um2.

The datapath is sliced by element. Slice ``k`` holds payload macro ``k``,
lane ``k`` and the memory data pins of element ``k`` at about the same height,
so payload flows west to east through its own slice. The four payload macros
form a column over the full height of the west side, one to a slice, pins
facing east toward the lanes, with the ingress registers between them and the
west pins. The lanes fill the middle and east above the south band. Memory
data registers sit at the east edge beside their pins, and the request
address pins sit at the south end of the east edge. The south band, east of
the payload column, holds the control path: the two window macros at its west
end near the AHB pins, the four hazard banks in the middle, and the
completion unit and event queue next to the event pins. Macros keep R0 or MY
only, sit on the manufacturing grid with a routing channel at their pin edge,
and are placed by a script that finds them by name and checks all ten boxes
with their halos against the outline and each other before placing any.
A west-facing (R0) macro must also have no M5 routing track from 1 to 24 nm
inside its pin edge. A via that the router drops on a pin at such a track
reaches within spacing of the SRAM's M4 supply rails, which start 48 nm
inside the edge, as the first four-lane layout showed at hazard bank 2. A
macro that the plan puts there moves by whole sites to the nearest place with
no track from its edge to 24 nm inside it.

The grid has M1 and M2 rails, M5 straps every 5.4 um with denser ones over
each SRAM, M6 and M7 straps every 10.8 um that carry the vias, and an M8 and
M9 mesh at the same pitch on which the block's supply pins lie. Signals
stay on M1 to M7. The clock enters at the south centre, and every segment
above the leaf buffers runs on M6 or M7 under a rule of double spacing at
minimum width (see Clock tree for why not double width). Leaf nets
use the lower layers. SRAM clock pins hang on the register tree.

Clock tree
----------

The clock enters at the south centre. Coarse gates sit near the root, the
trunks above the leaf buffers run on M6 and M7, and the leaf nets use the
lower layers. The SRAM clock pins are taken off the tree builder's macro tree
and hung on the register tree, one buffer near the nearest leaf's parent and
one at the pins, so that the SRAMs are clocked with their registers.

Most clock gates drive a single leaf buffer with six or seven registers
behind it, about 3,000 of them at two lanes and 3,900 at four. The tree
builder gives each one the root buffer's size (BUFx12f), so the flow
starts them at BUFx4 and makes them stronger only where their edge needs it.
That keeps about 500 um2 of clock buffers out of the core at two lanes.

The trunks carry a rule of double spacing at minimum width. Double width
cannot be drawn, because the kit's width table for M6 and M7 accepts
0.032 um and then 0.16 um and wider. Trunks of 0.16 um broke the 45 ps clock transition at 53
pins and left router markers (see the trunk width trial under runs), so the
width stays at the minimum.

We hold the tree to targets of our own, measured on the final timing reports
at SS by ``scripts/layout_figures.py``:

=============================== ========================================
figure                          target
=============================== ========================================
skew                            100 ps at most, from the earliest to the
                                latest arrival over every register,
                                latch and SRAM clock pin of a clock
insertion delay                 400 ps at most, mean arrival at those pins
utilization after routing       72% at most (cells, taps and macros)
clock transition                45 ps at SS (the long-life limit)
=============================== ========================================

The skew includes the SRAMs, which the tree balances with the registers only
coarsely. Port budgets count from the mean arrival, so the insertion delay
also sets where the port registers sit in time.

Margins
-------

The static drop limit of 2.5% per rail is 17.5 mV at 0.7 V, with 1.5 mW per
macro. The kit's SRAM view gives each clock edge 1.345 pJ, about 4 mW a macro
at full rate, which no real memory of this size stands behind. Power and drop
are therefore analysed with a copy of the view without its power groups, which
make writes, and the 1.5 mW of the specification added to each macro. The
supply is fed from bumps in a checkerboard at a 35 um pitch, each bump's
16 um pad on an M9 strap of its rail.

Port budgets leave the engine the rest of the period after the outside delay
and the uncertainty: 715 ps from an ingress pin to its first register, 590 ps
for memory pins and 665 ps for event pins. Every port therefore meets a
register within a few gates. ``in_ready`` and every handshake output come
straight from a register, ANDed with the reset port.

RTL freeze
----------

The RTL is frozen with two lanes. The outline is fixed at a die of
146.88 x 190.35 um (27,958 um2), 1.30:1 with west and east the long edges,
around a core of 144.72 x 188.19 um. The synthesized cells (10,368 um2), the
area that scan flops and lockup latches add (1,522 um2) and the ten macros
(2,809 um2) fill it to 54.0%. The floorplan script keeps this core. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. Four faults found after the freeze were mended
in the control port, the decision stage and the message table, and the
message table's retirement in any order added about 1,000 um2 of cells, so
the mended netlist fills the frozen core to 58.0% (59.6% with 32
active-window entries). The floorplan script stops a netlist that fills it
to more than seven points off 54%.

Four-lane derivative
--------------------

The derivative ``rae_lanes4`` is the same engine with ``LANES`` = 4: one beat
per cycle, 25.6 GB/s, which is the NIC's line rate. It is built from the same
RTL with the define ``RAE_LANES`` set to 4 by its own design file
(``design_lanes4.json``), and has its own configuration
(``signoff/rae_lanes4.toml``), flow variant (``lanes4``), outline and layout.
Clocks, modes, ports, port budgets and the long-life settings are those of
the released block. ``make ... LANES=4`` builds and checks it, and every
result goes to a folder of its own.

Slice ``k`` already holds payload macro ``k``, lane ``k`` and memory element
``k``, so with four lanes each element has its own lane and nothing is muxed
between lanes. One window-table access per message, one hazard decision per
line and one payload write and read per cycle serve one beat per cycle. The
two tables that carry the rate take their depth from ``RAE_LANES`` (see Rate
and latency): 64 message-table entries hold one one-beat message per cycle
over its round trip of about 54 cycles at 40 cycles of read latency, and 32
active-window entries hold as many windows as that leaves in flight when
each message goes to a new window. The index and count widths follow the
depths, and ``STATUS[15]`` carries the sixth bit of the active-window count.
At two lanes every depth and width is as before.

Register accesses take the window pipe's next slot ahead of matches at both
lane counts, so a match in every cycle delays a WIN_LO read by at most one
core cycle. The request crosses into ``clk`` in two synchronizer stages and
two more flops, takes the register stage, the slot and the three pipe stages,
and its acknowledge crosses back the same way, so the read takes 9 ``hclk``
cycles and at most 10 (see Ingwiller-RAE interface, Control port). The bench
times it idle and under a full-rate one-beat stream.

Trial synthesis at four lanes gave 78,280 cells and 13,939 um2 of cells
before scan, against 57,083 and 10,368 um2 at two lanes (see the four-lane
trial record under runs). The estimate of 50,000 cells was made for four
lanes, and it is missed by 57%: the lanes add 7,300 cells, the doubled
tables 7,600 and the deeper write queue of four lanes 2,700. Nothing was
padded or cut. The floorplan keeps the released block's structure, made by
the same script with the lane count as a parameter: the payload column on the
west, the window and hazard macros in the south band, the lanes between the
payload macros and the memory data pins, and the memory data registers at the
east pins. Placed at 1.25 ns in ``func_aged`` at SS, the derivative met
setup with 62.7 ps to spare, so no RTL change was needed for timing.

The four-lane RTL was frozen at the RTL of commit 0d9080c, the first with
the deeper tables. The four mends since then fill its core to 60.1%. The
derivative's
outline is a die of 165.456 x 214.650 um (35,515 um2), 1.30:1 with west and
east the long edges, around a core of 163.296 x 212.490 um. The synthesized
cells (13,939 um2), the area that scan adds (1,967 um2) and the ten macros
(2,809 um2) fill it to 53.9%. That is 27% more die than the released block,
where the plan reckoned 6 to 7% before the tables grew. The floorplan script
keeps this core at four lanes as it does at two.

Full-load power rises with the beat rate: the standard cells take 36.7 mW at
TT on the sustained workload against 22.5 mW with two lanes, while idle power
hardly moves, so the idle ratio falls from 2.24% to 1.67%.
