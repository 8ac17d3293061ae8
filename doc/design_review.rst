Ingwiller-RAE design review
===========================

The plan was given with the requirements, and nothing else, to reviewers who
had no part in it. They worked concrete cases through it and reported only
faults they could show. A second reading of the plan and requirements added
cases 13 to 18. Each finding names the test or run that covers it. A finding
whose test does not exist yet, or fails, is marked open.

============ ======== ===================================================== ===================================================== ===================================== ========
finding      severity failing case                                          fix                                                   covered by                            status
============ ======== ===================================================== ===================================================== ===================================== ========
R1           high     one-beat messages need a match and a retire access    operation counts in a 16-entry active-window flop     bench ``workload``, ``onebeat``       open
                      on the window table each, halving the rate            table; the SRAM carries one read per message
R2           high     issue and retire both read-modify-write a hazard      the retire writes the count without reading it;       bench ``workload``, ``conflict``;     open
                      bank through one read port                            two-entry write queue per bank with forwarding        hazard unit assertions
R3           high     a post between two messages of one origin lets the    retry fence of 16 entries; later messages of that     bench ``epochs``; message model       open
                      second overtake the retried first                     origin to that window are retried until the tag
                                                                            returns
R4           high     an FP32 sum is drained at once and a later replace    firmware operations hold their lines and window       bench ``firmware``                    open
                      races firmware's read-modify-write                    count until FW_DONE; four outstanding
R5           medium   many origins on one hot line run one per round trip   none, the requirements fix wait-until-retire; the     bench ``conflict``                    open
                      and sixteen waiters stall the port                    specification states the rate and the stall
R6           high     ``rst_n`` alone with reads outstanding: owed          the memory partner shares ``rst_n`` and drops owed    bench ``reset_core``                  open
                      responses are taken for new reads; ``in_ready`` high  responses; handshake outputs forced inactive by the
                      on the reset edge accepts a beat                      raw reset; ingress waits for ``in_sop``
R7           high     a coarse clock gate closes at power-up before the     each gate's enable is ORed with its domain's reset    four-state simulation after reset;    open
                      flops behind it see a reset edge                                                                            gate-level runs from random starts
R8           high     ``rst_n`` alone clears the core's toggles and the     handshake registers reset by the union of both        bench ``reset_min``; AHB unit bench   open
                      old AHB write replays                                 resets, each synchronised; outstanding transfers
                                                                            get ERROR
R9           high     a 64-bit window entry posted as two 32-bit writes     first word staged, second writes all 64 bits in one   bench ``epochs``                      open
                      is seen half-written; a 16-bit epoch wraps            slot; busy post refused; serial-number compare
R10          high     four payload macros stacked under the window macros  payload column over the full west side; window        floorplan script check; CI            open
                      overrun the west edge                                 macros east of it in the south band                   floorplan check
R11          high     per-read context of about 107 bits for 120 reads is   19-bit read tracker entries and a 32-entry message    first synthesis, cells per unit       open
                      12,800 flops the estimate left out                    table, both in the estimate
R12          medium   ``LANES`` = 3 cannot be sliced by element; the       ``LANES`` takes 2 or 4; both synthesised; outline     trial synthesis record in runs/       open
                      outline was tied to the wrong netlist                 from the chosen netlist at RTL freeze
13           high     AHB window access behind a match stalled on a full    the stalled match leaves the window pipe and repeats  bench ``firmware``; pipeline model    open
                      wait list holds ``hreadyout`` low, so FW_DONE for     its lookup; FW_DONE never uses the window pipe
                      the firmware operation that causes the stall is
                      never written
14           high     with the fence full, a retried message gets no        per-window overflow flag; only ``clean`` messages     bench ``epochs``; message model       open
                      entry and a later COMPLETE of its origin overtakes it are evaluated until FENCE_CLEAR
15           high     two messages of one origin retried, the first         the origin resends the retried message and all later  message model; bench ``epochs``       open
                      resent opens the fence and a COMPLETE overtakes the   ones in order before anything new (specified origin
                      second                                                rule)
16           high     a firmware operation's event goes out before it       the FIRMWARE event waits until all its lines are      bench ``firmware``                    open
                      holds its lines, and its operands are lost            held; operands stay in payload slots, read over
                                                                            FW_DATA
17           high     ``hresetn`` just before a ``clk`` edge makes the      other side's reset synchronised on assertion too;     AHB unit bench; bench ``reset_min``   open
                      core's synchroniser and edge flops differ for one     toggles pass two extra flops
                      cycle and replays the held write
18           medium   a retried origin that dies leaves a fence entry that  FENCE_CLEAR removes a window's entries by origin or    bench ``epochs``                      open
                      only a core reset removes                             all
============ ======== ===================================================== ===================================================== ===================================== ========
