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
enables. The section on the [frozen] exceptions below tells how they are now
written from the ECO's own records.

Attempts 9 to 13: clock sizing, port buffers and fix rounds
-----------------------------------------------------------

Attempt 9 (commit c26ba37) kept attempt 5's clock structure and sized the new
clock drivers instead: after timing repair, and again after legalisation, a
new gate or new clock buffer whose loads saw more than 40 ps in the placement
estimate was made one size stronger (BUFx12f to BUFx16f to BUFx24, ICGx1 to
ICGx2 to ICGx3), as the released tree's stage does. Repair then saw the same
clock as in attempt 5 and gave the same counts (2,496, 69 and 1,518). The
flow's reports had no clock pin over 45 ps (worst 44.0 ps), setup at SS
+0.8 ps aged and +58.0 ps fresh, hold at FF +2.3 ps and +8.7 ps. Sign-off's
``--only slack,electrical`` on it passed ``slack`` (72 of 72; setup +22.3 ps,
hold +1.3 ps) and failed ``electrical``::

    fail slew/func/SS: 391 pins over; worst scan_out[6] 0.4248 ns (at most 0.075), scan_out[5] 0.4071 ns (at most 0.075)
    fail port_buffers 10 ports meet logic with no buffer or pad between: in_sop, in_valid, rst_n, scan_out[0], scan_out[1] and 5 more

The restitching had wired seven ``scan_out`` ports straight to their chains'
new tail flops across the block, new loads of three inputs hung on the port's
own net ahead of its buffer, and hold buffers on long new nets reached
0.15 ns. Attempt 10 keeps each port's buffer (new loads of an input hang on
its output; a restitched ``scan_out`` keeps its output buffer, whose input
moves to the new tail) and runs design and hold repair a second time. The
ports passed, but the repair on the estimate now left setup at -12.8 ps
(aged, SS) on the new entries' paths into released clock gates
(``u_fence/clockgate$_91/ENA``), which the estimate had put at +31.8 ps, a
clock net of six epoch registers at 46.4 ps (five pins), and 159 slew misses
up to 87.9 ps. Attempt 11 set the gates' clock buffers halfway between gate
and registers (73 of 80 moved; the estimate's worst new clock net fell from
74.7 to 40.9 ps) and gave repair margins (20% of slew, 50 ps of setup): 3,956
design buffers and 5,847 resized cells later, setup was -314.7 ps on paths
strung through up to 20 buffers, so the margins were taken out again and the
halfway buffers kept.

The estimate is the cause in each case: on the new long nets it read up to
45 ps of setup and 17% of slew better than extraction, while clock nets on
low layers read worse. Attempts 12 and 13 therefore follow the ECO stage with
fix rounds on the routed database (``flow/eco1_fix.tcl``): the flow's own
extraction at each corner, new clock drivers whose loads see over 43 ps made
stronger, design repair, setup repair and hold repair (margin 4 ps) with the
released cells locked and dont_touch, legalisation, and only the changed
cells' nets rerouted. A released cell that changes stops the stage; hold
repair, which also sizes, is undone on released cells and run again, which
none of the rounds needed. Attempt 12 ran one round and left four slew misses
at up to 82 ps on its own new buffers; attempt 13 (commits 8214a0b and c5bd218)
repeats the round until extraction shows nothing left, at most three times::

    eco1_fix: before: 46 slew and load misses, setup 17.6 ps, hold -1.0 ps
    eco1_fix: round 1: 1 clock drivers stronger, buffers: design 12, setup 0, hold 393; 0 released sizes put back; 755 nets rerouted, 0 markers
    eco1_fix: after round 1: 4 slew and load misses, setup 16.2 ps, hold 9.8 ps
    eco1_fix: round 2: 1 clock drivers stronger, buffers: design 2, setup 0, hold 53; 0 released sizes put back; 117 nets rerouted, 0 markers
    eco1_fix: after round 2: 2 slew and load misses, setup 16.1 ps, hold 9.8 ps
    eco1_fix: round 3: 0 clock drivers stronger, buffers: design 0, setup 0, hold 7; 0 released sizes put back; 16 nets rerouted, 0 markers
    eco1_fix: after round 3: 0 slew and load misses, setup 16.2 ps, hold 9.8 ps

=============================== ================ ================ ================
figure (flow reports)           attempt 9        attempt 10       attempt 13
=============================== ================ ================ ================
cells added, removed            14,313, 5,797    14,598, 5,793    15,600, 5,792
released cells resized, moved   0, 0             0, 0             0, 0
nets rerouted                   21,600           21,891           22,400 + 888
design repair buffers           2,496            2,546 + 262      2,621 + 14
setup repair changes            69               0                177 + 0
hold repair buffers             1,518            1,542 + 18       2,105 + 453
router markers                  0                0                0
setup at SS, aged and fresh     +0.8, +58.0 ps   -12.8, +45.6 ps  +16.2, +61.7 ps
hold at FF, aged and fresh      +2.3, +8.7 ps    +3.5, +7.1 ps    +9.8, +11.2 ps
worst clock slew at SS          44.0 ps          46.4 ps          43.1 ps
clock pins over 45 ps at SS     0                5                0
slew and load violations at SS  659              159              0
cells, utilization              89,453, 69.6%    89,742, 69.6%    90,745, 70.3%
=============================== ================ ================ ================

Where a cell holds a sum, the second term is the later pass: attempt 10's
second design and hold repair, attempt 13's fix rounds (467 cells added, 14
new cells resized and one new cell moved in the rounds). Shift setup at SS
stayed at +4.78 ns in all three, and the chains at 2,666 to 2,672 flops.

The [frozen] exceptions
-----------------------

``scripts/eco_frozen.py`` writes ``signoff/rae_eco1_frozen.toml``, which
``signoff/rae_eco1.toml`` includes, from the ECO's own records: the cells
that the ECO stage and the fix rounds added and removed (their reports), the
released layout's final netlist, where the ECO starts, and the ECO's final
netlist. It lists, with a comment giving each group's reason:

* placement: the released cells that the edits left without load, which the
  ECO removed (5,792 in attempt 13);
* logic: every endpoint whose logic differs from the released layout's, by a
  structural signature that sizes, buffers, inverter pairs and swaps of like
  pins leave alone, as [frozen] logic allows: register and macro inputs, each
  register's clock through its gates' enables, and output ports (10,898), and
  the 512 new registers;
* clock tree: the 80 new clock gates, the 111 clock buffers that the stage
  made, and the 512 new registers they clock.

A first version counted only the endpoints whose cones read a new cell, with
clock gates as endpoints of their own. On attempt 10, ``signoff run
--only frozen`` then still failed: 8,258 logic changes were left, and the
1,255 clock gates of the list matched no change. The check counts a register
whose clock gate's enable changed as changed, and no gate on its own; with
the clock taken into each register's logic the list matched exactly, and the
run on attempt 10 passed::

    PASS  frozen       8 of 8 items passed, 1017 s
            note: placement: frozen.except allows 5793 changes
            note: logic: frozen.except allows 11410 changes
            note: clock_tree: frozen.except allows 703 changes

``make eco1_frozen ECO=eco1`` writes the list afresh after every ECO run and
fails when the committed copy differs; with one line taken out of the
committed copy it failed (``eco1_frozen: signoff/rae_eco1_frozen.toml is not
this ECO run's``).

Floorplan and scan checks on the ECO's DEF
------------------------------------------

The ECO has no placement stage of its own, so ``make check_floorplan
ECO=eco1`` reads its routed DEF (``--routed-max``): utilization without fill
and decap is bounded by the new cells' placement density (72%), and the
placement blockages, which guide placement alone, are not held (the released
final DEF has two mirrored macros 16 nm east of their blockages, where the
route stage put their pins on the tracks). Lockups are held to their flop's
clock root, since the tree gives a lockup and the flop before it different
leaf nets. On attempt 13 it passed with ``8 chains of 2666 to 2672 flops,
21370 in all`` and 70.3% utilization. ``make check_floorplan_unbalanced
ECO=eco1`` moves 200 flops of chain 0 to the head of chain 1 in a copy of the
DEF (``tests/faults/unbalance_chains.py``) and passes only when the check
fails on it; it did::

    check_floorplan: FAIL chains are unbalanced: [2472, 2872, 2672, 2672, 2672, 2672, 2672, 2666]

The ECO's stitch record (``5_4_eco1_scan.log``) feeds the scan shift run on
the final netlist (``scan_shift_final``).

First sign-off of the ECO level (attempt 13)
--------------------------------------------

``make signoff ECO=eco1 SIGNOFF_ARGS=--record`` ran on attempt 13 from commit
c5bd218, with 6 sign-off jobs, and ended ``signoff of rae_eco1: 13 passed, 5
failed``::

    PASS  final  7 s
    PASS  eco1_eqcheck_edits  17 s
    PASS  eco1_frozen  9 s
    PASS  check_floorplan_unbalanced  36 s
    PASS  check_floorplan  17 s
    PASS  views  117 s
    FAIL  check_power_sources  11 s
    FAIL  signoff-run  8949 s
    FAIL  check_clock_layers  26 s
    PASS  netlist_figures  9 s
    FAIL  layout_figures  7 s
    FAIL  cell_census  14 s
    PASS  timing_triage  8 s
    PASS  idle_power  826 s
    PASS  fourstate  1 s
    PASS  gate_idle  1 s
    PASS  response_hold  3 s
    PASS  scan_shift_final  11 s

``check_power_sources`` failed on the generator's header alone, which names
the DEF read; the feed points were the same. The check now leaves that line
out (commit 87fdc85) and passed on the same DEF, and on a copy with one
coordinate changed it failed. The sign-off command's checks:

=============== ======= ================================================================
check           result  what it said
=============== ======= ================================================================
lock, size,     pass
placement,
structure,
grid, design,
macros, lvs
frozen          pass    8 of 8; the exceptions allow 5,792 placement, 11,410 logic and
                        703 clock-tree changes
equiv, rtl      pass    with ``scan_en`` and ``scan_mode`` at 0; 7 of 66,022 compare
                        points of the RTL check rest on 20,000 random cycles
crossings       fail    132 crossings with no entry: ``rst_n`` to ``u_payload.free_q``
                        and ``u_firmware_table.ready`` (clk), in ``func`` and
                        ``func_aged``
coverage,       pass    16 of 16 bench items; mutants' survivors 18, 19 and 106, as
bench, mutants          released
electrical      pass    25 of 25
parasitics      fail    1,397 of 92,389 loaded nets have no or partial parasitics,
                        among them every new leaf net
slack, corners  pass    72 of 72 and 17 of 17, but on parasitics that miss those nets
power, ir       error   the parasitics do not fit the layout (net
                        ``u_active_windows/window\[242\]$_DFFE_PP_`` not found)
routing, drc,   pass    
gatesim
=============== ======= ================================================================

The sign-off run ended ``SIGNOFF FAIL rae_eco1 (not signed off): 25 passed;
failed: crossings, power, ir, parasitics``. Its recorded figures (not
committed, since the layout is to change) gave setup +35.6 ps and hold
+3.4 ps, on parasitics that missed the nets of the new registers, 16,223.6
um2 of cells (15,083 released) and 683,734 um of wire (566,744). The own
steps that failed besides the sign-off run:

* ``check_clock_layers``: 36 segments of new gated nets off M6 and M7, short
  M4 and M5 jogs of the nets from a new gate to its clock buffer, now that the
  buffer sits halfway to its registers (attempt 5, with the buffer at its
  gate, passed);
* ``layout_figures``: skew of ``clk`` 202.0 ps at SS in ``func_aged``
  (limit 100), insertion 338.5 ps mean and 502.6 ps latest (released 56.5 ps
  and 331.6 ps): the new gated subtrees, with a branch buffer, a leaf buffer,
  the gate and its clock buffer below the released feed net, clock their
  registers up to 170 ps after the released ones;
* ``cell_census``: 10,156 added cells in no class, the ECO's copies, gates,
  clock buffers and registers, for which the census had no class; commits
  f1248c1 and 46f669d add them and list the released stages before the ECO's.

The scan shift through the ECO's routed netlist passed on every chain::

    chain 0: 2672 flops, true, 5352 bits checked, 0 wrong, 0 known before the length
    chain 7: 2666 flops, true, 5358 bits checked, 0 wrong, 0 known before the length

and the idle power check gave 2.32% of full load for the standard cells
(23.131 against 0.536 mW; released 2.24%).

========================================= ================= =================
figure                                    rae (release 1.1) ECO attempt 13
========================================= ================= =================
setup at SS, aged and fresh (flow)        +104.1, +127.4 ps +16.2, +61.7 ps
hold at FF, aged and fresh (flow)         +8.3, +9.7 ps     +9.8, +11.2 ps
window counter update group, setup        +161.7 ps         +23.2 ps
clock skew, insertion mean at SS          56.5, 331.6 ps    202.0, 338.5 ps
utilization                               66.1%             70.3%
cells in the final report                 80,937            90,745
chains                                    2,602 to 2,608    2,666 to 2,672
idle over full load, standard cells       2.24%             2.32%
========================================= ================= =================

The released figures are those of the release 1.1 run; drop and full-load
power of the ECO were not measured (``power`` and ``ir`` could not run).

Two faults of the ECO cause the failed sign-off checks:

* The ECO created its 512 new registers with plain brackets in their names,
  where the database keeps the released cells' brackets escaped. The DEF then
  wrote them unescaped, sign-off's extraction named them with escapes, and its
  reader found neither the instances nor their nets: every net that touches a
  new register lost its parasitics, and power and drop could not run.
* ``flow/eco1_exact.txt`` copies the payload free list and the firmware
  table's ready flags whole from the patched synthesis, back to registers and
  ports, and that synthesis built the reset selection as
  ``(rst_n | !scan_mode & q) & (scan_mode | !scan_mode & q)``. With
  ``scan_mode`` at 0 this is ``q``, the synchronised reset, but ``rst_n``
  still reaches the 132 registers through ``OR2``, which the structural
  crossing check counts. The released netlist selects with an ``AO32`` whose
  ``scan_mode`` input blocks ``rst_n``.

Attempt 14: the two faults mended
---------------------------------

Commits b707efd and aad1236 mend both (run table row eco1-attempt-14):

* ``flow/eco1.tcl`` stores new instances with escaped brackets, as the
  released cells are; a lookup by either form finds them.
* ``scripts/eco_edits.py`` lets a whole copy take a released net whose cone
  reads a raw reset (``rst_n``, ``hresetn``) and at most ten registers and
  ports, when both give the same function on every value of those leaves,
  tried in full. Seven reset selections are taken; the copied gates fall from
  9,894 to 9,878, and ``make eco1_eqcheck_edits`` proves the new edits
  (``Verdict: EQUIVALENT (exit 0)``).
* ``flow/eco1_fix.tcl``'s setup repair sizes only: in a trial its buffers had
  taken a round from -88.3 to -447.8 ps.

These change the ECO's placement, and from the new start the fix rounds no
longer converge. In the trial of the committed state the ECO stage left
setup at -26.1 ps and 124 slew and load misses on extracted wires, and the
three rounds ended at -124.0, -146.5 and -190.1 ps with 46 misses left;
design repair strung buffers along the new entries' long nets (ten in a row
after ``u_active_windows/count[78]``). With the names mended alone, on
attempt 13's edits, the ECO stage came out differently (hold repair 1,582
against 2,105) and the rounds ended at -311.0 ps. A trial that repaired on
global routes in the ECO stage ended the stage at -318.8 ps. Attempt 13 met
timing by chance of its placement, not by a margin that survives a change.

Not yet run
-----------

The clock paths of attempt 13 show where the skew comes from. A released
register of the table behind its gate sits 11 cells below the clock port
(``clkbuf_0__12246_``, leaf buffer, gate, clock buffer); a new one sits 14
below, since its gate hangs from a branch and a leaf buffer on the net of
``clock_trunk_split_20``, two trunk splits deeper than the released gates'
feed::

    u_active_windows/window[100]  11  clkbuf_0__12246_ > clkbuf_leaf_0__12246_ > clockgate$_74 > clkbuf
    u_active_windows/window[242]  14  clkbuf_0__12246_ > split_19 > split_20 > eco1_clk_branch_2 > eco1_clk_leaf_4 > eco1_gate_28 > clkbuf

New gates fed from the net that feeds the released gates' leaf buffers, one
leaf buffer each group and no branch buffer, would sit at the released depth.

The ECO's timing closure after the mends is open, and so are the clock skew
of its new subtrees and the trunk layers of its gated nets: the new entries' logic is
placed far from its loads in a core at 70% use, and repair on estimates does
not see what the long nets cost. The next attempt has to reach the flow's
repair with nets that extraction agrees with, for instance by placing the new
entries' cells next to the released table's. Sign-off of the ECO level after
the mends, the before-and-after table against ``rae`` and the release 1.2 run
have not been run.

Superseded by a layout of its own
---------------------------------

Four faults of the RTL were mended after these attempts (see the release 1.2
record), so release 1.0's routed database no longer holds the released RTL,
and ``rae`` itself got a new layout. ``rae_eco1`` is now laid out from the
patched copy through ``rae``'s stages and floorplan scripts, with no
[frozen] table. The ECO's scripts and its frozen list stay in the tree,
outside the build and CI, and run at commit 0431e15.

The ``frozen`` results above do not show that released logic was kept. Its
logic exceptions were written by ``scripts/eco_frozen.py`` from the ECO's own
final netlist, and ``make eco1_frozen`` only compared that list with a fresh
one, so the logic item could not fail whatever the ECO did to released logic.
Only its placement and clock-tree items judged the ECO. A list written from
the ECO's inputs before it runs (the changed endpoints of the two syntheses,
the groups copied whole and their cut points, the registers behind changed
gate enables and the restitch plan) would be needed to judge logic, and none
was written, since the ECO no longer builds any level.
