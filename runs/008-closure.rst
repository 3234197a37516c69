Closure of the frozen design: budgets, hold cost, survivors and faults
======================================================================

The frozen design passed both levels' whole sign-off by the end of R3, but the
engine of R3 was judged beside the slice of R2. This record covers the one
whole run of the frozen design (R4), the slice's port budgets per interface,
the cost of hold repair, the mutant survivors and the own checks' faults.

One whole run of the frozen design
----------------------------------

Release build R4 is ``make -j 2 signoff SIGNOFF_ARGS=--record ENGINE_JOBS=8``
in a clean clone of commit d94b3e1 with an empty build folder, under the
locked limits that now hold the outline at RTL freeze. It ran in 83 minutes
and exited 0. It rebuilt R2's slice and R3's engine exactly (the same DEF and
the same reports), so the recorded figures in ``runs/signoff.csv`` did not move.

=================================== ====================== ======================
Check                               ``rse_slice`` (S7)     ``rse_engine`` (S8)
=================================== ====================== ======================
Verdict                             SIGNOFF PASS, 28       SIGNOFF PASS, 29
Setup slack, SS                     +59.7 ps               +35.6 ps
Hold slack, FF                      +8.9 ps                +13.8 ps
Static drop                         0.71%                  1.01%
Power (estimate)                    79.4 mW                363.7 mW
Die area (goal)                     15,786 um2 (15,787)    105,364 um2 (105,365)
Column cycles (goal 7,500)          6,421                  6,421
Mutants, control mutants            90%, 85%               96.7%, 90%
=================================== ====================== ======================

Flat timing of both levels with sign-off's parasitics (FT5) gave setup
+35.6 ps at SS and hold +13.7 ps at FF in functional mode, and every slice
interface within its new budget in all four placements, the closest being
``req_`` outputs at 25.1 ps. The own checks (OC4) all passed: every scan chain
flushed at both levels, every control output known after reset in the RTL and
the netlists, and every target of the target script met (placed cells
108,359, clock spread 18.7 ps, drop 1.72% and 1.70% over both levels).

Slice port budgets
------------------

Flat timing now reports each interface's worst outside delay over the four
slice copies. Run FT4 measured them on R3's databases with sign-off's
parasitics (functional mode, SS; FF is shorter everywhere). Each budget is the
worst figure plus at least 25 ps for later changes at the top, rounded up to
10 ps:

========== ======================== ========= ========================= =========
Interface  Worst input (ps)         Budget    Worst output (ps)         Budget
========== ======================== ========= ========================= =========
``req_``   314.1 (``u_slice3``)     340       414.9 (``u_slice0``)      440
``ret_``   420.6 (``u_slice0``)     450
``sct_``   408.2 (``u_slice0``)     440       450.1 (``u_slice1``)      480
``kb_``    574.7 (``u_slice3``)     600       496.8 (``u_slice0``)      530
``pb_``    486.4 (``u_slice0``)     520
``out_``   446.5 (``u_slice1``)     480
``cnt_``   444.8 (``u_slice3``)     470
``ctl_``   438.8 (``u_slice0``)     470       393.8 (``u_slice3``)      420
========== ======================== ========= ========================= =========

The budgets live in ``signoff/rse_slice.budgets.toml``, which the slice's
configuration includes, flat timing checks and the hand-off copies. The slice
is still built and signed off to 600 ps outside every port, the bound that the
sign-off checks each budget against.

Trial T3 held each port of the engine's budget view to its own interface's
budget. The repairs at global route then stalled at -111 ps with 398 failing
ends for 30 passes (R3: -53 ps and 39 ends after the first), and the routed
engine missed setup by 25.3 ps in the flow's extraction on the prefix sum,
whose repair the port paths had crowded out. The budgets are the outside
delays of a top repaired to the 600 ps bound, read on extracted wires, and
the repairs work on estimated ones, so holding the repairs to them asks for
more than the final layout needs. T3 was stopped before its engine sign-off.
The repairs read the file's ``*`` entries instead, which gives R3's budget
view exactly.

Cost of hold repair
-------------------

``make hold_breakdown`` classifies every cell added after placement repair by
the nets it sits on, from each level's stage databases (R2's slice, R3's
engine). Cells alive in the final layout:

======================== ============ ============ ==========================
Cause                    Slice        Engine top   Engine with four slices
======================== ============ ============ ==========================
Scan hops (hold)         1,749        1,591        8,587
``scan_en`` tree rebuilt 1,227        37           4,945
SRAM inputs (hold)       918          583          4,255
Other setup, slew        134          2,837        3,373
Clock tree               496          347          2,331
Ports (hold)             297          419          1,607
Logic paths (hold)       165          549          1,209
Band crossings (hold)                 229          229
Added                    4,986        6,592        26,536
Removed                  219          3,097        3,973
Net                      +4,767       +3,495       +22,563
======================== ============ ============ ==========================

The slice had 14,939 cells after placement repair, not the 14,547 of P1-48,
so its growth is 31.9%, not 35%. Three causes stand out.

- Scan hops. The flow asks for the constraints' 8 ps of hold uncertainty and
  a further 15 ps of hold margin at both levels. Only 19 of the slice's 1,658
  padded hops would miss hold with no margin, so the margin, not the chain
  order, pays for them.
- The ``scan_en`` tree. The slice's clock tree stage lifts the case analysis
  on ``scan_en`` before its setup repair, not only before hold repair, and
  setup repair then rebuilds the stitched enable tree for 1,227 cells.
  Sign-off holds ``scan_en`` constant in both modes and asks for none of it.
- SRAM inputs. The SRAM clock pins arrive 162 to 180 ps after the clock root
  at FF against a flop mean of 128 ps and maximum of 144 ps, so most of these
  ends need a buffer even with no margin. The fix is the SRAM clock latency.

Trial H1 lowered the slice's hold margin from 15 to 5 ps (the clock tree and
global route repairs) and left all else alone:

=================================== ================== ==================
Slice                               R2 (15 ps)         H1 (5 ps)
=================================== ================== ==================
Cells, final                        19,706             18,301
Hold cells on scan hops             1,749              664
Utilization                         54.3%              53.8%
Flow setup WNS, SS                  +41.6 ps           +27.5 ps
Flow hold WNS, FF                   +10.4 ps           +8.7 ps
Sign-off slack, setup / hold FF     +59.7 / +8.9 ps    +57.6 / +8.3 ps
=================================== ================== ==================

Only the sign-off's slack check ran on H1. Flat timing has shown hold inside
a slice 4 to 6 ps worse than the slice alone, which would leave H1's copies
2 to 4 ps of hold, and the change would move the frozen database that the
descending and signed ECO starts from. It was therefore not kept. The three
fixes above are the first area-recovery job after release, worth about 5,600
cells over the four slices from the margin and 4,900 from the enable tree.

Mutant survivors
----------------

The bench may not reach inside the design, so no assertion on an internal
signal is possible. For the three engine survivors and six slice survivors
of S3 and S6, no legal input sequence at the engine's ports tells the mutant
apart. Each has its reason in the bench's survivor list. A bench of the slice
on its own ports (``rse_slice_tb``, an extra bench of the slice's
configuration) now catches four of them: 98 by an early ``ctl_done`` in a
clear, 3 and 29 by scatter credits held back with the in-flight buffer full,
and 92 by the lanes' turns at a held macro. Run M2:

=================== ================== ==================
Slice mutants       S3                 M2
=================== ================== ==================
All                 27 of 30 (90%)     29 of 30 (96.7%)
Control             17 of 20 (85%)     18 of 20 (90%)
Survivors           1, 3, 29, 92,      1, 93, 100
                    93, 100
=================== ================== ==================

Mutants 1, 93 and 100 only add macro reads whose data no register takes. The
extra bench does not count at a release, so the release figures stay those
of the engine bench.

Own checks as faults
--------------------

Each own check has a ``[[fault]]`` with ``release = true`` in the
configuration of the level it judges: a cut scan input or a tied scan enable
(scan flush and chain tracer, both levels), an unreset ``perm_last`` (the
four-state reset check, RTL and netlist), a pin moved to the wrong edge (the
floorplan check), a slice moved 5 um (the target script) and the ``kb_``
input budget cut to 550 ps (flat timing). Sign-off refuses ``--only`` with
``--release``, so in run F1 the entries ran with ``--only faults`` and the
release flag taken off in a scratch copy: each command passed on its clean
copy and failed on its fault with the expected message. In the fault copy,
flat timing reads the flow's own netlists and parasitics, because the copy
holds no sign-off run's files.
