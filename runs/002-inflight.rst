In-flight depth and cell counts
===============================

``INFLIGHT``, the number of gathers a lane keeps in flight, is the engine's
sizing parameter. The throughput model and the bench agree that it does not
move the column time between 16 and 48: a lane's 8 request credits hold it to
about 18 outstanding gathers, so deeper buffers only hold retired rows longer.
The bench's workload run gave 6,421 column cycles at both 32 and 48. The
target therefore stays at 7,500.

We counted cells at the first synthesis and the first placement of each level
(run P1, commit ebc10a0, with ``INFLIGHT`` set by hand) and chose the depth
that brings the placed engine nearest 112,000 cells.

========== ================ ================ ===================
INFLIGHT   Slice synthesis  Slice placement  Engine placement
========== ================ ================ ===================
16         8,034            9,325            93,142
32         10,513           12,079           104,158
40         11,623           13,346           109,226
48         12,658           14,547           114,030
========== ================ ================ ===================

The top's own cells are 40,280 at synthesis (besides its two staging macros
and the four slices) and 55,842 at placement, and do not depend on the depth. The engine figure is the top's placed cells and four
slices. 48 gives 114,030, which is 2,030 from 112,000, against 2,774 for 40.
``INFLIGHT`` is 48 from commit 9106fa4, and the engine placed there holds
113,835 cells (run P2).

The split differs from the plan, which expected 24,000 cells per slice and
16,000 at the top. The slice is smaller because the in-flight buffer keeps
no per-entry flags and the counter unit is small. The top is larger: the hub's
queues, arbiters and return steering take about 24,000 cells at synthesis, and
placement adds about 15,000 buffers to the long band nets between the slices
and the hub. The top stays below the 48,000-cell synthesis ceiling of its size
check.
