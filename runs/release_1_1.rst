Release 1.1 run, both levels from one clean checkout
====================================================

Release 1.1 is commit c0dd0a7: the released block ``rae``, unchanged, and the
four-lane derivative ``rae_lanes4``. We cloned that commit once into an empty
folder, with an empty home folder and the locked limits, and ran the two
release targets in it side by side, each on 8 layout threads::

    make release FLOW_CORES=8 SIGNOFF_JOBS=6
    make release LANES=4 FLOW_CORES=8 SIGNOFF_JOBS=8

Each target runs every step of ``make signoff`` from synthesis to GDS, with
``signoff run --release`` in place of the plain run, so nothing may be open
and each level's six review faults are planted. Nothing else ran on the
machine apart from a trace of the bench's ``reset_min`` run on one or two
threads, and a landing-check run during the last own steps of the
derivative, after its sign-off had ended. The two-lane run took 176 minutes
and the four-lane run 227.

Released block
--------------

::

    release of rae from commit c0dd0a7d9efd
    PASS  final  955 s
    PASS  check_floorplan  10 s
    PASS  views  108 s
    PASS  check_power_sources  6 s
    PASS  signoff-run  8654 s
    PASS  check_clock_layers  17 s
    PASS  netlist_figures  6 s
    PASS  layout_figures  4 s
    PASS  cell_census  10 s
    PASS  timing_triage  4 s
    PASS  idle_power  790 s
    PASS  fourstate  1 s
    PASS  gate_idle  2 s
    PASS  response_hold  2 s
    PASS  scan_shift_final  10 s
    release of rae: 15 passed, 0 failed

    SIGNOFF PASS rae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` passed with 22 of 22 figures, and each of them equals the row in
``runs/signoff.csv`` to its last recorded digit. The synthesized netlist is
byte-identical to release 1.0's, and ``make eqcheck_release``, run from a
second clone of the same commit, proved it equal register by register to
release 1.0's synthesis rebuilt from commit 9496d6f (``Verdict: EQUIVALENT``,
10 SRAM boxes compared at their pins). The flow's final report gave the same
80,937 instances and the same 39.9 ps worst clock slew as release 1.0. Its report excerpts in ``runs/excerpts/`` now name this run, and
differ from release 1.0's only in that line and in the DEF that the clock
layer check reads, which is now the ECO stage's output.

The faults were caught as in release 1.0::

    r2_retire_reads_bank: the command exited with 1 and printed 'decision rate below 0.97 per cycle'
    f17_raw_other_reset: the command exited with 1 and printed 'late seed 1: fail, expected pass'
    r3_no_retry_fence: caught by bench:run/test=epochs
    f13_window_access_behind_stall: caught by bench:run/test=firmware
    r6_raw_reset_ungated: caught by bench:run/test=reset_core
    r8_no_reset_union: caught by bench:run/test=reset_min

========================== ===================== =====================
figure                     release 1.0           release 1.1
========================== ===================== =====================
verdict                    PASS, 30 passed       PASS, 30 passed
own steps                  13 of 13              15 of 15
setup at SS, aged, fresh   +104.1 ps, +127.4 ps  +104.1 ps, +127.4 ps
hold at FF, aged, fresh    +8.3 ps, +9.7 ps      +8.3 ps, +9.7 ps
shift setup at SS          +4.79 ns              +4.79 ns
static drop, VSS           1.37% (9.57 mV)       1.37% (9.57 mV)
power at the workload      37.3 mW               37.3 mW
idle power                 2.24%                 2.24%
placed cells, cell area    80,927, 15,083 um2    80,927, 15,083 um2
skew, insertion at SS      56.5 ps, 331.6 ps     56.5 ps, 331.6 ps
coverage                   99.7%, 98.9%          99.7%, 98.9%
mutants                    28 of 30, 19 of 20    28 of 30, 19 of 20
views, SS and FF           8.15 ps, 5.45 ps      8.15 ps, 5.45 ps
sign-off time              75 min                144 min
faults time                311 s                 1,053 s
========================== ===================== =====================

No figure of the block moved. The two new own steps are the floorplan check
(pin-access rule, pins on their sides, scan chains) and the held-data check
of the control port's responses. The sign-off took longer because the two
levels shared the machine: its timing audits, one thread each, took about
42, 50, 30 and 36 minutes (``func``, ``func_aged``, ``shift``,
``shift_aged``).

Four-lane derivative
--------------------

::

    release of rae_lanes4 from commit c0dd0a7d9efd
    PASS  final  464 s
    PASS  check_floorplan  17 s
    PASS  views  110 s
    PASS  check_power_sources  6 s
    PASS  signoff-run  12141 s
    PASS  check_clock_layers  24 s
    PASS  netlist_figures  8 s
    PASS  layout_figures  4 s
    PASS  cell_census  13 s
    PASS  timing_triage  4 s
    PASS  idle_power  790 s
    PASS  fourstate  0 s
    PASS  gate_idle  2 s
    PASS  response_hold  2 s
    PASS  scan_shift_final  12 s
    release of rae_lanes4: 15 passed, 0 failed

    SIGNOFF PASS rae_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against the closure run, ``faults`` and ``record`` now ran and passed:
``record`` with 22 of 22 figures equal to the derivative's row, and every
fault caught at four lanes, R2's by the top bench::

    r2_retire_reads_bank: caught by bench:run/test=onebeat: one-beat messages ran at 968 beats per
        1000 cycles, at least 990 expected
    f17_raw_other_reset: the command exited with 1 and printed 'late seed 1: fail, expected pass'
    r3_no_retry_fence: caught by bench:run/test=epochs
    f13_window_access_behind_stall: caught by bench:run/test=firmware
    r6_raw_reset_ungated: caught by bench:run/test=reset_core
    r8_no_reset_union: caught by bench:run/test=reset_min

The views' check passed::

    check_views: rae_func_aged_slow.lib within 8.81 ps of the block (largest: output_min at mem_rd_req_addr[38])
    check_views: rae_func_fast.lib within 6.92 ps of the block (largest: output_min at mem_rd_req_addr[30])
    check_views: rae_func_aged_fast.lib within 6.92 ps of the block (largest: output_min at mem_rd_req_addr[30])
    check_views: PASS: 14 files in build/lanes4/views

The layout is the closure's: the same 119,614 placed cells and the same
figures at every corner. The timing audits took about 70, 94, 67 and 73
minutes, within the raised patience.

================================ ===================== =====================
figure                           closure               release 1.1
================================ ===================== =====================
verdict                          PASS, 28 passed       PASS, 30 passed
faults, record                   not run               6 of 6, 22 of 22
own steps                        13 of 15 (trial)      15 of 15
setup at SS, aged, fresh         +91.8 ps, +114.0 ps   +91.8 ps, +114.0 ps
hold at FF, aged, fresh          +8.0 ps, +9.5 ps      +8.0 ps, +9.5 ps
shift setup at SS                +4.80 ns              +4.80 ns
router markers                   0                     0
clock transition (flow report)   41.4 ps               41.4 ps
static drop, VSS and VDD         1.71%, 1.45%          1.71%, 1.45%
full-load power                  50.0 mW               50.0 mW
idle power                       1.92%                 1.92%
placed cells, cell area          119,614, 20,507 um2   119,614, 20,507 um2
skew, insertion at SS            63.9 ps, 365.7 ps     63.9 ps, 365.7 ps
mutants                          28 of 30, 19 of 20    28 of 30, 19 of 20
views, SS and FF                 8.81 ps, 6.92 ps      8.81 ps, 6.92 ps
================================ ===================== =====================

Not checked
-----------

* DRC ran on sampled windows, as sign-off draws them, at both levels.
* The SRAM views are typical only, so macro paths, power and drop are
  estimates at both levels.
* The faults of finding 17 at both levels, and of R2 at two lanes, are
  caught by unit benches, not by the top bench.
* East-facing SRAM pin edges are not held to the pin-access rule.
