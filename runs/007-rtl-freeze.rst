RTL freeze
==========

The RTL is frozen as it stands at commit 50cab4f, the last commit that
changed ``rtl/``. The freeze is declared in the commit that adds this record.
From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message and in a run record.

What the frozen RTL has been through
------------------------------------

- The bench at both levels, with line and branch coverage and mutants, in
  every CI run since commit ebc10a0; coverage 100% of lines and 99.7% of
  branches at the engine (run S1), mutants 90% and 85% (runs S1 and S3).
- The whole sign-off of the slice, which passed on the sources of ab8bbc9
  (run S1) and again in the release run of commit 5952f4f (run S3).
- The whole sign-off of the engine, flat timing of both levels, scan shift
  through every chain and the four-state reset check on the routed netlists
  of that release run and of R3 (runs S4, S5, S6, FT2, FT3, OC2, OC3; see the
  engine closure record).

``INFLIGHT`` stays at 48, the depth that brings the placed engine nearest
112,000 cells as the plan asks (runs P1, P2). The bench's workload run gives
6,421 column cycles for a random 32-bit column of 4,096 rows at both 32 and 48
(run B1), so the column target stays at 7,500. The routed count, with the
clock trees and hold repair, is higher; the engine closure record gives both.

No RTL change came out of the runs behind this record: every fix of the
engine's timing, drop and slew was in the layout flow.

Outline at freeze
-----------------

The requirements add the outline to the limits at RTL freeze. The figures
below are those of the release run R2 (commit 5952f4f):

========== ===================== ======================================
Level      Die (um)              Notes
========== ===================== ======================================
rse_slice  94.000 x 167.940      core 91.80 x 165.78 um, 14 macros
rse_engine 457.488 x 230.310     four slices 103.68 um apart, two
                                 staging macros at the west end
========== ===================== ======================================
