.. ----------------------------------------------------------------------------
.. first_clock_tree.rst
.. First clock tree and global route, on the trial placement
.. ----------------------------------------------------------------------------

=====================================================
First clock tree and global route (trial placement)
=====================================================

1 Run
=====

Run C1 took a copy of the trial placement P1 (``first_placement.rst``, the
netlist whose carry-save trees kept their boundaries) through
``flow/scripts/cts.tcl`` and ``flow/scripts/global_route.tcl`` with 4
threads, to prove the back-end stages before a routable placement exists.
Its figures belong to that obsolete netlist and are not results of the
current design.

2 Clock tree
============

``cts.tcl`` takes the SRAM clock pins off the net, builds both trees with
BUFx12 cells and the clock wire estimate on M5, hangs the SRAMs back on the
register tree, balances the aclk root against clk with delay buffers, reads
the SDC again with propagated clocks, and repairs at both corners. It took
7 minutes.

The figures at the two corners are listed below.

==========================================  ==================  =============
Figure                                      SS                  FF
==========================================  ==================  =============
clk insertion, mean (range)                 348 ps (317-432)    206 ps (186-254)
aclk insertion, mean                        349 ps              202 ps
aclk mean against clk mean                  +1.3 ps             -4.0 ps
port registers, worst offset from the mean  41.5 ps (clk)       26.9 ps (clk)
setup WNS before / after repair             -244.9 / -34.3 ps   0 / 0
hold WNS before / after repair              -93.8 / +7.5 ps     -62.2 / +7.5 ps
==========================================  ==================  =============

Hold repair inserted 7,802 buffers for 5,735 endpoints, most of them scan
hops. Backward macros 0 and 1 are clocked 43 and 25 ps late at SS, because
they lie 120 to 136 um from the nearest tree net that is early enough.

3 Global route
==============

Global routing with layer adjustments of 0.50 (M2), 0.30 (M3), 0.20 (M4,
M5) and 0.15 (M6, M7) did not converge. It was stopped after 65 of 100
overflow iterations (90 minutes). A run limited to 10 iterations ended with
1,929 overflow at a total usage of 24.8%, all of it at x = 170 to 220 um,
y = 59 to 123 um, where the staging nets cross the western lane columns.
Lower adjustments did not converge either, so the cause is the placement,
not the adjustments. Detailed routing was not started.
