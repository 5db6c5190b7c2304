.. ----------------------------------------------------------------------------
.. interface.rst
.. Snare-OFR ports, streams and registers
.. ----------------------------------------------------------------------------

=====================
Snare-OFR interface
=====================

Snare-OFR takes a stream of flow beats from its flow engine on the west edge,
sends refined vectors to the DMA writer on the east edge, and is configured
over a 32-bit AXI4-Lite slave on the south edge. This document gives what is
seen at the ports and registers. The function behind them is specified in
*Snare-OFR specification*, whose section numbers are cited below.


1 Ports
=======

The ports of ``snare_ofr`` are listed below. There are no AXI ``prot`` ports,
since protection is ignored.

=================  ===  =====  =====  =====  =====================================
Port               Dir  Width  Clock  Edge   Description
=================  ===  =====  =====  =====  =====================================
``clk``            in   1             South  Core clock, 909 ps
``aclk``           in   1             South  AXI clock, ``clk`` / 2, edge-aligned
``rst_n``          in   1             South  Core reset, asynchronous, active low
``aresetn``        in   1             South  AXI reset, asynchronous, active low
``flow_valid``     in   1      clk    West   Beat valid
``flow_ready``     out  1      clk    West   Beat ready
``flow_data``      in   72     clk    West   Beat (section 2.1)
``out_valid``      out  1      clk    East   Vector valid
``out_ready``      in   1      clk    East   Vector ready
``out_data``       out  34     clk    East   Vector and flags (section 3.1)
``s_axi_awvalid``  in   1      aclk   South  Write address valid
``s_axi_awready``  out  1      aclk   South  Write address ready
``s_axi_awaddr``   in   12     aclk   South  Write byte address, bits [1:0]
                                             ignored
``s_axi_wvalid``   in   1      aclk   South  Write data valid
``s_axi_wready``   out  1      aclk   South  Write data ready
``s_axi_wdata``    in   32     aclk   South  Write data
``s_axi_wstrb``    in   4      aclk   South  Byte enables, honored
``s_axi_bvalid``   out  1      aclk   South  Write response valid
``s_axi_bready``   in   1      aclk   South  Write response ready
``s_axi_bresp``    out  2      aclk   South  Always OKAY (00)
``s_axi_arvalid``  in   1      aclk   South  Read address valid
``s_axi_arready``  out  1      aclk   South  Read address ready
``s_axi_araddr``   in   12     aclk   South  Read byte address, bits [1:0] ignored
``s_axi_rvalid``   out  1      aclk   South  Read data valid
``s_axi_rready``   in   1      aclk   South  Read data ready
``s_axi_rdata``    out  32     aclk   South  Read data
``s_axi_rresp``    out  2      aclk   South  Always OKAY (00)
``scan_en``        in   1             South  Scan shift enable and clock-gate test
                                             enable, 0 in mission mode
``scan_in``        in   16            South  Chain inputs (0 to 14 on ``clk``, 15
                                             on ``aclk``)
``scan_out``       out  16            South  Chain outputs, same order
=================  ===  =====  =====  =====  =====================================

Every rising edge of ``aclk`` is a rising edge of ``clk`` at the ports. The
scan chains are stitched in the layout, and in the RTL ``scan_out`` is tied
to 0 and ``scan_in`` is unused.


2 Flow input stream
===================

2.1 Beat format
---------------

A beat carries the backward vector of input row r and the forward vector and
luma of row y = r - 7 at the same column x. Its fields are given below.

==========  =====  ==============================================  =========
Bits        Width  Field                                           Used when
==========  =====  ==============================================  =========
[71:56]     16     Backward u of row r, signed, 1/16 pixel         r < H
[55:40]     16     Backward v of row r, signed, 1/16 pixel         r < H
[39:24]     16     Forward u of row r - 7, signed, 1/16 pixel      r >= 7
[23:8]      16     Forward v of row r - 7, signed, 1/16 pixel      r >= 7
[7:0]       8      Luma of row r - 7, unsigned                     r >= 7
==========  =====  ==============================================  =========

Fields that are not used are ignored and may hold any value.

2.2 Order
---------

A stripe of W columns and H rows takes exactly (H + 7) x W beats, in rows
r = 0 to H + 6, each in columns x = 0 to W - 1. Beats carry no position and no
start-of-stripe mark, so the block counts them from the start of each stripe.

2.3 Handshake
-------------

A beat is transferred on a rising edge of ``clk`` at which ``flow_valid`` and
``flow_ready`` are both high. Once the source raises ``flow_valid`` it keeps
it high, with ``flow_data`` stable, until the transfer. A core reset is the
only exception (section 8.2).

``flow_ready`` comes from registers only and does not depend on
``flow_valid``.
Beats enter a two-entry input buffer, so ``flow_ready`` can stay high in
consecutive cycles and a beat can be accepted on every edge while the buffer
has room. The pipeline takes at most one beat every two cycles from the
buffer, which bounds the long-run rate. ``flow_ready`` is low in the
following cases:

* while no stripe is running,
* from the acceptance of the stripe's last beat until the next stripe starts,
* while the input buffer is full, which happens when beats arrive faster
  than the pipeline takes them, while the block issues padding tokens
  (specification, section 5.2), and while output back-pressure stops the
  pipeline (section 6.3),
* while the core reset is active.

A stripe's first beat can be accepted on the second ``clk`` edge after the
core takes the start (section 6.4). Beats offered before that wait, and are
taken as the first beats of the stripe. While a stripe runs and the sink is
ready, a source that offers one beat every 16 cycles or slower has every beat
accepted on the edge at which it is first offered.


3 Refined output stream
=======================

3.1 Vector format
-----------------

Each output transfer carries one refined vector. Its fields are given below.

=========  =====  ==============================================================
Bits       Width  Field
=========  =====  ==============================================================
[33:18]    16     u, signed, 1/16 pixel
[17:2]     16     v, signed, 1/16 pixel
[1]        1      ``occluded``: the center's own check flag
[0]        1      ``unfilled``: every weight of the window was zero, and u, v
                  are the center's forward vector
=========  =====  ==============================================================

3.2 Order and handshake
-----------------------

A stripe gives H x W vectors in raster order of their centers, row 0 first.
A vector is transferred on a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it stays high with
``out_data`` stable until the transfer. ``out_valid`` does not depend on
``out_ready`` in the same cycle. The sink may hold ``out_ready`` low for any
time, and nothing is lost.

The stripe ends when its last vector is transferred. ``out_valid`` is low
while the core reset is active.

3.3 Rate and latency
--------------------

In steady state the block gives one vector every 32 / LANES cycles with the
source always valid and the sink always ready. The latency of each vector at a
low input rate is given in the specification, section 5.3.


4 AXI4-Lite
===========

4.1 Write transfers
-------------------

A write is accepted when both its address and its data are valid.
``s_axi_awready`` and ``s_axi_wready`` are one registered signal. At an
``aclk`` edge at which ``s_axi_awvalid`` and ``s_axi_wvalid`` are both seen
high, no write response is left waiting (``s_axi_bvalid`` high with
``s_axi_bready`` low), and the ready is low, the ready rises for one cycle.
The address and data are taken together on the next ``aclk`` edge.
``s_axi_bvalid`` is high from the accepting edge on and stays high until
``s_axi_bready``. At most one write is in flight, and a new write
can be accepted at most every second ``aclk`` cycle.

The master keeps each valid high until its ready, as AXI4 requires. A master
that sends address and data in different cycles is served once both are
valid.

4.2 Read transfers
------------------

At an ``aclk`` edge at which ``s_axi_arvalid`` is seen high, no read data is
left waiting (``s_axi_rvalid`` high with ``s_axi_rready`` low), and
``s_axi_arready`` is low, ``s_axi_arready`` rises for one cycle. The address
is taken on the next ``aclk`` edge. ``s_axi_rvalid`` is high from the
accepting edge on, with the data, which stay stable until ``s_axi_rready``. At most one read is in flight, and a new read can be
accepted at most every second ``aclk`` cycle. Reads have no side effects.

The read data are the register values as they stand just before the edge
that accepts the read, so a write accepted on the same edge is not seen.
STATUS.BUSY is the core's state as sampled on the ``aclk`` edge before.

4.3 Addresses and strobes
-------------------------

Addresses are byte addresses in a 4 KB space, and bits [1:0] are ignored.
Every register is 32 bits wide. ``s_axi_wstrb`` is honored byte by byte, and
a field or a command bit in a byte whose strobe is low is not written.
Addresses without a register read 0 and ignore writes. Every response is
OKAY.


5 Registers
===========

5.1 Register map
----------------

All registers of the base map are in the ``aclk`` domain. The two registers
of the ECO 2 revision at 0x040 and 0x044 are core registers in the ``clk``
domain, read through the ``aclk`` read-data flops (section 5.7). The map is
given below. Unused bits read 0 and ignore writes.

=============  ===============  ============  ==================================
Offset         Name             Reset         Contents
=============  ===============  ============  ==================================
0x000          CTRL             0x0000_0000   START, PARITY_INJECT
0x004          STATUS           0x0000_0000   BUSY, DONE, PARITY_ERROR,
                                              START_PENDING
0x008          SIZE             0x000F_00FF   WIDTH_M1, HEIGHT_M1
0x00C          THRESH           0x0080_0003   ALPHA, BETA
0x020..0x03C   WEIGHT0..7       Table below   Weight table, four entries each
0x040          (free)           0x0000_0000   Reads 0 (OCC_COUNT in ECO 2)
0x044          (free)           0x0000_0000   Reads 0 (OCC_LAST in ECO 2)
Others         (free)           0x0000_0000   Reads 0
=============  ===============  ============  ==================================

STATUS.BUSY follows the core and reads 1 after an AXI reset if a stripe is
running.

5.2 CTRL (0x000)
----------------

The fields of CTRL are given below.

======  ===============  ======  =====  ========================================
Bits    Field            Access  Reset  Description
======  ===============  ======  =====  ========================================
[0]     START            W1S     0      Writing 1 sets STATUS.START_PENDING.
                                        Writing 0 has no effect. Reads 0.
[1]     PARITY_INJECT    RW      0      Copied at the take. While set in the
                                        copy, forward words are written with
                                        inverted parity.
[31:2]  (reserved)       RO      0
======  ===============  ======  =====  ========================================

One write of 0x0000_0003 starts a stripe with parity injection, since the
pending start is taken after the write has updated PARITY_INJECT.

5.3 STATUS (0x004)
------------------

The fields of STATUS are given below.

======  ===============  ======  =====  ========================================
Bits    Field            Access  Reset  Description
======  ===============  ======  =====  ========================================
[0]     BUSY             RO      0      A stripe is running (live from the
                                        core, sampled on ``aclk``).
[1]     DONE             W1C     0      Set when a stripe ends. Cleared by
                                        writing 1, and by the take of the next
                                        stripe.
[2]     PARITY_ERROR     W1C     0      Set when a stored tap inside the
                                        stripe fails parity. Cleared by
                                        writing 1.
[3]     START_PENDING    RO      0      A START is waiting to be taken.
[31:4]  (reserved)       RO      0
======  ===============  ======  =====  ========================================

BUSY rises and START_PENDING falls on the same ``aclk`` edge when a start is
taken. BUSY falls and DONE rises on the same ``aclk`` edge when a stripe ends,
unless a take is seen on that edge too (section 7).

5.4 SIZE (0x008)
----------------

The fields of SIZE are given below. Every value of each field is legal.

========  ===========  ======  =====  ==========================================
Bits      Field        Access  Reset  Description
========  ===========  ======  =====  ==========================================
[7:0]     WIDTH_M1     RW      0xFF   W - 1, so W = 1 to 256
[15:8]    (reserved)   RO      0
[27:16]   HEIGHT_M1    RW      0x00F  H - 1, so H = 1 to 4,096
[31:28]   (reserved)   RO      0
========  ===========  ======  =====  ==========================================

5.5 THRESH (0x00C)
------------------

The fields of THRESH are given below. Their use is given in the
specification, section 2.4.

========  ===========  ======  ======  =========================================
Bits      Field        Access  Reset   Description
========  ===========  ======  ======  =========================================
[7:0]     ALPHA        RW      0x03    Fraction of the magnitudes, in 1/256
[15:8]    (reserved)   RO      0
[31:16]   BETA         RW      0x0080  Offset, in (1/16 pixel)^2
========  ===========  ======  ======  =========================================

5.6 WEIGHT0 to WEIGHT7 (0x020 to 0x03C)
---------------------------------------

WEIGHTn holds the 6-bit table entries 4n to 4n + 3, indexed by the luma
difference shifted right by three (specification, section 2.6). The fields
are given below.

========  ===============  ======  =============================================
Bits      Field            Access  Reset
========  ===============  ======  =============================================
[5:0]     Entry 4n         RW      63 - 2 (4n)
[13:8]    Entry 4n + 1     RW      63 - 2 (4n + 1)
[21:16]   Entry 4n + 2     RW      63 - 2 (4n + 2)
[29:24]   Entry 4n + 3     RW      63 - 2 (4n + 3)
others    (reserved)       RO      0
========  ===============  ======  =============================================

The reset value of each word is given below.

========  ======  ===========
Register  Offset  Reset
========  ======  ===========
WEIGHT0   0x020   0x393B_3D3F
WEIGHT1   0x024   0x3133_3537
WEIGHT2   0x028   0x292B_2D2F
WEIGHT3   0x02C   0x2123_2527
WEIGHT4   0x030   0x191B_1D1F
WEIGHT5   0x034   0x1113_1517
WEIGHT6   0x038   0x090B_0D0F
WEIGHT7   0x03C   0x0103_0507
========  ======  ===========

5.7 Registers of the ECO 2 revision
-----------------------------------

Revision ``snare_ofr_eco2`` adds the two read-only registers below. Their
rules are given in the specification, section 10.2. Writes to them are
ignored and bits [31:16] read 0.

======  ==========  ======  =====  =============================================
Offset  Name        Access  Reset  Description
======  ==========  ======  =====  =============================================
0x040   OCC_COUNT   RO      0      Occluded vectors of the running stripe,
                                   cleared at the take, saturating at 65,535
0x044   OCC_LAST    RO      0      Final OCC_COUNT of the last completed
                                   stripe, held until the next stripe ends
======  ==========  ======  =====  =============================================

Both reset with ``rst_n`` and keep their values through ``aresetn`` alone.


6 Operation
===========

6.1 One stripe
--------------

A stripe is run as follows.

1. Write SIZE, THRESH, the WEIGHT registers and CTRL.PARITY_INJECT as needed.
2. Write 1 to CTRL.START. START_PENDING rises, and falls with BUSY rising
   when the core takes the start.
3. Stream the stripe's (H + 7) x W beats and accept its H x W vectors.
4. DONE rises, with BUSY falling, after the last vector has been accepted.

6.2 Stripes back to back
------------------------

START may be written while a stripe runs. It stays pending and is taken as
soon as the running stripe has ended, with the register values of that moment.
To change the configuration for the stripe after the next one, software waits
until START_PENDING reads 0, which shows that the queued stripe has been
taken. With a start queued, DONE may be cleared by the take before it can be
read, so back-to-back software follows BUSY and START_PENDING instead.

The flow engine may offer the next stripe's beats at any time. ``flow_ready``
stays low from the last beat of one stripe until the next stripe has been
taken, so no beat of the next stripe enters early.

6.3 Back-pressure
-----------------

When the sink holds ``out_ready`` low while the source streams, the output
register holds its vector, finished lanes keep their results, and the staging
register waits for a free lane. The front pipeline then stops, the input
buffer fills, and ``flow_ready`` falls once it holds two beats. Beats already
accepted are kept, and the stream resumes when ``out_ready`` rises. No beat
or vector is lost or repeated.

6.4 Start and end timing
------------------------

The timing of a start and of a stripe end is given below. Edges are counted
in ``clk`` cycles. Edge a is the ``aclk`` edge that accepts the START write,
with the core idle and out of reset, and edge m is the ``clk`` edge that
accepts the stripe's last vector.

==============================================================  =================
Event                                                           Edge
==============================================================  =================
START write accepted, START_PENDING set                         a
Core takes the start: configuration copied, BUSY set in the     a + 1
core
``stripe_start`` (internal) high                                Cycle after a + 1
START_PENDING cleared, BUSY sampled as 1, DONE cleared          a + 2
First beat of the stripe can be accepted                        a + 3
First read that returns START_PENDING 0 and BUSY 1              Accepted at a + 4
Last vector accepted, BUSY falls in the core                    m
A START that was pending is taken                               m + 1
DONE set and BUSY sampled as 0, with no START pending           First ``aclk``
                                                                edge after m
First read that returns DONE 1 and BUSY 0, with no START        Second ``aclk``
pending                                                         edge after m
==============================================================  =================

After a take at m + 1, START_PENDING is cleared and BUSY is sampled as 1 on
the first ``aclk`` edge after m + 1, and the first beat of the new stripe can
be accepted at m + 3.


7 Requests that meet
====================

7.1 Stripe control
------------------

The outcome of each case in which a start meets another request is given
below. Edges are counted as in section 6.4.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - START while no stripe runs and the core is out of reset
     - Taken on the next ``clk`` edge. START_PENDING falls and BUSY rises on
       the next ``aclk`` edge, so a read accepted on the second ``aclk`` edge
       after the write, or later, shows them. Every read issued after the
       write response does (section 6.4).
   * - START while a stripe runs, including its padding rows
     - Stays pending. Taken once the stripe's last vector has been accepted.
       The running stripe is not affected.
   * - START in the cycle in which the stripe ends (its DONE cycle)
     - Stays pending and is taken, as for a running stripe.
   * - START while START_PENDING reads 1
     - Merges with the pending start. One stripe is run.
   * - START accepted on the edge of the core's take
     - Merges with the start being taken, and one stripe runs. The take's
       edge is an ``aclk`` edge only when a pending START is taken at m + 1.
   * - START accepted on the ``aclk`` edge on which START_PENDING falls, by a
       take or by a core-reset cancel
     - Stays pending, because it is the later request. After a take it starts
       another stripe. After a cancel it is taken once the core reset ends.
   * - START written close to the take of a pending START
     - Merged or queued, by the two rows above. Software cannot tell these
       edges apart, so the outcome is free.
   * - A stripe ends with a start pending
     - DONE is set and then cleared by the take. Whether DONE reads 1 in
       between is free. When the end and the take are seen on the same edge,
       the take wins and DONE stays 0.
   * - START accepted at or after the 4th ``aclk`` edge after ``rst_n``
       falls, while ``rst_n`` is low
     - Stays pending through the reset. Taken on the 7th ``clk`` edge after
       ``rst_n`` rises (section 8.1).
   * - START accepted on the 1st to 3rd ``aclk`` edge after ``rst_n`` falls
     - Either cancelled, or kept and taken after the reset. The order is
       free. With the core idle, the START can also be taken on the 2nd to
       4th ``clk`` edge, before the reset acts, and aborted with the stripe,
       which clears DONE. After the reset, and before the flow engine sends
       the new stripe, software reads STATUS and writes START again only if
       START_PENDING and BUSY both read 0.
   * - START pending when ``rst_n`` falls
     - Cancelled. START_PENDING falls.
   * - START while ``aresetn`` is active
     - Not accepted. ``s_axi_awready`` is low.

7.2 Register file
-----------------

The outcome of each case in which accesses or events meet on the register
file is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration write (SIZE, THRESH, WEIGHTn, PARITY_INJECT) during a
       stripe
     - Changes the register file only. The running stripe keeps its copy. The
       next take copies the new value.
   * - Configuration write accepted on the edge of the take
     - Not copied, because the take copies the register values from before
       its edge. That edge is an ``aclk`` edge only for the take of a pending
       START, so a write accepted while a queued START_PENDING reads 1 may be
       copied or not, and the order is free. A write accepted after
       START_PENDING has fallen is used by the stripe after.
   * - Read and write of the same register accepted in the same cycle
     - The read returns the value from before the write.
   * - Read and write of different registers in the same cycle
     - Independent.
   * - Write of 1 to DONE on the edge on which a stripe end is seen
     - The end wins. DONE stays 1.
   * - Write of 1 to PARITY_ERROR on the edge on which a parity event is
       seen
     - The event wins. PARITY_ERROR stays 1.
   * - Stripe end or parity event while ``aresetn`` is active
     - Not recorded. BUSY still shows the live state after the reset. An
       event seen up to the 5th ``aclk`` edge after ``aresetn`` rises is not
       recorded, and one seen from the 6th on is.
   * - Read in the cycle in which STATUS changes
     - Returns the value from before the change.

7.3 Arrays
----------

Two requests can meet on a macro only if a read and a write of it fall in the
same cycle. The outcome is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Backward-array read by the check and write by the line buffer on one
       macro
     - Never meet. Tokens enter at most every second cycle on one phase, so
       any two tokens are an even number of stages apart, while the read and
       the write are placed an odd number of stages apart. Neither waits.
   * - Forward and luma read and write of one column
     - Never meet, by the same rule (read at stage 6, write at stage 9). The
       read of row y - 4 comes first.
   * - Target in row r at or before column x whose word is not yet written
     - Taken from the assembly register, never from the macro.

7.4 Streams
-----------

The outcome of each case in which the streams meet is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Output back-pressure while the input streams
     - The pipeline stops, and ``flow_ready`` falls once the input buffer is
       full (section 6.3). Nothing is lost.
   * - Beats offered while no stripe runs
     - Not accepted. They wait for the next stripe.
   * - Beats offered after the stripe's last beat
     - Not accepted until the next stripe has been taken.


8 Resets
========

8.1 Lengths and latencies
-------------------------

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``aresetn`` for
at least 4 ``aclk`` cycles, with both clocks running. ``rst_n`` must stay
high for at least 4 ``clk`` cycles between two core resets. The latencies seen at
the ports are given below. Edges are counted in the reset's own clock from
the change at the pin, and the first edge after the change is edge 1.

=====================================================  ========================
Event                                                  Edge
=====================================================  ========================
``aresetn`` falls: ``s_axi_bvalid`` and               Within 300 ps of the
``s_axi_rvalid`` low                                   fall, while ``aresetn``
                                                       is low
AXI reset copies assert                                3rd ``aclk`` edge
Every ready low, so no transfer is made                From the 4th ``aclk``
                                                       edge on
``aresetn`` rises: AXI reset copies release            5th ``aclk`` edge
``s_axi_awready`` and ``s_axi_arready`` high for a     After the 6th ``aclk``
transfer held from the release                         edge
That transfer accepted                                 7th ``aclk`` edge
``rst_n`` falls: core reset copies assert              4th ``clk`` edge
``flow_ready`` and ``out_valid`` low, so no beat or    From the 5th ``clk``
vector is transferred                                  edge on
``rst_n`` rises: core reset copies release             6th ``clk`` edge
A pending START taken                                  7th ``clk`` edge
``flow_ready`` high, first beat of that stripe         9th ``clk`` edge
accepted
=====================================================  ========================

These latencies were measured on the RTL, and the testbench's reset watch
checks the port figures in every run that applies a reset. The fall of the
two valids is asynchronous, through the clear of the AXI synchronizer's
flop, two gates and the output buffer, and comes within 300 ps of the fall
of ``aresetn`` at every corner. Sign-off leaves clear-to-output arcs
disabled and does not time it; ``make reset-valid-report`` times it with
those arcs enabled on each revision's final extraction. A master may hold a
valid high across the release of ``aresetn``, and the transfer is then
accepted on the 7th ``aclk`` edge.

8.2 Outcomes
------------

The outcome of each reset, alone and together, is given below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The running stripe is aborted, every pipeline and lane is emptied, and
       BUSY falls. ``flow_ready`` and ``out_valid`` are low while the reset is
       active. Beats accepted between the fall of ``rst_n`` and the ports
       going idle belong to the aborted stripe and are dropped. The AXI port
       keeps working. The registers keep their values, except that a pending
       START is cancelled (section 7.1). DONE and PARITY_ERROR are not set by
       the reset. DONE may or may not be set for a stripe whose last vector
       is accepted on the 1st to 4th ``clk`` edge after ``rst_n`` falls; the
       outcome is free. After the reset, ``flow_ready`` stays low until a
       start is taken.
   * - ``aresetn`` alone
     - Every register returns to its reset value, with START_PENDING, DONE
       and PARITY_ERROR cleared. A transfer in flight is abandoned, and the
       master is reset with the slave. The running stripe continues on its
       copy, and both streams keep running. A stripe end during the reset is
       not recorded. A START pending when ``aresetn`` falls is taken if the
       core takes it by the 3rd ``aclk`` edge, and cleared otherwise; the
       outcome is free. After an AXI reset with a START queued, software
       resets the core before it starts the next stripe.
   * - Both
     - Both outcomes apply. The resets may be released in either order. A
       START accepted after ``aresetn`` is released while ``rst_n`` is still
       low, and at or after the 4th ``aclk`` edge after ``rst_n`` fell, stays
       pending and is taken after the core reset.

Because beats carry no start-of-stripe mark, the flow engine and the DMA
writer must drop the rest of an aborted stripe before software writes START
again. *Snare-OFR integration notes* states this rule for the top.
