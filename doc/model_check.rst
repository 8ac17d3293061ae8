Model checking of the ordering protocol
=======================================

Ordering is the main job of the engine, so we check its two protocols in
Murphi before the RTL relies on them. The message model covers what origins,
the engine and firmware say to each other (the interface specification,
sections Message handling, Where requests meet and Events). The pipeline
model covers the hazard unit, wait list, active-window table and window pipe
cycle by cycle, with the stalls and bypasses of the plan. Both live in
``model/murphi`` and run with ``model/murphi/run.sh`` (``make model``), which
uses rumur (Debian package ``rumur``), compiles its C with
``cc -O2 -mcx16 -pthread`` and stops each model after 300 s. A model that
times out fails. ``run.sh variants`` also builds every broken variant listed
below and fails unless each one fails with its expected message.

Each model is at the smallest size at which requests collide. Idle fields are
undefined so that they do not multiply the states.

Message model
-------------

Two origins send to one window. Each origin sends an operation and a
COMPLETE in each of two epochs, with the lines and the firmware operations
chosen by the start state (36 start states). Firmware posts the first epoch,
waits for WAIT_DONE, posts the second, and finishes firmware operations by
writing FW_DONE. The epoch counter is two bits wide and compared as a serial
number, and the first post is epoch 3, so the second post wraps to 0. The
engine decides one message at a time in the order of the interface
specification and keeps one queue per line, so operations on different lines
retire in any order.

============================== ======== =========================================
item                           model    design
============================== ======== =========================================
origins                        2        65,536
windows                        1        256
lines                          2        2^42
epoch counter                  2 bits   16 bits
fence entries                  1        16
firmware table                 2        4
sends without an event         2        not limited
messages per origin            4        not limited
============================== ======== =========================================

The checks are:

* each origin's messages are accepted exactly in the order sent, so none
  overtakes another across a post, a retry or a fence overflow (``message
  accepted out of order``), and none is accepted twice;
* an operation is applied once, and operations of one origin on one line are
  applied in order;
* a firmware operation is retired only after firmware applied it;
* WAIT_DONE is posted only after every operation of its epoch was applied and
  every COMPLETE accepted, and only when firmware waits for it;
* an origin never gets STALE, CLOSED or BAD_OP, firmware never gets an ERROR
  response, and a state with no enabled rule is a deadlock;
* from every state the run can still finish (a rumur ``liveness`` property),
  which rules out a retry loop that never ends.

The model leaves out the AHB crossing, resets, FENCE_CLEAR (apart from one
variant), BAD_OP, multi-line messages and the payload. With three sends
without an event the model runs past five minutes, so the shipped model
allows two. Three are used only in the variant that needs them.

Pipeline model
--------------

One rule is one ``clk`` cycle. The inputs of a cycle are a new message (a
hardware or firmware operation on either key and window, or a COMPLETE), a
memory retire of a granted line, and whether firmware starts its next AHB
transfer. A message spends a cycle in each of lookup (addresses to the
SRAMs), data (SRAM outputs registered) and decision (compare, forward, issue
or wait), as in the plan's cycles 1 to 3. A bank read on the edge of a write
to the same address returns the old data. The decision sees the registered
count, overridden by the newest entry of the bank's write queue for the key.
A retire releases the oldest waiter with its key and writes the number of
waiters that it found, without reading the bank. Firmware reads a window over
AHB and then writes FW_DONE, and an AHB read uses the window read port only
when the lookup does not need it or the decision is stalled.

============================== ======== =========================================
item                           model    design
============================== ======== =========================================
keys, all in one bank          2        4 banks of 128 x 64
wait list                      2        16
write queue per bank           2        2
active-window table            1        16
firmware table                 1        4
windows                        2        256
messages                       5        not limited
COMPLETEs per window           1        group size
============================== ======== =========================================

The checks are:

* the count of every key (queue over bank) equals its granted operations
  plus its waiters, in every cycle;
* two operations on one key are never granted at once, and they are granted
  in decision order;
* the active-window count equals the window's accepted operations still in
  flight, and its entry is free exactly when that is zero;
* WAIT_DONE is posted once, exactly when the window has no remaining
  COMPLETEs and no operations in flight;
* the write queue never overflows;
* from every state the pipe can drain, including the case in which a firmware
  operation holds a line, later operations to the line fill the wait list,
  the next stalls the decision, and firmware reads a window before FW_DONE.

The model leaves out epochs, retries and posts (the message model checks
them), the memory latency (a granted line may retire in any later cycle),
multi-line messages and the repeated window lookup after an AHB write, since
AHB accesses here are reads.

Results
-------

============== ============ ======== =======================================
model          states       time     result
============== ============ ======== =======================================
messages       1,562,222    32 s     no error, liveness proved
pipeline       1,479,199    116 s    no error, liveness proved
============== ============ ======== =======================================

Times are on 4 threads. The pipeline with a three-entry write queue gives
1,692,889 states and no error.

Each property was seen to fail on a broken variant, which ``run.sh variants``
repeats on one thread, so that the first error found is always the same:

=============================== ============================================
variant                         failure
=============================== ============================================
no fence                        message accepted out of order
origin acts on every event      message accepted twice (three sends allowed)
WAIT_DONE without retires       WAIT_DONE before an operation was applied
UNPOSTED as written             origin got STALE
FW_DONE by tag                  operation retired before it was applied
overflow retry takes an entry   liveness violated
clean never set                 liveness violated
FENCE_CLEAR at each post        message accepted out of order
no snooping of bank writes      two operations on one line at once
no forwarding from the queue    two operations on one line at once
newest waiter released          operations on one line out of order
retire reads the count          count is not granted plus waiting
no queue back-pressure          bank write queue overflow
retire and decision, same key   count is not granted plus waiting
no window bypass                WAIT_DONE posted twice
match and retire, one update    window count differs from operations in flight
AHB read behind a stall         liveness violated
=============================== ============================================

The same-key and active-count variants use a three-entry queue, because with
two entries the queue back-pressure already holds the decision in every cycle
in which a retire writes its bank. The whole variant run takes about 14
minutes.

What the specification must state
---------------------------------

The models needed these rules, and the specification and plan should carry
them. The first four are changes to the current interface specification.

1. A window that is UNPOSTED retries every message, whatever its epoch. As
   written, an early origin whose epoch is 0x8000 or more ahead of 0 gets
   STALE before the first post and its operation is lost.
2. A message retried by the fence-overflow check (``clean`` = 0) takes no
   fence entry. Only a message retried by the epoch check takes one. In
   overflow, the origin resends an earlier message first, and an entry with
   the later tag would retry that resend forever.
3. FW_DONE names the firmware table entry as well as the tag (the entry is
   ``fw_slot`` of the FIRMWARE event), and gets ERROR if that entry does not
   hold the tag. Tags are chosen by each origin, so two entries can hold the
   same tag, and retiring the lower one releases a line that firmware has not
   written.
4. FENCE_CLEAR may be written only when no origin has messages in flight to
   the window. A window stays in fence overflow until then, and makes
   progress one clean message at a time.
5. The events of two sends of one message come in the order of the sends.
   An origin acts only on the event of its newest send of a message, and
   ignores it while a resend from an earlier message is due.
6. ``clean`` is set when every message sent earlier to the window, in the
   origin's order, has had the event of its newest send.
7. An origin is never more than 0x7FFF epochs ahead of the window.

For the plan:

8. Every bank write also updates the registered count of each lookup in
   flight to the same key. Forwarding from the write queue alone misses a
   write that left the queue between the bank read and the compare.
9. The decision waits when its write would leave its bank's write queue
   holding more than one entry at the end of the cycle, so that the next
   cycle can take a line retire and a FW_DONE. With two entries this waits in
   every cycle in which a retire writes the same bank, so we suggest three
   entries, which the model also passes.
10. The decision waits a cycle when a retire writes its key in the same
    cycle. The retire's search cannot see the new waiter, and the two writes
    to one key would leave a count that nobody releases. With a two-entry
    queue rule 9 already implies this.
11. The window bypass covers the writes of the two decisions ahead of a
    lookup, because the entry is read two cycles before it is compared.
12. AHB window accesses pass a stalled decision, as the plan states. Without
    that, firmware never reaches FW_DONE and the pipe deadlocks.

Counterexamples and bench tests
-------------------------------

Each counterexample below is a directed test for the testbench. Origins are
X and Y, lines L0 and L1, and the window is W.

Fence overflow livelock (rule 2). With the fence full of other windows'
entries except one:

#. Before W is posted, X sends X0 (ADD to L0, epoch E) and Y sends Y0 (ADD to
   L0, epoch E). X0 is retried and takes the last fence entry. Y0 is retried
   and W enters fence overflow.
#. Firmware posts E. Y resends Y0 (clean) and X resends X0 (tag matches), and
   both are accepted. X0's entry is freed.
#. Y1 (COMPLETE, sent with ``clean`` = 0) is retried for overflow and takes
   the free entry with its own tag.
#. X1 (COMPLETE, sent with ``clean`` = 0 before X0 had its event) is retried
   for overflow with no entry, since Y holds the last one. X must resend from
   X1.
#. Y resends Y1, which matches its entry and is accepted. The entry is freed.
#. X2 (ADD to L0, epoch E+1, ``clean`` = 0, sent before X1 had its event)
   reaches the decision, is retried for overflow and takes the entry with tag
   X2.
#. X resends X1, which the entry retries because the tag differs. This
   repeats forever, and W never gets WAIT_DONE.

The model found this with firmware operations in place of the ADDs, but the
kind of operation plays no part.
The test checks that X1 is accepted after a bounded number of resends.

Early origin before the first post (rule 1). After reset, X sends ADD with
epoch 0x8000 to W before any post. The expected event is RETRY. Firmware
then posts 0x8000, X resends, and the test expects DONE.

Firmware done by tag (rule 3). X sends FADD32 to L0 with tag 0 and Y sends
FADD32 to L1 with tag 0. They take entries 0 and 1. Firmware reads entry 1,
writes L1 and writes FW_DONE for entry 1. The test checks that entry 1 is
freed, entry 0 still holds L0, and a later ADD to L0 waits for entry 0's
FW_DONE.

Stale bank data (rule 8). Two one-beat ADDs to one line, with one idle
cycle between their headers. The second reads the bank while the first's
count write is still in the queue, and that write reaches the bank before the
second compares, so forwarding from the queue finds nothing and both issue.
A bench assertion checks that the second read request leaves only after the
first write was accepted. The same gap with a retire in place of the issue
makes an operation wait for a line that nobody holds.

Write queue overflow (rule 9). Three one-beat ADDs A, B and C to lines of one
bank with different keys, back to back, and a memory that accepts the write
of A in the cycle in which B is decided and the write of B in the cycle in
which C is decided. The bench assertion checks the queue occupancy, and every
event must still come.

Retire and decision on one key (rule 10). Two one-beat ADDs to one line, back
to back, with a memory that accepts the first write in the cycle in which the
second is decided. The second must get DONE.

Two COMPLETEs back to back (rule 11). A window posted with ``remaining`` = 2
and no operations, and two COMPLETEs from different origins on consecutive
cycles. The test expects two COMPLETE_ACK and one WAIT_DONE, and a third
COMPLETE gets CLOSED.

Firmware behind a stalled match (rule 12). FADD32 to line L, then 16 ADDs to
L, then one more message of any kind. Firmware waits for the FIRMWARE event,
reads WIN_LO of any window, then writes FW_DONE. Every event must come.
