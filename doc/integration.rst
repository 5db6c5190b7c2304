.. ----------------------------------------------------------------------------
.. integration.rst
.. Rules for placing Snare-OFR in the SoC
.. ----------------------------------------------------------------------------

=============================
Snare-OFR integration notes
=============================

Snare-OFR is delivered as one hardened block, ``snare_ofr``, with GDS, LEF,
Liberty, netlist, SPEF and SDC views for each revision. The SoC carries two
instances, one for each flow engine. The rules below are what the top must
provide for the block's sign-off to hold. Ports and registers are specified in
*Snare-OFR interface*, and the block's own design in *Snare-OFR
specification*.

Figures marked "to be set" are open and are filled in as the block's runs
produce them.


1 Instances
===========

The two instances use the same views. Each is placed next to its flow engine,
which it faces on its west edge, while its DMA writer lies across the die
from its east edge. The block is signed off in orientation R0. The pin sides,
the keep-out for the top's process and thermal monitor, and the clock entry
all assume that orientation.

Each instance has its own clock, reset and AXI4-Lite ports, and needs its
own 4 KB window in the SoC's address map, since it decodes 12 address bits.
The two instances share no state.


2 Clocks
========

2.1 Mission mode
----------------

``clk`` runs at 1.1 GHz (909 ps). The SoC's clock controller divides it by
two to make ``aclk`` (1,818 ps) and delivers both to each instance. The
divided clock must arrive edge-aligned at the block's ports, so that every
rising edge of ``aclk`` is a rising edge of ``clk``. The block's constraints
declare ``aclk`` as a generated clock of ``clk`` at the ``aclk`` port, and
every path between the domains is timed as a synchronous path in one ``clk``
period. A phase error between the two ports takes slack from those paths
one for one. The skew allowed between ``clk`` and ``aclk`` at the ports is
(to be set from the first placement).

The AXI4-Lite ports are timed against ``aclk`` at the block's boundary. The
SoC's interconnect must drive and capture them on ``aclk`` or on the ``clk``
edges that coincide with it. The block's timing assumes that each clock port
is driven by ``BUFx4_ASAP7_75t_L``, the last buffer of the SoC's clock tree.

2.2 Test mode
-------------

In scan shift both clock ports run at 10 ns from one source, edge-aligned.
The SoC's clock controller must bypass its divider in test, since a divided
``aclk`` would run at 20 ns against ``clk`` at 10 ns and break the block's
shift timing. ``scan_en`` must be 0 in mission mode and 1 during shift.


3 Resets
========

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
asynchronous and active low, and each is synchronized inside the block. They
may be asserted and released at any time, in any order, with the minimum
lengths below.

=============  ====================  =========================================
Reset          Minimum length        Condition
=============  ====================  =========================================
``rst_n``      8 ``clk`` cycles      ``clk`` running throughout
``aresetn``    4 ``aclk`` cycles     ``aclk`` running throughout
=============  ====================  =========================================

The delay from each reset port to its synchronizer inside the block is
bounded at 600 ps in both modes, counted without clock latency. No hold or
removal check applies to the reset ports, so the top needs no timing of its
own on them. The latencies of each reset at the ports are given in
*Snare-OFR interface*, section 8.1.

A reset of one domain alone leaves the other running. ``aresetn`` alone
resets the register file and lets a running stripe finish. The AXI master
must be reset with it. ``rst_n`` alone aborts the running stripe and cancels
a START that was pending.

Beats carry no start-of-stripe mark. After a core reset alone, the flow engine
and the DMA writer must therefore drop the rest of the aborted stripe, the
flow engine restarting from the first beat of a new stripe, before software
writes CTRL.START again. Software that reset the core in mid-stripe writes
START only once both have done so. If they are not reset with the block, the
beats left in the flow engine would be taken as the start of the next stripe.


4 Pins
======

The pin sides follow the data flow and are given below.

=======================================  =====  ===============================
Ports                                    Edge   Span
=======================================  =====  ===============================
``flow_valid``, ``flow_ready``,          West   South of the backward array
``flow_data``
``out_valid``, ``out_ready``,            East   Below the keep-out
``out_data``
``s_axi_*``                              South
``clk``, ``aclk``, ``rst_n``,            South  Clocks near the middle
``aresetn``
``scan_en``, ``scan_in``, ``scan_out``   South
=======================================  =====  ===============================

The port budgets that the top must meet at the block's pins are given below.
They count from the mean clock arrival at the block's port registers.

============================================  =====  ===========================
Ports                                         Clock  Budget
============================================  =====  ===========================
``flow_valid``, ``flow_data``, ``out_ready``  clk    Arrive at most 365 ps after
                                                     the edge
``flow_ready``, ``out_valid``, ``out_data``   clk    Valid by 455 ps before the
                                                     next edge
``s_axi_*`` inputs and outputs                aclk   820 ps either way
============================================  =====  ===========================

The scan chain ports carry budgets in mission mode too, so that no
exception is needed there. ``scan_in[0]`` to ``scan_in[14]`` and
``scan_out[0]`` to ``scan_out[14]`` take the stream budgets on ``clk`` (365 ps
in, 455 ps out), and ``scan_in[15]`` and ``scan_out[15]`` take 820 ps on
``aclk``. The minimum delay of every port is 0 ps.

In scan shift both clocks run at 10 ns, and every data and scan port has
4 ns in and 4 ns out against its own clock.

The drivers and loads that the block's timing assumes at the ports are given
below.

===========================  ===============================================
Ports                        Driver or load
===========================  ===============================================
Every input but the clocks   Driven by ``BUFx2_ASAP7_75t_L``
``clk``, ``aclk``            Driven by ``BUFx4_ASAP7_75t_L``
Every output                 5 fF: one repeater input and about 20 um of
                             wire
===========================  ===============================================

The top must therefore place a repeater within about 20 um of each output
pin, and drive no input with a weaker cell.


5 Power
=======

The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um
pitch, over the whole block. The top's grid joins them there, and must not
cross the keep-out with shapes on M1 to M5.

The block's sign-off holds the static drop inside the block, measured from its
own supply pins, to 2% of the supply on each rail. The drop of the top's grid
down to those pins adds to it, since the two drops lie in series, so the
allowance for the cells is shared between the two levels. The block's grid is
designed for an estimated drop of about 0.4% (*Snare-OFR specification*,
section 9), which leaves the rest of a 2% total to the top's grid. The
block's measured drop sets the top's share. Sign-off run S1 of
``signoff/snare_ofr.toml`` measured 1.26% (8.8 mV) on VDD and 1.23% (8.6 mV)
on VSS at 56.3 mW, which leaves 0.74% of a 2% total to the top's grid. The
top must deliver about 80 mA to each instance at 0.7 V. In that analysis the
sign-off adds 3 mW to each ``fakeram_256x128`` and 1.5 mW to each other
macro, 19.5 mW for the nine macros, on top of their Liberty power.


6 Revisions
===========

Three revisions are delivered with the same outline, pins, macros, power grid
and clock tree. ``snare_ofr`` is the base. ``snare_ofr_eco1`` doubles the
center tap's weight in the median, which changes the output function.
``snare_ofr_eco2`` adds two read-only registers, OCC_COUNT at 0x040 and
OCC_LAST at 0x044, which read 0 in the other revisions. The SoC selects one
revision's views for both instances.
