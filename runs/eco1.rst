Functional ECO of the released block (rae_eco1)
================================================

The ECO gives the two-lane engine 32 active-window entries, as the four-lane
derivative has, on release 1.0's routed layout. This record follows it from
the bench to the routed ECO database. It is a record of work in progress: the
ECO's final stage, its sign-off and release 1.2 have not been run yet, and
the figures below come from the runs named with them.

Bench and RTL
-------------

The patched bench (``eco/tb.patch``) was run first on the released RTL, with
the patched copy holding the bench patch alone. ``onebeat`` failed there and
the other 11 runs passed::

    RATE onebeat_20_windows beats_per_kcycle 262 (1000 messages of 1 to 1 beats over 20 windows, 1000 beats, read latency 40)
    FIGURE onebeat20_beats_per_kcycle 262
    CHECK FAIL 39140.625 ns: one-beat messages over 20 windows ran at 262 beats per 1000 cycles, at least 495 expected

With the RTL patch as well, sign-off's ``--only lock,design,bench,coverage,mutants``
on ``signoff/rae_eco1.toml`` (the patches of commit 7a174b5) passed every check.

============================================ ========== ====================
figure                                       released   patched
============================================ ========== ====================
one-beat over 20 windows, beats per kcycle   262        500
bench runs passing                           11 of 12   12 of 12
line and branch coverage                     --         99.7%, 98.9%
mutants, all and control                     --         28 of 30, 19 of 20
============================================ ========== ====================

The survivors are the released block's three (two keep a coarse gate open
when idle, one the control port's response load), which the gate check and
the held-data check fail (see the record of mutant survivors). The E4 fault
(``tests/faults/e4_no_active_window_stall.patch``, the matcher's active-window
stall removed) fails the ``conflict`` run's new case, in which closed windows
awaiting WAIT_DONE fill the table with message credits free::

    window 32 read memory while closed windows filled the active-window table

and every other run passes with it. Without the fault the case reports
``32 windows active, window 32 read memory 12 cycles after the event port's
release``. The early sign-off on the patched synthesis passed its constraint
checks (``sdc`` 43 of 43, ``constrained`` 33 of 33, ``exceptions`` 3 of 3).

Synthesis and changed endpoints
-------------------------------

============================ ========== ==========
synthesis                    released   patched
============================ ========== ==========
cells                        57,083     59,956
registers                    20,858     21,370
area, um2                    13,119.9   13,513.5
estimated worst setup, ps    -88.7      -107.3
============================ ========== ==========

Synthesis optimizes across module borders, so the two netlists share no
structure beyond register names (fewer than a fifth of the patched netlist's
gates matched a released gate structurally). ``scripts/eco_edits.py``
therefore compares them by function. Both are simulated on the same 131,072
random patterns (in slices with one-probabilities from 1/64 to 63/64, so that
full tables and wide matches occur), with registers paired by name and new
clock gates paired with released ones by the registers they clock. All 2,946
gates whose registers exist in both netlists found a released gate with
exactly the same registers.

The new entries' registers reach almost every part of the engine through the
matcher's stall, so copying every cone that reads them would have copied
about 9,200 gates and moved 10,900 endpoints. The script instead finds cut
points. With each new entry holding a copy of entry 0, the 32-entry table
answers as the 16-entry one did, and a patched net that then equals a released
gate's output is that output widened to 32 entries. The released gate is cut
off and the new net drives its loads, so the released logic behind it stays.
The endpoints that still differ after the cuts are changed, and their cones
are copied back to released nets of the same pattern.

=================================== ============
edits (make eco1_edits)             count
=================================== ============
new registers (16 entries)          512
new clock gates                     80
cut points                          1,199
changed registers, data pin         294
changed clock-gate enables          80
copied gates                        9,894
new cells                           10,486
=================================== ============

Patterns alone proved too weak. The released netlist with the edits applied
(``edited.v``) is proved equal to the patched synthesis, register by register
(``make eco1_eqcheck_edits``), and the proof failed in several rounds before
it passed:

* with ``scan_mode`` held at 0 while patterns were drawn, 654 points differed,
  all with ``scan_mode`` at 1, where the resets bypass their synchronizers.
  ``scan_mode`` now stays free;
* the new gates' test enables were tied to ``scan_en`` in the proof netlist,
  where synthesis ties them low (80 points);
* then 2, 28 and 12 points differed in rare states, and one point in each of
  four further rounds: the register read data, the firmware table's ready
  flags and gate enables, the window pipe's gate enables and the payload free
  list. Released logic had matched their patterns on every drawn pattern. The
  groups that the proof named are listed in ``flow/eco1_exact.txt`` and copied
  whole from the patched netlist, back to registers and ports.

The last run ended ``Verdict: EQUIVALENT (exit 0)``. The whole copies raised
the copied gates from 5,643 to 9,894, far above the plan's 2,500 to 3,500;
finding which of them need no whole copy is open.

The ECO stage
-------------

``flow/eco1.tcl`` reads ``rae``'s routed database by path (the ECO's own
folder is ``build/flow/eco1``), applies the edits by query, removes the logic
left without load, places and legalises the new cells with the released cells
locked, hangs new gates and clock sinks on the windows' coarse-gate branch
through new leaf buffers, stitches the new flops, repairs with the released
cells under dont_touch and reroutes the touched nets. The make rule checks
``rae``'s final DEF against its checksum after the stage.

======================== ============ ============ ============
attempt                  1            2            3
======================== ============ ============ ============
placement of new cells   neighbours'  neighbours'  placer,
                         mean         mean         released locked
cells moved over 12 rows 3,558        3,648        149
released cells resized   --           0            0
released cells moved     --           10,260       0
design repair buffers    5,206        5,216        1,965
worst setup after repair --           -472 ps      -1.2 ps
global route overflow    43,839       40,366       79
router markers           175,471      164,596      0
======================== ============ ============ ============

Attempt 1 placed each new cell at the mean place of its neighbours, and
legalisation pushed 3,558 of them more than 12 rows away (up to 51.6 um).
Repair resized 21,181 instances, released ones among them, since their
dont_touch mark was set on the database only, and the router was left with
33,371 nets to route again. The
global route overflowed and detailed routing stopped with 175,471 markers.

Attempt 2 marked the released cells with ``set_dont_touch`` and kept repair
from moving cells, rebuilding cones or changing the clock tree. No released
cell changed size, but hold repair made room for its buffers by moving 10,260
released cells, and the crowding stayed: 40,366 tracks of overflow and 164,596
markers.

Attempt 3 has the global placer put the new cells among the locked released
cells (routability-driven, density 0.72), and keeps the released cells locked
through repair. It ran on the edits of an earlier proof round (7,358 new
cells)::

    eco1: cells added 10901, removed 3384, resized 0, moved 0; nets rerouted 16722; markers 0; every net routed
    eco1: repair buffers and resized cells: design 1965, setup 95, hold 1395
    eco1: scan chains 2608 2608 2608 2608 2608 2608 2608 2602 before, 2672 2672 2672 2672 2672 2672 2672 2666 after, 936 scan inputs moved

Its chains differ by six flops, within the floorplan check's bound.

Attempts 4 and 5 ran the proved edits (10,486 new cells) through ``make final
ECO=eco1``, the ECO stage and the final stage's reports, one corner and mode
a session, from the flow's own extraction:

================================ ============== ==============
figure (flow reports)            attempt 4      attempt 5
================================ ============== ==============
cells added, removed             14,255, 5,797  14,313, 5,797
released cells resized, moved    0, 0           0, 0
nets rerouted                    21,550         21,600
repair: design, setup, hold      2,489, 75,     2,496, 69,
                                 1,470          1,518
router markers                   0              0
setup at SS, aged and fresh      +6.2, +55.0 ps +5.1, +62.2 ps
hold at FF, aged and fresh       +2.8, +10.0 ps +2.5, +10.0 ps
shift setup at SS                +4.78 ns       +4.78 ns
worst clock slew at SS           80.0 ps        47.8 ps
clock pins over 45 ps at SS      38             14
trunks on M6 and M7 with rule    no (80 nets)   yes, 3,194
cells, utilization               89,395, 69.6%  89,453, 69.6%
================================ ============== ==============

In attempt 4 the new leaf buffers hung straight on the released trunk net
that fed the nearest released leaf buffer, 22 of them on one net, whose slew
then reached 80 ps and slowed released leaf buffers too
(``clkbuf_leaf_11__12246_/A`` at 66.3 ps). The 80 new nets from a clock gate
to its clock buffer are trunks, and they had no trunk rule. Attempt 5 puts
one new branch buffer on each feed net, so that a released trunk gains one
load, and gives every new trunk net the trunk rule; the clock layer check then
passed (``PASS: every trunk runs on M6/M7 under clock_trunk``). Fourteen clock
pins were still over 45 ps, on new leaf nets carrying twelve clock gates
(45.0 to 45.3 ps) and on two nets from a new x1 clock gate to its clock buffer
(46.2 and 46.8 ps).

Attempt 6 (flow report, not kept) took eight sinks a leaf and x2 clock gates.
It made things worse: 30 leaf buffers, up to ten of them on one new branch
buffer, whose net reached 47.3 ps, gated nets of the new entries' epoch
registers at up to 64.4 ps, 36 clock pins over 45 ps at SS (worst 72.2 ps)
and setup at -0.9 ps (aged, SS). Attempt 7 (flow report, not kept, 6 layout threads beside a landing-check
run) took ten sinks a leaf, at most four leaf buffers a branch buffer, x2
clock gates, and each gate's clock buffer at the mean place of its
registers. The branches were within 45 ps, but the nets from the gates to
their moved clock buffers grew long (up to 103.4 ps), 48 clock pins were over
45 ps at SS, setup repair added 5,009 buffers and setup ended at -8.3 ps. The
ECO stage script stays at attempt 5's. Attempt 8 (flow report, not kept) moved each new gate, with its clock buffer
beside it, to its registers, and kept attempt 7's branches. The gates' nets
and branches then met 45 ps, but one new leaf net whose ten gates had moved
apart reached 51.4 ps (10 pins over 45 ps at SS), and setup ended at -6.6 ps
(aged, SS, six ends). Against attempt 5 (14 pins, +5.1 ps) it trades the
clock miss for a setup miss, so the stage stays at attempt 5's. The next
attempt should form the leaf groups after the gates have moved, from their
new places, and repair setup after the clock is hung.

The [frozen] table of attempt 5 (``signoff run --only frozen``) passed ports,
pins, pin order and outline, and failed the three that the ECO changes by
design, with no exception listed yet::

    fail placement: 5797 changes: _16566_ (removed), _16568_ (removed), ...
    fail logic: 11410 changes: hazard_lookups[0] (its logic differs from eco1_cell_431.Y, ...
    fail clock_tree: 703 changes: eco1_clk_branch_0 (added), ...

The removed cells are the released logic left without load. The 11,410
logic changes count every endpoint whose cone now reads a new cell, which
the cut points make far more than the 130 changed registers and 80 gate
enables. The exceptions, each with its reason, are to be written from the
ECO's own lists of removed cells, cut points and new sinks, not from the
check's output.

Not yet run
-----------

A layout with every clock pin within 45 ps, the [frozen] exceptions, ``make signoff`` for
``rae_eco1`` (equivalence on the ECO netlist, timing, electrical, drop, DRC
and LVS, the own steps), the views and the LEF comparison with release 1.0,
and the release 1.2 run.
