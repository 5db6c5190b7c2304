.. ----------------------------------------------------------------------------
.. spares.rst
.. Spare-cell groups of the base: run record
.. ----------------------------------------------------------------------------

=============================
Spare-cell groups: run record
=============================

Release 1.0 had no spare cells, so a fix after tape-out would have needed
new cells and a new base layer set. Release 1.1 adds 57 groups of spare
cells to the base, by the plan of *Snare-OFR specification*, section 11.
This record gives the trial that set the plan's figures and the figures of
the release run.

1 Stage
=======

Placement is split into three stages, each with its own database, so that
the spare stage can be rerun alone:

=====================  ==========================  =============================================
Stage                  Script                      Database
=====================  ==========================  =============================================
Global placement       ``global_place.tcl``        ``5_1_global.odb``
Spare groups           ``spares.tcl``              ``5_2_spares.odb``
Scan, repair, legal    ``place.tcl``               ``5_place.odb``
=====================  ==========================  =============================================

The spare stage reads the global placement, lays the group centres on a
24 um grid with one column in each lane, adds groups where a logic cell
is over 18 um from every centre, and places each group's members on two
rows around its centre. The legalizer of the next stage places them with
the rest. The stage prints the groups and the cells by kind and area.

2 Trial P9
==========

Trial P9 ran the three stages on the scan database of run S6 (the same
netlist, outline and grid), at 4 threads. The first version of the
stage stopped on ODB-0369, since it set dont_touch before connecting the
tie nets, and a first sign-off probe stopped in its netlist reader, since a
tie cell and its net shared the name ``spare_00_tie_0``. Both were fixed
before the figures below. Its log lines were these:

.. code-block:: text

   SPARES 57 groups (54 on the grid, 20 grid points dropped, 3 added for reach), 1140 cells, 138.8 um2
   SPARES 1.97% of 57940 design cells (taps excluded), 1.60% of their 8664 um2
   CHECK PASS spare_reach_gate       16.0 um from a logic cell to its nearest spare gate, bound 20.0 um, 58496 cells
   CHECK PASS spare_reach_flop       16.9 um from a logic cell to its nearest spare flop, bound 20.0 um, 58496 cells
   CHECK NOTE spare_utilization     placed cells 8902 um2 with spares, 8764 um2 without (spares 138.8 um2);
              with macros 47.91% and 47.51% of the core less keep-out

Sign-off was run on P9's placed database in two partial runs. The early
run (``make early``) passed ``placement``, ``constrained`` (19 of 19),
``exceptions`` and ``sdc``, with the 114 spare flops' clock pins tied low.
A run of ``equiv``, ``rtl``, ``structure`` and ``crossings`` on the same
database, with run S6's synthesized netlist, passed all four. The spare
flops have no output load, and no check listed them.

The floorplan check was seen to fail on P9 with the spare cells east of
x = 180 um moved 60 um west (``tests/flow/damage_spares.tcl``): both
``spare_reach_gate`` and ``spare_reach_flop`` failed. The budget check
failed on P9 with one spare gate removed (``tests/checks/eco_checks_bad.sh``).

3 Runs S7 and S7b
=================

Run S7 built the same placement as P9 from an empty ``build/`` (the same
log lines and check figures). Its continuation S7b took it to a final
database, on which the own floorplan check gave 57 whole groups and the
same reach (16.0 um to a spare gate and 16.9 um to a spare flop, over
62,271 logic cells), 63,524 placed cells with 1,140 spares, and an SLVT
share of 16.1%. The legalizer spread some groups in the upper lane rows
over up to 12 um, as the routed picture shows.

Sign-off failed S7b's base on grid and IR, since 2,052 supply pins of
1,026 spare gates and tie cells were on no net. The spare stage had set
dont_touch before ``global_connect``, and the database connects no pin of
a dont_touch cell. None of the own checks looked at those pins, and the
partial sign-off runs on P9 left grid and IR out. The spare stage now
connects the supply pins before it marks the cells, and the floorplan
check has an item ``spare_supply``, which fails on S7b's base:

.. code-block:: text

   CHECK FAIL spare_supply           2052 spare supply pins off VDD and VSS spare_15_nor2_1/VDD ...

On the fixed stage's own database (S7's global placement, spares inserted
again at 7a26f57) the item passes with 0 pins off, and so it does on the
placed database of ``.ci/run`` at 7a26f57 (``make ci-flow`` from an empty
``build/``). A copy of S7b's final
database, with the spares' supply pins connected by a script that lifts
and restores dont_touch, was given to sign-off's grid, power and IR checks:
grid passed 7 of 7 items, power 4 of 4 (56.44 mW), and IR 2 of 2 (1.262%
on VDD and 1.228% on VSS, both at forward SRAM 3). The script's copy is
not a flow result.

Run S8 (6849919, ``closure.rst``, section 13) is the first layout built
with the fixed stage. Its floorplan check on the final base gave 0 spare
supply pins off VDD and VSS, 57 whole groups and the same reach (16.0 and
16.9 um), and sign-off's grid (7 of 7) and IR (1.262% on VDD, 1.228% on
VSS) passed on the base. The revisions of S8 used no spare, and their own
checks found every group whole and unused, and none removed.

4 Not run
=========

- No fix has been made with a spare. Section 11.5 of the specification
  gives the steps, and no script carries them out.
- The spare gates' pin access after routing was not checked beyond the
  router's own report of the release run.
