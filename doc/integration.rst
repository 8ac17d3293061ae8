Ingwiller-RAE integration notes
===============================

The engine is one hard block per NIC port. These notes list what the chip
around it must provide. Port and register definitions are in the interface
specification (Ingwiller-RAE interface).

Clocks
------

``clk`` is the 800 MHz core clock and ``hclk`` the 200 MHz fabric clock. They
are asynchronous, and the block needs no phase relation between them in
function. In scan shift both run at 100 MHz from one source, in phase. Both
clock pins are on the south edge near its centre.

Resets
------

Both resets are active low, may assert asynchronously, and must be held for
at least 20 ns and at least 8 ``clk`` and 4 ``hclk`` cycles with both clocks
running. Each may be asserted alone. The block synchronises the release
internally.

The memory system's port that faces this block must be in the ``rst_n``
domain. When ``rst_n`` asserts, it must drop every read response that it
still owes the block, and accept no further request from it until the reset
ends. Otherwise a response owed before the reset would be taken as the data
of a new read.

After ``rst_n`` the block clears its window table and hazard banks, which
takes at most 140 ``clk`` cycles. ``STATUS.READY`` tells firmware when it may
post windows. AHB transfers before then get ERROR responses.

Memory system
-------------

Read responses must return in request order. A read must be ordered after
every write to the same address that the memory system has already accepted,
as PCIe ordering does for the NIC's own requests. Writes are posted and have
no response. A 256-bit request carries one 32-byte chunk, and ``keep`` masks
whole 64-bit elements.

Full rate with one-beat messages needs a read latency of about 25 cycles or
less, because 32 messages can be in flight. Longer messages tolerate more (see
the specification, section Rate and latency).

Firmware
--------

Firmware posts an epoch on a window with no operations in flight, by writing
WIN_INDEX, WIN_LO and then WIN_HI. It finishes firmware operations (FP32 sums
and every product) after their FIRMWARE event: it reads the operands from the
payload over FW_SELECT and FW_DATA, the target from FW_ADDR_LO and FW_ADDR_HI
and the keep bits from FW_KEEP, applies the operation to memory, and writes the
tag to FW_DONE. Until then the operation's lines stay locked against later
operations, and its window does not reach WAIT_DONE. At most four firmware
operations can be outstanding. When a job ends or an origin fails, firmware
writes FENCE_CLEAR for its windows, so that fence entries of an origin that
will never resend are removed.

Origins
-------

An origin that receives RETRY resends the retried message and every later
message to that window, in the original order, before anything new to that
window, and ignores the events of those later messages from the first round.
It sets the header's ``clean`` bit only when every earlier message to that
window has had its event.

Pins
----

=========== ============================================================
edge        ports
=========== ============================================================
west        ingress stream ``in_*``
east        memory interface ``mem_*``; request addresses at the south end
south       events ``evt_*``, AHB, scan, clocks and resets
north       none
=========== ============================================================

The supply pins are on the M8 and M9 mesh. Signals use M1 to M7 only, so the
chip can route over the block on M8 and above between the straps.

Power
-----

The static drop inside the block is held to 2.5% of the supply per rail, with
1.5 mW per macro. The block's drop is analysed with its supply fed from bumps
in a checkerboard of VDD and VSS at a 35 um pitch (about 50 um between bumps
of one rail), each bump on the nearest M9 strap of its rail. The chip must
feed the mesh at least that densely. Its own drop down to the block's M9 pins
comes on top and must be budgeted at the chip level.

Test
----

Scan has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, enabled by
``scan_en``, with ``scan_mode`` high throughout test. In shift both clocks run
at 100 MHz from one source in phase, and both resets must be held released.
Chain 0 holds the 93 ``hclk`` flops first and a lockup latch after them; all
chains are 2,602 to 2,608 flops long and end on a ``clk`` flop. The scan
cells pass each bit on inverted, and every chain has an even length, so each
chain's output has the polarity of its input.

Timing margins by path group
----------------------------

``make timing_triage`` sorts every endpoint of the final layout's timing in
``func_aged`` into the engine's path groups (``scripts/timing_triage.py``),
setup at SS and hold at FF, from the flow's extracted timing with
``scan_en`` left free. Sign-off holds ``scan_en`` at 0 in function, so the
first row is a test figure. Figures from the fourth sign-off (slack in ps),
made from commit 91e7a9c.

======================================================= ======= ======== ======= ==============================================
path group                                              ends    setup    hold    worst setup path
======================================================= ======= ======== ======= ==============================================
scan shift and enable                                   44,670  +131.1   +8.6    ``scan_en`` to a reset synchroniser's SE pin
reset paths                                             161     +137.9   +19.1   ``rst_n`` to ``mem_rd_req_valid``
clock crossing bounds (``clk`` and ``hclk``)            84      +976.0   none    AHB response to ``hrdata`` (bound 1.25 ns)
FP64 alignment and normalization stages                 904     +153.5   +12.1   split pending flag to the alignment shift
east read data through the lanes to the write data      6,162   +133.1   +10.3   ``mem_rd_rsp_valid`` to the response gate
hazard decision into the banks and ``in_ready``         2,052   +158.2   +11.8   message table head to the wait list
window counter update                                   1,238   +161.7   +11.6   window pipe to the active-window table
header to read request                                  3,518   +175.8   +10.1   ``in_sop`` to the match unit's gate
other port paths                                        190     +104.8   +9.3    ``mem_wr_req_ready`` to the hazard gate
other register to register                              10,935  +152.4   +11.2   active-window count to the message table
======================================================= ======= ======== ======= ==============================================

Crossings have no hold check (they are bounded for setup only). The
smallest setup margins are at the enables of the coarse clock gates, which
sit near the clock root and so see the clock earlier than the registers;
inputs that decide a gate (``mem_wr_req_ready``, ``mem_rd_rsp_valid``,
``in_sop``) therefore have the least room of the input budgets.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views/``,
with a README that gives each file's corner and mode.

=============================== ==============================================
view                            contents
=============================== ==============================================
``rae.gds``                     layout
``rae.lef``                     abstract: M1 to M7 closed over the block, M8
                                and M9 blocked only at the supply straps
``rae.v``, ``rae_pg.v``         routed netlist, and the same with supply pins
                                and physical cells
``rae_slow.spef``,              extracted parasitics (the kit's rules have one
``rae_fast.spef``               model, so both hold the same extraction)
``rae_func_aged_slow.lib``      timing model at SS in ``func_aged`` (aged
                                setup)
``rae_func_fast.lib``,          timing models at FF, fresh and aged (hold)
``rae_func_aged_fast.lib``
``rae_MODE.sdc``                constraints of each of the four modes
=============================== ==============================================

Each timing model was written with its corner alone loaded and no driving
cell on the ports. Its setup and hold arcs include the mode's derates, while
its delay arcs carry none, so the chip's own ``set_timing_derate`` must apply
the 5% OCV and the aging derate to them. The models include the block's clock
insertion delay (about 330 ps at SS, mean over the registers in ``func_aged``,
fourth sign-off), which shows as large input hold times.
The false path from ``hresetn`` to ``hreadyout`` and ``hresp`` does not reach
the models, so the chip's constraints must repeat it. ``scan_en`` and
``scan_mode`` are held at 0 in the functional models and have no arcs.
