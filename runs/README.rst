.. ----------------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

====================
Implementation runs
====================

Each run of the flow that decided something is listed below, failed ones too.
Slack is the worst setup slack at SS (0.63 V, 100 C) with 5% derates and
27 ps of uncertainty, with ideal clocks and placement parasitics ("place") or
the global-route estimate of ``make report`` ("GRT"). Hold is not judged
before the clock tree is built. No run has reached detailed routing, so no
DRC count exists yet. Area is the design area that OpenROAD reports at the
end of placement (standard cells and macros).

=====  =========  =========  ==========  ==========  ==========  ====  ========  ===  ===========
Run    Commit     Stage      WNS place   TNS place   WNS GRT     Hold  Overflow  DRC  Area (um2)
=====  =========  =========  ==========  ==========  ==========  ====  ========  ===  ===========
P1     (a)        placed     -191.7 ps   -2,381.7    -439.9 ps   --    --        --   --
P2     47f35a4    placed     +12.0 ps    0           -231.1 ps   --    3,496     --   16,177
P3     (b)        placed     +13.3 ps    0           -347.9 ps   --    8,455     --   16,270
P4     9c1fbe0    placed     +29.2 ps    0           -437.1 ps   --    3,769     --   16,342
P5     a33da22    placed     +29.2 ps    0           -505.3 ps   --    3,913     --   16,594
P6     6fc63ce    placed     +19.2 ps    0           -241.8 ps   --    7,207     --   16,572
C1     (c)        CTS, GRT   -34.3 ps    -34.3       -735.4 ps   +7.5  1,929     --   --
P7     (d)        placed     +17.0 ps    0           +13.6 ps    --    0         --   16,659
P8     (e)        placed     +30.2 ps    0           +35.4 ps    --    0         --   16,485
=====  =========  =========  ==========  ==========  ==========  ====  ========  ===  ===========

(a) and (b) are explained in ``first_placement.rst``, which is the record of
runs P1 to P6. (c) is the back-end scripts as first committed with the flow, run on a
copy of P1. Its first two slack columns are after the clock tree and its
repair, the third after global route, all with propagated clocks, and its
record is ``first_clock_tree.rst``. (d) and (e) are explained in
``first_placement.rst`` (section 6): P7 was not kept, and (e) is the commit
that spreads the lane cells by area. ``trial_synthesis.rst`` records the cell counts that set
LANES. The picture ``snare_ofr_placed.png`` shows run P8; ``make image`` draws it
from the placed database (cells, macros, blockages and the M5 to M7 straps).
