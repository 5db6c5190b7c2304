.. ----------------------------------------------------------------------------
.. eco1_endpoints.rst
.. Endpoints that ECO 1 no longer times
.. ----------------------------------------------------------------------------

====================================
Endpoints that ECO 1 no longer times
====================================

1 Result
========

Sign-off's ``constrained`` check counts 43,588 timed endpoints on
``snare_ofr`` (run S6) and 43,566 on ``snare_ofr_eco1`` (run S6e1). Both
figures are exactly twice the timed endpoints that
``flow/scripts/report_endpoints.tcl`` lists in ``func`` at SS on the same
databases (21,794 and 21,783), so the 22 are 11 endpoints counted twice.
How sign-off forms its figure was not read.

The 11 endpoints are the D pins of carry bit 2 of the carry-save registers
behind the eleven ``vote_sum`` copies (ten engines and the window unit's
total). ECO 1 times no endpoint that the base does not time. The endpoints
are listed below with their base slack at SS in ``func``.

=================================================================  =====  ================  ===============  =======
Endpoint                                                           Count  Setup, base (ps)  Hold, base (ps)  Verdict
=================================================================  =====  ================  ===============  =======
``g_lane[0..4].u_median_lane.u_engine_u.zero_carry[2]$_DFF_P_/D``  5      +215.1 to +293.8  +66.0 to +153.7  correct
``g_lane[0..4].u_median_lane.u_engine_v.zero_carry[2]$_DFF_P_/D``  5      +167.2 to +309.3  +63.8 to +125.4  correct
``u_window_unit.total_carry[2]$_DFF_P_/D``                         1      +279.9            +91.7            correct
=================================================================  =====  ================  ===============  =======

In ECO 1 each of these D pins holds a constant 0, so the timer does not
treat it as an endpoint. The registers stay in place, with the same clock,
scan enable, scan input and output nets as in the base (compared in both
final netlists), and their SI pins are still timed (for example +793.7 ps
setup and +41.1 ps hold in ``func`` on
``g_lane[0].u_median_lane.u_engine_u.zero_carry[2]``, against +793.8 and
+41.1 ps in the base). The
patched RTL's synthesis keeps the same eleven flops, so the database and
its ``files.synth`` agree.

2 Cause
=======

In ``rtl/vote_sum.sv`` the centre operand enters the tree last
(``level0[24]`` to ``level1[16]`` to ``level2[11]``) and at each step meets
carry words whose bit 0 is 0. Carried down to the last level, this gives
the following for carry bit 2.

::

    carry[2] = level6[0][1] & level5[0][0] & centre[0]

Synthesis builds that term as one AND3 cell (``_1071_``, whose output is
``vote_carry[2]`` in the engines) in every copy. ``eco/eco1.patch`` drives
the centre port with {w(12), 1'b0} instead of {1'b0, w(12)}, so
``centre[0]`` is 0 and ``carry[2]`` is 0 for every input. ``eco/eco1.tcl``
makes the same change on the database when it moves the loads of
``centre[0]`` to a tie-low cell, as in this line of the S6e1 session's log.

::

    ECO1 g_lane[2].u_median_lane.u_engine_u.u_vote_sum centre[0] g_lane\[2\].u_median_lane.u_engine_u.u_vote_sum/_1071_/A to tie g_lane\[2\].u_median_lane.u_engine_u.u_vote_sum/_0654__26964

The timer propagates the constant through ``_1071_`` to the register. The
loss follows from the patch's function in all eleven cases and is not a
defect.

A bit-exact model of the tree (the same operand order and levels) was run
on 200,000 random operand sets for each revision. Carry bits 0, 1 and 10
were never 1 with the base's centre port, and bits 0, 1, 2 and 10 never
with ECO 1's. Sum bit 10 was never 1 in either. The timer finds exactly
these D pins constant on the two databases. The model is a cross-check,
not a proof, and the term above is derived from the RTL.

3 How the lists were made
=========================

Each list is one session of ``flow/scripts/report_endpoints.tcl``, which
loads a database through ``signoff/checks/load_corner.tcl`` with the
constraints in ``constraints/``, as the project's timing checks do, at SS
with the slow SPEF. It prints every endpoint that OpenSTA holds
(``sta::endpoints``) with its setup and hold slack, marked ``timed`` when
either is finite, and then every register data pin and output port that is
not an endpoint, with its logic value. It stops with an error when nothing
is timed, which it did on a constraints folder with an empty ``func.sdc``.
A session and the comparison are run as follows.

::

    PROJECT_ROOT=$PWD CHECK_ODB=build/snare_ofr_eco1/6_final.odb \
        CHECK_SPEF=build/snare_ofr_eco1/6_final_slow.spef \
        CHECK_MODE=func CHECK_CORNER=slow \
        openroad -exit -no_splash -threads 2 flow/scripts/report_endpoints.tcl > eco1_func.log
    grep '^ENDPOINT .* timed ' eco1_func.log | awk '{print $NF}' > eco1_func.timed
    comm -3 base_func.timed eco1_func.timed

``CHECK_RELEASE_SCAN_EN=1`` releases ``scan_en`` in ``shift``, as
``signoff/checks/flat_timing.tcl`` does. The sessions ran on S6's final
databases and slow SPEF of both revisions, at two threads. Their summary
lines are given below.

========  ===================  =========  ======  =======  ======================
Revision  Mode                 Endpoints  Timed   Untimed  Timed in the base only
========  ===================  =========  ======  =======  ======================
base      ``func``             22,618     21,794  824      --
ECO 1     ``func``             22,600     21,783  817      11 (section 1)
base      ``shift``            22,618     528     22,090   --
ECO 1     ``shift``            22,600     528     22,072   0
base      ``shift``, released  22,618     21,794  824      --
ECO 1     ``shift``, released  22,600     21,783  817      the same 11
========  ===================  =========  ======  =======  ======================

With ``scan_en`` held at 1, OpenSTA passes no edge through a clock gate,
so ``shift`` times only 528 endpoints, and those are the same in both
revisions. The other differences between the lists are untimed pins, which
OpenSTA holds as endpoints because they drive nothing or a constant cuts
their arcs. They are given below.

=====================================================================  =====  ===============================================
Untimed endpoint                                                       Count  Reason
=====================================================================  =====  ===============================================
``_0729_/A1``, ``_0729_/A2``, ``_0733_/A2`` of each copy               33     base only, behind the tie-low of ``centre[6]``
``_1071_/B``, ``_1071_/C`` of each copy                                22     ECO 1 only, behind the tie-low of ``centre[0]``
``place17089``, ``place17681``, ``place17683``, ``place17793``, pin Y  4      ECO 1 only, buffers without loads (section 4)
=====================================================================  =====  ===============================================

4 Buffers left without loads
============================

Four BUFx2 cells in the ``vote_sum`` copies of ``g_lane[0]`` (v engine),
``g_lane[2]`` (u engine, two) and ``g_lane[3]`` (v engine) drive nothing in
ECO 1. In the base each buffers one branch of a centre weight bit.
``eco/eco1.tcl`` moves every load of bit k to the net of bit k-1 whose
driver is nearest, so all loads can go to the unbuffered net, and it
removes only the tie-low cells that it frees. Its log lists every net of
bit k-1 rather than the one chosen, so the step does not show this. The
buffers affect no endpoint and no function, but their inputs still load
the weight bit nets.

``eco/eco1.tcl`` now sweeps the buffers left without loads on each weight
bit, after the tie cells are removed. The edit step alone (no placement,
routing or sign-off) was run with and without the sweep on S6's base
database. Both gave 341 pins moved, 22 tie cells reused and 33 removed, as
the S6 session did. Without the sweep the four buffers are left without
loads, and with it they are removed, so ECO 1 removes 37 cells instead of
33 on that database.

On the base with spare cells of run S8 (``closure.rst``, section 13) the
sweep removed three buffers (``place17089``, ``place17681`` and
``place17683``) and 33 tie cells, 36 cells in all. Sign-off's [frozen]
check then failed on placement, since ``signoff/snare_ofr_eco1.toml``
allowed only the tie cells to be removed:

.. code-block:: text

   fail placement: 3 changes: g_lane[0].u_median_lane.u_engine_v.u_vote_sum.place17089 (removed),
        g_lane[2].u_median_lane.u_engine_u.u_vote_sum.place17681 (removed),
        g_lane[2].u_median_lane.u_engine_u.u_vote_sum.place17683 (removed)

The configuration now lists ``*u_vote_sum/place*`` under ``except``, with
the reason. ``signoff run --only frozen`` on S8's ECO 1 database with the
changed file passed all 7 items (36 changes allowed). A pattern with
``?`` in place of the ``/`` matched nothing and failed the ``listed``
item, so the names are matched as the database holds them.

5 Not checked
=============

- Only SS was loaded. The endpoint set is not expected to change with the
  corner, but TT and FF were not listed.
- Sign-off's own endpoint count and its factor of two were not read or
  reproduced. The match is by figure only.
- The model of ``vote_sum`` is random simulation. The equivalence of the
  ECO 1 netlist to the patched RTL is sign-off's (S6e1) and was not run
  again.
- The sweep was not placed, routed or signed off on S6's database, and
  the load that the four buffers added to their nets was not measured.
- The sweep was routed and signed off on S8's base only, where sign-off
  failed on [frozen] before the configuration listed the buffers. No whole
  run with the changed configuration has been made.
- ECO 2 was not examined.
