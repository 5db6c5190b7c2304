.. ----------------------------------------------------------------------------
.. first_placement.rst
.. First placements on the designed floorplan
.. ----------------------------------------------------------------------------

===============================================
First placements on the designed floorplan
===============================================

1 Runs
======

Every run below is ``make place`` followed by ``make report`` (a global
route of the placed design, used as an estimate of congestion and wire
delay only) at the SS corner, with ideal clocks. The lane region is the
five lane columns east of x = 180.9 um and below the keep-out, 6,247 to
6,454 um2 depending on the run. Its density counts the lane cells and every
other cell that placement put there.

======  =========  ===========  ============  ==========  ===========  ============
Run     Commit     Place WNS    Place TNS     GRT WNS     Overflow     Lane density
======  =========  ===========  ============  ==========  ===========  ============
P1      (a)        -191.7 ps    -2,381.7 ps   -439.9 ps   not kept     58.1 %
P2      47f35a4    +12.0 ps     0             -231.1 ps   3,496        67.4 %
P3      (b)        +13.3 ps     0             -347.9 ps   8,455        69.1 %
P4      9c1fbe0    +29.2 ps     0             -437.1 ps   3,769        68.6 %
P5      a33da22    +29.2 ps     0             -505.3 ps   3,913        70.8 %
P6      6fc63ce    +19.2 ps     0             -241.8 ps   7,207        69.7 %
======  =========  ===========  ============  ==========  ===========  ============

(a) RTL of 643d17b with the flow of 47f35a4 before its synthesis setting
was changed: every large module kept its boundary
(``runs/trial_synthesis.rst``). (b) 47f35a4 with an experimental placement
step that was not kept (section 4). The global-route overflow of P1 was not
kept, and its lane density comes from its own report.

2 Trial placement (P1)
======================

The worst paths lay inside the occlusion check's carry-save trees, with
slews of 1.5 to 1.9 ns on nets of under 2 fF:

.. code-block:: text

   2    1.76 1503.44   11.82  126.15 v u_occlusion_check/u_error_energy_tree/_4906_/Y (XNOR2x1_ASAP7_75t_SL)
   2    1.68  334.04  256.72  382.88 v u_occlusion_check/u_error_energy_tree/_4910_/Y (MAJx2_ASAP7_75t_SL)
   [WARNING GRT-0281] Net u_occlusion_check/_2217_ has a large fanout of 5312 terminals.

The net of 5,312 terminals was driven by one TIELO cell. The kept
carry-save trees could not see their constant rows, so 13,600 cells
computed on tied inputs and shared that tie net. Synthesis now flattens
every module but ``vote_sum``, which removed the cells and the paths (P2).

3 Timing at placement (P2 to P5)
================================

P2 met setup with 12.0 ps to spare. Three of its paths were 12 ps from
failing, and two of them entered the decision loop of a median engine:

.. code-block:: text

   g_lane[3].u_median_lane.busy -> free -> lane_load -> start select -> u_engine_u.voting[22]   12.1 ps
   g_lane[4].u_median_lane.step[1] -> plane select -> remainder[1]                               32.0 ps
   u_window_unit.older_luma[2][25] -> luma difference -> table_weight[13][0]                     12.0 ps

Commit b0a6ee8 registers the lane's free flag and the engines' start select
from next-state values, registers each engine's plane bits in the vote cycle,
and registers the 5-bit table index one stage earlier. In P4 the worst path
of each unit was as follows:

================  ==========  ====================================================================
Unit              Slack       Worst path
================  ==========  ====================================================================
occlusion check   29.2 ps     stage2_macro[1] -> backward gather -> line_buffer.backward_vector[23]
config copy       29.8 ps     out_ready -> vector count -> row[11]
lanes             49.2 ps     step[1] -> plane bit -> u_engine_u.next_plane[21]
window unit       49.5 ps     older_index[1][15] -> table select -> table_weight[1][0]
decision loop     59.3 ps     u_engine_v.zero_carry[0] -> remainder[2]
flow input        115.8 ps    flow_valid -> ready
output stage      150.1 ps    head[0] -> out_data[5]
AXI registers     424.8 ps    s_axi_awaddr[7] -> reg_table[32] (aclk)
================  ==========  ====================================================================

Review finding R2 asked for the window unit's worst paths: the two weight
stages leave 49.5 ps on the table select and over 100 ps elsewhere.

P4 still carried 10,513 slew violations. The mission constraints hold
``scan_en`` by case analysis, so repair left its 10,000 loads on one
unbuffered net, and one tie net carried the constant top bit of the vote
sums' centre ports across the lanes (1.38 ns). Commit a33da22 gives each
tied pin its own tie cell and lets the flow buffer ``scan_en``. P5 has no
electrical violation and the same 29.2 ps, with 59,180 placed cells (taps
and macros excluded) and an SLVT share of 16.1%.

4 Congestion of the lane region (R14, R15)
==========================================

The global route of P2 overflowed on 2,066 edges, 1,023 of them in the lane
region. Binned over the die in 10 um squares, the overflow forms two
groups. Horizontal overflow lies in a column 10 um wide just west of the lane
region (x = 168 to 178 um, y = 59 to 118 um), where the staging register,
the window register and the weight logic sit. Vertical overflow lies in one
band across every lane column at y = 59 to 69 um. Overall usage is 28%, so
the overflow is local.

P3 tried to spread the load bits as the plan draws them: each of the 961
staging flops was set on the west side of the lane region at the mean height
of its loads and held there while the rest was placed. The total overflow
rose from 3,496 to 8,455, because the weight logic's 961 outputs now
converged on a column 4 um wide, and the vertical band in the lanes stayed.
The step was dropped.

The worst paths at global route in P4 and P5 were the lanes' plane select:
one decode of the step counter fanned out to 375 bit selects in each engine
and detoured through the congested lanes (-190.5 ps at
``g_lane[0].u_median_lane.u_engine_u.next_plane[16]``). The plane select is
now a registered one-hot copy for each engine (run P6, section 5).

5 One-hot plane select (P6)
===========================

With the plane select registered as a one-hot word, the global-route
estimate of P6 lost only 556 ps in all (8,105 ps in P5), on a few
endpoints. Its worst path still ends at a plane bit select, at -241.8 ps:

.. code-block:: text

   214.70  214.70 ^ g_lane[0].u_median_lane.plane_v[11]$_SDFF_PN0_/QN
   161.49  376.19 ^ place30220/Y (BUFx2_ASAP7_75t_L)
   175.78  597.98 v _70562_/Y (OAI22x1_ASAP7_75t_R)
   284.24 1005.09 v _70570_/Y (OR4x1_ASAP7_75t_SL)
    70.66 1075.75 v g_lane[0].u_median_lane.u_engine_u.next_plane[14]$_DFF_P_/D

Synthesis merged the two copies of the plane register despite their keep
attribute (``plane_v`` drives the u engine), so each bit still has 50 loads.
Placement slack fell from 29.2 to 19.2 ps, now on the vector counter of the
configuration copy, which starts at the ``out_ready`` port (365 ps of
input delay). The overflow rose to 7,207 edges, in the same two places as
before.

6 Lane cells spread by area (P7, P8)
====================================

Binned in 10 um squares, the placed lanes of P6 were far from even: the
squares north of y = 60 um held 80 to 95% of cell area and those south of it
30 to 60%. The vertical band of overflow was the edge between the two. The
step that moves each lane into its column spread the cells by their rank in x
and in y, which is even in cell count but not in area. The load copies are
the lanes' large flops (about 950 a lane), and the first pass had placed them
towards the staging register in the north, so the north of every column took
most of the area. The step now spreads each lane by cumulative cell area in
x and in y.

P7 tried the area spread together with a soft blockage over the gap between
the backward array and the forward group, where the staging register stood
in P6 (x = 110 to 130 um) and from where its load bits crossed three macros
on M6. P8 has the area spread alone. Both routed globally without overflow.
P8 kept the better slack, and in P8 the staging register moved by itself to
x = 140 to 180 um below the macro band, so the blockage was not kept. The
lane-region lines come from ``make report`` (``flow/scripts/report_place.tcl``),
whose count of 10 um squares was added for this comparison and run on each
placed database.

.. code-block:: text

   P6  REPORT lane region 10 um squares 40, densest 91.2%, above 70% 20, above 80% 13
   P8  REPORT lane region 10 um squares 40, densest 85.4%, above 70% 26, above 80% 5
   P8  Total          4449047        826759           18.58%             0 /  0 /  0

The table below compares the three runs. Usage is the global router's total
over M2 to M7.

======  =========  ==========  ==========  ========  ==========  ===========  ==========
Run     Commit     Place WNS   GRT WNS     Overflow  Usage       Wirelength   Densest
======  =========  ==========  ==========  ========  ==========  ===========  ==========
P6      6fc63ce    +19.2 ps    -241.8 ps   7,207     28.74%      874,018 um   91.2%
P7      (d)        +17.0 ps    +13.6 ps    0         19.42%      606,571 um   85.0%
P8      (e)        +30.2 ps    +35.4 ps    0         18.58%      584,633 um   85.4%
======  =========  ==========  ==========  ========  ==========  ===========  ==========

(d) The commit of P8 with the soft blockage over the gap added to
``flow/scripts/floorplan.tcl``. (e) The commit that brings in the area spread.
The worst path of P8 at global route lies in the occlusion check
(``backward_vector[16]`` to ``stage4_energy_sum[19]``, +35.4 ps), and the lane
plane select no longer appears among the ten worst endpoints of ``clk``.
The lane region's average density is 72.1% in P8 against 69.7% in P6,
since the second pass still fills the columns with other cells up to its
target density.
