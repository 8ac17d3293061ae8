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

The picture is `rae`'s routed block of the mended RTL, drawn by OpenROAD's
`save_image` (`make layout_image`): the ten SRAMs hatched, four payload macros
down the west side and the window and hazard macros in the south band, with
the clock trunks on M6 (blue) and M7 (pink). Supply, signal and fill wiring
are hidden.

**Status: release 1.2 in progress.** Four faults of the RTL against the
interface specification are mended, and every level has a new layout of the
mended RTL within the specification's own 72% routed utilization (see Release
1.2 below, its [record](runs/release_1_2.rst) and the [record of the
layouts](runs/utilization_1_2.rst)). A level counts as signed off only when
its sign-off run gives `SIGNOFF PASS` and every own step passes. Every
level is signed off on its new layout: `make signoff` gave `SIGNOFF PASS rae:
28 passed`, `SIGNOFF PASS rae_eco1: 28 passed` and `SIGNOFF PASS rae_lanes4:
28 passed`, and all fifteen own steps passed in each run. The release run, which
plants the review's faults, has not been made on the mended RTL, so release
1.1 (commit c0dd0a7) is the last release. The table gives `rae` on its new
layout, from the runs that its last column names.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS, aged (`func_aged`) | met at 1.25 ns | +69.8 ps (+101.0 ps fresh); worst from the header port `in_hdr[6]` to the ingress framing-error register | `rae-1.2b-signoff-3` |
| hold at FF, fresh and aged | met | +9.5 ps fresh, +6.3 ps aged; worst from the AHB write data port `hwdata[12]` to its register | `rae-1.2b-signoff-3` |
| every mode (`func`, `func_aged`, `shift`, `shift_aged`) at SS, TT and FF | met | 78 of 78 slack items; shift setup +4.77 ns, shift hold as function | `rae-1.2b-signoff-3` |
| timing by path group (`func_aged`) | met | least setup +65.1 ps (header to read request), FP64 stages +87.8 ps, read data to write data +100.3 ps; least hold +6.4 ps (`make timing_triage`, flow's extraction) | `rae-1.2b-signoff-3` |
| cells | about 50,000; limit 100,000 | 65,743 synthesized (64,832 logic); 92,332 placed with port, repair, tree and hold buffers | `rae-1.2b-signoff-3` |
| cell area | | 15,582 um2 without taps and macros; SRAMs 2,809 um2 | `rae-1.2b-signoff-3` |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (57,607 against 66,301 with four, at the first synthesis) | trial synthesis |
| throughput | one beat per 4/`LANES` cycles, 99% | 100.0% (500 beats per kcycle in steady state; the bench also fails a rate above the lane rate) | `rae-1.2b-signoff-3` (bench) |
| header to read request | 7 cycles at most | 6 cycles (bench assertion) | bench `onebeat` |
| SLVT share | 28% of cells at most | 2.3% of 92,332 (`scripts/netlist_figures.py`) | `rae-1.2b-signoff-3` |
| flops behind clock gates | 90% at least | 99.5% (21,560 of 21,673) (`scripts/netlist_figures.py`) | `rae-1.2b-signoff-3` |
| coarse clock gates closed when idle | 16 cycles at most (specification) | one cycle into each of four quiet windows (`make gate_idle`) | `rae-1.2b-signoff-3` |
| idle power | 15% of full load at most | 2.48% (0.553 mW idle against 22.321 mW, standard cells at TT) (`scripts/idle_power.py`) | `rae-1.2b-signoff-3` |
| max transition at SS | 75 ps data, 45 ps clock | met (`electrical`, 25 of 25; worst data slew 73.3 ps); worst clock slew 40.7 ps in the flow's final report | `rae-1.2b-signoff-3` |
| clock segments above the leaf | on M6 or M7 | every trunk on M6 and M7 (10,191 um of 11,306 um of trunk wire, the rest within 2 um of the trunks' own cells) (`scripts/check_clock_layers.py`), double spacing at minimum width | `rae-1.2b-signoff-3` |
| clock skew and insertion at SS | 100 ps and 400 ps (own targets) | 73.8 ps and 342.2 ps at the registers (`scripts/layout_figures.py`); sign-off skew 67.8 ps, port skew 31.1 ps | `rae-1.2b-signoff-3` |
| static IR drop | 2.5% per rail, 1.5 mW per macro | 1.39% (9.7 mV, VSS), 1.16% (VDD) at 37.1 mW, 15.1 mW of it in the SRAMs | `rae-1.2b-signoff-3` |
| coverage | 90% of lines and branches | 99.7% and 99.0% (in CI too) | `rae-1.2b-signoff-3` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; two survivors fail the gate check and the third the held-data check (`make response_hold`), both run in CI ([survivors](runs/mutants.rst)) | `rae-1.2b-signoff-3` |
| starting utilization | 54% | 54.0% at the RTL freeze; the mended RTL fills the frozen core to 58.0% at the floorplan | `rae-1.2b-signoff-3` |
| routed utilization | 72% at most (own target) | 68.0% | `rae-1.2b-signoff-3` |
| outline | 1.3:1, west and east long; at most 27,960 um2 | 146.88 x 190.35 um die (27,958.6 um2), frozen | `rae-1.2b-signoff-3` (goal) |
| hand-off views | pins on the pin plan; models against the block's own timing | pins on their edge, layer and span; clock to output within 8.92 ps at SS and 5.29 ps at FF (10 ps allowed) (`scripts/check_views.py`) | `rae-1.2b-signoff-3` |
| four-state reset, scan shift | no unknown control output; every chain shifts | 1,185 samples, no X or Z; 8 chains of 2,709 flops, no wrong bit, through the routed netlist | `rae-1.2b-signoff-3` |

`rae-1.2b-signoff-3` is `make signoff SIGNOFF_ARGS=--record` on commit
bece08f, whose layout files are those of commit 938c9b2: `SIGNOFF PASS rae:
28 passed`, and all fifteen own steps passed ([record of the
layouts](runs/utilization_1_2.rst)). Its figures are in `runs/signoff.csv`.

Figures come from the runs listed in [runs/](runs/README.rst), with short
excerpts of the sign-off reports in [runs/excerpts/](runs/excerpts/).

## Release 1.2 in progress: four engine faults mended, new layouts

Four faults of the RTL broke rules of the interface specification, at both
lane counts:

- a refused message waited behind a full wait list, because the lines of a
  refused message still waited for wait-list room as drops;
- a stalled decision stage resumed only when every table had room, not when
  what the stalled message needed was back;
- the message table retired only its oldest entry, so one operation waiting
  for a line (behind a held firmware operation, say) kept every later one in
  flight and its entry taken;
- an AHB transfer in the first two or three `hclk` cycles after `hresetn`
  rose got OKAY and was dropped.

All four are mended in `rtl/`, and each has a phase of the bench that failed
before the mend and passes after it, at both lane counts ([release 1.2
record](runs/release_1_2.rst)). The message table now retires entries in any
order and counts, for each entry, the earlier entries on a common line, which
keeps the interface's event order. That costs about 1,000 um2 of cells at two
lanes, so the frozen outlines start at 58.0% at two lanes, 59.6% with 32
active-window entries and 60.1% at four, against 54% at the RTL freeze, and
every level needs a new layout. The layouts use the unchanged floorplan
scripts, outlines and pin plans.

`rae_eco1`, the block with 32 active-window entries at two lanes (the patches
in `eco/`), is now laid out on its own through `rae`'s stages in place of a
functional ECO of release 1.0's routed database, since that database no
longer holds the released RTL. The ECO's scripts stay in the tree outside the
build and CI (`tools/eco1.mk`, `flow/eco1.tcl`, `flow/eco1_fix.tcl`,
`scripts/eco_edits.py`, `scripts/eco_frozen.py` with
`signoff/rae_eco1_frozen.toml`); they run at commit 0431e15 ([ECO
record](runs/eco1.rst)), and nothing here is claimed from them.

The first layouts of the mended RTL went over the specification's own 72%
routed utilization at every level (73.3% for `rae`), and at four lanes they
also failed the clock layer check and the views' check. The layouts of every
level were made again with these flow changes ([record of the
layouts](runs/utilization_1_2.rst)):

- the repair after the clock tree changes the cells of failing paths alone,
  where it had sized every cell of the design for slack that nothing needed
  (6.7% of cell area);
- the leaf buffer behind each clock gate starts at BUFx4 and grows only where
  its edge needs it, where the tree builder gave each of about 3,000 gates
  (3,900 at four lanes) a BUFx12f;
- the global router keeps a reserve of 0.20 in place of 0.25, since 0.25 left
  one gcell edge of the four-lane message table a track over;
- each output's last buffer stands at its pin, and the eight full adders
  between ports and registers are rebuilt from simple gates, because the
  timing model writer leaves out the wire to the pin and the adder's arc from
  carry to sum;
- the ECO stage checks the clock layers on its own result and reroutes again
  with wider keep-outs, and keeps each router marker's layer out of the
  marker's box while it reroutes that marker's nets.

| level | layout of the mended RTL (flow's final reports) | sign-off |
| --- | --- | --- |
| `rae` | 0 router markers after the ECO stage, which resizes one inverter and adds a repeater; 92,332 cells, 68.0%; setup +65.1 ps, hold +6.4 ps; views within 8.92 ps | signed off: `SIGNOFF PASS rae: 28 passed` and all fifteen own steps pass (`rae-1.2b-signoff-3`); setup +69.8 ps, hold +6.3 ps, worst data slew 73.3 ps |
| `rae_eco1` | 0 markers after the ECO stage; 95,457 cells, 69.6%; setup +64.1 ps, hold +7.1 ps; views within 8.54 ps | signed off: `SIGNOFF PASS rae_eco1: 28 passed` and all fifteen own steps pass (`eco1-1.2b-signoff`); setup +63.0 ps, hold +6.1 ps, worst data slew 73.6 ps |
| `rae_lanes4` | 0 markers; the ECO stage adds an SRAM clock repeater and a data repeater and resizes one inverter; 128,602 cells, 70.5%; setup +20.9 ps, hold +8.3 ps; views within 2.39 ps | signed off: `SIGNOFF PASS rae_lanes4: 28 passed` and all fifteen own steps pass (`lanes4-1.2b-signoff`); setup +33.5 ps, hold +8.2 ps, worst data slew 73.9 ps, mutants 28 of 30 and 20 of 20 |

The sign-offs of the first layouts (`SIGNOFF PASS` at every level, with own
steps failing) are in the [release 1.2 record](runs/release_1_2.rst) and no
longer describe the layouts that the flow builds.

Release 1.1 (below) stays the last release; its layouts hold the RTL before
the mends.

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
goals, the fifteen own steps, the views' check and the six review faults,
on the RTL before the four mends of release 1.2.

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

**Status: the layout of the mended RTL is signed off.** The outline is
frozen at a die of 165.456 x 214.650 um (35,515 um2). `make signoff LANES=4
SIGNOFF_ARGS=--record` on commit 107293b ended `SIGNOFF PASS rae_lanes4: 28
passed`, and all fifteen own steps passed, the views' check among them (run
`lanes4-1.2b-signoff`, [record of the layouts](runs/utilization_1_2.rst)).
The release run, which also plants the review's faults, has not been made on
this layout; release 1.1 (commit c0dd0a7) is the last four-lane release
([release 1.1 run](runs/release_1_1.rst)). Every figure below comes from
`lanes4-1.2b-signoff` unless its row names another run.

<img src="doc/layout_lanes4.png" width="320" alt="routed four-lane layout: payload SRAMs on the west side, window and hazard SRAMs in the south band">

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | 99% of one beat per cycle | 100.0% (1,000 beats per kcycle on the workload); in the first pass also 1,000 on one-beat messages, a one- and two-beat mix and one to three beats over 20 windows, at 40 cycles of read latency | `lanes4-1.2b-signoff` (bench), first pass |
| AHB window read under a one-beat stream | 10 `hclk` cycles (interface) | within the bench's check; 9 cycles measured, idle and under the stream | `lanes4-1.2b-signoff` (bench), first pass |
| cells | limit 100,000 synthesized cells times 1.5 | 94,645 synthesized (93,321 logic), 128,602 placed | `lanes4-1.2b-signoff` |
| setup at SS, aged and fresh | met at 1.25 ns | +33.5 ps, +74.3 ps; worst from the payload's read data register to an ALU lane's delay register | `lanes4-1.2b-signoff` |
| hold at FF, aged and fresh | met | +8.2 ps, +9.6 ps, on a scan input in the message table | `lanes4-1.2b-signoff` |
| every mode at every corner | met | 78 of 78 slack items; shift setup +4.80 ns | `lanes4-1.2b-signoff` |
| outline | at most 35,516 um2 (frozen) | 35,515.1 um2 | `lanes4-1.2b-signoff` (goal) |
| router DRC, sampled DRC | none | 0 markers after the ECO stage; `drc` passes | `lanes4-1.2b-signoff` |
| clock segments above the leaf | on M6 or M7 | all 4,398 trunks on M6 and M7 (`scripts/check_clock_layers.py`) | `lanes4-1.2b-signoff` |
| max transition at SS | 75 ps data, 45 ps clock | met (`electrical`); worst data slew 73.9 ps; worst clock slew 41.1 ps in the flow's final report | `lanes4-1.2b-signoff` |
| clock skew, insertion at SS | 100 ps, 400 ps (own) | 52.2 ps, 358.7 ps at the registers (aged); sign-off skew 48.3 ps, port skew 17.1 ps | `lanes4-1.2b-signoff` |
| static IR drop | 2.5% per rail | 1.75% (12.3 mV, VSS), 1.57% (VDD) at 48.7 mW, 15.3 mW of it in the SRAMs | `lanes4-1.2b-signoff` |
| idle power | 15% of full load | 1.95% (0.662 mW idle against 33.890 mW, standard cells at TT) (`scripts/idle_power.py`) | `lanes4-1.2b-signoff` |
| SLVT share, gated flops | 28%, 90% | 3.2%, 99.6% (28,460 of 28,573) | `lanes4-1.2b-signoff` |
| utilization | 54% at the floorplan; 72% routed (own) | 60.1% at the floorplan (53.9% at the RTL freeze), 70.5% routed | `lanes4-1.2b-signoff` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% and 99.0%; 28 of 30, 20 of 20 | `lanes4-1.2b-signoff` |
| hand-off views | as for the released block | pins on their edge, layer and span; clock to output within 2.39 ps at SS and 1.16 ps at FF (10 ps allowed) | `lanes4-1.2b-signoff` |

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

Release 1.2 is not released, and `signoff/pending` is empty:

- The release run of the three levels from one clean checkout (`make
  release`), which also plants the review's faults, has not been made on the
  mended RTL.
- The flow's repairs stop at the slew limit, while sign-off reads long wires
  a few per cent slower, and nets behind `scan_mode`, which the constraints
  hold constant, get no repair at all. The ECO stage's cell edits
  (`flow/rae_eco_edits.tcl`, `flow/lanes4_eco_edits.tcl`) mend the nets that
  sign-off found, and the worst data slew of the signed-off layouts is 73.3
  ps (`rae`) and 73.9 ps (`rae_lanes4`) against 75 ps; another layout can
  show such a net again.
- Power and drop count the specification's 1.5 mW for each SRAM in place of
  the kit view's clock energy (up to 4.4 mW a macro), through a copy of the
  view without its power groups that make writes ([static drop
  trials](runs/drop.rst)).
- The SRAM views are typical only, so paths through the macros are estimates,
  as sign-off notes.
- Three mutants survive sign-off's bench at two lanes, since that bench may
  not reach inside the design. Two of them (18 and 19, which keep a coarse
  clock gate open when idle) fail the coarse clock gate check, and the third
  (105, the control port's response load) fails the held-data check. Both
  checks run in CI and in the release. At four lanes sign-off's bench catches
  every control mutant (20 of 20), and the two survivors (17 and 18, as 18
  and 19 at two lanes) fail the coarse clock gate check
  ([mutant survivors](runs/mutants.rst)).
- The bench's `reset_min` run fails with the project's simulator on the
  unchanged RTL. The bench stamps a transfer's end 50 ps after the clock edge
  that completes it, so a reset that falls in that gap is wrongly taken as
  overlapping the transfer. The project's simulator draws such an offset and
  sign-off's does not. The run is left as it is
  ([mutant survivors](runs/mutants.rst)).
- The timing models' clock to output leaves out the wire from the last
  buffer of an output to its pin. The flow puts that buffer at the pin, but
  at two lanes some end up about 25 um away after the later repairs, so
  `rae`'s models read up to 8.92 ps early at SS, as the views' check shows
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
review or a failing test, written in its commit. Since the freeze the design's
assertions are disabled while the reset is unknown as well as asserted
(commit 6f737cc), and four faults against the interface specification were
mended (see Release 1.2 above), each with a bench phase that failed before the
mend.
