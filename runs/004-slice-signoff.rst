Slice sign-off
==============

The slice was built from RTL to GDS with ``INFLIGHT`` 48 and signed off whole
by ``signoff run signoff/rse_slice.toml`` (run S1). Every check passed, and the
verdict was ``SIGNOFF PASS rse_slice: 27 passed``. The lines are in
``signoff_rse_slice.txt`` beside this record, and the figures in
``signoff.csv``.

.. image:: rse_slice_route.png
   :width: 200

================================= ==========================
Figure                            Value
================================= ==========================
die                               94.0 x 167.9 um
utilization (cells, taps, macros) 54.3%
cells placed, with tree and hold  19,706
setup slack, SS                   +59.7 ps
hold slack, FF                    +8.9 ps
clock skew, latency at SS         48.5 ps, 213 ps
static drop, worst rail           0.71%
power (workload run, TT)          79.4 mW, 72.0 of it macros
DRC, router violations            0, 0
mutants caught                    90% of all, 85% in control
================================= ==========================

Before this run the slice's gate-level runs failed on the hub's
``lane_granted_once`` assertion, which fired in the first cycles from random
start states, when the queues held several one-hot bits. The assertions now
wait for the first reset (6a08c9d), and gatesim passed 20 of 20.

Cell count
----------

The clock tree and hold repair added 5,159 cells to the placed slice (14,547
to 19,706), mostly hold buffers at the SRAM inputs and on scan hops. The same
flow on commit ec80312, with ``INFLIGHT`` set by hand (runs F16 and F32), gives
these routed counts. The engine's own routed cells are 59,918 at every depth.

========== ============== ==================
INFLIGHT   Slice, routed  Engine, routed
========== ============== ==================
16         12,195         108,698 (-2.9%)
32         15,352         121,326 (+8.3%)
48         19,706         138,742 (+23.9%)
========== ============== ==================

The depth chosen on the first placement overshoots 112,000 by about a quarter
once the hold buffers are in. The review's rule (R11) asks for the count with
the hold buffers, and on these counts 16 is nearest. The model puts the column
time at 16 within a few cycles of that at 48, because the request credits, not
the buffer, bound the gathers in flight. The depth has not been changed yet,
since every run here was made at 48. That change, with the bench's column time
measured at 16, comes next.
