# Snare-OFR

Snare-OFR is the optical-flow occlusion check and weighted-median refinement block of an ADAS vision SoC. It takes the backward and forward flow of one flow engine as 72-bit beats, marks each forward vector occluded when its round trip through the backward flow fails a programmable test, and replaces every vector by the weighted median of its 5x5 neighbourhood. It is one flat ASAP7 block, `snare_ofr`, with a 1.1 GHz core clock, a 550 MHz AXI4-Lite port, five median lanes and nine SRAM macros.

![Routed layout of the base, run S6](runs/snare_ofr_routed.png)

## Release 1.0

RELEASE_PARAGRAPH

| Revision | What it is | Sign-off (S6) | Own checks (S6) | `signoff run --release` |
|---|---|---|---|---|
| `snare_ofr` | the base | SIGNOFF PASS, 27 passed | PASS | RELEASE_BASE |
| `snare_ofr_eco1` | the base with ECO 1, center tap weight doubled | SIGNOFF PASS, 28 passed | PASS | RELEASE_ECO1 |
| `snare_ofr_eco2` | the base with ECO 2, occluded-vector count (OCC_COUNT, OCC_LAST) | ECO2_VERDICT | ECO2_OWN | RELEASE_ECO2 |

Each revision is made by a script on the base's routed database (`flow/scripts/revision.tcl` with `eco/eco1.tcl` or `eco/eco2.tcl`), within 1% of the base's 62,365 placed standard cells, with outline, pins, macros, power grid and clock tree unchanged. No revision carries both changes. The run records are `runs/closure.rst` (base) and `runs/revisions.rst` (revisions); the run table is `runs/README.rst`.

**RTL freeze**: the RTL is frozen at 6fc63ce, the last commit that changed `rtl/`. The freeze was declared in c51fab5, after the first full pass (runs R1, E1, S1 and S2), none of whose runs called for an RTL change. Each late change is a patch in `eco/`, applied by make to a copy of the RTL under `build/`.

## Targets and results

All measured figures are from run S6 at 0d0e5be (sign-off's figures unless the row names an own check or a report), one column a revision.

TARGETS_TABLE

## Hand-off views

`make views` builds the views of all three revisions from their final databases, and `make view-files` (base), `make eco1-views` and `make eco2-views` build one revision's set. Each lands in that revision's build folder, `build/snare_ofr/views/`, `build/snare_ofr_eco1/views/` or `build/snare_ofr_eco2/views/`, and none is committed.

| File | Contents |
|---|---|
| `NAME.odb`, `NAME.gds` | final database and GDS |
| `NAME.lef` | abstract of the top with its pins; every layer obstructed, except M1 to M5 and the implant layers over the keep-out at the north-east corner |
| `NAME_slow.lib`, `NAME_typical.lib`, `NAME_fast.lib` | timing model at SS, TT and FF, each written in a session with one corner loaded, from constraints without the ports' driving cells; the cell is `snare_ofr` in every revision |
| `NAME.v` | Verilog netlist without fill and taps |
| `NAME_slow.spef`, `NAME_typical.spef`, `NAME_fast.spef` | parasitics of each corner |
| `NAME_func.sdc`, `NAME_shift.sdc` | constraints of each mode |

VIEWS_PARAGRAPH

How the block is placed in the SoC (instances, pins by side, clocks, resets, port budgets, drivers and loads, IR share, power, keep-out, differences between revisions and estimates) is in `doc/integration.rst`.

## What is open

OPEN_LIST

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `snare_ofr.sv` |
| `tb/`, `design.json`, `design_eco1.json`, `design_eco2.json` | self-checking top-level bench (11 runs) and its description for `signoff`, for the base and each revision |
| `model/` | bit-exact reference model in Python with the ECO 1 and ECO 2 functions as options, its tests, and the generator of `tests/cases/` |
| `tests/` | unit benches, SRAM and clock-gate simulation models, own-check benches and damage tests, bench cases |
| `constraints/` | `func.sdc`, `shift.sdc`, `common.sdc` |
| `flow/` | ORFS synthesis settings, the project's OpenROAD stages (`flow/scripts/`) and the back-end targets (`flow/backend.mk`) |
| `eco/` | the patches of ECO 1 and ECO 2, their database edits and cone copier, and their make targets |
| `signoff/` | sign-off configurations of the three revisions, locked limits, pending list, own checks (`signoff/checks/`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, report excerpts, `signoff.csv` |

## Tools

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the ASAP7 platform of ORFS.

## Use

| Command | What it does |
|---|---|
| `make test` | model tests, unit benches, then `signoff run` of lock, design, bench, coverage and mutants (the test command; CI runs it) |
| `make place` | synthesis, floorplan, power grid, scan flops and placement into `build/snare_ofr/`, then the floorplan and scan check |
| `make report image` | congestion and timing estimate at global route, and the picture of the placed layout |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | the flow through placement with its checks, as CI runs it |
| `make cts route eco finish gds` | clock trees, global and detailed routing, the incremental ECO round, finish (fill, netlist, SPEF, routed picture) and GDS |
| `make loop-report`, `make eco1-loop-report` | setup slack of every engine's decision loop at SS on the final extraction, for the base or a revision |
| `make crossing-report` | slack of the paths between `clk` and `aclk` at SS and FF on the base's final extraction |
| `make eco1-rtl eco2-rtl`, `make eco1-synth eco2-synth` | the patched RTL copies and their synthesis under `build/` |
| `make eco1-layout eco2-layout` | a revision made on the base's final database, to GDS |
| `make eco1-signoff eco2-signoff` | a revision's `signoff` run and its own checks |
| `make signoff` | the base to GDS, both revisions from its database, `signoff` of all three and the own checks of each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); logs and a summary under `build/signoff_logs/` |
| `make release` | `signoff run --release` of the three revisions side by side (`RELEASE_JOBS` each), after `make signoff` |
| `make views` | the hand-off views of the three revisions |
| `make own-checks`, `make own-checks-bad`, `make eco-checks-bad` | the base's own checks alone, and each own check on a damaged input, where it must fail |

A stage reruns only when its inputs' content changes. `THREADS` sets the thread count (default 4); results repeat exactly at a fixed count. `build/` may be a link to a folder elsewhere, and CI starts it empty. Detailed routing, of the base and of each revision, needs about 26 GB of memory, so `make signoff` runs one detailed route at a time and starts each sign-off run in the background beside the next revision's session.
