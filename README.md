# Ingwiller-RAE

Ingwiller-RAE is the RMA accumulate engine of one port of a 200 Gb/s HPC NIC.
It checks each accumulate message against its window's exposure epoch, keeps
operations on one 64-byte line in order, reads the line, applies integer or
FP64 operations in its ALU lanes and writes the line back, then posts
completion and wait-done events. Firmware sets it up over AHB-Lite. It is
built in ASAP7 at 800 MHz with ten 128x64 two-port SRAMs, to be closed at the
NIC's long-life grade.

<img src="doc/layout.png" width="320" alt="placed layout: payload SRAMs on the west side, window and hazard SRAMs in the south band">

The picture is the placed trial layout with two lanes (SRAMs blue, registers
orange, logic green), drawn by `scripts/layout_picture.py`.

**Status: not signed off.** The engine is written at full size, its bench
passes with mutants and coverage, and it has been routed once to GDS with no
router or DRC markers. The first full sign-off failed (see Open items).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS, aged (`func_aged`) | met at 1.25 ns | +113.1 ps | first full sign-off |
| hold at FF, fresh and aged | met | +9.1 ps fresh, +3.0 ps aged in function; -209 ps in shift | first full sign-off |
| cells | about 50,000; limit 100,000 | 57,022 synthesized (56,487 logic) | first full sign-off |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (57,607 against 66,301 with four) | trial synthesis |
| throughput | one beat per 4/`LANES` cycles, 99% | 100.8% (504 beats per kcycle) | first full sign-off (bench) |
| header to read request | 7 cycles at most | 6 cycles (bench assertion) | bench `onebeat` |
| SLVT share | 28% of cells at most | 6 to 7% after placement; not yet measured on the routed netlist | trial placement |
| flops behind clock gates | 90% at least | 99.5% after placement | trial placement |
| max transition | 75 ps data, 45 ps clock | met (`electrical`); worst clock slew 40.6 ps at SS | first full sign-off, first routed run |
| clock segments above the leaf | on M6 or M7 | none off M6 and M7 (3,237 trunks); trunks have double spacing but minimum width | first routed run |
| idle power | 15% of full load at most | not measured yet | |
| static IR drop | 2.5% per rail | not measured yet (the routed netlist could not be read) | |
| starting utilization | 54% | 53.9% at floorplan, 69.7% routed | trial placement, first full sign-off |
| outline | 1.3:1, west and east long | 146.9 x 190.6 um | first full sign-off |

Figures come from the runs listed in [runs/](runs/README.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; top `rae` |
| `models/` | the project's simulation models of the SRAM macro and the clock-gate cell |
| `tb/` | the top-level bench (`rae_tb`) and unit benches in `tb/unit/` |
| `model/` | the Python reference model, the vector generator and the Murphi models |
| `tests/` | model tests; `tests/cases/` holds the generated operation vectors |
| `constraints/` | the SDC for the modes `func`, `func_aged`, `shift` and `shift_aged` |
| `flow/` | floorplan, grid, scan and report scripts for OpenROAD-flow-scripts |
| `scripts/` | the long-life settings script, the floorplan check, CI steps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | the run table and a record of each run that decided something |

## How to build and test

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, KLayout, Python 3 with pytest, and rumur for the protocol
models.

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: model tests, unit benches, the four-state reset run, `signoff run --only lock,design,bench,mutants`, the flow through placement with the floorplan check, equivalence of the placed netlist and the early sign-off, and the scan shift run |
| `make model` | the Murphi models of the message protocol and the hazard pipeline (outside CI, a few minutes) |
| `make synth`, `make place`, `make final` | synthesis, placement, and the clock tree and routing to GDS, of the chosen lane count |
| `make picture` | the layout picture |

`make ci` is the test command; `.ci/run` installs what it uses and calls it.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure.

- The routed netlist of the first full sign-off could not be read, because a
  split clock trunk buffer and its net shared one name. That stopped gate
  simulation, equivalence, structure, crossings, power and IR drop. The name
  is fixed in the flow; the layout has not been rerun since.
- Shift-mode hold is not repaired: the flow repairs hold in `func_aged` only,
  and `scan_out[7]` misses output hold by 84 ps.
- The clock trunks' double-width rule cannot be drawn on M6 and M7, so trunks
  have double spacing at minimum width.
- The idle-power and SLVT-share scripts are not written yet; the clock layer,
  floorplan, scan shift and four-state checks are.
- Clock-domain crossing entries, hand-off views (LEF, Liberty per corner,
  SPEF, SDC) and `make signoff` are not built yet.
