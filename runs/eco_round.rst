.. ----------------------------------------------------------------------------
.. eco_round.rst
.. Router markers of the base's ECO round: cause and fix
.. ----------------------------------------------------------------------------

==============================
ECO round markers: run record
==============================

The base's ECO round (``flow/scripts/eco.tcl`` with
``flow/scripts/eco_route.tcl``) repairs the routed database
``8_route.odb`` and routes the nets it changed. In run S6 it added 149
cells, resized 3 and rerouted 304 nets, took 4,088 s, and ended with 743
router markers in ``reports/8_eco_drc.rpt``, while sign-off's DRC passed on
the GDS. This record gives the cause of those markers, the fix, and the
trial that proves it. Run S6 means the release run's files; the trials made
here are named ECO-round trial T1 and so on. The checker runs of sections 2
and 3 read copies of run S6's databases.

1 What the router printed in run S6
===================================

The first ``detailed_route`` of the round read the design and ran two full
passes, which ended at 1,785 and 743 markers. The third pass stopped:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 743 violations.
   [ERROR DRT-1231] Pin u_axi_regs.reg_table\[20\]$_SDFFE_PP0P_/SI does not have access point
   ECO router stopped on a pin of u_axi_regs.reg_table\[20\]$_SDFFE_PP0P_ without access; its nets are routed again
   [INFO DRT-0165] Start pin access.

The second ``detailed_route``, in the same session, printed no
``DRT-0149 Reading tech and libs`` and no ``DRT-0150 Reading design``. It
went on with the router's design in memory, and its first pass began with
the stopped run's markers:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 743 violations.
   [INFO DRT-0199]   Number of violations = 2543.
   Metal Spacing      804    567      0     27 ...

The 804 metal spacing markers on M1 are twice the 402 of the stopped run.
The count fell to 1,486, 1,437 and 745 in the next three passes, and then
stayed at 744 and 743 for 61 passes of 0 to 4 s each. The final report
holds exactly the table of the stopped run's second pass, by type and by
layer (402 metal spacing on M1, 271 on M2, 15 shorts on M2, and so on).

2 What the checker finds in the databases
=========================================

``drt::check_drc -output_file`` was run on each database in a session of
its own (8 threads, about 3 minutes and 25 GB each). A marker is counted as
the same in two reports when its type, sources and box agree. The results
are given below.

=================================  =======  ===================================
Database                           Markers  Against the router's 743 of run S6
=================================  =======  ===================================
Run S6, ``8_route.odb``            714      none of them
Run S6, ``8_eco.odb``              725      none of them; 701 as in
                                            ``8_route.odb``
Run S6, ``6_final.odb``            725      none of them
Run S6, ECO 1 ``6_final.odb``      724      none of them; 722 as in
                                            ``8_eco.odb``
=================================  =======  ===================================

So not one of the router's 743 markers is in the written geometry. The
checker does see about 720 markers in every routed database, the first
route's included, that no router pass reported (475 end-of-line keep-out,
113 metal spacing, 55 end-of-line spacing, 48 corner spacing and 23 minimum
width in ``8_route.odb``, 640 of them within one net). They are the same
markers before and after the ECO round and in the ECO 1 revision, and
sign-off's DRC passes on all of these layouts. They were not studied
further here.

3 The tree's non-default rule
=============================

157 nets carry the tree's non-default rules (``CTS_NDR_0`` to
``CTS_NDR_56``: width 18 nm and spacing 36 nm on M1 to M3, 24 and 48 nm on
M4 and M5, 32 and 64 nm on M6 and M7). None of them had its pins changed by
the round, yet 672 of the router's 743 markers name one of them. The
checker finds 10 markers on them in ``8_eco.odb``.

In a box of 50 by 30 um (x 40 to 90 um, y 40 to 70 um) that holds 56 of the
router's markers, 49 of them on these nets, the checker gave 14 markers with
the rules in place, 14 with every net's rule set to NULL, and again 14 with
the rules' spacing set to 200 nm on every layer. The last case shows that
``drt::check_drc`` does not judge these rules at all, so the comparison
with the rules taken off proves nothing by itself.

The wires of the layout were therefore measured directly. In run S6's
``6_final.def``, no wire of these nets on M3 to M7 (1,595 segments) has
another net's wire on the same layer closer than the rule's spacing. On M2,
38 of 478 segments have a neighbour at 18 nm, all of them pieces of 36 to
162 nm at a pin, where the router tapers to the default rule. The first
route met the rule, and the first route and both ECO revisions ended at 0
router violations with it. The rule is kept, and the tree stage needs no
change.

No wire is FIXED: every one of the 62,340 signal nets of ``8_route.odb`` is
ROUTED, and only VDD and VSS are special. The round's placement lock did
release the 3,031 tap cells, which were LOCKED before it, to PLACED. They
did not move.

4 Cause
=======

The router keeps its design in memory from one ``detailed_route`` to the
next within a session, markers included, and reads no database on the
second call. The DRT-1231 retry of ``eco_route.tcl`` called
``detailed_route`` again in the session that had just stopped. The second
call therefore began with the stopped run's 743 markers and routed the
design clean around them: its own markers fell to 2 in its fourth pass and
to none in its 19th. It could not remove markers that no longer matched any
shape, and reported them at the end.

The DRT-1231 stop itself happens at the same pin in runs S3, S5 and S6, on
a flop that the round did not change and that has no new neighbour. Its
cause inside the router is not known.

5 Fix
=====

``eco_route.tcl`` now routes each attempt of the ECO round in an
``openroad`` session of its own (``eco_detailed_route_sessions``). The
round's session writes the block to ``8_eco_groute.odb`` and starts a new
session with the same thread count, which reads that database, routes it,
checks antennas and writes ``8_eco.odb``, or records the pin at which the
router stopped. After DRT-1231 the round's session destroys the wires of
that cell's nets, writes the database again and starts another session,
three at most. The router's report is always that of a session that read
the database from disk. ``eco.tcl`` checks placement before the route and
leaves the antenna check and ``write_db`` to the route's session. It also
keeps the tap cells LOCKED, restoring PLACED only on the cells that it
locked itself.

``eco_detailed_route``, which the revision session (``revision.tcl``) calls
to go on with the routed block in its own session, keeps its retry in the
same session after DRT-1231, and says that its report then holds the
stopped attempt's markers. No revision met DRT-1231 in runs S3 to S6.

6 Before and after
==================

Trial T1 ran the round with the changed scripts on copies of run S6's
``8_route.odb`` and ``8_route.spef``, on 8 threads, in a build folder of
its own (``eco_round/t1``, log ``8_eco.log``). Its repair
was that of run S6 (149 cells added, 3 resized, 304 nets rerouted). The
first attempt repeated run S6's to the pass (1,785 and 743 markers) and
stopped with DRT-1231 at the same pin. The second attempt read the database
in a new session, and its passes ended at 1,800, 743, 694, 2 and 0 markers
in 29.0 minutes. The antenna check found 0 violations. The figures of both
runs are given below, the router's from ``reports/8_eco_drc.rpt`` and the
checker's from ``drt::check_drc`` on the written ``8_eco.odb``.

==============================  ==================  ==================
Item                            Run S6              Trial T1
==============================  ==================  ==================
Metal spacing (router)          680                 0
Short (router)                  28                  0
End-of-line keep-out (router)   22                  0
Cut spacing table (router)      10                  0
End-of-line spacing (router)    3                   0
Router markers, total           743                 0
Detailed-route attempts         2                   2
Passes, first attempt           2, stopped in 3rd   2, stopped in 3rd
Passes, second attempt          65                  5
Round time                      4,088 s             3,752 s
Router peak memory              26.7 GB             24.1 GB
Checker markers in 8_eco.odb    725                 725, the same ones
==============================  ==================  ==================

The layout that run S6 wrote and that of trial T1 give the same 725
checker markers, so the second attempt of run S6 had routed as cleanly as
that of T1, and only its report was wrong. The round still pays about
27 minutes for the first attempt that stops on DRT-1231.

7 Run S7: DRT-1231 in every attempt
===================================

Run S7 (``make signoff`` at 60f2992, 12 threads, on the base with spare
cells) reached the round with the fix above. Its repair added 206 cells,
resized 3 and changed 415 nets. Each of the three attempts stopped with
DRT-1231 in its third pass, each on a pin of another flop that the round
had not touched, and the round failed after 3,600 s:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window_unit.stage_window\[657\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_window_unit.older_v\[7\]\[6\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_config_copy.row\[7\]$_SDFFE_PP0P_/SE does not have access point
   Error: eco.tcl, 149 ECO detailed route failed: access {u_config_copy.row\[7\]$_SDFFE_PP0P_}

The first two passes of each attempt ended at 1,658 to 1,691 and at 736 to
737 markers. So the stop is not bound to one pin, and destroying the
wires of the stopped cell's nets only moves it. In runs S3 to S6 the
retry in the same session had gone on, since the router kept its first
attempt's state in memory, and had hidden the question behind its stale
report.

8 Second fix: every net routed again
====================================

The first detailed route, which routes every net from its guides, has
never stopped with DRT-1231. After its repair, ``eco.tcl`` therefore takes
the wires off every signal net, keeping the guides of the global route,
and the route session routes the whole design again. The session
handling of section 5 stays, with its retry after DRT-1231 as a fallback.
The repair's cells keep their places, and only the wires change, so the
slack of the final database can differ from that of the repair's
extraction by what a second route gives. Run S7b continued S7's build
from its detailed route with this change (``closure.rst``, section 12).

9 Run S7b and the revisions
===========================

In run S7b the round with the second fix routed in one attempt of seven
passes (16,241, 2,790, 2,037, 73, 10, 10 and 0 markers) in 2,380 s, with
0 router markers at the end (``closure.rst``, section 12). The worst setup
path at SS of the final base was +1.0 ps (``u_axi_regs.start_pending`` to
``u_config_copy.cfg_table[187]``), against +14.5 ps on the same path in run
S6. ECO 1's session of S7b, which still routed incrementally, then stopped
twice with DRT-1231 in the same session:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[2\].u_median_lane.u_engine_u.voting\[18\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_window_unit.stage_window\[496\]$_DFF_P_/SE does not have access point

The first stop came 2 minutes into the first pass, the second in the
third pass of the retry. Pin access had reported ``#stdCellPinNoAp = 0``
before each of them. S7b was stopped by hand there.

10 Third fix: revisions route every net too, and margins for it
===============================================================

Since 6849919:

- ``revision.tcl`` takes the wires off every signal net once the edit has
  changed any net, and routes the whole design again from the guides of
  its incremental global route, in the revision's session. The cells, their
  places and orientations, the clock tree's cells and the pins are those of
  the base; [frozen] keeps no wires. The session prints the number of nets
  that the edit changed ("nets changed") and the number of further nets
  whose wires it removed.
- The base's round repairs setup to a margin of 20 ps (0 before), since a
  route of every net moves each path's slack from the repair's view, and
  the revisions route every net again.
- ECO 2's repair round (``eco/eco2_repair.tcl``) repairs setup below 15 ps
  and hold below 5 ps, where before it repaired only below zero, for the
  same reason.

How far a route of every net moves the slack was read from run S7's
files: the setup slack at SS of each endpoint within 60 ps, in S7's
``8_route.odb`` with ``8_route.spef`` (before the round) and in S7b's
``6_final.odb`` with its SS extraction (after the round's repair and the
route of every net), by ``find_timing_paths`` in OpenROAD sessions of their
own. Every endpoint within 60 ps lies in ``u_config_copy``. The five worst
are given below.

=======================================  ===========  ==========
Endpoint (D pin) in ``u_config_copy``    Before, ps   After, ps
=======================================  ===========  ==========
``cfg_table[187]``                       4.4          1.0
``cfg_table[68]``                        17.4         11.9
``row[10]``                              46.2         15.6
``row[11]``                              46.4         16.0
``row[9]``                               46.4         16.2
=======================================  ===========  ==========

The rows ``row[9]`` to ``row[11]`` lost most of their slack to the
round's hold buffers (ECO-round trial T2 below shows ``row[10]`` at
22.7 ps on the old extraction after the repair), and the paths that the
repair did not touch moved by 3 to 6 ps in the route.

ECO-round trial T2 ran the round's repair with the 20 ps margin on copies
of S7's ``8_route.odb`` and ``8_route.spef``, 2 threads, and stopped
before the route (a copy of ``eco.tcl`` cut before ``check_placement``).
The setup repair found 3 endpoints below the margin and changed the
threshold voltage of 1 cell. The round then counted 206 cells added and 4
resized (S7: 206 and 3), and the worst setup at SS on the old extraction
was 22.7 ps at ``row[10]``. The repair took 112 s in all.

ECO-round trial T3 ran ``revision.tcl`` at 6849919 with ECO 1's edit on
S7b's base, 6 threads. The edit removed 36 cells and changed 94 nets; the
session removed the wires of 62,522 further nets. The first pass of the
detailed route ended at 16,111 markers (the base round's first pass in
S7b: 16,241) with no DRT-1231, where S7b's incremental route had stopped
2 minutes into that pass. The trial was stopped by hand 3 minutes into the
second pass, to free the memory for the release run's first detailed
route, so it shows neither the end of the route nor the revision's
timing.

11 Not run or not checked
=========================

- Trial T1 ran before the tap cells were kept LOCKED. That change was
  checked in a session on ``8_route.odb`` (62,216 PLACED, 9 FIRM and 3,031
  LOCKED before and after), not in a round.
- The revision session's retry in the same session was met only in ECO 1
  of S7b, with the incremental route. With every net routed again it has
  not been met, and its report would hold the stopped attempt's markers.
- The slack moved by a route of every net was read only from run S7's two
  files above, not from a revision.
- The round reads ``8_route.spef``, which ``extract.tcl`` writes before
  ``finish.tcl`` renames the nets that share a name with a cell. Reading it
  printed over 1,000 STA-1652 warnings in S7b's round (message limit
  reached), for coupling nodes such as ``clkleaf_split_10:22``, which the
  reader takes for a pin of the cell ``clkleaf_split_10``. Those coupling
  capacitances are missing from the round's view of timing. Sign-off and
  the final extraction read the renamed nets and print none. Not fixed.
- The roughly 720 markers that only the checker reports were not explained.
- The cause of DRT-1231 inside the router was not found.

12 Hold repair after the round (run S10)
========================================

Run S10 laid out the base with the AXI reset mend (a06d93e). Its round
repaired hold to 10 ps on the first route's extraction (393 hold buffers
among 415 added cells, 2,761 s with one routing attempt and 0 router
violations). Sign-off of that database failed one endpoint in both modes:
``scan_in[6]`` to the SI pin of ``g_lane[0].u_median_lane.weights[147]``,
-7.4 ps at FF, -3.2 ps at TT and -5.6 ps at SS. Every other check passed.

Two causes were found by timing the path in sessions of the flow:

- The round routes every net again after its repair, so its margins are
  spent on wires that then change. On the rerouted wires the path had
  -4.6 ps at FF in a session with the fast corner alone
  (``signoff/checks/load_corner.tcl`` on ``6_final_fast.spef``).
- The round loads the slow and the fast corner in one session. There the
  port budgets at FF count from the slow corner's mean clock arrival: the
  same path got 229.2 ps of input delay at FF instead of 207.8 ps and
  showed +16.8 ps instead of -4.6 ps. So the round could not see it.

Sign-off's view of the path was 2.8 ps worse at FF than the flow's, since
its port budget counts from another register near the mean arrival.

A stage now follows the round (``flow/scripts/hold_repair.tcl``, with
``extract_stage.tcl`` for the rerouted wires' extraction). It loads the
fast corner alone, repairs hold below 8 ps with every existing cell locked,
and routes only the nets of the new cells. The router's first pass on the
round's database reports the 715 markers that its checker finds in every
routed database of the flow (section 2), and further passes stay at 715:
the stage's first try with the round's routing sessions went through three
more passes at 715 before it was stopped. The stage therefore runs three
passes (``-droute_end_iter 2``) and fails if any marker names a new cell or
a changed net.

In S10 it found 5 endpoints below the margin and added 6 buffers: two on
``scan_in[6]``, one on ``scan_in[14]`` and three on register paths of the
window unit, with 12 nets routed again. The router ended at 715 markers,
none on a changed net, and the stage took 1,640 s. Worst hold at FF in the
stage's view went from -4.6 to +8.1 ps before routing.

Not done: the round itself still loads both corners, so its hold repair of
port paths works on the slow mean arrival. The ECO 2 repair session
(``eco/eco2_repair.tcl``) loads both corners as well.

13 Clock trim in the round, and the hold stage's route (run S11)
=================================================================

Run S11's base (``runs/closure.rst``, section 16) came to the round with
its latest ``clk`` register at 447.9 ps at SS by the own clock-tree
check's measure (late arrival with the SDC's derates), on the first
route's extraction. The round now starts with a clock trim (d4eb565, a
section of ``eco.tcl`` since eb5a16b so that the stage's stamp covers it):
each clock gate of ``clk`` whose latest register at SS arrives after
445 ps moves its clock pin up its chain of tree buffers, within 50 um, to
the nearest net that brings that register to 445 ps or below. On S10's
routed database and extraction a trial moved 10 gates one tree buffer up
each and took the latest register from 462.1 to 444.7 ps (the own check
had read 462.3 ps there).

In S11 it moved two gates:

===============================================  ==========  ==============
Gate                                             Latest      Expected after
===============================================  ==========  ==============
``g_lane[3].u_median_lane.u_gate_window.u_icg``  446.4 ps    393.2 ps
``u_window_unit.u_gate_stage.u_icg``             447.9 ps    417.0 ps
===============================================  ==========  ==============

Both moves were too coarse. The nearest upstream net of lane 3's window
gate lies one leaf buffer up, 53 ps earlier, for a branch of 904 registers
that was 1.5 ps over the target. The window unit's stage gate (961
registers) left the delay buffer that the tree stage had given it as an
early branch. The round then found 993 hold endpoints and added 807 hold
buffers (828 cells in all, 2,575 s, one routing attempt, 0 router
violations), against 393 in S10. The hold stage after it, with the fast
corner alone, found 38 endpoints below 0 (worst -18.4 ps) and added 403
buffers. And the stage branch's scan-chain head,
``u_window_unit.stage_window[951]``, ended 47.5 ps before the register
mean at SS, over the 45.45 ps that sign-off allows a port register: the
base's only sign-off failure in S11. The trim judges a branch by its
latest register alone and takes the first net that reaches the target,
however far below it lands; neither the branch's mean nor its port
registers limit a move. This is not yet mended (README, What is open).

The hold stage routed only the nets of its new cells (section 12). In S11
that incremental route (403 buffers, 804 nets) stopped in its third pass
with DRT-1231 on the scan-enable pin of ``u_config_copy.cfg_width_m1[1]``,
a flop whose nets it had not touched. A retry with that cell's nets routed
again (67797ba, as ``eco_route.tcl`` does) ended, but left 15 of its 744
markers on the changed nets, which fails the stage. Since aab0b20 the
stage routes every signal net again from its guides in the round's
sessions, which must end with no router violation: in S11 that took one
attempt, 0 violations and 2,698 s for the whole stage.
