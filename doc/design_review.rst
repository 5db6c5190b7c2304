.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings on the Snare-OFR plan
.. ----------------------------------------------------------------------------

===========================
Snare-OFR design review
===========================

The plan was reviewed against the requirements before any design work. Each
finding is a concrete case that fails on the plan as it was first written.
Findings R1 to R18 come from the first review and S1 to S4 from a second
review of the plan. E1 to E8 come from a review of the late changes, their
patches and their procedure (section 10), and P1 to P10 from a review of the
spare-cell plan (section 11) with the floorplan and the densities of the
base's regions. The fixes are part of *Snare-OFR
specification*, and the sections cited below are its sections.

Each row names the testbench run (``tb/snare_ofr_tb.sv`` with its plusarg),
the run record in ``runs/`` or the sign-off run that must show the case. This
table records no results. They are kept in ``runs/``.


1 Findings
==========

The findings, with their severity, fix and covering run, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - Counted from the flow port, the 38-cycle bound cannot hold. A beat
       spends at least four cycles in the check before its window can form,
       and a window at the right or bottom edge also waits for padding.
     - Serious
     - The bound counts from the window's completion in the window column.
       Padding is issued without waiting for input. The fixed depth D = 9 and
       the padding schedule are specified (sections 5.2, 5.3).
     - ``+test=latency``: every vector at a low input rate, edge vectors
       included, against the port figures of section 5.3.
   * - R2
     - One weight stage had to form 25 luma differences and lookups, gate
       them, sum 25 operands and halve the total in 909 ps, beside a loop
       that needs the same kind of sum.
     - Serious
     - Two weight stages after the window column. The lookups are
       registered with the window column at E9, the gated weights are summed
       in carry-save form at E10, and k and the staging register follow at
       E11 (section 3.2).
     - ``runs/first_placement.rst``: the window unit's worst paths at SS with
       scan flops, clock gates, OCV and uncertainty. Sign-off timing of
       ``snare_ofr``.
   * - R3
     - 32 / LANES holds only mid-stripe. Because the first nine input rows
       form no window, a 32-row stripe with 4 lanes averages about 8.35
       cycles a vector, above 8.3.
     - Serious with 4 lanes
     - The rate is measured in steady state, from the first to the last
       output of a 256-wide stripe with an always-valid source and an
       always-ready sink. Four lanes only with margin (section 5.1).
       ``LANES`` is 5, which gives 6.40 cycles a vector (section 1.1).
     - ``+test=workload``, which prints ``FIGURE cycles_per_vector``, held to
       8.3 by the sign-off goal ``bench_cycles_per_vector``.
   * - R4
     - Neither the staging register nor a lane carried k or the center's
       flag, so the engines' threshold and the ``occluded`` output had no
       source.
     - Minor
     - The window is 961 bits with k (10 bits) and the center flag
       (section 3.2).
     - ``+test=targets`` for the flag and ``+test=cases`` for weights and
       half-totals, both against the reference model.
   * - R5
     - At the start of a stripe the window reads rows -4 to -1, whose stale
       words can fail parity, so PARITY_ERROR rose on clean data.
     - Minor
     - Parity is checked only on stored taps inside the stripe (section 2.9).
     - ``+test=parity``: a stripe with parity injection, then a clean stripe
       that must leave PARITY_ERROR at 0.
   * - R6
     - The bypass covered every row-r target at or before column x, but the
       assembly register and a pending write hold only a few columns.
     - Minor
     - Only a target whose word has not reached the macro is bypassed.
       Earlier words of row r are read from the macro. The slot rule removes
       the pending write (sections 3.1, 4.3).
     - ``+test=targets``: row-r targets at x, just before x, and in an
       earlier word.
   * - R7
     - The kit's fakeram models OR a write into the old word, so a reused
       row slot reads corrupted data in simulation.
     - Minor
     - The project's simulations use overwriting models of the same names
       (section 4.4).
     - ``+test=workload`` and ``+test=extremes``, whose stripes reuse
       backward slots from input row 16 on.
   * - R8
     - A START written while ``rst_n`` is low, or just after its release,
       completes on AXI but is dropped by the core, so the stripe never
       starts.
     - Serious
     - START sets a pending bit that the core takes once it is out of reset
       and idle (section 2.2).
     - ``+test=start``: START during ``rst_n`` and in each ``clk`` cycle
       after its release.
   * - R9
     - A synchronous reset does not reach registers behind a closed clock
       gate. With no AXI traffic the register file's gate stays closed, and
       old values survive ``aresetn``.
     - Serious
     - Every clock gate's enable is ORed with its domain's reset
       (section 6.7).
     - ``+test=resets``: each reset alone with the block idle and with
       ``out_ready`` low, then a read of every register. The gate-level runs
       of sign-off runs S1 and S2 (``runs/first_signoff.rst``): every bench
       run on the synthesized and the final netlist, from three random start
       states and from all ones.
   * - R10
     - Built on the ECO 1 database, ECO 2 could not be delivered alone, and
       its 1% budget and proof covered both changes.
     - Serious
     - Each ECO is a script on the routed base database, with its own patch,
       frozen start and proof (section 10).
     - Sign-off runs of ``signoff/snare_ofr_eco1.toml`` and
       ``signoff/snare_ofr_eco2.toml``, each frozen on the base.
   * - R11
     - A START written during a stripe, or during its padding rows, either
       corrupted that stripe or was lost.
     - Serious
     - The START stays pending until the stripe's last vector has been
       accepted, and is then taken (section 2.2).
     - ``+test=start``: START in the last beat, during the padding rows, in
       the DONE cycle and after ``aresetn`` alone.
   * - R12
     - In shift mode the SoC's divider would run ``aclk`` at 20 ns against
       ``clk`` at 10 ns.
     - Minor
     - The SoC bypasses its divider in test, so both ports run at 10 ns
       (section 6.5, integration notes).
     - Shift-mode timing of sign-off runs S1 and S2 at SS, TT and FF with
       both clocks at 10 ns, and the scan shift simulation of ``make
       signoff`` on the routed netlist (``runs/first_signoff.rst``).
   * - R13
     - A target in row r after column x lies within seven rows but is marked
       occluded, which is narrower than the required reach.
     - Minor
     - None. Row r has not arrived there. The rule is kept and listed as a
       deviation for the customer to accept (section 2.5).
     - ``+test=targets``: such a target, expecting the occluded flag.
   * - R14
     - The lane region under the keep-out, about 6,500 um2, held the lane
       cells at 54% density at the start of placement and 65% after growth.
     - Serious
     - The region holds the lanes at no more than 46%, at least 7,700 um2
       for 5 lanes and 9,200 um2 for 6, and extends west (section 8.5).
     - ``runs/first_placement.rst``: lane-region density of runs P6 to P8 in
       10 um squares, and the global route of P8 without overflow.
       ``runs/first_route.rst``: the global route after the clock tree and
       the detailed route of run R1, without overflow and with no router
       violation, and the routing check of sign-off runs S1 and S2.
   * - R15
     - Loading about 950 bits into five horizontal lane strips of 21 um took
       about 45 horizontal tracks per micron of strip edge, against about 48
       available, before the lanes' own wiring.
     - Serious
     - Lanes are north-south columns with the staging register along their
       west side, so each load bit uses one horizontal track across all of
       them, about 9 per micron (section 8.5).
     - ``runs/first_placement.rst``: global-route overflow of runs P2 to P8
       by place (none in P8). ``runs/first_route.rst``: the routed design of
       run R1, without overflow or router violation.
   * - R16
     - A doubled 6-bit center weight needs 7 bits. Shifting it on a 6-bit
       port gives 2w mod 64, and a correct patch there adds an adder in the
       loop and far more than 1% of instances.
     - Serious
     - Each ``vote_sum`` and the total adder take the center on a 7-bit port
       driven by {1'b0, w}, with the boundary kept. ECO 1 rewires it to
       {w, 1'b0} (section 10.1).
     - ``runs/trial_synthesis.rst``: each ``vote_sum`` boundary and 7-bit
       port survive. The ECO 1 sign-off run: instance count and
       equivalence.
   * - R17
     - The plan's estimates choose 6 lanes while its outline and lane strips
       were drawn for 5.
     - Minor
     - LANES is set from the trial synthesis, and the outline and lane
       region are computed for it. ``LANES`` is 5 (sections 1.1, 8.1, 8.2).
     - ``runs/trial_synthesis.rst``: cell counts for each lane count tried.
   * - R18
     - Fakeram signal pins lie on one east or west edge, so forward and luma
       pins could not face the window unit to the south, and their channels
       were missing from the band's width.
     - Minor
     - Two tiers of mirrored pairs west of the keep-out with the window
       unit's read logic in their channel, and a width budget for the band.
       The luma macro stands in the lower tier, back to back with F3 and its
       pins facing east, because in the upper tier its pins would face the
       keep-out (section 8.4).
     - The floorplan check in ``.ci/run`` (orientations, halos, channels) and
       ``runs/first_placement.rst``.
   * - S1
     - ``rst_n`` is pulsed mid-stripe with the next START queued. The core
       takes that START when the reset ends and treats the flow engine's
       remaining beats of the aborted stripe as a new stripe. It emits a
       whole stripe of wrong vectors and sets DONE, and every later stripe
       is misaligned.
     - Serious
     - ``rst_n`` cancels a START pending when it falls. The flow engine and
       the DMA writer must drop the aborted stripe before software writes
       START again (section 6.4, integration notes).
     - ``+test=resets`` and ``+test=start``: ``rst_n`` mid-stripe with a
       START queued, expecting START_PENDING to fall and no stripe until
       START is written again.
   * - S2
     - A 256 x 256 stripe with every vector occluded counts 65,536, so a
       wrapping 16-bit counter reads 0 for the worst stripe.
     - Serious
     - OCC_COUNT saturates at 65,535 (section 10.2).
     - ``+test=occluded +revision=eco2``: a fully occluded 256 x 256
       stripe reads 65,535 in OCC_COUNT and OCC_LAST, and the next take
       clears OCC_COUNT only (passed in ECO 2's sign-off bench of run S9).
   * - S3
     - With the next START queued, the take clears the count about one core
       cycle after the stripe ends, well before an AXI read can return it, so
       back-to-back stripes never show a complete count.
     - Serious
     - OCC_LAST (0x044) holds the final count of the last completed stripe
       until the next stripe ends (section 10.2).
     - ``+test=occluded +revision=eco2``: OCC_LAST of a stripe read after
       the next one has started, with the next START queued (passed in
       ECO 2's sign-off bench of run S9).
   * - S4
     - The synchronizer asserts asynchronously, so replicated tree copies
       can see ``aresetn`` in different cycles. With a START write in that
       cycle, the configuration is reset a cycle before the pending bit, and
       the core takes the START with default settings.
     - Serious
     - Two unreplicated plain flops follow the synchronizer in each domain,
       so every copy asserts in the same cycle. They are counted in the
       minimum reset lengths (sections 6.2, 6.3).
     - ``+test=resets``: each reset at its minimum length in each cycle of
       the START transfer between the clocks, from a random start state.
       Sign-off gate-level runs.
   * - E1
     - ECO 1's reserve is read on the base, where ECO 1's new paths are not
       timed. In each of the 11 ``vote_sum`` copies, centre bit 6 is tied
       low and feeds an XOR2 A, an AO21 B, an OA21 B, an OA21 A1 and an AO221
       A1 pin. The timer propagates the tie, so the OA21 whose B is tied
       (``_0729_`` in every copy) is a constant 0, and its arcs from operand
       bits ``weights[137]`` and ``weights[143]`` (taps 23 and 24, bit 5) are
       disabled, as is the AO221's A2 arc. ECO 1 times these arcs, and the
       path from tap 12's bit-5 gate through the five pins, for the first
       time. ``make loop-report`` also leaves out the window unit's total
       registers, where the ``u_total`` copy ends. Section 7.1 reads the
       reserve after placement, and section 10.3 on the extraction.
     - Serious
     - ECO 1's margin is measured on ECO 1's own paths. Before the edit, a
       session on the base database moves the 341 pins in memory, without
       writing, and reports the vote and total registers at SS with the
       moved nets estimated from placement. ``make loop-report`` gains the
       total registers as a group. Sections 7.1 and 10.3 name this measure
       in place of the fixed 45 ps.
     - ``make loop-report`` on the ECO 1 database at SS on its own
       extraction, every group at 0 ps or more, and the timing of the
       sign-off run of ``signoff/snare_ofr_eco1.toml``.
   * - E2
     - Step 2 of section 10.3 copies ECO 2's cones from the patched netlist,
       but the generated names of the two netlists do not agree. Each of the
       198 generated nets at the inputs of the cones names a different
       signal in the base. For example, ``_00042_`` is the QN of
       ``occluded_count[15]`` in the patched netlist and of
       ``u_config_copy.column[7]`` in the base database, so a copy by name
       wires the new logic to the column counter. Also, 434 of the 499
       copied cell names are already taken by other cells of the base
       database.
     - Serious
     - Each cone input is mapped by its driver, which is a register found
       by instance name (register names agree in both netlists apart from
       the 34 new ones), a port or a clock gate, and never by net name.
       Copied cells get names of their own (an ``eco2_`` prefix).
     - Equivalence in the sign-off run of ``signoff/snare_ofr_eco2.toml``,
       and ``+test=occluded +revision=eco2`` on the ECO 2 final netlist in
       its gate-level runs.
   * - E3
     - Step 2 copies the fan-in cones of registers only. In the base
       database the ports ``s_axi_rdata[14]`` and ``[15]`` are driven by the
       buffers ``_72644_`` and ``_72645_`` from tie-low cells. In the patched
       netlist an inverter drives each port from its new read-data flop, and
       that inverter lies in no register's fan-in cone. The tied buffers
       stay on the ports, keep their loads and are not swept, so an
       OCC_COUNT of 16,384 or more reads with bits 14 and 15 at 0.
     - Serious
     - Step 2 also copies the fan-in cones of the output ports whose
       function changed, and removes the two buffers and their tie cells.
       The ECO 2 configuration no longer lists the two ports as constant
       outputs.
     - ``+test=occluded +revision=eco2`` on the ECO 2 final netlist with the
       fully occluded 256 x 256 stripe included, which must read 65,535,
       and equivalence of the outputs in the sign-off run of
       ``signoff/snare_ofr_eco2.toml``.
   * - E4
     - The 34 flops that step 2 copies are ``DFFHQNx1`` cells of the patched
       netlist, which have no SI or SE pin, and no step swaps them for a
       scan flop before step 3 stitches them. Once swapped, the 32
       ``stripe_clk`` flops join chain 1, which holds all 22 flops of that
       branch in consecutive places, so chain 1 grows from 679 to 711 flops
       and chain 15 from 285 to 287. Section 6.6 gives the base lengths
       only.
     - Serious
     - Step 2 swaps each new flop for the SDFH of the same drive and
       threshold, with SE on the ``scan_en`` network, as the scan stage
       does. Section 10.2 gives ECO 2's chain lengths, and the integration
       notes state them for the SoC's test program.
     - The floorplan check's scan verdicts (no plain flop outside the reset
       synchronizers, no scan flop off a chain) and the scan shift
       simulation of ``make signoff``, both on the ECO 2 database, with
       10,499 flops on the 16 chains (10,465 in the base).
   * - E5
     - Step 5 keeps the clock tree in the [frozen] table, and sign-off's
       clock-tree item compares the tree's cells, places and sinks. ECO 2
       must add 34 sinks, 32 on the two ``stripe_clk`` leaves, which drive
       22 flops in the base, and 2 on the ``read_clk`` leaf. A correct ECO 2
       therefore fails the frozen check.
     - Serious
     - ECO 2's [frozen] table lists the 34 new flops under ``except``, with
       the requirement that new flops join existing leaves as the reason.
       The ECO's own check shows that no clock cell was added, removed or
       moved.
     - The frozen check in the sign-off run of
       ``signoff/snare_ofr_eco2.toml``, with the clock-tree cells unchanged
       and the 34 listed flops as the only new sinks.
   * - E6
     - ECO 2 lengthens the base's slowest path family. The count and the
       OCC_LAST load start at the ``out_ready`` port on the east edge, as
       the vector counter of the configuration copy does, which was the
       worst placed path of run P6 at 19.2 ps (``runs/first_placement.rst``).
       In the patched netlist 12 gates lie between ``out_ready`` and
       ``occluded_last[14]``, against 11 to ``row[11]`` and 9 to
       ``column[7]``. The counter sits at least 115 um west of the output
       register that drives ``vector_occluded``. The plan keeps a timing
       reserve for ECO 1 only, and its procedure has no timing repair.
     - Serious
     - The count and the OCC_LAST load no longer read ``vector_taken``.
       Both registers are on the stripe clock, whose gate opens only for a
       take, a reset or an accepted vector, so an edge without take or reset
       is an accepted vector. Their inputs come from registers alone
       (``core_busy``, the column and row compares, ``out_data[1]`` and the
       count), with the increment and the all-ones test formed from the
       count and the occluded flag only selecting. No flop is added, and the
       rules and edges of section 10.2 are unchanged. Registering the step
       and the stripe end was not taken, because the stripe gate's enable
       would then read both new flops, and section 10.3 copies only
       register cones. On the synthesized netlist at SS with ideal clocks
       the worst path into the count registers went from +44.3 ps (12 gates
       from ``out_ready``) to +377.4 ps (count to count); no path remains
       from ``out_ready``.
     - Setup at SS of every ``occluded_count`` and ``occluded_last``
       endpoint in the sign-off run of ``signoff/snare_ofr_eco2.toml``, at
       0 ps or more, and ``+test=occluded +revision=eco2`` with queued
       STARTs.
   * - E7
     - Finding S2 and section 10.2 take 256 x 256 as the largest stripe, but
       HEIGHT_M1 allows 4,096 rows. A 256 x 4,096 stripe has 1,048,576
       vectors and reads 65,535 from 65,535 occluded vectors on, which is
       6.25% of the stripe, exactly as when every vector is occluded.
     - Minor
     - None in the design, since the requirement sets 16 bits. Section 10.2
       and interface section 5.7 state that 65,535 means 65,535 or more and
       that the count is exact below it, with 256 x 4,096 as the largest
       stripe.
     - ``+test=saturation +height=4096 +revision=eco2``, in which a fully
       occluded 256 x 4,096 stripe reads 65,535 in both registers.
   * - E8
     - Section 10 disagrees with the patches in two places, and the
       interface in one. Section 10.2 counts 32 new flops, but the patched
       netlist has 34, because ``s_axi_rdata[14]`` and ``[15]`` become live
       in the ``aclk`` domain (the base ties them, since bits 14 and 15 were
       reserved in every register). Sections 10.2 and 10.3 keep free sites
       by the register file and the output stage, but the counters join the
       ``stripe_clk`` leaves of the configuration copy, at x = 90 to 96 um
       in the base layout, while the output stage lies at x = 211 to
       236 um. Interface section 5.1 puts every register in the ``aclk``
       domain, while OCC_COUNT and OCC_LAST are core registers.
     - Minor
     - Section 10.2 counts 34 flops (32 on ``clk``, 2 on ``aclk``),
       sections 10.2 and 10.3 keep free sites beside the configuration copy
       and the read-data flops, and interface section 5.1 names the two
       core registers.
     - The 1% check of the ECO 2 revision, listing the added cells by unit
       and place, and the placement check of the sign-off run of
       ``signoff/snare_ofr_eco2.toml``.

   * - P1
     - The insertion script set dont_touch on each spare and tie net before
       connecting them, and the database refuses that (ODB-0369 on
       ``spare_00_tie_0``), so ``make place`` stopped at the spare stage.
     - Serious
     - Every connection is made first and dont_touch is set last.
     - Trial P9 (``flow/scripts/spares.tcl``), and every later placement
   * - P2
     - Spare flops with CLK tied low are register clock pins without a
       clock, which OpenSTA's ``check_setup`` reports as unclocked, so
       sign-off's ``constrained`` check could fail on them.
     - Serious
     - No change. Sign-off's early run on P9's placement, with 114 tied spare
       flops, passed ``constrained`` (19 of 19 items), and its ``equiv``,
       ``rtl``, ``structure`` and ``crossings`` checks passed on the same
       database.
     - Early sign-off on P9; the release 1.1 sign-off run
   * - P3
     - The use of a spare in section 11.5 fails in the database, since a
       pin of a dont_touch cell or net cannot be reconnected (ODB-0370,
       ODB-0372).
     - Minor
     - Section 11.5 step 1 takes the mark off the used spare and its tie
       net first.
     - Specification only; no fix with spares has been made
   * - P4
     - A used spare flop that is hung on a leaf but left off its chain
       passed the floorplan check, because the scan checks skipped every
       ``spare_*`` flop.
     - Minor
     - Only unused spare flops (D on the group's tie net) are skipped. A
       used one must be on a chain and on ``scan_en``.
     - ``flow/scripts/check_floorplan.tcl``; floorplan check on P9
   * - P5
     - The SRAM clock buffers on the channels' clock rows have no spare
       within 20 um (82 um from the west backward channel to the nearest
       spare buffer), so a change there cannot be metal-only.
     - Minor
     - Not served, and section 11.1 says so. The channels are kept clear
       for the macro nets.
     - None
   * - P6
     - The lanes are copies of one module, so a lane fix repeats in ten
       engines, but the first grid gave the lanes 15 groups for 29,766
       cells and left three lane columns without a spare flop.
     - Minor
     - One column of groups on each lane column's centre line (25 groups
       in the lanes, 57 in all).
     - Trial P9 and the floorplan check's reach by kind
   * - P7
     - A group needs four tie cells, not the three that section 11.2 gave,
       since CLK counts as an input (38 inputs at 12 a tie cell).
     - Minor
     - Section 11.2 gives four.
     - Trial P9 (228 tie cells for 57 groups)
   * - P8
     - A spare flop within 20 um of a leaf's centre can still widen a leaf
       that is already 20 um across beyond the 22 um rule of section 7.6.
     - Minor
     - Section 11.5 asks the fix to keep the rule or to measure the leaf's
       clock-pin slew before it is accepted.
     - Specification only
   * - P9
     - The budget check did not see a revision that moves or resizes an
       unused spare.
     - Minor
     - A moved or resized spare counts as moved, and a removed one fails
       the check.
     - ``tests/checks/eco_checks_bad.sh`` (spare removed), budget check of
       each revision
   * - P10
     - RVT spare gates are slow for a fix on a path with little slack: an
       XOR2 driving 6 fF at SS takes 30.5 ps in RVT and 22.4 ps in LVT,
       against 14.5 ps of setup slack at the base's worst path.
     - Minor
     - Spare gates are LVT (section 11.2). The SLVT share is unchanged.
     - Floorplan check (SLVT share, spare masters)

2 Verification notes
====================

S1 and S4 are built into the RTL and covered by ``+test=start`` and
``+test=resets``. S2 and S3 belong to ECO 2. Their rules stand in section
10.2, and ``+test=occluded`` of the ECO 2 revision tests them.

Two mutants of the RTL survive the sign-off mutant check because their
change cannot be seen at the ports. Both are listed below with the reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason it cannot be seen
   * - ``config_copy``: the ``~stripe_start`` term removed from the take
       condition
     - ``core_busy`` is 1 in every cycle in which ``stripe_start`` is 1,
       since both are set by the same take. The ``~core_busy`` term of the
       condition already blocks a take there, so the removed term is
       redundant.
   * - ``window_unit``: ``valid[9]`` held at 1 in the load enable of the
       total register
     - The extra loads occur between tokens, while the gated weights still
       hold the last window. They write the total register with the value
       that it already holds, so neither k nor any output changes.

A third mutant survived ECO 1's draw in runs S8 and S9, although its change
can be seen at the ports. It inverts bit 0 of ``first & third`` in the
majority of group 2 at level 2 of ``u_forward_energy_tree``
(``rtl/carry_save_tree.sv``, line 67, in the occlusion check). Bit 0 of all
three rows of that group is always 0, so the mutant sets bit 0 of the
majority, and the forward energy comes out 2 too large for every vector.
The threshold then grows by twice ALPHA, which changes the verdict only for
a round trip just above the threshold. The base's bench has such round
trips in its case ``boundary_16x6`` (margins 0, +1 and -1), but ECO 1's case
list did not take that case, since ECO 1 leaves the occlusion check as it
is. ECO 1's case list now includes it (``model/make_cases.py``,
``tests/cases/eco1/``). With ``+test=cases +revision=eco1`` on a copy of
ECO 1's RTL that carries the mutant, the bench passed with the old case
list and failed with the new one (four vectors of ``boundary_16x6``
expected occluded, reported not occluded). The unchanged ECO 1 RTL passes
the new list. The copy with the mutant is not committed. After run S9,
``signoff run signoff/snare_ofr_eco1.toml --only bench,coverage,mutants`` on
S9's ECO 1 RTL with the new list passed (SIGNOFF PARTIAL, 3 of 3 run):
the bench's 16 items, lines 100% and branches 98.1%, and mutants 30 of 30
caught (this one by ``+test=cases``, one more proved equivalent) and 19 of
20 of the control draw.
