Closure of the four-lane derivative
===================================

The first full pass (see its record) left ``rae_lanes4`` at ``SIGNOFF FAIL``
with router markers at one SRAM's pin edge, a timing audit stopped by its
time-out, no recorded row and six short clock segments on M5. This record
gives the cause and the fix of each class, the layout that they led to and
the sign-off run that recorded it. The RTL did not change: the two-lane
netlist is still byte-identical to release 1.0's, and the four-lane netlist
is the frozen one of the first pass.

Router markers at hazard bank 2
-------------------------------

The first pass held 20 markers on M4, all within 0.1 um of the west pin edge
of hazard bank 2, which faces west (R0)::

    Metal Spacing/M4: VSS and u_hazard/_1215_ at 124.500 5.940 um
    Lef58SpacingEndOfLine/M4: VDD and u_hazard/_1230_ at 124.500 9.396 um
    Metal Spacing/M4: inst:u_hazard/g_bank[2].u_bank/u_sram/u_macro and net169031 at 124.526 12.156 um

The first-pass record put this down to a supply strap. It was not one: the
nearest core M5 straps stand at 120.18 and 125.58 um. The SRAM's signal pins
are M4 stubs from its edge to 24 nm inside it, and its M4 supply rails start
48 nm inside, level with some of the pins. The floorplan put the edge at
124.470 um, and the tree step's move of the SRAMs against the M5 tracks
(``flow/cts_prepare.tcl``) shifted it to 124.454, which left an M5 routing
track 22 nm inside the edge. The router dropped six V4 vias on pins there.
A VIA45 has M4 to 23 nm on either side of its track, so each reached 45 nm
inside the edge, 3 nm from a rail. On every east-facing (MY) edge of both
lane counts, with tracks 14 to 24 nm inside, the router took no such via and
entered the pins on M4.

The floorplan script now derives the range from the technology LEF's VIA45,
the SRAM's pin and rail rectangles and the platform's M5 tracks: a track from
1 to 24 nm inside an R0 pin edge puts a via's metal within spacing of a rail,
and from 25 nm on the via would touch the rail, which the router never does.
A first fix moved bank 2 one site east, onto a track at its edge. That run
was stopped in the router's repair passes, with 9 markers left at the same
edge after 43 passes (7 on M4, 2 on M5 between the vias of neighbouring
pins). R0 edges whose nearest track lies 6 nm outside routed clean at both
lane counts. So an R0 macro that has to move now goes to the nearest place
with no track on its edge or inside it, short of 25 nm: bank 2 moved two
sites east to 124.578 um, its nearest track 6 nm outside the edge. The
released two-lane bank 0, whose edge lies on a track and routed clean, keeps
its place, so the two-lane floorplan (``macros.tcl``, ``pins.tcl`` and
``floorplan.mk``) is byte-identical to the one that release 1.0's script
writes from the same netlist.

``scripts/check_floorplan.py`` reads the same figures from the placed DEF and
the LEFs and fails an R0 edge with a track 1 to 24 nm inside. It runs in CI on
the two-lane layout and in each sign-off run on the level's own. On the
routed four-lane layout with bank 2 put back at the first pass's place it
failed::

    check_floorplan: FAIL u_hazard/g_bank[2].u_bank/u_sram/u_macro: M5 tracks [6] nm inside its west
        pin edge at x 124.470, where a via on a pin crowds the rails

============================== =============== ================ ================
bank 2's pin edge              track inside    router markers   run
============================== =============== ================ ================
124.470 um, moved to 124.454   22 nm           20               first pass
124.524 um (on a track)        0 nm            9 after 43       stopped
                                               passes
124.578 um                     none (6 nm      0                second route
                               outside)
============================== =============== ================ ================

Clock segments off M6 and M7
----------------------------

The first pass's six M5 segments belonged to the root nets of two gated
read-tracker clocks, where the router changed M6 tracks by a short M5 hop.
At one the M7 track was taken by the VDD strap at x = 57.75 um, at the other
by two other read-tracker trunks. The read tracker's 29 gated trees then
spread over the whole west half (its flops from x = 9.7 to 67.3 um) and laid
1,116 um of M7 there. In the second route the read tracker's flops lie from
x = 9.0 to 53.1 um, its trees put no trunk on M7, and ``check_clock_layers``
passes with every trunk on M6 and M7.

That happened without a change aimed at it, so the ECO stage (below) now
mends such hops on the routed database: ``check_clock_layers.py --targets``
lists each trunk wire off its layers, and the stage reroutes that net with
the wire's layer kept out of its box, so the router must take another way
there. On the second route it had nothing to do. Its reroute was tried on the
same database with a keep-out laid over part of a read-tracker root's M6
wire: the net stepped to another M6 track through M7, the router ended with
no marker, and ``check_clock_layers`` passed on the result::

    eco: cells added 0, removed 0, resized 0, moved 0; nets rerouted 1; markers 0 before, 0 after;
        every net routed
    rerouted clknet_0_u_read_tracker__0029_
    kept out while rerouting: clknet_0_u_read_tracker__0029_ M6 30.000 203.448 31.800 203.496

The M7 trunks in the layout picture crowd over the west half (3,221 um of
M7 trunk west of the centre line against 2,376 um east), although the two
halves hold as many flops (13,237 and 13,721). The trunks there are the
clock pin's own (it enters the south edge at x = 78 um, and the root's first
levels run west and north from it), the SRAM clock branches up the payload
column along the west edge, and the trees of the coarse gates whose units
sit in the west: ingress, matcher, message table and control registers. Each
coarse gate's tree starts near its unit's centre and reaches all of that
unit's flops, so the west's units, which are long and narrow, lay longer
trunks than the compact ALU and write-back in the east.

Clock transition
----------------

The worst clock transition at SS is 41.4 ps against the limit of 45 ps
(43.3 ps at the first pass, 44.4 ps estimated at global route), at the input
of ``clkbuf_leaf_48__16646_`` (BUFx12f) on the trunk net
``clknet_3_5__f__16646_`` of the message table's coarse gate. That net is
driven by ``clkbuf_3_5__f__16646_`` (BUFx16f) and has 10 loads
(``make clock_slew LANES=4``).

Timing audit time-out
---------------------

Each mode's audit runs on one thread and searches the paths of every port
apart, before and after the exceptions (about 1,150 ports), then every port's
registers. In the shift modes the hold exception from ``hclk`` to the
``clk`` registers names 26,874 registers, and each such search matches
against it. At the first pass the ``func`` audits took 49 and 60 minutes, and
the ``shift_aged`` one had written 2,126 of about 3,070 port-register rows
when it stopped at 60 minutes, beside a landing-check run. The configuration
now has ``patience = 3`` (180 minutes an audit), with that reason in a
comment. The exception itself is the released constraint and was not
changed.

ECO stage
---------

``flow/eco.tcl`` runs after detailed routing (``make eco``), in place of the
platform's density fill. It applies cell edits from an optional Tcl file with
every placed cell locked, so that only new and resized cells move, puts the
fillers back, and reroutes only the nets of changed cells, of the router's
markers and of the clock findings. It reports cells added, removed, resized
and moved, nets rerouted and markers before and after. With nothing to do it
passes the routed database on unchanged, as it did for both levels here, so
the released layout does not move. The two-lane block can use it as it
stands.

Faults and mutants
------------------

Each of the derivative's six faults was run through the four-lane top bench
(``signoff run --only design,bench`` on a patched copy; the clean copy passed
every run):

================================== ============================================ =====================
fault                              four-lane top bench                          fault entry
================================== ============================================ =====================
R2, retire takes the bank port     ``onebeat`` 968, ``workload`` 929 beats      ``bench: onebeat``
                                   per kcycle against 990                       (was the hazard unit
                                                                                bench)
R3, no retry fence                 ``epochs``                                   unchanged
R6, handshakes on raw ``rst_n``    ``ahb``, ``reset_core``, ``reset_min``       unchanged
R8, no reset union                 ``reset_core``, ``reset_min``                unchanged
13, window access behind a stall   ``conflict``, ``firmware``                   unchanged
17, raw reset of the other side    every run passes                             AHB unit bench
================================== ============================================ =====================

Mutant survivors 17 and 18 (a clock gate's test enable and the lookup count)
fail the coarse clock gate check at four lanes, and 108 (the AHB response
load) fails the new held-data check, both in CI at both lane counts (see the
survivors record). Sign-off's own mutant run was repeated in the run below.

Layout and sign-off
-------------------

The layout was rebuilt from the floorplan on, with the scripts of commit
45a6783 and the ECO stage of the commits after it, on 8 threads, and
``make signoff-run LANES=4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` then ran
alone from commit 393ad7f for its first 100 minutes; a landing-check run on a
clean clone of commit d84c6f7 (``ci: 9 passed, 0 failed``) ran beside its last
two timing audits. The run took 6,880 s::

    SIGNOFF PASS rae_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record, and the faults
run only under ``--release``. The audits took 71 (``shift``), 76 (``func``),
121 (``func_aged``) and about 93 minutes (``shift_aged``), so the raised
patience was needed. The own steps ran from the same layout in a trial of
``make release LANES=4``: 13 of 15 passed, and the two others were the views'
check, fixed in commit 393ad7f (it now passes: every model within 8.8 ps of
the block at SS and 6.9 ps at FF), and the sign-off step, which refused
``--release`` together with ``--record``.

================================ ===================== =====================
figure                           first pass            closure
================================ ===================== =====================
verdict                          FAIL, 23 passed       PASS, 28 passed
setup at SS, aged and fresh      +92.8 ps, +120.3 ps   +91.8 ps, +114.0 ps
hold at FF, aged and fresh       +8.6 ps, +10.0 ps     +8.0 ps, +9.5 ps
shift setup at SS                +4.79 ns              +4.80 ns
router DRC markers               20                    0
trunk segments off M6 and M7     6                     0
clock transition at SS           43.3 ps               41.4 ps (flow report)
placed cells, no taps or macros  123,559               119,614
cell area, no taps or macros     21,031 um2            20,507 um2
utilization routed               69.1%                 67.6%
clock skew, insertion at SS      66.0 ps, 356.4 ps     63.9 ps, 365.7 ps
static drop, VSS and VDD         1.73%, 1.48%          1.71%, 1.45%
full-load power                  51.6 mW               50.0 mW (15.3 SRAMs)
idle power, standard cells       1.67%                 1.92% (0.673 of 35.09
                                                       mW)
SLVT share, gated flops          1.6%, 99.6%           3.1%, 99.6%
mutants                          27 of 30, 19 of 20    28 of 30, 19 of 20
================================ ===================== =====================

Survivor 29 no longer survives; 17, 18 and 108 do, as sign-off's bench cannot
reach them, and the checks beside it fail them.

Not checked
-----------

* The faults ran only through the top bench's runs above; sign-off's own
  fault check runs them under ``--release``, which has not run yet.
* DRC ran on sampled windows, as sign-off draws them.
* The SRAM views are typical only, so macro paths, power and drop are
  estimates.
* The bench's ``reset_min`` run fails with the project's simulator on the
  unchanged RTL and passes with sign-off's (see the survivors record).
