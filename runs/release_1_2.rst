Release 1.2 runs: four engine faults mended, new layouts
========================================================

Four faults of the RTL broke rules of the interface specification. They are
mended in ``rtl/``, from which all three levels are built, so every level got
a new layout from its unchanged floorplan scripts, outline and pin plan. This
record covers the faults and their tests, the new layouts and the sign-off of
each level on them. The first layouts were made from commit 7db0658 on 6
layout threads each, and the runs that closed the other two levels from
commits 4adc01c (8 threads for ``rae_lanes4``, 4 for ``rae_eco1``) and
0d06432 (4 threads, the four-lane ECO stage and final report).

Faults and tests
----------------

Each fault has a phase in the bench that failed on the RTL before the mend, at
both lane counts, and passes after it. Sign-off allows at most 12 bench runs,
so each phase is the last of an existing run and starts from a reset of both
domains, after the run's own phases.

* Refused messages behind a full wait list (Ingwiller-RAE interface, Message
  handling). The lines of a refused message passed the hazard decision as
  drops, and the decision waited for wait-list room for drops too. Run
  ``conflict``, which failed with "ADD to the unposted window 2 with 16
  wait-list entries in use: expected EVT_RETRY within 50 cycles, saw no event".
  The hazard unit no longer makes drops wait for room.
* The end of a stall. The matcher held a stalled message until every table and
  queue had room. Run ``firmware``, whose stall phase failed with "64 one-beat
  ADDs beside four held firmware operations: expected all to finish within 4000
  cycles, saw 32 finish" (128 and 64 at four lanes). The matcher now records
  what the stalled message needs, and a refused message waits only for room for
  its event.
* Retirement behind a held line. The message table retired only its oldest
  entry, so an operation waiting behind a held firmware operation kept every
  later one in flight. Run ``firmware``, which failed with "ADD to window 5
  written back while an unrelated FADD32 is held: expected EVT_DONE within 100
  cycles, saw no event". The table now retires entries in any order and keeps
  the event order of messages on a common line by counting earlier overlapping
  entries (Ingwiller-RAE specification, Message table). The same phase checks
  that a one-line ADD on the first line of a two-line ADD, whose second line
  waits behind a held FMUL, gets DONE after it.
* The control port after ``hresetn``. A transfer whose address phase came in
  the first two or three ``hclk`` cycles after the release got OKAY and was
  dropped. Run ``reset_fabric``, whose AHB master now starts in the first
  cycle after the release, failed with "first access after hresetn: WIN_INDEX
  read AHB_OKAY 0x00000000, expected 0x00000032", and its new phase with
  "WIN_INDEX write of 0x80 sampled at hclk edge 1 after hresetn rose 0.010 ns
  after an edge: expected OKAY with WIN_INDEX 0x80 after it, or ERROR with 0x20
  kept; saw AHB_OKAY and WIN_INDEX 0x00000020". The port now keeps such an
  address phase, with wait states, until its synchronised reset ends. The AHB
  unit bench also starts in the first cycle after the release, and its check
  that ``hreadyout`` stays high during the fabric reset now applies only when
  no transfer is in its data phase, since the mend must insert wait states
  there.

With the mends, sign-off's bench passed 16 of 16 items at both lane counts
(``signoff run --only lock,design,bench`` on the integrated RTL), and the
seven planted review faults still applied to the mended RTL.

New layouts
-----------

Each level was laid out from a clean build folder with ``make final``
(``LANES=4`` and ``ECO=eco1`` for the other two), side by side on 6, 6 and 3
threads. The floorplan script keeps each frozen core. Figures are from the
flow's final reports at SS (setup) and FF (hold).

=============================== ================ ================ ================
figure                          ``rae``          ``rae_eco1``     ``rae_lanes4``
=============================== ================ ================ ================
synthesized cells               65,753           68,434           94,655
starting utilization            58.0%            59.6%            60.1%
stage reached                   GDS              GDS              global route
setup, aged and fresh           +114.9, +149.3   +112.3, +142.1   +69.7 (global
                                ps               ps               route, aged)
hold, aged and fresh            +9.2, +10.7 ps   +7.5, +10.3 ps   --
worst clock slew                41.1 ps          42.6 ps          --
cells in the final report       101,452          105,066          --
utilization after routing       73.3%            74.9%            73.8% (global
                                                                  route)
router markers                  0                2 (M5 spacing)   --
=============================== ================ ================ ================

Against release 1.1's ``rae`` (80,927 placed cells, 66.1% routed, +104.1 ps
and +8.3 ps), the block is 25% larger in cells. The census of the new layout
gives 64,020 synthesized cells and 11,897 buffers of timing repair after the
clock tree (886 um2), most of them on the message table's compare and retire
nets, which fan out to every entry.

Two layouts did not close on that run, and routed utilization misses the
specification's own target of 72% at most (73.3% for ``rae``, 74.9% for
``rae_eco1``), so the ``layout_figures`` step fails on it. The target stays.

* ``rae_lanes4`` was stopped before detailed routing by the project's route
  gate. Global routing of the whole design had left one gcell edge on M3 one
  track over its adjusted capacity (free tracks remained), at (60.4, 196.7) um
  in the message table's cells. The gate read only that route.
* ``rae_eco1`` kept two M5 end-of-line markers after routing. The ECO stage
  rerouted their nets and left them. A partial sign-off (``signoff run
  signoff/rae_eco1.toml --only slack,electrical,routing`` on commit 7b34db5)
  passed ``slack`` (78 of 78, setup +122.1 ps aged at SS, hold +8.1 ps at FF)
  and ``electrical``, and failed ``routing`` on three M5 end-of-line keep-out
  markers between two nets at the west pin edge of hazard bank 0's SRAM
  (72.24 to 72.26 um, 13.696 um).

Closing ``rae_eco1`` and ``rae_lanes4``
---------------------------------------

The four-lane route gate first. The flow routes the whole design once at the
global route stage, then again incrementally after each repair, and the
detailed router follows the guides of the last route. In the four-lane log the
route after design repair still reported the edge, and the route after hold
repair, which moved the nets through it, reported no overflow. The gate now
judges the last route (commit 214c24a) and has unit tests with
six bad logs. On the unchanged global route it printed ``route start:
overflow 0 in the last of 4 global routes (full 1, incremental 1,
incremental 0, incremental 0), setup at the slow corner 69.7 ps``, and
``rae_lanes4`` then routed with no marker.

Its final report had one clock pin over the 45 ps limit, 76.6 ps at SS at
the input of payload SRAM 3's pin buffer (``sram_clock_buffer_7``). The branch
buffer that feeds it stands beside the parent of the leaf buffer nearest the
SRAM, which lies 152 um of trunk away at four lanes. The ECO stage now takes
cell edits for this level (``flow/lanes4_eco_edits.tcl``, commit 0d06432):
one BUFx24 halfway along that route, with both halves on the trunk rule. The
pin then saw 41.2 ps at SS. The SRAM's clock came 7 ps later at FF, so the
hold of its read enable fell from +11.8 to +4.9 ps (aged).

For ``rae_eco1`` a trial on the routed database rerouted the two tied SRAM
inputs (``wdata_in[13]`` and ``[14]``, 144 nm apart on M4) with M5 kept out
beside the pins, and ended with no marker in three seconds. The router's own
clean-up command and a reroute without the keep-out left both markers. The
level now names that finding in ``flow/eco1_route_findings.txt``, which the
ECO stage adds to the clock layer check's findings (commits 4ab7499 and
4adc01c): ``eco: ... nets rerouted 4; markers 2 before, 0 after``.

The ECO stages of ``rae`` are unchanged, and its layout with them.

=============================== ================ ================
figure                          ``rae_eco1``     ``rae_lanes4``
=============================== ================ ================
setup, aged and fresh           +112.3, +143.7   +71.5, +126.7 ps
                                ps
hold, aged and fresh            +6.9, +10.3 ps   +4.0, +8.1 ps
worst clock slew                42.6 ps          41.2 ps
cells in the final report       105,066          135,138
utilization after routing       74.9%            73.8%
router markers after the ECO    0                0
=============================== ================ ================

Sign-off of ``rae``
-------------------

A first ``make release`` on commit 7db0658 ran every own step but stopped the
sign-off command, which refuses to write the record under ``--release``. The
sign-off then ran on its own as ``make signoff-run SIGNOFF_ARGS=--record`` on
commit ad788ba (documents and the cell census apart, the same files), on the
same layout, and wrote ``rae``'s row of ``runs/signoff.csv``::

    SIGNOFF PASS rae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 81 minutes with 8 jobs beside the other two layouts and a landing-check
run. Own steps of the first run: 12 of 15 passed. ``cell_census`` failed on 38
buffers of load repair (``max_cap``) that no class named; with that class added
it passes. ``layout_figures`` fails on routed utilization, 73.3% against the
specification's own target of 72%, with skew 74.2 ps and insertion 341.8 ps
(mean) within theirs. The views' check passed, with clock to output within
8.81 ps at SS and 6.69 ps at FF.

================================ ===================== =====================
figure                           release 1.1           mended RTL
================================ ===================== =====================
verdict                          PASS, 30 passed       PASS, 28 passed (not
                                 (``--release``)       under ``--release``)
setup at SS, aged, fresh         +104.1 ps, +127.4 ps  +124.1 ps, +148.9 ps
hold at FF, aged, fresh          +8.3 ps, +9.7 ps      +8.7 ps, +10.1 ps
shift setup at SS                +4.79 ns              +4.76 ns
slack items                      72 of 72              78 of 78
static drop, VSS and VDD         1.37%, 1.19%          1.41%, 1.03%
power at the workload            37.3 mW               39.1 mW
idle power                       2.24%                 2.40%
synthesized cells                57,073                65,743
placed cells, cell area          80,927, 15,083 um2    101,442, 17,025 um2
utilization, floorplan, routed   54.0%, 66.1%          58.0%, 73.3%
skew, insertion at SS            56.5 ps, 331.6 ps     74.2 ps, 341.8 ps
scan chains                      2,602 to 2,608 flops  2,709 flops each
coverage                         99.7%, 98.9%          99.7%, 99.0%
mutants                          28 of 30, 19 of 20    28 of 30, 19 of 20
================================ ===================== =====================

The mutant survivors are the same three as before (18 and 19, which keep a
coarse clock gate open, and 105, the control port's response load). Slack
items rose from 72 to 78 with the recovery check of the control port's new
flag, which ``hresetn`` resets directly (+1.09 ns at SS).

Sign-off of ``rae_eco1``
------------------------

``make signoff ECO=eco1 SIGNOFF_ARGS=--record`` ran on commit 4adc01c, on the
layout above, with 6 jobs and a landing-check run beside it for part of its
98 minutes, and wrote the level's rows of ``runs/signoff.csv``::

    SIGNOFF PASS rae_eco1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own steps: 14 of 15 passed. ``layout_figures`` fails on routed utilization,
74.9% against the specification's own 72%, with skew 62.7 ps and insertion
343.6 ps (mean, aged) within theirs. The views' check passed, with clock to
output within 8.86 ps at SS and 6.07 ps at FF.

================================ ===================== =====================
figure                           ``rae``               ``rae_eco1``
================================ ===================== =====================
setup at SS, aged, fresh         +124.1 ps, +148.9 ps  +123.0 ps, +144.5 ps
hold at FF, aged, fresh          +8.7 ps, +10.1 ps     +8.3 ps, +9.7 ps
shift setup at SS                +4.76 ns              +4.77 ns
slack items                      78 of 78              78 of 78
static drop (worst rail)         1.41%                 1.36% (9.5 mV)
power at the workload            39.1 mW               38.8 mW
idle power                       2.40%                 2.49%
synthesized cells                65,743                68,424
placed cells, cell area          101,442, 17,025 um2   105,056, 17,463 um2
routed utilization               73.3%                 74.9%
sign-off skew, port skew         67.9 ps, 31.0 ps      54.7 ps, 28.3 ps
scan chains                      2,709 flops each      2,773 flops each
SLVT share, gated flops          2.2%, 99.5%           2.5%, 99.5%
coverage                         99.7%, 99.0%          99.7%, 99.0%
mutants                          28 of 30, 19 of 20    28 of 30, 19 of 20
================================ ===================== =====================

The mutant survivors are the same three as ``rae``'s. Sign-off's ``equiv``
and ``rtl`` checks passed on this layout, which closes the design review's
finding E2. ``rtl`` rests 174 of 68,467 compare points on 20,000 random
cycles, as it does for ``rae``.

Sign-off of ``rae_lanes4``
--------------------------

``make signoff LANES=4 SIGNOFF_ARGS=--record`` ran on commit b565b53 (with
``rae_eco1``'s rows of ``runs/signoff.csv`` not yet committed, so the steps
name it ``b565b53+uncommitted``), on the layout above, with 6 jobs, and wrote
the level's rows of ``runs/signoff.csv``. The sign-off command took 178
minutes, most of it in the timing audits::

    SIGNOFF PASS rae_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own steps: 12 of 15 passed. ``layout_figures`` fails on routed utilization,
73.8% against the specification's own 72%. ``check_clock_layers`` fails on
three M5 pieces of the root trunk ``clknet_0_clk``, 0.024 to 0.128 um long at
(77.87, 59.3) um::

    clknet_0_clk: M5 (77.868 59.280) (77.868 59.408), 0.128 um long, off its cells
    check_clock_layers: FAIL: 3 trunk segments or nets off M6/M7 or the rule

The ECO stage had rerouted that net, with M5 kept out where the router had
first left a jog (78.17 to 78.24 um, 59.93 to 60.16 um), and the new route
jogged on M5 elsewhere. The stage does not check its own result again, and
the failure was seen only in the sign-off's steps. The layout then needs a
further finding and a new sign-off.

``views`` fails on five findings of the timing models, the first such failure
at four lanes:

* Setup at ``evt_ready``: the models read 113.06 ps at SS (aged), where the
  block's own timing gives 120.98 ps, and 4.2 to 4.4 ps low at FF. The
  block's worst path from that port runs through two of the kit's full adders
  (FAx1), once from a CON output to the same cell's SN output. The model
  writer leaves that output-to-output arc out: a timing session on the routed
  database with ``set_disable_timing -from CON -to SN`` on every FAx1 gave the
  block 113.06 ps, the model's figure to the hundredth. The check's 1 ps
  allowance stays, and the models stay optimistic at that port by that much.
* Clock to output at ``evt_data[48]`` and ``evt_data[49]``: 10.36 and 10.31 ps
  early at SS, over the 10 ps allowed, from the wire between the output buffer
  and the pin that the models leave out.

The integration notes tell a chip how to allow for both. The models of the
other two levels agree as before (within 8.86 ps at SS and 6.07 ps at FF for
``rae_eco1``).

The repeater on payload SRAM 3's clock branch made that SRAM's clock later, so
the worst hold of the level is now its read enable from
``u_payload/read_en``: +2.1 ps aged and +5.3 ps fresh at FF
by sign-off's measure (+4.9 and +8.1 ps in the flow's final report, +11.8 ps
aged before the repeater).

================================ ===================== =====================
figure                           release 1.1           mended RTL
================================ ===================== =====================
verdict                          PASS, 30 passed       PASS, 28 passed (not
                                 (``--release``)
setup at SS, aged, fresh         +91.8 ps, +114.0 ps   +82.6 ps, +131.5 ps
hold at FF, aged, fresh          +8.0 ps, +9.5 ps      +2.1 ps, +5.3 ps
slack items                      72 of 72              78 of 78
static drop (worst rail)         1.71%                 1.96% (13.8 mV)
power at the workload            50.0 mW               51.5 mW
synthesized cells                78,270                94,645
placed cells, cell area          119,614, 20,506 um2   135,128, 22,642 um2
routed utilization               67.6%                 73.8%
sign-off skew, port skew         57.6 ps, 33.2 ps      49.2 ps, 15.5 ps
coverage                         99.7%, 98.9%          99.7%, 99.0%
mutants                          28 of 30, 19 of 20    28 of 30, 18 of 20
================================ ===================== =====================

The worst setup path is in lane 2's FP64 adder, from its third stage to the
sum (+82.6 ps), where release 1.1 had +91.8 ps. The mutant check passed
(28 of 30 and 18 of 20 against 26 and 14). Its survivors 17 and 18 are the
two-lane survivors 18 and 19 under other numbers (the window pipe's clock
gate held open, the count of undecided hazard lookups stuck), which change
only power (see Mutant survivors). Survivor 96 is new: a control mutant that
writes the ``slot`` field of every message-table entry at each allocation.
The bench has no test yet that kills it, and it is listed in the README.
``rtl`` rests 392 of 87,631 compare points on 20,000 random cycles, most of them the message table's counts of earlier entries.

Not run
-------

* The release run (``make release``) of any level on the mended RTL, so the
  review faults have not been planted in it.
* The equivalence check against release 1.0's netlist, which now compares two
  different RTLs.

Later layouts
-------------

The layouts in this record missed the routed-utilization target at every
level, and at four lanes the clock layer check and the views' check. Every
level was laid out again from the same RTL with a changed flow, and those
layouts replace the ones above; their sign-offs are in the run record Routed
utilization, clock layers and timing models of release 1.2. The two message-table mutants that
survived the four-lane sign-off above (96 and 105) are caught by new phases of
the bench (see the run record Mutant survivors).

