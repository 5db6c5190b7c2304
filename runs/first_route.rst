.. ----------------------------------------------------------------------------
.. first_route.rst
.. First clock tree, route and ECO of the base design
.. ----------------------------------------------------------------------------

======================================================
First clock tree, route and ECO of the base design
======================================================

1 Runs
======

Run R1 takes the placed design of P8 through the clock trees, global
routing, detailed routing, finish and GDS with the scripts of commit
3faf983, at four threads (``make gds THREADS=4``). The first whole sign-off
run (S1, ``runs/first_signoff.rst``) judged its database. Run E1 is the ECO
stage that S1 called for (``flow/scripts/eco.tcl``, ``make eco``), run on
the routed database of R1 at eight threads, and run S2 judged the result.
Slack below is from the flow's own reports with both corners loaded; the
sign-off figures are in ``runs/first_signoff.rst``.

The table below gives each stage of R1 with its time and its figures at the
end of the stage.

==============  ========  =====================================================
Stage           Time (s)  Result
==============  ========  =====================================================
Clock trees     325       setup and hold met; 6,498 hold buffers
Global route    751       no overflow, usage 20.66%; setup +2.2 ps, hold +8.9 ps
Detailed route  6,276     no router violation after 7 passes, peak 23.7 GB
Finish          97        setup +32.1 ps, hold -8.1 ps (two aclk endpoints)
GDS             about 90  the three SRAMs stay empty cells
==============  ========  =====================================================

2 Clock trees
=============

The trees were built on M4 to M7 with BUFx12 buffers, the SRAM clock pins
hung on the register tree after it was built, and ``aclk`` delayed at its
root to the mean register arrival of ``clk``. Before repair the
propagated clocks left 2,124 hold misses at FF (worst -51.0 ps) and 16
setup misses at SS (worst -74.3 ps). Repair met both, with 6,498 hold
buffers, most of them on scan paths, since the flow leaves ``scan_en`` free
so that shift gets hold repair.

.. code-block:: text

   cts_tree hold   fast  clk   WNS     -51.0 ps  TNS    -20251.6 ps  failing   2124
   cts      arrival slow  clk   mean  344.9 ps  min  313.9  max  392.7  registers 10182
   cts      arrival slow  aclk  mean  352.0 ps  min  348.6  max  354.5  registers 287

The SRAM clock buffers stand beside the tree net that feeds them, up to
123 um from the SRAM. The backward SRAM 0 is clocked 35.7 ps after its
target, since its clock wire is long.

3 Routing
=========

The global route of the tree's database converged without overflow. Before
repair it gave -42.4 ps of setup on 11 endpoints at SS and -8.0 ps of hold
on 88 at FF; repair met both with 40 buffers and 5 hold buffers.

.. code-block:: text

   Total          4335335        895833           20.66%             0 /  0 /  0
   groute_in setup  slow  clk   WNS     -42.4 ps  TNS      -222.8 ps  failing     11
   groute   setup  slow  clk   WNS       0.0 ps  TNS         0.0 ps  failing      0

Detailed routing took 104 minutes on four threads. Its first pass left
16,512 violations, and the passes after it 2,663, 1,818, 36, 2, 2 and 0. The
ASAP7 technology LEF has no antenna rules, so ``check_antennas`` finds
nothing to judge.

4 ECO on the routed database (E1)
=================================

S1 failed on four items, all of which the ECO stage repairs on the routed
database:

* 38 ports met logic with no buffer between (``electrical``),
* two nets were over the 320 ps slew limit by 17 and 15 ps at SS,
* 14 register clock pins on two leaves of the ``clk_regs`` tree had up to
  76.1 ps of slew at TT against 60 ps (``clocks``),
* hold at FF missed by 8.0 ps from ``scan_in[15]`` to the first flop of
  chain 15 (``slack``).

The stage reads the routed database, extracts it, and upsizes to BUFx24 the
driver of each clock leaf with a register clock pin over 50 ps at SS (17
leaves, ten of them in the lanes' window trees). It then buffers every
switching port (27 inputs and 87 outputs), repairs slew (40 buffers) and
hold (409 buffers), and legalizes the new and resized cells with every
other cell locked: 583 cells in all, moved 20.7 um at most.

The first try removed only the wires of the changed nets and kept the rest.
The router then counted 1,456,750 violations by 60% of its first pass and
used 28 GB, so the run was stopped after 20 minutes. The stage now removes
every signal wire and routes the whole design again from the incremental
global route.

The second try (commit 76a519f, ``make eco THREADS=8``) took 2,939 s, of
which 43 minutes of detailed routing. The passes left 17,016, 2,701, 1,963,
40, 4, 4 and 0 violations, at a peak of 26.7 GB.

.. code-block:: text

   [INFO RSZ-0027] Inserted 27 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 87 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0032] Inserted 409 hold buffers.
   ECO router violations 0

Hold repair in this stage ran after the port buffers were inserted, when
the new nets had no parasitics and the timer fell back on wire-load models
(EST-0027). It found 385 endpoints to repair where the extracted design had
3, so most of its 409 buffers are likely not needed. This was not checked
further.

5 Open
======

The ECO stage left one hold miss of 6.8 ps at FF on a scan hop between
lanes, and did not bring the clock-pin slew of two ``clk_regs`` leaves under
60 ps (72.5 ps in S2). The next round must repair hold on extracted or
global-route parasitics rather than wire-load models, and split the long
clock leaves. Port buffers would better be inserted at placement, where they
cost no second detailed route; that needs the flow to run again from
placement and was not done in this pass. The first try of the ECO stage,
which kept the unchanged wires, is not understood: it was stopped, not
diagnosed.
