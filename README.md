# Snare-OFR

Snare-OFR is the optical-flow occlusion check and weighted-median refinement block of an ADAS vision SoC. It takes the backward and forward flow of one flow engine as 72-bit beats, marks each forward vector occluded when its round trip through the backward flow fails a programmable test, and replaces every vector by the weighted median of its 5x5 neighbourhood. It is one flat ASAP7 block, `snare_ofr`, with a 1.1 GHz core clock, a 550 MHz AXI4-Lite port, five median lanes and nine SRAM macros.

![Routed layout, run S4](runs/snare_ofr_routed.png)

The base revision `snare_ofr` is **signed off**: sign-off run S4 at commit f5b3abc gives SIGNOFF PASS, and every own check passes (`runs/closure.rst`, section 9). S4 is `make signoff THREADS=8` in a checkout that was clean at f17e398 (run S3, 10,944 s), rerun from the finish stage after f5b3abc fixed a netlist naming fault that S3 found (1,858 s). A whole `make signoff` of f5b3abc from an empty `build/` has not been timed. The two late changes (ECO 1 and ECO 2) have patches, tests, database scripts and sign-off files, but neither revision has been routed or signed off.

**RTL freeze**: the RTL is frozen at 6fc63ce, the last commit that changed `rtl/`. The freeze was declared in c51fab5, after the first full pass (runs R1, E1, S1 and S2), none of whose runs called for an RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in its run record.

## Targets and results

The measured figures below are from sign-off run S4 on the routed database of run S3 (commits f17e398 and f5b3abc), unless the row names another run. Runs are recorded in `runs/` (table in `runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, TT, FF (func), 5% OCV, 27 ps uncertainty | >= 0 | +14.5 / +162.9 / +235.0 ps | S4 |
| Hold at SS, TT, FF, 8 ps uncertainty, both modes | >= 0 | +22.0 / +13.9 / +6.0 ps | S4 |
| Shift mode (10 ns), setup | >= 0 | +591.9 ps at SS | S4 |
| Clock-pin slew at TT | <= 60 ps | 31.0 ps at registers (10,469 pins); 43.1 ps at SRAM pins (flow report) | S4 |
| Port-register skew from the mean arrival, `clk` | <= 45.5 ps | 33.8 ps at SS (`aclk` 2.9 ps against 90.9) | S4 |
| Insertion delay, latest sink, SS | <= 455 ps (own check) | `clk` 418.4 ps, `aclk` 399.9 ps | S4 own checks |
| Mean arrivals of `clk` and `aclk` | <= 30 ps apart (own check) | 28.5 ps at SS, 11.8 ps at FF | S4 own checks |
| Flat timing, every corner and mode | >= 0 (own check) | setup +11.9 ps, hold +3.2 ps | S4 own checks |
| Decision-loop reserve for ECO 1, SS | >= 45 ps | +118.3 ps (base paths only, see design review E1) | S3, `make loop-report` |
| Static IR drop per rail | <= 2% | 1.26% (8.8 mV) on VDD, 1.23% on VSS | S4 |
| DRC, LVS, routing, antennas | clean | DRC deck pass, LVS pass, routing 0 violations, opens or shorts; ASAP7 has no antenna rules | S4 |
| Throughput, `bench_cycles_per_vector` | <= 8.3 | 6.40 | `+test=workload`, S4 |
| Bench, gate level, equivalence, coverage, mutants | sign-off bars | bench 11 of 11, gate-level runs pass on the synthesized and final netlists, 10,469 registers proved equal, lines 100%, branches 98.1%, mutants 96.7% and 95.0% | S4 |
| Die area | <= 37,950 um2 (goal) | 37,940 um2, 238.572 x 159.030 um | S4 |
| Utilization at the start of placement | 46% | 45.70% | S3, own check |
| SLVT share | <= 35% of cells | 16.4% of 62,365 cells | S4 own checks |
| Keep-out at the north-east corner | about 8%, no cells, M1 to M5 blocked | 8.0%, no cell, no supply shape | S4 own check |
| Cells | ceiling 96,000 | 47,096 in the synthesized netlist | S4 |
| Power at the workload | (reported) | 56.4 mW at TT | S4 |

## What is open

- ECO 1 and ECO 2 (the late changes): patches, model options, ECO benches, database edits (`eco/eco1.tcl`, `eco/eco2.tcl`), the revision session (`flow/scripts/revision.tcl`, `make eco1-layout eco2-layout`), sign-off files and the own checks `eco_budget` and `supply_compare` exist. Neither revision has been routed in detail on the closed base, so neither has a sign-off run, views or release. `make signoff` builds the base only. ECO 2's count was reworked to start from registers after a trial on the S2 base missed setup; its placed timing has not been measured since.
- The ECO stage's detailed route: in S3 it stopped once on DRT-1231 and, on its second attempt, held 743 router violations for over 60 passes, while sign-off's routing check, DRC and LVS on the same database are clean. It took 4,785 s. Its cause is not yet understood.
- The decision-loop reserve is measured on the base, where some arcs that ECO 1 makes live are untimed (design review E1).
- Clock-gate clock pins, which sign-off does not judge, reach 84.8 ps at TT (one gate, `u_window_unit.u_gate_hold`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `snare_ofr.sv` |
| `tb/`, `design.json` | self-checking top-level bench (11 runs) and its description for `signoff` |
| `model/` | bit-exact reference model in Python, its tests, and the generator of `tests/cases/` |
| `tests/` | unit benches, SRAM and clock-gate simulation models, own-check benches and damage tests, bench cases |
| `constraints/` | `func.sdc`, `shift.sdc`, `common.sdc` |
| `flow/` | ORFS synthesis settings, the project's OpenROAD stages (`flow/scripts/`) and the back-end targets (`flow/backend.mk`) |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks (`signoff/checks/`) |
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
| `make cts route eco finish gds` | clock trees, global and detailed routing, the incremental ECO round, finish (fill, netlist, SPEF) and GDS |
| `make loop-report` | setup slack of every engine's decision loop at SS on the final extraction |
| `make eco1-rtl eco2-rtl`, `make eco1-synth eco2-synth` | the patched RTL copies and their synthesis under `build/` |
| `make eco1-layout eco2-layout`, `make eco1-signoff eco2-signoff` | a revision made on the base's final database, and its sign-off and own checks (not yet run whole) |
| `make signoff` | every stage to GDS, the whole `signoff` run, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-checks-bad` | the own checks alone, and each of them on a damaged input, where it must fail |

A stage reruns only when its inputs' content changes. `THREADS` sets the thread count (default 4); results repeat exactly at a fixed count. `build/` may be a link to a folder elsewhere, and CI starts it empty. Detailed routing needs about 24 GB of memory.
