STATUS.QUEUED and release candidate R13
=======================================

The interface's recovery after an APB reset reads ``STATUS.QUEUED`` once
``READY`` is high and compares it with its value before the last COMMAND
write. The intake takes the head command out of the queue as soon as the
previous command's column has been received, and holds it while its own
column arrives. The status copy carried only the queue's count, so that
command showed in no field but BUSY, and software following the interface
wrote it a second time. Two cases from the failure report showed it: a
command written into an idle core (0x0003000E, ``presetn`` eight ``pclk``
cycles later) and the end of a two-column batch written while the first
column sorted (0x00023D9D, ``presetn`` two cycles later). Both read QUEUED 0
where 1 was due.

The engine top's RTL now adds the intake's held command and the command being
pushed from the mailbox to the queue's count in the copy (commit 6ed91a6).
FREE stays the queue's free entries, so the core holds up to five commands
before their columns arrive, and the interface's STATUS table says so. The
slice is unchanged. The engine was laid out again from the new netlist, and
the ECO'd engine rebuilt on it, in release candidate R13. Timing and power
rest on the kit's typical-only SRAM views, so every such figure is an
estimate.

The failing test (runs B2 and B3)
---------------------------------

The engine testbench's ``apb_reset`` run plays both cases and reads STATUS
after ``READY`` and a settled copy. B2 ran it against the RTL of commit
44d41a1 (before the change), with the bench of 6ed91a6:

.. code-block:: text

   FAIL  bench        12 of 14 items passed, 30 s
   BENCH FAIL 13494.5 ns (clk cycle 13494) apb_reset: presetn after a command into an idle core: STATUS FREE=4 READY=1 BUSY=1 BATCH=1 DISCARD=0 STREAM=0 QUEUED=0, expected FREE=4 READY=1 BUSY=1 BATCH=1 DISCARD=0 STREAM=0 QUEUED=1
   BENCH FAIL 16254.5 ns (clk cycle 16254) apb_reset: presetn after a batch end: STATUS FREE=4 READY=1 BUSY=1 BATCH=1 DISCARD=0 STREAM=0 QUEUED=0, expected FREE=4 READY=1 BUSY=1 BATCH=1 DISCARD=0 STREAM=0 QUEUED=1
   BENCH FAIL 21654.5 ns (clk cycle 21654) apb_reset: first column sorted, batch end held: STATUS FREE=4 READY=1 BUSY=1 BATCH=1 DISCARD=0 STREAM=0 QUEUED=0, expected FREE=4 READY=1 BUSY=1 BATCH=1 DISCARD=0 STREAM=0 QUEUED=1
   BENCH FAIL 3124.5 ns (clk cycle 3124) queue: full queue: STATUS FREE=0 READY=1 BUSY=1 BATCH=1 DISCARD=0 STREAM=0 QUEUED=4, expected FREE=0 READY=1 BUSY=1 BATCH=0 DISCARD=0 STREAM=0 QUEUED=5 (fields 000701b7)

The last line is the full-queue figure, which the change moves from 4 to 5
(four commands in the queue and one in the intake). Both held commands still
came out with the right permutation in B2, so only QUEUED was wrong. B3 ran
the same bench on commit 6ed91a6: 14 of 14 items pass in 25 s. The change
touches no FREE figure.

Release candidate R13
---------------------

R13 is one ``make -j 2 signoff`` in a clean clone of commit 6ed91a6 with an
empty build folder, without ``--record``, started at 01:15 UTC; it ran 61
minutes and exited 2, on the slice's utilization alone, as R11 did. The slice
and the ECO'd slice came out as R11's, figure for figure. R13's engine
figures lay within the record's tolerance of R11's (setup 36.69 against
39.62 ps, cell area 7,833.6 against 7,768.2 um2). After the release runs, the
two engine configurations were signed off again in R13's build with
``--record`` (runs S23 and ES13, SIGNOFF PASS with the same figures), which
renewed the engine rows of ``runs/signoff.csv``; the slice rows stay R11's,
which R13's equal.

========== ============== ================================================================
Run        Configuration  Result
========== ============== ================================================================
S21        rse_slice      SIGNOFF PASS, 29 checks: as S19 (setup +108.8 ps, hold
                          +7.06 ps, 3,219.4 um2, 78.84 mW)
ES11       rse_slice_eco  SIGNOFF PASS, 30 checks: as ES9 (setup +105.1 ps, hold
                          +8.17 ps, 78.87 mW)
S22        rse_engine     SIGNOFF PASS, 30 checks: setup +36.7 ps (SS), hold +7.59 ps
                          (FF), shift setup +724.9 ps; cell area 7,833.6 um2, power
                          361.46 mW; drop 1.00% / 1.00%; mutants 29 of 30, 18 of 20
ES12       rse_engine_eco SIGNOFF PASS, 31 checks: as S22; power 361.56 mW; frozen 0
                          changes to ports, netlist and clock tree
FT21       flat timing    PASS at SS and FF in both modes: setup +36.6 ps (SS), hold
                          +7.8 ps (FF); every interface at least 76.8 ps inside its
                          budget; ``scan_en`` tree +4,899.8 ps setup (SS), +96.1 ps hold
                          (FF); ``pclk`` SE pins +5,419.9 ps setup, +216.7 ps hold
FT22       flat timing,   PASS, as FT21 within 0.1 ps; the scan ECO's new hops +9,688.1 ps
           ECO            setup (SS) and +13.8 ps hold (FF) in shift mode
OC12       own checks     scan flush, scan check, reset check of the RTL and the netlist,
                          and every target but one pass; FAIL slice_utilization 52.56%
OC13       own checks,    scan flush, scan check, reset check and the ECO's slice-port
           ECO            check pass
F4         rse_engine     ``--only faults`` in R13's build, release flags removed in a
                          scratch copy of the configuration: 6 of 6 faults fail their
                          checks
========== ============== ================================================================

The engine's sign-off hold slack is its 7 ps repair margin plus 0.6 ps, on a
shift hop from ``scan_in[18]``; R11's was 10.25 ps. The worst setup path is
still in the prefix sum. The targets check's lines that moved:

.. code-block:: text

   check_targets: PASS clock_insertion: u_slice0 415.8, u_slice1 416.4, u_slice2 421.2, u_slice3 427.2, engine registers 427.1 ps: spread 11.4 ps, 11.4 ps among slices (at most 50)
   check_targets: PASS placed_cells: placed 47644 + 4 x 14994 = 107620 (-3.9% against 112000, allowed 100800 to 123200)
   check_targets: PASS routed_cells: routed 51975 + 4 x 16069 = 116251 (at most 120000), +8631 after placement repair (at most 11281)
   check_targets: PASS sram_clock: SRAM clock pins from the flops' mean: slice ss +0.6 to +5.3 ps (16), slice ff +0.4 to +7.0 ps (16), engine ss -10.9 to -5.1 ps (2), engine ff -6.8 to -0.9 ps (2) (at most 15 ps either way)

Against R11 (run S20 and the targets check OC10):

=============================== ================ ================
Engine                          R11              R13
=============================== ================ ================
setup at SS / hold at FF        +39.6 / +10.25   +36.7 / +7.59 ps
cell area                       7,768.3 um2      7,833.6 um2
power, total                    360.50 mW        361.46 mW
clock / registers               5.54 / 14.29 mW  6.27 / 14.32 mW
combinational / macros          7.65 / 333.03 mW 7.84 / 333.03 mW
cells placed / routed, top      48,416 / 50,476  47,644 / 51,975
clock buffers, top              330              413
register clock arrival, SS      319.1 ps         427.1 ps
=============================== ================ ================

The new netlist differs from R11's by a three-bit adder in the status path,
but placement, repair and the clock tree all came out differently. The tree
builder made a tree of ten levels with 406 buffers, and put every register
about 108 ps later than in R11 (the slices' clock pins are reached 219 to
230 ps after the engine's pin, and their registers about 197 ps after that).
The spread stays within the bound, and sign-off and flat timing pass, but the
chip sees the longer insertion in the engine's timing views. Setup and slew
repair added 10,473 cells to the top after placement repair, 9,935 of them at
the tree stage (R11: 7,270 in all), and the net cell growth after placement
repair rose from +6,360 to +8,631 for the whole engine. No flow setting was
changed for R13.

To find the cause of the later clock, run TR1 built the engine of commit
c93b119 (R11's RTL, and the same flow, constraints and slice as R13) in a
scratch build up to the clock tree stage. Its tree log and R13's differ as
follows:

================================== ==================== ====================
Clock tree stage, ``clk``          R11's RTL (TR1)      R13
================================== ==================== ====================
buffers, levels                    316, 8               406, 10
latency on the placement estimate  132.8 to 325.0 ps    207.6 to 412.7 ps
clock cells, both clocks           158 LVT, 172 RVT     413 RVT
``pclk`` latency                   69.8 to 70.7 ps      95.6 to 96.5 ps
================================== ==================== ====================

For R13's netlist the tree builder kept to one buffer family, with the note
"Sign-off wants the ways from a clock to its registers alike, so the tree
keeps to the families of BUFx10_ASAP7_75t_R" (CTS-0934), and built the whole
tree, ``pclk``'s too, from the slower RVT buffers. For R11's netlist it mixed
LVT and RVT buffers and gave no such note. The slower buffers and the two
extra levels account for the later arrival. R13's tree balances the levels
more closely (spread 11.4 ps against R11's 24.0 ps at SS). The flow
names no buffer list, so which way the builder goes is its own choice; a
``-buf_list`` would pin it, and was not tried.

``make hold_breakdown_engine`` on R13's build (run HB1) gives the top's cells
added after placement repair, against R11's from the hold recovery record:

======================== ========= =========
Cause (top)              R11       R13
======================== ========= =========
Scan hops (hold)         81        293
SRAM inputs (hold)       116       198
Ports (hold)             512       268
Logic paths (hold)       137       136
Band crossings (hold)    0         2
Clock tree               330       413
Other setup and slew     7,270     10,473
Added / removed          8,446 /   11,783 /
                         6,386     7,452
======================== ========= =========

The layout pictures ``rse_engine_place.png`` and ``rse_engine_route.png`` in
``runs/`` are R13's (``make pictures``). The slice's pictures equal R11's.

Release runs and hand-off
-------------------------

``make -j 4 release`` in R13's build, after its ``make signoff``, ran 46
minutes and gave SIGNOFF PASS in all four runs at the release bars: RS25
(slice, 30 checks, 3 faults), RS26 (engine, 31 checks, 6 faults), RS27 (ECO'd
slice, 31 checks, 1 fault) and RS28 (ECO'd engine, 32 checks, 1 fault), every
planted fault failing its check. The excerpts are ``release_1_2_*.txt`` in
``runs/``, and those of the whole sign-offs ``signoff_1_2_*.txt``. ``make -j 4
handoff`` then gave 72 files with manifests (HO5), and every hand-off
constraints file timed alike with the project's. The frozen engine's three
timing views were read, linked and timed in OpenSTA with propagated clocks
(VR1): 594.8, 419.6 and 319.3 ps from ``clk`` to ``perm_valid`` at SS, TT and
FF, and clock tree paths of 343.3 to 410.0 ps for ``clk`` at SS.

What was not run or stays open
------------------------------

- The slice's utilization misses its band as in R11 (OC12).
- The tree builder's choice of buffer family is not pinned by the flow, so
  the engine's clock insertion can move by about 100 ps between netlists.
- The ECO patches and scripts in ``eco/`` and ``flow/eco/`` are all still
  needed: they change the slice, which did not change. No engine ECO was made
  for the change, and none of the engine's earlier scripts fell out of use.
