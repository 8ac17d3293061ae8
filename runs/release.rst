Release 1.0 run, from a clean checkout
======================================

``make release SIGNOFF_JOBS=6`` ran on a fresh clone of commit 9496d6f
with an empty build folder, the locked limits and an empty pending list. It
did every step of ``make signoff`` (synthesis to GDS, the views and their
check, the feed-point check, the sign-off command and the own checks), with
``signoff run signoff/rae.toml --release`` in place of the plain run. Under
``--release`` nothing may be open, and the six review faults under
``tests/faults/`` are planted. The run took 91 minutes, 75 of them in
sign-off.

::

    release from commit 9496d6f9eeb1
    PASS  final  447 s
    PASS  views  43 s
    PASS  check_power_sources  3 s
    PASS  signoff-run  4497 s
    PASS  check_clock_layers  9 s
    PASS  netlist_figures  3 s
    PASS  layout_figures  2 s
    PASS  cell_census  5 s
    PASS  timing_triage  2 s
    PASS  idle_power  482 s
    PASS  fourstate  0 s
    PASS  gate_idle  2 s
    PASS  scan_shift_final  5 s
    release: 13 passed, 0 failed

The sign-off ended ``SIGNOFF PASS rae: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``. ``record`` passed (22 of 22 figures within 2% of
``runs/signoff.csv``), and both goals passed: ``throughput_pct`` 100 and
``die_area_um2`` 27,958.6 against at most 27,960. ``faults`` caught all six
planted findings in 311 s:

::

    r2_retire_reads_bank: the command exited with 1 and printed 'decision rate below 0.97 per cycle'
    f17_raw_other_reset: the command exited with 1 and printed 'late seed 1: fail, expected pass'
    r3_no_retry_fence: caught by bench:run/test=epochs: read of chunk 0x00000080028 that no hardware
        operation is waiting to read
    f13_window_access_behind_stall: caught by bench:run/test=firmware: AHB protocol: transfer to 0x018
        hung for 3001 cycles
    r6_raw_reset_ungated: caught by bench:run/test=reset_core: handshake output active in core reset:
        in_ready 1 rd_req 0 rd_rsp_ready 0 wr_req 0 evt 0
    r8_no_reset_union: caught by bench:run/test=reset_min: read overlapping rst_n ended OKAY with
        0x00000000, entry 0x5a010001

The views' check passed, with the models' figures against the block's own
timing at each corner:

::

    check_views: rae_func_aged_slow.lib within 8.15 ps of the block (largest: output_max at mem_wr_req_data[117])
    check_views: rae_func_fast.lib within 5.45 ps of the block (largest: output_min at mem_wr_req_data[75])
    check_views: rae_func_aged_fast.lib within 5.45 ps of the block (largest: output_min at mem_wr_req_data[75])
    check_views: PASS: 14 files in build/views

=============================== ==========================================
figure                          value
=============================== ==========================================
setup at SS                     +104.1 ps ``func_aged``, +127.4 ps ``func``
hold at FF                      +8.3 ps ``func_aged``, +9.7 ps ``func``
shift setup at SS               +4.79 ns (``shift_aged``)
static drop                     1.37% (9.57 mV, VSS), 1.19% (8.32 mV, VDD)
power at the workload           37.3 mW, 15.1 mW of it in the ten SRAMs
idle power                      2.24% of full load (standard cells at TT)
placed cells                    80,927 (57,073 synthesized)
cell area                       15,083.3 um2, utilization 66.1% routed
clock skew and insertion (SS)   56.5 ps and 331.6 ps at the registers
coverage                        99.7% lines, 98.9% branches
mutants                         28 of 30, 19 of 20 in control logic
=============================== ==========================================

Every figure equals that of the fourth sign-off. The flow is deterministic at
a fixed thread count, and the RTL, constraints and layout scripts did not
change between the two. The commits between them added the views' checks, the
release target and faults, and documents.

A plain ``make signoff`` of commit f636bce on the same machine, before the
faults were added, passed all thirteen steps with the same figures
(``SIGNOFF PASS rae: 29 passed``, ``faults`` not applicable since every fault
is marked for a release).

What was not checked
--------------------

* ``antenna``, ``rebuilt`` and ``levels`` have nothing to judge (the kit has
  no antenna rules, no view is committed for rebuilding, and the block has no
  hardened partition), and ``frozen`` is not configured.
* DRC ran on 60 of the die's 300 windows, as sign-off draws them. 50,248
  markers in 14 rules that stock blocks break too were not judged.
* Three mutants survive sign-off's bench (18, 19 and 105). Two fail the
  coarse clock gate check, which is not part of sign-off's bench; 105 has no
  test (runs, mutant survivors).
* Two review findings have a release fault that only a unit bench catches.
  R2 fails the hazard unit bench, and its listed top-bench run ``onebeat``
  passes with it, because at two lanes the engine needs only half a line a
  cycle. Finding 17 fails the AHB unit bench with late-resolving
  synchronisers, and ``reset_min`` passes with it. ``reset_fabric`` also
  passes with the R8 fault, which ``reset_min`` catches.
* The SRAM views are typical only, so macro paths and power are estimates.
