# Snare-OFR

Snare-OFR is the optical-flow occlusion check and weighted-median refinement block of an ADAS vision SoC. It takes the backward and forward flow of one flow engine as 72-bit beats, marks each forward vector occluded when its round trip through the backward flow fails a programmable test, and replaces every vector by the weighted median of its 5x5 neighbourhood. It is one flat ASAP7 block, `snare_ofr`, with a 1.1 GHz core clock, a 550 MHz AXI4-Lite port, five median lanes and nine SRAM macros.

![Placed layout, run P6](runs/snare_ofr_placed.png)

The block is **not signed off**. The RTL, bench, constraints and flow through placement are complete; clock trees, routing, GDS and the full `signoff` run are open.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup at SS, 5% OCV, 27 ps uncertainty | slack >= 0 | +19.2 ps at placement, ideal clocks; -241.8 ps (TNS -556 ps) at the global-route estimate | P6, 6fc63ce |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | not measured (no clock tree yet) | |
| Throughput, `bench_cycles_per_vector` | <= 8.3 | 6.40 | `+test=workload`, 6fc63ce |
| Latency from the window column | <= 38 cycles | held by `+test=latency` (49 cycles from the flow port) | 6fc63ce |
| Utilization at the start of placement | 46% | 45.70% | P6, 6fc63ce |
| Keep-out at the north-east corner | about 8% | 8.0%, M1 to M5 blocked | P6, 6fc63ce |
| SLVT share | <= 35% of cells | 16.5% of 59,793 cells | P6, 6fc63ce |
| Cells (plan estimate) | about 48,000 placed | 59,793 placed, taps and macros excluded | P6, 6fc63ce |
| Static IR drop per rail | <= 2% | not measured | |
| Port budgets, drivers, loads, exceptions | the specification's | `signoff --early`: sdc, constrained, exceptions pass | P6, 6fc63ce |
| Bench, coverage, mutants | sign-off bars | 11 of 11 runs, coverage pass, mutants 29/30 and 19/20 | 6fc63ce |
| DRC, LVS, routing, antennas | clean | not run (no routed database) | |

Figures are from `runs/` (run table in `runs/README.rst`). Open items and their figures stand in `signoff/pending`.

## What is open

- Global routing of the placed design overflows (7,207 edges in P6) in the lane region and just west of it, and setup at the global-route estimate is -241.8 ps (TNS -556 ps). Detailed routing waits for both (`runs/first_placement.rst`).
- Clock-tree, routing, finish and hand-off view scripts (`flow/backend.mk`, `flow/scripts/cts.tcl`, `global_route.tcl`, `detail_route.tcl`, `finish.tcl`, `write_views.tcl`) exist but have not produced a routed database of the current RTL.
- The two late changes (ECO 1 and ECO 2) are specified in `doc/specification.rst` and not made.
- RTL freeze is not declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `snare_ofr.sv` |
| `tb/`, `design.json` | self-checking top-level bench (11 runs) and its description for `signoff` |
| `model/` | bit-exact reference model in Python, its tests, and the generator of `tests/cases/` |
| `tests/` | unit benches, SRAM and clock-gate simulation models, own-check benches, bench cases |
| `constraints/` | `func.sdc`, `shift.sdc`, `common.sdc` |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the ASAP7 platform of ORFS.

## Use

| Command | What it does |
|---|---|
| `make test` | model tests, unit benches, then `signoff run` of lock, design, bench, coverage and mutants (the test command; CI runs it) |
| `make place` | synthesis, floorplan, power grid, scan flops and placement into `build/snare_ofr/`, then the floorplan and scan check |
| `make report image` | congestion and timing estimate at global route, and the picture of the placed layout |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | the flow through placement with its checks, as CI runs it |

A stage reruns only when its inputs' content changes. `build/` may be a link to a folder elsewhere, and CI starts it empty.
