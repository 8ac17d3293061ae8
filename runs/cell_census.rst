Cell census and the two flow fixes it led to
============================================

Synthesis gives 57,083 instances (57,073 cells and the ten SRAMs), and the
routed block of the third sign-off had 91,809 placed cells besides its taps
and macros. ``make cell_census`` lists the instances of nine stage databases
and sorts every cell by the step that added it and by the name or master
that step gives it (``scripts/cell_census.py``). The tables below are from
its runs on two routed layouts of ``LANES`` = 2 in the work tree: the flow as
signed off in the third sign-off (commit 3526da0), and the flow of commit
af47b01. Cell areas leave out the SRAMs (2,809.0 um2) and count the taps
(116.7 um2) only where the class says so.

Before: the flow of the third sign-off
--------------------------------------

=============================================== ======= ==========
class (step that added it)                      cells   area um2
=============================================== ======= ==========
synthesized netlist                             54,565  11,760.5
buffers kept from timing-driven placement       18,556   1,843.4
hold buffers (tree stage and global route)       9,749     775.5
clock tree                                       5,904     895.9
taps and row ends                                3,996     116.7
port buffers                                     1,047      83.9
logic rebuilt by setup repair                      918      98.4
buffers of design repair (slew, load, fanout)      561      54.6
tie cells                                          508      22.2
scan lockup latch                                    1       0.2
=============================================== ======= ==========

Global placement added 20,779 buffers (1,948 um2, named ``rebuffer*``) and
took out 1,627 of synthesis' cells; 18,556 of them were still there at the
end, and the setup repair after the tree took out 3,658 more and put in
1,435 of its own. These came from the repair passes that timing-driven
placement runs while it spreads the cells, for the limits of slew, load and
fanout and for timing, whose buffers the placer kept from an overflow of
0.3 on. The placement met timing with +107 ps at that point, so
the buffers had no cause in the timing.

The clock tree had 5,793 buffers on ``clk`` for 20,765 sinks, with leaves
that drove three or four registers (fanout 3 for 2,916 leaves and 4 for
1,515). Behind each of the 2,934 clock gates the tree builder starts a tree
of its own from the root buffer, which was ``BUFx24``; 650 of them stood in
the layout, most right behind an ``ICGx1``.

Trials, judged at global route
------------------------------

Each trial ran from synthesis to global route in a build of its own at 4
threads. The first runs (from the files of commit 6f737cc) were judged on the
stage report's setup figure, which then gave the first path group's worst
only; the same four layouts were built again from commit 7831596, whose
report takes the worst over every group, and the table gives those figures
(the cell counts came out the same). Setup is at SS and hold at FF in
``func_aged``. Each is repeated by ``make global_route FLOW_VARIANT=NAME
FLOW_CORES=4 FLOW_ARGS="..."`` with, in the order of the table,
``GPL_KEEP_OVERFLOW=1 CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L``,
``CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L``, ``GPL_KEEP_OVERFLOW=1`` and nothing.

=============================== ======== ========= ====== ============ =================
trial                           cells    setup     hold   clock cells  clock transition
=============================== ======== ========= ====== ============ =================
flow of the third sign-off      91,819   +77.0     +10.0  5,812        44.5 ps
placement keeps no repair       83,482   +95.8     +10.0  4,003        44.8 ps
root buffer ``BUFx12f``         89,632   +128.4    +10.0  3,489        47.2 ps (4 pins)
both                            80,937   +98.1     +10.0  3,449        44.7 ps
=============================== ======== ========= ====== ============ =================

Cell counts here are the flow report's, which leaves out taps but counts the
macros. The worst setup path of each is a clock gating check at a coarse
gate's enable (``u_icg_issue`` in the first, ``u_icg_hazard`` in the last).
A further trial with a quarter of the default price of period for the
router's repairs (the setting is named in the tools notes) gave the same
cell counts, clock figures and slack as the first, so that price was not
what bought the buffers. With
placement keeping no repair, design repair after placement put in 9,788
buffers for 5,952 slew and 92 load violations of the 75 ps data transition at
SS, about half of what placement had kept. The tree builder then used
``BUFx24`` on 2,598 gated trees, which the BUFx12f root ends; alone, the
BUFx12f root left four clock pins over 45 ps. Both changes together went into
the flow (``GPL_KEEP_OVERFLOW = 0`` in ``flow/config.mk``,
``CTS_ROOT_BUFFER`` in ``flow/layout.mk``), and the same build at the flow's 8
threads gave the same global route to the cell.

After: the flow of commit af47b01
---------------------------------

=============================================== ======= ==========
class (step that added it)                      cells   area um2
=============================================== ======= ==========
synthesized netlist                             56,293  11,896.1
buffers of design repair (slew, load, fanout)   10,291   1,413.0
hold buffers (tree stage and global route)       8,985     727.2
taps and row ends                                3,996     116.7
clock tree                                       3,549     904.9
port buffers                                     1,149     105.9
tie cells                                          508      22.2
logic rebuilt by setup repair                      151      13.3
scan lockup latch                                    1       0.2
=============================================== ======= ==========

The routed block has 80,927 placed cells against 91,809 (-10,882) and
15,083 um2 of cell area without taps against 15,535 (-2.9%). The flow's
final report (commit 7831596, same layout to the byte as af47b01's) gives
setup +104.8 ps at SS in ``func_aged`` and +128.2 ps in ``func``, hold
+8.6 ps aged and +10.0 ps fresh at FF, clock transition 39.9 ps at worst, no
global-route overflow and no marker after detailed routing. The worst setup
path is the clock gating check of ``u_icg_hazard`` from ``mem_wr_req_ready``.
Sign-off of the layout before gave setup +127.0 ps and hold +4.7 ps aged
(third sign-off); of this one, +104.1 ps and +8.3 ps (fourth sign-off), so
the change cost 23 ps of setup at a coarse gate's enable and gave 3.6 ps of
aged hold, with both limits met.

Causes of the classes that remain
---------------------------------

- Design repair, 10,291 buffers: the long-life limit of 75 ps on data
  transition at SS. Repair after placement found 5,952 nets over it (and 92
  over their load limit). By the net each buffer tree hangs from: 3,131
  buffers on 123 nets of more than 64 sinks, among them ``scan_en`` (1,760
  buffers for 23,804 pins), the core reset (140 on two nets of 514 and 690
  pins) and the selects and enables of the write-back's 256-bit data (26 to
  30 each); 2,565 on 1,440 nets of 9 to 64 sinks; and 4,092 on 3,619 nets of
  one to eight sinks, where a small driver and its wire miss 75 ps at SS.
- Hold buffers, 8,985: hold at FF with the aged capture clock of the
  ``*_aged`` modes, 10 ps of hold uncertainty and the flow's 10 ps margin,
  against clock-to-output times of 15 to 20 ps. 5,391 (before) ended at flop
  D pins, 1,903 on scan paths and 1,363 at SRAM inputs, which want 50 ps of
  hold.
- Clock tree, 3,549 cells: 2,934 gated trees under the 45 ps clock
  transition limit, with leaves of six or seven registers.
- Port buffers, 1,149: one a port, so that every pin of the block has a known
  load and drive for the integrator.
- Taps and row ends, 3,996: the kit's tap rule on every row.

The sign-off margins stay as they were: 35 ps setup and 10 ps hold
uncertainty, the long-life derates, 5 ps setup and 10 ps hold margin in the
flow.
