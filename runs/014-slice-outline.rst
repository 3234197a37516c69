Slice outline, the scan check and release candidate R15
=======================================================

``make -j 2 signoff`` on commit 15a5319 exited 2 with four SIGNOFF PASS: the
project's target check failed the slice's utilization. The slice's outline
was resized for the area that release 1.2 leaves, and the next clean run
(R14) then failed the engine's scan check on a chain that was whole. The
check was mended, and release candidate R15 passed every check. Timing and
power rest on the kit's typical-only SRAM views, so every such figure is an
estimate.

The utilization miss (run RP1)
------------------------------

RP1 is one ``make -j 2 signoff`` in a clean clone of commit 15a5319 with an
empty build folder. It ran 73 minutes, with trial UT1 beside it for the
first eight; the four whole sign-offs passed, as
did flat timing before and after the ECOs, and the own checks failed on one
line:

.. code-block:: text

   check_targets: FAIL slice_utilization: 52.56% of a 91.80 x 165.78 um core (target 54% within 1 point)
   make[1]: *** [checks/checks.mk:92: check_targets] Error 1
   make: *** [flow/flow.mk:319: signoff] Error 1

RP1's sign-off figures equal R13's to the last digit (engine setup 36.69 ps,
hold 7.59 ps, 7,833.6 um2), and so do the timing views that ``make -j 4
handoff`` wrote in its build (``clk`` to ``perm_valid`` 594.8, 419.6 and
319.3 ps, as VR1), so the flow repeats. Its
engine's final flow report reads +28.0 ps setup at SS and +9.4 ps hold at FF,
where the table of runs gives +12.5 and +11.3 ps for R13's; which report R13's
row was read from is not known.

The floorplan sizes the slice's core height from the cell area after
synthesis, grown by a factor for the scan flops, the hold buffers, repair,
the clock tree and the taps, to 54% of the core. The factor was release
1.1's, 1.42. Release 1.2's flow adds far fewer hold cells, and R13's final
slice held 3,317 um2 of cells and taps against 2,482 um2 after synthesis, a
factor of 1.336, with 4,681.6 um2 of macros. The outline sized with 1.42 is
therefore 2.7% too large for the final layout, and the slice ended at 52.56%.
The requirement is a rectangle at 54% utilization; the die area at RTL freeze
is an upper bound (15,787 um2), and a smaller slice keeps the engine's
floorplan otherwise, because the engine's height follows the slices' and
the band under them keeps its height.

The floorplan now takes the factor 1.336 (commit f0e9f51). A trial layout of
that change (UT1, both levels to the final layout, no sign-off) gave 53.89%
on a core of 91.80 x 161.46 um.

================================== ======================= =======================
Outline                            R13 (RP1 equal)         R15
================================== ======================= =======================
slice die                          94.000 x 167.940 um     94.000 x 163.620 um
slice core                         91.80 x 165.78 um       91.80 x 161.46 um
slice rows                         614                     598
slice M6 supply straps, each net   20                      19
slice utilization, final           52.56%                  53.89%
engine die                         457.488 x 230.310 um    457.488 x 225.990 um
engine aspect                      1.99:1                  2.02:1
slice origins                      y 61.290 um             y 61.290 um
================================== ======================= =======================

The slices keep their x positions and orientations, and the band its height,
so the slice ports meet the band as before and the engine's ports keep their
edges. The pin placer places the pins of both levels along their edges at each
layout: against RP1's hand-off, 371 of the slice's 673 signal pins moved, by
at most 7.58 um, and 341 of the engine's 390, by at most 25.92 um (median
4.22 um). The integration guide gives R15's positions; the table of pins that
it gave before had been written for release 1.1 and not renewed since.

The scan check's false cut (R14, SC4, SC5)
------------------------------------------

R14 is one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit f0e9f51. It ran 65 minutes: four SIGNOFF PASS, flat timing passed
before and after the ECOs, the target check passed every target, slice
utilization included, and the engine's scan check failed:

.. code-block:: text

   check_scan: chain 16 has 2248 flops and 2262 inversions
   check_scan: FAIL 442 flops in all are on no chain and not listed as kept off
   check_scan: FAIL chain 16: 0 scan loads after 2248 flops on _07580_

The scan shift simulation of the same netlist flushed all 21 chains. Tracing
the net on each stage's database showed chain 16 whole at the clock tree
stage, where ``_07580_`` (the QN of ``u_sequencer.last_row[1]``) fed
``INVx3_ASAP7_75t_R``, and global-route repair had sized that inverter to
``CKINVDCx20_ASAP7_75t_L``. The check followed only cells named BUF, HB and
INV, so it stopped at the clock inverter. It now follows CKINVDC too, with
its inversion (commit 7cffea8). On R14's engine the corrected check passes
(SC4: 10,880 flops on 5 chains, 20 kept off as listed); on a copy of that
database with the SI pin behind the inverter cut (SC5) it fails at the same
place, on chain 16 after 2,248 flops.

The same trace showed that the regrouping of the chains by clock leaf
(``flow/scan_reorder.tcl``) did only three of the engine's five chains. It
finds a chain by the buffer that the stitch stage puts behind the
``scan_in`` port, and placement repair had replaced the buffers of chains 16
and 17 with its own (``load_slew10802`` and ``load_slew10803``). Those two
chains keep their stitched order. In RP1 the regrouping missed chain 17 alone
("4 chains"). This is left as it is and listed as open.

Release candidate R15
---------------------

R15 is one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 7cffea8 with an empty build folder, started at 20:29 UTC. It ran
68 minutes and exited 0. Its layouts equal R14's figure for figure, as
the flow's inputs equal R14's but for the scan check.

========== ============== ================================================================
Run        Configuration  Result
========== ============== ================================================================
S26        rse_slice      SIGNOFF PASS, 28 checks: setup +120.8 ps (SS), hold +5.46 ps
                          (FF); cell area 3,209.7 um2, power 78.73 mW; drop 0.74% / 0.73%;
                          mutants 29 of 30, 18 of 20
ES16       rse_slice_eco  SIGNOFF PASS, 29 checks: setup +119.3 ps, hold +6.52 ps, 78.76
                          mW; frozen 7 of 7 items (no cell added, three moved)
S27        rse_engine     SIGNOFF PASS, 29 checks: setup +47.5 ps (SS), hold +10.72 ps
                          (FF), shift setup +611.9 ps; cell area 7,769.6 um2, power
                          360.27 mW; drop 1.05% / 1.05%; mutants 29 of 30, 18 of 20
ES17       rse_engine_eco SIGNOFF PASS, 30 checks: as S27; power 360.35 mW; frozen 0
                          changes to ports, netlist and clock tree
FT25       flat timing    PASS at SS and FF in both modes: setup +47.5 ps (SS), hold
                          +10.7 ps (FF); every interface at least 65.1 ps inside its
                          budget (``u_slice3`` ``kb_wdata[98]`` input); ``scan_en``
                          tree +4,975.7 ps setup (SS), +105.9 ps hold (FF); ``pclk``
                          SE pins +5,396.2 ps setup, +228.5 ps hold
FT26       flat timing,   PASS, as FT25 within 0.1 ps; the scan ECO's new hops
           ECO            +9,697.3 ps setup (SS) and +22.2 ps hold (FF) in shift mode
OC16       own checks     scan flush, scan check, reset check of the RTL and the netlist,
                          and every target pass
OC17       own checks,    scan flush, scan check, reset check and the ECO's slice-port
           ECO            check pass
========== ============== ================================================================

In the whole sign-offs the record check is not applicable, since
``--record`` wrote the figures to ``runs/signoff.csv`` instead of comparing
them; the release runs below compare them.

The slice's hold slack in sign-off, 5.46 ps at FF, lies under the 8 ps margin
that its repairs keep on the flow's own extraction (the flow's final report
reads 7.1 ps). The engine's clock tree has 498 buffers in ten levels, all
RVT, and clocks its registers 473.4 ps after the ``clk`` pin at SS on average
(R13: 427.1 ps); the spread across the levels is 19.7 ps. The targets
check's lines that moved:

.. code-block:: text

   check_targets: PASS slice_utilization: 53.89% of a 91.80 x 161.46 um core (target 54% within 1 point)
   check_targets: PASS engine_outline: 457.49 x 225.99 um, 2.024:1 (allowed 1.9 to 2.1)
   check_targets: PASS ir_drop_VDD: slice 0.745% + engine 1.050% = 1.794% (at most 3%)
   check_targets: PASS ir_drop_VSS: slice 0.726% + engine 1.052% = 1.778% (at most 3%)
   check_targets: PASS clock_insertion: u_slice0 453.6, u_slice1 463.4, u_slice2 456.6, u_slice3 457.4, engine registers 473.4 ps: spread 19.7 ps, 9.7 ps among slices (at most 50)
   check_targets: PASS placed_cells: placed 47903 + 4 x 15075 = 108203 (-3.4% against 112000, allowed 100800 to 123200)
   check_targets: PASS routed_cells: routed 52987 + 4 x 16008 = 117019 (at most 120000), +8816 after placement repair (at most 11281)
   check_targets: PASS sram_clock: SRAM clock pins from the flops' mean: slice ss +0.4 to +7.8 ps (16), slice ff +0.7 to +8.0 ps (16), engine ss -13.6 to -6.7 ps (2), engine ff -13.9 to +0.8 ps (2) (at most 15 ps either way)

Against R13 (runs S21, S22, OC12 and HB1):

=============================== ================ ================
Figure                          R13              R15
=============================== ================ ================
slice setup at SS / hold at FF  +108.8 / +7.06   +120.8 / +5.46 ps
slice cell area / power         3,219.4 um2,     3,209.7 um2,
                                78.84 mW         78.73 mW
slice cells placed / routed     14,994 / 16,069  15,075 / 16,008
slice drop, VDD                 0.71%            0.74%
engine setup at SS / hold at FF +36.7 / +7.59    +47.5 / +10.72 ps
engine cell area / power        7,833.6 um2,     7,769.6 um2,
                                361.46 mW        360.27 mW
top cells placed / routed       47,644 / 51,975  47,903 / 52,987
top clock buffers               413              498
top drop, VDD                   1.00%            1.05%
worst slice port margin (flat)  76.8 ps          65.1 ps
=============================== ================ ================

``make hold_breakdown`` on R15's build (run HB2) gives the cells added after
placement repair by cause:

======================== ========= ========= ========= =========
Cause                    Slice R13 Slice R15 Top R13   Top R15
======================== ========= ========= ========= =========
Scan hops (hold)         54        52        293       795
SRAM inputs (hold)       250       212       198       109
Ports (hold)             489       460       268       270
Logic paths (hold)       70        40        136       259
Band crossings (hold)                        2         219
Clock tree               284       259       413       498
Other setup and slew     64        124       10,473    14,017
Added                    1,211     1,147     11,783    16,167
Removed                  136       214       7,452     11,083
======================== ========= ========= ========= =========

R13's slice equals R11's, whose figures are in the hold repair recovery
record.

The top's scan hops take 795 hold cells, 502 more than R13's; the two chains
that the regrouping missed hold 5,381 of the top's 10,880 chained flops.

The layout pictures in ``runs/`` are R15's (``make pictures``).

Release runs and hand-off
-------------------------

``make -j 4 release`` in R15's build, after its ``make signoff``, ran 56
minutes and gave SIGNOFF PASS in all four runs at the release bars: RS29
(slice, 30 checks, 3 faults), RS30 (engine, 31 checks, 6 faults), RS31 (ECO'd
slice, 31 checks, 1 fault) and RS32 (ECO'd engine, 32 checks, 1 fault), every
planted fault failing its check and every figure within the record's
tolerance of ``runs/signoff.csv``. At the release bars the slice's mutant
draws stand at 90% and 85% (27 of 30, 17 of 20), as in release 1.1 and R13,
since sign-off then counts no extra bench. The excerpts are
``release_1_2_*.txt`` in ``runs/``, and those of the whole sign-offs
``signoff_1_2_*.txt``.

``make -j 4 handoff`` gave 72 files with manifests (HO6), and every hand-off
constraints file timed alike with the project's. Its manifest names the
working tree as changed in ``runs/signoff.csv``, which R15's ``--record`` had
rewritten and which was committed afterwards. The frozen engine's three
timing views were read, linked and timed in OpenSTA with propagated clocks
(VR2): 660.1, 460.7 and 347.3 ps from ``clk`` to ``perm_valid`` at SS, TT and
FF (R13: 594.8, 419.6 and 319.3 ps), and clock tree paths of 383.2 to
440.2 ps for ``clk`` at SS (R13: 343.3 to 410.0 ps), so the later clock
insertion gives 30 to 40 ps of the 65 ps at SS.

What was not run or stays open
------------------------------

- The regrouping of the scan chains finds a chain by its input buffer's name,
  skips without failing a chain whose buffer repair replaced, and so left the
  engine's chains 16 and 17 in their stitched order.
- The tree builder's choice of buffer family is not pinned by the flow, so
  the engine's clock insertion moves between netlists and layouts (473.4 ps
  at SS in R15, 427.1 ps in R13).
- The engine's outline is 4.32 um lower than release 1.1's, which a chip
  floorplan made for release 1.1 sees.
- No ECO script changed: both slice ECOs ran on the new slice as they are and
  kept its outline, pins and placement (ES16).
