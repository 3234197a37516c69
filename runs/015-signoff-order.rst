Sign-off order and release candidate R16
========================================

``make -j 2 signoff`` ran the engine's and the ECO'd engine's whole
sign-offs side by side, and on a machine of 24 GB the two did not fit. The
flow now runs one engine sign-off at a time, in ``make signoff`` and in
``make release`` alike, and release candidate R16 passed every check with one
engine run at a time. The layouts are R15's. Timing and power rest on the
kit's typical-only SRAM views, so every such figure is an estimate.

The failure on a 24 GB machine
------------------------------

This run was not made here. A user ran ``make -j 2 signoff`` in a clean
clone of commit ce0f425 on a machine with 8 cores, 24 GB of memory and no
swap, and reported the following. Both levels were built to GDS, and the
slice's and the ECO'd slice's sign-offs passed. The engine's and the ECO'd
engine's sign-offs then ran side by side; about an hour in, each sign-off
process held about 7.5 GB and two routing and timing tools another 8 GB,
and the kernel's out-of-memory killer ended the engine's sign-off (exit 137)
after its timing checks had passed. The ECO'd engine's sign-off ended
``SIGNOFF FAIL rse_engine_eco (not signed off): 29 passed; failed: routing``,
its router having not finished one tile in 30 minutes; the target check
could not judge the drop without the engine's report, and ``make`` exited 2
after 107 minutes. In the same build, run one after the other, both engine
sign-offs passed (50 and 48 minutes), with about 15 GB of memory in use at
the peak, and every figure equalled R15's.

The cause was the order that the flow gave the runs. The ECO'd engine's run
waited only for the ECO'd slice's, so with two jobs make started it as soon
as that ended, beside the engine's, and the flow's notes said that two engine
runs fitted side by side. ``make -j 4 release`` started all four release
runs at once, the two engine runs among them.

The order (commit e4b0322, trial OR1)
-------------------------------------

Every engine sign-off, the frozen and the ECO'd engine's in ``make signoff``
and ``make release``, and ``make eco_signoff_engine``, now holds the lock file
``build/engine_run.lock`` through ``flock`` while it runs. A second engine
run waits for the lock, whatever make's ``-j`` and whichever targets start
the runs; the slices' runs and the ECO's build go on beside it. A make
prerequisite between the two engine runs would order ``make signoff`` too,
but would make a lone ``make signoff_engine_eco_run`` run the engine's
sign-off first, and would not order the release runs, which have no
prerequisites.

Trial OR1 put a stand-in ``signoff`` first on the path, a script that logs
its start and end and sleeps 3 s, and ran ``make -j 4 release`` in a clone
of commit e4b0322: the two slice runs and the ECO'd engine's started
together and the engine's started when the ECO'd engine's had ended, 3.0 s
later. At commit ce0f425 the same trial started all four within 1 ms.

Release candidate R16
---------------------

R16 is one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit e4b0322 with an empty build folder, started at 03:00 UTC on this
machine (15 cores, 48 GB, no swap). It ran 115 minutes and exited 0. The
memory in use (MemTotal less MemAvailable in ``/proc/meminfo``, sampled every
5 s while make ran) peaked at 20.6 GB.

=================================== ============== ===============================
Part                                Minutes        Beside it
=================================== ============== ===============================
both levels and the ECOs to GDS     0 to 9.6       the slice's sign-off from 0.7
slice's sign-off (S28)              0.7 to 9.4     the builds; ES18 from 5.9
ECO'd slice's sign-off (ES18)       5.9 to 15.7    S28, then S29 from 9.7
engine's sign-off (S29)             9.7 to 59.6    ES18 until 15.7
ECO'd engine's sign-off (ES19)      59.6 to 113.7  nothing
flat timing and own checks          113.7 to 115.3 nothing
=================================== ============== ===============================

The memory in use peaked at 16.1 GB before the engine's sign-off began, at
20.6 GB with the engine's and the ECO'd slice's sign-offs side by side (15.1
minutes in, the engine's sign-off process holding 9.6 GB and the ECO'd
slice's 3.8 GB), at 19.4 GB in the rest of the engine's sign-off, at 18.3 GB
in the ECO'd engine's and at 2.0 GB in flat timing and the own checks. The
engine's sign-off took 49.9 minutes and the ECO'd engine's 54.1; R15, which
ran them side by side, took 68 minutes in all.

``--record`` left ``runs/signoff.csv`` as R15 wrote it, so every recorded
sign-off figure equals R15's, and the final DEF of the slice, the engine, the
ECO'd slice and the ECO'd engine, and the slice's LEF, equal R15's byte for
byte. The sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS rse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rse_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rse_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

========== ============== ================================================================
Run        Configuration  Result
========== ============== ================================================================
S28        rse_slice      SIGNOFF PASS, 28 checks; figures as S26
ES18       rse_slice_eco  SIGNOFF PASS, 29 checks; figures as ES16
S29        rse_engine     SIGNOFF PASS, 29 checks; figures as S27
ES19       rse_engine_eco SIGNOFF PASS, 30 checks; figures as ES17
FT27       flat timing    PASS at SS and FF in both modes: setup +47.5 ps (SS), hold
                          +10.7 ps (FF), worst interface margin 65.1 ps
                          (``u_slice3`` ``kb_wdata[98]`` input), as FT25
FT28       flat timing,   PASS, as FT26
           ECO
OC18       own checks     scan flush, scan check, reset check of the RTL and the netlist,
                          and every target pass, every target line as OC16
OC19       own checks,    scan flush, scan check, reset check and the ECO's slice-port
           ECO            check pass
========== ============== ================================================================

Release runs
------------

``make -j 4 release`` in R16's build, after its ``make signoff``, started
at 04:59 UTC, ran 124 minutes and exited 0. The two slice runs and the
engine's started together, and the ECO'd engine's waited for the lock until
the engine's had ended, 67 minutes in. From two minutes in, the release's
processes were held to 7 of the 15 cores (cores 8 to 14) so that R17 below
could have eight of its own; R15's release, with both engine runs side by
side on all cores, took 56 minutes. The memory that the release's processes
held (their proportional set size summed, sampled every 10 s) peaked at 24.2
GB 9.4 minutes in, with the engine's release run (10.2 GB in its sign-off
process) beside both slices' runs; the machine's memory in use was then
26.0 GB.

.. code-block:: text

   SIGNOFF PASS rse_slice: 4 n/a, 30 pass
   SIGNOFF PASS rse_engine: 3 n/a, 31 pass
   SIGNOFF PASS rse_slice_eco: 3 n/a, 31 pass
   SIGNOFF PASS rse_engine_eco: 2 n/a, 32 pass

RS33 (slice, 3 faults), RS34 (engine, 6 faults), RS35 (ECO'd slice, 1 fault)
and RS36 (ECO'd engine, 1 fault) passed at the release bars with every planted
fault failing its check and every figure within the record's tolerance of
``runs/signoff.csv``; their excerpts equal RS29 to RS32's
(``release_1_2_*.txt``) line for line but for the order of two lines and
RS29 to RS32's note that the project's files were over 3 GB; the mutant
survivors are the same. ``make -j 4 release`` therefore needs
about 26 GB; ``make release`` without ``-j`` runs the four one after the
other.

Run R17: eight cores and 24 GB
------------------------------

R17 is one ``make -j 2 signoff`` (without ``--record``, as a user runs it)
in another clean clone of commit e4b0322, started at 05:42 UTC with its
processes held to eight cores (0 to 7) and its memory capped at
24,000,000,000 bytes by a memory control group, page cache included, so that
the kernel ends one of its processes on going over, as on the machine above.
A first start at 05:01 was void: the cap had been left at 200 MB from a test
of the group, and synthesis was ended at once. R17 ran 131 minutes and exited 0: four
SIGNOFF PASS, the record check passing against ``runs/signoff.csv`` in each,
flat timing before and after the ECOs, and every own check. The slice's
sign-off ran from 0.9 to 14.9 minutes, the ECO'd slice's from 11.6 to 28.4,
the engine's from 15.4 to 76.9 and the ECO'd engine's from 76.9 to 130.0.
No process was ended for memory (the group's count of such ends stayed
where the void start and the test had left it), and its processes held at
most 22.1 GB (their proportional set sizes summed every 10 s), 25 minutes
in, with the engine's and the ECO'd slice's sign-offs side by side; with the
engine's alone they held at most 17.3 GB.

.. code-block:: text

   SIGNOFF PASS rse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rse_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rse_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Memory of the other commands
----------------------------

Each command alone on cores 8 to 14, its processes' proportional set sizes
summed every 10 s (CI17, HO7), 2 s (M1) or 1 s (HB3):

=========== ================================================ =========== ==========
Run         Command                                          Peak memory Time
=========== ================================================ =========== ==========
CI17        ``.ci/run`` (``make ci``) on a clean clone of    3.2 GB      12 min 12 s
            e4b0322, empty HOME: pass
M1          ``make model`` in a clean clone of e4b0322       0.01 GB     3 s
M1          ``make bench``, then                             1.0 GB      68 s
M1          ``make slice_flow``, then                        0.4 GB      22 s
M1          ``make engine_place``                            0.7 GB      68 s
HO7         ``make -j 4 handoff`` in R16's build             2.6 GB      39 s
HB3         ``make hold_breakdown`` in R16's build           0.8 GB      10 s
=========== ================================================ =========== ==========

HO7's 70 files equal HO6's (R15's build) by their checksums but for the four
GDS files, which differ only in the dates of their library and structure
records, and the twelve SPEF files, which differ only in their ``*DATE``
line.

What was not run or stays open
------------------------------

- No run was made here on a machine of 24 GB; R17's cap stands in for one,
  and counts the page cache but not the kernel's own memory.
- The ECO'd slice's sign-off still runs beside the engine's, which made the
  peaks of R16 (20.6 GB in use) and R17 (22.1 GB held).
- ``make -j 4 release`` held up to 24.2 GB with the engine's run beside both
  slices'; ``make release`` without ``-j`` was not measured.
- The open items of release 1.2 (the README's list) are unchanged: the
  layouts are R15's.
