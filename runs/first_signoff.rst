.. ----------------------------------------------------------------------------
.. first_signoff.rst
.. First sign-off runs of the routed base design
.. ----------------------------------------------------------------------------

=============================================
First sign-off runs of the routed base design
=============================================

1 Runs
======

Each run below is ``signoff run signoff/snare_ofr.toml`` on the final
database, GDS and netlist of a routed run (``runs/first_route.rst``), every
check in both modes (``func`` and ``shift``) at SS, TT and FF.

======  ==========  ================================  ================================
Run     Commit      Design                            Verdict
======  ==========  ================================  ================================
S1      fc0387f     R1, routed                        FAIL (section 2)
S0      081aec3     R1 again, from a clean checkout   FAIL, the same layout as S1
S2      76a519f     E1, R1 after the ECO stage        FAIL (section 4)
======  ==========  ================================  ================================

S0 is ``make signoff`` on a fresh clone of 081aec3 with an empty HOME and
``build/`` empty, from synthesis to GDS, the sign-off run and the project's
own checks, at four threads. It took 8,912 s of wall time (2 h 29 min), with
R1's detailed routing and S1 sharing the machine for most of it. Its layout
figures equal those of S1 to the last digit (cells, cell area, wire length,
vias, slack, IR drop, clock-pin slew), so the flow repeats exactly at a
fixed thread count. Its bench was the one before fc0387f, so its gate-level
runs on the synthesized netlist failed as described in section 2. Its own
checks failed where section 3 says. The ECO
stage came after S0, so the wall time of ``make signoff`` at the commit of
S2 is S0's plus the ECO stage's (section 4 of ``runs/first_route.rst``); it
was not measured in one run.

2 First sign-off (S1)
=====================

S1 passed lock, design, bench, coverage, mutants, size, goals, and every
layout check that needs a routed database: placement, macros, grid,
routing, antenna, power, IR, DRC, LVS, corners, parasitics, sdc,
constrained and exceptions. These failed only because ``signoff/pending``
still listed them. The checks that failed on the design are given below.

============  ==================================================================
Check         S1 finding
============  ==================================================================
structure     6 constant outputs (AXI responses, reserved read bits 14 and 15)
              and 6 unread inputs (address bits 1:0, write bits 14 and 15)
              not listed
crossings     ``rst_n`` and ``aresetn`` into their synchronizers not listed
slack         hold -8.0 ps at FF (-2.6 at SS, -6.4 at TT) in both modes, from
              ``scan_in[15]`` to the SI pin of ``u_axi_regs.s_axi_rdata[18]``
clocks        clock-pin slew 76.1 ps at TT against 60 on 14 registers of two
              ``clk_regs`` leaves in lanes 3 and 4
electrical    38 ports meet logic with no buffer; two pins over the 320 ps slew
              limit at SS (337.0 and 334.5 ps)
============  ==================================================================

The first two were settings: the AXI bits are fixed by the register map and
the reset crossings by design, and both are now listed in
``signoff/snare_ofr.toml`` with their reasons. The other three needed the
ECO stage (``runs/first_route.rst``, section 4).

The gate-level runs of S1 passed on the synthesized and the final netlist
from three random start states and from all ones. An earlier whole run, on
the placed design of P6, had failed every gate-level run on the synthesized
netlist (no AXI read data in the cycle after the read): the bench drove its
inputs at the clock edge, which a netlist under Verilator takes a delta
cycle late. Commit fc0387f delays every bench input by 50 ps.

The main figures of S1 are given below.

=====================================  ======================================
Figure                                 S1
=====================================  ======================================
Setup slack, SS / TT / FF (func)       +38.2 / +162.8 / +227.5 ps
Hold slack, SS / TT / FF (func)        -2.6 / -6.4 / -8.0 ps
Setup slack, shift, SS                 +612.7 ps
Clock latency, clk / aclk, SS          328.1 / 346.6 ps
Clock skew, port skew                  84.3 ps, 36.2 ps
Power (workload)                       56.3 mW, of which SRAMs 47.4 mW
Static IR drop                         1.26% (8.8 mV)
Placed cells, cell area                68,025, 9,780.5 um2
Utilization (cells, taps, macros)      46.7%
Wire length, vias                      518,083 um, 707,672
DRC                                    0 (38,614 markers in the 16 rules
                                       that stock ASAP7 blocks break too)
Coverage (lines, branches)             100%, 98.1%
Mutants killed (all, control)          96.7%, 95.0%
=====================================  ======================================

3 Own checks
============

The project's own checks ran in S0's ``make signoff`` on its routed
database. The scan shift simulation passed all 16 chains (10,465 flops,
lengths 285 to 679) and the four-state simulation passed. Three failed:

* the floorplan check stopped on the routed database, because it read
  wires with a method that ``dbWire`` does not have; it now uses the wire
  decoder, and on the S1 database it passes (SLVT 15.0% of 68,025 cells),
* the clock-tree check saw no clock at the gated registers in shift mode,
  because OpenSTA passes no edge through a clock gate whose SE is held at 1;
  it now releases ``scan_en`` in shift mode only. In func mode it passed:
  insertion 401.0 ps for ``clk`` and 373.2 ps for ``aclk`` at SS against
  455, and the trees' means 17.8 ps apart against 30,
* the flat-timing check failed func-mode hold at every corner, on the same
  ``scan_in[15]`` path as S1 (-9.0 ps at FF), and passed shift mode.

4 Sign-off after the ECO stage (S2)
===================================

S2 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 76a519f, run on
from the routed database of R1: the ECO stage (E1), finish, GDS, the whole
sign-off run and the own checks. It renewed ``runs/signoff.csv``. Of the
checks, 25 passed and five had nothing to judge (frozen, antenna, rebuilt,
levels, faults). Structure, crossings and electrical now pass on the design;
electrical failed only because ``signoff/pending`` still listed it. Two
items stay open:

* slack: hold -6.8 ps at FF (-2.1 at SS, -4.8 at TT) in both modes on one
  scan hop between lanes, ``g_lane[2].u_median_lane.values_u[265]`` to the SI
  pin of ``g_lane[1].u_median_lane.values_u[286]``. The S1 miss on
  ``scan_in[15]`` is gone. The new one appeared in the ECO stage, whose hold
  repair ran on wire-load estimates for the new nets,
* clocks: the worst clock-pin slew at TT fell only from 76.1 to 72.5 ps, on
  the same 14 registers. Upsizing the leaf drivers to BUFx24 changed little,
  so the slew on these leaves comes from their wires, and the leaves must be
  split.

With ``signoff/pending`` holding these two items, ``signoff run --only
electrical,slack,clocks`` on the S2 database gave electrical PASS and slack
and clocks OPEN (SIGNOFF PARTIAL). A whole run with this list was not made.

The figures of S2 are given below beside those of S1.

=====================================  ======================  ======================
Figure                                 S1                      S2
=====================================  ======================  ======================
Setup slack, SS / TT / FF (func)       +38.2 / +162.8 /        +16.0 / +162.0 /
                                       +227.5 ps               +227.7 ps
Hold slack, SS / TT / FF               -2.6 / -6.4 / -8.0 ps   -2.1 / -4.8 / -6.8 ps
Setup slack, shift, SS                 +612.7 ps               +592.1 ps
Clock-pin slew at TT, worst            76.1 ps                 72.5 ps
Clock skew, port skew (SS)             84.3 ps, 36.2 ps        83.3 ps, 36.6 ps
Power (workload)                       56.30 mW                56.32 mW
Static IR drop                         1.26% (8.83 mV)         1.26% (8.83 mV)
Placed cells, cell area                68,025, 9,780.5 um2     68,588, 9,825.4 um2
Wire length, vias                      518,083 um, 707,672     518,648 um, 712,037
DRC violations (stock-rule markers)    0 (38,614)              0 (39,294)
=====================================  ======================  ======================

The worst setup path at SS moved to ``flow_valid`` into the clock gate of a
flow-input entry, through the new input buffer. The worst paths of each mode
and corner, the clock checks, the DRC markers by rule and the IR items are
in ``runs/excerpts_S2.txt``.

5 Own checks on the ECO database
================================

The own checks of S2 (``make own-checks`` inside ``make signoff``) gave the
results below.

=================  =======  ===========================================================
Check              Result   Figures
=================  =======  ===========================================================
floorplan-final    pass     utilization 45.70% at the start of placement; SLVT 14.9% of
                            68,588 cells; 16 chains whole; no wire above M7
four-state         pass     no control output unknown in 801 samples after reset
scan-shift         pass     16 of 16 chains shift, 10,465 flops, lengths 285 to 679
clock-tree         pass     insertion 400.3 ps (``clk``) and 373.4 ps (``aclk``) at SS,
                            means 17.2 ps apart; the same in shift mode
flat-timing        fail     func and shift: hold -6.8 ps at FF on the scan hop that
                            sign-off reports; setup +14.5 ps at SS
=================  =======  ===========================================================

In S2's own run the flat-timing check passed shift-mode hold at +36.9 ps,
where sign-off found the -6.8 ps scan hop. It was blind in the same way as
the clock-tree check: with ``scan_en`` held at 1, OpenSTA times no register
behind a clock gate. The check now releases ``scan_en`` in shift mode, and
run again on the S2 database (``make -f signoff/checks/checks.mk
flat-timing``) it fails shift mode with the same -2.1, -4.8 and -6.8 ps as
sign-off. Each own check was also run on a damaged copy of the S1 database
(``make own-checks-bad``, 4 minutes), and each failed there for the reason
planted.


