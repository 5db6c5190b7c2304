.. ----------------------------------------------------------------------------
.. revisions.rst
.. Record of the ECO revisions snare_ofr_eco1 and snare_ofr_eco2
.. ----------------------------------------------------------------------------

=============================
ECO revisions: run record
=============================

Both revisions are made by ``flow/scripts/revision.tcl`` from the base's
final database (``build/snare_ofr/6_final.odb``) with the base's own
extraction, and each is judged by sign-off with its own configuration
(``signoff/snare_ofr_eco1.toml``, ``signoff/snare_ofr_eco2.toml``) and by the
own checks of ``make eco1-own-checks`` and ``make eco2-own-checks``. The
procedure is that of *Snare-OFR specification*, section 10.3. This record
gives the revision sessions of the release run S6 (``closure.rst``,
section 11), which made both revisions from the base that the same run had
just built, and the ECO 1 session of S5, which S6 repeated. The revisions
of run S8, on the base with spare cells and with every net routed again,
are recorded in ``closure.rst``, section 13.

1 What the session does
=======================

1. It opens the base's final database, reads the base's SPEF of each corner
   and removes the fill.
2. It counts the placed standard cells without taps and fill (the 1% budget's
   base, 62,365 in S5 and S6), records every cell's master, place and
   orientation and every net's pins, and starts an incremental global route.
3. It sources the edit (``eco/eco1.tcl`` or ``eco/eco2.tcl``), which changes
   the netlist and places each new cell beside its loads.
4. Every cell that the edit neither added nor resized is set LOCKED around
   ``detailed_placement`` and PLACED again after it. The session then prints
   the cells added, removed, resized and moved, and the share of the budget.
5. Wires are destroyed on nets whose pins changed or that touch an added,
   resized or moved cell, and the session prints their number ("nets
   changed"). The incremental global route ends. In runs S3 to S6 the
   detailed router then routed those nets. Since 6849919, once any net has
   changed, every signal net loses its wires and is routed again from its
   guides, as in the base's ECO round (``eco_round.rst``, section 10), since
   ECO 1's incremental route met DRT-1231 twice on the base with spare
   cells in run S7b. A stop on DRT-1231 destroys the wires of the named
   pin's nets and routes again in the same session, and a missing DRC
   report is an error (``flow/scripts/eco_route.tcl``).
6. Fill is placed again, the supplies are connected, placement and antennas
   are checked, and the database, DEF, netlist, SPEF of each corner and SDC
   are written.

Sign-off counts more rerouted nets than the session prints, since its
[frozen] and routing items compare every net's wiring. In runs S3 to S6 the
detailed router also changed wires of neighbouring nets that the session
had not destroyed (``signoff help closing``, ECOs: "The router also moves
neighbours"). Since 6849919 the session routes every signal net again, so
sign-off's count covers about the whole design, and the session's "nets
changed" line is the count of nets that the edit itself changed.

2 ECO 1
=======

``eco/eco1.tcl`` finds the eleven ``vote_sum`` copies by query (ten engines
and the window unit's total), moves the load pins of each 7-bit center
port's bits 1 to 6 to the net of the bit below, and moves the loads of bit 0
to the nearest tie-low cells that bit 6 frees. It adds no cell, and removes
the tie-low cells left without a load.

The session of S6 started at 04:02:33, once the base's layout and loop
report were written, and wrote the revision's database after 2,156 s. Its
lines and the sign-off's [frozen] figures are given below.

======================================  ============  ============
Item                                    Session       Sign-off
======================================  ============  ============
Copies edited                           11            --
Load pins moved                         341           --
Cells added                             0             0
Cells removed (tie-low cells)           33            33
Cells resized                           0             0
Cells moved                             0             0
Nets rerouted                           97            365
Added or moved, against 62,365          0 (0.0000%)   --
======================================  ============  ============

The incremental global route took 86 s. The detailed router ran one
attempt of four passes, with 604, 289, 287 and 0 violations, in 28 min 49 s
and at most 26.6 GB, and so ended with 0 router violations. S5's session
made the same edit and gave the same pass counts in 34.6 min, beside the
base's sign-off.

The figures before (the base, S6) and after (``snare_ofr_eco1``, S6) are
the sign-off's unless the row says otherwise.

==========================================  ====================  ====================
Figure                                      ``snare_ofr``         ``snare_ofr_eco1``
==========================================  ====================  ====================
Setup, func, SS / TT / FF                   +14.5 / +162.9 /      +14.7 / +165.5 /
                                            +235.0 ps             +235.3 ps
Setup, shift, SS                            +591.9 ps             +592.0 ps
Hold, SS / TT / FF (both modes)             +22.0 / +13.9 /       +21.5 / +16.1 /
                                            +6.0 ps               +5.9 ps
Decision loop at SS, tightest of 21 groups  +118.3 ps             +116.3 ps
(``make loop-report``)
Window unit's total (loop report)           +218.6 ps             +222.5 ps
Register clock-pin slew at TT               31.0 ps               31.0 ps
Port registers from the ``clk`` mean, SS    33.8 ps               33.6 ps
Insertion ``clk`` / ``aclk``, offset, SS    418.4 / 399.9 /       418.4 / 399.7 /
(own check)                                 28.5 ps               28.4 ps
Flat timing, worst setup / hold (own)       +11.9 / +3.2 ps       +11.9 / +2.7 ps
Static IR drop, VDD / VSS                   1.26% / 1.23%         1.26% / 1.23%
Power at the workload, TT                   56.44 mW              56.44 mW
Placed cells                                62,365                62,332
Cell area                                   9,251.4 um2           9,250.0 um2
Wire length                                 502,659 um            503,437 um
Router violations, DRC deck                 0, 0                  0, 0
Timed endpoints                             43,588                43,566
==========================================  ====================  ====================

The decision loop, whose centre-bit arcs ECO 1 makes live, keeps +116.3 ps
at SS against the 45 ps that the plan reserves (tightest group: the
decision registers of ``g_lane[2].u_median_lane.u_engine_u``). Sign-off
times 22 endpoints fewer than on the base; which they are was not traced. The
revision's sign-off gave SIGNOFF PASS (28 passed, [frozen] 7 of 7 with
placement kept), and its own checks passed: floorplan-final, scan shift
(10,465 flops, chains of 285 to 679), clock tree, flat timing, four-state on
the patched RTL, ``eco_budget`` (0 added or moved; 1% allows 623) and
``supply_compare`` (VDD 34,641 and VSS 34,890 shapes, equal to the base).
The report excerpts are ``excerpts_S6_snare_ofr_eco1.txt``; S5's were the
same line for line apart from the run's name, and are not kept.

3 ECO 2
=======

``eco/eco2.tcl`` copies the fan-in cones of the 34 registers whose function
changed, and of the two output ports ``s_axi_rdata[14]`` and ``[15]``, from
the patched netlist into the database (``eco/cone_patch.py``), swaps each
new flop for the scan flop of the same drive, hangs it on the nearest leaf
of its gated branch, stitches it into the nearest chain of its domain between
two flops of that leaf, places the new cells beside their loads and sweeps
the base gates left without loads.

ECO 2 takes two sessions. The first makes the change; the second is a
timing repair on the first's routed database and its own extraction
(``eco/eco2_repair.tcl``, ``REPAIRED_REVISIONS`` in ``eco/revision.mk``),
added after the first session of S6 missed setup.

3.1 First session (the change)
------------------------------

S6's first session started at 04:42:27, after ECO 1's, and wrote the
database after 2,246 s. Its lines are given below.

======================================  ==================================
Item                                    First session of S6
======================================  ==================================
Cells added                             562: 34 flops, 528 cone gates
Cells removed                           205 base gates left without loads,
                                        with the two tied buffers on
                                        ``s_axi_rdata[14]`` and ``[15]``
Cells resized, moved                    0, 0
Nets created, removed, changed pins     560, 203, 237
Nets rerouted                           797
Added or moved, against 62,365          562 (0.9011%; 1% allows 623)
New clock sinks                         32 on the two ``stripe_clk``
                                        leaves (14 and 18), 2 on one
                                        ``read_clk`` leaf; no clock cell
                                        added
Scan                                    32 flops spliced into chain 1 and
                                        2 into chain 15, each on its
                                        own leaf; chains 1 and 15 from 679
                                        and 285 to 711 and 287 flops
Global route, incremental               124 s
Detailed route                          one attempt, five passes (1,994,
                                        884, 720, 130, 0 violations),
                                        29 min 40 s, at most 27.0 GB
Worst setup / hold, session's own       -35.2 ps SS / +5.3 ps FF
======================================  ==================================

Sign-off on that database failed two groups and passed the others that had
finished when it was read (size, structure, design, equiv, frozen,
placement, grid, parasitics, corners, lvs, crossings, bench, coverage,
power):

- slack: setup -35.2 ps at SS in func, from ``u_axi_regs.start_pending`` to
  ``u_config_copy.cfg_table[187]``, 5 of 21,771 endpoints missing by
  54.0 ps in all;
- electrical: slew of 322.1 ps at SS at ``eco2_cell_54/A``, against 320 ps.

The failing path is the base's worst (+14.5 ps at SS). Read stage by stage
against the base on each revision's extraction, it lost 50.2 ps in two
places. The flop's ``QN`` net gained two cone inputs beside the
configuration copy, where ECO 2 places its cells, and went from 2.47 to
4.88 fF (+14.0 ps at the flop, +5.2 ps at the next inverter). The
``_57267_`` to ``_57268_`` net near the endpoint, whose cells did not
change, was routed again around the new cells and went from 3.00 to
4.57 fF (+14.1 ps, and +8.6 ps at ``_57268_`` from the slower slew). The
rest came from small load changes on the enable's buffers.

3.2 Repair session
------------------

The repair session reads the first session's database and extraction,
repairs slew (``repair_design``, margins of 3%), then setup with a margin of
10 ps (``repair_timing``, no cloning and no buffer removal), then hold if a
corner misses it, with every other cell locked, and routes the changed
nets. In S6 it ran at 36b0506 from the first session's files, through make's
``repair_round`` for ``eco2`` (``make --eval`` on that macro), since the rule
was added after S6's first session had ended.

==========================================  ==============================
Item                                        Repair session of S6
==========================================  ==============================
Before (first session's extraction)         setup -35.2 ps, hold +5.3 ps
Slew repair                                 2 buffers (``wire29019``
                                            BUFx2 LVT, ``wire29020``
                                            BUFx2 SLVT) on the one net
Setup repair                                1 threshold swap:
                                            ``_56514_`` AND2x2 from RVT to
                                            SLVT, the gate on the failing
                                            path that feeds the enable's
                                            buffers; estimate after it
                                            +19.7 ps
Cells added, removed, resized, moved        2, 0, 1, 0
Nets rerouted                               6
Global route, incremental                   143 s
Detailed route                              one attempt, four passes (280,
                                            247, 245, 0 violations),
                                            26 min 23 s, at most 26.6 GB
Session                                     2,169 s, done at 06:08:30
Worst setup / hold, session's own           +26.1 ps SS / +5.3 ps FF
==========================================  ==============================

The router's first pass took about as long for these six nets (12 min 7 s)
as for ECO 1's 97 (12 min 37 s) and the first session's 797 (11 min 19 s);
why it does not scale with the nets was not traced.

Both sessions together add 564 cells against the base's 62,365 (0.904%;
1% allows 623) and move none. The database, netlist, SPEF and SDC of the
repair session replace the first session's, and ``make eco2-layout
eco2-loop-report`` then wrote the GDS and the loop report from them (after
the layout stamp was renewed for the new edit file and the repaired files
were touched, so that make would not run the first session again).

3.3 Sign-off of the repaired revision
-------------------------------------

``make eco2-signoff-run THREADS=8 SIGNOFF_FLAGS=--record`` on the repaired
database (run S6e2) gave SIGNOFF PASS (28 passed) and own checks PASS, in
1,600 s with the GDS and loop report before it. Sign-off's [frozen] table
kept ports, pins, pin order, outline and clock tree, and counted 564 cells
added, 205 removed, 1 resized, 0 moved and 1,414 nets rerouted against the
base. Equivalence proved the final netlist against the patched RTL's
synthesis (10,503 registers, 77 outputs, 779 macro inputs). The figures
before (the base, S6) and after (``snare_ofr_eco2``, S6e2) are given below,
with those of the first session (S6e2a) between them.

==========================================  ================  ================  ================
Figure                                      ``snare_ofr``     First session     ``snare_ofr_eco2``
==========================================  ================  ================  ================
Setup, func, SS                             +14.5 ps          -35.2 ps          +25.5 ps
Setup, func, TT / FF                        +162.9 / +235.0   +161.7 / +233.2   +166.3 / +238.5
Setup, shift, SS                            +591.9 ps         +591.8 ps         +591.8 ps
Hold, SS / TT / FF (both modes)             +22.0 / +13.9 /   +21.2 / +14.9 /   +21.0 / +13.6 /
                                            +6.0 ps           +5.8 ps           +5.4 ps
Worst slew against the limit at SS          pass              322.1 ps (320)    pass
Decision loop at SS, tightest of 21         +118.3 ps         +118.1 ps         +118.1 ps
Register clock-pin slew at TT               31.0 ps           31.9 ps           31.9 ps
Port registers from the ``clk`` mean, SS    33.8 ps           33.3 ps           33.4 ps
Insertion ``clk`` / ``aclk``, offset, SS    418.4 / 399.9 /   418.4 / 400.5 /   418.5 / 400.4 /
(own check)                                 28.5 ps           28.9 ps           28.8 ps
Flat timing, worst setup / hold (own)       +11.9 / +3.2 ps   -35.2 / +2.7 ps   +15.8 / +2.7 ps
Scan flops, chain lengths (own check)       10,465, 285-679   10,499, 287-711   10,499, 287-711
Static IR drop, VDD / VSS                   1.26% / 1.23%     1.26% / --        1.26% / 1.23%
Power at the workload, TT                   56.44 mW          56.45 mW          56.45 mW
Placed cells                                62,365            62,722            62,724
Cell area                                   9,251.4 um2       9,292.6 um2       9,292.7 um2
Wire length                                 502,659 um        506,089 um        506,094 um
Router violations, DRC deck                 0, 0              0, 0              0, 0
==========================================  ================  ================  ================

A dash marks a figure that the failing run's saved report does not give. The
worst setup path of the repaired revision is the base's second family,
``out_ready`` to the configuration copy's column and row registers, and the
former worst path, ``u_axi_regs.start_pending`` to ``cfg_table[187]``,
reads +33.9 ps at SS (``make crossing-report``'s script, read after the
run). The report excerpts are ``excerpts_S6_snare_ofr_eco2.txt``.

3.4 What the repair round leaves
--------------------------------

- The repair round was added after S6 and run through make's macro on
  S6's ECO 2 files, not inside a whole ``make signoff``. The committed rule
  runs it in the next one after the first session of ECO 2.
- It repairs only what the first session's extraction shows. A first
  session whose routing ends with violations, or a repair that exceeds the
  1% budget, is not caught by the round itself but by ``eco_budget`` and
  sign-off.
