Mutant survivors
================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic. The bench caught 28 of 30 and 19 of 20 (bars 26 and 14) in
the landing runs, and again with the bench of the steady-state rates (run
"fourth sign-off"). Three mutants have survived every draw of sign-off's
bench so far. For each, the traces of every port in all twelve bench runs
were compared between the mutant and the design, with no difference. Each is
listed here with the reason that no test at the ports can catch it. Two of
them (18 and 19) are caught by the coarse clock gate check beside the bench,
below; the third (105) is a weakness of the bench that stays listed.

====== ================================================ ================================================
number change                                           why the ports cannot show it
====== ================================================ ================================================
18     ``scan_en`` inverted at the test enable of the    The gate of the window pipe then stays open in
       window pipe's clock gate (``rtl/rae_icg.sv``)     function. Its flops then see every edge, and
                                                         their own enables hold them while the unit is
                                                         idle, so the logic behaves the same. Only power
                                                         changes.
19     ``dc_valid && dc_ready`` stuck at 1 in the count  The count then runs down each cycle and wraps,
       of undecided hazard lookups (``rtl/rae.sv``)      so the hazard unit's gate stays open longer.
                                                         The gate also stays open on any valid and for
                                                         four cycles after activity, so it never closes
                                                         early. Only power changes.
105    ``busy && crsp_valid`` inverted as the load       The response registers then load on every other
       condition of the AHB response registers           cycle and take the response one cycle late. The
       (``rtl/rae_ahb.sv``)                              core holds the response data until the next
                                                         request, and the fabric reads it only after the
                                                         acknowledge toggle has crossed, several cycles
                                                         later, so it always reads the right value.
====== ================================================ ================================================

Mutants 18 and 19 change when coarse clock gates close, which the
specification states (Test and clock gating: every coarse gate passes no edge
from the sixteenth idle cycle on), since idle power rests on it. The
sign-off bench may not reach inside the design, so the check stands beside
it: ``make gate_idle`` runs the bench inside ``tests/gates/rae_gates_top.sv``,
which counts the edges of each of the twelve gated clocks in the quiet
windows that the bench announces (after the workload and after each
``rst_n`` round of ``reset_core``). Each of the two mutants, applied to a
copy of the RTL, fails it:

====== ================================================ ================================================
number copy                                             result of ``make gate_idle GATE_RTL=...``
====== ================================================ ================================================
18     ``u_icg_windows``, test enable ``!scan_en``      fails: ``u_icg_windows`` passes 2,183 edges
                                                         after the workload and 283 in each reset round
18     ``.SE (!test_enable)`` in every ``rae_icg``      fails: all twelve gates pass every edge
19     the lookup count's decrement stuck at 1          fails: ``u_icg_hazard`` passes 1,911 edges after
                                                         the workload and 175 in each reset round
====== ================================================ ================================================

The second and third rows are ``tests/test_gate_idle.py``, which runs in CI.
Sign-off's own mutant tally runs only its bench, so it still lists 18 and 19
as survivors. Mutant 105 would need a look at the timing of an internal
register, which neither the bench nor the gate check takes, and stays listed
with its reason.
