.. ----------------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

====================
Implementation runs
====================

Each run of the flow that decided something is listed below, failed ones too.
Slack is the worst setup slack at SS (0.63 V, 100 C) with 5% derates and
27 ps of uncertainty. For placed runs (P) it is taken with ideal clocks and
placement parasitics ("Stage WNS") and at the global-route estimate of
``make report`` ("GRT WNS"). For the back-end runs (C, R, E) the first
column is at the end of the stage named, with propagated clocks and both
corners loaded, and for sign-off runs (S) it is the sign-off's figure on
extracted parasitics. Hold is the worst of SS and FF. DRC is the router's
violation count for R and E, and the sign-off DRC deck's judged violations
for S. Area is the design area that OpenROAD reports (standard cells and
macros).

=====  =========  ==========  ==========  ==========  ==========  ========  ========  ===  ===========
Run    Commit     Stage       Stage WNS   TNS         GRT WNS     Hold      Overflow  DRC  Area (um2)
=====  =========  ==========  ==========  ==========  ==========  ========  ========  ===  ===========
P1     (a)        placed      -191.7 ps   -2,381.7    -439.9 ps   --        --        --   --
P2     47f35a4    placed      +12.0 ps    0           -231.1 ps   --        3,496     --   16,177
P3     (b)        placed      +13.3 ps    0           -347.9 ps   --        8,455     --   16,270
P4     9c1fbe0    placed      +29.2 ps    0           -437.1 ps   --        3,769     --   16,342
P5     a33da22    placed      +29.2 ps    0           -505.3 ps   --        3,913     --   16,594
P6     6fc63ce    placed      +19.2 ps    0           -241.8 ps   --        7,207     --   16,572
C1     (c)        CTS, GRT    -34.3 ps    -34.3       -735.4 ps   +7.5 ps   1,929     --   --
P7     (d)        placed      +17.0 ps    0           +13.6 ps    --        0         --   16,659
P8     6f398a8    placed      +30.2 ps    0           +35.4 ps    --        0         --   16,485
R1     3faf983    finished    +32.1 ps    0           +2.2 ps     -8.1 ps   0         0    17,337
S1     fc0387f    sign-off    +38.2 ps    0           --          -8.0 ps   --        0    --
S0     081aec3    sign-off    +38.2 ps    0           --          -8.0 ps   --        0    --
E1     76a519f    ECO         +16.6 ps    0           --          -6.8 ps   0         0    17,382
S2     76a519f    sign-off    +16.0 ps    0           --          -6.8 ps   --        0    --
C2     (e)        CTS         +1.0 ps     0           --          --        --        --   --
C3     (e)        CTS         +5.3 ps     0           --          --        --        --   --
C4     (e)        CTS         +24.0 ps    0           --          --        --        --   --
C5     (e)        CTS         +8.1 ps     0           --          --        --        --   --
C6     (e)        CTS         +19.9 ps    0           --          --        --        --   --
C7     (e)        CTS         +11.3 ps    0           --          --        --        --   --
C8     (e)        CTS         +10.9 ps    0           --          --        --        --   --
C9     f17e398    CTS         +6.2 ps     0           --          --        --        --   16,776
G2     f17e398    GRT         +0.8 ps     0           --          --        0         --   16,798
E2     f17e398    ECO on R1   --          --          --          --        --        --   --
S3     0b559c0    sign-off    +14.5 ps    0           --          +6.0 ps   --        0    --
S4     f5b3abc    sign-off    +14.5 ps    0           --          +6.0 ps   --        0    --
S5     e7a23b9    sign-off    +14.5 ps    0           --          +6.0 ps   --        0    --
S5e1   e7a23b9    sign-off    +14.7 ps    0           --          +5.9 ps   --        0    --
S6     0d0e5be    sign-off    +14.5 ps    0           --          +6.0 ps   --        0    --
S6e1   0d0e5be    sign-off    +14.7 ps    0           --          +5.9 ps   --        0    --
S6e2a  0d0e5be    sign-off    -35.2 ps    -54.0       --          +5.8 ps   --        0    --
S6e2   36b0506    sign-off    +25.5 ps    0           --          +5.4 ps   --        0    --
P9     c712c44    placed      +24.6 ps    0           --          --        --        --   16,460
C10    (f)        CTS, GRT    -17.6 ps    -39.1       +1.0 ps     +9.8 ps   0         --   16,815
C11    60f2992    CTS, GRT    +11.0 ps    0           +8.6 ps     +10.0 ps  0         --   16,931
T1     (g)        ECO on S6   --          --          --          --        --        0    --
S7     60f2992    ECO round   --          --          +8.6 ps     +10.0 ps  0         --   --
S7b    4c2e734    sign-off    +1.0 ps     0           --          +8.7 ps   --        0    --
T2     (h)        ECO on S7   +22.7 ps    0           --          --        --        --   --
T3     6849919    revision    --          --          --          --        --        --   --
S8     6849919    sign-off    +17.6 ps    0           +8.6 ps     +7.1 ps   0         0    --
S8e1   6849919    sign-off    +17.1 ps    0           --          +9.1 ps   --        0    --
S8e2   6849919    sign-off    +16.7 ps    0           --          +6.5 ps   --        0    --
S9     783a45c    sign-off    +17.6 ps    0           +8.6 ps     +7.1 ps   0         0    --
S9e1   783a45c    sign-off    +17.1 ps    0           --          +9.1 ps   --        0    --
S9e2   783a45c    sign-off    +16.7 ps    0           --          +6.5 ps   --        0    --
S10a   a06d93e    sign-off    +26.3 ps    0           -17.4 ps    -7.4 ps   0         0    --
S10    f7e7b6c    sign-off    +26.3 ps    0           -17.4 ps    +6.8 ps   0         0    --
S10e1  e6c186d    sign-off    +28.5 ps    0           --          +5.8 ps   --        0    --
S11    aab0b20    sign-off    +13.6 ps    0           -5.6 ps     +3.9 ps   0         0    --
S11e1  aab0b20    sign-off    +15.3 ps    0           --          +3.5 ps   --        0    --
S12    23a8fcc    sign-off    +20.5 ps    0           -5.6 ps     +9.0 ps   0         0    --
S12e1  23a8fcc    sign-off    +21.0 ps    0           --          +8.9 ps   --        0    --
S12e2  23a8fcc    sign-off    +20.5 ps    0           --          +7.0 ps   --        0    --
=====  =========  ==========  ==========  ==========  ==========  ========  ========  ===  ===========

(e) are trials of the tree stage between f17e398's parent and f17e398, each
given in ``closure.rst`` with the change it tried; C9, G2 and the clean run
S3 are the committed flow. S3 failed on a netlist naming fault and S4 passed (``closure.rst``, section 9). E2 is the incremental ECO stage tried on R1's
routed database, stopped by DRT-1231 in its third router pass
(``closure.rst``, section 7). (a) and (b) are explained in ``first_placement.rst``, which is the record of
runs P1 to P8. (c) is the back-end scripts as first committed with the flow, run on a
copy of P1. Its first two slack columns are after the clock tree and its
repair, the third after global route, all with propagated clocks, and its
record is ``first_clock_tree.rst``. (d) is explained in
``first_placement.rst`` (section 6) and was not kept. R1 and E1 are recorded
in ``first_route.rst``; the GRT column of R1 is the global route after the
tree and its repair. S0, S1 and S2 are recorded in ``first_signoff.rst``, with
short excerpts of S1 and S2 in ``excerpts_S1.txt`` and ``excerpts_S2.txt``
(written by ``flow/scripts/excerpts.py``). S0 is ``make signoff`` from a
clean checkout, which rebuilt R1 exactly.
``trial_synthesis.rst`` records the cell counts that set LANES. The picture
``snare_ofr_placed.png`` shows run P8 (``make image``: cells, macros,
blockages and the M5 to M7 straps). ``snare_ofr_routed.png`` shows the
base of S12 (cell density, macros, keep-out, channels, the 57 spare groups
and the pins by side), drawn by ``flow/scripts/layout_image.py`` from its
final DEF; ``snare_ofr_eco1_routed.png`` and ``snare_ofr_eco2_routed.png``
show S12's revisions with their added, changed and removed cells marked
against that base; and ``snare_ofr_congestion.png`` shows S12's global
route (demand over free tracks per gcell and layer), drawn by
``flow/scripts/congestion_map.py``.

S5 and S6 are whole runs of ``make signoff`` from an empty ``build/``
(``closure.rst``, sections 10 and 11). S5 was fast-forwarded to b2bbdf8
during its base's global route, and its ECO 2 session was cut off by a
restart of the machine, so S5 has no ECO 2 result. S6 is the release run.
S5e1, S6e1 and S6e2a are the sign-off runs of the revisions
``snare_ofr_eco1`` and ``snare_ofr_eco2`` in those runs. S6e2a failed on
setup and one slew, and S6e2 is the sign-off run of ECO 2 after its repair
session, which ran at 36b0506 on S6e2a's database. All are recorded in
``revisions.rst``, with excerpts in ``excerpts_S6_snare_ofr_eco1.txt`` and
``excerpts_S6_snare_ofr_eco2.txt``; the base's are in
``excerpts_S6_snare_ofr.txt``.

P9, C10, C11 and T1 are trials for release 1.1, each on run S6's databases
with the same netlist. P9 is the placement with the spare-cell groups, run
from S6's scan database (``runs/spares.rst``). (f) C10 is the tree stage
with a driver copy for every clock gate over 22 um from its leaf driver,
on S6's placement, with a version of ``cts.tcl`` that was not committed
(specification, section 7.6). C11 is the committed tree stage, with copies
for gates over 50 um, and its global route, on P9's placement. (g) T1 is
the base's ECO round of d168fbd on S6's routed database, with the lock
release of the taps as before that commit (``runs/eco_round.rst``).

S7 is ``make signoff`` from an empty ``build/`` at 60f2992 for release
1.1. It stopped in the base's ECO round on DRT-1231 and built no revision;
its GRT column is the global route after the tree. S7b continued S7's build
at 4c2e734 from the detailed route. Its base failed sign-off on grid and
IR, since the spares had no supply pins connected, and passed the other 25
checks and every own check (``closure.rst``, section 12).
The base's excerpts of S7b are ``excerpts_S7b_snare_ofr.txt``.

T2 and T3 are trials for the third fix of ``eco_round.rst`` (section 10).
(h) T2 is the base's ECO round of 6849919 with its 20 ps setup margin on
S7's routed database, cut before the detailed route; its slack is on the
old extraction after the repair. T3 is ECO 1's session of 6849919 on
S7b's base, stopped by hand in its second router pass, so it has no
timing; it met no DRT-1231.

S8 is ``make signoff`` from an empty ``build/`` at 6849919 for release 1.1
(``closure.rst``, section 13); its GRT column is the global route after
the tree. Its base passed sign-off and every own check. S8e1 is ECO 1's
sign-off in that run, which failed [frozen] placement on three buffers that
the edit removes by design and that its configuration did not yet list
(fixed in ae707bf); every other check and every own check passed.
S8e2 is ECO 2's sign-off in that run, after its repair round, which passed
with every own check. The excerpts are ``excerpts_S8_snare_ofr.txt``,
``excerpts_S8_snare_ofr_eco1.txt`` and ``excerpts_S8_snare_ofr_eco2.txt``.

S9 is ``make signoff`` from an empty ``build/`` at 783a45c, the run of
release 1.1 (``closure.rst``, section 14); its GRT column is the global
route after the tree. All three parts passed sign-off and every own check,
and ``make release`` passed in the same checkout. Its databases are byte
for byte S8's, so its figures are S8's, but for ECO 1's [frozen] check,
which now passes. The excerpts are ``excerpts_S9_snare_ofr.txt``,
``excerpts_S9_snare_ofr_eco1.txt`` and ``excerpts_S9_snare_ofr_eco2.txt``.

S10 lays out the base with the AXI reset mend (a06d93e), in a clean clone
at 12 threads, in steps by hand (``closure.rst``, section 15); its GRT
column is the global route after the tree. S10a is the base's first
sign-off, which failed one hold endpoint (``scan_in[6]``, -7.4 ps at FF)
and passed every other check. S10 is the base after the hold stage
added at f7e7b6c, from the ECO round's database of S10a: SIGNOFF PASS,
with the own check ``clock_tree`` failing on the ``clk`` insertion delay at
SS (462.3 ps against 455 ps). S10e1 is ECO 1 on that base, with its
[frozen] table naming the 36 removed cells (e6c186d): SIGNOFF PASS, and
the own check ``clock_tree`` fails in the same way (462.6 ps). ECO 2 was
not built: its edit step stopped (``closure.rst``, section 15). The
excerpts are ``excerpts_S10_snare_ofr.txt`` and
``excerpts_S10_snare_ofr_eco1.txt``.

S11 lays out the base again from S10's placement (byte for byte the same),
with the tree stage's gated-branch balance and insertion guard (9184724),
the ECO round's clock trim (eb5a16b) and the hold stage's route of every
net (aab0b20), in steps by hand at 12 threads (``closure.rst``, section 16;
``eco_round.rst``, section 13); its GRT column is the global route after
the tree. Its sign-off failed the ``clocks`` check alone: a port register
of the window unit's stage branch 47.5 ps from the ``clk`` mean at SS,
against 45.45 ps, which the round's clock trim caused; the own checks
``clock_tree`` (a clock-gate pin at 77.0 ps at TT, also from the trim) and
``flat_timing`` (-5.8 ps of hold at FF in shift mode) failed. The trim was
taken out at f93bae8. S11e1 is ECO 1 on that base, signed off without
``--record``: it failed the same ``clocks`` item (47.7 ps) and passed its
[frozen] table (7 of 7, the same 36 cells as on S10's base) and every other
check. The excerpts are ``excerpts_S11_snare_ofr.txt`` and
``excerpts_S11_snare_ofr_eco1.txt``.

S12 lays out the base with the AXI reset mend, the tree stage of S11 and
the ECO round of S10 (no clock trim), then both revisions from it, from an
empty ``build/`` at 23a8fcc, at 12 threads, in steps by hand
(``closure.rst``, section 17); its GRT column is the global route after the
tree. The base passed sign-off (28 checks) and every own check. S12e1 is
ECO 1 on that base: SIGNOFF PASS (29 checks, [frozen] 7 of 7 with its 36
named cells) and every own check. S12e2 is ECO 2 on that base, its
repair session run again in a second session after the first was stopped:
SIGNOFF PASS (29 checks, [frozen] 6 of 6). Its own checks failed on a
fault of the checks' loader (flat timing -0.4 ps of hold, shift, FF);
after the fix, dffe158, the own checks of all three pass
(``closure.rst``, section 17). The excerpts are
``excerpts_S12_snare_ofr.txt``, ``excerpts_S12_snare_ofr_eco1.txt`` and
``excerpts_S12_snare_ofr_eco2.txt``.
