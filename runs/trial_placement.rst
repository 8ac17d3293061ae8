Trial placement at 1.25 ns
==========================

Both lane counts went through floorplan, scan swap, global placement, scan
stitching, timing-driven placement, repair and legalization on the designed
floorplan, at 1.25 ns. Timing is at SS in ``func_aged`` with scan flops,
clock gates, OCV, aging and uncertainty in, and ideal clocks.

======================================= ================ ================
figure                                  LANES = 4        LANES = 2
======================================= ================ ================
die (um)                                152.06 x 197.10  147.42 x 191.16
utilization at floorplan, after place   54.0%, 61.5%     54.0%, 61.8%
WNS, TNS after global placement (ps)    -8.2, -11.6      +51.7, 0
WNS, TNS after repair (ps)              -24.9, -94.2     +49.9, 0
failing endpoints                       11               0
scan chains                             8 x 2,657-2,658  8 x 2,585-2,588
flops behind a clock gate               99.5%            99.5%
SLVT share of cells                     6-7%             6-7%
======================================= ================ ================

With four lanes every failing endpoint is one path: ``mem_wr_req_ready`` to
the beat counters of the message table, 21 to 26 levels, 9 to 11 of them
logic, inside the 590 ps that the port budget leaves. The write accept feeds
the count update in the same cycle. With two lanes the same path passes
with little margin. The next tightest paths were the read response valid into
the read tracker count (+35 to +50 ps), the write queue head to the memory
write data outputs (+68 to +86 ps) and stage 2 of the FP64 adder (+78 ps).

Fix
---

The write accept is to be registered before the counters, and the write
request outputs taken straight from a register at the east edge. These are RTL
changes, made before the next placement.
