Release 1.0
===========

Release 1.0 is the frozen design with its descending and signed ECO. This
record keeps how it was built, its release runs and the hand-off's new
constraints. Timing is at SS with the SRAM macros' typical-only views, so
every timing and power figure is an estimate.

The build
---------

Release candidate R5 is one ``make -j 2 signoff`` in a clean clone of commit
a69566f with an empty build folder (``SIGNOFF_ARGS=--record ENGINE_JOBS=8``,
2 h 46 min): both levels to GDS, the ECO on the routed slice, the four whole
sign-offs (S9, S10, ES1, ES2), flat timing before and after the ECO (FT6,
FT7) and the own checks (OC5, OC6), all passing. Its record is in the ECO's
record in ``runs/``.

The clone was then brought to commit 0982651. The commits in between add the
release target, one fault, a fault's needs and records. ``make -j 4 slice_gds
slice_abstract engine_gds eco_slice eco_engine_gds eco_abstract`` there
rebuilt nothing in 9 s, since every stage's inputs had kept their checksums:
the build is the one that commit 0982651 makes.

Release runs
------------

``make -j 4 release`` (``ENGINE_JOBS=4``, ``RELEASE_JOBS=2``) ran
``signoff run --release`` on all four configurations side by side in that
build, each into ``build/release/NAME``, in 1 h 47 min:

====== ================== ============================================ =====================================
Run    Configuration      Verdict                                      Faults
====== ================== ============================================ =====================================
RS5    ``rse_slice``      SIGNOFF PASS: 30 checks passed; frozen,      3 of 3 fail their check
                          antenna, rebuilt and levels not applicable
RS6    ``rse_engine``     SIGNOFF PASS: 31 checks passed; frozen,      6 of 6 fail their check
                          antenna and rebuilt not applicable
RS7    ``rse_slice_eco``  SIGNOFF PASS: 30 checks passed; antenna,     none listed
                          rebuilt, levels and faults not applicable
RS8    ``rse_engine_eco`` SIGNOFF PASS: 32 checks passed; antenna and  1 of 1 fails its check
                          rebuilt not applicable
====== ================== ============================================ =====================================

Each run's check lines are in ``runs/release_rse_slice.txt``,
``runs/release_rse_engine.txt``, ``runs/release_rse_slice_eco.txt`` and
``runs/release_rse_engine_eco.txt``, written by ``scripts/report_excerpt.py``
from the runs' reports. In each, the record check found the main figures
within 2% of ``runs/signoff.csv``. The release runs' figures equal R5's: slice
setup +59.7 ps and hold +8.9 ps (ECO'd +61.5 and +9.5), engine setup +35.6 ps
and hold +13.8 ps, drop 0.71% and 1.01%, 6,421 column cycles for random
32-bit keys and 6,447 for the descending signed column. At the release bars
the mutant draws are 90% and 85% (control) for the slice, whose own bench
does not count there, and 96.7% and 90% for the engine.

The earlier engine release run RS3 had failed only in the clean copy of the
fault ``check_targets_slice_moved``, because its build held no whole engine
run for the target script to read. The fault now lists both levels' sign-off
reports under ``needs``, and ``make release`` runs in the build that ``make
signoff`` leaves; RS6 passed all six faults.

Hand-off constraints
--------------------

The project's constraints call the sign-off tool's ``at_mean_arrival``, which
a chip team does not have. ``make handoff`` now writes, for each level, mode
and corner, a copy with each port budget's reference register named
(``flow/handoff_sdc.tcl``): a session reads the project's SDC as sign-off does,
notes the register that the helper chose, writes the SDC out, and reports the
slack at every endpoint of a path from an input or to an output; a fresh
session reads the written SDC alone and makes the same report, and a file
whose reports differ is not handed over. The chosen register differs between
corners, so one file a corner is needed: at SS the frozen engine's ``clk``
budgets count from a scatter queue's register, at FF from a prefix register.

- Run HS1 (commit 447150a): in the written functional SDC of the frozen slice
  at FF, the reference register was replaced by ``ctl_start_q``. ``make``
  stopped on that file with "gives other port slacks than
  constraints/rse_slice.func.sdc at FF" (the same file timed by hand moved
  the first endpoint's slack from 252.041 to 248.212 ps). With the written
  file restored, ``make handoff`` passed again.
- Run HO2 (commit 447150a, in a clone whose build folders were linked to R5's):
  ``make -j 4 handoff`` wrote 70 files for the two designs (35 each: per level
  the database, netlist, DEF, GDS, LEF, three Liberty views, three SPEF files
  and six constraints files, and the slice's budgets) with their manifests, in
  about three minutes. All 24 written constraints files gave the same reports
  as the project's.

Open at release 1.0
-------------------

- The ECO's four new registers in each slice lie outside the scan chains.
- Hold repair's area (22,563 cells over the placed count) waits for the first
  area-recovery job: hold margin 15 to 5 ps (trial H1), ``scan_en`` held
  through setup repair, SRAM clock latency.
- The ECO'd slice's configuration has no copy of the slice's own bench, so its
  mutant draw is 90% with or without the release bars.
- The slice-port check of review row E2 runs in ``make signoff``, not inside
  sign-off, which refuses a bound checker.
- The ECO bench's runs take about 41 s against sign-off's 40 s guidance.
- DRC markers in the rules that stock blocks break too are not judged by
  sign-off and were not judged here; the ECO'd slice shows 13 such rules
  against the frozen slice's 12.
