.. ----------------------------------------------------------------------------
.. specification.rst
.. Snare-OFR specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================
Snare-OFR specification
==========================

Snare-OFR checks the forward optical flow of one flow engine against its
backward flow, marks occluded vectors, and replaces each forward vector by the
weighted median of its 5x5 neighborhood. It is delivered as one flat ASAP7
block, ``snare_ofr``, with a 1.1 GHz core clock and a 550 MHz AXI4-Lite
configuration port. The SoC carries two instances, one per flow engine.

Ports, stream protocols and registers are specified in *Snare-OFR interface*.
The rules for the top level are in *Snare-OFR integration notes*. Figures
marked "to be set" are open and are filled in as the named run produces them.


1 Overview
==========

1.1 Names
---------

The following names are fixed, because the sign-off limits use them.

=============================  ==============================================
Item                           Name
=============================  ==============================================
Top module and sign-off level  ``snare_ofr`` (one level, flat)
Revisions                      ``snare_ofr`` (base), ``snare_ofr_eco1``,
                               ``snare_ofr_eco2``
Clocks                         ``clk`` (909 ps), ``aclk`` (1,818 ps)
Modes                          ``func``, ``shift``
Sizing parameter               ``LANES``, 4 to 6
=============================  ==============================================

``LANES`` is 5 for delivery. Four lanes come nearest the requirement's
estimate of 48,000 placed cells, but leave under 4% of throughput margin, and
a 32-row stripe then averages about 8.35 cycles a vector. Five lanes keep the
margin (section 5.1). The counts are in section 8.1, and the choice is
recorded in ``runs/trial_synthesis.rst``.

1.2 Data flow
-------------

Beats enter at the west edge and refined vectors leave at the east edge. The
units are listed below in data-flow order.

===================  =======  ==================================================
Unit                 Clock    Function
===================  =======  ==================================================
``flow_input``       clk      Flow port handshake, stripe position, padding
                              tokens, stage-0 token register
``line_buffer``      clk      Backward word assembly and backward-array writes
``occlusion_check``  clk      Target, backward read, round-trip check, flag
``window_unit``      clk      Forward and luma arrays, window column, 5x5
                              window, weights, staging register, lane dispatch
``median_lane``      clk      One window, two ``median_engine`` units (u, v)
``vote_sum``         clk      Gated 25-operand weight sum, boundary kept
``output_stage``     clk      Results in load order, output port
``config_copy``      clk      Stripe configuration copy, stripe control
``axi_regs``         aclk     AXI4-Lite slave and register file
``reset_sync``       each     Reset synchronizer, two flops
``reset_tree``       each     Two aligning flops and registered copies
``clock_gate``       each     Wrapper on the ASAP7 ICG cell
``sram_256x128``     clk      Wrapper on ``fakeram_256x128``
``sram_256x34``      clk      Wrapper on ``fakeram7_256x34``
``sram_256x32``      clk      Wrapper on ``fakeram7_256x32``
===================  =======  ==================================================

``occlusion_check`` instantiates ``line_buffer`` and the four backward macros.
``window_unit`` instantiates the four forward macros and the luma macro and
owns all their accesses. Each engine instantiates one ``vote_sum``, and the
window unit uses one more for the total of the weights.


2 Function
==========

2.1 Stripes and beats
---------------------

A stripe is W columns by H rows, with W from 1 to 256 and H from 1 to 4,096,
both set over AXI4-Lite. The flow engine sends the stripe as input rows
r = 0 to H + 6, each of W beats in column order x = 0 to W - 1, which is
(H + 7) x W beats in all.

Beat (x, r) carries the backward vector of row r and the forward vector and
luma of row y = r - 7. The backward part is used only for r < H, and the
forward and luma parts only for r >= 7. The beat format is given in
*Snare-OFR interface*, section 2.

Each vector is two signed 16-bit components (u, v) in 1/16 pixel. The block
emits H x W refined vectors in raster order of their center and then ends the
stripe.

2.2 Stripe control
------------------

A write of CTRL.START sets a pending start. The core takes it when the core is
out of reset and no stripe is running. Taking it latches W, H, ALPHA, BETA,
PARITY_INJECT and the 32-entry weight table into the configuration copy,
clears the stripe counters and sets BUSY. The register file then clears
START_PENDING and DONE.

The running stripe uses only its configuration copy. Configuration writes
during a stripe change the register file, and the next take copies them.

The stripe ends when its H x W-th vector has been accepted at the output.
BUSY then falls and DONE is set. A START written during a stripe, including
during its padding rows and in the cycle in which it ends, stays pending and
is taken once the stripe has ended.

2.3 Target of a forward vector
------------------------------

For the forward vector f = (fu, fv) at column x of row y, the rounded offset
is formed with round half up on the 17-bit sums::

    du = (fu + 8) >>> 4
    dv = (fv + 8) >>> 4
    tx = x + du
    ty = y + dv

The vector is occluded, whatever the backward array holds, when any of the
following holds:

* tx < 0 or tx >= W (target outside the stripe),
* ty < 0 or ty >= H,
* \|dv\| > 7 (beyond the seven-row reach),
* dv = 7 and tx > x (row r after column x, see section 2.5).

2.4 Round-trip check
--------------------

Otherwise b = (bu, bv) is the backward vector at (tx, ty), and the round-trip
error e = f + b is formed with 17-bit components. The vector is occluded
when::

    256 (eu^2 + ev^2)  >  ALPHA (fu^2 + fv^2 + bu^2 + bv^2) + 256 BETA

ALPHA is an unsigned 8-bit fraction in 1/256 and BETA an unsigned 16-bit
offset in (1/16 pixel)^2. Every term is exact. The left side reaches at most
2^41 and the right side stays below 2^41, so 42-bit unsigned sums hold both
sides without loss.

2.5 Deviation from the seven-row reach
--------------------------------------

The check's required reach is seven rows either way. When
forward row y is checked, input row r = y + 7 has arrived only up to column x,
so a target in row r after column x (dv = 7 and tx > x) has no backward
vector yet. Such a target is marked occluded. This is narrower than the
required reach and is listed as a deviation for the customer to accept. Every
other target within seven rows is checked.

2.6 Window and weights
----------------------

The window of center (xc, yc) holds the 25 checked forward vectors at
columns xc - 2 to xc + 2 and rows yc - 2 to yc + 2. Tap ``i = 5*row + col``,
with row 0 at the top (yc - 2) and col 0 at the left (xc - 2), so the center
is tap 12.

The weight of a tap is a 6-bit entry of the weight table::

    w(i) = TABLE[ |luma(i) - luma(center)| >> 3 ]

The weight is zero for a tap outside the stripe, for an occluded tap, and for
a stored tap whose forward word fails parity. The total is T, the sum of the
25 weights (11 bits), and the half-total is k = (T + 1) >> 1 = ceil(T / 2)
(10 bits). The center weight enters every sum on its own 7-bit operand as
{1'b0, w(12)} (section 10.1).

2.7 Weighted median
-------------------

The u and v components are resolved separately by the same rule. The result
is the smallest value whose cumulative weight, over the taps sorted by value,
reaches k. When T > 0 it is always the value of a tap with nonzero weight,
because zero weights never reach a positive k.

Each engine maps its 25 values to offset binary (sign bit inverted) and
decides one result bit every two cycles, MSB first:

1. Start with every tap as a candidate and kr = k.
2. For bit b = 15 down to 0, form S0, the sum of the weights of the
   candidates whose bit b is 0.
3. If S0 >= kr, the bit is 0 and candidates with bit b = 1 are dropped.
   Otherwise the bit is 1, kr becomes kr - S0, and candidates with bit b = 0
   are dropped.
4. Invert the sign bit of the 16 decided bits.

The first cycle of a decision forms the gated vote sum S0 in carry-save form
and registers a partial result. The second finishes the compare with kr,
updates the candidate mask and kr, and registers the bit. The split of the
arithmetic between the two cycles is fixed by the RTL and is not visible at
the ports.

2.8 Output flags
----------------

``occluded`` is the center's own check flag, carried with the window. When
T = 0 the output is the center's forward vector with ``unfilled`` set.
Otherwise ``unfilled`` is 0 and the output is the weighted median.

2.9 Parity
----------

Each stored forward word carries even parity over u, v and the flag. Parity
is checked only on stored taps inside the stripe, because rows above the
stripe and columns outside it hold stale words. A failing tap gets weight
zero and sets STATUS.PARITY_ERROR. While the configuration copy has
PARITY_INJECT set, every forward word is written with inverted parity, so
that the path can be tested. The stripe after such a stripe reads no word
that it did not write itself, and so sees no parity error.


3 Pipeline
==========

3.1 Tokens and the slot rule
----------------------------

The front pipeline, from ``flow_input`` to the staging register, carries
tokens. A token is a beat, or a padding token that ``flow_input`` issues
without waiting for input (section 5.2). Stage En is the register loaded at
clock edge E0 + n, where E0 is the edge at which the token is issued.

Beats are accepted into a two-entry input buffer. ``flow_ready`` comes from
registers only, and it falls only when the buffer is full, when no stripe
runs, after the stripe's last beat has been accepted, and in reset. A beat
issues from the buffer at the next free slot. With the buffer otherwise
empty and no stall, that is 1 or 2 cycles after its acceptance.

The whole front pipeline moves under one enable, ``advance``. It is false
only when the staging register is full and cannot be loaded into a lane in
this cycle.

``flow_input`` issues a token at most every second cycle, on one phase of a
phase bit that toggles only in advancing cycles. Any two tokens in the
pipeline are therefore an even number of stages apart. A macro read and a
write placed an odd number of stages apart can never meet on one macro, and
this slot rule replaces any arbitration on the arrays. Every macro read
issues only in an advancing cycle, and its data is captured on the next edge
whether or not the pipeline advances, because the macro does not hold its
output after that cycle.

3.2 Front stages
----------------

The stages of the front pipeline are listed below. The split of the check
over stages E1 to E7 is fixed by the RTL and is not visible at the ports.

=========  ===================  ================================================
Stage      Unit                 Contents after the edge
=========  ===================  ================================================
E0         ``flow_input``       Token register: beat or padding mark, x, y
E1 to E7   ``occlusion_check``  Target and limits, backward read and capture,
                                gather from the word, squares and products
E1 to E7   ``line_buffer``      Backward word assembly and write
E6         ``window_unit``      Forward and luma reads of column x
E8         ``occlusion_check``  Check flag of the token (``chk_flag``)
E9         ``window_unit``      Window column with the parity of its stored
                                taps, window register, table lookups of the
                                completed window's luma differences and its
                                zero-weight conditions, forward and luma
                                writes of row y
E10        ``window_unit``      Gated weights summed in carry-save form
E11        ``window_unit``      Gated weights, k, staging register
=========  ===================  ================================================

The depth from the issue edge E0 to the window column is fixed at D = 9
cycles. With the issue 1 or 2 cycles after acceptance, a beat's column is in
the window column 10 or 11 cycles after the beat is accepted.
The staging register holds 961 bits: tap i at bits [38i + 37 : 38i] as
{u, v, w}, k at [959:950] and the center flag at [960].

3.3 Lanes
---------

The staging register loads into lane 0, 1, ..., LANES - 1, 0, ... in window
order, when the next lane in that order is free. The load takes one cycle. The
design schedule of one lane, counted from its load edge L, is given below.
The specified bound is the one of section 5.3.

=================  =============================================================
Edge               Event
=================  =============================================================
L                  Window, mask (all taps) and kr = k in the lane
L + 1              First cycle of bit 15 registered in both engines
L + 2              Bit 15 decided, mask and kr updated
L + 2j + 2         Bit 15 - j decided (j = 0 to 15)
L + 32             Bit 0 decided, result complete
L + 33             Result in the output register, when the output stage is
                   free and every earlier window has been taken
=================  =============================================================

A lane is free again once its result has left its engines, at the latest in
the cycle in which ``output_stage`` takes that result. ``output_stage`` takes
results strictly in load order.

3.4 Back-pressure
-----------------

When ``out_ready`` is low, the output register holds its vector, finished
lanes keep their results, and the staging register waits for a free lane.
``advance`` then falls and the front pipeline stops. The input buffer fills,
and ``flow_ready`` falls once it holds two beats. No beat, token, window or
result is dropped.


4 Memories
==========

4.1 Arrays
----------

The nine macros are the platform's fakeram views, each behind a wrapper. Their
organization is given below.

========  ===================  =====  ==========================================
Array     Macro                Count  Organization
========  ===================  =====  ==========================================
Backward  ``fakeram_256x128``  4      Row r in macro r mod 4, address
                                      ``((r/4) mod 4)*64 + x/4`` (integer
                                      division), vector x mod 4 at bits
                                      [32(x mod 4) +: 32] as {u, v}
Forward   ``fakeram7_256x34``  4      Row y in macro y mod 4, address x,
                                      word {u, v, flag, parity} (u at [33:18],
                                      v at [17:2], flag [1], parity [0])
Luma      ``fakeram7_256x32``  1      Address x, row y in byte y mod 4
========  ===================  =====  ==========================================

The backward array holds 16 row slots. The check of row y = r - 7 reads rows
r - 14 to r, so 15 slots are live and row r is the one being written. The last
word of a row is partial when W is not a multiple of 4, and its unused vectors
are never read.

The forward array holds rows y - 4 to y - 1 while row y is checked, and the
luma array holds the same four rows in its four bytes.

4.2 Access schedule
-------------------

The accesses of each token are listed below. A beat can have both parts.

===================  ==================================  =========================
Token                Backward array                      Forward and luma arrays
===================  ==================================  =========================
Beat, r < H          Write of row r's word when it is    None from this part
                     complete (x mod 4 = 3, or
                     x = W - 1)
Beat, y >= 0         Read at the target, used only when  Read of column x of rows
                     the target is in reach              y - 4 to y - 1, then
                                                         write of row y (luma by
                                                         byte y mod 4)
Padding column       None                                None
Padding row, x < W   None                                Read of column x
Padding row, x >= W  None                                None
===================  ==================================  =========================

The forward and luma arrays are read at E6 and written at E9, three stages
apart, so column x of row y - 4 is read before row y replaces it, and the two
accesses never meet. The backward read and the backward write are likewise
placed an odd number of stages apart by ``occlusion_check``. Each macro sees
at most one access a cycle, and no access needs a wait or a buffer.

4.3 Bypass of row r
-------------------

A target in row r at or before column x (dv = 7, tx <= x) whose word has not
yet been written to the macro is taken from the assembly register, which
already holds beat x's own backward vector. Earlier words of row r are read
from the macro. A target in row r after column x is occluded without a
backward vector (section 2.5).

4.4 Simulation models
---------------------

The kit's fakeram simulation models OR a write into the old word. The
project's own simulations use models of the same names that overwrite, kept in
``tests/models``. The RTL does not rely on a macro holding its read data when
it is not enabled. Timing through the macros uses their typical-only Liberty
with a 10% derate, and every figure that depends on it is an estimate.


5 Throughput and latency
========================

5.1 Throughput
--------------

A lane takes 32 cycles a window, so the block sustains one vector every
32 / LANES cycles against the 8.3 cycles that the camera pipe needs. The rate
for each lane count is given below.

=====  ==================  ======
LANES  Cycles per vector   Margin
=====  ==================  ======
4      8.00                3.6%
5      6.40                23%
6      5.33                36%
=====  ==================  ======

The input side is not the limit. A row of a 256-wide stripe needs 258
tokens, which take 516 cycles at the full token rate, against 1,638 cycles
of lane work with 5 lanes.

The first nine input rows of a stripe (r = 0 to 8) form no window, so a
stripe's average rate is lower than the steady-state rate. The figure is
therefore measured in steady state, from the first to the last output vector
of a 256-wide stripe with the source always valid and the sink always ready.
The testbench's sustained workload run prints it as
``FIGURE cycles_per_vector N``. With ``LANES`` = 5 it gives 6.40 cycles a
vector (``+test=workload``, ``runs/trial_synthesis.rst``).

5.2 Padding
-----------

The window unit needs two columns right of each row end and two rows below
the stripe. ``flow_input`` issues them as padding tokens in the next free
slots, one every two cycles, subject to ``advance``.

* After the last beat of each row with y = r - 7 in 0 to H - 1, it issues
  padding columns x = W and x = W + 1 of the same y.
* After the stripe's last beat, it issues padding rows y = H and y = H + 1,
  each of W + 2 tokens (x = 0 to W + 1).

Without a stall, the padding columns x = W and x = W + 1 are issued 2 and 4
cycles after the issue of the row's last beat, so at most 4 and 6 cycles
after its acceptance. Padding taps lie outside the stripe and carry weight
zero.

A window is formed for every token with 2 <= x <= W + 1 and 2 <= y <= H + 1.
Its center is (xc, yc) = (x - 2, y - 2).

5.3 Latency
-----------

The latency bound is set at the window column. A window that is complete in
the window column at edge Ew has its vector in the output register, with
``out_valid`` high, by edge Ew + 38 when a lane is free and the sink is
ready. The design schedule reaches it at Ew + 36 (two weight stages, one
load, 32 decision cycles and one output register), which leaves two cycles
of margin.

The port latencies below follow from the issue 1 or 2 cycles after
acceptance, the fixed depth D = 9, the padding schedule of section 5.2 and
the 38-cycle bound. They hold at an input rate of one beat every 16 cycles
or slower, at which a lane is free for every window, with no stall and the
sink always ready.

===================================  =====================================  =========
Vector                               Counted from                           Bound
===================================  =====================================  =========
Interior, xc <= W - 3, yc <= H - 3   Acceptance of beat (xc + 2, yc + 9)    49 cycles
Right edge, xc = W - 2, yc <= H - 3  Acceptance of beat (W - 1, yc + 9),    51 cycles
                                     the row's last beat
Right edge, xc = W - 1, yc <= H - 3  Acceptance of beat (W - 1, yc + 9),    53 cycles
                                     the row's last beat
Bottom rows, yc >= H - 2             See below                              See below
===================================  =====================================  =========

The two right-edge vectors are completed by the first and the second padding
column of the row.

The two padding rows issue a window every two cycles, faster than the lanes
take them, so the front pipeline stalls and their vectors leave at the lane
rate. The 38-cycle bound still holds for each of them from the edge at which
its window is complete in the window column.


6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``clk`` is the 1.1 GHz core clock (909 ps). ``aclk`` is ``clk`` divided by
two outside the block and delivered on its own port, edge-aligned, so every
rising edge of ``aclk`` is a rising edge of ``clk``. The constraints declare
``aclk`` as a generated clock of ``clk`` (divide by 2) at the ``aclk`` port.
No clock is asynchronous, and no crossing has a synchronizer.

Signals between the domains are ordinary synchronous paths. A signal sent from
``clk`` to ``aclk`` is a level, a toggle, or is held for at least two ``clk``
cycles, because only every other ``clk`` edge is an ``aclk`` edge.

The macros are clocked by the ungated core clock. Their clock pins join the
register tree after it is built, and both trees are balanced against each
other (section 7.6), since the core reads the register file and AXI reads
core status. The clock enters near the middle of the south edge.

6.2 Reset structure
-------------------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
asynchronous, active-low inputs. Each passes, in its own domain, through the
following chain:

1. ``reset_sync``: two flops with asynchronous assertion and synchronous
   release (not scan flops),
2. two plain scan flops in series, unreplicated, so that every copy asserts
   in the same cycle,
3. a registered, replicated distribution tree,
4. synchronous, active-high resets of control state only.

Every clock gate's enable is ORed with its domain's reset, so gated registers
see clock edges while the reset is active. While a domain's distributed reset
is active, its ports accept nothing. ``flow_ready`` and ``out_valid`` are low
during the core reset, and every ``s_axi_*ready`` is low during the AXI
reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are also masked by the output of
the AXI domain's ``reset_sync``, which falls with ``aresetn``, so both fall
within 300 ps of ``aresetn`` and stay low while it is low, as the AXI reset
rule asks (*Snare-OFR interface*, section 8.1).

6.3 Reset lengths
-----------------

The minimum length of each reset is given below. Each must be applied with
its clock running.

===========  ===================
Reset        Minimum length
===========  ===================
``rst_n``    8 ``clk`` cycles
``aresetn``  4 ``aclk`` cycles
===========  ===================

Each length covers the synchronizer's release, the two aligning flops and the
tree, and leaves at least one clearing edge at every copy. The core reset is
also passed to the AXI domain as a level, which needs at least one ``aclk``
edge to be seen and cancels a pending START there. Eight ``clk`` cycles are
four ``aclk`` cycles, so both domains see the core reset for at least that
long.

The delays from a reset's assertion to its ports going idle, and from its
release to the first accepted transfer, are given in *Snare-OFR interface*,
section 8.1. With both resets low, both apply, and they may be released in
either order.

6.4 Reset of one domain alone
-----------------------------

``rst_n`` alone aborts the running stripe, empties every pipeline and lane,
and drops BUSY. The AXI registers keep their values, except that a START
pending when ``rst_n`` fell is cancelled. A START accepted at or after the
4th ``aclk`` edge after ``rst_n`` falls stays pending through the reset and is
taken after it ends. A core reset alone never sets DONE or PARITY_ERROR. The
beats and vectors of the aborted stripe that are still outside the block are
dropped by the flow engine and the DMA writer before software writes START
again, because beats carry no start-of-stripe mark.

``aresetn`` alone returns the register file to its reset values, with
START_PENDING, DONE and PARITY_ERROR cleared. The running stripe continues on
its configuration copy. A stripe end or parity event during the AXI reset is
not recorded, while BUSY still shows the live state.

6.5 Modes
---------

The two modes are given below.

=========  =========================  ==========================================
Mode       Clocks                     Conditions
=========  =========================  ==========================================
``func``   ``clk`` 909 ps,            ``scan_en`` = 0
           ``aclk`` 1,818 ps
``shift``  both 10 ns, edge-aligned   ``scan_en`` = 1, the SoC bypasses its
                                      divider
=========  =========================  ==========================================

6.6 Scan
--------

Scan is full. Every flop except the reset synchronizers' flops is a scan flop.
The flops are stitched by location into 16 chains, none mixing clock domains.
Chains 0 to 14 are in the ``clk`` domain and chain 15 in the ``aclk``
domain. No chain ends on a synchronizer's first stage. The chain ports are
declared in the RTL with ``scan_out`` tied low, and the chains are stitched in
the flow. In run P8, chains 0 to 14 hold 678 or 679 flops each and chain 15
holds 285.

6.7 Clock gating
----------------

Clock gating is explicit in the RTL, through the ``clock_gate`` wrapper on
``ICGx1_ASAP7_75t_R`` (or a larger ICG of the same family). Its test enable is
``scan_en`` and its enable is the group's enable ORed with the domain reset.
Every register group with an enable is gated: lane windows, engine state, the
window column, the staging register, checker stages, the backward-word
assembly register, the register file and the configuration copy.


7 Timing
========

7.1 Clocks and margins
----------------------

Timing is met at the corners and margins listed below.

=============================  =================================================
Item                           Value
=============================  =================================================
Setup corner                   SS, 0.63 V, 100 C
Hold corners                   SS and FF
On-chip variation              5% early and late on cells and nets
Macro derate                   10% early and late (typical-only views)
Setup uncertainty              27 ps
Hold uncertainty               8 ps
``clk`` period (``func``)      909 ps
``aclk`` period (``func``)     1,818 ps
Both periods (``shift``)       10 ns
=============================  =================================================

The decision loop keeps at least 45 ps of setup slack at SS on the base, as
a reserve for ECO 1 (section 10.1). ``make loop-report`` measures it on the
final extraction in 21 register groups: the vote and decision registers of
each of the 10 engines, and the window unit's total registers, where the
eleventh ``vote_sum`` copy ends. Paths that ECO 1 makes live are constant in
the base and untimed there, so the measure that counts is the same report
on the ECO 1 revision's own extraction (``make eco1-loop-report``), where
every group must keep 0 ps or more, together with that revision's sign-off.

7.2 Port budgets in func
------------------------

Port delays count from the mean clock arrival at the port registers. The
budgets and the time left inside the block at the setup corner are given
below.

=========================================  ======  ======  =====================
Ports                                      Clock   Delay   Left inside
=========================================  ======  ======  =====================
``flow_valid``, ``flow_data``,             clk     365 ps  517 ps to the first
``out_ready`` (in)                                         register
``flow_ready``, ``out_valid``,             clk     455 ps  427 ps from the last
``out_data`` (out)                                         register
``s_axi_*`` inputs                         aclk    820 ps  971 ps
``s_axi_*`` outputs                        aclk    820 ps  971 ps
``scan_in[0]`` to ``scan_in[14]``          clk     365 ps  517 ps
``scan_out[0]`` to ``scan_out[14]``        clk     455 ps  427 ps
``scan_in[15]``, ``scan_out[15]``          aclk    820 ps  971 ps
=========================================  ======  ======  =====================

The chain ports carry the budgets of the streams or of the AXI port in their
own domain, so they need no exception in this mode. Every minimum delay is
0 ps. "Left inside" is the period less the delay and the setup uncertainty,
before derates.

7.3 Paths between the clocks
----------------------------

A path from ``clk`` to ``aclk`` can start on a ``clk`` edge that is not an
``aclk`` edge, and a path from ``aclk`` to ``clk`` ends on the next ``clk``
edge. Both are therefore timed in one ``clk`` period (909 ps) for setup and on
the common edge for hold. No multicycle path is taken between the clocks.

The reset inputs are asynchronous. In both modes their delay to the
synchronizers is bounded at 600 ps, counted without clock latency, and no
hold or removal check applies to them.

7.4 Drivers and loads
---------------------

The driving cells and loads at the ports are given below.

===========================  ===============================================
Ports                        Driver or load
===========================  ===============================================
Every input but the clocks   Driven by ``BUFx2_ASAP7_75t_L``
``clk``, ``aclk``            Driven by ``BUFx4_ASAP7_75t_L``, the last buffer
                             of the SoC clock tree
Every output                 5 fF: one repeater input (about 1 fF) and about
                             20 um of M4 or M5 wire
===========================  ===============================================

The output load assumes that the top places a repeater within 20 um of each
output pin.

7.5 Port budgets in shift
-------------------------

In ``shift`` both clock ports carry a 10 ns clock, each declared on its own
port, and ``scan_en`` is 1. Every port is timed against its own clock. The
budgets are given below, and every minimum delay is 0 ps.

===========================================  =====  ========  ========
Ports                                        Clock  Input     Output
===========================================  =====  ========  ========
``scan_in``, ``scan_out`` (chains 0 to 14)   clk    4 ns      4 ns
``scan_in[15]``, ``scan_out[15]``            aclk   4 ns      4 ns
Flow and output stream ports                 clk    4 ns      4 ns
AXI ports                                    aclk   4 ns      4 ns
===========================================  =====  ========  ========

The tester thus has 4 ns each way of the 10 ns shift cycle.

7.6 Clock trees
---------------

Both trees are built by ``flow/scripts/cts.tcl`` from BUFx12 buffers, with
their wires on M4 to M7 and estimated on M5. The ``clk`` tree starts at its
port in the middle of the south edge and carries an H-tree to the clock
gates and the ungated registers, and below each gate a tree of its own.
The ``aclk`` tree is delayed at its root until its mean register arrival
meets that of ``clk``, because the crossings between them are timed in one
``clk`` period (section 7.3).

The tree builder chooses its own sink clusters, 20 to 30 sinks within
50 um in the large gated branches. Explicit clusters of 12 or 16 sinks
within 20 um added an H-tree level below those branches, took the latest
sink to 478 ps at SS and the port registers up to 73 ps from the mean (runs
C3 to C6 in ``runs/closure.rst``), so the leaves are mended after the tree
instead, by the rules below.

================================  ==============================================
Rule                              Value
================================  ==============================================
Leaf size                         At most 16 register or clock-gate sinks
Leaf span                         At most 22 um across its sinks
Larger leaf                       Split by bisection, each part but one driven
                                  by a copy of the leaf driver at its centre,
                                  fed from the driver's input
Clock gate on a shared leaf       A gate more than 50 um from the driver of a
                                  leaf that also feeds tree buffers gets a copy
                                  of that driver at its clock pin, fed from the
                                  leaf
Leaf driver                       Within 6 um of the centre of its sinks, one
                                  sink included, fixed on a legal site there
                                  before legalization, unless it also feeds
                                  tree buffers
SRAM clock                        One BUFx12 at each SRAM clock pin, on the
                                  clock rows of its channel (section 8.4), fed
                                  from an ungated net at least 140 ps ahead
                                  of the register mean, other than a clock
                                  gate's own copy net, and delayed to that
                                  mean
Gated branch of ``clk``           Brought to the register mean (mean of SS and
                                  FF) once the SRAMs hang on the tree, and
                                  again after the delay chains: a branch more
                                  than 10 ps late moves its gate up its chain
                                  of tree buffers (within 50 um of the gate),
                                  a branch more than 10 ps early gets a delay
                                  buffer at its gate's clock pin
Latest register after the tree    At most 450 ps at SS by the flow's estimate,
                                  or the stage stops without a database
================================  ==============================================

The limits follow from the routed design of run R1 and sign-off S2. There,
the lanes' leaves of 18 to 21 sinks within 22 um had at most 55 ps of
clock-pin slew at TT, while the one ungated leaf of 25 sinks over 24 x 21 um
had 72.5 ps and two clock gates on a 168 um leaf 73.5 ps, against the
60 ps that sign-off allows at TT. The lane columns hold about one flop per
square micron, so in the lanes the size binds, and the span binds on the
sparse ungated registers, whose net of 199 sinks is below the 200 sinks
from which the tree builder clusters at all. The leaf drivers are fixed at
their sinks because the lane columns are 70 to 77% full after repair, and
the legalizer had moved 18 of them 35 um away. With these rules the
estimate after the tree gives at most 42 ps at a register clock pin at TT
and 63.7 ps at SS (run C9), and the routed figures are in section 7.6.1.

The tree builder balances the gated branches against the ungated ones
coarsely. A gated branch that is late against the register mean adds to the
insertion delay of the latest sink, and a skew between the gated vote and
decision branches of a lane is taken from the decision loop's reserve
(section 7.1). The branch rules of the table therefore bring each gated
branch of ``clk`` to the register mean, and the stage's guard on the latest
register is an estimate from placement, kept 5 ps inside the 455 ps target
below, which the routed design must meet.

The clock gates are treated as sinks by the same rules. The tree builder
puts them on a tree of their own, in clusters of up to 4 gates within
168 um, and its latency balancer then adds delay buffers to the same
leaves. Such a leaf is not split, because its driver also feeds those
buffers, so a gate on it can lie far from its driver. In sign-off run S6
the gate ``u_window_unit.u_gate_hold.u_icg`` stood 96 um from its leaf
driver, beside one delay buffer, and its clock pin reached 84.8 ps at TT on
the final extraction. A distant gate therefore gets a copy of the leaf
driver at its clock pin, fed from the leaf, so that the long wire ends at
a buffer input and the gate's own wire is short. This adds one buffer to
the gate's branch. A copy fed from the driver's input, as the parts of a
split register leaf are, kept the depth of the tree but moved the long
wires to the upper nets of the gates' tree, and at global route the mean
register arrival at SS came 15 ps later and hold repair added 884 buffers,
against 148 for S6. The SRAM clock buffers, whose wires are up to 165 um
long, do not join a gate's copy net.

Each copy makes its gate's registers about one buffer later. With a copy
for every gate over 22 um from its driver, trial C10 on the placement of S6
took the port registers to 39.9 ps from the mean register arrival at
global route, against 27.8 ps in S6 and the 45.5 ps that sign-off allows
after routing. In S6's final extraction the gates at 40 and 32 um from
their drivers read 39.3 and 28.2 ps at TT, and only the gate at 96 um was
over the limit, so the copy is kept for gates over 50 um. The table below
compares C10 with S6, up to global route. Clock-pin slews
after the tree are estimates from placement (wires on M5), and those at
global route are read on its parasitics at SS. The release run gives the
routed figures of the 50 um rule (section 7.6.1).

=============================================  ==========  ===========
Item                                           S6          C10
=============================================  ==========  ===========
Worst clock-gate pin after the tree, TT        55.6 ps     20.8 ps
Worst clock-gate pin after the tree, SS        61.7 ps     27.4 ps
Worst clock-gate pin at global route, SS       not read    30.6 ps
Worst register pin after the tree, TT          30.5 ps     30.5 ps
Worst SRAM pin after the tree, TT              42.3 ps     42.3 ps
Latest register arrival, global route, SS      443.5 ps    436.9 ps
Mean register arrival, global route, SS        384.2 ps    394.7 ps
Port registers from the mean, global route     27.8 ps     39.9 ps
Hold buffers added at global route             148         318
=============================================  ==========  ===========

Each scan chain keeps its flops, but is reordered after the tree so that it
visits its gated branches one after another, each branch's leaves one after
another and each leaf's flops by nearest neighbour. This took the hops
between leaves from 7,661 to 1,166 and those between gated branches from
3,528 to 132 (run C9). Hops across leaves and branches are what shift-mode
hold repair pays for, since the flow leaves ``scan_en`` free.

The clock-tree targets are given below. The project's clock-tree check
(``signoff/checks/clock_tree.tcl``, target ``clock-tree`` of
``signoff/checks/checks.mk``) measures the first two on the routed design at
the slow and fast corners and the third at TT, in both modes, and
sign-off's clocks check measures the clock-pin slew at TT and the
port-register offset. The clock-pin slew limit holds for every clock sink:
the CLK pins of registers and clock gates (ICG cells) and the SRAM clock
pins. The check reports the worst pin of each kind on the final extraction
and fails on any pin over 60 ps. A flop whose clock pin no clock reaches,
such as a spare flop with its clock tied low, is not a clock sink.

================================================  ============================
Item                                              Target
================================================  ============================
Insertion delay of each tree, latest sink         At most 455 ps
Mean arrivals of the ``clk`` and ``aclk`` trees   At most 30 ps apart
Clock-pin slew at TT (registers, SRAMs, gates)    At most 60 ps
Port registers from the mean arrival              At most 45.5 ps (``clk``)
SRAM clock pins from the register mean            Within 15 ps (plan)
================================================  ============================

The insertion delay is held to half the core period, so that the 5% derates
cost less than 5% of the period on a path whose branches part at the root.
The mean arrivals are held together because paths between the domains are
timed in one ``clk`` period (section 7.3).

7.6.1 Clock-tree results
~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree check and sign-off's clocks check measure the targets above
on the final extraction of the base and of each revision. Their figures for
the flow as it is (insertion delay and mean arrivals at SS, port registers
from the mean, clock-pin slew of registers, SRAMs and clock gates at TT)
are given once, with the run and commit that made them, in the README's
table of the latest run, and each run's figures in ``runs/closure.rst``.
The decision loop's reserve is reported by ``make loop-report`` and
recorded in the same places.

8 Floorplan
===========

The floorplan is computed by ``flow/scripts/floorplan.tcl`` from the
synthesized netlist and the macro sizes. The plan's first figures, taken from
its cell estimates, are kept where they explain a choice. The placed figures
come from ``make place`` with ``LANES`` = 5 and are recorded in
``runs/first_placement.rst``.

8.1 Area
--------

The plan's cell estimates for 5 lanes, before scan, repair and clock buffers,
are given below. The first outline was drawn from them.

===============================================  ======  =======  ======
Unit                                             Flops   Logic    Total
===============================================  ======  =======  ======
Median lanes, 5 x (961 window + 104 engine)      5,350   15,200   20,550
Window unit (column, lookups, staging)           2,250   5,400    7,650
Occlusion check (squarers, products, gather)     750     4,250    5,000
Line buffer, input, output                       550     1,250    1,800
Registers, configuration copy, AXI               550     1,050    1,600
Total at synthesis                               9,450   27,150   36,600
===============================================  ======  =======  ======

On these estimates, repair, hold and clock buffers add about 20% after
placement, which gives about 44,000 placed cells with 5 lanes and 48,500 with
6. LANES is the value whose synthesized count plus the growth seen in a trial
placement comes nearest to 48,000 placed cells (taps and fill excluded), with
4 lanes only if throughput keeps its margin.

The first synthesis (``make synth``) measured the totals below, which
``runs/trial_synthesis.rst`` records. Synthesis flattens every module except
the ``vote_sum`` copies, so no count by unit is available. The cell area
excludes the macros and is taken before scan replacement.

=====  ======  ======  ===============
LANES  Cells   Flops   Cell area (um2)
=====  ======  ======  ===============
4      45,256  8,866   6,455
5      49,749  10,008  7,159
6      54,396  11,149  7,874
=====  ======  ======  ===============

The count for 5 lanes is about 36% above the plan's estimate, and placement
adds 15% to it (section 8.7). Four lanes come nearest to 48,000 placed cells
but lack the throughput margin (section 1.1), so ``LANES`` is 5, and the
placed count is about 19% above the requirement's estimate.

The macro area is given below.

===================  ===============  =====  =========
Macro                Size (um)        Count  Area (um2)
===================  ===============  =====  =========
``fakeram_256x128``  16.72 x 84.00    4      5,617.9
``fakeram7_256x34``  8.93 x 42.00     4      1,500.2
``fakeram7_256x32``  8.36 x 42.00     1      351.1
Total                                 9      7,469.3
===================  ===============  =====  =========

8.2 Outline
-----------

Utilization is the standard-cell and macro area over the core area less the
keep-out, at the start of placement. The plan derived its first outline from
its estimates as follows:

* standard cells with scan flops: about 6,200 um2 (36,600 cells),
* macros: 7,469 um2,
* area less the keep-out: (6,200 + 7,469) / 0.46 = 29,716 um2,
* core area, with the keep-out at 8%: 29,716 / 0.92 = 32,300 um2,
* 3:2 outline, long east-west: sqrt(32,300 x 1.5) = 220.1 um by 146.7 um.

The floorplan script repeats these steps on the synthesized netlist. It
counts each flop at the area of its scan twin, leaves room for the tap cells
at the target density, keeps a core margin of 1.08 um on each side, takes the
keep-out as 8% of the die outline, and rounds the core up to whole rows and
sites. For ``LANES`` = 5 and the netlist frozen at 6fc63ce it gives the
outline below, which is frozen with the netlist. The die area is a goal of
the locked limits (at most 37,950 um2).

=====================================  ====================================
Item                                   Value
=====================================  ====================================
Standard cells, with scan flops        8,058 um2
Macros                                 7,469 um2
Die                                    238.572 x 159.030 um (3:2),
                                       37,940.1 um2
Core                                   236.412 x 156.870 um
Core less keep-out                     34,170 um2
Utilization at the start of placement  45.70%
=====================================  ====================================

8.3 Keep-out
------------

The top's process and thermal monitor takes the north-east corner. The
keep-out is 70.308 x 43.200 um, from (168.264, 115.830) to the die's north and
east edges, which is 3,037 um2 and 8.0% of the outline. Its south edge is the
floor of the upper forward tier (section 8.4).

The keep-out is a hard placement blockage, and the rows end at its west edge.
It is also a routing blockage on M1 to M5. Signals use M1 to M7, so M6 and M7
may cross it. The power grid keeps its M1 to M5 shapes out of it.

8.4 Macro band
--------------

Every fakeram signal pin lies on M4 along one 42 or 84 um edge, so a macro's
pins face only east or west. The macros fill a north band, the top 84 um of
the core, and are placed as follows:

* the backward array in the north-west, from the west edge of the core, as
  two mirrored pairs (MY then R0), each pair's pins facing one shared
  channel,
* the forward macros west of the keep-out, in two tiers of 42 um: F0 (MY)
  and F1 (R0) in the upper tier, with F1 against the keep-out, and F2 (MY)
  and F3 (R0) below them, their pins facing one shared channel, with the
  window unit's read and column logic in and under that channel,
* the luma macro (MY) in the lower tier, back to back with F3 and below the
  keep-out, its pins facing east.

The plan's sketch put the luma macro beside the upper pair. There its pins
would face the keep-out, where M1 to M5 are blocked, so it stands in the lower
tier, where its pins face the logic east of it.

Macros keep R0, MY, MX or R180 only and lie on the placement grid. The macro
halo is 1.08 um (four rows). Soft blockages cover each channel and reach
5.4 um below it into the channel mouth. They keep global placement out,
because the macro nets need that area for routing, while repair buffers may
still be placed in the mouth. Between the halos a channel is 14.06 um wide
and loses its rows to the tap rule, so every channel keeps four clock rows,
with a tap at each end, at the height of its macros' clock pins, which lie
near the top of each macro. Each SRAM's clock buffer stands there. Without
them the nearest rows were up to 85 um from a clock pin, and the clock
wire gave the pin up to 206 ps of slew at TT (run S2). There are 16 such
rows, in the two backward channels and the two tiers of the forward
channel. The 128-bit reads converge on the checker below the
backward array without crossing a macro.

A channel's width follows from the nets that leave its mouth on the vertical
layers. The net counts assume a shared write-data bus and separate addresses
in each pair. They are given below with the width that the plan derived and
the width in the placed floorplan.

==================  ============================================  ====  =======  =========
Channel             Nets at the mouth                             Nets  Planned  Placed
==================  ============================================  ====  =======  =========
Backward pair (x2)  2 x 128 read, 128 write, 2 x 8 address,       406   9 um     16.22 um
                    2 x (we, ce, clk)
Forward pairs       2 x (2 x 34 read, 34 write, 2 x 8 address,    248   5.5 um   16.2 um
                    2 x (we, ce, clk))
Luma                32 read, 32 write, 8 address, 3 control       75    1.7 um   None
==================  ============================================  ====  =======  =========

M3, M5 and M7 offer 27.8, 20.8 and 15.6 vertical tracks per micron, 64.2 in
all, so 406 nets fill 6.3 um of tracks. The planned 9 um backward channel
left about a third of them to the power straps and to the nets' turn from
the M4 pins, and the forward and luma widths used the same 45 nets per
micron. The forward figure assumes that the upper tier's nets leave through
the lower tier's channel. The floorplan script sets every channel at 16.2 um,
and the backward channels measure 16.22 um after the macros are snapped to
the site grid. The luma macro needs no channel, since its pins face the open
logic area east of it.

The core west of the keep-out is 166.7 um wide. Its budget in the placed
floorplan is given below.

======================================  ==========
Item                                    Width (um)
======================================  ==========
Backward macros, 4 x 16.72              66.9
Backward channels, 2 x 16.22            32.4
Forward macros, one tier, 2 x 8.93      17.9
Forward channel                         16.2
Total                                   133.4
Left for halos and the gap              33.3
======================================  ==========

The gap lies between the backward array and the forward group.

8.5 Logic regions
-----------------

The logic lies in the core below the macro band and in the area below the
keep-out east of the luma macro. The input and line-buffer logic, the
checker, the AXI registers and the configuration copy are in the west, under
the backward array. The window unit lies under the forward and luma macros,
and the lanes fill the east.

The lane region must hold the lane cells at no more than 46% density at the
start of placement. With the plan's estimate of about 708 um2 of cells a
lane, it needs the area given below.

=====  ================  ============
LANES  Lane cells (um2)  Region (um2)
=====  ================  ============
4      2,832             6,157
5      3,542             7,700
6      4,232             9,200
=====  ================  ============

The floorplan script sizes the region from the synthesized lane cells,
counted with scan flops, at 46% with the tap share. The region takes the area
east of the luma macro, from the south edge of the core to a halo below the
keep-out, and where that is not enough it extends west below the lower forward
tier. The synthesized lane cells, counted with scan flops, take 2,973 um2
for 5 lanes, so the region is 6,513 um2 and lies wholly east of the luma
macro.

Each lane is an inclusive placement region, a north-south column of equal
area. The staging register runs along the west side of the lane group, so each
of its 961 load bits crosses every lane column on one horizontal track. On the
plan's first outline the west side was 105 um high, which gives 9.2 tracks per
micron, or 15.3 over 63 um. M2, M4 and M6 offer 25.9, 20.8 and 15.6 horizontal
tracks per micron. In run P8 the placed lane region holds the lane cells at
45.6% and other cells at 26.5% of its area, and its densest 10 um square is
at 85.4%. The global route of P8 has no overflow (``runs/first_placement.rst``).

8.6 Pins
--------

The pin sides follow the data flow and are given below. No pin is on the
north edge. Pins on the east and west edges are on M4 and pins on the south
edge on M5.

=======================================  =====  ====  ==============================
Ports                                    Edge   Pins  Span
=======================================  =====  ====  ==============================
``flow_valid``, ``flow_ready``,          West   74    From 5 um above the south edge
``flow_data``                                         of the core to 5 um below the
                                                      backward array
``out_valid``, ``out_ready``,            East   36    From 5 um above the south edge
``out_data``                                          of the core to 5 um below the
                                                      keep-out
``s_axi_*``                              South  106   Whole edge, 5 um from the
                                                      corners
``clk``, ``aclk``                        South  2     Within 3 um of the middle
``rst_n``, ``aresetn``                   South  2     Whole edge, 5 um from the
                                                      corners
``scan_en``, ``scan_in[15]``,            South  3     Whole edge, 5 um from the
``scan_out[15]``                                      corners
``scan_in[0..14]``, ``scan_out[0..14]``  South  30    Chain n on the n-th of 15
                                                      equal stretches, west to east
=======================================  =====  ====  ==============================

Chains 0 to 14 are stitched in north-south strips from west to east, so each
chain's ports lie below its own strip.

8.7 Placement results
---------------------

The placed design of ``make place`` with ``LANES`` = 5 gives the figures
below (``runs/first_placement.rst``). Its utilization at the start of
placement is in section 8.2. Timing uses the constraints of section 7 with
ideal clocks and the parasitics estimated from placement.

=====================================  =========================  ===============
Item                                   Target                     After placement
=====================================  =========================  ===============
Placed cells, taps and macros          About 48,000 (estimate)    57,284
excluded
SLVT share of the cells                At most 35%                17.6%
Worst setup slack at SS                At least 0 ps at sign-off  +12.0 ps
Total negative setup slack at SS       0 ps                       0 ps
=====================================  =========================  ===============


9 Power grid
============

The grid is designed for a static drop of at most 2% on each rail (VDD and
VSS separately). It runs from the M1 rails to straps on the upper layers,
joins each macro's M4 supply pins, and keeps its M1 to M5 shapes out of the
keep-out. The block is fed at its supply pins on the top grid layer.

The budget is 2% of the supply. At the nominal 0.7 V this is 14 mV a rail.
At the SS corner's 0.63 V it is 12.6 mV, and the grid is sized to that
smaller figure so that the same drop meets the limit at either supply.

The currents are derived as follows.

1. Each ``fakeram_256x128`` is counted at 3 mW and each other macro at
   1.5 mW, converted to current at the nominal 0.7 V, as listed in the table
   below.
2. The standard-cell power is taken from the sustained workload run on the
   placed netlist. In sign-off run S1 the workload on the final netlist
   drew 56.3 mW, of which 47.4 mW in the SRAMs and 8.9 mW in the standard
   cells and the clock trees. It is spread
   over the placed cells, with the lane region at its own density.
3. The drop of each path is the current it carries times its resistance:
   the rails between two straps, the straps out to the block pins, and the
   vias. A span of length L on a layer that carries j per micron with r per
   micron drops j r L^2 / 8.

=====================  =====  ========  ============  ===========
Macro                  Count  Power     Current each  Current all
=====================  =====  ========  ============  ===========
``fakeram_256x128``    4      3.0 mW    4.29 mA       17.14 mA
``fakeram7_256x34``    4      1.5 mW    2.14 mA       8.57 mA
``fakeram7_256x32``    1      1.5 mW    2.14 mA       2.14 mA
Total                  9      19.5 mW                 27.86 mA
=====================  =====  ========  ============  ===========

The grid built by ``flow/scripts/pdn.tcl`` is given below. Every shape on M1
to M5 stays out of the keep-out, and the script fails if one enters it.

=====  ===================================  ==========  ==========  ==========================
Layer  Shapes                               Width (um)  Pitch (um)  Joined to
=====  ===================================  ==========  ==========  ==========================
M1     Rails along the rows                 0.018       Rows        M2
M2     Rails along the rows, over M1        0.018       Rows        M1, M5
M5     Vertical straps                      0.12        5.4         M2, each macro's M4
                                                                    supply pins
M6     Horizontal straps                    0.288       10.8        M5, M7
M7     Vertical straps, the block's supply  0.544       10.8        M6
       pins
=====  ===================================  ==========  ==========  ==========================

The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um, because the default via
arrays break the cut spacing rule. Each macro's M4 supply pins are joined to
the M5 straps that pass over it. The M6 pitch is twice the M5 pitch to leave
tracks for signals.

With about 3 uA/um2 of cell current at 0.7 V, an assumed figure until step 2
is done, step 3 gives about 0.2 mV on the rails, 0.9 mV on M5, 0.6 mV on M6
and 1.3 mV in the via stacks. That is about 3 mV, or 0.4% of the supply, and
it is an estimate, not a measurement. Sign-off run S1 measured a static drop
of 1.26% (8.8 mV) on VDD and 1.23% (8.6 mV) on VSS, both worst at forward
SRAM 3, with the block fed over its M7 pins at the workload's power. The
SRAMs' power in that analysis, 47.4 mW, is over twice the 19.5 mW assumed
above. The drop of the SoC's grid adds to the block's
own, which *Snare-OFR integration notes* covers.


10 Late changes
===============

Both late changes are taken after netlist freeze, as scripts on the routed
base database. Each has its RTL change as a patch in ``eco/`` that is applied
to a copy of the RTL, its own sign-off configuration with a frozen start on
the base database, an equivalence proof against its patched RTL, and the base
targets. Revision ``snare_ofr_eco1`` is the base with ECO 1 and revision
``snare_ofr_eco2`` is the base with ECO 2. Outline, pins, macros, power grid
and clock tree stay as they are. Each change may add or move at most 1% of
instances, and new flops join existing clock leaves and scan chains.

10.1 ECO 1: center weight doubled
---------------------------------

ECO 1 doubles the center tap's weight in every engine's vote sum and in the
total, and so in the half-total:

* S0 counts 2 w(12) when the center is a candidate with bit b = 0,
* T' = T + w(12) and k' = (T' + 1) >> 1.

A doubled 6-bit weight needs 7 bits (at most 126), and the total then reaches
at most 1,638, which still fits 11 bits, while k' fits 10 bits. Each
``vote_sum`` therefore takes the center's gated weight on its own 7-bit port,
driven by {1'b0, w(12)} in the base, and synthesis keeps its boundary. The
window unit's total adder is a ``vote_sum`` with the same port. ECO 1 rewires
each of these ports to {w(12), 1'b0} and adds no logic to the trees. The
decision loop keeps 45 ps of setup slack at SS for the patch.

10.2 ECO 2: occluded-vector count
---------------------------------

ECO 2 adds two read-only registers in the core domain. Their rules are given
below.

* OCC_COUNT (0x040, bits [15:0]) counts the vectors of the running stripe that
  are accepted at the output with ``occluded`` set. It is cleared when a
  stripe is taken and saturates at 65,535. A 256 x 256 stripe with every
  vector occluded therefore reads 65,535, never 0.
* OCC_LAST (0x044, bits [15:0]) is loaded with the final count, including the
  stripe's last vector, in the cycle in which a stripe ends. It is held until
  the next stripe ends, so a START that is taken at once does not clear it.
  DONE is set after OCC_LAST is loaded, so a read after DONE is seen returns
  the finished stripe's count.
* Bits [31:16] of both read 0. Writes to both are ignored.
* Both reset to 0 with ``rst_n``, so the held count of the last completed
  stripe does not survive a core reset. ``aresetn`` alone leaves both
  unchanged, as it leaves BUSY.
* A stripe aborted by ``rst_n`` does not load OCC_LAST.

The patched netlist has 34 new flops: the counter's 16 and the final
count's 16 on ``clk``, in the configuration copy under its stripe clock, and
``s_axi_rdata[14]`` and ``[15]`` on ``aclk``, which the base ties low since
bits 14 and 15 are reserved in every register of its map. The read path
adds two words to the read multiplexer. The whole change stays inside 1% of
instances. The free addresses of the base read as 0. The new flops and
their cones go to free sites beside the configuration copy's registers and
the read-data flops, where their loads and leaves are.
In the base revision, 0x040 and 0x044 read 0.

The patched netlist lacks 13 flops of the base, which no output reads and
which its synthesis drops: ``u_occlusion_check.stage6_threshold_sum[0]`` to
``[4]`` and ``stage7_threshold[0]`` to ``[7]``. The compare of stage 8
ignores the 8 low bits of the threshold, and the carries of its bits 0 to
4 are zero. The revision removes them from the database and from their
scan chain, so that its netlist is proved register by register against
the patched netlist.

The new flops join the scan chains of their domains. The 32 ``clk`` flops
join chain 1, which grows from 680 to 712 flops, and the two ``aclk`` flops
join chain 15, which grows from 285 to 287. The 13 removed flops leave
chain 0, which falls from 679 to 666. The other thirteen chains keep their
lengths, and the revision has 10,499 scan flops (trial of the edit on run
S10's base database).

10.3 Procedure
--------------

Each revision starts from the base's final database and is made by one
script, so the base is rebuilt unchanged by ``make`` and each revision is
rebuilt from it. The steps are the same for both changes.

1. ``make`` copies ``rtl/`` to ``build/snare_ofr_eco1/rtl/`` (or ``_eco2``),
   applies ``eco/eco1.patch`` (or ``eco2.patch``) and synthesizes the copy
   with the base's synthesis settings. That netlist is the revision's
   ``files.synth``, against which sign-off proves equivalence.
2. The edit is made on the database. ECO 1 moves the load pins of each
   ``vote_sum`` centre bit to the net of the bit below it, and the pins of bit
   0 to a tie-low cell, using the centre-port pin lists of the ``vote_sum``
   module in the synthesized netlist (the module keeps its boundary, so its
   cell names are those of the database). It adds no logic cell, and
   removes the tie cells and the buffers of weight bits that the move
   leaves without loads. ECO 2
   copies the fan-in cones of the registers whose function changed (new
   registers and the read-data registers of the AXI port) from the patched
   netlist into the database, removes the base flops that the patched
   netlist lacks (each one's successor in its chain takes its scan input),
   and sweeps the base gates that are left without loads. A register whose
   base cone still reads a removed flop was proved equal to its cone in the
   patched netlist with that flop's output free, so it does not depend on
   it: those inputs get tie cells.
3. New cells are placed on free sites beside their loads (for ECO 2, the
   configuration copy's registers and the read-data flops), with every other
   cell locked. No clock buffer is
   added. New flops join the nearest leaf of their own gated branch, and are
   stitched into the chain of their domain that passes nearest, between two
   of its flops on the same leaf, so that the chain gains no hop between
   leaves.
4. The nets whose pins changed or moved lose their wires, and the global
   router routes them again incrementally, with the parasitics of the base's
   extraction for every other net. Then every signal net loses its wires and
   the detailed router routes the whole design again from the global
   route's guides, as the base's ECO round does (``flow/scripts/eco.tcl``),
   since an incremental detailed route on the base with spare cells stopped
   with DRT-1231 on pins that the revision had not touched. Cells, places, the
   clock tree's cells and the pins stay those of the base, and only metal
   and via layers change. Fill is placed again.
5. The revision is judged by sign-off with the base's limits, a [frozen]
   table against the base's final database (ports, pins, pin order, outline,
   clock tree), an own comparison of the supply shapes, and an own check of
   the 1% budget of instances added or moved, counted against the base's
   placed standard cells without taps and fill.
6. A revision whose change costs the base's timing gets a second session
   on its own routed database and extraction, with a repair as the edit
   (slew, then setup below 15 ps and hold below 5 ps, with those margins),
   every other cell locked and the design routed again as in step 4. The
   margins leave room for the slack that a route of every net moves. The
   budget of step 5
   counts both sessions against the base. ECO 2 takes it, since its cones
   load the base's worst path (run S6, ``runs/revisions.rst``).

The centre-bit paths of ECO 1 were constant in the base and are timed for
the first time in the revision. The decision loop's slack at SS on the
base's extraction (``make loop-report``) is the margin that ECO 1 may use;
the same report on the revision's own extraction (``make eco1-loop-report``)
is the measure of ECO 1 itself.

11 Spare cells
==============

The base carries groups of unused cells, so that a fix found after
tape-out can be made by changing metal and via layers only. The groups are
inserted by ``flow/scripts/spares.tcl`` after global placement, from the
plan in ``flow/scripts/spare_plan.tcl``, and are legalized with the rest of
the design. Outline, pins, macros and power grid are those of section 8 and
section 9. The spare cells are not part of the function. They have their
inputs tied low and their outputs open.

11.1 Fixes served
-----------------

A group holds what a fix of one or two bits in any region of the block is
likely to take. The regions and the fixes that the plan allows for are given
below.

==============================  ===================================  ===================================
Region                          Likely fix                           Cells taken
==============================  ===================================  ===================================
Register file, configuration    One more register bit, a changed     Scan flop, AOI22 or OAI22 as a
copy and AXI port (west,        read-multiplexer bit or write        2:1 multiplexer, NAND2, NOR2,
``aclk`` and ``clk``)           enable                               inverter
Stripe control and stream       A changed ready, valid or stall      NAND2, NOR2, AOI21, OAI21,
handshakes (west and east)      term                                 inverter
Occlusion check (west)          One bit of a compare or a flag       XOR2, XNOR2, AOI21, OAI21, NAND2
Window unit (under the          A tap select or weight bit, a        AOI22, OAI22, NAND2, NOR2, scan
forward macros, gap)            retimed bit                          flop
Median lanes (east columns)     A vote, threshold or mask bit in     XOR2, XNOR2, AOI and OAI, NAND2,
                                one lane, a pipeline bit             NOR2, scan flop
Any                             A longer or heavier wire after a     BUFx2, BUFx4f
                                rewiring
==============================  ===================================  ===================================

Every region asks for the same few functions, so every group has the same
content. The lanes are copies of one module, so a fix there is repeated in
all five lanes and in both engines of each, and every lane column has groups
of its own (section 11.3). A fix of a whole register or counter, such as
ECO 2's 34 flops, exceeds the groups and is made as in section 10. The SRAM
clock buffers and their delay chains on the channels' clock rows are not
served, because no spare stands in a channel, which the floorplan keeps
clear for the macro nets. A change there is not metal-only.

11.2 Group content
------------------

Each group holds the 16 cells below and four tie-low cells. Gates are LVT,
since a fix usually lands on a path with little slack, and an XOR2 that
drives 6 fF at SS takes about 22 ps in LVT against 31 ps in RVT. The flops
are the design's own scan flop in LVT, so that a used spare flop behaves like
every other flop of its chain. The tie cells are RVT, because the flow's tie
repair splits every LVT tie cell's net.

===========  =======================  =====
Kind         Cell                     Count
===========  =======================  =====
Scan flop    ``SDFHx1_ASAP7_75t_L``   2
Inverter     ``INVx2_ASAP7_75t_L``    2
Buffer       ``BUFx2_ASAP7_75t_L``    1
Buffer       ``BUFx4f_ASAP7_75t_L``   1
NAND2        ``NAND2x1_ASAP7_75t_L``  2
NOR2         ``NOR2x1_ASAP7_75t_L``   2
AOI21        ``AOI21x1_ASAP7_75t_L``  1
OAI21        ``OAI21x1_ASAP7_75t_L``  1
AOI22        ``AOI22x1_ASAP7_75t_L``  1
OAI22        ``OAI22x1_ASAP7_75t_L``  1
XNOR2        ``XNOR2x1_ASAP7_75t_L``  1
XOR2         ``XOR2x1_ASAP7_75t_L``   1
Tie low      ``TIELOx1_ASAP7_75t_R``  4
===========  =======================  =====

Each tie cell holds at most 12 inputs low, so that a tie net stays short and
its slew stays far below the limit. The flops' CLK, D, SE and SI are tied low
as well, so no clock tree, scan stitch or timing repair sees them. Instances
are named ``spare_GG_KIND_N``, with GG the group's number, the tie cells
``spare_GG_tie_N`` and their nets ``spare_GG_low_N``.

11.3 Number and places
----------------------

Group centres are laid on a grid of 24 um pitch over the core, which puts
every point of a free area within 17 um of a centre. Across the lane
columns the grid is replaced by one column of centres on each lane's centre
line, at the same pitch, so that each lane has five groups of its own. A
centre that falls on a macro or its halo, in a channel (the soft blockages
of section 8.4) or in the keep-out moves to the nearest free pair of rows
within 12 um, or is dropped. Groups are then added where a globally placed
logic cell still lies more than 18 um from every centre. The members of a
group stand on two rows across about 6 um, and the legalizer may move them
by a few microns.

Trial placement P9 (the base's global placement with this plan) gave the
figures below.

=========================================  ==============================
Item                                       Value
=========================================  ==============================
Groups                                     57 (54 on the grid, 3 added
                                           for reach, 20 grid points
                                           dropped)
Gates and flops                            912 (798 gates, 114 flops)
Tie cells                                  228
Spare area                                 138.8 um2
Share of the placed cells                  1.9% with tie cells, 1.5%
                                           without (59,666 cells)
Utilization with macros, without spares    47.51% of the core less
                                           keep-out
Utilization with macros, with spares       47.91%
Worst reach, gate and flop                 16.0 um and 16.9 um
=========================================  ==============================

The bound on the final database is 20 um from the centre of every logic
cell outside the channels to the nearest unused spare gate, and the same to
the nearest unused spare flop. Cells in the channels, which are the SRAM clock
buffers, their delay chains and repair buffers in the channel mouths, are
reported apart and not judged, since no spare may stand there. The floorplan
check (``flow/scripts/check_floorplan.tcl``) measures both distances on the
placed and the final database, checks that each group is whole, unused and
protected, and fails above the bound.

Every group holds flops, so the register file and the configuration copy in
the west, where the ``aclk`` registers lie, and every ``clk`` region have
spare flops within the same bound.

11.4 Protection
---------------

Spare gates and tie cells are marked dont_touch, and so are the tie nets, so
that no repair sizes, buffers, uses or removes them. Spare flops are not,
because a dont_touch flop stops the tree builder (ODB-0370). With CLK tied
they are not clock sinks, and with their output open no path is timed
through them. Spare cells are LVT or RVT, and count as cells of the design in
the SLVT share of section 8.7.

11.5 Use in a fix
-----------------

A fix that uses spares changes connections only. No cell is added, moved or
resized.

1. The used spare and its tie net lose their dont_touch mark, since the
   database refuses to reconnect a pin of either. The spare's inputs leave
   the tie net and join the fix's nets, and its output drives the fix's
   load. The used cell keeps its place, and the tie net keeps its mark for
   the spares that stay on it.
2. A spare flop's CLK leaves the tie net and joins the nearest leaf net of
   its clock (``clk`` or ``aclk``) and of the gated branch that the fix's
   register belongs to. The fix takes a leaf that keeps at most 16 sinks
   and 22 um across them with the new sink (section 7.6), or measures the
   leaf's clock-pin slew before it is accepted, since a flop within 20 um of
   the leaf's centre can still widen a leaf that is already 20 um across. D
   takes the function, SE joins ``scan_en`` at the nearest scan-enable
   buffer net, and SI and QN are spliced into the chain of that domain that
   passes nearest, between two flops on the same leaf, as in section 10.3.
   Full scan therefore still holds after a fix, and the chain gains one
   inversion, which the scan shift check reads from the netlist.
3. The nets whose pins changed lose their wires and are routed again,
   globally first and then with every signal net in the detailed route
   (section 10.3, step 4). Only metal and via layers change.

11.6 Count and budget
---------------------

A revision's 1% budget (section 10.3, step 5) is counted against the base's
placed standard cells without the spares, taps and fill. The spares carry no
function, so counting them would widen the budget of a revision without any
change to the design that it protects, and release 1.0's revisions were
counted against the same kind of figure. A spare that a revision connects
counts against the budget as one changed instance, like an added cell, and
so does a spare that a revision moves or resizes. A spare that a revision
removes fails the check, since the base's groups must stay whole.
