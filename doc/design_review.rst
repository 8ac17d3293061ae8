Ingwiller-RAE design review
===========================

The plan was given with the requirements, and nothing else, to reviewers who
had no part in it. They worked concrete cases through it and reported only
faults they could show (R1 to R12). A second reading of the plan added cases
13 to 18, and the Murphi models added 19 to 25 (see Ingwiller-RAE model
checking). The plan's four-lane derivative was reviewed in the same way
(D1 to D4), and so was the plan of release 1.2's functional ECO
(``rae_eco1``, E1 to E5), which removes D2's limit at two lanes. Each finding
names the test or run that covers it. A finding whose test has not been run,
or fails, is marked open. For six high findings a release fault
(``tests/faults/``) plants the unfixed behaviour, and ``make release`` holds
that the named test still fails on it. Release 1.2 adds a seventh fault, for
E4.

E4 is closed by the bench runs of ``rae_eco1``. On its RTL, sign-off's lock,
design, bench, coverage and mutants checks passed, with 12 of 12 bench runs
and 500 beats per kcycle over 20 windows; the same bench fails ``onebeat`` at
262 on ``rae``'s RTL, and with E4's fault it fails only the ``conflict`` run's
case. ``rae_eco1`` is now laid out on its own through ``rae``'s stages rather
than as an ECO of release 1.0's routed database, so E1, E3 and E5, which
concern the ECO's edits of that database, no longer apply. E2's checks are
those of any layout (sign-off ``equiv`` and ``rtl``), and they passed in the
level's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 22 8

   * - finding
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - One-beat messages need a match and a retire access on the window table each, against one access per cycle, which halves the rate.
     - Operation counts live in a 16-entry active-window flop table; the window table takes one read per message.
     - bench ``workload`` and ``onebeat`` (500 beats per kcycle in steady state, 100.0% of the two-lane rate, fourth sign-off)
     - closed
   * - R2
     - high
     - Issue and retire both read-modify-write a hazard bank through one read port, capping issue near 0.8 lines per cycle.
     - The retire writes the count without reading it; each bank has a two-entry write queue covered by forwarding.
     - hazard unit bench at one line a cycle, which a retire that reads its bank caps at 0.8 (release fault ``r2_retire_reads_bank``); bench ``onebeat`` (two-beat line-crossing messages at full rate), which at two lanes needs only half a line a cycle and so passes with that fault too
     - closed
   * - R3
     - high
     - A post between two messages of one origin lets the second overtake the retried first.
     - Retry fence of 16 entries retries every later message of that origin to that window until the retried tag returns.
     - bench ``epochs`` (posts racing two origins' streams; release fault ``r3_no_retry_fence``); message model
     - closed
   * - R4
     - high
     - An FP32 sum is drained at once, so a later replace races firmware's read-modify-write and wait-done comes early.
     - Firmware operations hold their lines and window count until FW_DONE; four may be outstanding.
     - bench ``firmware``
     - closed
   * - R5
     - medium
     - Many origins on one hot line run one per round trip, and sixteen waiters stall the port.
     - None: the requirements fix wait-until-retire. The specification states the rate and the stall.
     - bench ``conflict`` (full wait list, stall, release order, recovery)
     - closed
   * - R6
     - high
     - ``rst_n`` alone with reads outstanding: owed responses are taken for new reads, and ``in_ready`` high on the reset edge accepts a beat.
     - The memory partner shares ``rst_n`` and drops owed responses; handshake outputs are forced inactive by the raw reset; ingress waits for ``in_sop``.
     - bench ``reset_core`` (about 100 reads outstanding; release fault ``r6_raw_reset_ungated``, and each of its two parts alone)
     - closed
   * - R7
     - high
     - A coarse clock gate closes at power-up before the flops behind it see a reset edge.
     - Each gate's enable is ORed with its domain's reset.
     - four-state simulation after each reset (passes, and fails on a gate whose enable is not ORed with reset); gate-level runs of every bench run on the synthesized and the routed netlist from three random starts and from all ones (sign-off ``gatesim``, 24 of 24)
     - closed
   * - R8
     - high
     - ``rst_n`` alone clears the core's toggles and the old AHB write replays.
     - Handshake registers reset by the union of both resets, each synchronised; outstanding transfers get ERROR.
     - bench ``reset_min`` (release fault ``r8_no_reset_union``); AHB unit bench. Bench ``reset_fabric`` passes with that fault, because the replayed write rewrites the value it last wrote
     - closed
   * - R9
     - high
     - A 64-bit window entry posted as two 32-bit writes is seen half written; a 16-bit epoch wraps.
     - First word staged, second writes all 64 bits in one slot; a post to a busy window is refused; serial-number compare.
     - bench ``epochs`` (wrap from 0xFFFF to 0, busy post), ``firmware``
     - closed
   * - R10
     - high
     - Four payload macros stacked under the window macros overrun the west edge.
     - Payload column over the full west side; window macros east of it in the south band; all boxes checked first.
     - floorplan script (seen to fail on an overlapping box); CI floorplan check
     - closed
   * - R11
     - high
     - Per-read context of about 107 bits for 120 reads is 12,800 flops that the estimate left out.
     - 19-bit read tracker entries and a 32-entry message table, both in the estimate.
     - trial synthesis, cells per unit (runs, trial synthesis)
     - closed
   * - R12
     - medium
     - ``LANES`` = 3 cannot be sliced by element, and the outline was tied to the wrong netlist.
     - ``LANES`` takes 2 or 4; both synthesised; the outline follows the chosen netlist.
     - trial synthesis of both (runs, trial synthesis)
     - closed
   * - 13
     - high
     - An AHB window access behind a match stalled on a full wait list holds ``hreadyout`` low, so the FW_DONE that would end the stall is never written.
     - The stalled match leaves the window pipe and repeats its lookup; FW_DONE never uses the window pipe.
     - bench ``firmware`` (window reads and writes during the stall; release fault ``f13_window_access_behind_stall``); pipeline model
     - closed
   * - 14
     - high
     - With the fence full a retried message gets no entry, and a later COMPLETE of its origin overtakes it.
     - Per-window overflow flag: only ``clean`` messages are evaluated until FENCE_CLEAR.
     - bench ``epochs`` (fence full, overflow, clean bit); message model
     - closed
   * - 15
     - high
     - Two messages of one origin are retried; the first resent opens the fence and a COMPLETE overtakes the second.
     - The origin resends the retried message and all later ones in order before anything new; the rule is in the interface specification.
     - message model; bench ``epochs`` (resends)
     - closed
   * - 16
     - high
     - A firmware operation's event goes out before it holds its lines, and its operands are lost.
     - FIRMWARE waits until all its lines are held; operands stay in payload slots and are read over FW_DATA.
     - bench ``firmware``
     - closed
   * - 17
     - high
     - ``hresetn`` just before a ``clk`` edge makes the core's synchroniser and edge flops differ for a cycle and replays the held write.
     - The other side's reset is synchronised on assertion too, and the toggles pass two further flops.
     - AHB unit bench with late-resolving synchronisers (fails on a copy without the extra flops; release fault ``f17_raw_other_reset``). Bench ``reset_min`` passes with that fault, because its synchronisers never resolve late
     - closed
   * - 18
     - medium
     - A retried origin that dies leaves a fence entry that only a core reset removes.
     - FENCE_CLEAR removes a window's entries by origin, or all of them.
     - bench ``epochs`` (FENCE_CLEAR)
     - closed
   * - 19
     - high
     - In fence overflow, a message retried by the overflow check takes an entry with its own tag, and the origin's resend of an earlier message is then retried for good.
     - Only a message retried by the epoch check takes a fence entry.
     - message model counterexample; bench ``epochs``
     - closed
   * - 20
     - high
     - Before the first post an origin whose epoch is 0x8000 or more ahead of 0 gets STALE and its operation is lost.
     - An unposted window retries every message.
     - message model; bench ``epochs`` and ``random``
     - closed
   * - 21
     - high
     - Two origins use one tag for firmware operations, and FW_DONE by tag retires the wrong one.
     - FW_DONE names the firmware entry as well as the tag.
     - message model; bench ``firmware`` and ``random``
     - closed
   * - 22
     - high
     - Two operations on one line with one idle cycle between them both issue: the first's count write leaves the write queue between the second's bank read and its compare.
     - Every bank write also updates the count carried by each lookup in flight to that key.
     - pipeline model; hazard unit bench (fails on copies without each forwarding path)
     - closed
   * - 23
     - medium
     - A decision and a retire writing one bank in consecutive cycles overflow a two-entry write queue.
     - The decision waits when its write would overflow the queue.
     - pipeline model; hazard unit assertion
     - closed
   * - 24
     - high
     - A retire and a decision on one key in one cycle leave a count that nobody releases.
     - The decision is taken first and the retire's count includes the new waiter.
     - pipeline model; hazard unit bench
     - closed
   * - 25
     - medium
     - Two back-to-back COMPLETEs on one window post WAIT_DONE twice without a bypass of both writes ahead of the lookup.
     - The window bypass covers the two writes ahead of each lookup.
     - pipeline model; bench ``epochs``
     - closed
   * - D1
     - high
     - At four lanes a one-beat message holds its message-table entry about 54 cycles at 40 cycles of read latency, so 32 entries carry 0.59 beat per cycle on a one-beat stream and 0.88 on an even one- and two-beat mix. With a match in every cycle, AHB window accesses would wait for a free window-pipe slot.
     - The message table has 64 entries at four lanes, from ``RAE_LANES``. Register accesses take the window pipe's next slot ahead of matches, and the interface states the bound (a WIN_LO read in at most 10 ``hclk`` cycles).
     - bench ``onebeat`` at four lanes: 1,000 beats per kcycle on 1,000 one-beat messages and on the one- and two-beat mix at 40 cycles, and WIN_LO reads of 9 cycles under a one-beat stream (533 and 800 with 32 entries, which fail)
     - closed
   * - D2
     - medium
     - One- to three-beat messages round-robin over 20 windows hold an active-window entry about 51 cycles each, so 16 entries carry 0.31 beat per cycle for one-beat messages. The released block has the same limit against its 0.5.
     - The active-window table has 32 entries at four lanes, and the header-to-read latency stays within 7 cycles (bench ``onebeat`` checks it at both lane counts). The released block's limit is stated in the specification and the interface.
     - bench ``onebeat`` at four lanes: 1,000 beats per kcycle for one to three beats and for one beat over 20 windows; at two lanes one beat over 20 windows measures 262 and is printed as the known limit of release 1.0
     - closed at four lanes; open at two lanes as a known limit
   * - D3
     - medium
     - A derivative RTL change that alters the two-lane engine would give a new netlist, layout and timing model under the name of release 1.0, which chip integration already holds.
     - Every derivative change takes effect only at four lanes (depths and widths derived from ``RAE_LANES``). A change that cannot be kept out of the two-lane engine waits for a release of its own.
     - ``make eqcheck_release``: the two-lane synthesis proved equal, register by register, to release 1.0's synthesis rebuilt from its commit, after the table change
     - closed at the four-lane RTL freeze; the four fault mends of release 1.2 change the two-lane RTL since
   * - D4
     - low
     - 54% of the four-lane netlist needs 6.3 to 7.1% more core than the released block before the tables grow, not the 5% that the plan assumed.
     - The outline is taken from the four-lane netlist at its RTL freeze.
     - four-lane RTL freeze in the specification: the tables took the core 27% above the released block's
     - closed
   * - E1
     - high
     - The logic copied from synthesis gets no placement repair, so about 48 start nets double their load. Each ``look_window`` bit drives 64 sinks, and each retire-window and ``add_epoch`` bit drives 32.
     - Design repair and setup repair run before hold repair and buffer the start nets with new and resized cells only. Their buffers count in the ECO's size.
     - the ECO's run record (slew, and setup of the window counter update group, before and after repair); sign-off ``electrical`` and timing at every corner
     - no longer applies: the level is laid out on its own, and repair runs on every net (the ECO's attempts are in its run record)
   * - E2
     - medium
     - Synthesis gates enabled registers, so the new entries come behind new clock gates (80, where the plan reckoned about 32) and the enables of existing gates change. Copying the register D cones alone fails equivalence.
     - Changed endpoints are found at every register and every clock-gate enable by comparing the two syntheses. Cones are copied with their gates, and new gated subtrees hang under the coarse gate.
     - sign-off equivalence and RTL checks on the ECO netlist; the list of changed endpoints in the ECO's run record
     - closed: sign-off ``equiv`` and ``rtl`` passed on ``rae_eco1``'s own layout (release 1.2 record); ``rtl`` rests 174 of 68,467 compare points on 20,000 random cycles, as it does for ``rae``
   * - E3
     - medium
     - The eight scan chains hold 2,602 to 2,608 flops, and the 512 new flops would unbalance them.
     - Each new flop joins its nearest chain, and runs at a chain's tail move to the head of the next chain. The ECO writes a stitch record for the scan shift run, and the chain check runs on the ECO's DEF.
     - scan shift through every chain of the ECO netlist; floorplan check on the ECO's DEF, to be seen to fail once on unbalanced chains
     - no longer applies: the level's flow stitches its chains as ``rae``'s does
   * - E4
     - medium
     - At two lanes the active-window table now has as many entries as the message table (32). The bench's case of one window more than the table also fills the message table, whose stall hides a missing active-window stall. The table fills with message-table entries free only while closed windows keep their entries waiting for WAIT_DONE.
     - The bench's ``conflict`` run adds that case. Four closed windows, whose WAIT_DONE events cannot leave while the event output is held, and open windows up to 32 fill the table. A 33rd window must then read no memory until the event output is released.
     - bench ``conflict`` on the ECO's RTL, which passes with the stall and fails with it removed (release fault ``e4_no_active_window_stall``, which passes every other run)
     - closed, by the ECO's bench runs
   * - E5
     - medium
     - Run in the released block's own flow folder, or through an edit of its ECO stage script (``flow/eco.tcl``), the ECO would change the released block's layout and results.
     - The ECO has its own make target, folder (``build/flow/eco1``) and scripts (``flow/eco1.tcl``, ``tools/eco1.mk``), and reads the released routed database by path. Its build checks that the released final DEF is unchanged.
     - the ECO build's check of the released final DEF; sign-off of ``rae`` still passing in the release 1.2 run
     - no longer applies: the level has a flow folder of its own and reads nothing of ``rae``'s
