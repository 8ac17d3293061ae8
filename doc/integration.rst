Ingwiller-RAE integration notes
===============================

The engine is one hard block per NIC port, 146.88 um wide and 190.35 um tall,
closed at the NIC's long-life grade. These notes give what the chip around it
must provide and what it can rely on. Port and register definitions are in the
interface specification (Ingwiller-RAE interface). Figures come from the
release 1.1 run of commit c0dd0a7, which gave release 1.0's figures unchanged
(see the run table under runs), unless a paragraph names another. They
describe the layouts of the RTL before the four mends of release 1.2. The
layout of the mended RTL keeps the outline, pins, budgets and supply mesh,
and its clock insertion, drop, power and scan chains are in the release 1.2
run records (for ``rae``'s new layout: insertion 308.8 ps at SS in
``func_aged`` by sign-off's measure, drop 1.39%, 37.1 mW, eight chains of
2,709 flops).

Clocks
------

=========== ========= ================== ================ ========================
clock       period    setup uncertainty  hold uncertainty insertion delay at SS
=========== ========= ================== ================ ========================
``clk``     1.25 ns   35 ps              10 ps            331.6 ps mean, 352.0 ps
                                                          latest (``func_aged``)
``hclk``    5.0 ns    100 ps             10 ps            110.0 ps mean, 111.8 ps
                                                          latest (``func_aged``)
=========== ========= ================== ================ ========================

The clocks are asynchronous, and the block needs no phase relation between
them in function. Both clock pins are on the south edge near its centre. The
insertion delay is the mean arrival at the block's registers, latches and SRAM
clock pins, measured from the clock pin at SS (``scripts/layout_figures.py``).
In ``func`` it is 317.4 ps on ``clk`` and 105.7 ps on ``hclk``. The skew over
those pins is 56.5 ps on ``clk`` and 10.3 ps on ``hclk``.

Every port budget below counts from the mean arrival of its clock at the
block's registers, not from the clock pin. A chip that balances its own
registers to the block's mean arrival therefore sees the budgets as written.
A chip that times the block from its timing models needs no extra step, since
the models carry the insertion delay in their arcs.

Pins and port budgets
---------------------

Signal pins are on M4 along the west and east edges and on M5 along the south
edge. The north edge has none. The input budget is the latest arrival of an
input after the clock edge at the block's registers, which the chip must meet.
The output budget is the time that the chip may use after a block output,
which leaves the block the period minus the budget. Every input must also hold
until the edge itself, and every output holds until the edge (minimum delay 0
both ways).

=========== ================================ ======== ========= =========
edge        interface and ports              clock    input     output
=========== ================================ ======== ========= =========
west        ingress stream ``in_*``          ``clk``  500 ps    500 ps
east        memory interface ``mem_*``,      ``clk``  625 ps    625 ps
            request addresses at the south
            end
south       events ``evt_*``                 ``clk``  550 ps    550 ps
south       AHB-Lite ``h*``                  ``hclk`` 2.5 ns    2.5 ns
south       scan ``scan_*``                  ``clk``  500 ps    500 ps
south       clocks and resets                         see below
=========== ================================ ======== ========= =========

In shift every port has 4 ns of the 10 ns period on both sides. The resets are
timed as inputs of their own clock with no outside delay, and each path from a
reset pin is bounded to one ``clk`` period. Port budgets leave the engine
715 ps from an ingress pin to its first register, 590 ps for memory pins and
665 ps for event pins, so every port meets a register within a few gates.
``in_ready`` and every handshake output come straight from a register, ANDed
with the reset pin.

Resets
------

Both resets are active low and may assert at any time relative to either
clock. Each must be held low for at least 20 ns, and for at least 8 ``clk``
and 4 ``hclk`` cycles, with both clocks running. The block synchronises the
release internally.

``rst_n`` alone resets the engine. Every message in flight is dropped without
an event, the window table, fence, active-window table and firmware table are
emptied, and an AHB transfer that waits for the core gets an ERROR response.
The AHB side keeps running. After the release the block clears its window
table and hazard banks, which takes at most 140 ``clk`` cycles.
``STATUS.READY`` tells firmware when it may post windows, and until then AHB
transfers other than reads of ``ID`` and ``STATUS`` get ERROR responses.
Ingress beats are dropped until the next beat with ``in_sop``.

``hresetn`` alone returns the AHB side to idle. A register access that the
core has already started completes in the core, and one that it has not seen
is dropped. Traffic on the other ports continues. The AHB master may start
its first transfer in the first ``hclk`` cycle after ``hresetn`` rises. The
block holds it with wait states until its own synchronised reset has ended,
which adds up to three ``hclk`` cycles, and then completes it as usual, with
an ERROR response if ``STATUS.READY`` is still 0.

While a reset is low, every handshake output (``in_ready``,
``mem_rd_req_valid``, ``mem_rd_rsp_ready``, ``mem_wr_req_valid`` and
``evt_valid`` for ``rst_n``) is held inactive from the cycle in which the
reset falls, and ``hreadyout`` is 1 while ``hresetn`` is low. The false path
from ``hresetn`` to ``hreadyout`` and ``hresp`` is not in the timing models,
so the chip's constraints must repeat it.

The memory system's port that faces this block must be in the ``rst_n``
domain. When ``rst_n`` asserts, it must drop every read response that it
still owes the block, and accept no further request from it until the reset
ends. Otherwise a response owed before the reset would be taken as the data
of a new read.

Memory system
-------------

Read responses must return in request order. A read must be ordered after
every write to the same address that the memory system has already accepted,
as PCIe ordering does for the NIC's own requests. Writes are posted and have
no response. A 256-bit request carries one 32-byte chunk, and ``keep`` masks
whole 64-bit elements.

Full rate with one-beat messages needs a read latency of about 50 cycles or
less, because 32 messages (64 at four lanes) can be in flight. Longer messages
tolerate more (see Ingwiller-RAE specification, Rate and latency).

Firmware and origins
--------------------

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

An origin that receives RETRY resends the retried message and every later
message to that window, in the original order, before anything new to that
window, and ignores the events of those later messages from the first round.
It sets the header's ``clean`` bit only when every earlier message to that
window has had its event.

Test
----

Scan has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, enabled by
``scan_en``, with ``scan_mode`` high throughout test. In shift both clocks run
at 100 MHz from one source in phase, and both resets must be held released.
Chain 0 holds the 93 ``hclk`` flops first and a lockup latch after them, which
opens on the falling ``hclk`` edge. The chains are 2,602 to 2,608 flops long
and each ends on a ``clk`` flop. The scan cells pass each bit on inverted, and
every chain has an even length, so each chain's output has the polarity of its
input. In ``scan_mode`` the internal resets come straight from the reset pins,
and the clock gates' test enable is ``scan_en``. ``scan_en`` and ``scan_mode``
must be held at 0 in function.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 mesh, with
straps every 10.8 um. The chip connects to them from above, and may route its
own signals over the block on M8 and M9 between the straps. Signals inside the
block use M1 to M7 only, and the abstract closes those layers over the whole
block.

The static drop was analysed with the supply fed from bumps in a
checkerboard of VDD and VSS at a 35 um pitch (about 50 um between bumps of one
rail), each bump's 16 um pad on the nearest M9 strap of its rail. The feed
points are listed in ``signoff/power_sources.toml``, which
``scripts/bump_sources.py`` writes from the routed grid. The chip must feed
the mesh at least that densely.

=========== ============ ================= =====================================
rail        limit        block's own drop  left for the chip's grid to the pins
=========== ============ ================= =====================================
``VSS``     2.5% (17.5   1.37% (9.6 mV)    1.13% (7.9 mV)
            mV at 0.7 V)
``VDD``     2.5%         1.19% (8.3 mV)    1.31% (9.2 mV)
=========== ============ ================= =====================================

The drop was taken at 37.3 mW, the full-load power over the sustained
workload's traffic, with 1.5 mW for each SRAM. Idle power is 2.24% of full
load (0.506 mW against 22.546 mW, standard cells at TT), because every coarse
clock gate closes from the sixteenth idle cycle on.

SRAM views
----------

The ten 128x64 two-port SRAMs are the kit's ``fakeregfile_128x64``, which has
a typical timing view only. The block is timed with that view at every corner,
derated by a further 10% each way, so paths into and out of the macros are
estimates. Their power is taken as the 1.5 mW a macro that the requirements
give, in place of the view's clock energy (about 4 mW a macro at full rate), so
the block's power and drop are estimates too. A real memory's views must
replace these before the chip signs off.

Long-life settings
------------------

The block was closed under the settings below, which the build writes from the
kit's Liberty and the specification (``scripts/longlife.py``). The chip's own
timing of the block must apply the same derates to the models' delay arcs.

=============================== ==================================================
setting                         value
=============================== ==================================================
OCV, every mode                 5% early and late, on cells and nets
aging, ``*_aged`` modes         5% more late derate on every cell (1.05 x 1.05)
SRAMs (typical view only)       10% more each way
max transition                  75 ps on data, 45 ps on clock nets, at SS
modes                           ``func`` and ``func_aged``, ``shift`` and
                                ``shift_aged``, each at SS, TT and FF
setup and hold                  aged setup at SS, fresh and aged hold at FF
clock trunks                    M6 and M7, double spacing at minimum width
=============================== ==================================================

Timing margins by path group
----------------------------

``make timing_triage`` sorts every endpoint of the final layout's timing in
``func_aged`` into the engine's path groups (``scripts/timing_triage.py``),
setup at SS and hold at FF, from the flow's extracted timing with
``scan_en`` left free. Sign-off holds ``scan_en`` at 0 in function, so the
first row is a test figure. Slack in ps, from the release 1.0 run.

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
sit near the clock root and so see the clock earlier than the registers.
Inputs that decide a gate (``mem_wr_req_ready``, ``mem_rd_rsp_valid``,
``in_sop``) therefore have the least room of the input budgets.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views/``,
with a README that gives each file's corner, mode and commit.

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
insertion delay, which shows as large input hold times. ``scan_en`` and
``scan_mode`` are held at 0 in the functional models and have no arcs.

``scripts/check_views.py`` holds the views to the routed block. Every signal
pin of the abstract lies on its edge, layer and span in the floorplan's pin
plan. Each model's setup and hold at sampled inputs of every interface match
the block's own timing at the same corner, with that corner alone loaded,
within 1 ps (they agree to 0.02 ps). Its clock to output at every output lies
within 10 ps. The models leave out the wire from an output buffer to its pin,
which is up to 30 um long on the east edge, so their clock to output reads up
to 8.2 ps early at SS and 5.5 ps at FF. A chip that closes setup on the block's
outputs with less margin than that should time the block flat, from
``rae.v`` and the SPEF. The full comparison is in
``build/views_probe/comparison.txt``.

Four-lane derivative
--------------------

``rae_lanes4`` is the same engine with four ALU lanes, built from the same RTL
with ``RAE_LANES`` set to 4. It takes one beat per cycle where the released
block takes one every two cycles, and it is a hard block of its own with its
own outline, layout and views. Clocks, modes, port budgets, resets, the
long-life settings, the supply mesh and the pin order on each edge are those
of the released block, so the sections above hold for it except where this
one says otherwise. Figures here come from the four-lane
release 1.1 run, which gave those of the closure sign-off run unchanged (see
the run table under runs).

The die is 165.456 um wide and 214.650 um tall (35,515 um2), 1.30:1 with
west and east the long edges, against 146.88 x 190.35 um for the released
block. Every interface keeps its edge and its order along it, and each group
spans the same share of the longer edge:

=========== ================================ ================================
edge        group                            span along the edge (um)
=========== ================================ ================================
west        ingress control                  2.08 to 30.30
west        ingress elements 0 to 3          30.30 to 212.57, one group each
east        memory request addresses         2.08 to 24.99
east        memory elements 0 to 3           24.99 to 212.57, one group each
south       AHB-Lite                         33.09 to 74.46
south       clocks and resets                77.76 to 87.69
south       scan                             91.00 to 107.55
south       events                           112.51 to 157.18
=========== ================================ ================================

The exact pin places are in the abstract. The clock insertion delay at SS in
``func_aged`` is 365.7 ps mean and 388.4 ps latest on ``clk`` (skew 63.9 ps)
and 107.4 ps mean on ``hclk``, about 34 ps later on ``clk`` than in the
released block, and the timing models carry it.

=============================== ============================ ==========================
figure                          four lanes                   released block
=============================== ============================ ==========================
full-load power                 50.0 mW (15.3 in SRAMs)      37.3 mW
standard cells, full load (TT)  35.09 mW                     22.55 mW
standard cells, idle (TT)       0.673 mW (1.92%)             0.506 mW (2.24%)
static drop, ``VSS``            1.71% (12.0 mV)              1.37% (9.6 mV)
static drop, ``VDD``            1.45% (10.1 mV)              1.19% (8.3 mV)
=============================== ============================ ==========================

The drop was analysed with the same bump pattern as the released block
(``signoff/power_sources_lanes4.toml``), at full load with 1.5 mW for each
SRAM. The chip must feed the mesh at least that densely.

``make views LANES=4`` writes the same list of views as the released block
into ``build/lanes4/views/``, under the same file names (the cell is ``rae``
in both), and ``scripts/check_views.py`` holds them to the routed block in the
same way. Each model's setup and hold agree with the block's own timing to
within 0.02 ps, and its clock to output lies within 8.8 ps at SS and 6.9 ps at
FF (10 ps allowed). A chip that holds both blocks must keep their views apart.

On the layouts of the mended RTL the flow puts each output's last buffer at
its pin, and rebuilds the full adders that lie between a port and its
registers from simple gates, because the model writer leaves out the full
adder's arc from its carry output to its sum output. The four-lane models then
agree with the block within 2.39 ps at SS and 1.16 ps at FF (see the run
record Routed utilization, clock layers and timing models of release 1.2).

What firmware and the chip see differ only in these points (see
Ingwiller-RAE interface, Four lanes):

* The message table holds 64 entries and the active-window table 32, so up to
  64 messages and 32 windows are in flight before the decision stage stalls.
* ``STATUS[15]`` carries bit 5 of the active-window count.
* A WIN_LO read takes at most 10 ``hclk`` cycles even under a full-rate
  one-beat stream, as in the released block.
* At full rate the memory interface carries one 32-byte read and one 32-byte
  write a cycle, twice the released block's rate, so the memory system must
  accept requests and return data at that rate to keep the engine at its
  lane rate.

Release 1.2 with 32 active-window entries (``rae_eco1``)
--------------------------------------------------------

``rae_eco1`` is the released block with 32 active-window entries at two lanes
in place of 16, which removes the limit on one-beat messages spread over more
than 16 windows (see Ingwiller-RAE specification, Rate and latency). It is
laid out from the same floorplan scripts, outline, pin plan, macro places and
supply grid as ``rae``, through the same stages, so it is a hard block of its
own with the same abstract. The cell keeps the name ``rae``, so a chip that
holds views of both blocks must keep them apart. ``make views ECO=eco1``
writes its views into ``build/eco1/views/``.

Firmware sees one change. ``STATUS[15]``, reserved in ``rae``, carries bit 5
of the active-window count, which reaches 32, as in ``rae_lanes4`` (see
Ingwiller-RAE interface, Control port). Firmware that masks the reserved bits
by ``rae``'s map reads 0 active windows when 32 are active. Up to 32 windows
can have operations in flight before the decision stage stalls. At full rate
the memory interface carries one read and one write every two cycles, as in
``rae``.
