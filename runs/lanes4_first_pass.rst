First full pass of the four-lane derivative
===========================================

The four-lane engine went from its placed trial (see the four-lane trial
record) through the clock tree, global and detailed routing, fill and GDS
with the released block's layout scripts and settings, unchanged. Sign-off
then ran in every mode and at every corner, followed by the own checks. The
steps ran in this order from commit a0aa56a, with ``LANES=4``. The steps
after ``signoff-run`` ran four hours later from the files of commit 0bc7c2b,
whose bench adds the active-window fill phase and whose floorplan script
freezes the same outline; the layout was not rebuilt::

    STEP_LOGS=build/signoff/lanes4/steps LANES=4 SIGNOFF_JOBS=4 bash scripts/steps.sh \
      final check_power_sources signoff-run check_clock_layers netlist_figures layout_figures \
      cell_census timing_triage idle_power fourstate gate_idle scan_shift_final

The hand-off views were not written in this pass. The layout stages took
about 25 minutes on 8 threads.

Layout
------

================================ ===================== =====================
figure                           four lanes            two lanes (release)
================================ ===================== =====================
setup at SS, ``func_aged``       +76.8 ps              +104.1 ps
setup at SS, ``func``            +123.3 ps             +127.4 ps
hold at FF, aged and fresh       +8.0 ps, +10.5 ps     +8.3 ps, +9.7 ps
shift setup at SS                +4.78 ns              +4.79 ns
global route overflow            0                     0
router DRC markers               20 (see below)        0
placed cells                     123,559               80,927
cell area without taps, macros   21,030 um2            15,083 um2
utilization routed               69.1% (limit 72%)     66.1%
clock skew, insertion at SS      66.0 ps, 356.4 ps     56.5 ps, 331.6 ps
clock transition at SS           43.3 ps (limit 45)    39.9 ps
SLVT share                       1.6%                  2.4%
flops behind clock gates         99.6%                 99.5%
idle power                       1.67% of full load    2.24%
full-load power, standard cells  36.7 mW at TT         22.5 mW
scan chains                      8 x 3,368-3,370       8 x 2,602-2,608
================================ ===================== =====================

Setup slack moved from +62.7 ps at placement to +85.3 ps after the tree,
+64.3 ps at global route and +76.8 ps routed. The census splits the placed
cells into 76,355 synthesized, 16,401 timing-repair buffers, 14,340
design-repair buffers, 9,018 hold buffers and 4,926 clock buffers. The plan
reckoned about 93,000: timing repair and design repair each added about
twice what they added at two lanes, and the tree and the hold buffers scale
with the 27,000 flops.

Timing by path group in ``func_aged`` (``make timing_triage``, the flow's
extracted timing with ``scan_en`` free; slack in ps):

========================================================== ====== ====== =====
path group                                                 ends   setup  hold
========================================================== ====== ====== =====
scan shift and enable                                      57,732 +97.3  +9.0
reset paths                                                161    +102.3 +17.2
clock crossing bounds                                      84     +950.0 none
FP64 alignment and normalization stages                    1,807  +79.8  +11.6
east read data through the lanes to the write data         7,332  +76.8  +8.0
hazard decision into the banks and ``in_ready``            2,069  +116.2 +12.3
window counter update                                      1,862  +122.9 +13.3
header to read request                                     3,523  +112.8 +11.8
other port paths                                           187    +115.2 +10.4
other register to register                                 15,181 +117.2 +13.5
========================================================== ====== ====== =====

The worst setup paths are the payload read data into lane 2's delay line
(+76.8 ps) and the FP64 adder's stage 1 to stage 2 in lane 1 (+79.8 ps). The
worst hold is a memory write data output at FF.

Sign-off
--------

``signoff run signoff/rae_lanes4.toml -j 4`` took 232 minutes and ended::

    SIGNOFF FAIL rae_lanes4 (not signed off): 23 passed; failed: routing, clocks, sdc,
    constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ==========================================
figure                          value
=============================== ==========================================
setup at SS                     +92.8 ps ``func_aged``, +120.3 ps ``func``
hold at FF                      +8.6 ps ``func_aged``, +10.0 ps ``func``
shift modes                     setup +4.79 ns, hold as in function
slack items                     72 of 72
electrical                      25 of 25
static drop                     1.73% (12.1 mV, VSS), 1.48% (10.4 mV,
                                VDD) at 51.6 mW (SRAMs 15.4 mW)
lines and branches covered      99.7% and 98.9%
mutants caught                  27 of 30, 19 of 20
gate-level runs                 24 of 24
throughput                      1,000 beats per kcycle, 100%
die                             35,515 um2
=============================== ==========================================

Failing checks by class:

- routing (the router's own markers): 20 markers on M4, all within 0.1 um of
  the west pin edge of hazard bank 2 (x = 124.47 um). A core M5 supply strap
  of the pitch of 5.4 um lands 0.03 um from that edge, and its via to the
  SRAM's M4 rails crowds the pin wires (12 spacing, 6 end-of-line, 2 corner
  spacing). Bank 0's edge lies 0.08 um from a strap and routed clean. The
  released floorplan keeps every pin edge 0.69 um or more from a strap. The
  fix is in the floorplan script: keep each macro's pin edge clear of the
  strap grid.

  Correction, from the closure record: this reading was wrong. No supply
  strap lies near that edge (the nearest core M5 straps are at 120.18 and
  125.58 um). The markers sit between six V4 vias that the router dropped on
  the SRAM's pins at an M5 routing track 22 nm inside the edge (after the
  tree step had moved the SRAM 16 nm west) and the SRAM's own M4 supply
  rails, 48 nm inside it.

- clocks, sdc, constrained and exceptions (run time): these four read the
  timing audit of each mode, and the audit of ``shift_aged`` at SS had not
  finished after 60 minutes, the time-out at the configuration's patience.
  The audits of the other three modes took 49 to 60 minutes each; the last
  one ran beside a landing-check run on the same machine. Their other modes were not judged either, so these checks
  are open, not passed.
- record: ``runs/signoff.csv`` has no row for ``rae_lanes4`` yet. It is
  written by a passing run with ``--record``.

Mutant survivors: 17 and 18 (the released block's clock-gate and lookup
survivors under new numbers), 108 (an AHB error response condition) and 29,
the top bit of an active-window entry's count, which only an entry holding
the whole message table reaches. The bench now fills each entry in turn to
that count (commit 0bc7c2b); the mutant fails it in a scratch copy of the
RTL, but sign-off's mutant run has not been repeated.

The own checks:

::

    PASS  final  6 s
    PASS  check_power_sources  8 s
    FAIL  signoff-run  13931 s
    FAIL  check_clock_layers  24 s
    PASS  netlist_figures  7 s
    PASS  layout_figures  2 s
    PASS  cell_census  13 s
    PASS  timing_triage  5 s
    PASS  idle_power  942 s
    PASS  fourstate  1 s
    PASS  gate_idle  3 s
    PASS  scan_shift_final  22 s
    first full pass of rae_lanes4: 10 passed, 2 failed

- ``check_clock_layers`` fails on six segments of 0.02 to 0.26 um on M5, on
  the root nets of two gated clocks of the read tracker, where the router
  dropped from M6 to reach a pin. Every other trunk segment is on M6 or M7.
