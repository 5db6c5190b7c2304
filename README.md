# Snare-OFR

Snare-OFR is the optical-flow occlusion check and weighted-median refinement block of an ADAS vision SoC. It takes the backward and forward flow of one flow engine as 72-bit beats, marks each forward vector occluded when its round trip through the backward flow fails a programmable test, and replaces every vector by the weighted median of its 5x5 neighbourhood. It is one flat ASAP7 block, `snare_ofr`, with a 1.1 GHz core clock, a 550 MHz AXI4-Lite port, five median lanes and nine SRAM macros.

![Routed layout, run E1](runs/snare_ofr_routed.png)

The block is **not signed off**. It is routed to GDS, and the whole `signoff` run on the final database (run S2) leaves two items open (its verdict was FAIL only because `signoff/pending` still listed a third item, electrical, which passed): one hold path of a scan hop misses by 6.8 ps at FF, and 14 register clock pins have up to 72.5 ps of slew at TT against 60 ps. Both are listed in `signoff/pending` and below.

**RTL freeze**: the RTL is frozen at 6fc63ce, the last commit that changed `rtl/`. The freeze was declared in c51fab5, after the first full pass (runs R1, E1, S1 and S2), none of whose runs called for an RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in its run record.

## Targets and results

The measured figures below are from sign-off run S2 on the database of run E1 (commit 76a519f), unless the row names another run. Runs are recorded in `runs/` (table in `runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, TT, FF (func), 5% OCV, 27 ps uncertainty | >= 0 | +16.0 / +162.0 / +227.7 ps | S2 |
| Hold at SS, TT, FF, 8 ps uncertainty, both modes | >= 0 | -2.1 / -4.8 / -6.8 ps at SS / TT / FF (one scan hop, `g_lane[2]` to `g_lane[1]`) | S2 |
| Shift mode (10 ns), setup | >= 0 | +592.1 ps at SS | S2 |
| Clock-pin slew at TT | <= 60 ps | 72.5 ps on 14 of 10,469 pins (76.1 ps in S1) | S2 |
| Port-register skew from the mean arrival, `clk` | <= 45.5 ps | 36.6 ps at SS (`aclk` 3.5 ps against 90.9) | S2 |
| Insertion delay, latest sink, SS | <= 455 ps (own check) | `clk` 400.3 ps, `aclk` 373.4 ps | S2 own checks |
| Mean arrivals of `clk` and `aclk` | <= 30 ps apart (own check) | 17.2 ps at SS, 2.9 ps at FF | S2 own checks |
| Static IR drop per rail | <= 2% | 1.26% (8.8 mV) on VDD, 1.23% on VSS | S2 |
| DRC, LVS, routing, antennas | clean | DRC 0 judged violations (39,294 markers in the 16 rules that stock ASAP7 blocks break too), LVS pass (metal and vias traced to pins, no device extraction on ASAP7), routing 0 violations, opens or shorts; ASAP7 has no antenna rules | S2 |
| Throughput, `bench_cycles_per_vector` | <= 8.3 | 6.40 | `+test=workload`, S2 |
| Bench, gate level, coverage, mutants | sign-off bars | bench 15 of 15, gate-level runs pass from random starts, lines 100%, branches 98.1%, mutants 96.7% and 95.0% | S2 |
| Utilization at the start of placement | 46% | 45.70% | P8, own check |
| SLVT share | <= 35% of cells | 14.9% of 68,588 cells | S2 own checks |
| Keep-out at the north-east corner | about 8%, no cells, M1 to M5 blocked | 8.0%, no cell, no supply shape | P8, own check |
| Cells | ceiling 96,000 | 47,096 logic cells in the synthesized netlist; 68,588 placed cells at the end (taps, fill and macros excluded) | S2 |
| Power at the workload | (reported) | 56.3 mW, of which 47.4 mW in the SRAMs | S2 |

## What is open

- Hold: one scan hop between lanes (`g_lane[2].u_median_lane.values_u[265]` to `g_lane[1].u_median_lane.values_u[286]` SI) misses by 6.8 ps at FF in both modes. It appeared in the ECO stage, whose hold repair ran on wire-load estimates for the new port nets (`runs/first_route.rst`, section 4). A second ECO round with repair on extracted parasitics is the next step.
- Clock-pin slew: upsizing the leaf drivers to BUFx24 brought the worst pin only from 76.1 to 72.5 ps, so the slew on these leaves is set by their wires. The leaves need splitting, in the clock-tree stage or by ECO.
- `make signoff` from a clean checkout was timed at 081aec3 (8,912 s, run S0), before the ECO stage existed. At the current commit it has run only incrementally from the routed database (ECO, finish, GDS, sign-off and own checks).
- The two late changes (ECO 1 and ECO 2) are specified in `doc/specification.rst` and not made.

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
| `make cts route eco finish gds` | clock trees, global and detailed routing, the ECO stage, finish (fill, netlist, SPEF) and GDS |
| `make signoff` | every stage to GDS, the whole `signoff` run, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-checks-bad` | the own checks alone, and each of them on a damaged input, where it must fail |

A stage reruns only when its inputs' content changes. `THREADS` sets the thread count (default 4); results repeat exactly at a fixed count. `build/` may be a link to a folder elsewhere, and CI starts it empty. Detailed routing needs about 24 GB of memory.
