Runs
====

Every layout and sign-off run that decided something is listed here, with the
commit it ran on. Timing is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate
on the SRAM macros and 30 ps setup uncertainty. Every figure that rests on the
kit's typical-only SRAM views is an estimate. Until the clock trees are built,
clocks are ideal and hold is not repaired, so the hold column shows what the
clock tree stage will have to mend. Cells exclude taps and fill.

Table of runs
-------------

======== ======= ============ ================== ========= ========= ========= ======== ========= ======= =================
Run      Commit  Level        Stage              WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC       Util.   Cells
======== ======= ============ ================== ========= ========= ========= ======== ========= ======= =================
P1-16    ebc10a0 rse_slice    placement repair   +211.7    0         -8.6      not run  not run   52.5%   9,325
P1-32    ebc10a0 rse_slice    placement repair   +199.7    0         -8.5      not run  not run   52.1%   12,079
P1-40    ebc10a0 rse_slice    placement repair   +135.3    0         -8.5      not run  not run   51.9%   13,346
P1-48    ebc10a0 rse_slice    placement repair   +134.8    0         -7.9      not run  not run   51.7%   14,547
P1-top   ebc10a0 rse_engine   placement repair   +85.8     0         -5.6      not run  not run   73.5%   55,842 (top)
P2       9106fa4 rse_slice    placement repair   +134.8    0         -7.9      not run  not run   51.7%   14,547
P2       9106fa4 rse_engine   placement repair   +66.6     0         -5.7      not run  not run   74.1%   55,647 (113,835 in all)
F16      ec80312 rse_slice    final, extracted   +61.1     0         +12.3     0        0         54.2%   12,195
F32      ec80312 rse_slice    final, extracted   +57.6     0         +11.0     0        0         54.0%   15,352
R1       ab8bbc9 rse_slice    final, extracted   +41.6     0         +10.4     0        0         54.3%   19,706
R1       ab8bbc9 rse_engine   final, extracted   +12.4     0         +13.1     0        0         74.7%   59,918 (138,742 in all)
T1       (trial) rse_engine   final, extracted   +21.7     0         +11.5     0        0         75.4%   70,042 (148,866 in all)
T2       5952f4f rse_engine   final, extracted   +9.0      0         +12.6     0        0         74.2%   52,587 (131,411 in all)
R2       5952f4f rse_slice    final, extracted   +41.6     0         +10.4     0        0         54.3%   19,706
R2       5952f4f rse_engine   final, extracted   +9.0      0         +12.6     0        0         74.2%   52,587 (131,411 in all)
R3       48f9702 rse_engine   final, extracted   +27.1     0         +13.4     0        0         74.2%   52,098 (130,922 in all)
T3       8945df6 rse_engine   final, extracted   -25.3     -38.0     +13.5     0        0         74.1%   51,518 (130,342 in all)
H1       (trial) rse_slice    final, extracted   +27.5     0         +8.7      0        0         53.8%   18,301
R4       d94b3e1 rse_slice    final, extracted   +41.6     0         +10.4     0        0         54.3%   19,706
R4       d94b3e1 rse_engine   final, extracted   +27.1     0         +13.4     0        0         74.1%   52,098 (130,922 in all)
E0       (trial) rse_slice    ECO on R2's slice  +29.8     0         +11.5     0        0         54.3%   19,721
R5       a69566f rse_slice    final, extracted   +41.6     0         +10.4     0        0         54.3%   19,706
R5       a69566f rse_engine   final, extracted   +27.1     0         +13.4     0        0         74.1%   52,098 (130,922 in all)
R5       a69566f slice ECO    ECO, extracted     +29.8     0         +11.5     0        0         54.3%   19,721
SE0      (trial) slice ECO    scan ECO,          +29.8     0         +11.5     0        0         54.3%   19,722
                              extracted
R6       81afbc6 rse_slice    final, extracted   +41.6     0         +10.4     0        0         54.3%   19,706
R6       81afbc6 rse_engine   final, extracted   +27.1     0         +13.4     0        0         74.1%   52,098 (130,922 in all)
R6       81afbc6 slice ECO    ECO, extracted     +29.8     0         +11.5     0        0         54.3%   19,721
R6       81afbc6 slice ECO    scan ECO,          +29.8     0         +11.5     0        0         54.3%   19,722
                              extracted
H2       (trial) rse_slice    final, extracted   +90.3     0         +8.7      0        0         52.7%   16,653
H3       94d860f rse_slice    final, extracted   +61.8     0         +8.4      0        0         52.7%   16,659
H3       94d860f rse_engine   final, extracted   +28.0     0         +10.7     0        0         74.1%   51,085 (117,721 in all)
H4       (trial) rse_slice    final, extracted   +99.9     0         +7.7      0        0         52.8%   16,842
H4       (trial) rse_engine   final, extracted   +9.4      0         +10.4     0        0         73.9%   49,386 (116,754 in all)
H5       (trial) rse_engine   final, extracted   +0.7      0         +9.3      0        0         74.0%   50,516 (117,884 in all)
H6       (trial) rse_engine   final, extracted   -9.9      -51.8     +9.3      0        0         74.0%   50,585 (117,953 in all)
H7a      (trial) rse_engine   final, extracted   -11.6     -88.3     +9.0      0        0         74.0%   50,378 (117,746 in all)
H7b      (trial) rse_engine   final, extracted   -2.5      -7.4      +9.2      0        0         74.0%   50,377 (117,745 in all)
H8a      98087de rse_engine   final, extracted   +26.0     0         +9.3      0        0         74.0%   50,638 (118,006 in all)
H8b      (trial) rse_engine   final, extracted   -9.7      -48.3     +9.3      0        0         74.0%   50,586 (117,954 in all)
R7       934a186 rse_slice    final, extracted   +99.9     0         +7.7      0        0         52.8%   16,842
R7       934a186 rse_engine   final, extracted   +26.0     0         +9.3      0        0         74.0%   50,638 (118,006 in all)
H9       4d2c378 rse_slice    final, extracted   +104.8    0         +8.7      0        0         52.6%   16,113
H9       4d2c378 rse_engine   final, extracted   +23.8     0         +9.5      0        0         74.1%   49,995 (114,447 in all)
R9       5165534 rse_slice    final, extracted   +103.4    0         +8.6      0        0         52.6%   16,069
R9       5165534 rse_engine   final, extracted   -13.6     -27.2     +9.8      0        0         74.1%   49,144 (113,420 in all)
H14a     (trial) rse_engine   final, extracted   +37.6     0         +10.3     0        0         74.0%   52,001 (116,277 in all)
H14b     630c3a4 rse_engine   final, extracted   +32.6     0         +10.4     0        0         73.9%   50,476 (114,752 in all)
R11      f1ed882 rse_slice    final, extracted   +103.4    0         +8.6      0        0         52.6%   16,069
R11      f1ed882 rse_engine   final, extracted   +32.6     0         +10.4     0        0         73.9%   50,476 (114,752 in all)
R13      6ed91a6 rse_slice    final, extracted   +103.4    0         +8.6      0        0         52.6%   16,069
R13      6ed91a6 rse_engine   final, extracted   +12.5     0         +11.3     0        0         74.0%   51,975 (116,251 in all)
======== ======= ============ ================== ========= ========= ========= ======== ========= ======= =================

From F16 on, WNS is the setup slack at SS and hold the slack at FF after the
flow's own extraction. T1 and T2 were trial builds of the engine beside the
slice of R1; T1's sources were never committed (delay cells kept for hold
repair and the routed ECO stage, without the budget view), and T2's equal
commit 5952f4f. R2 is the release build, made by ``make -j 2 signoff`` in a
clean clone of 5952f4f with an empty build folder; it reproduced T2 and the
slice of R1 exactly. R3 is the engine of commit 48f9702 (the clock tree
balanced to the slices' mean latency), built by ``make engine_final`` in a
clean clone beside R2's slice. T3 held the engine's repairs to each slice
interface's own budget and was stopped before its sign-off. H1 is R2's slice
with a hold margin of 5 ps in place of 15, never committed. R4 is the release
build of the frozen design, made by ``make -j 2 signoff`` in a clean clone of
commit d94b3e1; it reproduced R2's slice and R3's engine exactly. E0 is the
descending and signed ECO stage on R2's slice in a scratch build. R5 is the
release candidate, made by ``make -j 2 signoff`` in a clean clone of commit
a69566f: both frozen levels as in R4 and the ECO as in E0. SE0 is the scan ECO stage
of commit 0369129 on the first ECO's slice, in a scratch build of commit
57f4ee5. R6 is the release
candidate of release 1.1, made by ``make -j 2 signoff`` in a clean clone of
commit 81afbc6: both frozen levels and the first ECO as in R5, and the scan
ECO's DEF equal to SE0's. R11 is the release candidate of release 1.2, made by ``make -j 2
signoff`` in a clean clone of commit f1ed882; it has the cell counts and flow
slack of R9's slice and H14b's engine. R13 is the release candidate after
the engine top's ``STATUS.QUEUED`` change, made the same way from commit
6ed91a6; its slice equals R11's. F16 and F32 ran the whole slice flow with ``INFLIGHT``
set by hand. R1 is the build that the sign-off runs below judged, made from
sources equal to commit ab8bbc9 (the sign-off records a checksum of each).

P1 was run with ``INFLIGHT`` set by hand to each value, on otherwise unchanged
sources. The engine's utilization counts the slices and macros as blocked
area, and the band between the slices and the south edge is 23.9% full.

=========== ======= ============ ================================================ =====================================
Run         Commit  Level        Checks                                           Result
=========== ======= ============ ================================================ =====================================
B1          9106fa4 rse_engine   bench (ten runs, ``INFLIGHT`` 48)                pass; column cycles 6,421;
                                                                                  identifier column 5,935
B1          b401007 rse_engine   bench (ten runs, ``INFLIGHT`` 32)                pass; column cycles 6,421
M1          ebc10a0 rse_slice    lock, design, bench, mutants                     pass; 5 survivors
M1          ebc10a0 rse_engine   lock, design, bench, mutants                     pass; 3 survivors
E1          ebc10a0 rse_slice    early sign-off on the placed DEF                 PARTIAL, nothing failed
E1          ebc10a0 rse_engine   early sign-off on the placed DEF                 PARTIAL, nothing failed
S1          ab8bbc9 rse_slice    whole sign-off of R1, with ``--record``          SIGNOFF PASS, 27 checks; setup
                                                                                  +59.7 ps, hold +8.9 ps, drop 0.71%
S2          ab8bbc9 rse_engine   whole sign-off of R1, stopped after 40 minutes   electrical (46 slew misses) and ir
                                                                                  (2.49% against 1.5%) fail; drc,
                                                                                  routing, levels not ended
FT1         ab8bbc9 both         flat timing of R1, both modes, SS and FF         slack positive (func SS +14.8 ps
                                                                                  setup, FF +12.8 ps hold); 47 slice
                                                                                  pins outside their 600 ps budget
OC1         ab8bbc9 both         own checks of R1                                 scan shift and four-state reset
                                                                                  pass; cells 138,742 (+23.9%), clock
                                                                                  spread 79.7 ps, drop sum not judged
G1          5952f4f rse_engine   drop of trial grids, slices' current only        2.49% (R1's grid) down to 1.0% per
                                                                                  rail with the chosen straps
FT-T2       5952f4f both         flat timing of T2 on the flow's extraction       pass; every slice pin within budget
S3          5952f4f rse_slice    whole sign-off of R2 (``make -j 2 signoff``)     SIGNOFF PASS, 27 checks
S4          5952f4f rse_engine   whole sign-off of R2 (``make -j 2 signoff``)     SIGNOFF FAIL: every check's own
                                                                                  items pass; electrical, ir, routing,
                                                                                  drc and levels fail only on their
                                                                                  stale pending rows, record open (no
                                                                                  row yet)
FT2         5952f4f both         flat timing of R2 on sign-off's extraction       pass: setup +20.0 ps (SS), hold
                                                                                  +13.5 ps (FF), budgets met
OC2         5952f4f both         own checks of R2 (scan tracer of 69ab6b1)        scan shift of all chains and the
                                                                                  four-state reset pass; drop 1.72%
                                                                                  (VDD) and 1.70% (VSS) added; placed
                                                                                  108,359; clock spread 54.9 ps over
                                                                                  the 50 ps bound
S5          1ab6bed rse_engine   whole sign-off of R2, pending renewed,           SIGNOFF PASS, 28 checks, 66 minutes;
                                 ``--record``, ``-j 8``                           engine rows in ``signoff.csv``
CI3         5952f4f both         ``.ci/run`` on a clean clone, empty HOME         pass in 19 min 33 s (loaded)
S6          48f9702 rse_engine   whole sign-off of R3, ``--record``, ``-j 10``    SIGNOFF PASS, 28 checks; engine rows
                                                                                  of ``signoff.csv`` renewed
FT3         48f9702 both         flat timing of R3 on sign-off's extraction       pass: setup +35.6 ps (SS), hold
                                                                                  +13.7 ps (FF), budgets met (worst
                                                                                  margin 25.3 ps)
OC3         48f9702 both         own checks of R3                                 all pass; clock spread 18.7 ps;
                                                                                  drop 1.72% (VDD) and 1.70% (VSS) added
FT4         8945df6 both         flat timing of R3, worst outside delay of each   sets the slice budgets per interface
                                 slice interface                                  (340 to 600 ps)
M2          b1ae406 rse_slice    lock, design, bench, coverage, mutants, with     pass; mutants 29 of 30, control
                                 the slice's own bench                            18 of 20; survivors 1, 93, 100
F1          ecb2d81 both         the own checks' faults (``--only faults``,       every fault fails its check with its
                                 release flag taken off in a scratch copy)        message; clean copies pass
S7          d94b3e1 rse_slice    whole sign-off of R4 (``make -j 2 signoff``),    SIGNOFF PASS, 28 checks; setup
                                 ``--record``                                     +59.7 ps, hold +8.9 ps, drop 0.71%
S8          d94b3e1 rse_engine   whole sign-off of R4 (``make -j 2 signoff``),    SIGNOFF PASS, 29 checks; setup
                                 ``--record``, ``-j 8``                           +35.6 ps, hold +13.8 ps, drop 1.01%
FT5         d94b3e1 both         flat timing of R4 on sign-off's extraction       pass: setup +35.6 ps (SS), hold
                                                                                  +13.7 ps (FF), every interface within
                                                                                  its budget (worst margin 25.1 ps)
OC4         d94b3e1 both         own checks of R4                                 all pass; clock spread 18.7 ps;
                                                                                  drop 1.72% (VDD) and 1.70% (VSS)
                                                                                  added; placed 108,359
S9          a69566f rse_slice    whole sign-off of R5, ``--record``               SIGNOFF PASS, 28 checks; mutants
                                                                                  29 of 30 with the slice's own bench
S10         a69566f rse_engine   whole sign-off of R5, ``--record``               SIGNOFF PASS, 29 checks, as S8
ES1         a69566f slice ECO    whole sign-off of the ECO'd slice in R5          SIGNOFF PASS, 29 checks; setup
                                 (``rse_slice_eco``), ``--record``                +61.5 ps, hold +9.5 ps; 15 cells
                                                                                  added, none moved; worst column
                                                                                  cycles 6,447
ES2         a69566f engine ECO   whole sign-off of the engine with the ECO'd      SIGNOFF PASS, 30 checks; setup
                                 slice (``rse_engine_eco``), ``--record``         +35.6 ps, hold +13.8 ps, drop 1.01%
FT6         a69566f both         flat timing of R5 before the ECO                 pass, as FT5
FT7         a69566f both         flat timing of R5 after the ECO                  pass: setup +35.6 ps (SS), hold
                                                                                  +12.9 ps (FF), budgets met (worst
                                                                                  margin 25.0 ps)
OC5         a69566f both         own checks of R5 before the ECO                  all pass, as OC4
OC6         a69566f both         own checks of R5 after the ECO (scan flush,      all pass
                                 four-state reset, slice port check)
CI5         cc4e65b both         ``.ci/run`` on a clean clone, empty HOME         pass in 25 min 53 s (machine shared
                                                                                  with two sign-off runs)
RS1         f03024e rse_slice    ``signoff run --release`` on R4's slice          SIGNOFF PASS, 30 checks; faults
                                                                                  and record pass
RS2         cc4e65b slice ECO    ``signoff run --release`` on R5's ECO'd slice    SIGNOFF PASS, 30 checks
RS3         cc4e65b rse_engine   ``signoff run --release`` on R4's engine, in a   SIGNOFF FAIL on faults alone: every
                                 build holding no ``build/signoff/rse_engine``    other check passed (30), and 5 of 6
                                                                                  faults; the clean copy of
                                                                                  ``check_targets_slice_moved`` failed,
                                                                                  since the target script reads that
                                                                                  folder's report for the drop
RS4         bd7b07b engine ECO   ``signoff run --release`` on R5's ECO'd engine   stopped unfinished at the session's
                                                                                  end, with every check passed so far
RS5         0982651 rse_slice    ``make -j 4 release`` in R5's build:             SIGNOFF PASS, 30 checks; 3 faults
                                 ``signoff run --release``                        fail their checks; record within 2%
RS6         0982651 rse_engine   as RS5                                           SIGNOFF PASS, 31 checks; 6 faults
                                                                                  fail their checks; record within 2%
RS7         0982651 slice ECO    as RS5                                           SIGNOFF PASS, 30 checks; record
                                                                                  within 2%
RS8         0982651 engine ECO   as RS5                                           SIGNOFF PASS, 32 checks; 1 fault
                                                                                  fails its check; record within 2%
HS1         447150a both         hand-off constraints with a wrong reference      make stops on the file: other port
                                 register (slice, functional, FF)                 slacks than the project's SDC
HO2         447150a both         ``make -j 4 handoff`` on R5's build, constraints 70 files with manifests; all 24
                                 per mode and corner                              constraints files time alike
FZ1         0982651 engine ECO   ``--only frozen`` with the frozen engine's DEF,  refused: the start is the final
                                 then its database, as the start, keeping         layout itself; the database's schema
                                 outline, pins and placement                      is newer than sign-off's reader
CI6         04cd0d0 both         ``.ci/run`` on a clean clone, empty HOME         pass in 17 min 31 s
CI7         280ed70 both         ``.ci/run`` on a clean clone, empty HOME         pass in 18 min 6 s
M3          0369129 rse_slice    mutants, ``--seed 11``, with the slice bench     28 of 30, 18 of 20; survivors 10,
                                                                                  13, 100 and 104, each with its
                                                                                  reason in ``tb/README.rst``
M4          0369129 rse_slice    mutants, default seed, with the slice bench      29 of 30, 18 of 20, as S9
SC1         8f46a4c slice ECO    scan check counting every flop, on release       FAIL: 5,863 flops, 5,859 on the
                                 1.0's ECO'd slice                                chains; the four ECO registers on
                                                                                  no chain
SC2         8f46a4c slice ECO    scan check on SE0                                PASS: 5,863 flops on 4 chains
SC3         8f46a4c both         scan check on the frozen slice and engine        PASS: slice 5,859 flops; engine
                                                                                  10,880 on 5 chains, 20 kept off as
                                                                                  listed
SE1         0369129 slice ECO    whole sign-off of SE0, before the slice bench    SIGNOFF PASS, 30 checks; setup
                                 joined the configuration                         +61.2 ps, hold +9.5 ps; frozen
                                                                                  passes with the 4 listed changes
FW1         ed9c141 both         flat timing at SS of the frozen design with      FAIL: no pin u_slice0/ctl_flags_q[0]
                                 watched pins of the scan ECO                     and the others, as planted
SF1         81afbc6 slice ECO    ``--only faults`` with release 1.0's slice       the fault fails the scan check: "is
                                 planted in the scan check (release bar off in a  on no chain and not listed as kept
                                 scratch copy of the configuration)               off"
SE2         81afbc6 engine ECO   whole sign-off of SE0 in the engine              stopped after 40 minutes to free
                                                                                  memory for R6; 20 checks passed,
                                                                                  none failed
S11         81afbc6 rse_slice    whole sign-off of R6, ``--record``               SIGNOFF PASS, 28 checks; as S9
S12         81afbc6 rse_engine   whole sign-off of R6, ``--record``               SIGNOFF PASS, 29 checks; as S10
ES3         81afbc6 slice ECO    whole sign-off of R6's scan ECO'd slice,         SIGNOFF PASS, 29 checks; setup
                                 ``--record``                                     +61.2 ps, hold +9.5 ps; mutants 29
                                                                                  of 30 and 18 of 20 with the slice
                                                                                  bench; frozen: 4 listed changes
ES4         81afbc6 engine ECO   whole sign-off of the engine with R6's scan      SIGNOFF PASS, 30 checks; setup
                                 ECO'd slice, ``--record``                        +35.6 ps, hold +13.8 ps, drop 1.01%
FT8         81afbc6 both         flat timing of R6 before the ECOs                pass, as FT6
FT9         81afbc6 both         flat timing of R6 after both ECOs, with the      pass: setup +35.6 ps (SS), hold
                                 scan ECO's new hops watched                      +13.1 ps (FF), budgets met (worst
                                                                                  margin 25.1 ps); new hops' shift
                                                                                  hold +29.0 ps (FF)
OC7         2b50218 both         own checks of R6 before the ECOs, with the scan  all pass; slice 5,859 and engine
                                 check at both levels                             10,880 flops on chains, 20 kept off
OC8         2b50218 both         own checks of R6 after both ECOs (scan flush,    all pass; 5,863 flops on the ECO'd
                                 scan check, four-state reset, slice port check)  slice's chains, chain 0 of 1,468
RS9         81afbc6 rse_slice    ``signoff run --release`` in R6's build, before  SIGNOFF FAIL on faults alone: the
                                 commit 2b50218                                   cut-chain fault's message was hidden
                                                                                  behind 1,447 off-chain flops in the
                                                                                  log's tail
RS10        2b50218 rse_engine   ``signoff run --release`` in R6's build, started SIGNOFF FAIL on faults alone: the
                                 before the own checks had built the placement    clean copy of
                                 reports                                          ``check_targets_slice_moved`` found
                                                                                  no placement report
RS11        81afbc6 slice ECO    ``signoff run --release`` in R6's build          SIGNOFF PASS, 31 checks; the release
                                                                                  1.0 fault fails the scan check
RS12        81afbc6 engine ECO   ``signoff run --release`` in R6's build          killed by the kernel for memory after
                                                                                  34 minutes, with three engine runs
                                                                                  side by side
RS13        2b50218 rse_slice    ``signoff run --release`` in R6's build          SIGNOFF PASS, 30 checks; 3 faults
                                                                                  fail their checks; record within 2%
RS14        2b50218 slice ECO    ``signoff run --release`` in R6's build          SIGNOFF PASS, 31 checks; 1 fault
                                                                                  fails its check; record within 2%
RS15        2b50218 engine ECO   ``signoff run --release`` in R6's build          SIGNOFF PASS, 32 checks; 1 fault
                                                                                  fails its check; record within 2%
RS16        2b50218 rse_engine   ``signoff run --release`` in R6's build, after   SIGNOFF PASS, 31 checks; 6 faults
                                 the placement reports were built                 fail their checks; record within 2%
HO3         2b50218 both         ``make -j 4 handoff`` in R6's build              70 files with manifests in 111 s; all
                                                                                  24 constraints files time alike
CI8         81afbc6 both         ``.ci/run`` on a clean clone, empty HOME         pass in 20 min 39 s (machine shared
                                                                                  with R6)
CI9         5066f3b both         ``.ci/run`` on a clean clone, empty HOME         pass in 17 min 27 s
HG1         3b8d6e9 both         hold slack lists of R6 (grt estimate, final on   margin 8 ps (slice), 7 ps (engine);
                                 sign-off's FF parasitics, flat), compared        see the hold recovery record
CT1         538500e both         ``make check_targets`` on R6's build with the    FAIL routed_cells (130,922; +22,563)
                                 release 1.2 targets                              and sram_clock (no report)
FT10        2990c7a both         flat timing of R6 at FF, a spare gate's input    FAIL: untimed in shift mode, all four
                                 pin watched (planted)                            copies
FT11        2990c7a both         flat timing of R6 at SS, 9.9 ns shift input      FAIL: scan_en tree setup -1,558.0 ps
                                 delay on ``scan_en`` (planted constraints)
FT12        2990c7a both         flat timing of R6 at SS with the enable check    pass: enable tree setup +4,342.0 ps
FT13        98087de both         flat timing of trial H8a, flow's parasitics      pass: setup +26.0 ps (SS), hold
                                                                                  +7.7 ps (FF); interfaces at least
                                                                                  77 ps inside their budgets
CI10        f4d1406 both         ``.ci/run`` on a clean clone, empty HOME         pass in 19 min 15 s (machine shared
                                                                                  with R7)
S13         934a186 rse_slice    whole sign-off of R7 (``make -j 2 signoff``)     SIGNOFF PASS, 28 checks; setup
                                                                                  +105 ps, hold +7 ps; 3,263.4 um2,
                                                                                  78.83 mW
ES5         934a186 slice ECO    whole sign-off of R7's ECO'd slice               SIGNOFF FAIL: frozen, one except
                                                                                  entry matching no change; the other
                                                                                  28 checks passed
S14         934a186 rse_engine   whole sign-off of R7, stopped for R8             23 checks passed, none failed
FZ1         4d9d35c slice ECO    ``signoff run --only frozen`` on R7's build      PASS, 7 of 7 items
HG2         934a186 rse_slice    hold slack lists of R7 (grt estimate, final on   largest loss in the window 4.50 ps;
                                 sign-off's FF parasitics)                        margin 5 ps by the derivation
FT14        4d2c378 both         flat timing of trial H9, flow's parasitics       pass: setup +23.8 ps (SS), hold
                                                                                  +9.6 ps (FF); interfaces at least
                                                                                  53 ps inside their budgets
S15         6bc6e91 rse_slice    whole sign-off of R8                             SIGNOFF FAIL: equiv, rtl, gatesim,
                                                                                  power, ir (two SRAM inputs rewired)
SR1         5165534 rse_slice    chain regrouping with a planted move of an SRAM  stops: "a pin other than SI changed
                                 input                                            its net"
S16         5165534 rse_slice    whole sign-off of R9                             SIGNOFF PASS, 28 checks; setup
                                                                                  +109 ps, hold +7 ps; 3,219.4 um2,
                                                                                  78.85 mW
ES6         5165534 slice ECO    whole sign-off of R9's ECO'd slice               frozen fails on a stale except entry
FZ2         c92596f slice ECO    ``signoff run --only frozen``, except list from  PASS, 7 of 7 items
                                 the scan ECO stage, scratch build
S17         5165534 rse_engine   whole sign-off of R9                             slack fails: one endpoint, -0.57 ps
                                                                                  (prefix sum)
FT15        5165534 both         flat timing of R9's layout (scratch build),      FAIL at SS: setup -13.6 ps;
                                 flow's parasitics                                ``kb_rdata`` up to 20.7 ps over
H12         (trial) rse_engine   ``*`` budget view only, H10's netlist            setup +25.4 ps; flat budgets fail
                                                                                  (59.9 ps)
H13         (trial) rse_engine   ``*`` view at tree and global route, per         setup +25.3 ps; flat budgets fail
                                 interface on routed wires                        (75.6 ps)
SL1         630c3a4 rse_engine   ``signoff run --only slack,electrical`` on       PASS: setup +39.6 ps (SS), hold
                                 trial H14b                                       +10.3 ps (FF); electrical 13 of 13
PW1         630c3a4 rse_engine   ``signoff run --only placement,power`` on trial  PASS; cell area 7,768.3 um2; top's
                                 H14b                                             own power 27.48 mW (slices not
                                                                                  charged in this run)
FT16        630c3a4 both         flat timing of H14b on sign-off's parasitics     pass: setup +39.7 ps (SS), hold
                                                                                  +10.1 ps (FF); interfaces at least
                                                                                  74.2 ps inside their budgets
OC9         630c3a4 both         own checks of H14b                               scan flush, scan check, reset check
                                                                                  pass; check_targets: slice
                                                                                  utilization 52.56% fails, drop not
                                                                                  judged (no whole engine run)
ES7         b5ba774 slice ECO    whole sign-off of the final flow's ECO'd slice   29 checks pass; record fails (release
                                 (scratch build, no ``--record``)                 1.1's figures): area 3,221.8 um2,
                                                                                  setup +105.1 ps, hold +8.2 ps
HG3         6473b0a both         hold slack lists of R10 (grt estimate, final on  margin derived 4 ps (slice, flat term
                                 sign-off's FF parasitics, flat FF lists)         2.57 ps), 1 ps (engine); 8 and 7 kept
FT17        7584bf9 both         flat timing of R10's layouts with the ``pclk``   pass: 117 pclk SE pins timed, setup
                                 enable check                                     +5,410.7 ps (SS), hold +224.1 ps (FF)
FT18        7584bf9 both         FT17 at SS, planted 4.4 ns ``pclk`` in shift     FAIL as planted: pclk enable setup
                                                                                  -189.3 ps
S18         6473b0a rse_slice    whole sign-off of R10 (``--record``)             SIGNOFF PASS, 28 checks; setup
                                                                                  +108.8 ps, hold +7.06 ps; area
                                                                                  3,219.37 um2, 78.84 mW
ES8         6473b0a slice ECO    whole sign-off of R10's ECO'd slice              SIGNOFF PASS, 29 checks; setup
                                                                                  +105.1 ps, hold +8.17 ps; area
                                                                                  3,221.76 um2, 78.87 mW
R10         6473b0a both         clean ``make -j 2 signoff``                      stopped with the machine during
                                                                                  the engines' sign-offs; build lost
S19         f1ed882 rse_slice    whole sign-off of R11 (``--record``)             SIGNOFF PASS, 28 checks; setup
                                                                                  +108.8 ps, hold +7.06 ps; area
                                                                                  3,219.37 um2, 78.84 mW
ES9         f1ed882 slice ECO    whole sign-off of R11's ECO'd slice              SIGNOFF PASS, 29 checks; setup
                                                                                  +105.1 ps, hold +8.17 ps; area
                                                                                  3,221.76 um2, 78.87 mW
S20         f1ed882 rse_engine   whole sign-off of R11 (``--record``)             SIGNOFF PASS, 29 checks; setup
                                                                                  +39.6 ps, hold +10.25 ps; area
                                                                                  7,768.25 um2, 360.50 mW
ES10        f1ed882 engine ECO   whole sign-off of R11's ECO'd engine             SIGNOFF PASS, 30 checks; setup
                                                                                  +39.6 ps, hold +10.25 ps; 360.60 mW
FT19        f1ed882 both         flat timing of R11 on sign-off's parasitics      pass: setup +39.7 ps (SS), hold
                                                                                  +10.1 ps (FF); interfaces at least
                                                                                  74.2 ps inside their budgets
FT20        f1ed882 both         flat timing of R11 after the ECOs                pass, as FT19 within 0.1 ps
OC10        f1ed882 both         own checks of R11                                every check passes but one target:
                                                                                  slice utilization 52.56% (54% within
                                                                                  1 point)
OC11        f1ed882 both         own checks of R11 after the ECOs                 pass
R11         f1ed882 both         clean ``make -j 2 signoff``                      four SIGNOFF PASS; exit 2 on OC10's
                                                                                  one miss
CI11        312e3e8 both         ``.ci/run`` on a clean clone, empty HOME         pass in 19 min 55 s (machine shared
                                                                                  with R8)
CI12        630c3a4 both         ``.ci/run`` on a clean clone, empty HOME         pass in 17 min 20 s
RS17        f1ed882 rse_slice    ``make -j 4 release`` in R11's build, after      SIGNOFF PASS, 30 checks; 3 faults
                                 its ``make signoff``                             fail their checks; record within 2%
RS18        f1ed882 slice ECO    as RS17                                          SIGNOFF PASS, 31 checks; record
                                                                                  within 2%
RS19        f1ed882 rse_engine   as RS17                                          SIGNOFF FAIL on faults alone, 30
                                                                                  other checks passing; which of the
                                                                                  six faults missed was not read
                                                                                  before the machine shut down and
                                                                                  the build was lost
RS20        f1ed882 engine ECO   as RS17                                          not finished: the machine shut down
                                                                                  during the run; ``make handoff`` did
                                                                                  not start
CI13        f6a26a0 both         ``.ci/run`` on a clean clone, empty HOME         pass in 18 min 32 s
R12         f6a26a0 both         clean ``make -j 2 signoff`` (no ``--record``)    four SIGNOFF PASS, records within
                                                                                  2% of R11's; own checks as OC10
                                                                                  (utilization 52.56% fails); exit 2
RS21        f6a26a0 rse_slice    ``make -j 4 release`` in R12's build             SIGNOFF PASS, 30 checks; 3 faults
                                                                                  fail their checks
RS22        f6a26a0 rse_engine   as RS21                                          SIGNOFF FAIL on faults alone, 30
                                                                                  other checks passing: the planted
                                                                                  550 ps kb_* budget no longer
                                                                                  crosses the top's 473.7 ps
RS23        f6a26a0 slice ECO    as RS21                                          SIGNOFF PASS, 31 checks
RS24        f6a26a0 engine ECO   as RS21                                          SIGNOFF PASS, 32 checks; 1 fault
                                                                                  fails its check
HO4         f6a26a0 both         ``make -j 4 handoff`` in R12's build             exit 0; 72 files with manifests
F3          58eb465 rse_engine   ``--only faults`` in R12's build, release flags  6 of 6 faults fail their checks
                                 removed in a scratch copy of the configuration
B2          44d41a1 rse_engine   bench of 6ed91a6 on the RTL before the queued    FAIL as due: QUEUED 0 where 1 (three
                                 count change                                     reads), full queue QUEUED 4 where 5
B3          6ed91a6 rse_engine   lock, design, bench                              pass, 14 of 14 items in 25 s
R13         6ed91a6 both         clean ``make -j 2 signoff`` (no ``--record``)    four SIGNOFF PASS in 61 minutes;
                                                                                  records within tolerance of R11's;
                                                                                  exit 2 on OC12's one miss
S21         6ed91a6 rse_slice    whole sign-off of R13                            SIGNOFF PASS, 29 checks; as S19
ES11        6ed91a6 slice ECO    whole sign-off of R13's ECO'd slice              SIGNOFF PASS, 30 checks; as ES9
S22         6ed91a6 rse_engine   whole sign-off of R13                            SIGNOFF PASS, 30 checks; setup
                                                                                  +36.7 ps, hold +7.59 ps; area
                                                                                  7,833.6 um2, 361.46 mW
ES12        6ed91a6 engine ECO   whole sign-off of R13's ECO'd engine             SIGNOFF PASS, 31 checks; as S22,
                                                                                  361.56 mW; frozen 0 changes
FT21        6ed91a6 both         flat timing of R13 on sign-off's parasitics      pass: setup +36.6 ps (SS), hold
                                                                                  +7.8 ps (FF); interfaces at least
                                                                                  76.8 ps inside their budgets
FT22        6ed91a6 both         flat timing of R13 after the ECOs                pass, as FT21 within 0.1 ps
OC12        6ed91a6 both         own checks of R13                                every check passes but one target:
                                                                                  slice utilization 52.56%; engine
                                                                                  registers clocked 427.1 ps at SS
OC13        6ed91a6 both         own checks of R13 after the ECOs                 pass
F4          6ed91a6 rse_engine   ``--only faults`` in R13's build, release flags  6 of 6 faults fail their checks
                                 removed in a scratch copy of the configuration
HB1         6ed91a6 rse_engine   ``make hold_breakdown_engine`` in R13's build    top: 11,783 cells added after
                                                                                  placement repair, 7,452 removed
RS25        6ed91a6 rse_slice    ``make -j 4 release`` in R13's build             SIGNOFF PASS, 30 checks; 3 faults
                                                                                  fail their checks
RS26        6ed91a6 rse_engine   as RS25                                          SIGNOFF PASS, 31 checks; 6 faults
                                                                                  fail their checks
RS27        6ed91a6 slice ECO    as RS25                                          SIGNOFF PASS, 31 checks; 1 fault
                                                                                  fails its check
RS28        6ed91a6 engine ECO   as RS25                                          SIGNOFF PASS, 32 checks; 1 fault
                                                                                  fails its check
HO5         6ed91a6 both         ``make -j 4 handoff`` in R13's build             exit 0; 72 files with manifests
VR1         6ed91a6 rse_engine   HO5's frozen timing views read, linked and       pass: ``clk`` to ``perm_valid``
                                 timed in OpenSTA at SS, TT and FF                594.8, 419.6 and 319.3 ps
CI14        2f5d3d3 both         ``.ci/run`` on a clean clone, empty HOME         pass in 11 min 0 s
TR1         c93b119 rse_engine   R11's RTL through the clock tree stage in a      ``clk`` tree of 316 buffers in 8
                                 scratch build with R13's slice                   levels, LVT and RVT mixed; R13's 406
                                                                                  in 10, all RVT
S23         2f5d3d3 rse_engine   whole sign-off of R13's build, ``--record``,     SIGNOFF PASS, 29 checks (record
                                 ``-j 4``                                         written); figures as S22
ES13        2f5d3d3 engine ECO   whole sign-off of R13's ECO'd engine,            SIGNOFF PASS, 30 checks (record
                                 ``--record``, ``-j 4``                           written); figures as ES12
CI15        76c2f80 both         ``.ci/run`` on a clean clone, empty HOME         pass in 11 min 42 s
=========== ======= ============ ================================================ =====================================

Records
-------

- First bench runs: the reset faults and the sorted-column scatter.
- In-flight depth and cell counts: the choice of ``INFLIGHT``.
- First placement of both levels.
- Slice sign-off: the slice's whole run and the routed cell counts.
- Engine sign-off and flat timing: the first whole run of the engine.
- Engine closure: port budgets, drop and slew, and the release run.
- RTL freeze: the frozen RTL, the depth and the outline.
- Closure of the frozen design: the whole run R4, the slice budgets per
  interface, the cost of hold repair, the mutant survivors and the own
  checks' faults.
- Descending and signed columns as a slice ECO: the layout change, the
  bench, and release candidate R5 with flat timing before and after.
- Release 1.0: the build, the four release runs, the hand-off's
  constraints, and what stays open.
- Scan ECO and release 1.1: the scan check and its failing run on release
  1.0, the stage, the ECO'd slice's sign-off, the second slice draw, flat
  timing after both ECOs, release candidate R6 and its release runs.
- Hold repair recovery and release 1.2: the hold margin's derivation, the
  trials at global route and on the final layout, the checks seen to fail,
  the mutant draws at the release bars, and release candidate R7.
- STATUS.QUEUED and release candidate R13: the failing test, the engine laid
  out again, its sign-off against R11's, and its later clock arrival.
