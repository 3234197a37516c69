Scan ECO and release 1.1
========================

Release 1.0's ECO added four registers to each slice (``ctl_flags_q[1:0]``
and ``ctl_digits_q[1:0]``) as plain ``DFFHQNx1`` cells outside the scan
chains, so sixteen flops of the engine could not be loaded or unloaded by a
test. The scan ECO puts them on the slice's chains as a second scripted stage
on the routed database (``flow/eco/scan_eco.tcl``), starting from release
1.0's ECO'd slice. The RTL, the frozen design's scripts and the first ECO's
patch and stage are unchanged, so release 1.0 still builds as it did. Timing
and power rest on the kit's typical-only SRAM views, so every such figure is
an estimate.

The scan check
--------------

The routed-level scan check (``scripts/check_scan.tcl``) traced every chain
and then compared the flops it had visited with the number of ``SDF*`` cells.
Plain flops were never counted, so release 1.0's ECO'd slice passed it. The
check now counts every flop of the level (every ``DFF``, ``SDF``, ``DHL`` and
``DLL`` cell) and fails on one that is on no chain, unless
``checks/scan_kept_off.txt`` lists it with its reason. The list holds one
entry, the engine's synchronizer stages. It also fails on an entry that
matches no flop, and on a chain that comes back to a flop it has passed.
``make own_checks`` now runs it at both levels, and ``make eco_own_checks`` on
the ECO'd slice.

======= ========================================== ==============================================
Run     Database                                   Result
======= ========================================== ==============================================
SC1     release 1.0's ECO'd slice                  FAIL: 5,863 flops, 5,859 on the chains; the
                                                   four ECO registers on no chain and not listed
SC2     the scan ECO's slice (SE0)                 PASS: 5,863 flops on 4 chains, none kept off
SC3     frozen slice and frozen engine             PASS: 5,859 flops; engine 10,900 flops, 10,880
                                                   on 5 chains, 20 kept off as listed
======= ========================================== ==============================================

SC1 to SC3 ran in a scratch build of commit 57f4ee5 with the check of commit
8f46a4c. The release fault ``check_scan_release_1_0`` of the ECO'd slice's
configuration copies release 1.0's ECO'd database over the scan ECO's in a
copy of the project and expects the check to fail with "is on no chain and
not listed as kept off". A run of that fault alone (without the release bars,
from a scratch copy of the configuration) passed: the clean copy passed the
check, and the planted one exited with 2 and printed the four flops.

The stage
---------

The stage traces each chain from ``scan_in`` to ``scan_out`` and finds every
plain flop by query. Each plain flop is replaced by ``SDFHx1`` under the same
name, with its ``CLK``, ``D`` and ``QN`` nets and its location, and goes in
front of the chain flop where it adds the least wire. It takes over the hop
into that flop, with its hold buffers, and drives the flop's ``SI`` from its
``QN``. ``SE`` comes from the ``scan_en`` leaf of the chain flop behind it. A
chain whose length changes parity swaps its ``scan_out`` driver between a
buffer and an inverter. The four registers lie beside ``ctl_digit_q``, over
chain 0's path through lane 0, and all four joined chain 0:

============================ ======== ============================================== =========
Register                     Position In front of                                    Added wire
============================ ======== ============================================== =========
``ctl_digits_q[1]``          1130     ``lane[0].u_lane.u_inflight.head_key[25]``     1.0 um
``ctl_flags_q[1]``           1140     ``ctl_flags_q[0]``                             0.5 um
``ctl_flags_q[0]``           1141     ``cnt_waddr_q[0]``                             0.6 um
``ctl_digits_q[0]``          1160     ``lane[0].u_lane.u_inflight.entry[2].key[3]``  0.0 um
============================ ======== ============================================== =========

Chain 0 grew from 1,464 to 1,468 flops. Four more inversions leave its parity
as it was, so no ``scan_out`` driver changed. ``SDFHx1`` is wider than
``DFFHQNx1``, and the stage removed the fillers and legalized the four scan
flops with every other cell locked. Each found room within 1.4 um of its
place (moves of 1.08, 0.81, 0.85 and 1.38 um), and no other cell moved. On global routes one new hop, into ``ctl_digits_q[0]``, had 14.7 ps of
hold slack at FF against the 15 ps margin and got one ``HB2xp67``; the second
round found every hop at 29.6 ps or more.

=================================== ========================= =========================
Slice, flow's own extraction        Release 1.0 (ECO'd)       Scan ECO (SE0)
=================================== ========================= =========================
Cells swapped, added, moved         -                         4, 1, 4 (the swapped ones)
Nets rerouted                       -                         16
Flops on chains                     5,859 of 5,863            5,863 of 5,863
Setup slack, SS (functional)        +29.8 ps                  +29.8 ps
Hold slack, FF (functional)         +11.5 ps                  +11.5 ps
ECO registers' D, hold at FF        +22.1 ps                  +31.6 ps
New hops, hold at FF (shift)        -                         +29.6 ps
Router violations, antenna          0, 0                      0, 0
=================================== ========================= =========================

The ECO'd netlist was proved equal to the synthesis of the patched RTL with
``scan_en`` held low by the equivalence checker, and the abstract LEF written
from the result equals the frozen slice's byte for byte, so the engine's
layout is reused as it stands. Trial SE0 ran the stage in the scratch build
of SC1; a second run of the stage gave the same DEF.

Sign-off of the ECO'd slice
---------------------------

``signoff/rse_slice_eco.toml`` now judges the scan ECO's layout. Its
``[frozen]`` table keeps outline, pins, pin order, ports, placement and clock
tree against release 1.0's ECO'd slice, with the four registers listed as
exceptions. That start holds the first ECO's 15 cells as well as every frozen
one, so the placement comparison covers all of release 1.0's cells. From the
frozen slice the first ECO's cells could not be compared. The outline and pins
rest on release 1.0's table, which compared them with the frozen slice, and on
the abstract LEF, which ``make`` compares with the frozen one byte for byte.
The configuration also lists the slice's own bench from the patched copy of
``tb/``, which passes unchanged on the patched RTL because it holds
``ctl_flags`` at zero. Its mutant draw rose from 90% (85% of the control
mutants) to 96.7% (90%): ``test=hold`` catches 3 and 29, and
``test=alternate`` catches 92, as on the frozen slice.

Trial SE1, the whole sign-off of SE0 before the bench joined the
configuration, passed 30 checks, with ``frozen`` allowing the 4 listed
changes. A whole sign-off of the engine on SE0 (SE2) was stopped after 40
minutes with 20 checks passed and none failed, to leave memory for R6.

Mutants of a second slice draw
------------------------------

A draw of the slice's mutants with ``--seed 11`` (run M3, slice bench
included) caught 28 of 30 mutants and 18 of 20 control mutants. Its four
survivors (10, 13, 100 and 104) were each applied by hand to a copy of the
RTL and run in the slice bench and in short runs with inputs that the top
never gives. Every one matches the design at every port in all five bench
runs. Each shows only under an input that the interface rules out (a second
``ctl_start`` inside a sweep for 10, a counter read after a reset with no
clear for 13, a key bank read in the prefix phase for 104), and 100 changes
only the counter macro's write address while its write enable is low. The
reasons are in ``tb/README.rst``, and no test was added. For 13 the
specification lets the counters keep their contents through a reset, because
every count sweep starts with a clear, so a test that expects either contents
would test the RTL and not the specification. The default draw (M4) is 29 of
30 and 18 of 20, as in S9.

Flat timing after the scan ECO
------------------------------

Flat timing joins the engine with the four copies of the slice, each with
sign-off's netlist and parasitics, in both modes at SS and FF, and checks the
slice's port budgets in all four places. After the scan ECO it also reports
the seven ``SI`` pins of the new hops in every copy and fails where the shift
mode leaves one untimed (FW1 shows it failing on the frozen slice, which has
none of those pins).

=================================== ============ ============ ============
Figure                              Before (FT8) 1.0 (FT7)    1.1 (FT9)
=================================== ============ ============ ============
setup slack, SS (functional)        +35.6 ps     +35.6 ps     +35.6 ps
hold slack, FF                      +13.7 ps     +12.9 ps     +13.1 ps
worst budget margin, four copies    +25.1 ps     +25.0 ps     +25.1 ps
new hops, shift hold at FF          -            -            +29.0 ps
new hops, shift hold at SS          -            -            +79.2 ps
=================================== ============ ============ ============

Release candidate R6
--------------------

R6 is one ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 81afbc6 with an empty build folder. It built both levels to GDS, the
first ECO and the scan ECO on the routed slice (the scan ECO's DEF equal to
SE0's), and passed the four whole sign-offs (S11, S12, ES3, ES4), flat timing
before and after the ECOs (FT8, FT9) and the own checks (OC7, OC8), in 3 h 52
min on a machine shared with trial SE2 and the release runs below. While the
engine's sign-off ran, the clone was brought to commit 2b50218, which changes
only the scan check's output (below), so the own checks ran with that
check. The frozen design's figures equal R5's.

The release runs were started one by one in R6's build as each one's inputs
were ready, instead of by one ``make release`` after ``make signoff``:

- RS9, the slice's first release run, failed its cut-chain fault. The planted
  cut left 1,447 flops off the chains, the check named each of them, and the
  tail of the log that ``make`` prints no longer held the chain fault that
  the fault looks for. Commit 2b50218 names at most eight such flops with
  their count and gives the chain faults last. RS13 passed with it.
- RS10, the engine's first release run, was started before ``make signoff``
  had run the own checks, which build both levels' placement reports, so the
  clean copy of ``check_targets_slice_moved`` failed on a missing report, as
  RS3 had on a missing sign-off folder. The reports were then built, and
  RS16 ran again in the same build.
- RS12, the ECO'd engine's first release run, was killed by the kernel for
  memory with three engine runs side by side, and ran again as RS15.
- RS11 and RS14 both passed the ECO'd slice, RS14 with commit 2b50218's check.

====== ================== ============================================ =====================================
Run    Configuration      Verdict                                      Faults
====== ================== ============================================ =====================================
RS13   ``rse_slice``      SIGNOFF PASS: 30 checks passed; frozen,      3 of 3 fail their check
                          antenna, rebuilt and levels not applicable
RS16   ``rse_engine``     SIGNOFF PASS: 31 checks passed; frozen,      6 of 6 fail their check
                          antenna and rebuilt not applicable
RS14   ``rse_slice_eco``  SIGNOFF PASS: 31 checks passed; antenna,     1 of 1 fails its check (release 1.0's
                          rebuilt and levels not applicable            slice in the scan check)
RS15   ``rse_engine_eco`` SIGNOFF PASS: 32 checks passed; antenna and  1 of 1 fails its check
                          rebuilt not applicable
====== ================== ============================================ =====================================

The check lines of each are in ``runs/release_1_1_rse_slice.txt``,
``runs/release_1_1_rse_engine.txt``, ``runs/release_1_1_rse_slice_eco.txt``
and ``runs/release_1_1_rse_engine_eco.txt``, and those of the ECO'd design's
whole sign-offs in ``runs/signoff_1_1_rse_slice_eco.txt`` and
``runs/signoff_1_1_rse_engine_eco.txt``, all written by
``scripts/report_excerpt.py``. In each release run the record check found the
main figures within 2% of ``runs/signoff.csv`` as R6 renewed it. At the
release bars the mutant draws are 90% and 85% (control) for both slice
configurations, whose own bench does not count there, and 96.7% and 90% for
both engine configurations. ``make handoff`` in R6's build wrote the 70 files
of both designs with manifests, and all 24 written constraints files timed
alike (HO3).

Not checked
-----------

- The watched-pin report of flat timing was seen to fail on a missing pin
  (FW1). Its other failure, a watched pin that the shift mode leaves untimed,
  was not seen: a trial that watched a scan flop's ``D`` pin found it timed in
  the shift mode too, so no pin at hand is untimed there.
- The release runs were started one by one as their inputs were ready, not
  by one ``make release``, and three of them ran twice (above).
- The scan ECO was tried on one layout only. A flop whose nearest free sites
  lie farther than the legalizer's search, or a chain whose ``scan_out``
  driver must change, went unexercised: all four registers found room within
  1.4 um and joined one chain.
