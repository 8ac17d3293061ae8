Routed utilization, clock layers and timing models of release 1.2
===================================================================

The first layouts of the mended RTL missed three of the project's own
checks: routed utilization was over the specification's 72% at every level
(73.3% for ``rae``, 74.9% for ``rae_eco1``, 73.8% for ``rae_lanes4``), and at
four lanes three M5 pieces of the root trunk stayed off M6 and M7 and the
timing models failed the views' check. This record covers the causes, the
trials and the layouts that replaced those of the first sign-offs. Every run
here used 8 layout threads, and the stage figures come from the flow's own
reports (setup at SS and hold at FF in ``func_aged``).

Where the area went
-------------------

The repair after the clock tree met a 79 ps miss at 9 endpoints, all at the
enable of the hazard unit's coarse clock gate, and in doing so sized every
cell of the design for slack and area. Its log at two lanes::

    Repairing 9 out of 9 (100.00%) violating endpoints...
    Inserted 12313 buffers.
    Resized 42047 instances: 18099 up, 0 up match, 10568 down, 13380 VT

That added 6.7% of cell area, for slack (+124 ps at sign-off) that nothing
needed. The repair at global route, which follows, closes such misses on its
own. The flow now asks the repair after the tree to change the cells of
failing paths alone (``SETUP_REPAIR_ARGS``, see ``tools/README.rst``).

The second cause was in the clock tree. The tree builder roots the tree
below each clock gate with the root buffer, so 3,002 gates at two lanes and
3,925 at four each drove one BUFx12f, which drove six or seven registers.
Those buffers now start at BUFx4, and the tree's slew rounds make a buffer
stronger where its edge needs it. Behind a gate the aim is 35 ps in the
placement estimate, because a trial with the common aim of 40 ps gave a
weak driver 45.2 ps at global route.

=================================== ============ ============ ============
trial (at global route)             setup        routed util. overflow
=================================== ============ ============ ============
``rae``, first layout               +109.2 ps    73.3%        0
``rae``, repair of failing paths    +85.6 ps     69.7%        0
``rae``, and leaf buffers at BUFx4  +92.4 ps     67.8%        0
``rae_lanes4``, both                +59.7 ps     70.4%        1
``rae_lanes4``, reserve 0.20        +49.3 ps     70.4%        0
=================================== ============ ============ ============

At four lanes the last global route left one gcell edge in the message table,
north of the centre, a track over its adjusted capacity, where the detailed
router had free tracks (the log said so for every such edge). With the
global router's reserve at 0.20 in place of 0.25 no route of the stage had
overflow, and every level now uses 0.20.

The four-lane clock layers
--------------------------

The ECO stage reroutes a trunk wire off M6 and M7 with its layer kept out of
the wire's box. At four lanes the reroute of the first layouts moved the jog
elsewhere, and the stage did not look again. It now checks the clock layers
on its own result and starts again from the routed database with the new
wires kept out too. On a four-lane trial layout the jog of one gated trunk
came back one M6 track (0.144 um) further west in each of three rounds,
because each round kept out only the jog's own box. With the boxes of later
rounds grown by 1 um and then 3 um on each side, the second round left no
clock wire off M6 and M7.

The four-lane timing models
---------------------------

``make views LANES=4`` on the four-lane layout with both area fixes (run
``lanes4-1.2-pins``: setup +60.0 ps, hold +0.8 ps aged at FF at
``mem_wr_req_data[186]``, 70.4% routed) failed with 32 findings, on two
causes.

The clock to output of 29 ports read 10 to 13 ps early at SS. The models
leave out the wire from the last cell to the pin, and on the east and south
edges those last buffers had drifted up to 30 um from their pins (for
``mem_rd_req_addr[45]`` a buffer at (162.9, 49.1) um for a pin at
(165.4, 21.6) um). The tree stage now puts every output's last buffer at
its pin, and the long wire lies before it, where repair buffers it.

Setup at ``evt_ready`` read 13.5 ps short. Its worst path runs through the
event queue's count adder, from input ``A`` of a full adder to ``CON`` and
on to ``SN`` of the same cell, and the model writer leaves out arcs from one
output to another. Two ways were tried:

- FAx1 barred from synthesis and the flow. The four-lane synthesis rose from
  60.1% to 60.9% of the core, the message table's counts of earlier entries
  missed setup by 158 ps after the tree, the repair at global route sized the
  whole design, and routed utilization came out at 73.0% (run
  ``lanes4-1.2-no-fa``). Rejected.
- The eight full adders in the logic between a port and its registers rebuilt
  as an exclusive-or, an exclusive-nor, a majority gate and an inverter
  (``flow/port_adders.tcl``), at both lane counts. The adders inside the
  engine stay.

With the second way and the output buffers at their pins, the views' check
passed: the models agree with the block within 2.39 ps at SS and 1.16 ps at
FF. The least hold also moved off the output ports, from +0.8 ps to +8.3 ps
aged at FF, since each output now has its long wire inside the block.

Layouts
-------

====================================== ============= ============= ==============
figure (flow's final reports)          ``rae``       ``rae_eco1``  ``rae_lanes4``
====================================== ============= ============= ==============
setup, aged at SS                      +65.1 ps      +64.1 ps      +20.9 ps
hold, aged at FF                       +6.4 ps       +7.1 ps       +8.3 ps
worst clock slew at SS                 40.7 ps       42.8 ps       41.1 ps
cells in the final report              92,341        95,467        128,612
routed utilization                     68.0%         69.6%         70.5%
router markers, before and after ECO   2, 0          2, 0          0, 0
clock layers (own check)               pass          pass          pass
views' check, at SS and at FF          8.92, 5.29 ps 8.54, 4.81 ps 2.39, 1.16 ps
====================================== ============= ============= ==============

Each level's routed database left two M5 end-of-line markers at hazard bank
0's SRAM at two lanes, on two tied inputs reached through M5 stubs, and a
plain reroute put them back. The ECO stage now keeps each marker's layer out
of the marker's box, grown by 0.2 um, while it reroutes the marker's nets, as
``rae_eco1``'s own finding had done by hand for the same pins; both levels
then ended with no marker.

The table's layouts come from commit a9ce4b1 (new nets of the rebuilt adders
named apart from their cells). The ECO stage of ``rae_lanes4`` had no marker,
so the keep-outs changed nothing there: rebuilt with them, its database came
out byte for byte the same. The cell edits below followed (``rae`` from commit
3c2ee5f, ``rae_lanes4`` from commit 9deb5e0), and changed none of the figures
in the table but the four-lane cell count, which the added repeater raises
by one.

Sign-off of the new ``rae`` layout
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran twice on the new ``rae`` layout,
with 6 jobs, and both runs ended ``SIGNOFF FAIL rae (not signed off): 27
passed; failed: electrical``. Every other check passed, with these figures
(the same in both runs):

=================================== ==================================
figure                              sign-off of commit 3c2ee5f
=================================== ==================================
setup at SS, aged and fresh         +69.8 ps, +101.0 ps
hold at FF, aged and fresh          +6.3 ps, +9.5 ps
shift setup at SS                   +4.77 ns
slack items                         78 of 78
static drop (worst rail)            1.39% (9.7 mV)
power at the workload               37.1 mW (was 39.1 mW)
placed cells, cell area             92,331, 15,582 um2
routed utilization                  68.0% (was 73.3%)
sign-off skew, port skew            67.8 ps, 31.1 ps
coverage                            99.7%, 99.0%
mutants                             28 of 30, 19 of 20
=================================== ==================================

The worst setup runs from the header port ``in_hdr[6]`` to the ingress
framing-error register, and the worst hold from ``hwdata[12]`` to its
register in the AHB unit. The mutant survivors are the same three as on the
first layout. The own steps of the second run passed as far as they ran
(floorplan, views, supply feed points, clock layers, netlist figures,
utilization and skew, cell census, timing triage); the rest were stopped when
the layout was changed again, and ran on the new layout on their own.

Slew on the test-mode select
----------------------------

The first sign-off of the new ``rae`` layout (commit a9ce4b1) failed one
check, ``electrical``, at SS in every mode::

    6 pins over; worst u_ahb/_0564_/A2 0.0878 ns (at most 0.075)

The six loads hang on one net, which an INVx1 (``_16333_``) drives over 30 um
of wire. Its input comes from ``scan_mode``, which every mode holds by case
analysis, so the flow's timing sees no edge on the net (6.9 ps at that pin
in the flow's own session) and no repair touches it. A run of the electrical
check alone on the four-lane layout found the same: an INVx1 (``_21949_``)
from ``scan_mode`` over 37 um, 93.5 ps at SS. The ECO stage now resizes each
of these inverters to INVx3 as a cell edit of its level
(``flow/rae_eco_edits.tcl``, ``flow/lanes4_eco_edits.tcl``). The flow does
not yet repair the nets behind ports that the constraints hold constant, so
another layout can show such a net again; sign-off's electrical check is
where it shows.

The next four-lane run of the electrical check alone left one pin over:
``load_slew206308/A`` at 79.1 ps, at the end of 82 um of wire from a BUFx5 of
a repair chain along the north edge, which the flow's estimate had within the
limit. A BUFx6f at the midpoint (a further cell edit of the level) halves the
run.

The second ``rae`` sign-off (commit 3c2ee5f) failed ``electrical`` on one pin::

    1 pins over; worst output4607/A 0.07516 ns (at most 0.075)

That is the input of an output's port buffer, which now stands at its pin,
79 um from the BUFx6f before it. A BUFx6f at the midpoint (commit 938c9b2)
halves the run. Runs of the electrical check alone
(``signoff run ... --only electrical``) then passed at every level, with the
worst data slew at SS 73.3 ps for ``rae`` (commit 938c9b2), 73.6 ps for
``rae_eco1`` and 73.9 ps for ``rae_lanes4`` (commit 9deb5e0). Sign-off reads
long wires a few per cent slower than the flow's estimate, and the flow
repairs to the limit itself, so these nets end close to it; a slew margin in
the flow's repairs would leave room, and it is not yet tried.

Sign-offs of the current layouts
--------------------------------

Each level then had one whole ``make signoff SIGNOFF_ARGS=--record`` run on
its current layout, one after another, each with 12 jobs on a 15-core
machine, from a clean working tree (commit 107293b for ``rae_lanes4``, bece08f
for ``rae``, 34acaa0 for ``rae_eco1``; the commits after 107293b change
only ``runs/signoff.csv`` and the records, so each layout is that of the
flow at commit 938c9b2). Each run's sign-off took 95 minutes at four lanes
and 60 minutes at two, and the own steps about four minutes more; the three
layouts keep every figure of the table above.

=================================== ================== ================== ==================
figure                              ``rae``            ``rae_eco1``       ``rae_lanes4``
=================================== ================== ================== ==================
run                                 rae-1.2b-signoff-3 eco1-1.2b-signoff  lanes4-1.2b-signoff
verdict                             SIGNOFF PASS,      SIGNOFF PASS,      SIGNOFF PASS,
                                    28 passed          28 passed          28 passed
own steps                           15 of 15           15 of 15           15 of 15
setup at SS, aged and fresh         +69.8, +101.0 ps   +63.0, +86.8 ps    +33.5, +74.3 ps
hold at FF, aged and fresh          +6.3, +9.5 ps      +6.1, +9.3 ps      +8.2, +9.6 ps
slack items                         78 of 78           78 of 78           78 of 78
worst data slew at SS               73.3 ps            73.6 ps            73.9 ps
static drop (worst rail)            1.39% (9.7 mV)     1.31% (9.2 mV)     1.75% (12.3 mV)
power at the workload               37.1 mW            36.7 mW            48.7 mW
placed cells, cell area (um2)       92,332, 15,582     95,457, 16,023     128,602, 21,504
sign-off skew, port skew            67.8, 31.1 ps      51.7, 27.5 ps      48.3, 17.1 ps
coverage, lines and branches        99.7%, 99.0%       99.7%, 99.0%       99.7%, 99.0%
mutants, all and control            28/30, 19/20       28/30, 19/20       28/30, 20/20
=================================== ================== ================== ==================

``rae``'s figures equal those of its failing run on commit 3c2ee5f but for
the electrical check, which the ECO stage's repeater mended, and one more
placed cell. At four lanes the worst setup path runs from the payload's read
data register to an ALU lane's delay register, and the worst hold is a scan
input in the message table. The four-lane bench now catches every control
mutant, 96 and 105 among them, and its survivors are 17 and 18, the same two
changes as 18 and 19 at two lanes (see the run record Mutant survivors).
``rae_eco1``'s worst setup is the path from ``rst_n`` through to the output
``mem_rd_rsp_ready``; between registers it is +88.5 ps. Its survivors are the
two-lane three (106 there is 105's change to the control port's response
load).

Not run
-------

* The release run (``make release``) of any level on these layouts, which
  also plants the review's faults.
