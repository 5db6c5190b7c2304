.. ----------------------------------------------------------------------------
.. clock_gates.rst
.. Clock-gate clock-pin slew: run record
.. ----------------------------------------------------------------------------

====================================
Clock-gate clock pins: run record
====================================

The specification holds every clock pin to 60 ps of slew at TT, clock gates
included. In run S6 the finish stage's report named one clock gate over
that limit, and nothing failed, since the report was not a check and the
own clock-tree check judged registers and SRAMs only:

.. code-block:: text

   FINISH clock-pin slew at typical (extracted) worst  84.8 ps at u_window_unit.u_gate_hold.u_icg, 1 of 10531 pins over 60 ps

1 Cause
=======

The tree builder puts the 53 clock gates on its macro tree, in clusters of
up to four gates within 168 um, and its latency balancer then hangs delay
buffers on the same leaves. In S6's tree database the gate's leaf had three
pins:

.. code-block:: text

   CLK net clknet_leaf_3_clk
   driver clkbuf_leaf_3_clk                  Y    (208.91, 73.03)
   load   delaybuf_18_clk                    A    (213.50, 73.58)
   load   u_window_unit.u_gate_hold.u_icg    CLK  (132.46, 92.72)   96.1 um from its driver

The leaf split of the tree stage skipped every net with a load other than a
clock pin (here the delay buffer), and its leaf-driver placement needed two
sinks, so the 96 um wire stayed. On S6's final extraction the net had
26.2 fF and 2.28 kOhm. The gates next in line were at 40 and 32 um from
their drivers and read 39.3 and 28.2 ps at TT, so only the one gate was
over the limit.

2 Fix
=====

- The tree stage gives a gate more than 50 um from the driver of a shared
  leaf a copy of that driver at its clock pin, fed from the leaf, so the long
  wire ends at a buffer input. The leaf-driver placement takes single-sink
  leaves too, and leaves a driver that also feeds tree buffers in place. SRAM
  clock buffers do not join a gate's copy net.
- ``report_clock_pin_slew`` reports registers, SRAMs and clock gates apart,
  and the tree stage prints the worst pin of each kind at SS after its
  repair, and at TT on the estimate of ``make cts``.
- The own clock-tree check (``signoff/checks/clock_tree.tcl``) judges the
  clock pins of registers, SRAMs and clock gates against 60 ps at TT on the
  final extraction, by kind. On S6's final database it fails, naming
  ``u_window_unit.u_gate_hold.u_icg/CLK`` at 84.8 ps. It also fails on a
  damaged copy in which the gate ``u_axi_regs.u_file_gate.u_icg`` is moved
  to a leaf 217 um away (case ``clock_tree_gate`` of
  ``tests/checks/run_bad_inputs.sh``, 337.2 ps).

Trial C10 gave a copy to every gate over 22 um from its driver. Each copy
makes its gate's registers about one buffer later, and at global route the
port registers stood 39.9 ps from the mean register arrival at SS, against
27.8 ps in S6 and the 45.5 ps that sign-off allows after routing. The bound
is 50 um for that reason. With it, trial C11 on the spare placement P9 gave
30.7 ps at global route, and the tree stage's figures matched S6's.

3 Before and after
==================

The worst clock-pin slew of each kind is given below. The tree figures are
estimates from placement at TT, and the final ones come from the own
clock-tree check on the final extraction at TT.

==========================  =========  =========  ===========  ============  ============
Pin kind                    S6, tree   S7, tree   S6, final    S7b, final    S8, final
==========================  =========  =========  ===========  ============  ============
Register                    30.5 ps    30.5 ps    31.0 ps      33.5 ps       33.3 ps
SRAM                        42.3 ps    42.3 ps    43.1 ps      43.1 ps       43.1 ps
Clock gate                  55.6 ps    30.5 ps    84.8 ps      35.4 ps       35.3 ps
==========================  =========  =========  ===========  ============  ============

In run S8 the own check on each revision's final extraction at TT gave
32.7, 43.1 and 35.5 ps (ECO 1) and 33.9, 43.1 and 35.9 ps (ECO 2) for the
three kinds, all under 60 ps.

4 Not run
=========

- C10 and C11 were not routed. The routed figures are those of run S7b,
  which continued S7 from its detailed route (``closure.rst``, section 12),
  and of run S8 (section 13 there).
- Register leaves that carry one of the tree builder's dummy load cells
  are not split either. In S6, 707 of 957 register and gate leaves had one,
  and lane leaves of 17 to 21 sinks stayed, against the 16-sink rule of
  section 7.6. Their clock pins met 60 ps at TT, and they were left.
- The flow's ``report_clock_pin_slew`` counts the spare flops, whose CLK is
  tied low, as register pins (10,583 pins in C11 and S7 against 10,469
  registers). Their slew is that of a tie net. The own check and sign-off
  count only pins that a clock reaches.
