Trial synthesis of both lane counts
===================================

The first synthesis of the whole engine ran at the slow corner in LVT with the
hierarchy kept, registers kept by name and clock gates inferred from register
enables. The RTL was the first complete snapshot of every unit.

========================= ============= ============= ===========
figure                    LANES = 4     LANES = 2     estimate
========================= ============= ============= ===========
cells                     66,301        57,607        about 50,000
registers                 21,263        20,469
cell area, um2            11,409        10,487        8,300 with scan
scan flops added, um2     1,552         1,511
========================= ============= ============= ===========

Cells per unit:

=================== ========= =========
unit                LANES = 4 LANES = 2
=================== ========= =========
ALU lanes           16,777    9,534
top-level glue      7,642     6,643
write-back          7,114     7,100
message table       5,605     5,559
hazard unit         4,793     4,792
retry fence         4,364     4,118
read tracker        3,229     3,236
payload buffer      2,731     2,720
ingress             2,323     2,323
firmware table      2,006     1,983
active windows      1,945     1,891
event queue         1,710     1,676
registers           1,257     1,190
read issue          1,127     1,178
window pipe         1,055     1,055
matcher             1,044     1,043
line decision       1,040     1,039
AHB port            454       445
=================== ========= =========

Synthesis optimises across module borders, so some cells land in the top and
the per-unit counts are approximate.

Decision
--------

Two lanes come nearest the estimate of 50,000 cells, so ``LANES`` is 2 and
the engine takes one beat every two cycles. Both counts are above the
estimate because the register files that the plan keeps in flops (read
tracker, message table, write queue, fence) hold about 12,000 of the 20,500
registers. The specification carries the corrected estimate, and nothing was
padded or cut.
