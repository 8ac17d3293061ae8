Third sign-off, from a clean checkout
=====================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a fresh clone
of the repository with an empty build folder: synthesis to GDS, the views,
the feed-point check, ``signoff run signoff/rae.toml`` and the own checks. It
took 85 minutes, 72 of them in sign-off.

Commit: 3526da0 or 8afb27c, which the run did not print; the second changed
records only, so both build the same files.

::

    PASS  final  184 s
    PASS  views  43 s
    PASS  check_power_sources  4 s
    PASS  signoff-run  4323 s
    PASS  check_clock_layers  11 s
    PASS  netlist_figures  4 s
    PASS  layout_figures  3 s
    PASS  idle_power  497 s
    PASS  fourstate  1 s
    PASS  scan_shift_final  7 s
    signoff: 10 passed, 0 failed

The sign-off ended ``SIGNOFF PASS rae: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (record because the run wrote
``runs/signoff.csv``).

=============================== ==========================================
figure                          value
=============================== ==========================================
setup at SS                     +127.0 ps ``func_aged``, +148.1 ps ``func``
hold at FF                      +4.7 ps ``func_aged``, +10.2 ps ``func``
shift modes                     setup +4.79 ns, hold as in function
clock skew, latency, port skew  60.4 ps, 321.5 ps, 29.5 ps
static drop                     1.34% (9.4 mV) at 37.5 mW, both rails pass
lines and branches covered      99.7% and 98.9%
mutants caught                  28 of 30, 19 of 20
gate-level runs                 24 of 24
crossings                       120, every one under a listed scheme
placed cells, utilization       91,809, 67.8%
wire, vias                      589 mm, 873,864
SLVT share                      1.3%
flops behind clock gates        99.5%
idle power                      2.27% of full load (standard cells, TT)
register skew, insertion at SS  61.9 ps, 355.7 ps (``func_aged``)
=============================== ==========================================

The worst setup path is the reset gate on ``mem_rd_req_valid`` under its
1.25 ns bound with the port's 625 ps output delay. The worst hold is the path from
``scan_in[2]`` into the first flop of its chain, at FF in ``func_aged``. Excerpts of these and
of the transition, clock layer and idle power reports are in
``runs/excerpts/``.

Not run here: the Murphi models (``make model``, outside sign-off) and a
second draw of mutants. The clock trunks' double-width rule remains open, as
the trunk width trial explains.
