Four-lane trial synthesis and placement
=======================================

The first synthesis of ``rae_lanes4`` ran on the RTL of commit 0d9080c, in
which the message table has 64 entries and the active-window table 32 at four
lanes. Floorplan and placement ran with the scripts of commit d088476, the
released block's scripts with the lane count as a parameter. The core was
sized from the four-lane netlist at 54% and 1.3:1, since the derivative's
outline is fixed only at its own RTL freeze. Timing is at SS in ``func_aged``
with scan flops, clock gates, OCV, aging and uncertainty in, at 1.25 ns and
with ideal clocks.

Synthesis
---------

========================= ============= ============= ===========
figure                    LANES = 4     LANES = 2     estimate
========================= ============= ============= ===========
cells                     78,280        57,083        about 50,000
registers                 26,958        20,858
cell area, um2            13,939        10,368
scan flops added, um2     1,967         1,522
========================= ============= ============= ===========

The two-lane netlist of the same commit is byte-identical to release 1.0's
rebuilt synthesis and was proved equal to it register by register
(``make eqcheck_release``). The four-lane count misses the estimate of
50,000 cells by 57%. It is reported as it is, and nothing was padded or cut.

Cells and cell area per unit, from the floorplan script's count:

=================== ========= ============ ========= ============
unit                LANES = 4 area um2     LANES = 2 area um2
=================== ========= ============ ========= ============
ALU lanes           16,687    2,277        9,389     1,330
write-back          11,727    2,361        9,032     1,815
message table       10,945    2,632        5,556     1,323
hazard unit         4,965     807          4,695     782
top-level glue      4,846     523          3,911     433
active windows      4,194     663          1,983     322
retry fence         3,977     619          3,897     632
read tracker        3,403     922          3,263     884
payload buffer      2,916     374          2,773     365
event queue         2,874     489          1,737     331
ingress             2,444     453          2,457     454
firmware table      2,006     433          1,976     432
read issue          1,856     273          1,106     166
matcher             1,479     372          1,462     370
registers           1,280     191          1,194     183
window pipe         1,090     185          1,076     184
line decision       1,059     280          1,052     279
AHB port            434       74           439       74
=================== ========= ============ ========= ============

The lanes, the doubled message table and active-window table, and the
deeper write queue of four lanes add 21,200 cells. The event queue and read
issue have the same RTL at both counts and grow only from synthesis sizing
for the faster traffic around them.

Placement
---------

========================================= ==================
figure                                    LANES = 4
========================================= ==================
core (um)                                 163.296 x 212.490
die (um)                                  165.456 x 214.650
utilization at floorplan, after placement 53.9%, 59%
WNS, TNS after repair (ps)                0, 0
worst setup slack (ps)                    +62.7
failing endpoints                         0
scan chains                               8 x 3,368-3,370
========================================= ==================

Placed setup met the period with 62.7 ps to spare, inside the 5% (62.5 ps)
asked of the trial, so no RTL change was needed for timing. Worst setup slack
by unit after legalization:

==================== ======== ====== =================================================
unit                 slack ps levels path
==================== ======== ====== =================================================
ALU lanes            +62.7    33     FP64 adder stage 1 shift to stage 2 sum
top-level glue       +73.3    14     event queue head to ``evt_data``
hazard unit          +81.9    14     ``mem_wr_req_ready`` to the wait-list search key
write-back           +100.6   26     tracker entry to the chunk address
event queue          +107.5   28     message-table head to a queue entry
read issue           +115.8   27     issue descriptor to the read address
ingress              +136.2   21     header to the chunk register
message table        +154.7   25     active-window valid to a beat count
==================== ======== ====== =================================================

The core is 34,699 um2, 27% more than the released block's 27,235 um2,
against the 6 to 7% that the plan reckoned before the tables grew. The
tables and the write queue account for the difference.
