Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation, limits and errors, and budgets. A second review of the plan later
worked four more cases through it (S1 to S4), and S5 was found in the first
whole-engine simulations and reviewed the same way. The descending and
signed change was given the same review before its RTL, by a reviewer who had
only the requirements, the specification and the change (rows E1 onward). The
hold-repair recovery of release 1.2 (Specification, Hold repair and clock
latency) was given to a reviewer with no part in the plan, who tried to break
it on the plan, the flow changes and the trial layouts (rows H1 onward). The
reviewer ran read-only timing and database sessions on the trials and on
release 1.1's build; no sign-off run and no scan shift simulation was part of
the review.
Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=far``), layout and sign-off runs by their row in the runs table.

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
   * - E1
     - serious
     - The frozen slice reads neither ``ctl_flags`` nor ``ctl_digits`` (R7
       let them stay unread), so synthesis can have removed their edge
       registers and every net toward the lanes, and the spare list holds no
       flop. A 16-bit signed column then finds nothing in the slice that knows
       digit 1 is the top one, and driving the spares straight from the pins
       would break the rule that every slice input is registered at the edge.
     - Before the ECO is planned, the four registers are looked up by name in
       the frozen routed netlist. If they are gone, the ECO adds four scan
       flops per slice as new cells beside the ``ctl_`` pins, each with its
       synchronous reset through a spare AND2 (two are left in each lane after
       the masks), hung on the nearest leaf of the clock tree and stitched into
       one of the slice's chains. The chain lengths, the scan shift simulation
       and the chain check then change with them, and the specification must
       say that the bits reach the lanes only after the ECO.
     - The ECO's equivalence check. The scan shift simulation through every
       chain and the four-state reset simulation, both on the ECO's netlist.
       The ECO's flat timing (setup and hold into the new flops).
   * - E2
     - serious
     - The interface holds the ``ctl_`` inputs only from ``ctl_start`` to the
       end of a phase, and nothing in the frozen engine observes
       ``ctl_flags`` or ``ctl_digits``. A top that changes them between the
       count and scatter sweeps of one digit, or loads them from the command
       whose column is being staged, therefore passes every frozen test. An
       8-bit DESCENDING column with keys 0x00 (row 0) and 0x01 (row 1) is
       then counted into buckets 0xFF and 0xFE but scattered into buckets 0x00
       and 0x01, whose offsets are both 0, and both rows land in position 0.
       The top stays as it is, so such a fault could not be mended by the ECO.
     - The interface must state that ``ctl_flags`` and ``ctl_digits`` carry
       the bits of the column being sorted and stay steady from its first
       clear phase to the end of its last scatter sweep. The specification's
       Lanes section must not count ``ctl_digit`` among the values held for a
       whole column, since it changes with each digit. This is checked on the
       frozen engine before the ECO, with a bench assertion at every slice's
       ports against the sorting column's command.
     - ``test=flags``, its mixed part (flags and digit count differ in every
       column, the source always offering so that the next column is staged
       during each sort, a refused command between two columns), with that
       assertion bound into every slice (``make eco_port_check``) on the
       patched RTL, whose top is the frozen one.
   * - E3
     - moderate
     - The 50 ps kept on the digit path is less than one spare XOR2 stage at
       SS. In the kit's SS library (0.63 V, 100 C, RVT) an XOR2xp5 takes about
       57 ps into 2 fF and 95 ps into 5 fF, and an XOR2x1 61 ps into 5 fF. The
       375.1 ps figure comes from placement with estimated parasitics in
       release build R2, not from the routed database that the ECO edits, and
       names neither start nor end. The new mask path (a ``ctl_`` register,
       XNOR2, AND2, AND2 and XOR2 ahead of the key's XOR2) has no figure at
       all. A routed slack of 60 ps would meet the stated rule and fail after
       the ECO.
     - The specification names the path (head pointer and head key registers
       through the extraction to the counter macro's read address, the bypass
       compare and the scatter registers) and gives its routed slack on the
       frozen database at SS with 5% OCV and the 10% SRAM derate. The reserve
       becomes one spare XOR2 driving the digit net's load plus the detour,
       about 100 ps, and the spares' drive strength is stated. The mask path
       is timed in one cycle, or gets a multicycle path whose written reason
       is that the ``ctl_`` inputs hold for the column (E2) and the first
       extraction comes a gather round trip after ``ctl_start``.
     - The ECO's flat timing before and after the ECO, with the extraction's
       endpoints reported on their own, setup at SS and hold at FF.
   * - E4
     - moderate
     - Each digit bit must be inverted ahead of every load it has: the counter
       macro's read address, the compare that bypasses the two most recent
       writes, and the field select. If synthesis merged the digit select into
       the head mux or the compare, or repair cloned its driver, there is no
       single net to cut. With the XOR on the macro address alone, two
       consecutive rows with key 0x00 in a descending column read word 0x3F,
       but the bypass compares the raw digit, misses the pending write, and
       one count is lost. Each lane has one XOR2 to spare for a cloned bit.
     - The frozen netlist must show, for each lane and digit bit, one net that
       reaches every load of the digit and nothing else. The XOR2 is inserted
       at the root of that net, ahead of any repair buffer, so that the
       existing buffers keep driving the loads. A bit without such a net takes
       new XOR2 cells at each clone.
     - The ECO's equivalence check. ``test=flags`` with runs of equal keys in
       descending and signed columns, so that the bypass is used. The slew,
       capacitance and fanout checks on the ECO's layout.
   * - E5
     - moderate
     - In the frozen engine the top's paths to the ``ctl_flags`` and
       ``ctl_digits`` pins end at pins with no check behind them, so their
       setup was never repaired. After the ECO they must meet the slice's
       input budget at ``u_slice0`` and ``u_slice3``, the slices farthest from
       the sequencer, and the top may not change.
     - The ECO's slice configuration gives these inputs the same budget as
       ``ctl_digit``, and the frozen top's routed paths to them are timed
       against it now, in all four placements. A path that misses it is
       mended on the slice side, with the new flop beside its pin, or gets a
       multicycle path with the written reason of E3.
     - The ECO's flat timing and the port budget check in all four
       placements.
   * - E6
     - moderate
     - ``test=sizes`` sets both bits and expects ascending unsigned order, as
       may any frozen test that writes reserved command bits. On the ECO's
       netlist it fails. If the ECO's bench kept the frozen expectation
       instead, a mutant that ignores the flags would survive it.
     - The ECO's test patch makes the reference model apply the flags and
       keeps every frozen test in the ECO's list with that expectation. The
       frozen configuration keeps the old one, so that both databases still
       pass. The ECO's records list the frozen tests that set bit 20 or 21.
     - Every frozen bench run on the ECO's RTL and netlist, ``test=sizes``
       among them. The ECO's mutants (a flag ignored, the flags swapped, the
       top fixed at digit 3) must all be killed.
   * - E7
     - none
     - Narrow columns. An 8-bit column has ``ctl_digits`` 0 and one digit,
       ``ctl_digit`` 0, which is the top (``key[7]``). A 16-bit column has
       ``ctl_digits`` 1 and digits 0 and 1 (``key[15]``), and a 24-bit column
       ``ctl_digits`` 2 and digits 0 to 2 (``key[23]``). Keys 0x00800000,
       0x007FFFFF, 0xFF000000, 0x00FFFFFF and 0x00000080 as a signed 24-bit
       column give 0, 3, 2, 4, 1. A top fixed at digit 3 gives the unsigned
       2, 4, 1, 0, 3, and bit 7 flipped in every digit gives 0, 3, 4, 2, 1.
     - None. The comparison of ``ctl_digit`` with ``ctl_digits`` finds the
       top in every case. The tests must still tell these orders apart.
     - ``test=flags`` (each setting at 1 to 4 digits, bits above ``8D`` set,
       bit 7 set in lower digits), with those sixteen bins in the ECO's
       coverage.
   * - E8
     - none
     - Flags that differ between the columns of one batch. Column 1 of the
       interface's six-row batch starts from 2, 5, 1, 3, 4, 0 and sees
       nothing else of column 0, because the counters are cleared before
       every count sweep. The last extraction of a scatter sweep precedes its
       write, and the sequencer moves on only once every write has landed.
       The first extraction of a count sweep comes a gather round trip after
       ``ctl_start``, so a cycle of lag between the slice's flag register and
       ``ctl_start`` cannot mix two columns.
     - None, provided the top meets E2.
     - ``test=flags``, its mixed part.
   * - E9
     - none
     - An identifier column and the first column of a batch. In both sweeps
       of digit 0 of a first column the row comes from the identity, but the
       key is still gathered and transformed. A flagged column behaves as the
       ascending column of its transformed keys, so a descending identifier
       column is the ascending column of 0xFFFF minus the row. A lockstep
       model of its scatter gives the same macro spread as ascending in both
       digits, lane ``l`` to macro ``j ^ l`` in digit 1 as in S5.
     - None.
     - ``test=identity`` with a descending identifier column as the first
       column of a batch, its column cycles recorded.
   * - E10
     - none
     - Errors, aborts and resets in mid-column. A refused or discarded
       command never reaches ``ctl_flags`` if the top meets E2. ``rst_n``
       returns the sequencer to idle and the next batch brings its own bits,
       and ``presetn`` alone leaves the running column and its bits alone. No
       flag state outlives a column.
     - None.
     - ``test=errors``, ``test=core_reset`` and ``test=apb_reset`` with the
       bits set on the aborted, the running and the following columns.
   * - E11
     - none
     - Throughput. The transform is one to one, so a flagged column takes
       exactly as long as the ascending column of its transformed keys, and
       random keys stay random. The model gives 6,360 cycles against 6,359.
     - None.
     - ``test=workload_ds`` (``FIGURE column_cycles`` with both bits set) on
       the ECO's netlist, under 7,500.
   * - E12
     - none
     - Ties and the examples. Every example order was recomputed: the 32-bit
       column in all four settings, the 8-bit and 16-bit signed columns, the
       six-row batch, the specification's digit table, and the command words
       0x00333007, 0x00110005 and 0x00221005. All match, and equal keys keep
       row order in both directions.
     - None.
     - ``test=flags`` with the interface's examples as fixed cases.
   * - H1
     - serious
     - Port budgets. Timed flat at SS on the first trial with the new margin
       and tree, the top missed five interfaces' budgets: ``u_slice3/cnt_ren``
       input 33.6 ps over 470, ``req_credit`` input 27.2 over 340,
       ``sct_pos`` output 26.0 over 480, ``req_valid`` output 19.0 over 440.
       The engine's repairs held every port to the 600 ps ``*`` entry, so a
       re-laid-out top drifts (``req_`` input 314.1 ps in R6, 367.2 ps here),
       and the slices' clock balance moved once the SRAMs no longer lengthened
       the slice view's latest clock-tree path (midpoint 228.1 to 217.9 ps).
     - The budget view holds each port to the tightest entry that names it,
       the interface's budget, as sign-off and flat timing take it
       (``flow/budget_view.py``; ``--star-only`` gives the old view). The
       budgets file is unchanged. The balance of the slice clock pin stays on
       the view's midpoint.
     - Flat timing at SS and FF of trial H4 on the flow's parasitics: every
       interface at least 36 ps inside its budget; flat timing of release
       candidate R11 on sign-off's parasitics, before and after the ECOs
       (FT19, FT20: every interface at least 74.1 ps inside its budget) and
       of R13 (FT21, FT22: at least 76.7 ps).
   * - H2
     - serious
     - The slice's placement repair rebuilt the ``scan_en`` tree although the
       case analysis held it constant: 16 buffers removed, 90 BUFx4 sized
       down to BUFx3, 15 buffers added on its branches; level-1 nets then drove
       49 to 84 loads. The plan's "the enable tree is the stitch stage's" did
       not hold.
     - Every repair (placement, clock tree, global route, the engine's routed
       repair) holds the tree's nets and buffers ``dont_touch`` and lifts the
       flag before saving. The cause table's ``scan enable`` row counts cells
       added on the tree after placement repair, and check_targets'
       ``enable_tree`` traces each level's final tree against the stitch
       stage's structure.
     - ``make hold_breakdown`` of trials H5 and H6, of R7 and of R11 (no cell
       on the tree after placement repair); ``enable_tree`` fails on release
       1.1's build (CT2) and passes on trial H14b (CT3), R11 (OC10) and R13
       (OC12); ``make hold_breakdown`` of R13's engine (HB1, none on the tree).
   * - H3
     - serious
     - The stitch took placement's buffering of ``scan_en`` down through
       ``BUF*`` cells only. At the engine 837 SE pins stayed behind a leftover
       chain of inverters (INVxp33, INVx4 with 27 loads, BUFx3), and with the
       case analysis lifted five SE pins broke the 320 ps slew limit (worst
       333.7 ps). The stitch counted 10,051 sinks of 10,888 pins.
     - The teardown follows buffers and inverters, stops on a sink behind an
       odd number of inverters, and stops unless every SE pin of a scan flop
       or clock gate and every slice ``scan_en`` pin is a sink.
     - Stitch of trial H5: 10,886 sinks at the engine, 6,051 in the slice,
       every one counted.
   * - H4
     - serious
     - Under the case analysis the tree's nets are constant, so neither the
       flow's electrical report nor sign-off's gives their slew. The engine's
       ``final/electrical.rpt`` was empty while the lifted check found the H3
       misses.
     - Each final stage writes ``electrical_scan_en.rpt`` with ``scan_en``
       free and counts its misses; check_targets' ``enable_electrical`` fails
       on any. It failed on trial H4 (six level-2 inputs of the engine's tree,
       worst 411.7 ps, behind a root net that ran the whole band), and the
       stitch then bounds every group of the tree to 80 um (trial H5: none).
     - check_targets on trials H4 (FAIL) and H5 (PASS); R11's and R13's own
       checks (OC10, OC11, OC12, OC13).
   * - H5
     - minor
     - The margin was derived at FF on release 1.1 alone. SRAM inputs have the
       largest losses (30 ps in R6) but none lay in the window, the engine's
       comparison spans its routed repair, and the in-engine term grew from
       0.03 ps in R6 to 1.16 ps on the trial. At 8 and 7 ps the trial still
       closed (largest window loss 3.30 and 0.71 ps, final minimum 8.75 and
       10.70 ps, flat hold +8.8 ps at FF).
     - None to the margin. The derivation is repeated on release candidates
       R7 and R10 with their sign-off parasitics, and its figures stand in the
       release record beside R6's: 5 ps on R7's slice, 4 ps (slice, with a
       flat term of 2.57 ps) and 1 ps (engine) on R10.
     - HG2 on R7; HG3 on R10, whose layouts R11 rebuilt with the same cell
       counts and flow slack.
   * - H6
     - minor
     - Neither ECO stage had run on a rebuilt slice; a second round of the
       first ECO's hold buffers would reuse a name; comments and the ECO
       README still gave 10 and 15 ps and release 1.0's start.
     - Both stages ran on the rebuilt slice in trials H3 to H6; a later round
       adds ``_rN`` to its buffers' names; the comments, the README and the
       ``[frozen]`` text follow the new start and margin.
     - Trials H3 to H6; the ECO'd slice's whole sign-off in R11 (ES9, frozen
       7 of 7 items).
   * - H7
     - minor
     - The flat enable check leaves the ``pclk`` chain's 117 SE pins untimed,
       and took its first path without sorting by slack.
     - Paths are sorted by slack. The ``pclk`` SE pins are timed against
       ``pclk`` with the port's 4 ns budget, the ``clk`` launch into them set
       aside for this check alone.
     - Trial flat timing runs of H4; FT17 (pclk pins on R10's layouts) and
       FT18 (planted 4.4 ns ``pclk``, fails).
   * - H8
     - minor
     - The specification predicted that setup into the SRAMs would lose about
       40 ps; on the trial it rose from +70.1 to +181.7 ps at SS, since fewer
       hold buffers sit on the inputs (out of them +149.9 to +124.5 ps; hold
       into them at FF +24.7 to +15.4 ps). The SRAM clock target was judged on
       the placement estimate only.
     - The specification gives measured figures. The final stage of each
       level writes ``sram_clock.rpt`` on its extraction, which check_targets
       judges.
     - R7's final layouts and ``scripts/endpoint_slacks.tcl`` on them;
       check_targets' ``sram_clock`` on R11 (OC10: +0.4 to +9.0 ps) and R13
       (OC12: -10.9 to +7.0 ps).
   * - H9
     - minor
     - ``scripts/endpoint_slacks.tcl`` and ``scripts/hold_breakdown.tcl`` still
       lifted the case analysis "as the repairs see it", which no repair does
       any more, and listed SE endpoints that no repair touches.
     - Both keep the functional case analysis; ``SLACK_FREE_ENABLE=1`` gives
       release 1.1's view (as HG1 was made).
     - Reading.
   * - H10
     - none
     - Do the shift hops still get hold repair under the functional case
       analysis? Yes: R6's flat func and shift hold lists hold the same 34,309
       SI endpoints, and on the trial the SI minimum at final is 8.75 ps
       (slice) and 10.70 ps (engine).
     - None: the kit's SDFH checks SI whatever SE holds.
     - The reviewer's runs on the gap lists and on the trial.
   * - H11
     - none
     - Does ``dont_touch`` persist in saved databases, or the lifted case
       analysis at report time? Neither did in the trials.
     - None.
     - The reviewer's database queries.
