Second full sign-off
====================

``signoff run signoff/rae.toml --record`` ran on the second routed run (M6 to
M9 straps at 21.6 um) with an empty pending list. It ended SIGNOFF FAIL with
25 checks passed and three failed: equiv, rtl and ir.

Commit: not recorded. The run read the work tree as it stood before commit
8afb27c, which records it, so its figures belong to no single commit.

=============================== ======================================
figure                          value
=============================== ======================================
setup slack, worst mode         +147.1 ps
hold slack, worst mode          +5.7 ps
lines and branches covered      99.7% and 98.9%
mutants caught                  93.3% of all, 95.0% in control logic
synthesized cells               57,073 (logic cells 56,429)
placed cells                    91,890
utilization                     67.8%
wire length                     589 mm, 876,472 vias
power (workload, TT)            78.9 mW, 56.6 mW of it in the macros
=============================== ======================================

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24, which
closes the gate-level part of review finding R7), size, structure,
crossings (9 of 9), placement, macros, grid, routing, drc, lvs, corners,
parasitics, slack (72 of 72, all four modes at SS, TT and FF), clocks,
electrical, sdc, constrained, exceptions, power, goals.

Failures and what followed::

    FAIL  equiv   fail registers: 20858 of 20861 registers' next states differ from the synthesised netlist
    FAIL  rtl     fail outputs: 8 of 457 outputs differ from the RTL: scan_out[0], scan_out[1], ...
    FAIL  ir      fail drop/VDD: 15.648 % (at most 2.5), 110 mV at u_hazard/g_bank[2].u_bank/u_sram/u_macro

- equiv and rtl compared the scan outputs and the registers through their
  scan muxes, since no ``[[inserted]]`` entry held ``scan_en`` and
  ``scan_mode``. The configuration now holds both at 0 and names the scan
  ports.
- ir: see the static drop trials. The SRAMs carried the kit view's clock
  energy on top of the specified 1.5 mW, each bump fed one point, and the
  upper mesh was too sparse.
