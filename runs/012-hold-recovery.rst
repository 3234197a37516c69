Hold repair recovery and release 1.2
====================================

Release 1.1 added 22,563 cells after placement repair to the engine with its
four slices (108,359 placed, 130,922 routed). The closure record put most of
them on three choices of the flow: a 15 ps hold margin on top of the
constraints' 8 ps, setup repair rebuilding the ``scan_en`` tree once the case
analysis was lifted, and SRAM clock pins clocked 35 to 60 ps after the flops.
Release 1.2 removes each at its cause (Specification, Hold repair and clock
latency) with the RTL, the testbench, the constraints, the outline, the pins
and the port budgets unchanged. Timing and power rest on the kit's
typical-only SRAM views, so every such figure is an estimate.

The hold margin (run HG1)
-------------------------

``scripts/endpoint_slacks.tcl`` listed the FF hold slack of every endpoint
under 100 ps in release 1.1's build R6 (commit 81afbc6), with ``scan_en`` free
as R6's repairs saw it: on the global-route database after its repair, on the
global-route estimate, and on the final layout with sign-off's FF parasitics.
Flat timing of R6 at FF with ``FLAT_HOLD_LIST=1`` listed the same for the
engine with its four slices. ``scripts/hold_gap.py`` compared them pin by pin:

.. code-block:: text

   rse_slice: hold at FF, global-route estimate against the final layout
   kind               pins  max loss | in window  max loss final min
   data               4340     13.04 |         1     -1.71     20.24
   data from port      453     17.81 |        53      7.08     13.70
   port                206     10.18 |         0         -         -
   scan_enable        6051      8.57 |         0         -         -
   scan_in            5858     12.23 |      2149      3.98     13.91
   sram                500     30.12 |         0         -         -
   largest loss in the window [15, 21) ps: 7.08 ps (data from port, kb_wdata_q[58]$_DFF_P_/D)
   largest loss inside the engine, endpoints under 25 ps alone: 0.03 ps (15617 endpoints compared)
   hold margin: 8 ps

   rse_engine: hold at FF, global-route estimate against the final layout
   kind               pins  max loss | in window  max loss final min
   data               8805     42.44 |        12      0.14     19.18
   data from port      246     19.67 |        17      0.71     16.73
   port                152      9.36 |         0         -         -
   scan_in           10876     30.05 |      1015      5.17     13.75
   slice                16     18.21 |         0         -         -
   sram               531     19.41 |         0         -         -
   largest loss in the window [15, 21) ps: 5.17 ps (scan_in, u_hub.g_steer[0].u_steer/steer_key[31]$_DFF_P_/SI)
   largest loss inside the engine, endpoints under 25 ps alone: 0.98 ps (3786 endpoints compared)
   hold margin: 7 ps

The window holds the endpoints that lay within 6 ps above the 15 ps margin
then in force, the ones a repair leaves at its margin. Larger losses belong to
endpoints with more slack at global route: a port path with 30 ps there lost
up to 17.8 ps and kept over 10 ps at sign-off. The engine's comparison spans
its routed repair, which pads hold again to its own margin, so its losses are
cut off there (review row H5). The script failed on a malformed list (exit 1,
"line 1 is not a slack line").

Trials at global route and on the final layout
----------------------------------------------

Each trial ran in a scratch build from the stage that changed, with the
cells and slack of the flow's own extraction. ``make hold_breakdown
HOLD_AT=grt`` gave the cause table at global route.

====== =========================================================== ============ ============ ==============
Trial  Change                                                      Slice cells  Top cells    Flow setup /
                                                                   (routed)     (routed)     hold (ps)
====== =========================================================== ============ ============ ==============
R6     release 1.1                                                 19,706       52,098       +41.6 / +10.4,
                                                                                             +27.1 / +13.4
H2     margin 8/7 ps, setup repair with the case analysis, hold    16,653       50,919       +90.3 / +8.7,
       with ``scan_en`` free, tree ``dont_touch``, SRAMs on the                              +23.7 / +8.1
       tree
H3     no stage lifts the case analysis, no ``dont_touch``,        16,659       51,085       +61.8 / +8.4,
       BUFx12f upper levels of at most 8 in the enable tree                                  +28.0 / +10.7
H4     budget view per interface, tree ``dont_touch`` again, the   16,842       49,386       +99.9 / +7.7,
       stitch's teardown through inverters, the tree's own                                   +9.4 / +10.4
       electrical check
H5     the tree's groups bounded to 80 um                          16,842       50,516       +99.9 / +7.7,
                                                                                             +0.7 / +9.3
H6     the engine's routed repair aims 10 ps above setup           16,842       50,585       +99.9 / +7.7,
                                                                                             -9.9 / +9.3
H7a    no margin kept in hand in the budget view, routed repair    16,842       50,378       +99.9 / +7.7,
       aiming at zero                                                                        -11.6 / +9.0
H7b    as H7a, routed repair aiming 10 ps in five rounds           16,842       50,377       +99.9 / +7.7,
                                                                                             -2.5 / +9.2
H8a    10 ps in hand in the budget view, routed repair aiming      16,842       50,638       +99.9 / +7.7,
       20 ps in five rounds (kept)                                                           +26.0 / +9.3
H8b    as H8a, aiming 10 ps in five rounds                         16,842       50,586       +99.9 / +7.7,
                                                                                             -9.7 / +9.3
====== =========================================================== ============ ============ ==============

Figures are slice then engine. What each trial showed:

- H2, slice at global route: 1,748 cells added after placement repair
  against R6's 4,986, none on the ``scan_en`` tree (R6: 1,361 by setup
  repair at the clock tree stage); scan hops 938 (1,749), SRAM inputs 180
  (918). At the engine the upper levels of the enable tree, which setup repair
  had rebuilt in R6, broke the 320 ps slew limit by up to 213 ps once nothing
  rebuilt them.
- H3: the kit's scan flop checks SI whatever SE holds (a session on H2's
  slice timed ``entry[30].row[11]/SI`` in the functional case analysis at
  +20.5 ps, and found no path to its SE pin), so no stage needs to lift the
  case analysis. The review (rows H1 to H4) then found the port budgets
  missed in flat timing, the tree rebuilt by placement repair, 837 SE pins
  behind a leftover inverter chain, and no check of the tree's slew.
- H4: flat timing of the trial on the flow's parasitics passed at SS and FF,
  every interface at least 36 ps inside its budget. The tree's own electrical
  check failed at the engine (six misses, worst 411.7 ps at
  ``scan_en_buffer_2_1/A``, behind a root net that ran the whole band).
- H5: no miss on the tree; the engine's worst setup path at SS, inside the
  prefix sum, kept +0.7 ps after global route had ended 45.9 ps short on a
  slice port held to its budget.
- H6: aiming 10 ps above setup in three routed rounds left the engine at
  -9.9 ps after extraction and one slew miss.
- H7: with no margin in the budget view the routed repair met its view, but
  the final layout missed setup from the input port ``perm_ready`` to the
  output stage's beat registers (-11.6 ps; -2.5 ps aiming 10 ps in five
  rounds). The routed repair times port paths against the reference register
  chosen when it reads the constraints, and the final timing chooses again.
- H8: H5's inputs, built once more from the floorplan on, gave the same cell
  count and slack (50,516 cells, +0.7 ps); the layouts were not compared byte
  for byte. Aiming 20 ps in five
  rounds kept +26.0 ps after extraction (its rounds reached +21.1 ps on their
  own extraction); aiming 10 ps gave -9.7 ps. The slack at the end of the
  routed repair moves by tens of ps between such settings, so H8a's setting
  is kept for its result, not from a trend. Flat timing of H8a on the flow's
  parasitics passed at SS (setup +26.0 ps) and FF (hold +7.7 ps), every
  interface at least 77 ps inside its budget.

SRAM clock pins
---------------

With the SRAM clock pins on the tree, the clock tree stage gave the slice's
sixteen pins +4.0 to +11.2 ps from the flops' mean at FF on the placement
estimate (H2; R6: +34 to +52 ps on sign-off's extraction), and the final
stage +0.9 to +7.6 ps at FF and +1.2 to +6.1 ps at SS on its own extraction
(H5). The engine's two staging macros lay -8.4 to -6.9 ps from the top's mean
at FF (H5).

Checks seen to fail
-------------------

======= ============================================================= ==========================================
Run     Input                                                         Result
======= ============================================================= ==========================================
CT1     ``make check_targets`` on R6's build, with the new targets    FAIL routed_cells: 130,922 routed (at
                                                                      most 120,000), +22,563 (at most 11,281);
                                                                      FAIL sram_clock: no report
FT10    flat timing of R6 at FF, watching a spare gate's input pin    FAIL: ``u_slice0/spare_lane0_0/A`` to
        (``spare_lane0_0/A``), which nothing drives in either mode    ``u_slice3``: untimed in shift mode
FT11    flat timing of R6 at SS with a planted copy of the            FAIL: scan_en tree setup slack
        constraints: a 9.9 ns shift input delay on ``scan_en``        -1,558.0 ps
FT12    flat timing of R6 at SS with the enable check                 PASS: setup +4,342.0 ps, hold +66.9 ps
                                                                      at the enable tree's ends on ``clk``
H4      check_targets' enable_electrical on trial H4                  FAIL: six misses at the engine
FT17    flat timing of R10's layouts (sign-off parasitics of R10's    PASS at SS and FF; ``pclk`` SE pins: 117
        slice and SL1's engine) with the ``pclk`` enable check        timed, setup +5,410.7 / +5,643.0 ps,
                                                                      hold +375.0 / +224.1 ps (SS / FF);
                                                                      every other report as FT16
FT18    FT17 at SS with a planted copy of the constraints: ``pclk``   FAIL: scan_en tree to pclk setup slack
        at 4.4 ns in shift mode                                       -189.3 ps (and shift setup WNS)
CT2     check_targets' enable_tree on R6's final netlists (placement  FAIL: slice 6,051 of 6,051 enable pins
        rebuilt the tree, release 1.1)                                not on a leaf, 100 stitch buffers
                                                                      outside the tree; engine root
                                                                      BUFx2, 10,886 of 10,886 pins off
CT3     check_targets' enable_tree on trial H14b (R9's slice, the     PASS: slice 6,051 pins, 293 buffers
        final flow's engine)                                          in 4 levels; engine 10,886 pins, 600
                                                                      buffers in 7 levels; no fault
======= ============================================================= ==========================================

FT10 is the failing run of the branch that release 1.1 left unseen: a watched
pin that the shift mode leaves untimed. FT10 to FT12 ran in a scratch folder
on R6's sign-off netlists and parasitics with commit 2990c7a's flat timing.

Mutant draws at the release bars
--------------------------------

The release runs' mutant draws of the slice and the ECO'd slice leave out the
slice's own bench (90% and 85%, against 96.7% and 90% in the whole runs). The
cause is sign-off, as documented: its help on the mutants check says that an
extra bench counts for coverage and mutants except at a release, and no key
of an ``[[extra_bench]]`` entry changes that. Both configurations list the
bench correctly; R6's release runs read its file (same input hashes as the
whole runs) and built only the engine's bench for the draw. The same 53
mutants were drawn in both; three verdicts differ (3 and 29 caught by the
slice bench's ``hold`` test, 92 by ``alternate``), which is the whole gap. This
is sign-off's intended behaviour, not a fault, so no pending row stands for
it; the release bars (85% and 70%) pass without the slice bench. A release
mutants run was not repeated for this finding.

Release candidate R7
--------------------

R7 is one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 934a186 with an empty build folder, started at 22:31 UTC on a machine
shared with the continuous-integration run CI10 and the analysis sessions
below. Its layouts equal the trials': the slice of H4 and the engine of H8a
(the same cell counts and flow slack at every level).

========== ============== ================================================================
Run        Configuration  Result
========== ============== ================================================================
S13        rse_slice      SIGNOFF PASS, 28 checks: setup +105 ps (SS), hold +7 ps (FF);
                          cell area 3,263.4 um2, power 78.83 mW; mutants 96.7% / 90%
ES5        rse_slice_eco  SIGNOFF FAIL, 28 of 29 checks passed: frozen failed on one item,
                          "frozen.except names that match no change: ctl_flags_q[0]"
========== ============== ================================================================

R7's engine sign-off (S14) was stopped at 23:44 UTC, after 23 of its checks
had passed and none had failed (slack, electrical, drc, lvs, ir, gatesim and
mutants among them), to make room for release candidate R8 with the chains
regrouped by clock leaf; its ECO'd engine, flat timing and own checks were
not run.

ES5's one failure is the configuration's: the scan ECO legalized three of
its four registers away from their places in the rebuilt slice, and the
fourth kept its place, so an except entry matched nothing. Commit 4d9d35c
names the three; ``signoff run --only frozen`` with it on R7's build passed
(run FZ1, 7 of 7 items). Every other check of ES5 passed: setup +103 ps,
hold +7 ps, cell area 3,265.4 um2, power 78.85 mW, mutants 96.7% / 90%.

Cells added after placement repair
----------------------------------

``make hold_breakdown`` on R6's and R7's final layouts, with the script of
commit 934a186 (both under the functional case analysis; the causes do not
depend on it). Cells alive in the final layout, added after placement repair:

======================== ========= ========= ========= ========= ========================
Cause                    Slice R6  Slice R7  Top R6    Top R7    Engine with four slices
                                                                 R6 / R7
======================== ========= ========= ========= ========= ========================
Scan hops (hold)         1,749     896       1,591     1,507     8,587 / 5,091
``scan_en`` tree         1,227     0         37        0         4,945 / 0
SRAM inputs (hold)       918       192       583       86        4,255 / 854
Ports (hold)             297       430       419       259       1,607 / 1,979
Logic paths (hold)       165       47        549       676       1,209 / 864
Band crossings (hold)                        229       234       229 / 234
Clock tree               496       284       347       532       2,331 / 1,668
Other setup and slew     134       2         2,837     1,662     3,373 / 1,670
Added                    4,986     1,851     6,592     4,956     26,536 / 12,360
Removed                  219       3         3,097     1,553     3,973 / 1,565
Net                      +4,767    +1,848    +3,495    +3,403    +22,563 / +10,795
======================== ========= ========= ========= ========= ========================

"Other setup and slew" is the setup and slew repair away from the ``scan_en``
tree. The engine with its four slices routes at 118,006 cells (R6: 130,922)
after 107,211 placed (108,359): 50,638 in the top and 16,842 in each slice.
The ports' hold cells grew in the slice (297 to 430): with the SRAM inputs and
the scan hops no longer padded, the input ports' paths to the registers beside
the pins are the slice's largest remaining hold cost at 8 ps. What remains in
the slice are hops between neighbouring flops of the chains (their clock-to-Q
and a short wire under the 8 ps uncertainty and 8 ps margin), input ports'
paths to their first register, and the SRAM inputs' 50 ps hold check.

Chains regrouped by clock leaf (trial H9)
-----------------------------------------

R7's slice still padded 763 scan hops, and 761 of them ran between two leaves
of the clock tree (a session over R7's final slice; R6: 1,660 of 1,677). The
stitch stage orders the chains before the tree exists, so the clock tree stage
now regroups each chain by leaf (``flow/scan_reorder.tcl``). Trial H9, in the
scratch build from H8a's:

========================================== =============== ===============
Figure                                     R7              H9
========================================== =============== ===============
hops between clock leaves, slice           4,128           394
hops between clock leaves, top             4,443           425
slice hold cells on scan hops              896             54
slice cells routed                         16,842          16,113
engine top cells routed                    50,638          49,995
engine with four slices, routed            118,006         114,447
added after placement repair               +10,795         +6,738
flow setup at SS, slice / top (ps)         +99.9 / +26.0   +104.8 / +23.8
flow hold at FF, slice / top (ps)          +7.7 / +9.3     +8.7 / +9.5
========================================== =============== ===============

On H9 the slice's scan check and scan shift flush passed, as did the engine's
scan check and its flush of all 21 chains, slices' included; flat timing on
the flow's parasitics passed at SS (setup +23.8 ps) and FF (hold +9.6 ps) with
every interface at least 53 ps inside its budget and the enable tree at
+4,827.6 ps. The SRAM inputs' and ports' hold cells in the slice rose (192 to
292 and 430 to 483), which the tree's and the repair's new placement of the
hold buffers gives; they were not studied further.

The margin on release 1.2's slice (run HG2)
-------------------------------------------

The same lists on R7's slice, with its sign-off FF parasitics and the
functional case analysis: in the window of 8 to 14 ps at global route lay 626
scan hops, whose largest loss to sign-off was 4.50 ps (final minimum 7.13 ps);
no other kind of endpoint lay in the window. The margin that the derivation
gives on R7 is 5 ps, under the 8 ps in force; it was not lowered further. The
engine's lists and the flat term on R7 were not made, since R7's engine
sign-off was stopped.

The margin on release 1.2's layouts (run HG3)
---------------------------------------------

The same lists on release candidate R10's layouts (commit 6473b0a; its slice
and engine are byte for byte R9's slice and trial H14b's engine), with the
slice's sign-off FF parasitics of R10 and the engine's of SL1, and flat timing
at FF on those parasitics with ``FLAT_HOLD_LIST=1`` (both modes):

.. code-block:: text

   rse_slice: hold at FF, global-route estimate against the final layout
   kind               pins  max loss | in window  max loss final min
   data               4215     10.26 |         0         -         -
   data from port      453     17.93 |         0         -         -
   port                210     23.30 |         0         -         -
   scan_in            5859     10.03 |         2      1.03     11.80
   sram                497     28.77 |         0         -         -
   largest loss in the window [8, 14) ps: 1.03 ps (scan_in, lane[0].u_lane.u_inflight.entry[9].key[6]$_DFF_P_/SI)
   largest loss inside the engine, endpoints under 25 ps alone: 2.57 ps (u_slice3/kb_rdata[115]$_DFFE_PP_/SI, 11948 endpoints compared)
   hold margin: 4 ps

   rse_engine: hold at FF, global-route estimate against the final layout
   kind               pins  max loss | in window  max loss final min
   data               8393     25.25 |         0         -         -
   data from port      220     13.37 |        17      0.60     10.13
   port                148     21.23 |         0         -         -
   scan_in           10877     24.03 |         6     -0.11     10.46
   slice               145     28.93 |         0         -         -
   sram                507     29.57 |         0         -         -
   largest loss in the window [7, 13) ps: 0.60 ps (data from port, u_frontend.u_apb_regs.word[2]$_DFFE_PP_/D)
   largest loss inside the engine, endpoints under 25 ps alone: 0.00 ps (u_sequencer.streaming$_SDFF_PP0_/SI, 3770 endpoints compared)
   hold margin: 1 ps

The flat term on release 1.2 is 2.57 ps for the slice (0.03 ps on R6) and
none for the engine. The derivation gives 4 ps and 1 ps, under the 8 ps and
7 ps in force; the margins were not lowered in this release. Flat hold at FF
on these parasitics was +10.1 ps in both modes.

Release candidate R10 (stopped by the machine)
----------------------------------------------

R10 was one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 6473b0a with an empty build folder, started at 02:36 UTC. Its slice
layout is R9's byte for byte and its engine layout trial H14b's (the final
DEF and netlist hashes are equal). Two runs finished:

========== ============== ================================================================
Run        Configuration  Result
========== ============== ================================================================
S18        rse_slice      SIGNOFF PASS, 28 checks: setup +108.8 ps (SS), hold +7.06 ps
                          (FF); cell area 3,219.37 um2, power 78.84 mW; 52.56% utilization,
                          16,069 cells placed
ES8        rse_slice_eco  SIGNOFF PASS, 29 checks: setup +105.1 ps, hold +8.17 ps; cell
                          area 3,221.76 um2, power 78.87 mW; 4 cells resized, 2 moved, 23
                          nets rerouted
========== ============== ================================================================

The engine's and the ECO'd engine's sign-offs were running (the engine's had
passed its mutants check, 3,813 s in) when the machine was shut down; every run
ended with it, and the build folder was lost. Nothing of the engine's
sign-off is on record from R10. Release candidate R11 repeats the whole build
from the commit after the ``pclk`` enable check (below).

Cells added after placement repair in release 1.2 (R11)
-------------------------------------------------------

``make hold_breakdown`` on release candidate R11's final layouts (below),
against R6's from the table above. Cells alive in the final layout, added
after placement repair, under the functional case analysis:

======================== ========= ========= ========= ========= ========================
Cause                    Slice R6  Slice R11 Top R6    Top R11   Engine with four slices
                                                                 R6 / R11
======================== ========= ========= ========= ========= ========================
Scan hops (hold)         1,749     54        1,591     81        8,587 / 297
``scan_en`` tree         1,227     0         37        0         4,945 / 0
SRAM inputs (hold)       918       250       583       116       4,255 / 1,116
Ports (hold)             297       489       419       512       1,607 / 2,468
Logic paths (hold)       165       70        549       137       1,209 / 417
Band crossings (hold)                        229       0         229 / 0
Clock tree               496       284       347       330       2,331 / 1,466
Other setup and slew     134       64        2,837     7,270     3,373 / 7,526
Added                    4,986     1,211     6,592     8,446     26,536 / 13,290
Removed                  219       136       3,097     6,386     3,973 / 6,930
Net                      +4,767    +1,075    +3,495    +2,060    +22,563 / +6,360
======================== ========= ========= ========= ========= ========================

The engine with its four slices routes at 114,752 cells (R6: 130,922) after
108,392 placed: 14,994 placed and 16,069 routed in each slice, 48,416 and
50,476 in the top. The three causes that the job named fell from 17,787 cells
to 1,413. Of the 1,413, the SRAM inputs' come from the kit's 50 ps hold check
at the macros' data, address and enable pins, which no clock latency removes
(slack behind them at FF: 31.9 ps worst in the slice, 39.0 ps in the top); the
scan hops' 297 are hops that still run between clock leaves or between
neighbours too close for the 8 ps uncertainty and margin. The ports' hold cells
rose in the slice (297 to 489): the input ports' paths to the registers beside
the pins are now its largest hold cost. In the top, setup repair at the clock
tree stage, at high effort, rebuilt 7,106 cells of logic and removed 5,126
synthesized ones (trials H14a and H14b), so the top's "other setup and slew"
row grew while its net added count fell. The same report lines, from
``build/checks/hold_breakdown/*/summary.rpt``:

.. code-block:: text

   rse_slice: 14994 cells after placement repair, 16069 in the final layout (taps, fill and macros aside)
   added after placement repair 1211, removed 136, net +1075 (7.2% of the placed count)
   rse_engine: 48416 cells after placement repair, 50476 in the final layout (taps, fill and macros aside)
   added after placement repair 8446, removed 6386, net +2060 (4.3% of the placed count)

Paths into and out of the SRAMs
-------------------------------

Worst slack of the slice's paths into and out of its macros, timed by
``scripts/endpoint_slacks.tcl`` on the final layouts with sign-off's
parasitics (not sign-off's own report):

================================ ============ ============ ============
Slice, worst slack (ps)          R6           R7           R11
================================ ============ ============ ============
setup into the macros, SS        +83.5        +218.6       +188.8
setup out of the macros, SS      +155.5       +157.3       +128.6
hold into the macros, FF         +22.5        +15.0        +17.2
hold out of the macros, FF       over 400     over 400     over 500
================================ ============ ============ ============

R11's column is ``scripts/endpoint_slacks.tcl`` on R11's final slice with the
SS and FF parasitics of its sign-off run S19 (bounds 400 ps at SS, 500 ps at
FF), the worst path to each endpoint: into ``perm[5].u_port.u_sram.u_macro/addr_in[6]``
at SS and ``perm[0].u_port.u_sram.u_macro/addr_in[6]`` at FF, out of
``lane[1].u_lane.u_counters.u_macro/rdata_out[2]``. No endpoint under 500 ps
at FF has its worst hold path from a macro.

Release candidates R8 and R9
----------------------------

R8 was one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 6bc6e91, with the chains regrouped by clock leaf. Its slice failed
sign-off (run S15): equiv and rtl found two SRAM data inputs
(``lane[1].u_lane.u_counters.u_macro/wdata_in[32]``,
``bank[3].u_sram.u_macro/wd_in[0]``) on other nets than synthesis and the RTL
give them, and gatesim, power and ir failed with them. The regrouping had
moved, with the chain's last flop, the input of a cell on that flop's path to
``scan_out`` which placement repair had shared with functional loads. R8 was
stopped. Commit 5165534 keeps each chain's last flop last and makes the stage
stop when any pin but an SI pin changes its net; a planted move of an SRAM
input stopped it (run SR1, "a pin other than SI changed its net"), and the
rebuilt slice passed sign-off's equiv and rtl (``--only equiv,rtl``), as did
the rebuilt engine.

R9 is the same in a clean clone of commit 5165534, started at 00:15 UTC:

========== ============== ================================================================
Run        Configuration  Result
========== ============== ================================================================
S16        rse_slice      SIGNOFF PASS, 28 checks: setup +109 ps (SS), hold +7 ps (FF);
                          cell area 3,219.4 um2, power 78.85 mW; mutants 96.7% / 90%;
                          drop 0.71%; 16,069 cells
ES6        rse_slice_eco  frozen failed again on an except entry that matched no change
                          (``ctl_digits_q[1]``): in R9's slice legalizing moved two of the
                          four registers
========== ============== ================================================================

R9's engine (S17) failed sign-off on one item of one check: slack, "setup/func/SS:
-0.000574 ns, u_prefix.high_scan[0][3][0] to u_prefix.word_total[12], 1 of
24066 endpoints". Every other check that had finished by then passed. The
flow's own timing of R9's engine gave -13.6 ps on the same path, and flat
timing of the scratch build's copy of R9's layout on the flow's parasitics
(FT15) failed at SS: setup -13.6 ps, and ``kb_rdata`` outputs of ``u_slice0``
up to 20.7 ps over their 530 ps budget. With each slice port held to its
interface's budget, the engine's global-route repair ended 37 to 48 ps short
on slice ports, and the routed repair stopped after one round, judging the
miss too large for rerouting to close. Whether the engine closes under
those budgets swings with the layout:

======== =================================================== ============== ===============
Trial    Engine repairs                                      Flow setup SS  Flat budgets
======== =================================================== ============== ===============
H3       ``*`` budget only                                   +28.0 ps       five interfaces
                                                                            over, up to
                                                                            33.6 ps
H8a      per interface, routed repair aiming 20 ps           +26.0 ps       pass (77 ps)
H9       as H8a, chains regrouped by leaf                    +23.8 ps       pass (53 ps)
H10, R9  as H9, the chains' last flops kept last             -13.6 ps       fail (20.7 ps)
H12      ``*`` budget only, with H10's netlist               +25.4 ps       fail (59.9 ps)
H13      ``*`` budget at the tree and global route, per      +25.3 ps       fail (75.6 ps)
         interface on routed wires
======== =================================================== ============== ===============

H10 differs from H9 only in where each of the slice's four chains puts its last
flop, which changes the slice's layout a little, its views, and so the
engine's synthesis and placement. A flow
whose result moves this much with such a change is not closed; making the
engine's closure under the interface budgets robust is the next step of
release 1.2.

Engine closure at high effort (trials H14a and H14b)
----------------------------------------------------

Global route had ended 37 to 48 ps short on the slice ports at the repairs'
normal effort, and the routed repair then stopped short. Run at high effort
(the router's effort setting, through ``hook_repair_effort``) at the clock
tree, global route and the routed repair, from R9's slice and netlist:

========= ============================ ============ ============ ============ ===============
Trial     Budget view margin           Global route Routed view  Final setup  Flat budgets
                                       end (ps)     end (ps)     SS (ps)
========= ============================ ============ ============ ============ ===============
H10, R9   10 ps, normal effort         -48.7        -94.1        -13.6        fail (20.7 ps)
H14a      10 ps, high effort           -0.4         -3.9         +37.6        pass (64.4 ps)
H14b      none, high effort (kept)     +11.4        +15.1        +32.6        pass (74.9 ps)
========= ============================ ============ ============ ============ ===============

H14b's engine top routes at 50,476 cells (114,752 with four of R9's slices,
+6,360 after placement repair); hold at FF +10.4 ps; no electrical miss,
the ``scan_en`` tree's included. Sign-off's slack and electrical checks alone
on H14b (run SL1, ``signoff run --only slack,electrical``) passed: setup
+39.6 ps at SS, hold +10.3 ps at FF, setup in shift mode +589 ps. At high
effort the clock tree stage's setup repair rebuilt more logic (7,106 cells
added and 5,126 synthesized cells removed), so the top's cause table at the
final layout reads: SRAM inputs 116, scan hops 81, ports 512, logic paths 137,
clock tree 330, other setup and slew 7,270; added 8,446, removed 6,386, net
+2,060.

Sign-off's placement and power checks alone on H14b (run PW1, ``--only
placement,power``, with R9's slice sign-off folder beside it) give the
engine's cell area and the top's own power by group, on sign-off's own
workload:

========================== ============ ============
Engine top                 S12 (R6)     PW1 (H14b)
========================== ============ ============
cell area (um2)            7,996.8      7,768.3
clock (mW)                 5.793        5.537
registers (mW)             14.279       14.291
combinational (mW)         8.582        7.647
top's own total (mW)       28.654       27.475
macros (mW)                335.077      17.648
========================== ============ ============

In S12 the macros' figure holds the four slices at their own sign-off power
(4 x 79.36 mW) and the staging macros; PW1 charged the slices only what their
views state ("the power of fakeram7_256x256, rse_slice is only what Liberty and
power.macro_mw state"), so its macros' figure and total (45.1 mW) are not
comparable, and the engine's whole ``power_mw`` against release 1.1's
363.73 mW waits for a whole run. With each slice at S16's 78.85 mW it would
come to about 1.2 mW (top) and 2.0 mW (slices) under release 1.1's; that sum
is an estimate from two runs, not a sign-off figure.

On the same layouts, flat timing on sign-off's parasitics (run FT16: the
slice's from ``signoff run --only parasitics`` on R9's slice, the engine's from
SL1) passed at SS (setup +39.7 ps) and FF (hold +10.1 ps) in both modes, every
interface at least 74.2 ps inside its budget and the ``scan_en`` tree's
paths at +4,940.5 ps (setup) and +313.5 ps (hold) in shift mode. The own
checks on them (run OC9): the scan shift flush of all 4 slice chains and all
21 engine chains, the scan check at both levels (5,859 flops on 4 chains;
10,880 on 5 chains and the 20 listed synchronizer flops kept off), and the
four-state reset check of the RTL and the netlist passed; check_targets passed
every target but the slice's utilization (52.56%) and the drop sum, which it
could not judge without the engine's whole sign-off.

Since which registers move depends on the slice, the scan ECO stage now
writes the list of those it moved, which the ECO'd slice's configuration
includes (commit c92596f); ``--only frozen`` on the scratch build's rebuilt
slice passed with it (run FZ2). A whole sign-off of that ECO'd slice (run
ES7, commit b5ba774's configuration, scratch build, without ``--record``)
passed 29 checks, frozen among them (7 of 7 items), and failed only
``record``, whose figures are release 1.1's until a ``--record`` run renews
them: cell area 3,221.8 against 3,489.4 um2, setup +105.1 against +61.2 ps,
wire 192,480 against 180,130 um. Hold +8.2 ps, power 78.87 mW.

The slice's power by group, on sign-off's own workload and corner (the same
configuration and bench in both runs):

==================== ============ ============
Slice (mW)           S11 (R6)     S16 (R9)
==================== ============ ============
clock                2.729        2.182
registers            3.026        3.053
combinational        1.576        1.583
macros               72.026       72.027
total                79.357       78.845
leakage (in total)   1.810        1.808
cell area (um2)      3,487.1      3,219.4
==================== ============ ============

Almost all of the slice's power is its macros' (72.0 mW). The clock group
falls by 0.55 mW and the other groups move by under 0.03 mW; the clock
group's fall was not broken down by net.

Release candidate R11
---------------------

R11 is one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit f1ed882 with an empty build folder, started at 04:45 UTC (``make
hold_breakdown`` ran in its build beside the engines' sign-offs); ``make -j 4 release`` and ``make handoff`` followed in
the same build. Its slice has R9's cell counts and flow slack, and its engine
trial H14b's (table of runs). ``make signoff`` ran 1 h 54 min and exited 2, on
one own check, the slice's utilization.

========== ============== ================================================================
Run        Configuration  Result
========== ============== ================================================================
S19        rse_slice      SIGNOFF PASS, 28 checks: setup +108.8 ps (SS), hold +7.06 ps
                          (FF); cell area 3,219.37 um2, power 78.84 mW; drop 0.71% / 0.69%
ES9        rse_slice_eco  SIGNOFF PASS, 29 checks: setup +105.1 ps, hold +8.17 ps; cell
                          area 3,221.76 um2, power 78.87 mW; frozen 7 of 7 items, equiv
                          5,863 of 5,863 registers against the patched RTL's netlist
S20        rse_engine     SIGNOFF PASS, 29 checks: setup +39.6 ps (SS), hold +10.25 ps
                          (FF), shift setup +589.0 ps; cell area 7,768.25 um2, power
                          360.50 mW; drop 1.00% / 1.00%
ES10       rse_engine_eco SIGNOFF PASS, 30 checks: setup +39.6 ps, hold +10.25 ps; cell
                          area 7,768.25 um2, power 360.60 mW
FT19       flat timing    PASS at SS and FF in both modes: setup +39.7 ps (SS), hold
                          +10.1 ps (FF), shift setup +577.1 ps; every interface at least
                          74.2 ps inside its budget; ``scan_en`` tree +4,940.5 ps setup,
                          +186.1 ps hold; ``pclk`` SE pins +5,410.7 ps setup, +224.1 ps hold
FT20       flat timing,   PASS, as FT19 within 0.1 ps; the scan ECO's new hops in all four
           ECO            slices +9,892.3 ps setup and +13.8 ps hold in shift mode
OC10       own checks     scan flush (4 slice chains, 21 engine chains), scan check (5,859
                          flops on 4 chains; 10,880 on 5 and the 20 listed synchronizer
                          flops off), reset check of the RTL and the netlist, and every
                          target but one pass; FAIL slice_utilization: 52.56% of a
                          91.80 x 165.78 um core (target 54% within 1 point)
OC11       own checks,    scan flush (5,863 slice flops on 4 chains, and 21 engine chains
           ECO            with the ECO'd slices), scan check, reset check and the ECO's
                          slice-port check pass
========== ============== ================================================================

The targets check's lines on R11 (``make check_targets``):

.. code-block:: text

   check_targets: FAIL slice_utilization: 52.56% of a 91.80 x 165.78 um core (target 54% within 1 point)
   check_targets: PASS ir_drop_VDD: slice 0.714% + engine 0.999% = 1.713% (at most 3%)
   check_targets: PASS ir_drop_VSS: slice 0.693% + engine 1.001% = 1.693% (at most 3%)
   check_targets: PASS clock_insertion: u_slice0 343.1, u_slice1 335.6, u_slice2 338.3, u_slice3 339.9, engine registers 319.1 ps: spread 24.0 ps, 7.5 ps among slices (at most 50)
   check_targets: PASS placed_cells: placed 48416 + 4 x 14994 = 108392 (-3.2% against 112000, allowed 100800 to 123200)
   check_targets: PASS routed_cells: routed 50476 + 4 x 16069 = 114752 (at most 120000), +6360 after placement repair (at most 11281)
   check_targets: PASS sram_clock: SRAM clock pins from the flops' mean: slice ss +0.6 to +5.3 ps (16), slice ff +0.4 to +7.0 ps (16), engine ss +6.5 to +7.9 ps (2), engine ff +6.5 to +9.0 ps (2) (at most 15 ps either way)
   check_targets: PASS enable_tree: scan_en tree as stitched: slice 6051 pins, 293 buffers in 4 levels, 0 faults, engine 10886 pins, 600 buffers in 7 levels, 0 faults

The slice's utilization is 51.7% at placement repair and 52.56% at the final
layout (the flow's placement summary and the targets check), under the band of 53% to 55%
around the specification's 54%. The outline stays as released, and the slice
holds 3,637 fewer routed cells than in release 1.1 (16,069 against 19,706),
so the band and the fixed outline cannot both hold; neither was changed here.

The engine's power by group, whole sign-off on sign-off's own workload and
corner (the same configuration and bench in both runs; the slices charged at
their own sign-off power inside the macros' group):

========================== ============ ============
Engine (mW)                S12 (R6)     S20 (R11)
========================== ============ ============
clock                      5.793        5.537
registers                  14.279       14.291
combinational              8.582        7.647
macros (slices included)   335.077      333.026
total                      363.731      360.501
cell area (um2)            7,996.8      7,768.3
========================== ============ ============

The slice's groups in S19 equal S16's (table above): total 78.84 mW against
S11's 79.36 mW, cell area 3,219.4 against 3,487.1 um2. The ECO'd levels: slice
78.87 mW against ES3's 79.38 mW, engine 360.60 against ES4's 363.83 mW.

The layout pictures in ``runs/`` (``rse_slice_place.png``,
``rse_slice_route.png``, ``rse_engine_place.png``, ``rse_engine_route.png``)
are R11's placement repair and detailed route, drawn by ``flow/picture.tcl``
(``make pictures`` in R11's build). The first three equal R9's.
