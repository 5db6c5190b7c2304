.. ----------------------------------------------------------------------------
.. trial_synthesis.rst
.. Trial synthesis and the choice of LANES
.. ----------------------------------------------------------------------------

=======================================
Trial synthesis and the choice of LANES
=======================================

1 First synthesis
=================

The first synthesis ran ORFS at the WC corner on the full RTL (commit
b6ae315 with the flow of 47f35a4's parent), with every module of more than
1,000 cells keeping its boundary. The counts, without taps, were as follows.

=====  ======  ======  =====================
LANES  cells   flops   cell area (um2)
=====  ======  ======  =====================
4      57,683  8,891   7,867
5      63,346  10,033  8,641
6      68,418  11,174  9,364
=====  ======  ======  =====================

The trial placement of the 5-lane netlist (``build/snare_ofr``, 8 threads)
reported a worst setup slack of -191.7 ps at SS with 1.5 to 1.9 ns slews on
nets of 1 to 2 fF inside the occlusion check's carry-save trees. The
global-route estimate gave the same paths at -439.9 ps. The congestion report
of the same run named the cause:

.. code-block:: text

   [WARNING GRT-0281] Net u_occlusion_check/_2217_ has a large fanout of 5312 terminals.
   driver u_occlusion_check/_5140_ TIELOx1_ASAP7_75t_L L

Each carry-save tree kept its boundary, so synthesis could not propagate the
constant rows that the squarers and the threshold sum feed it. About 13,600
cells computed on tied-low inputs, and one TIELO cell drove all 5,312 of
them, which no buffering can repair.

2 Fix
=====

Only the ``vote_sum`` modules keep their boundary now
(``SYNTH_MINIMUM_KEEP_SIZE`` in ``flow/config.mk``), since ECO 1 rewires their
7-bit centre port. ``flow/scripts/check_synth.tcl`` confirms that all eleven
copies survive with that port.

=====  ======  ======  =====================
LANES  cells   flops   cell area (um2)
=====  ======  ======  =====================
4      45,256  8,866   6,455
5      49,749  10,008  7,159
6      54,396  11,149  7,874
=====  ======  ======  =====================

These are the flattened counts of ``make synth`` at commit 47f35a4 for
LANES = 5, and of the same ORFS configuration with ``LANES=4`` and
``LANES=6`` on make's command line.

3 Choice of LANES
=================

Placement adds repair buffers, so the placed count lies above these figures
(``runs/first_placement.rst``). Four lanes come nearest 48,000 placed cells,
but their steady-state rate of 8.0 cycles a vector leaves under 4% against the
8.3 cycles that the camera pipe needs, and a 32-row stripe then averages about
8.35 cycles (review finding R3). Four lanes therefore do not keep the
throughput margin, and LANES is 5, which gives 6.40 cycles a vector in
``+test=workload``. The plan's cell estimates were low by about a third for
the occlusion check and the window unit, so no lane count reaches 48,000
placed cells with margin.
