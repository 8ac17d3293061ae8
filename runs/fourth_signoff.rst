Fourth sign-off, from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a fresh clone of
commit 91e7a9c (the files of 7831596 and a record) with an empty build
folder, the locked limits with the outline goal, and an empty pending list:
synthesis to GDS, the views, the feed-point check, ``signoff run
signoff/rae.toml`` and the own checks. It took 77 minutes, 64 of them in
sign-off. An earlier start on the same commit was stopped, because a sign-off
process of an attempt before it, stopped by hand, had gone on writing into
the new clone's out folder; the run recorded here began from a new clone.

::

    PASS  final  392 s
    PASS  views  34 s
    PASS  check_power_sources  2 s
    PASS  signoff-run  3852 s
    PASS  check_clock_layers  8 s
    PASS  netlist_figures  3 s
    PASS  layout_figures  2 s
    PASS  cell_census  5 s
    PASS  timing_triage  2 s
    PASS  idle_power  312 s
    PASS  fourstate  0 s
    PASS  gate_idle  1 s
    PASS  scan_shift_final  5 s
    signoff: 13 passed, 0 failed

The sign-off ended ``SIGNOFF PASS rae: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (record because the run wrote
``runs/signoff.csv``). Both goals passed: ``throughput_pct`` 100 (500 beats
per kcycle in steady state, two lanes) and ``die_area_um2`` 27,958.6 against
at most 27,960.

=============================== ==========================================
figure                          value
=============================== ==========================================
setup at SS                     +104.1 ps ``func_aged``, +127.4 ps ``func``
hold at FF                      +8.3 ps ``func_aged``, +9.7 ps ``func``
shift modes                     setup +4.79 ns, hold as in function
clock skew, latency, port skew  54.5 ps, 297.5 ps, 25.0 ps
clock transition                23.5 ps at TT (sign-off); 39.9 ps at SS
                                in the flow's final report
data transition at SS           72.7 ps at worst (limit 75 ps)
static drop                     1.37% (9.6 mV, VSS) and 1.19% (VDD) at
                                37.3 mW
lines and branches covered      99.7% and 98.9%
mutants caught                  28 of 30, 19 of 20
gate-level runs                 24 of 24
crossings                       120, every one under a listed scheme
placed cells, cell area         80,927, 15,083 um2 (without taps and macros)
utilization                     66.1% routed (54.0% at the floorplan)
wire, vias                      567 mm, 844,660
SLVT share                      2.4% (1,930 cells)
flops behind clock gates        99.5% (20,759 of 20,858)
idle power                      2.24% of full load (0.506 mW against
                                22.546 mW, standard cells, TT)
register skew, insertion at SS  56.5 ps, 331.6 ps (``func_aged``)
coarse clock gates              closed one cycle into each quiet window
                                (limit 16)
=============================== ==========================================

The worst setup path is the clock gating check at the enable of the hazard
unit's coarse gate, from ``mem_wr_req_ready`` with its 625 ps input budget;
the gate sits near the clock root and sees the clock about 200 ps before the
registers do. The worst hold is a scan path in the ALU at FF in
``func_aged``. Excerpts of these and of the transition, clock layer, idle
power, cell census and timing triage reports are in ``runs/excerpts/``.

Timing by path group in ``func_aged`` (``make timing_triage``, the flow's
extracted timing with ``scan_en`` free; slack in ps):

======================================================= ======= ======== =======
path group                                              ends    setup    hold
======================================================= ======= ======== =======
scan shift and enable                                   44,670  +131.1   +8.6
reset paths                                             161     +137.9   +19.1
clock crossing bounds                                   84      +976.0   none
FP64 alignment and normalization stages                 904     +153.5   +12.1
east read data through the lanes to the write data      6,162   +133.1   +10.3
hazard decision into the banks and ``in_ready``         2,052   +158.2   +11.8
window counter update                                   1,238   +161.7   +11.6
header to read request                                  3,518   +175.8   +10.1
other port paths                                        190     +104.8   +9.3
other register to register                              10,935  +152.4   +11.2
======================================================= ======= ======== =======

Against the third sign-off, the layout lost 23 ps of setup at that gate's
enable and gained 3.6 ps of aged hold, with 10,882 fewer placed cells (see
the cell census record), and idle power went from 2.27% to 2.24% of full
load.

Not run here: the Murphi models (``make model``, outside sign-off) and a
second draw of mutants.
