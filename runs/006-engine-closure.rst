Engine closure: port budgets, drop and slew
===========================================

Run S2 and flat timing FT1 left three faults at the engine: 46 pins over the
slew limit, a static drop of 2.49% (VDD) and 1.98% (VSS) against 1.5%, and 47
slice pins whose top side took more than the slice's 600 ps port budgets. This
record follows the three fixes from trial builds to the release run R2.

Port budgets
------------

Flat timing of R1 showed where the top's side of a slice port went. On the
worst output, ``u_slice0/kb_rdata[61]`` to ``u_output/middle_data[61]``, the
top spent 768 ps: five hold buffers (``HB1xp67``) that setup repair had taken
as rebuffers, weak ``BUFx2``/``BUFx3`` repeaters with 100 to 160 ps edges, the
output mux and two hold buffers at the register. The request path from
``u_slice3`` to the hub had eight ``HB`` cells in a row. The engine's repairs
met the clock over the whole path, so they took for the top whatever time the
slice's view left, and nothing held them to the budget.

Trial T1 barred the ``HB`` cells from electrical and setup repair (hold repair
keeps them) and added the routed repair stage. Timing still met (flat setup
+4.8 ps at SS), but the budgets got worse: the top now used the time that the
faster rebuffers saved, up to 782 ps on an input (``u_slice3/kb_wdata[118]``)
and 749 ps on an output (``u_slice1/kb_rdata[5]``). The router's repair also
buffered 6,868 nets into and over the slices against crosstalk, which no
limit asks for (6,074 buffers, 70,042 top cells), and global routing ended
with 2,387 overflowing edges against 544 before.

Trial T2 (sources equal to commit 5952f4f) added the budget view of the slice
(``flow/budget_view.py``, described in the flow's README) for every repair
from the clock tree on, and left out the crosstalk buffering. Flat timing on
the flow's own extraction then passed at SS and FF with every slice pin
within budget:

======== ========================== =================================
Copy     Worst input (ps outside)   Worst output (ps outside)
======== ========================== =================================
u_slice0 547.2, ``scan_in[1]``      500.6, ``scan_out[1]``
u_slice1 543.1, ``scan_in[1]``      495.3, ``scan_out[0]``
u_slice2 549.8, ``scan_in[1]``      498.5, ``scan_out[2]``
u_slice3 576.1, ``kb_wdata[101]``   507.2, ``scan_out[2]``
======== ========================== =================================

Flat setup was +9.0 ps at SS and hold +12.6 ps at FF. The top came out with
52,587 cells (59,918 in R1) and 465 overflowing edges at global route, and
routed clean.

Static drop
-----------

The drop analysis draws each slice's current (79.4 mW, its own sign-off run's
power) at the middle of each of its 20 M6 supply straps. From there it runs
along the 0.288 um strap (0.38 ohm a square, about 1.3 ohm per um) to the
nearest M7 strap and down through a 3 x 2 V6 array (8.2 ohm a cut). In R1 the
nearest VDD strap stood 2.5 um from the middle of ``u_slice0``, and that
distance made most of its 17.4 mV.

Run G1 rebuilt the engine's floorplan and grid with the slices a whole number
of M7 pitches apart (103.68 um), so that every slice sees the straps at the
same place, and compared strap patterns around the slice's middle ``c`` with
the sign-off's analysis engine and the kit's resistances, the slices alone
drawing current (no standard cell power; an estimate of the slices' share of
the drop only):

======= =============================================== ========= =========
Pattern M7 straps near the middle of each slice         VDD (mV)  VSS (mV)
======= =============================================== ========= =========
R1 grid 8.64 um pairs, not aligned (u_slice0)           17.4      13.8
A       pair VSS c-1.632, VDD c-0.544                   9.5-9.8   14.5-14.7
B       A, and VSS c-2.72, VDD c+0.544                  5.5       13.4-13.6
C       B, and VDD c-3.808, VSS c+1.632                 5.3       9.0
P1      pair VSS c-0.544, VDD c+0.544; VDD c-1.632,     6.9-7.0   7.0-7.1
        VSS c+1.632
P2      P1, and VSS c-2.72, VDD c+2.72                  6.4-6.5   6.5-6.6
======= =============================================== ========= =========

The R1 row reproduces run S2's figure at ``u_slice0`` to the tenth of a mV,
which checks the method. P1 (1.0% on each rail) went into the flow; P2 gains
0.07 points for two more straps a slice.

Slew
----

The 46 slew misses of S2 lay on rebuffers and steering cells near
``u_slice2`` that repair had sized on global routes. The new ``eco`` stage
repairs the routed database on extracted parasitics, routes the changed nets
again and keeps a round only where it gained. In T2 it found 6 slew misses
and a setup miss of 64 ps against the budget view, and ended its second round
at +6.2 ps with no pin over a limit.

Release run
-----------

``make -j 2 signoff`` ran in a clean clone of commit 5952f4f with an empty
build folder (run R2). It built the slice in under two minutes and ran its
whole sign-off while the engine was built (six minutes), then the engine's
whole sign-off, flat timing and the project's own checks. The builds equal
the slice of R1 and the trial T2 file for file. The clone did not stand
beside the locked limits, so ``lock`` was not applicable there; the same
check passed for both configurations in the project's own checkout.

The slice passed its whole sign-off again (run S3, ``SIGNOFF PASS``, 27
checks, 17.5 minutes; excerpt in ``signoff_rse_slice.txt``).

The engine's whole run (S4, 110 minutes, most of it DRC on 221 windows)
passed every check's own items: setup +21.2 ps at SS, hold +13.6 ps, no pin
over a slew, load or fanout limit, drop 1.00% (VDD) and 1.01% (VSS) against
1.5%, no router violation, no DRC marker beyond the rules that stock blocks
break (129,431 markers there), LVS, gate-level simulation, mutants (96.7% and
90%), coverage 99.7% of lines and 99.5% of branches, and the levels check of
the slice run. It ended ``SIGNOFF FAIL`` only because the pending rows of
electrical, ir, routing, drc and levels had nothing left to cover, and
``record`` stayed open for want of an engine row. Commit 1ab6bed removed
those rows, and run S5 ran the engine's whole sign-off again on the same
build with ``--record`` and ``-j 8``: ``SIGNOFF PASS``, 28 checks, in 66
minutes (excerpt in ``signoff_rse_engine.txt``). Its figures are the
engine's rows in ``signoff.csv``.

Flat timing (FT2), on the sign-off runs' netlists and parasitics, passed at
SS and FF in both modes: setup +20.0 ps at SS, hold +13.5 ps at FF, and every
pin of every slice copy within its 600 ps budget.

The own checks (OC2) first failed the engine's scan flush: the routed repair
had taken a ``CKINVDCx20`` as a rebuffer on chain 18, and the chain tracer
knew only ``INV*`` and ``BUF*``/``HB*`` cells, so 1,671 flops lay on no chain.
With ``CKINV*`` counted as an inverter (commit 69ab6b1) all 21 engine chains
flushed on the same netlist. The four-state reset check passed on the RTL
and on the routed netlists. The targets check passed the slice's
utilization (54.32%), the outline (457.49 x 230.31 um, 1.99:1), the channels
(9.68 to 9.69 um), the SLVT share (0% at both levels), the drop added over
both levels (1.72% on VDD, 1.70% on VSS, against 3%) and the placed count
(108,359 against about 112,000; 131,411 routed, not judged). It failed the
project's own bound on clock insertion across the levels: the slices'
registers are clocked at 422.9 to 429.0 ps and the engine's at 477.8 ps on
average, a spread of 54.9 ps against 50 ps. The tree builder balances each
slice's clock pin by the largest clock-tree path of its view (about 290 ps),
while the slice's registers sit at about 230 ps on average behind the pin.

Clock balance (R3)
------------------

The engine's tree had balanced each slice's clock pin by the largest
clock-tree path of the slice's view (about 290 ps), while the slice's
registers sit about 230 ps behind the pin on average, so OC2 found them
clocked 54.9 ps ahead of the engine's. From commit 48f9702 the budget view
gives both clock-tree paths the slice's mean latency (228.1 ps), and the tree,
which already read that view, balances the registers on average.

Release build R3 is that commit's engine, built by ``make engine_final`` in a
clean clone of 69ab6b1 carrying the same change (the commit adds comments
only), beside the slice of R2 (its GDS and sign-off run S3 taken over from
R2; the slice's sources did not change). The top came out with 52,098 cells
and a tree 37 ps shallower (engine registers at 440.5 ps on average, from
477.8). On it:

- the engine's whole sign-off gave ``SIGNOFF PASS`` (run S6, with ``--record`` and
  ``-j 10``): setup +35.6 ps at SS, hold +13.8 ps, no pin over a limit, drop 1.01% (worst rail) against 1.5%, no router violation, no DRC marker beyond the rules that stock blocks break, mutants 96.7% and 90%, coverage 99.7% / 99.5% of lines and branches, power 363.7 mW;
- flat timing (FT3) passed at SS and FF: setup +35.6 ps at SS, hold +13.7 ps
  at FF, and every slice pin within its budget (worst margin 25.3 ps, an input
  of ``u_slice3``);
- the own checks (OC3) all passed: scan flush of every chain at both levels,
  the four-state reset check, and every target, the clock insertion spread now
  18.7 ps (421.8 to 431.1 ps at the slices' registers, 440.5 ps at the
  engine's) against the 50 ps bound, the drop added over both levels
  1.72% (VDD) and 1.70% (VSS), and 108,359 cells placed (130,922 routed, not judged).

``make signoff`` from a clean checkout ran on R2 (commit 5952f4f), not on
R3: R3's checks ran as the separate steps above.

The targets check now takes the placed count from each level's placement
report, as the requirement counts cells, and prints the routed count beside
it. It was seen to fail on two bad inputs: an engine report whose total did
not add up with four slices (not judged), and one with 135,000 cells placed
(+20.5%, failed).

