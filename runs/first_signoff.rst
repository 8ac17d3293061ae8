First full sign-off
===================

``signoff run signoff/rae.toml`` ran on the first routed database (see the
first routed run), with the RTL and constraints of that hour. It ended
SIGNOFF FAIL with 17 checks passed.

Commit: not recorded. The run read the work tree as it stood before commit
07f8ddb, which records it, so its figures belong to no single commit.

Passed: lock, design, bench (12 runs), coverage, mutants, size, placement,
macros, grid, routing (no router markers), drc, lvs, corners, electrical,
clocks, sdc, goals. Not applicable: frozen, antenna, rebuilt, levels,
faults.

=============================== ======================================
figure                          value
=============================== ======================================
setup slack, worst mode         +113.1 ps
hold slack, functional modes    +3.0 ps (FF, ``func_aged``)
hold slack, shift modes         -209.3 ps
clock skew                      46.7 ps
clock latency                   310 ps
synthesized cells               57,022 (logic cells 56,487)
placed cells                    93,144
die                             146.9 x 190.6 um
utilization                     69.7%
throughput goal                 100.8% (504 beats per kcycle, 2 lanes)
=============================== ======================================

Failures and their causes:

- gatesim, equiv, rtl, structure, crossings, power, ir: the routed netlist
  could not be read, because the tree hook gave each split trunk buffer and
  its net one name (``clock_trunk_split_0``). The same 80 nets had no
  parasitics. The hook now names the nets apart; the routed run has not been
  repeated since.
- slack, shift modes only: 46 hold misses on the control port's request data
  crossing from ``hclk`` to ``clk`` (-0.21 ns), which the shift modes timed
  because both clocks come from one source there, and output hold at
  ``scan_out[7]`` (-84 ps), whose chain ends on an ``hclk`` flop.
- constrained and exceptions: the resets and ``scan_out[7]`` were timed for
  setup with hold cut, and three exceptions had no comment beside them.

The constraints now bound the resets in shift as in function, cut hold only
on the ``hclk`` to ``clk`` register crossings in shift, and give each
exception its own reason. The early sign-off then passed all items in all
four modes. ``scan_out[7]``'s hold and shift-mode hold repair remain.
