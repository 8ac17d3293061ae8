# Ingwiller-RAE

Ingwiller-RAE is the RMA accumulate engine of one port of a 200 Gb/s HPC NIC.
It checks each accumulate message against its window's exposure epoch, keeps
operations on one 64-byte line in order, reads the line, applies integer or
FP64 operations in its ALU lanes and writes the line back, then posts
completion and wait-done events. Firmware sets it up over AHB-Lite. It is
built in ASAP7 at 800 MHz with ten 128x64 two-port SRAMs, closed at the NIC's
long-life grade. The released block is frozen with two ALU lanes (one beat
every two cycles). A four-lane derivative, `rae_lanes4`, which takes one beat
per cycle, is built from the same RTL and repository (see below).

<img src="doc/layout.png" width="320" alt="routed layout: payload SRAMs on the west side, window and hazard SRAMs in the south band, clock trunks on M6 and M7">

The picture is the routed block of the release run, drawn by OpenROAD's
`save_image` (`make layout_image`): the ten SRAMs hatched, four payload macros down the
west side and the window and hazard macros in the south band, with the clock
trunks on M6 (blue) and M7 (pink). Supply, signal and fill wiring are hidden.

**Status: release 1.1, signed off at the block level for both lane counts.**
From one clean checkout of commit c0dd0a7, `make release` and `make release
LANES=4` ran side by side and ended `SIGNOFF PASS rae: 30 passed` and
`SIGNOFF PASS rae_lanes4: 30 passed` under `signoff run --release`, in all
four modes at every corner, with every review fault caught, the views checked
and all fifteen of the project's own steps passed ([release 1.1
run](runs/release_1_1.rst)). `signoff/pending` is empty. The released block's
netlist and layout are release 1.0's, and every figure below, from that run
unless its row names another, equals release 1.0's. Release 1.2, the
functional ECO `rae_eco1`, is in progress and not signed off (see below).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS, aged (`func_aged`) | met at 1.25 ns | +104.1 ps (+127.4 ps fresh); worst at a coarse clock gate's enable from `mem_wr_req_ready` | release run |
| hold at FF, fresh and aged | met | +9.7 ps fresh, +8.3 ps aged | release run |
| every mode (`func`, `func_aged`, `shift`, `shift_aged`) at SS, TT and FF | met | 72 of 72 slack items; shift setup +4.79 ns, shift hold as function | release run |
| timing by path group (`func_aged`) | met | least setup +104.8 ps (port paths to coarse gate enables), FP64 stages +153.5 ps, read data to write data +133.1 ps; least hold +8.6 ps ([integration notes](doc/integration.rst), `make timing_triage`) | release run |
| cells | about 50,000; limit 100,000 | 57,073 synthesized (56,429 logic); 80,927 placed with port, repair, tree and hold buffers ([cell census](runs/cell_census.rst)) | release run |
| cell area | | 15,083 um2 without taps and macros; SRAMs 2,809 um2 | release run |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (57,607 against 66,301 with four) | trial synthesis |
| throughput | one beat per 4/`LANES` cycles, 99% | 100.0% (500 beats per kcycle in steady state; the bench also fails a rate above the lane rate) | release run (bench) |
| header to read request | 7 cycles at most | 6 cycles (bench assertion) | bench `onebeat` |
| SLVT share | 28% of cells at most | 2.4% of 80,927 (`scripts/netlist_figures.py`) | release run |
| flops behind clock gates | 90% at least | 99.5% (20,759 of 20,858) (`scripts/netlist_figures.py`) | release run |
| coarse clock gates closed when idle | 16 cycles at most (specification) | one cycle into each of four quiet windows (`make gate_idle`) | release run |
| idle power | 15% of full load at most | 2.24% (0.506 mW idle against 22.546 mW, standard cells at TT) (`scripts/idle_power.py`) | release run |
| max transition at SS | 75 ps data, 45 ps clock | met (`electrical`, 25 of 25); worst data slew 72.7 ps; worst clock slew 39.9 ps in the flow's final report | release run |
| clock segments above the leaf | on M6 or M7 | all 3,105 trunks on M6 and M7 (`scripts/check_clock_layers.py`), double spacing at minimum width | release run |
| clock skew and insertion at SS | 100 ps and 400 ps (own targets) | 56.5 ps and 331.6 ps at the registers (`scripts/layout_figures.py`); sign-off skew 54.5 ps, port skew 25.0 ps | release run |
| static IR drop | 2.5% per rail, 1.5 mW per macro | 1.37% (9.6 mV, VSS), 1.19% (VDD) at 37.3 mW | release run |
| coverage | 90% of lines and branches | 99.7% and 98.9% (in CI too) | release run |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; two survivors fail the gate check and the third the held-data check (`make response_hold`), both run in CI and in the release ([survivors](runs/mutants.rst)) | release run |
| starting utilization | 54% | 54.0% at the floorplan, 66.1% routed | release run |
| outline | 1.3:1, west and east long; at most 27,960 um2 | 146.88 x 190.35 um die (27,958.6 um2), frozen | release run (goal) |
| hand-off views | pins on the pin plan; models against the block's own timing | pins on their edge, layer and span; setup and hold within 0.02 ps (1 ps allowed), clock to output within 8.2 ps at SS and 5.5 ps at FF (10 ps allowed) (`scripts/check_views.py`) | release run |
| four-state reset, scan shift | no unknown control output; every chain shifts | 1,185 samples, no X or Z; 8 chains of 2,602 to 2,608 flops, no wrong bit, through the routed netlist | release run |

Figures come from the runs listed in [runs/](runs/README.rst), with short
excerpts of the sign-off reports in [runs/excerpts/](runs/excerpts/).

## Release 1.2 in progress: functional ECO `rae_eco1`

Release 1.0's one function limit is that one-beat messages spread over more
than 16 windows run below the lane rate at two lanes (262 beats per kcycle
over 20 windows against 500). Chip integration holds release 1.0's abstract,
so the fix, 32 active-window entries at two lanes as at four, is made as a
functional ECO on release 1.0's routed database: level `rae_eco1`, with the
RTL and bench changes as patches in `eco/` that make applies to a copy
(`make eco_src`), its own configuration `signoff/rae_eco1.toml` with the
released block's limits, and its own flow folder (`ECO=eco1`). `rtl/`, `tb/`,
`rae`'s flow and its database stay as released; the ECO build checks that
`rae`'s final DEF is unchanged. **`rae_eco1` is not signed off**
([ECO record](runs/eco1.rst)). Its first sign-off, on ECO attempt 13 (the
ECO stage and its fix rounds of commit c5bd218, through `make signoff
ECO=eco1`), passed every check but three, which two faults of the ECO
cause: new registers named with plain brackets, whose parasitics sign-off's
reader missed (`parasitics`, and with it `power` and `ir`), and a reset
selection copied from the patched synthesis that lets `rst_n` reach 132
registers through terms that cancel (`crossings`). Three own steps failed
too: the clock layer check on new gated nets, the clock skew of the new
subtrees (202 ps against 100) and the cell census, whose classes now cover
the ECO's cells. Commits b707efd and
aad1236 mend both, but from the changed start the ECO's repair no longer
meets timing (setup -190.1 ps at SS in the flow's report), so the ECO's
timing closure is open and release 1.2 has not been run. The table gives
attempt 13 and its sign-off.

<img src="doc/layout_eco1.png" width="320" alt="the ECO's routed layout, attempt 13: the released clock trunks with the new branches on M6 and M7">

Excerpts of that sign-off's reports are in
[runs/excerpts_eco1/](runs/excerpts_eco1/).

The picture is attempt 13's routed layout, drawn as the released block's
(`make layout_image ECO=eco1`): the released floorplan and macros, with the
new branch and gated clock nets among the released trunks on M6 and M7.

| target | limit | measured | run |
| --- | --- | --- | --- |
| one-beat messages over 20 windows at 40 cycles of read latency | 495 beats per kcycle at least | 500 on the patched RTL; 262 on the released RTL with the same bench | ECO bench |
| every run of the bench on the patched RTL | pass | 12 of 12; sign-off `bench` 16 of 16 | ECO bench, ECO sign-off 1 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% and 98.9%; 28 of 30, 19 of 20 | ECO bench, ECO sign-off 1 |
| 33rd window with the table full and credits free (review finding E4) | stalls | stalls, and its fault is caught by the `conflict` run | ECO bench |
| ECO edits equal to the patched synthesis | proved, register by register | equivalent (512 new registers, 80 new clock gates, 1,199 cut points, 9,894 copied gates); sign-off `equiv` and `rtl` pass | `make eco1_eqcheck_edits ECO=eco1`, ECO sign-off 1 |
| released layout kept ([frozen]) | no change outside the ECO's exceptions | `frozen` 8 of 8, with 5,792 removed cells, 11,410 logic endpoints and 703 clock-tree changes excepted (`signoff/rae_eco1_frozen.toml`, written by `scripts/eco_frozen.py`); 0 released cells moved or resized; released final DEF unchanged | ECO sign-off 1 |
| routing, DRC, LVS | clean | 0 router markers; `routing`, `drc` and `lvs` pass | ECO sign-off 1 |
| setup at SS, hold at FF | met in every mode | flow's reports: +16.2 ps aged (+61.7 fresh), hold +9.8 ps aged (+11.2 fresh), shift setup +4.78 ns; sign-off `slack` 72 of 72, on parasitics that missed 1,397 nets | ECO attempt 13, ECO sign-off 1 |
| max transition, clock slew | 75 ps; 45 ps on clock pins | `electrical` 25 of 25; worst clock pin 43.1 ps in the flow's report | ECO sign-off 1 |
| parasitics, power, drop | every net extracted; power and drop run | missed: 1,397 nets without parasitics, power and drop not run (new registers' names) | ECO sign-off 1 |
| crossings | every crossing listed and sound | missed: `rst_n` reaches 132 copied registers in `func` (reset selection) | ECO sign-off 1 |
| clock segments above the leaf | on M6 or M7 | missed: 36 short M4 and M5 segments of new gated nets (`scripts/check_clock_layers.py`); attempt 5 passed | ECO sign-off 1 |
| clock skew at SS (project's check) | 100 ps | missed: 202.0 ps, the new gated subtrees up to 170 ps late (insertion 338.5 ps mean, 502.6 ps latest) | ECO sign-off 1 |
| scan chains | spread within the floorplan check's bound; every chain shifts | 2,666 to 2,672 flops, no wrong bit through the routed netlist; the check on the ECO's DEF passes, and fails on a copy with 200 flops moved (`make check_floorplan_unbalanced ECO=eco1`) | ECO sign-off 1 |
| idle power | 15% of full load at most | 2.32% (released 2.24%) | ECO sign-off 1 |
| LEF abstract | as release 1.0's | identical, byte for byte | `make views ECO=eco1` |
| cells, utilization | | 90,745 in the final report (80,937 released), 70.3% of the core | ECO attempt 13 |

## Release 1.1

Release 1.1 is commit c0dd0a7 (the repository holds no tag for it). It holds
the released block `rae`, unchanged, and the four-lane derivative
`rae_lanes4`. Both levels were built from one clean checkout of that commit,
side by side on 8 layout threads each, and both ended in SIGNOFF PASS under
`--release` ([release 1.1 run](runs/release_1_1.rst)):

| level | sign-off verdict | faults | own steps | views |
| --- | --- | --- | --- | --- |
| `rae` | `SIGNOFF PASS rae: 30 passed` | 6 of 6 caught | 15 of 15 | pass, models within 8.15 ps (SS) and 5.45 ps (FF) |
| `rae_lanes4` | `SIGNOFF PASS rae_lanes4: 30 passed` | 6 of 6 caught | 15 of 15 | pass, models within 8.81 ps (SS) and 6.92 ps (FF) |

The released block's two-lane synthesis is byte-identical to release 1.0's,
and `make eqcheck_release` proves it equal register by register to release
1.0's synthesis rebuilt from commit 9496d6f. Its layout came out the same,
and no figure of the block moved: the 22 recorded figures, the timing at
each corner, drop, power, cells, skew, mutants and the views' check all equal
release 1.0's. What changed around it is the flow and the checks: the
floorplan's pin-access rule (which leaves the two-lane floorplan as it was),
the ECO stage (which passes the routed database on unchanged), and two more
own steps, the floorplan check and the held-data check. Only the run times
moved, because the two levels shared the machine: the sign-off took 144
minutes against 75, and the faults 18 minutes against 5.

Closed at both levels: every sign-off check under the release bars, the
goals, the fifteen own steps, the views' check and the six review faults.
None of the open items below is a sign-off item.

## Release 1.0

Release 1.0 is commit 9496d6f (the repository holds no tag for it). It holds the routed block and
everything that rebuilds it: `make views` writes the hand-off views (GDS, LEF
abstract, routed netlists, SPEF per corner, timing models for `func_aged` at
SS and `func` and `func_aged` at FF, and the SDC of each mode), and the
[integration notes](doc/integration.rst) tell a chip integrator how to use
them.

Closed: every sign-off check under the release bars, both goals, the thirteen
own checks, the views' check (the abstract's pins on the floorplan's pin plan,
and each model's setup and hold within 0.02 ps of the block's own timing), and
the six review findings whose fixes the release faults undo.

Open, none of them a sign-off item:

- Known limit: one-beat messages sent round-robin to more windows than the
  16 active-window entries run below the lane rate, since each window holds
  its entry for the whole round trip. Over 20 windows at 40 cycles of read
  latency the bench measures 262 beats per kcycle against 500 (`onebeat`
  prints it and does not check it). The four-lane derivative's deeper table
  removes it there.
- The timing models' clock to output leaves out the wire from an output
  buffer to its pin, so it reads up to 8.2 ps early at SS and 5.5 ps at FF
  (the views' check allows 10 ps). A chip that closes setup on the block's
  outputs with less margin should time the block flat.
- The SRAM views are typical only, so macro paths, power (15.1 mW of the
  37.3 mW) and drop are estimates until a real memory's views replace them.
- Three mutants survive sign-off's bench (two fail the coarse clock gate
  check instead), and the release faults of findings R2 and 17 fail only
  their unit benches: `onebeat` passes with R2's fault at two lanes,
  `reset_min` with 17's and `reset_fabric` with R8's.

## Four-lane derivative `rae_lanes4`

The derivative is the engine with `LANES` = 4: one payload beat per cycle,
25.6 GB/s, the NIC's line rate. The define `RAE_LANES` sets the lane count
for the RTL and the bench (2 by default), and `design_lanes4.json` sets it to
4. Its message table has 64 entries and its active-window table 32, against
32 and 16 in the released block. Every change takes effect only at four
lanes: the two-lane synthesis is byte-identical to release 1.0's, and `make
eqcheck_release` proves it equal register by register to release 1.0's
synthesis rebuilt from commit 9496d6f. `make TARGET LANES=4` builds and
checks the derivative (configuration `signoff/rae_lanes4.toml`, flow variant
`lanes4`, results under `build/lanes4/` and `build/signoff/lanes4/`).

**Status: release 1.1, signed off at the block level.** The outline is
frozen at a die of 165.456 x 214.650 um (35,515 um2). `make release LANES=4`
from the clean checkout of release 1.1 ended `SIGNOFF PASS rae_lanes4: 30
passed` under `--release`, with its six review faults caught, both goals met
and all fifteen own steps passed, its views' check among them ([release 1.1
run](runs/release_1_1.rst)). Every figure below comes from that run unless its
row names another, and each equals that of the closure run that recorded the
derivative's row in `runs/signoff.csv` ([closure](runs/lanes4_closure.rst)).

<img src="doc/layout_lanes4.png" width="320" alt="routed four-lane layout: payload SRAMs on the west side, window and hazard SRAMs in the south band">

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | 99% of one beat per cycle | 100.0% (1,000 beats per kcycle on the workload); in the first pass also 1,000 on one-beat messages, a one- and two-beat mix and one to three beats over 20 windows, at 40 cycles of read latency | release 1.1 (bench), first pass |
| AHB window read under a one-beat stream | 10 `hclk` cycles (interface) | within the bench's check; 9 cycles measured, idle and under the stream | release 1.1 (bench), first pass |
| cells | limit 100,000 synthesized cells times 1.5 | 78,270 synthesized (77,218 logic), 119,614 placed (estimate of 50,000 missed by 57%) | release 1.1 |
| setup at SS, aged and fresh | met at 1.25 ns | +91.8 ps, +114.0 ps | release 1.1 |
| hold at FF, aged and fresh | met | +8.0 ps, +9.5 ps | release 1.1 |
| every mode at every corner | met | 72 of 72 slack items; shift setup +4.80 ns | release 1.1 |
| outline | at most 35,516 um2 (frozen) | 35,515.1 um2 | release 1.1 (goal) |
| router DRC, sampled DRC | none | 0 markers; `drc` 3 of 3 | release 1.1 |
| clock segments above the leaf | on M6 or M7 | all 3,978 trunks on M6 and M7 (`scripts/check_clock_layers.py`) | release 1.1 |
| max transition at SS | 75 ps data, 45 ps clock | met (`electrical`, 25 of 25); worst clock slew 41.4 ps in the flow's final report | release 1.1 |
| clock skew, insertion at SS | 100 ps, 400 ps (own) | 63.9 ps, 365.7 ps at the registers; sign-off skew 57.6 ps, port skew 33.2 ps | release 1.1 |
| static IR drop | 2.5% per rail | 1.71% (12.0 mV, VSS), 1.45% (VDD) at 50.0 mW, 15.3 mW of it in the SRAMs | release 1.1 |
| idle power | 15% of full load | 1.92% (0.673 mW idle against 35.087 mW, standard cells at TT) (`scripts/idle_power.py`) | release 1.1 |
| SLVT share, gated flops | 28%, 90% | 3.1%, 99.6% (26,859 of 26,958) | release 1.1 |
| utilization | 54% at the floorplan | 53.9%, 67.6% routed | release 1.1 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% and 98.9%; 28 of 30, 19 of 20 | release 1.1 |
| hand-off views | as for the released block | pins on their edge, layer and span; clock to output within 8.81 ps at SS and 6.92 ps at FF (10 ps allowed) | release 1.1 |

Runs: [four-lane trial](runs/lanes4_trial.rst), [first full
pass](runs/lanes4_first_pass.rst), [closure](runs/lanes4_closure.rst), [release
1.1](runs/release_1_1.rst). The derivative's coverage and mutants run
in its sign-off, not in `make ci`, which runs its lock, design and bench
checks only: with them the landing checks took 42 minutes beside a sign-off
run, and without them 29.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; top `rae` |
| `models/` | the project's simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the top-level bench (`rae_tb`) and unit benches in `tb/unit/` |
| `model/` | the Python reference model, the vector generator and the Murphi models |
| `eco/` | the RTL and bench patches of `rae_eco1` (32 active-window entries at two lanes), applied to a copy by `make eco_src` |
| `tests/` | pytest tests of the model and the own scripts, the four-state, scan, power and clock-gate harnesses; `tests/cases/` holds the generated operation vectors |
| `constraints/` | the SDC for the modes `func`, `func_aged`, `shift` and `shift_aged` |
| `flow/` | floorplan, grid, scan, clock tree, routing, views and report scripts for OpenROAD-flow-scripts |
| `scripts/` | the long-life settings, the own checks (floorplan, clock layers, netlist, layout and idle-power figures, views), the cell census and the timing triage, bump feed points, step runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | the run table, a record of each run that decided something, and report excerpts |

## How to build and test

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, KLayout, Python 3 with pytest, and rumur for the protocol
models.

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: model and script tests, unit benches, the four-state reset run, the coarse clock gate check, `signoff run --only lock,design,bench,coverage,mutants`, the derivative's lock, design and bench, the ECO level's bench on the patched copy and its early sign-off on the patched synthesis, the flow through placement with the floorplan check, equivalence of the placed netlist and the early sign-off, and the scan shift run |
| `make signoff` | from a clean checkout: the layout to GDS, the hand-off views, `signoff run signoff/rae.toml` over all four modes and every corner, then the own checks (clock layers, SLVT share and gated flops, skew, insertion and utilization, idle power, four-state, coarse clock gates, scan shift through the routed netlist) and the reports of the cell census and the timing triage; every step's log and a summary in `build/signoff/steps/` |
| `make release` | everything that `make signoff` does, with `signoff run --release`: nothing may be open, and the six review faults under `tests/faults/` must each fail their test |
| `make views` | the hand-off views in `build/views/`: GDS, LEF abstract, routed netlist (with and without supplies), SPEF, a Liberty timing model for `func_aged` at SS and for `func` and `func_aged` at FF, each written in a session of its own, and the SDC of each mode, with a README that names their commit; `scripts/check_views.py` then holds the abstract's pins to the floorplan's pin plan and each model's setup, hold and clock to output to the block's own timing at its corner |
| `make model` | the Murphi models of the message protocol and the hazard pipeline (outside CI, a few minutes) |
| `make synth`, `make place`, `make final` | synthesis, placement, and the clock tree and routing to GDS |
| `make excerpts` | the report excerpts of the last `make signoff` into `runs/excerpts/` |
| `make layout_image` | the layout picture `doc/layout.png` from the routed DEF (`doc/layout_eco1.png` with `ECO=eco1`, `doc/layout_lanes4.png` with `LANES=4`) |
| `make cell_census` | the placed cells by the step that added them and by kind ([cell census](runs/cell_census.rst)) |
| `make timing_triage` | worst setup at SS and hold at FF in `func_aged` by path group of the engine, from the final endpoint reports |
| `make eqcheck_release` | the two-lane synthesis compared, register by register, with release 1.0's synthesis rebuilt from commit 9496d6f; since the four mends of release 1.2 it is no longer equal, and the target is kept to show the difference |
| `make TARGET LANES=4` | any of these targets for the four-lane derivative `rae_lanes4`, with its own configuration and result folders |
| `make eco_src`, `make bench_eco1`, `make early_eco1` | the patched copy of `rtl/` and `tb/` for `rae_eco1`, its bench, and its early sign-off on the patched synthesis |
| `make TARGET ECO=eco1` | any of the flow and sign-off targets for `rae_eco1`, laid out from the patched copy through `rae`'s stages and floorplan scripts |
| `make gate_idle` | every coarse clock gate closed from the sixteenth idle cycle on, in a harness around the bench |
| `make response_hold` | the control port's response registers loaded on the edge of their acknowledge toggle and held until the `hclk` side reads them, in a harness around the bench |

`make ci` is the test command; `.ci/run` installs what it uses and calls it.
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

## Open items

Sign-off of `rae` and `rae_lanes4` has no open item, and `signoff/pending` is
empty. The functional ECO `rae_eco1` is not signed off, and release 1.2 has
not been run ([ECO record](runs/eco1.rst)):

- Its first sign-off (attempt 13, commit c5bd218) failed `crossings`,
  `parasitics`, `power` and `ir`, for two faults that commits b707efd and
  aad1236 mend (escaped names of new registers; the released reset selection
  in whole copies), and the own steps' clock layer check and clock skew
  (202 ps against 100: the new gated subtrees have more levels than the
  released ones). From the mended start the ECO's repair misses setup
  (-190.1 ps at SS in the flow's report after three fix rounds): repair on
  placement estimates does not see what the new entries' long nets cost once
  routed, and the fix rounds on extracted wires string buffers along them.
  Timing closure of the ECO, its sign-off and the release are open.
- The ECO copies 9,878 gates, against the plan's 2,500 to 3,500 cells. Pattern
  matches of released logic failed the edits' proof in rare states, so four
  register groups and two modules' gate enables (`flow/eco1_exact.txt`) are
  copied whole from the patched synthesis, apart from seven reset selections
  that a full check of their few leaves takes from the released netlist.

- Power and drop count the specification's 1.5 mW for each SRAM in place of
  the kit view's clock energy (up to 4.4 mW a macro), through a copy of the
  view without its power groups that make writes ([static drop
  trials](runs/drop.rst)).
- The SRAM views are typical only, so paths through the macros are estimates,
  as sign-off notes.
- Three mutants survive sign-off's bench at each lane count, since that bench
  may not reach inside the design. Two of them (18 and 19 at two lanes, 17
  and 18 at four, which keep a coarse clock gate open when idle) fail the
  coarse clock gate check,
  and the third (105 at two lanes, 108 at four, the control port's response
  load) fails the held-data check. Both checks run in CI and in the release
  ([mutant survivors](runs/mutants.rst)).
- The bench's `reset_min` run fails with the project's simulator on the
  unchanged RTL. The bench stamps a transfer's end 50 ps after the clock edge
  that completes it, so a reset that falls in that gap is wrongly taken as
  overlapping the transfer. The project's simulator draws such an offset and
  sign-off's does not. The bench is locked, so the run stays as it is
  ([mutant survivors](runs/mutants.rst)).
- The timing models' clock to output leaves out the wire from an output
  buffer to its pin (up to 8.2 ps at SS), as the views' check shows
  ([integration notes](doc/integration.rst), section Hand-off views).
- At two lanes, review findings R2 and 17 are caught only by the hazard and
  AHB unit benches. The top bench's `onebeat` run passes with R2's fault,
  because at two lanes the engine needs only half a line a cycle, and
  `reset_min` passes with 17's, because the bench's synchronisers never
  resolve late. `reset_fabric` passes with R8's fault, which `reset_min`
  catches ([design review](doc/design_review.rst)). At four lanes `onebeat`
  catches R2's fault, and 17's still needs the AHB unit bench.
- The floorplan's pin-access rule keeps M5 tracks off the first 24 nm inside
  each west-facing SRAM pin edge. East-facing (mirrored) edges have such
  tracks (four at each lane count) and are not ruled: the router has entered
  their pins on M4 in every layout so far, which is an observation, not a
  derivation ([closure](runs/lanes4_closure.rst)).
- The clock trunks carry double spacing at minimum width: the kit's width
  table for M6 and M7 has no width of twice the minimum, and 0.16 um trunks
  broke the 45 ps clock transition ([trunk width trial](runs/trunk_width.rst)).
  The requirements' trunk layers and clock transition are both met.

The RTL is frozen: from here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit. One change has been made since the
freeze: the design's assertions are disabled while the reset is unknown as
well as asserted (commit 6f737cc), because four-state runs of the bench saw
them fire at the first clock edge. Synthesis of the RTL before and after it
gives the same netlist, byte for byte.
