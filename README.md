# Snare-OFR

Snare-OFR is the optical-flow occlusion check and weighted-median refinement block of an ADAS vision SoC. It takes the backward and forward flow of one flow engine as 72-bit beats, marks each forward vector occluded when its round trip through the backward flow fails a programmable test, and replaces every vector by the weighted median of its 5x5 neighbourhood. It is one flat ASAP7 block, `snare_ofr`, with a 1.1 GHz core clock, a 550 MHz AXI4-Lite port, five median lanes and nine SRAM macros. From release 1.1 on, the base carries 57 groups of spare cells for metal-only fixes.

![Routed base of run S12: cell density, SRAMs, keep-out, channels, spare groups and pins](runs/snare_ofr_routed.png)

## State at HEAD: run S12

Run S12 lays out the design with the AXI reset mend from an empty `build/` at 23a8fcc: the base, then both revisions from the base's final database, each signed off by `signoff` with `--record` and judged by the project's own checks at the locked limits. All three are signed off by the command: SIGNOFF PASS for `snare_ofr` (28 checks), `snare_ofr_eco1` (29) and `snare_ofr_eco2` (29), and `signoff run --release` (`make release`, the record check included) passes for each. Every own check passes for all three at dffe158, which corrects the order in which the own timing checks load a corner (below); in ECO 2's sign-off run the own checks had failed by 0.4 ps on that fault. Later commits change reports, own checks, documents and comments; none changes a command that writes a database. 02bf588 changes only comments of `flow/scripts/cts.tcl`, but the tree stage's stamp hashes its content, so a `build/` made before it reruns from the tree stage. S12 was run in steps by hand in one checkout over two sessions with the make targets of `make signoff`, not as one `make signoff` in a clean clone (see *What is open*); no release is declared, and release 1.1 (below) is the last one.

**The AXI reset mend (a06d93e).** `s_axi_bvalid` and `s_axi_rvalid` stayed high for up to three `aclk` edges after `aresetn` fell, against the AMBA AXI reset rule (a slave drives RVALID and BVALID low during reset). The output of the AXI reset synchronizer, which falls with `aresetn`, now also masks both valids at the port; the readies, the release and the registers' reset are unchanged (*Snare-OFR interface*, section 8.1; *Snare-OFR specification*, section 6.2). The bench's `+test=axi_reset` leaves a write and a read response waiting, asserts `aresetn` in both `aclk` phases and checks both valids 10 ps after the fall and at every `clk` edge of the reset; it failed on the RTL before the mend (26 errors) and passes after it. The revisions take it in place of their second stalls run, since sign-off takes at most 12 runs. The ECO patches apply to the mended base with line offsets only. The fall is asynchronous and sign-off does not time it: `make reset-valid-report` times it with OpenSTA's clear-to-output arcs; each revision's figures are in the table below, against the 300 ps that interface 8.1 gives. The RTL freeze of releases 1.0 and 1.1 was lifted for this change alone. No ECO or metal change was made for it: the base and both revisions were laid out again, so no script or patch of such a change exists.

**[frozen] exceptions.** Each table names exactly the cells of its reason. ECO 2's names the read-data flops of bits 14 and 15 and the 13 flops that its edit removes, each by its full synthesized name (`u_axi_regs.s_axi_rdata[14]$_SDFF_PP0_`, `u_occlusion_check.stage7_threshold[0]$_DFF_P_`, ...); ECO 1's names its 36 removed cells one by one (33 tie cells and 3 buffers). The check takes brackets literally. In S12's sign-off runs, the `frozen` check passed 7 of 7 items on ECO 1, where the 36 cells that the revision session removed are exactly the 36 names, and 6 of 6 on ECO 2; neither table holds a name that matches nothing, and no cell outside the reasons failed.

**ECO 2 on the mended base.** The ECO 2 synthesis of the mended RTL drops 13 flops that the base keeps and that no output reads (`u_occlusion_check.stage6_threshold_sum[0..4]`, `stage7_threshold[0..7]`). The edit removes them from the database and from their scan chain, and ties the inputs that still read them in cones that `eco/cone_patch.py` proved not to depend on them (911fdd8, c244fab; *Snare-OFR specification*, section 10.2). On S10's base database, without routing, the edit added 577 cells (34 flops, 535 cone gates, 8 tie cells) and removed 262, all 16 chains stayed whole, and `signoff run --only equiv,structure,frozen` passed (10,503 registers, 77 outputs and 779 macro inputs proved equal to the revision's netlist). On S12's base the first session added 577 cells and removed 248 (0.918% of the base's 62,833 cells without spares, against 1%) and routed with 0 violations in one attempt; it left setup at -68.6 ps at SS. The repair session resized and moved one of ECO 2's own cells, changed 2 nets, routed every net again with 0 violations in one attempt (3,363 s) and left +20.5 ps, by each session's own timing. That session had been stopped by the end of the first session of S12 and was run again from the first session's database with the recipe of the `eco2-layout` target. ECO 2 then passed sign-off (29 checks; 10,503 registers, 77 outputs and 779 macro inputs proved equal to its netlist).

**The clock tree.** S10's base (`runs/closure.rst`, section 15) passed sign-off but missed the `clk` insertion delay at SS (462.3 ps against 455 ps, own check) and the decision-loop reserve for ECO 1 (+34.1 ps against 45 ps): the tree builder had balanced the gated branches coarsely. The tree stage now brings each gated branch of `clk` to the register mean, moving late gates up their buffer chain and giving early gates a delay buffer, and stops if its latest register at SS is later than 450 ps by the flow's estimate (9184724, specification 7.6). S11 (section 16) added a clock trim to the ECO round, which broke the port-register skew and a gate's clock slew and was taken out again (f93bae8). In S12 the latest register reads 447.6 ps at SS and the loop reserve +98.4 ps on the base.

**Own timing checks (dffe158).** The own clock-tree and flat-timing checks, and the reports that share their loader, read the SDC before the SPEF. The SDC's port budgets (`at_mean_arrival`) take as reference the register nearest the corner's mean clock arrival, and they chose it on a tree without wire delays: at FF in shift mode the reference of `scan_in[1]` on ECO 2 arrived at 200.0 ps against a mean of 242.3 ps, so every input budget started about 40 ps early. The flat-timing check then failed ECO 2 by 0.4 ps of hold (`scan_in[1]` to `u_config_copy.core_reset_active`, shift, FF) in its sign-off run, and had read +0.0 ps on the base. The loader now reads the parasitics before the SDC and again after it, the order of sign-off's timing sessions, and the own checks were run again on all three databases (logs `build/signoff_logs/own_checks_*.log`); the table gives those figures. The check's reference still differs from sign-off's at SS (see *What is open*).

| Figure (S12, sign-off unless an own check is named) | Limit | `snare_ofr` | `snare_ofr_eco1` | `snare_ofr_eco2` |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |
| Own checks | PASS | PASS (at dffe158) | PASS (at dffe158) | PASS (at dffe158) |
| `signoff run --release` (`make release`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| Setup at SS / TT / FF (func), 5% OCV, 27 ps uncertainty | >= 0 | +20.5 / +149.8 / +217.0 ps | +21.0 / +151.6 / +216.7 ps | +20.5 / +155.0 / +220.3 ps |
| Hold at SS / TT / FF, 8 ps uncertainty, both modes | >= 0 | +12.4 / +15.5 / +9.0 ps | +11.5 / +15.5 / +8.9 ps | +13.9 / +16.4 / +7.0 ps |
| Shift mode (10 ns), setup at SS | >= 0 | +583.1 ps | +584.3 ps | +583.0 ps |
| Clock-pin slew at TT: registers, SRAMs, clock gates (own check) | <= 60 ps | 31.9, 43.0, 44.2 ps | 32.2, 43.0, 43.9 ps | 32.6, 43.0, 45.0 ps |
| Port registers from the mean, SS | <= 45.45 ps (`clk`), 90.9 ps (`aclk`) | `clk` 26.5, `aclk` 15.3 ps | 26.0, 15.4 ps | 27.0, 16.2 ps |
| Insertion delay, latest sink, SS (own check) | <= 455 ps | `clk` 447.6, `aclk` 425.2 ps | 448.1, 425.2 ps | 449.3, 425.4 ps |
| Mean arrivals of `clk` and `aclk`, SS (own check) | <= 30 ps apart | 8.7 ps | 8.9 ps | 8.8 ps |
| Flat timing, every corner and mode (own check, at dffe158) | >= 0 | setup +21.1, hold +3.2 ps | +21.0, +1.3 ps | +20.5, +2.8 ps |
| Decision-loop reserve for ECO 1, SS (`make loop-report`) | >= 45 ps | +98.4 ps, 0 of 21 groups below | +95.0 ps, 0 of 21, on the revision's own extraction | +100.5 ps, 0 of 21, on the revision's own extraction |
| `aresetn` to `s_axi_rvalid` / `s_axi_bvalid`, SS (`make reset-valid-report`) | within 300 ps (interface 8.1) | 250.9 / 232.5 ps | 248.8 / 232.1 ps | 248.2 / 231.6 ps |
| Cells added: ECO round / hold stage (base); added or moved against the base's cells without spares (own check `eco_budget`) | (reported); <= 1% | 201 (180 hold buffers) / 4 hold buffers | 0 added or moved of 62,833; 36 removed (33 tie cells, 3 buffers) | 577 added (34 flops, 535 cone gates, 8 others), 0 moved, of 62,833 (0.918%); 248 removed (13 flops, 233 swept gates, 2 others); repair session: 1 of its own cells resized and moved |
| Router violations at the end of each route | 0 | 0 (detailed route, round, hold stage; one attempt each) | 0, one attempt | 0, one attempt in each session |
| [frozen] ports, pins, pin order, outline, clock tree (and placement for ECO 1) | unchanged | -- | unchanged, 7 of 7 items; the 36 named cells and no other | unchanged, 6 of 6 items; the named cells and no other |
| Static IR drop per rail | <= 2% | 1.26% (8.83 mV) VDD, 1.23% VSS | 1.26%, 1.23% | 1.26%, 1.23% |
| DRC, LVS, routing, antennas | clean | DRC deck pass (258 rules), LVS pass, 0 routing violations, opens or shorts; ASAP7 has no antenna rules | the same | the same |
| Spare cells (own check) | groups whole, within 20 um | 57 groups, 1,140 cells, 138.8 um2; 16.6 um (gates), 16.8 um (flops) | unchanged, 0 used | unchanged, 0 used |
| Scan shift through 16 chains (own check) | all shift | 10,478 flops, 285 to 680 a chain | the same | 10,499 flops, 287 to 712 a chain |
| Equivalence of the final netlist to the revision's synthesized netlist | proved | 10,482 registers, 77 outputs, 779 macro inputs | the same counts | 10,503 registers, 77 outputs, 779 macro inputs |
| Throughput, `bench_cycles_per_vector` | <= 8.3 | 6.40 | 6.40 | 6.40 |
| Bench, coverage, mutants (sign-off bars) | pass | pass: lines 100%, branches 98.1%, mutants 96.7% and 95.0% | pass, on the ECO 1 RTL: the same figures | pass, on the ECO 2 RTL: lines 100%, branches 97.7%, mutants 96.7% and 95.0% |
| Die area | <= 37,950 um2 (goal) | 37,940 um2, 238.572 x 159.030 um | the same | the same |
| Placed cells; SLVT share (own check) | <= 35% | 63,973 with 1,140 spares; 14.5% | 63,937; 14.5% | 64,302; 14.5% |
| Power at the workload, TT | (reported) | 56.50 mW | 56.51 mW | 56.50 mW |

The figures come from S12's sign-off runs and logs, and the own checks' figures from their run at dffe158 on the same databases (`runs/closure.rst`, section 17); excerpts: `runs/excerpts_S12_snare_ofr.txt`, `runs/excerpts_S12_snare_ofr_eco1.txt` and `runs/excerpts_S12_snare_ofr_eco2.txt`. `runs/signoff.csv` holds S12's rows for all three. The pictures in `runs/` (routed base, congestion map, ECO 1 and ECO 2 against the base) are S12's. Runs S10 and S11, whose bases are superseded, are recorded in `runs/closure.rst`, sections 15 and 16, and in `runs/README.rst`.

## Release 1.1

Release 1.1 is commit 1015ed1, declared from run S9. Its design and flow files are those of 783a45c, at which S9 was made; 1015ed1 adds S9's `runs/signoff.csv`, records and documents. All three revisions are signed off: `signoff` gives SIGNOFF PASS and every own check passes for `snare_ofr`, `snare_ofr_eco1` and `snare_ofr_eco2`, and `signoff run --release` (`make release`) passes for each. Release 1.1 adds spare-cell groups to the base and treats four open points of release 1.0 at their cause; the RTL is still that of 6fc63ce.

**The run.** S9 is one `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from an empty `build/` in a clean clone of 783a45c, started at 22:29:48. It built the base with its spares (ECO round: 0 router markers in one attempt, 1,921 s), both revisions from the base's database (ECO 2 with its repair round), and ran sign-off and the own checks of all three. It ended with exit 0 after 13,187 s of wall time (3 h 40 min) at 12 threads; detailed routing needs about 26 GB of memory. `--record` renewed `runs/signoff.csv` (committed). `make release THREADS=12` then ran `signoff run --release` for the three revisions side by side in the same checkout, with 5 jobs each, in 1,755 s: SIGNOFF PASS for the base (28 checks passed), ECO 1 (29) and ECO 2 (29), the record check included. Every database of S9 is byte for byte that of run S8 at 6849919, whose ECO 1 had failed only [frozen] on a configuration entry since corrected (`runs/closure.rst`, sections 13 and 14). To rebuild release 1.1, run `make signoff THREADS=12` and then `make release THREADS=12` from an empty `build/` at its commit; at 12 threads the databases repeat S9's, and at another thread count the layout differs and its figures are checked against `runs/signoff.csv` by `--release`.

**Since release 1.1.** ECO 1's bench case list now takes the base's case `boundary_16x6`, round trips at, just above and just below the threshold. A mutant of ECO 1's draw (bit 0 of a carry-save majority in the forward energy, which makes every forward energy 2 too large) had survived ECO 1's sign-off in S8 and S9 without it; with it, `signoff run signoff/snare_ofr_eco1.toml --only bench,coverage,mutants` on S9's ECO 1 RTL caught 30 of 30 drawn mutants (`doc/design_review.rst`, section 2). S10's ECO 1 sign-off ran with the new list on the mended RTL (bench 16 of 16 items; mutants 96.7% and 95.0%, the two survivors being those that `doc/design_review.rst` explains).

| Change since 1.0 | Files | Record |
|---|---|---|
| 57 spare-cell groups (16 cells each: 2 scan flops, 14 LVT gates, and 4 RVT tie cells), one column of groups in every lane, inserted after global placement by a stage of its own and legalized with the rest; the floorplan check judges them whole, unused, dont_touch and within 20 um of every logic cell, for gates and flops apart | `flow/scripts/spares.tcl`, `spare_plan.tcl`, `spare_reach.tcl`, `global_place.tcl`, `place.tcl`; specification section 11; review findings P1 to P10 | `runs/spares.rst` |
| Every clock pin held to 60 ps at TT, clock gates included: a gate more than 50 um from the driver of a shared leaf gets its own copy of that driver; the own clock-tree check judges registers, SRAMs and gates at TT | `flow/scripts/cts.tcl`, `reports.tcl`, `signoff/checks/clock_tree.tcl`; specification 7.6 | `runs/clock_gates.rst` |
| The base's ECO round: its 743 markers of S6 were the stopped first attempt's, kept in the router's memory by the retry, and none was in the layout; each attempt now runs in a session of its own, and every net is routed again from its guides after the repair, since S7 stopped on DRT-1231 in each of three incremental attempts | `flow/scripts/eco.tcl`, `eco_route.tcl` | `runs/eco_round.rst` |
| ECO 1's 22 fewer timed endpoints are 11 carry-bit-2 D pins held at 0 by the patch, counted twice; ECO 1 also removes the buffers that its load move left without loads (four on S6's base, three on S8's), which its [frozen] table now allows | `eco/eco1.tcl`, `flow/scripts/report_endpoints.tcl` | `runs/eco1_endpoints.rst` |
| Routed picture with cell density, macros and their names, keep-out, channels, spare groups and pins by side; global-route congestion map; revision pictures with added, changed and removed cells; a congestion report of every final database, revisions included | `flow/scripts/layout_image.py`, `congestion_map.py`, `report_congestion.tcl` | this README, `runs/` pictures |
| The revisions route every signal net again from its guides once the edit changed any net, as the base's round does, since ECO 1's incremental route met DRT-1231 twice on the spare base in S7b; the base's round repairs setup to a 20 ps margin and ECO 2's repair round works below its margins, to cover what a route of every net moves | `flow/scripts/revision.tcl`, `eco.tcl`, `eco/eco2_repair.tcl`; specification 10.3 | `runs/eco_round.rst`, section 10 |
| The ECO budget counts against the base's placed standard cells without spares, and counts a used, moved or removed spare | `signoff/checks/eco_budget.tcl`; specification 11.6 | `tests/checks/eco_checks_bad.sh` |

| Figure (S9, sign-off unless an own check is named) | Limit | `snare_ofr` | `snare_ofr_eco1` | `snare_ofr_eco2` |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| Own checks | PASS | PASS | PASS | PASS |
| `signoff run --release` (`make release`) | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |
| Setup at SS / TT / FF (func), 5% OCV, 27 ps uncertainty | >= 0 | +17.6 / +152.8 / +224.6 ps | +17.1 / +154.1 / +224.4 ps | +16.7 / +156.9 / +227.9 ps |
| Hold at SS / TT / FF, 8 ps uncertainty, both modes | >= 0 | +23.3 / +14.9 / +7.1 ps | +22.5 / +14.8 / +9.1 ps | +21.3 / +15.3 / +6.5 ps |
| Shift mode (10 ns), setup at SS | >= 0 | +591.3 ps | +592.5 ps | +592.0 ps |
| Clock-pin slew at TT: registers, SRAMs, clock gates (own check) | <= 60 ps | 33.3, 43.1, 35.3 ps | 32.7, 43.1, 35.5 ps | 33.9, 43.1, 35.9 ps |
| Port registers from the mean, SS | <= 45.5 ps (`clk`), 90.9 ps (`aclk`) | `clk` 37.2, `aclk` 2.6 ps | 36.6 ps, 2.6 ps | 35.0 ps, 2.6 ps |
| Insertion delay, latest sink, SS (own check) | <= 455 ps | `clk` 417.2, `aclk` 400.0 ps | 417.2, 399.5 ps | 416.9, 400.7 ps |
| Mean arrivals of `clk` and `aclk`, SS (own check) | <= 30 ps apart | 27.6 ps | 27.4 ps | 28.5 ps |
| Flat timing, every corner and mode (own check) | >= 0 | setup +13.9, hold +7.1 ps | +12.4, +7.8 ps | +11.3, +5.6 ps |
| Decision-loop reserve for ECO 1, SS (`make loop-report`) | >= 45 ps | +122.6 ps | +108.8 ps, on the revision's own extraction | +119.2 ps |
| Router markers at the end of the ECO round / revision routes | 0 | 0, one attempt of 7 passes, 1,921 s (release 1.0's S6: 743 after 65 passes) | 0 | 0 in both sessions |
| Static IR drop per rail | <= 2% | 1.26% (8.83 mV) VDD, 1.23% VSS | 1.26%, 1.23% | 1.26%, 1.23% |
| DRC, LVS, routing, antennas | clean | DRC deck pass, LVS pass, 0 routing violations, opens or shorts; ASAP7 has no antenna rules | the same | the same |
| Spare cells (own check) | groups whole, within 20 um | 57 groups, 1,140 cells, 138.8 um2; 16.0 um (gates), 16.9 um (flops); 0 supply pins open | unchanged, 0 used | unchanged, 0 used |
| Cells added or moved against the base's 62,384 without spares (own check `eco_budget`) | <= 1% (623) | -- | 0 added or moved; 36 removed (33 tie cells, 3 buffers) | 564 added (0.904%), 0 moved; 205 removed |
| Nets changed by the edit (revision stage) / rerouted (sign-off `nets_rerouted`) | (reported) | -- | 94 / 29,246 | 797, and 3 in the repair round / 30,399 |
| [frozen] ports, pins, pin order, outline, clock tree (and placement for ECO 1) | unchanged | -- | unchanged, 7 of 7 items | unchanged, 6 of 6 items |
| Scan shift through 16 chains (own check) | all shift | 10,465 flops, 285 to 679 a chain | the same | 10,499 flops, 287 to 711 a chain |
| Equivalence of the final netlist to the revision's synthesized netlist | proved | 10,469 registers, 77 outputs, 779 macro inputs | the same counts | 10,503 registers, 77 outputs, 779 macro inputs |
| Throughput, `bench_cycles_per_vector` | <= 8.3 | 6.40 | 6.40 | 6.40 |
| Bench, coverage, mutants (sign-off bars) | pass | pass: lines 100%, branches 98.1%, mutants 96.7% and 95.0% | pass, on the ECO 1 RTL | pass, on the ECO 2 RTL: lines 100%, branches 97.7%, mutants 100% and 95.0% |
| Die area | <= 37,950 um2 (goal) | 37,940 um2, 238.572 x 159.030 um | the same | the same |
| Placed cells; SLVT share (own check) | <= 35% | 63,524 with 1,140 spares; 16.1% | 63,488 | 63,883; 16.2% |
| Utilization of the core less keep-out, with macros (floorplan check) | (reported) | 49.34% with spares, 48.93% without | -- | -- |
| Power at the workload, TT | (reported) | 56.44 mW | 56.44 mW | 56.45 mW |

S9's pictures are those of `runs/` at 1015ed1: the routed base, the global-route congestion map of the base, and each revision with its added, changed and removed cells marked against the base; each was byte for byte the picture that S9 wrote. At HEAD, all four pictures in `runs/` are S12's. Excerpts of each part (worst paths per mode and corner, clock checks, congestion, DRC classes, IR, spare groups) are `runs/excerpts_S9_*.txt`.

## Release 1.0

Release 1.0 is commit 11b3439, whose design and flow files are those of 9317cae (later commits change the README only). All three revisions are signed off: `signoff` gives SIGNOFF PASS and every own check passes for `snare_ofr`, `snare_ofr_eco1` and `snare_ofr_eco2`, and `signoff run --release` (`make release`) passes for each.

The figures come from run S6, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean checkout of 0d0e5be with an empty `build/`, started at 01:30:29. It built the base (9,124 s of layout), both revisions from the base's database, and ran sign-off and the own checks of all three, in 15,813 s of wall time. It signed off the base and ECO 1, and failed ECO 2 on setup (-35.2 ps at SS) and one slew. The repair round for ECO 2 was added at 36b0506 and run on S6's ECO 2 database; with its sign-off, ECO 2 was signed off at 06:35:46, 18,317 s after S6 started. Each release run started once its revision had passed sign-off, in S6's checkout with the `signoff.csv` that its `--record` runs wrote (committed here), and took 2,105 s, 1,909 s and 1,540 s with 4 to 6 jobs; `--release` adds the check that the run's figures lie within 2% of `runs/signoff.csv`. So ECO 2 has not yet passed within one whole `make signoff` (see *What is open*). The files that S6's base and ECO 1 layouts read have not changed since 0d0e5be; later commits add the repair round, the views rule, the crossing report, records and documents.

| Revision | What it is | Sign-off (S6) | Own checks (S6) | `signoff run --release` |
|---|---|---|---|---|
| `snare_ofr` | the base | SIGNOFF PASS, 27 passed | PASS | SIGNOFF PASS, 28 passed |
| `snare_ofr_eco1` | the base with ECO 1, center tap weight doubled | SIGNOFF PASS, 28 passed | PASS | SIGNOFF PASS, 29 passed |
| `snare_ofr_eco2` | the base with ECO 2, occluded-vector count (OCC_COUNT, OCC_LAST) | SIGNOFF FAIL in S6 (setup -35.2 ps); SIGNOFF PASS, 28 passed, after the repair session (S6e2) | FAIL in S6 (flat timing); PASS in S6e2 | SIGNOFF PASS, 29 passed |

Each revision is made by a script on the base's routed database (`flow/scripts/revision.tcl` with `eco/eco1.tcl` or `eco/eco2.tcl`), within 1% of the base's 62,365 placed standard cells, with outline, pins, macros, power grid and clock tree unchanged. No revision carries both changes. The run records are `runs/closure.rst` (base) and `runs/revisions.rst` (revisions); the run table is `runs/README.rst`.

Release 1.0 stays buildable from its own commit: `git worktree add ../snare-ofr-1.0 11b3439`, then `make signoff THREADS=8` in that folder, with its own empty `build/`. Its layout has no spare cells, and its figures below are those of S6.

**RTL freeze**: the RTL is frozen at 6fc63ce, the last commit that changed `rtl/`. The freeze was declared in c51fab5, after the first full pass (runs R1, E1, S1 and S2), none of whose runs called for an RTL change. Each late change is a patch in `eco/`, applied by make to a copy of the RTL under `build/`.

## Targets and results of release 1.0

The figures of the base and ECO 1 are from run S6 at 0d0e5be, and those of ECO 2 from its sign-off run S6e2 after the repair session at 36b0506; they are sign-off's unless the row names an own check or a report.

| Target | Limit | `snare_ofr` | `snare_ofr_eco1` | `snare_ofr_eco2` |
|---|---|---|---|---|
| Setup at SS / TT / FF (func), 5% OCV, 27 ps uncertainty | >= 0 | +14.5 / +162.9 / +235.0 ps | +14.7 / +165.5 / +235.3 ps | +25.5 / +166.3 / +238.5 ps |
| Hold at SS / TT / FF, 8 ps uncertainty, both modes | >= 0 | +22.0 / +13.9 / +6.0 ps | +21.5 / +16.1 / +5.9 ps | +21.0 / +13.6 / +5.4 ps |
| Shift mode (10 ns), setup at SS | >= 0 | +591.9 ps | +592.0 ps | +591.8 ps |
| Register clock-pin slew at TT | <= 60 ps | 31.0 ps (10,469 pins) | 31.0 ps | 31.9 ps (10,503 pins) |
| Port-register skew from the mean arrival, `clk` at SS | <= 45.5 ps | 33.8 ps (`aclk` 2.9 ps against 90.9) | 33.6 ps | 33.4 ps (`aclk` 3.1 ps) |
| Insertion delay, latest sink, SS (own check) | <= 455 ps | `clk` 418.4, `aclk` 399.9 ps | 418.4, 399.7 ps | 418.5, 400.4 ps |
| Mean arrivals of `clk` and `aclk` (own check) | <= 30 ps apart | 28.5 ps at SS | 28.4 ps | 28.8 ps |
| Flat timing, every corner and mode (own check) | >= 0 | setup +11.9, hold +3.2 ps | +11.9, +2.7 ps | +15.8, +2.7 ps |
| Decision-loop reserve for ECO 1, SS (`make loop-report`) | >= 45 ps | +118.3 ps | +116.3 ps, on the revision's own extraction | +118.1 ps |
| Static IR drop per rail | <= 2% | 1.26% (8.84 mV) VDD, 1.23% VSS | 1.26%, 1.23% | 1.26%, 1.23% |
| DRC, LVS, routing, antennas | clean | DRC deck pass, LVS pass, 0 routing violations, opens or shorts; ASAP7 has no antenna rules | the same | the same |
| Cells added or moved against the base's 62,365 (own check `eco_budget`) | <= 1% (623) | -- | 0 (33 tie cells removed) | 564 added (0.904%), 0 moved; 205 removed, 1 resized |
| Supply shapes against the base (own check `supply_compare`) | equal | -- | equal (VDD 34,641, VSS 34,890) | equal (VDD 34,641, VSS 34,890) |
| [frozen] ports, pins, pin order, outline, clock tree | unchanged | -- | unchanged, placement too | unchanged; the 34 new flops listed as new sinks |
| Scan shift through 16 chains (own check) | all shift | 10,465 flops, 285 to 679 a chain | the same | 10,499 flops, 287 to 711 a chain |
| Equivalence of the final netlist to the revision's synthesized RTL | proved | 10,469 registers | proved | 10,503 registers and 77 outputs |
| Throughput, `bench_cycles_per_vector` | <= 8.3 | 6.40 | 6.40 | 6.40 |
| Bench, coverage, mutants (sign-off bars) | pass | pass: lines 100%, branches 98.1%, mutants 96.7% and 95.0% | pass, on the ECO 1 RTL | pass, on the ECO 2 RTL: lines 100%, branches 97.7%, mutants 96.7% and 95.0% |
| Die area | <= 37,950 um2 (goal) | 37,940 um2, 238.572 x 159.030 um | the same | the same |
| SLVT share (own check) | <= 35% of cells | 16.4% of 62,365 | 16.4% of 62,332 | 16.5% of 62,724 |
| Cells | ceiling 96,000 | 47,096 logic cells synthesized, 62,365 placed | 62,332 placed | 62,724 placed |
| Power at the workload, TT | (reported) | 56.44 mW | 56.44 mW | 56.45 mW |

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

All three sets were built from S12's final databases in its checkout (`make views THREADS=2`, about 18 minutes for the three, beside ECO 2's sign-off): twelve files each. Each LEF opens the keep-out at 168.264, 115.830 to 238.572, 159.030 um on M1 to M5 and the implant layers. In the base's models the clock-to-output of `out_valid` starts at 619 ps at SS, 445 ps at TT and 346 ps at FF, so each model carries its own corner's delays. Releases 1.0 and 1.1 had their views built the same way after runs S6 and S9.

How the block is placed in the SoC (instances, pins by side, clocks, resets, port budgets, drivers and loads, IR share, power, keep-out, differences between revisions and estimates) is in `doc/integration.rst`.

## What is open

- **No single `make signoff` at HEAD**: the requirements sign a design off on one `make signoff` from a clean checkout. S12 ran the same make targets in steps by hand in one checkout, over two sessions, and ECO 2's repair session was run again by hand from its first session's database after the end of the first session stopped it. All three parts give SIGNOFF PASS and pass `make release`, but no single run has made them, so no release is declared. To make one: `make signoff THREADS=12 SIGNOFF_FLAGS=--record` and then `make release THREADS=12` from an empty `build/` in a clean clone (about six hours at 12 threads; the revisions' layouts run one after another, since a detailed route needs about 26 GB).
- **Insertion delay margin**: the own check reads the latest `clk` register at 447.6 ps at SS on S12's base (448.1 ps on ECO 1, 449.3 ps on ECO 2), 5.7 to 7.4 ps inside 455 ps. The tree stage's guard judges the flow's own, underated estimate (440.7 ps in S11 and S12), not the own check's derated figure after routing, so it cannot see a miss of a few ps. A post-route adjustment that judges a branch by its mean and port registers as well as its latest register, and bounds each move, was not written.
- **Shift-mode hold of the scan inputs in the own check**: with the corrected loader (dffe158) the own flat-timing check reads its worst hold at SS in shift mode on `scan_in` paths: +3.2 ps (base), +1.3 ps (ECO 1) and +2.8 ps (ECO 2), while sign-off's worst shift hold at SS is +12.4, +11.5 and +13.9 ps, each from `scan_in[5]` to `u_window_unit.stage_window[458]`. The two choose different reference registers for the same port budget: for `scan_in[5]` on ECO 2 the check takes `g_lane[1].u_median_lane.plane_v[1]` (345.7 ps) and sign-off `u_window_unit.older_v[5][8]` (356.8 ps). Why the choice differs was not looked into; one difference between the two sessions is that the check reads the Verilog netlist and sign-off the database. The flow's hold stage repairs against the flow's constraints at FF alone and does not read the check's references.
- **Port hold in multi-corner sessions**: the ECO round (`flow/scripts/eco.tcl`), the revision sessions and ECO 2's repair session (`flow/scripts/revision.tcl`) load the slow and the fast corner in one session, where the port budgets at FF count from the slow corner's mean arrival and hide hold misses on port paths. The hold stage after the base's round loads the fast corner alone (in S11 it found 38 endpoints below 0 after the round, worst -18.4 ps at FF); the other sessions were not changed. The flow's sessions also read the SDC before the extraction (`open_stage` in `flow/scripts/corners.tcl`), the order that dffe158 corrected in the own checks, so the port budgets that the ECO round, the hold stage and the revision sessions repair against take their reference registers from timing without the routed wires. This was not changed, since it changes every routed stage and needs a new layout of all three parts.
- **Hold stage cost**: since aab0b20 the hold stage routes every net again from its guides, a full detailed route even for a few buffers (2,397 s for 4 buffers in S12). Its incremental route had stopped on DRT-1231 and left markers on changed nets in S11.
- **ECO 1's named exceptions** hold the names of the 36 cells that ECO 1 removes from bases with S10's placement and S11's tree stage at 12 threads: S10's, S11's and S12's bases gave the same 36. A layout at another thread count or with another placement names other cells, and its [frozen] check then fails until the list is renewed from the revision session's log (`REVISION eco1 removed` lines).
- **DRT-1231**: its cause inside the router is not known. The base's round and each revision session route every signal net again from its guides, which has not stopped on DRT-1231 (S7b's round, S8's and S9's rounds and revisions, trial T3). It costs a full detailed route (about 30 to 40 minutes at 12 threads) for each, and a revision's metal changes over the whole block: sign-off counted 29,246 rerouted nets for ECO 1 in S9, against the 94 nets that the edit changed. After a DRT-1231 stop, a revision session still retries in its own session, whose router report would then hold the stopped attempt's markers.
- **Router checker**: `drt::check_drc` finds about 720 markers in every routed database of S6, the first route's included, that no router pass reported and that sign-off's DRC does not flag (`runs/eco_round.rst`, section 2). They were not explained.
- **Spare cells**: no fix has been made with a spare, and no script carries out the steps of specification section 11.5. The SRAM clock buffers in the channels have no spare within reach (113 cells in the channels, up to 88 um from a spare). The flow's `report_clock_pin_slew` counts the 114 spare flops, whose clock is tied, as register pins (10,583 pins against 10,469 registers); the own check and sign-off count only clocked pins.
- **Clock leaves**: leaves that carry one of the tree builder's dummy load cells are not split (707 of 957 in S6), so some lane leaves keep 17 to 21 sinks against the 16 of section 7.6. Their clock pins meet 60 ps at TT (S9).
- **Nets rerouted**: the revision stage prints the nets that the edit changed ("nets changed": 94 for ECO 1, 797 and 3 for ECO 2 in S9) and routes every net again; sign-off's `frozen` check counts every net whose routing changed (29,246 and 30,399 in S9). In release 1.0 (S6) the stage counted 97 and 797 and sign-off 365 and 1,414, since only the changed nets were routed again there.
- **ECO round timing view**: the round reads `8_route.spef`, written before `finish.tcl` renames the nets that share a name with a cell, and OpenSTA drops the coupling capacitances to the 62 clock-leaf nets so named (over 1,000 STA-1652 warnings). Sign-off and the final extraction are not affected. Not fixed (`runs/eco_round.rst`, section 11).
- **Mutant figure**: with the same RTL and bench, sign-off's mutant figure moved between runs: 100% for the base in S8 and 96.7% in S9, 96.7% for ECO 2 in S8 and 100% in S9. The difference is one mutant (`config_copy`, the `~stripe_start` term of the take condition), proved equivalent in one run and reported as survived in the other; `doc/design_review.rst` explains why no test can see it. The bar (85%) passes either way. Why the proof ends differently was not looked into.
- **DRC coverage**: each sign-off run checks the deck on 77 of the die's 384 windows, drawn by the default seed, and no run with other seeds has been made.
- **Estimates**: the SRAMs have typical-only views, so macro-path slack, power, supply current and IR drop rest on them (`doc/integration.rst`, section 10).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `snare_ofr.sv` |
| `tb/`, `design.json`, `design_eco1.json`, `design_eco2.json` | self-checking top-level bench (12 runs for each revision) and its description for `signoff`, for the base and each revision |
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
| `make place` | synthesis, floorplan, power grid, scan flops, global placement, the spare-cell groups, and repair and legalization into `build/snare_ofr/`, then the floorplan, scan and spare check |
| `make report image` | congestion and timing estimate at global route, and the picture of the placed layout |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | the flow through placement with its checks, as CI runs it |
| `make cts route eco hold-repair finish gds` | clock trees, global and detailed routing, the ECO round, the hold repair of its rerouted database, finish (fill, netlist, SPEF, routed picture, congestion map and report) and GDS |
| `make loop-report`, `make eco1-loop-report` | setup slack of every engine's decision loop at SS on the final extraction, for the base or a revision |
| `make crossing-report` | slack of the paths between `clk` and `aclk` at SS and FF on the base's final extraction |
| `make reset-valid-report`, `make eco1-reset-valid-report` | delay from `aresetn` to `s_axi_bvalid` and `s_axi_rvalid` at SS, TT and FF through the AXI reset synchronizer's clear, on the final extraction of the base or a revision (sign-off does not time that path) |
| `make eco1-rtl eco2-rtl`, `make eco1-synth eco2-synth` | the patched RTL copies and their synthesis under `build/` |
| `make eco1-layout eco2-layout` | a revision made on the base's final database, to GDS |
| `make eco1-signoff eco2-signoff` | a revision's `signoff` run and its own checks |
| `make signoff` | the base to GDS, both revisions from its database, `signoff` of all three and the own checks of each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); logs and a summary under `build/signoff_logs/` |
| `make release` | `signoff run --release` of the three revisions side by side (`RELEASE_JOBS` each), after `make signoff` |
| `make views` | the hand-off views of the three revisions |
| `make pictures` | routed pictures and congestion reports of the base and each revision, and the base's congestion map |
| `make own-checks`, `make own-checks-bad`, `make eco-checks-bad` | the base's own checks alone, and each own check on a damaged input, where it must fail |

A stage reruns only when its inputs' content changes. `THREADS` sets the thread count (default 4); results repeat exactly at a fixed count (S9's databases are byte for byte S8's), and S7, S8 and S9 ran at 12. `build/` may be a link to a folder elsewhere, and CI starts it empty. Detailed routing, of the base and of each revision, needs about 26 GB of memory, so `make signoff` runs one detailed route at a time and starts each sign-off run in the background beside the next revision's session.
