Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation, limits and errors, and budgets. A second review of the plan later
worked four more cases through it (S1 to S4), and S5 was found in the first
whole-engine simulations and reviewed the same way. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs (``test=far``), layout and sign-off
runs by their row in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Lane 0 of ``u_slice0`` gathers from ``u_slice3``. With queues beside
       the lanes and arbiters beside the banks, the grant needs a second band
       crossing before the queue can pop, so the queue offers its head twice,
       stalls every other cycle or pops out of order.
     - All request and scatter queues and their arbiters form one hub in the
       middle of the band. A queue pops on its grant, and each band crossing
       has a cycle of its own.
     - ``test=far`` with the hub's assertion that a lane without a conflict is
       granted in that cycle; placed timing of the grant loop at SS.
   * - R2
     - serious
     - Scaling the target as 7,500 x 32 / ``INFLIGHT`` gives 5,000 cycles at 48,
       below the 5,112 that a grant in every cycle needs, while the depth
       hardly moves the rate.
     - The target scales by the measured column time at the chosen depth over
       that at 32.
     - ``test=workload`` (``FIGURE column_cycles``) at 32 and at the chosen
       depth, both in the runs table.
   * - R3
     - serious
     - In a full batch's first column, lane 0 of ``u_slice1`` knows only
       ``p[9:0]`` and issues row 0 like ``u_slice0``, so row 0 is counted four
       times.
     - ``ctl_slice[1:0]`` is tied per instance and forms ``p[11:10]``.
     - ``test=identity``, a full 4,096-row first column checked against the
       reference.
   * - R4
     - serious
     - The counter macros have no reset, so the first count after power-up, a
       core reset in mid-sweep or scan shift adds to stale values.
     - The counters are cleared before every count sweep, during the copy for
       digit 0.
     - ``test=core_reset`` (reset in the middle of a count sweep, then a new
       batch); gate-level runs from random start states.
   * - R5
     - serious
     - ``presetn`` alone makes the core see a false toggle and queue a zero
       command; ``rst_n`` alone queues the last command twice; after a full
       queue and ``presetn`` the next write completes with OKAY.
     - Both ends of the mailbox are reset by either reset through held
       handshakes, and the APB side refuses writes until a fresh copy of the
       core's free count has arrived.
     - ``test=core_reset``, ``test=apb_reset`` (each reset alone in
       mid-traffic, a write in the first cycle after it, a full queue across
       ``presetn``).
   * - R6
     - serious
     - ``rst_n`` at beat 500 leaves the source offering beat 501, so every later
       column is misaligned; a command that changes ``n`` inside a batch
       scatters positions that the batch never wrote.
     - ``col_last`` frames every column, and a mismatch aborts the batch with a
       sticky error. ``n`` is latched at batch start and a changed ``n`` is
       refused.
     - ``test=errors`` (``col_last`` early and late, ``n`` changed, a
       continuation without a start).
   * - R7
     - serious
     - A signed 16-bit column flips ``key[15]``, the top bit of digit 1, but the
       slice saw only the digit index, and synthesis would remove unread flag
       registers.
     - ``ctl_`` carries the digit count and the flags, held for a whole column,
       and they are allowed unread inputs until the change.
     - ``test=sizes`` (flags set, digit counts 1 to 4); the change's own bench
       runs once it is made.
   * - R8
     - serious
     - An identifier column puts 16 consecutive positions on one bank after
       digit 0 and takes about 11,700 cycles.
     - The bank number is hashed, ``h = r[3:0] ^ r[11:8]``.
     - ``test=identity`` with its column cycles recorded.
   * - R9
     - minor
     - A queue that grants either of its first two entries could grant one lane
       twice in a cycle.
     - At most one grant per lane per cycle. The queues offer only their head.
     - The hub's assertion, in every bench run.
   * - R10
     - minor
     - With the identity used for a whole first column, digit 1 read the
       identity and the result was unsorted.
     - The identity is used in both sweeps of digit 0 of a batch's first column
       only.
     - ``test=sizes``, the six-row case as one 16-bit column and as two 8-bit
       columns.
   * - R11
     - serious
     - SRAM inputs need about 50 ps of hold, which adds 7 to 16% of cells after
       synthesis and pushes the slice past 54%.
     - Cells are counted at synthesis and at placement, ``INFLIGHT`` is set on
       the placed count, and the outline is sized from a placement with the
       hold buffers.
     - The cell counts in the runs table.
   * - R12
     - minor
     - ``cells`` in the limits is twice each level's estimate.
     - None. It is a ceiling against runaway synthesis; the size target is the
       placed count against 112,000.
     - The project's placed-cell count.
   * - R13
     - minor
     - The macro powers are added to the SRAM views' own power.
     - None. It is the stricter reading.
     - The ir check at both levels.
   * - R14
     - minor
     - The 28% SLVT share is in no limits file.
     - The project's own script measures it on each level's netlist.
     - That script, seen to fail on a netlist over 28%.
   * - R15
     - minor
     - A slice can pass alone with a port register far from its pin.
     - The slice's own configuration holds port budgets that hold in all four
       placements.
     - Flat timing across both levels.
   * - S1
     - serious
     - No batch is open and a continuation X is refused. Its column stays at
       the port, the next command Y takes it, and every later command sorts
       the previous command's keys.
     - A refused or discarded command consumes exactly its own column up to
       ``col_last``. A refusal inside an open batch aborts it.
     - ``test=errors`` (a refused command followed by a good one).
   * - S2
     - serious
     - A 5 ns ``rst_n`` pulse clears the core's toggle, but the APB side misses
       the pulse, so the core sees the old request again and queues the last
       command a second time.
     - Each reset raises a pending level that keeps the other side's receiver
       reset until it is acknowledged.
     - ``test=short_reset``.
   * - S3
     - serious
     - The engine's drop analysis could load its grid with the staging macros'
       power alone, without the four slices' current.
     - The engine's sign-off takes each slice's power from the slice's own
       sign-off run, which is the command's rule for a hardened block. The
       engine's drop report must show that current.
     - Not run yet: the engine's ir check, with the total current compared
       with the slices' power.
   * - S4
     - serious
     - After an abort, software writes a new command with the start flag. Read
       one way the engine discards it and software waits for ever.
     - Discarding ends after a command with the end flag, or before one with
       the start flag, which runs. A start flag in a healthy open batch
       abandons that batch and sets ``RESTARTED``.
     - ``test=errors`` (abort followed by a start; start inside an open batch).
   * - S5
     - serious
     - In the second digit of an identifier column, every lane scatters to the
       same permutation macro in lockstep, so the sweep takes one write a cycle
       and two identifier columns take 8,329 and 8,296 cycles.
     - Position ``p`` lies in macro ``p[2:0] ^ p[7:5]``. An output beat still
       reads eight distinct macros and is reordered in the slice.
     - ``test=identity`` (two identifier columns in a batch, ``FIGURE
       identifier_column_cycles``), 5,935 cycles in run B1.
