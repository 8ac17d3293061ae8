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
19     the lookup count's decrement stuck at 1          fails: ``u_icg_hazard`` passes 1,910 edges after
                                                         the workload and 247 or 248 in each reset round
====== ================================================ ================================================

Every row is a case of ``tests/test_gate_idle.py``, which runs in CI at both
lane counts.

Mutant 105 changes when the control port's response registers load, which
the specification states (Clocks and resets: the control port crosses by a
toggle handshake with held data). ``make response_hold`` runs the bench's
``ahb``, ``firmware``, ``reset_core`` and ``reset_fabric`` runs inside
``tests/response/rae_response_top.sv``, whose probe in ``rae_ahb`` wants each
response in the registers on the ``clk`` edge where the acknowledge toggle
flips, and unchanged until the ``hclk`` side has taken it. The copy with the
mutant fails it while the bench passes every run:

====== ================================================ ================================================
number copy                                             result of ``make response_hold RESPONSE_RTL=...``
====== ================================================ ================================================
105    ``if (!(busy && crsp_valid))`` at the load of     fails in ahb, firmware, reset_core and
       the response registers                            reset_fabric: every response reaches the
                                                         registers one ``clk`` cycle after its toggle
                                                         (82, 280, 52 and 195 findings)
====== ================================================ ================================================

``tests/test_response_hold.py`` runs the RTL and the copy in CI at both lane
counts. The harness leaves out ``reset_min``: with the project's simulator
the plain bench fails that run on the unchanged RTL (``reset kind 1:
transfer overlapping hresetn ended AHB_OKAY`` at 125,043 ns), while
sign-off's simulator passes it.

The cause is in the bench, not in the RTL or either simulator. The AHB master
of ``tb/rae_tb_ahb.sv`` decides a transfer's response from the values it
samples at the ``hclk`` edge that completes it, and returns 50 ps later, and
``reset_iteration`` in ``tb/rae_tb.sv`` stamps the transfer's end at that
later time. A reset that falls within those 50 ps comes after the completing
edge, so the block's OKAY is correct, but the run counts the transfer as
overlapping the reset and wants ABORT. Each reset's offset within the cycle is
drawn with ``$urandom_range``, whose stream the language leaves to each
simulator. With the project's simulator, iteration 168 (a ``WIN_HI`` write
under ``hresetn`` alone) puts the fall 39 ps after the completing edge
(fall at 124,958.209 ns, end stamped at 124,958.220 ns). Given the same list
of offsets, sign-off's simulator prints the same bus trace and fails at the
same time, and in a scratch copy that judges against the completing edge both
simulators pass. The false failure can only reject a correct block, so it
hides no fault, but ``reset_min`` has this gap at every seed. The fix
(stamping the completing edge in the master) would change an existing check
of the bench, so it is not made, and the weakness stays listed here.

Sign-off's own mutant tally runs only its bench, so it still lists all three
as survivors.

Four lanes
----------

At four lanes sign-off draws the same kinds of mutant. The first full pass of
``rae_lanes4`` left 27 of 30 and 19 of 20 caught, with four survivors: 17 and
18 (the window pipe's gate test enable and the lookup count, as 18 and 19
above), 108 (the response load, as 105 above) and 29, the top bit of an
active-window entry's count, which only an entry holding the whole 64-entry
message table reaches. The bench's conflict run now fills each active-window
entry to that count in turn (commit 0bc7c2b), and sign-off's mutant run was
repeated with it in the run recorded in the four-lane closure record. The
gate check and the held-data check fail the copies of 17, 18 and 108 at four
lanes with the same findings as at two.

The four-lane sign-off on the mended RTL left two more control mutants, both
in the message table:

====== ================================================ ================================================
number change                                           test that now catches it
====== ================================================ ================================================
96     entry 28's firmware slot reloaded in every       ``firmware``: an FMUL waiting behind a held
       cycle from the outcome at the head of the line   FADD32 on its line, accepted with 63 down to 0
       decision's queue                                 messages ahead (31 at two lanes), must name
                                                        firmware entry 1 in its FIRMWARE event
105    entry 42's ``crossing`` bit inverted where a     ``conflict``: an ADD retires while a later ADD
       retiring message's lines are compared with       on a line 4096 lines away (same low bits,
       those of later entries, so a later message on    another key) waits for its read, for every count
       a line with the same low bits and another key    of messages ahead from a full table down and
       counts the release and never retires             back up; the later one must get DONE within 100
                                                        cycles of the release
====== ================================================ ================================================

Until then, 96 showed only where a firmware operation sat in entry 28 and
retired behind an outcome that named another firmware entry, which only the
project's simulator's draw of ``random +seed=1`` reached. Each phase fails on
a copy of the RTL with its mutant at four lanes in both simulators, and on
sign-off's own mutated netlist of that run, while the unchanged RTL passes
both runs at both lane counts (96 fails at two lanes as well; 105 has no
entry 42 there). Two weaknesses stay: both phases reach every entry through
the table's choice of the lowest free entry, so a change of that choice
could leave entries unreached without a failure, and the phase for 105
leaves out a later message that crosses a 4096-line boundary.

