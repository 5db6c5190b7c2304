.. ----------------------------------------------------------------------------
.. integration.rst
.. Rules for placing Snare-OFR in the SoC
.. ----------------------------------------------------------------------------

=============================
Snare-OFR integration notes
=============================

Snare-OFR is delivered as one hardened block, ``snare_ofr``, with GDS, LEF,
Liberty, netlist, SPEF and SDC views for each revision. It takes flow beats
from its flow engine on the west edge and sends refined vectors to a DMA
writer on the east edge. The notes below give what the top must provide for
the block's sign-off to hold. Ports and registers are specified in
*Snare-OFR interface*, and the block's design in *Snare-OFR specification*.

Limits are the specification's. Every measured figure names the run that
produced it. Runs are recorded in ``runs/`` (``runs/README.rst``). The figures come
from run S9, the run of release 1.1: one ``make signoff`` at 783a45c from a
clean checkout that built the base with its spare-cell groups (*Snare-OFR
specification*, section 11) and both ECO revisions from its database, and
signed off all three (``runs/closure.rst``, section 14). Release 1.0's
figures (run S6) are in the README of its commit, 11b3439. The spares
change neither the pins nor the views' interface.


1 Instances
===========

The SoC carries two instances, one for each flow engine. Both use the views
of one revision (section 9). Each is placed next to its own flow engine,
which it faces on its west edge, while its DMA writer lies across the die
from its east edge. The main figures of the block are given below.

==========================  =================================================
Item                        Value
==========================  =================================================
Die                         238.572 x 159.030 um, 37,940 um2 (S9)
Standard cells              62,384 placed in the base, taps, fill,
                            macros and spares excluded; 63,524 with
                            the 1,140 spare cells (S9)
Macros                      Nine SRAMs (four ``fakeram_256x128``, four
                            ``fakeram7_256x34``, one ``fakeram7_256x32``)
Routing layers              M1 to M7
Supply pins                 VDD and VSS, 22 straps each on M7
Address space               4 KB, 12 address bits
==========================  =================================================

Each instance has its own clock, reset and AXI4-Lite ports and needs its own
4 KB window in the SoC's address map. The two instances share no state.

The views describe the block in orientation R0, in which the pin sides and
the keep-out of sections 2 and 8 hold. A mirrored or rotated instance moves
its keep-out to another corner, and the top's monitor must follow it.


2 Pins
======

The pin sides follow the data flow and are given below. No pin is on the
north edge. Pins on the east and west edges are on M4 and pins on the south
edge on M5.

==============================================  =====  ====  ===============================
Ports                                           Edge   Pins  Span
==============================================  =====  ====  ===============================
``flow_valid``, ``flow_ready``, ``flow_data``   West   74    From 5 um above the south edge
                                                             of the core to 5 um below the
                                                             backward array
``out_valid``, ``out_ready``, ``out_data``      East   36    From 5 um above the south edge
                                                             of the core to 5 um below the
                                                             keep-out
``s_axi_*``                                     South  106   Whole edge, 5 um from the
                                                             corners
``clk``, ``aclk``                               South  2     Within 3 um of the middle
``rst_n``, ``aresetn``                          South  2     Whole edge, 5 um from the
                                                             corners
``scan_en``, ``scan_in[15]``, ``scan_out[15]``  South  3     Whole edge, 5 um from the
                                                             corners
``scan_in[0..14]``, ``scan_out[0..14]``         South  30    Chain n on the n-th of 15
                                                             equal stretches, west to east
==============================================  =====  ====  ===============================

The pin placement is that of *Snare-OFR specification*, section 8.6, and it is
the same in every revision.


3 Clocks
========

3.1 Mission mode
----------------

``clk`` runs at 1.1 GHz (909 ps). The SoC's clock controller divides it by
two to make ``aclk`` (1,818 ps) and delivers both to each instance. The
divided clock must arrive edge-aligned at the block's ports, so that every
rising edge of ``aclk`` is a rising edge of ``clk``. No clock is
asynchronous. The block's constraints declare ``aclk`` as a generated clock of
``clk`` at the ``aclk`` port, and every path between the domains is timed as
a synchronous path in one ``clk`` period.

The constraints assume no phase error between the two clock ports, so any
error that the top leaves is taken from the slack of the paths between the
domains. ``make crossing-report`` reports that slack in mode ``func`` on the
final extraction, one corner a session, and gives the figures below for the
base of run S9. They were read after S9 on its final databases, those of
the revisions too, with the script that ``make crossing-report`` runs
(``flow/scripts/report_crossing.tcl``).

====================================  ==========  ==========
Paths and check                       SS          FF
====================================  ==========  ==========
``clk`` to ``aclk``, setup            +411.3 ps   +633.8 ps
``clk`` to ``aclk``, hold             +42.8 ps    +12.6 ps
``aclk`` to ``clk``, setup            +70.1 ps    +395.0 ps
``aclk`` to ``clk``, hold             +106.2 ps   +43.5 ps
====================================  ==========  ==========

An ``aclk`` edge that reaches the block's port late, against ``clk``,
shortens the ``aclk`` to ``clk`` setup and the ``clk`` to ``aclk`` hold, so
the block absorbs 42.8 ps of late ``aclk`` at SS and 12.6 ps at FF. An early
``aclk`` edge shortens the ``clk`` to ``aclk`` setup and the ``aclk`` to
``clk`` hold, and the block absorbs 106.2 ps at SS and 43.5 ps at FF. These
slacks are after the constraints' 27 ps of setup and 8 ps of hold
uncertainty. On ECO 1's database the four FF figures are +633.0,
+13.4, +406.9 and +43.4 ps, and on ECO 2's +634.8, +11.8, +397.5 and
+45.2 ps. In every revision the SS figures leave more room than the FF
ones (at least 41.4 ps late, ECO 2's ``clk`` to ``aclk`` hold, and
105.9 ps early). The top must therefore hold ``aclk`` at the block's port
between 43.4 ps early and 11.8 ps late against ``clk``, for any of the
three revisions. The worst ``aclk`` to ``clk`` setup path at SS, which
ends at ``u_config_copy.cfg_table[187]`` in every revision, is no longer
the block's worst setup path, which runs from ``out_ready`` (section 9.2).

The port budgets of section 5 count from the mean clock arrival at the
block's registers, not from the clock port. The top must time its side
against the block's clock latency, which is given below for mode ``func``
(S9 base, the same in ``shift``).

=========================================  ========  ========  ========
Item                                       SS        TT        FF
=========================================  ========  ========  ========
Mean arrival at the registers, ``clk``     343.8 ps  254.1 ps  204.1 ps
Mean arrival at the registers, ``aclk``    371.5 ps  273.1 ps  215.8 ps
Port registers from the mean, ``clk``      37.2 ps   27.8 ps   22.8 ps
Port registers from the mean, ``aclk``     2.6 ps    2.3 ps    2.4 ps
=========================================  ========  ========  ========

The registers on port paths must lie within 45.5 ps of the mean on ``clk``
and within 90.9 ps on ``aclk``, 5% of each period. At SS the latest sink is
at 417.2 ps on ``clk`` and 400.0 ps on ``aclk``, against a limit of 455 ps,
and the mean arrivals of the two trees are 27.6 ps apart against 30 ps (S9
base, own checks).

3.2 Test mode
-------------

In scan shift both clock ports run at 10 ns from one source, edge-aligned.
The SoC's clock controller must bypass its divider in test, because a divided
``aclk`` would run at 20 ns against ``clk`` at 10 ns and break the block's
shift timing. The modes are given below.

=========  =================================  =================================
Mode       Clocks at the ports                ``scan_en``
=========  =================================  =================================
``func``   ``clk`` 909 ps, ``aclk`` 1,818 ps  0
           (``clk`` divided by two)
``shift``  Both 10 ns, one source, divider    1
           bypassed
=========  =================================  =================================

The constraints hold ``scan_en`` constant in each mode, so no budget is timed
on it. It is also the test enable of every clock gate.

Scan is full, in 16 chains that never mix clock domains. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``aclk``. In the base the chains hold
10,465 flops, 285 to 679 a chain (S9 scan shift check), with chains 0 to 14
at 678 or 679 and chain 15 at 285. The chains of revision ``snare_ofr_eco2`` differ
(section 9).


4 Resets
========

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
asynchronous and active low, and each is synchronized inside the block. They
may be asserted and released at any time, in any order, with the minimum
lengths below.

=============  ======  =================  =====================================
Reset          Domain  Minimum length     Condition
=============  ======  =================  =====================================
``rst_n``      clk     8 ``clk`` cycles   ``clk`` and ``aclk`` running
``rst_n`` high clk     4 ``clk`` cycles   between two core resets
``aresetn``    aclk    4 ``aclk`` cycles  ``aclk`` running
=============  ======  =================  =====================================

``rst_n`` needs ``aclk`` as well, because the core reset is passed to the AXI
domain as a level, where it cancels a pending START. The delay from each
reset port to its synchronizer is bounded at 600 ps in both modes, counted
without clock latency. ``s_axi_bvalid`` and ``s_axi_rvalid`` fall with
``aresetn`` through the AXI synchronizer's asynchronous clear; no constraint
times that path. No hold or removal check applies to the reset ports, so the
top needs no timing of its own on them. The latencies of each reset at the
ports, and the bound on the valids' fall, are given in *Snare-OFR
interface*, section 8.1.

A reset of one domain alone leaves the other running. ``aresetn`` alone
returns the register file to its reset values and lets a running stripe
finish. A transfer in flight is abandoned, so the AXI master must be reset
with the block. ``rst_n`` alone aborts the running stripe, empties every
pipeline and cancels a START that was pending.

Beats carry no start-of-stripe mark, so the block counts them from the start
of each stripe. After a core reset alone, the flow engine must therefore drop
the rest of the aborted stripe and restart from the first beat of a new
stripe, and the DMA writer must drop the vectors of the aborted stripe.
Software writes CTRL.START again only once both have done so. Beats accepted
between the fall of ``rst_n`` and the ports going idle (up to the 4th ``clk``
edge) belong to the aborted stripe. If the flow engine is not reset with the
block, the beats left in it would be taken as the start of the next stripe.


5 Port timing
=============

5.1 Budgets in func
-------------------

The budgets that the top must meet at the block's pins in mission mode are
given below. They count from the mean clock arrival at the block's registers
(section 3.1). "Left inside" is the period less the budget and the 27 ps of
setup uncertainty.

=============================================  =====  ======  ======  ===========
Ports                                          Clock  Input   Output  Left inside
=============================================  =====  ======  ======  ===========
``flow_valid``, ``flow_data``, ``out_ready``   clk    365 ps          517 ps
``flow_ready``, ``out_valid``, ``out_data``    clk            455 ps  427 ps
``s_axi_*``                                    aclk   820 ps  820 ps  971 ps
``scan_in[0..14]``, ``scan_out[0..14]``        clk    365 ps  455 ps  517, 427 ps
``scan_in[15]``, ``scan_out[15]``              aclk   820 ps  820 ps  971 ps
=============================================  =====  ======  ======  ===========

An input budget is the latest arrival of the input after the clock edge.
An output budget is the time before the next edge that the top keeps for its
own side. The chain ports carry the budgets of the streams or of the AXI port in their own
domain, so they need no exception in this mode. The minimum delay of every
port is 0 ps.

5.2 Budgets in shift
--------------------

In scan shift every data and scan port has 4 ns in and 4 ns out of the 10 ns
cycle, against its own clock. The ports and their clocks are given below.

===============================================  =====  ======  ======
Ports                                            Clock  Input   Output
===============================================  =====  ======  ======
``scan_in[0..14]``, ``scan_out[0..14]``          clk    4 ns    4 ns
``scan_in[15]``, ``scan_out[15]``                aclk   4 ns    4 ns
Flow and output stream ports                     clk    4 ns    4 ns
``s_axi_*``                                      aclk   4 ns    4 ns
===============================================  =====  ======  ======

5.3 Drivers and loads
---------------------

The drivers and loads that the block's timing assumes at the ports, in both
modes, are given below.

===========================  ===============================================
Ports                        Driver or load
===========================  ===============================================
Every input but the clocks   Driven by ``BUFx2_ASAP7_75t_L``
``clk``, ``aclk``            Driven by ``BUFx4_ASAP7_75t_L``, the last buffer
                             of the SoC's clock tree
Every output                 5 fF, one repeater input (about 1 fF) and about
                             20 um of M4 or M5 wire
===========================  ===============================================

The top must therefore place a repeater within about 20 um of each output
pin, and drive no input with a weaker cell than the one listed. The func
budgets of the streams and of the AXI port are locked sign-off limits. The
shift budgets, the drivers and the loads are set in the block's own sign-off
configuration, and the block's SDC carries all of them.


6 Deviation from the requirements
=================================

The occlusion check's required reach is seven rows either way. When forward
row y is checked, input row r = y + 7 has arrived only up to the current
column x. A forward vector whose rounded target lies in row r after column x
(dv = 7 and tx > x) therefore has no backward vector to be checked against,
and the block marks it occluded. Such a vector carries ``occluded`` at the
output and has weight zero as a tap of its neighbours' windows. Every other
target within seven rows is checked.

This is narrower than the required reach and is a deviation for the customer
to accept. The rule is stated in *Snare-OFR specification*, sections 2.3 and
2.5, and it holds in every revision.


7 Power
=======

7.1 Power at the workload
-------------------------

Power is taken in mode ``func`` at the typical corner, with the activity of
the testbench's sustained workload run (``+test=workload``, a 256-wide stripe
with the source always valid and the sink always ready) on the final netlist.
The figures are given below.

=======================================  ============  ====
Item                                     Value         Run
=======================================  ============  ====
Power of one instance                    56.4 mW       S9
SRAMs                                    47.4 mW       S9
Standard cells and clock trees           9.0 mW        S9
Supply current of one instance at 0.7 V  About 81 mA   S9
Power of both instances                  112.9 mW      S9
=======================================  ============  ====

7.2 Static IR drop
------------------

The block's sign-off holds the static drop inside the block, from its own M7
supply pins, to 2% of the supply on each rail. The drop of the top's grid
down to those pins adds to it, since the two drops lie in series, so a 2%
limit for the cells is shared between the two levels. The block's measured
drop and the share that it leaves to the top's grid are given below.

=====  ==============  ==================  ===================  ====
Rail   Block limit     Measured in block   Left to the top's    Run
                                           grid of a 2% total
=====  ==============  ==================  ===================  ====
VDD    2% (14 mV)      1.26% (8.83 mV)     0.74% (5.2 mV)       S9
VSS    2% (14 mV)      1.23% (8.59 mV)     0.77% (5.4 mV)       S9
=====  ==============  ==================  ===================  ====

The supply pins are the block's M7 straps, 22 for each net, 0.544 um wide at
a 10.8 um pitch, which run the height of the core and cross the keep-out.
The analysis feeds each rail over all of its straps as ideal sources, so the
top's grid must join every strap. It counts the workload's power of section
7.1, and it adds 3 mW to each ``fakeram_256x128`` and 1.5 mW to each other
macro (19.5 mW for the nine) to their Liberty power. The drop is worst on
both rails at forward SRAM 3 (``u_window_unit.g_forward_array[3]``), at about
(163.8, 94.9) um, just south-west of the keep-out.


8 Keep-out
==========

The top's process and thermal monitor takes the north-east corner of the
block. The keep-out in the layout of run S9 is given below.

====================  ===================================================
Item                  Value
====================  ===================================================
Corner                (168.264, 115.830) um to the die's north and east
                      edges
Size                  70.308 x 43.200 um, 3,037 um2, 8.0% of the outline
Cells                 None (hard placement blockage, rows end at its west
                      edge)
Routing               Blocked on M1 to M5
Block shapes over it  Signal wires on M6 and M7, and the M7 supply straps
====================  ===================================================

The monitor and its wiring on M1 to M5 must stay inside the keep-out. The
keep-out reaches the block's north and east edges, so that wiring can leave
it across them. The outline, the keep-out and the pins are the same in every
revision.


9 Revisions
===========

9.1 Differences
---------------

Three revisions are delivered, each with its own complete set of views.
``snare_ofr`` is the base. ``snare_ofr_eco1`` and ``snare_ofr_eco2`` are each
the base with one late change, made as a script on the base's routed
database, and no revision carries both changes. ECO 1 waits on the review of
drive logs, and ECO 2 on the approval of the safety monitor's plausibility
check. Both instances normally use the same revision, so that software sees
one register map. The differences are given below.

=============================  =============  ==================  ===================
Item                           ``snare_ofr``  ``snare_ofr_eco1``  ``snare_ofr_eco2``
=============================  =============  ==================  ===================
Center weight in the median    Single         Doubled             Single
0x040, 0x044                   Read 0         Read 0              OCC_COUNT, OCC_LAST
``s_axi_rdata[14]``, ``[15]``  Constant 0     Constant 0          Read data
Scan flops                     10,465         10,465              10,499
Chain 1 length                 679            679                 711
Chain 15 length                285            285                 287
Placed cells (S9)              63,524         63,488              63,883
=============================  =============  ==================  ===================

ECO 1 doubles the center tap's weight in every engine's vote sum and in the
total of the weights, so it changes the refined vectors but no port, register
or timing rule. It adds no cell and moves none, and removes only the 33
tie-low cells and the 3 buffers (S9) that the change leaves without a load.

ECO 2 adds two read-only registers in the core domain, OCC_COUNT (0x040) and
OCC_LAST (0x044), whose rules are in *Snare-OFR interface*, section 5.7. It
adds 34 flops. Sixteen hold the count and sixteen the last count, on the
``clk`` leaves of the configuration copy, and two drive ``s_axi_rdata[14]``
and ``[15]`` on ``aclk``. In the base and ECO 1 these two ports are tied to
0, because bits 14 and 15 are reserved in every register, while in ECO 2 they
carry the upper count bits. The new flops join existing clock leaves and scan
chains, so the 32 ``clk`` flops lengthen chain 1 and the two ``aclk`` flops
lengthen chain 15; the other chains keep their lengths. The lengths above are
those of run S9, traced by the edit and shifted through the routed netlist by
the scan shift check of each revision. The SoC's test program takes the
chain lengths of the revision that it tests.

Outline, pins, macros, power grid and clock tree are the same in all three
revisions, and so are the constraints, the port budgets, the drivers and the
loads of section 5.

9.2 Sign-off figures
--------------------

The main sign-off figures of each revision, from run S9 (ECO 2 after its
repair round in the same run), are given below.

===============================  ====================  ====================  ====================
Figure                           ``snare_ofr``         ``snare_ofr_eco1``    ``snare_ofr_eco2``
===============================  ====================  ====================  ====================
Setup slack, func, SS / TT / FF  +17.6 / +152.8 /      +17.1 / +154.1 /      +16.7 / +156.9 /
                                 +224.6 ps             +224.4 ps             +227.9 ps
Setup slack, shift, SS           +591.3 ps             +592.5 ps             +592.0 ps
Hold slack, SS / TT / FF, both   +23.3 / +14.9 /       +22.5 / +14.8 /       +21.3 / +15.3 /
modes                            +7.1 ps               +9.1 ps               +6.5 ps
Register clock-pin slew at TT    33.3 ps               32.7 ps               33.9 ps
Static IR drop, VDD / VSS        1.26% / 1.23%         1.26% / 1.23%         1.26% / 1.23%
Power at the workload, TT        56.44 mW              56.44 mW              56.45 mW
DRC and routing violations       0                     0                     0
Decision loop at SS, tightest    +122.6 ps             +108.8 ps             +119.2 ps
Sign-off verdict (S9)            SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
===============================  ====================  ====================  ====================

In every revision the worst setup path at SS starts at the input
``out_ready`` and ends at ``g_lane[0].u_median_lane.free``, inside its
port budget (section 5).

The records of the revisions are in ``runs/revisions.rst``.


10 Estimates
============

The SRAM macros have typical-only Liberty views. Their delays are derated by
10% either way at every corner, and their power is the typical view's. The
figures of these notes that rest on those views are estimates, and are listed
below.

==============================  =============================================
Figure (run)                    Dependence on the SRAM views
==============================  =============================================
Slack of macro paths (S9)       Setup and hold of every path that starts or
                                ends at a macro take its delays and pin
                                loads from the typical view, with a 10% derate
Power, 56.4 mW (S9)             47.4 mW of it is SRAM power from the
                                typical view
Supply current, 81 mA (S9)      Follows from that power
Static IR drop (S9)             1.26% and 1.23%, taken at that power and
                                worst at an SRAM
Top's IR share (S9)             0.74% and 0.77%, which follow from the
                                block's drop
==============================  =============================================

The worst paths that S9 reports in each mode and corner start and end at
registers and ports, not at a macro, in all three revisions
(``runs/excerpts_S9_snare_ofr.txt``, ``runs/excerpts_S9_snare_ofr_eco1.txt``
and ``runs/excerpts_S9_snare_ofr_eco2.txt``). The other
figures of these notes do not depend on the SRAM views.
