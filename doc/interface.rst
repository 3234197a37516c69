Caribou-RSE interface
=====================

``rse_engine`` sorts a batch of up to 4,096 rows by up to eight key columns and
returns the row permutation. Software queues one command per column over APB,
the keys of each column arrive on the column stream, and after the last column
of a batch the permutation leaves on the permutation stream. This document
gives everything that is visible at the engine's ports and registers, and the
ports of the slice by interface. Sizes and timing inside the engine are in the
Caribou-RSE specification.

Engine ports
------------

========================= ===== ======== ===============================================
Port                      Dir   Clock    Use
========================= ===== ======== ===============================================
``clk``                   in             core clock, 1.0 ns
``rst_n``                 in    async    core reset, active low
``pclk``                  in             APB clock, 10 ns or slower, asynchronous to ``clk``
``presetn``               in    async    APB reset, active low
``col_valid``             in    clk      column beat offered
``col_ready``             out   clk      column beat accepted when both are high
``col_data[127:0]``       in    clk      four 32-bit keys, row ``4b+i`` in bits ``32i+31:32i``
``col_last``              in    clk      last beat of a column
``perm_valid``            out   clk      permutation beat offered
``perm_ready``            in    clk      permutation beat taken when both are high
``perm_data[127:0]``      out   clk      eight 16-bit row indices, position ``8k+i`` in bits ``16i+15:16i``
``perm_last``             out   clk      last beat of a permutation
``apb_paddr[11:0]``       in    pclk     byte address
``apb_psel``              in    pclk
``apb_penable``           in    pclk
``apb_pwrite``            in    pclk
``apb_pwdata[31:0]``      in    pclk
``apb_prdata[31:0]``      out   pclk
``apb_pready``            out   pclk
``apb_pslverr``           out   pclk
``scan_en``               in             scan shift enable, low in functional mode
``scan_in[20:0]``         in             scan chain inputs
``scan_out[20:0]``        out            scan chain outputs
========================= ===== ======== ===============================================

Both streams follow the usual valid/ready rules. A beat is transferred in
every ``clk`` cycle in which valid and ready are both high. Once
``perm_valid`` is high, the engine holds it and ``perm_data`` and
``perm_last`` steady until the beat is taken. The engine never waits for
``perm_ready`` before raising ``perm_valid``. ``col_ready`` may fall without a
transfer, and the column source may lower ``col_valid`` at any time.

Scan chains 0 to 15 run through the slices (chains 0 to 3 through
``u_slice0`` and so on), chains 16 to 19 through the top's ``clk`` registers
and chain 20 through its ``pclk`` registers. Until the chains are stitched in
layout, ``scan_out`` is driven low and ``scan_in`` is unread.

Commands and batches
--------------------

A command describes one column: its row count ``n`` (1 to 4,096), its digit
count ``D`` (1 to 4, so keys of 8 to 32 bits), and whether it starts and ends
a batch. A batch is one or more columns with the same ``n``, given from the
least significant column to the most significant. A batch may have any number
of columns. Each column is sorted
stably by the field ``key[8D-1:0]`` of its keys, in the order that its
``DESCENDING`` and ``SIGNED`` bits select (see Column order), starting from the
permutation that the previous column of the batch left. The first column
starts from the identity. After the column with the end flag the engine
streams the batch's permutation: position ``p`` holds the row that is ``p``-th
in the sorted order.

The column for a command arrives on the column stream as ``ceil(n/4)`` beats.
Beat ``b`` carries rows ``4b`` to ``4b+3``. In the last beat the keys of rows
at or above ``n`` are ignored. ``col_last`` must be high on beat
``ceil(n/4)-1`` (counting from zero) and on no other beat.

Commands are taken from the queue in order. The engine pairs each command
with the next column on the stream. A command is decided, and ``NOT_OPEN``,
``ROWS_CHANGED`` or ``RESTARTED`` set, once it heads the queue and the previous
command's column has been received. ``col_ready`` stays low until then. The rules below decide what happens to a
command and its column. Every column is consumed exactly once, up to and
including the beat with ``col_last``, so the stream stays aligned with the
commands whatever the outcome.

================================================ ==========================================================
Command at the head of the queue                 Outcome
================================================ ==========================================================
start flag, no batch open                        opens a batch with this ``n``; the column is sorted
start flag, healthy batch open                   the open batch is abandoned without output and
                                                 ``RESTARTED`` is set; a new batch opens and runs normally
start flag, batch being discarded                discarding stops; a new batch opens and runs normally
no start flag, healthy batch open, same ``n``    the column is sorted as the batch's next column
no start flag, healthy batch open, other ``n``   refused: ``ROWS_CHANGED`` is set, the column is discarded
                                                 and the batch is aborted
no start flag, no batch open                     refused: ``NOT_OPEN`` is set and the column is discarded
no start flag, batch being discarded             the command and its column are discarded silently
================================================ ==========================================================

A column whose ``col_last`` comes before beat ``ceil(n/4)-1`` ends at that
beat, sets ``LAST_EARLY`` and aborts its batch. A column that has no
``col_last`` on beat ``ceil(n/4)-1`` sets ``LAST_LATE``, aborts its batch, and
is consumed until its ``col_last``. An aborted batch gives no permutation.
From the abort on, the engine discards every following command that has no
start flag, with its column. Discarding ends after a command with the end flag,
or before a command with the start flag, which then runs normally. A command
that is refused or discarded, or whose own column aborts the batch, closes the
batch if it has the end flag. The column of a refused or discarded command is
consumed up to its ``col_last`` without a length check, so it never sets
``LAST_EARLY`` or ``LAST_LATE``.

The end flag of a sorted column closes the batch, and its permutation is then
streamed. A one-column batch has both flags. The digit count, ``DESCENDING``
and ``SIGNED`` may differ from column to column.

Column order
------------

A column's rows are compared by the field ``v = key[8D-1:0]`` of their keys,
and bits 31 to ``8D`` are ignored. Without ``SIGNED`` the field is an unsigned
number from 0 to ``2^8D - 1``. With ``SIGNED`` it is a two's complement number
from ``-2^(8D-1)`` to ``2^(8D-1) - 1``, so ``key[8D-1]`` is its sign. The rows
are put in ascending order of that number, or in descending order with
``DESCENDING``.

========== ======== ==============================================
DESCENDING SIGNED   Order of ``key[8D-1:0]``
========== ======== ==============================================
0          0        ascending, unsigned
1          0        descending, unsigned
0          1        ascending, two's complement
1          1        descending, two's complement
========== ======== ==============================================

Rows whose fields are equal keep the order they had before the column: the
order that the previous column left, or row order in a batch's first column.
This holds in both directions, so a descending column is stable too, and it
is not the reverse of the ascending column when keys tie. A batch's
permutation thus orders the rows by its last column, each column in its own
order, and rows that are equal in every column by row index.

The eight rows below form one 32-bit column (``D`` = 4), two rows for each of
four keys. Each setting of the two bits is a one-column batch of its own,
for example COMMAND 0x00333007 with both set.

==== ============== =================
Row  Key            Signed value
==== ============== =================
0    0x80000000     -2,147,483,648
1    0xFFFFFFFF     -1
2    0x00000000     0
3    0x7FFFFFFF     2,147,483,647
4    0xFFFFFFFF     -1
5    0x00000000     0
6    0x80000000     -2,147,483,648
7    0x7FFFFFFF     2,147,483,647
==== ============== =================

========== ======== ================================
DESCENDING SIGNED   Permutation, position 0 first
========== ======== ================================
0          0        2, 5, 3, 7, 0, 6, 1, 4
1          0        1, 4, 0, 6, 3, 7, 2, 5
0          1        0, 6, 1, 4, 2, 5, 3, 7
1          1        3, 7, 2, 5, 1, 4, 0, 6
========== ======== ================================

With both bits set 0x7FFFFFFF comes first and 0x80000000 last, and each pair of
equal keys stays in row order (3 before 7, 2 before 5). Reversing the
ascending signed permutation would give 7, 3, 5, 2, 4, 1, 6, 0 instead.

In shorter columns the sign is the top bit of the field. The 8-bit column
below (``D`` = 1) has upper bits set in row 4, which are ignored, so rows 1
and 4 tie. In the 16-bit column (``D`` = 2) only ``key[15]`` is a sign, so
0x0080 in rows 1 and 5 is 128, one more than 0x007F in row 4.

==== ============= ========= ============= =========
Row  8-bit column  Value     16-bit column Value
==== ============= ========= ============= =========
0    0x00000005    5         0x00008000    -32,768
1    0x00000080    -128      0x00000080    128
2    0x000000FF    -1        0x0000FFFF    -1
3    0x0000007F    127       0x00007FFF    32,767
4    0xABCD0080    -128      0x0000007F    127
5    0x00000000    0         0xFFFF0080    128
==== ============= ========= ============= =========

============== ===================== =============================
Column         ``SIGNED``            ``DESCENDING`` and ``SIGNED``
============== ===================== =============================
8-bit          1, 4, 2, 5, 0, 3      3, 0, 5, 2, 1, 4
16-bit         0, 2, 4, 1, 5, 3      3, 1, 5, 4, 2, 0
============== ===================== =============================

The two bits may change from column to column within a batch. Below, a batch of
six rows orders a signed 16-bit group ascending and, within each group, an
8-bit score descending. The score is the less significant column, so it
comes first: COMMAND 0x00110005 (``DESCENDING``, start) with the scores, then
0x00221005 (``SIGNED``, end) with the groups.

==== ========================= =========================
Row  Column 0, score (8-bit)   Column 1, group (16-bit)
==== ========================= =========================
0    0x10                      0x0002 (2)
1    0x30                      0xFFFF (-1)
2    0x50                      0x0002 (2)
3    0x30                      0xFFFF (-1)
4    0x20                      0x0000 (0)
5    0x50                      0x0002 (2)
==== ========================= =========================

Column 0 leaves 2, 5, 1, 3, 4, 0, and the batch's permutation is 1, 3, 4, 2,
5, 0. Rows 1 and 3 tie in both columns, as do rows 2 and 5, and each pair
stays in row order.

Permutation stream
------------------

A batch of ``n`` rows gives ``ceil(n/8)`` beats, ``perm_last`` on the last.
Beat ``k`` holds positions ``8k`` to ``8k+7``, each as a 16-bit index whose
upper four bits are zero. Indices at positions ``n`` and above in the last beat
are zero. The engine starts the next column's copy only after the last beat has
been taken, so back-pressure on ``perm_ready`` stalls the following batch and
nothing else. While a column is sorted, the next column's beats are accepted
into the staging buffer.

Registers
---------

The registers are 32 bits wide and on ``pclk``, selected by
``apb_paddr[11:2]`` (bits 1:0 are ignored). Every access completes. A read
returns the register as it stood at the ``pclk`` edge before the transfer
completes, and a COMMAND write is taken at that edge. A write to ERRORS acts at
the edge that completes the transfer. Reads of
undefined addresses and of reserved bits return zero, and writes to undefined
addresses and to read-only registers are ignored with an OKAY response.

========= ========= ====== ==============================================
Address   Name      Access Use
========= ========= ====== ==============================================
``0x000`` COMMAND   W      queues one command; reads as zero
``0x004`` STATUS    R      free entries and engine state
``0x008`` ERRORS    R/W1C  sticky error flags
``0x00C`` CYCLES    R      cycles of the last finished column
========= ========= ====== ==============================================

COMMAND
~~~~~~~

====== ============== ==========================================================
Bits   Field          Meaning
====== ============== ==========================================================
11:0   ``ROWS``       ``n - 1``
13:12  ``DIGITS``     ``D - 1``
16     ``START``      the column starts a batch
17     ``END``        the column ends a batch
20     ``DESCENDING`` the column is sorted in descending order
21     ``SIGNED``     the column's keys are two's complement numbers
others                ignored
====== ============== ==========================================================

``DESCENDING`` and ``SIGNED`` (see Column order) take effect with the
descending and signed change, which is delivered as an ECO of the frozen
slice. The frozen slice carries both bits to every lane and ignores them, so
until the ECO every column is sorted ascending and unsigned.

A write to COMMAND is refused with ``apb_pslverr`` when ``STATUS.READY`` is
low (``BLOCKED`` is set) or, with ``READY`` high, when ``STATUS.FREE`` is zero
(``QUEUE_FULL`` is set). A refused write queues nothing. An accepted write may take wait states
while the previous command is still crossing to the core, at most 12 ``pclk``
cycles. All other accesses take none.

STATUS
~~~~~~

The APB side keeps a copy of the core's state that is renewed at least every
16 ``pclk`` cycles. A change in the core shows in STATUS, ERRORS and CYCLES
within 20 ``pclk`` cycles. All fields but ``FREE`` and ``READY`` come from that copy,
as does ``CYCLES``. The copy is cleared when the APB side sees a reset of the
core, and it is kept across a reset of ``pclk`` alone, because the core's state
does not change then.

====== ============== ===================================================================
Bits   Field          Meaning
====== ============== ===================================================================
2:0    ``FREE``       entries of the four-entry queue that writes may still fill; never
                      more than the core really has, and raised only when a new copy
                      arrives. A command that waits for its column has left the queue
                      and takes no entry, so the core holds up to five commands before
                      their columns arrive
4      ``READY``      the APB side accepts commands
5      ``BUSY``       the core holds a command counted in ``QUEUED`` or a column in staging,
                      or sorts or streams
6      ``BATCH``      a healthy batch is open
7      ``DISCARD``    an aborted batch is being discarded
8      ``STREAM``     a permutation is being streamed
18:16  ``QUEUED``     commands whose columns the core has not received in full (0 to 5):
                      those entering or in the queue and the one that waits for its
                      column
====== ============== ===================================================================

ERRORS
~~~~~~

Each bit is set by its event and cleared by writing 1 to it. The core's events
reach this register with the next copy of its state.

===== ================= ============================================================
Bit   Name              Set when
===== ================= ============================================================
0     ``NOT_OPEN``      a command without the start flag found no open batch
1     ``ROWS_CHANGED``  a command continued a batch with another ``n``
2     ``LAST_EARLY``    ``col_last`` came before the column's last beat
3     ``LAST_LATE``     the column's last beat came without ``col_last``
4     ``RESTARTED``     a start flag abandoned a healthy open batch
8     ``QUEUE_FULL``    a COMMAND write found ``FREE`` at zero
9     ``CORE_RESET``    the APB side saw a reset of the core. It is set again in every
                        cycle until the core has left reset and the reset handshake has
                        ended, which is before ``READY`` rises
10    ``BLOCKED``       a COMMAND write came while ``READY`` was low
===== ================= ============================================================

CYCLES
~~~~~~

Bits 19:0 hold the ``clk`` cycles of the last column that was sorted, from the
first cycle of its copy to the cycle in which its last scatter write landed.
It reads zero until a column has been sorted since the core's reset.

Resets
------

Both resets may be asserted and released at any time, independently, once
both have been applied after power-up. At power-up the two must overlap:
``presetn`` must have been low for four ``pclk`` cycles before ``rst_n`` rises,
because until the APB side has been reset the core cannot tell its mailbox
handshake from noise. A reset is taken in at least four cycles of its own
clock, so ``rst_n`` must stay low for four ``clk`` cycles and ``presetn`` for
four ``pclk`` cycles. The clock of a domain must run during its reset.

A reset of ``clk`` alone aborts any open batch without output, empties the
command queue and the staging buffer, and stops the sort and the output stream.
``rst_n`` passes a two-flop synchronizer, so the core enters reset at the third
``clk`` edge after ``rst_n`` falls and leaves it at the third edge after
``rst_n`` rises. ``col_ready`` and ``perm_valid`` are low for as long as the
core is in reset. Commands that were written
before the APB side saw the core's reset are lost, like those in the queue. The
APB side sees the reset within four ``pclk`` cycles of its start, sets
``CORE_RESET`` (so the bit is also set after power-up), lowers ``READY``,
clears its copy of the core's state, and refuses every COMMAND write until the
core has left reset and both sides have agreed on an empty queue. A COMMAND
write that is already in wait states when ``READY`` falls ends with OKAY, and
its command is lost like the one in the mailbox. ``READY``
then rises, with ``FREE`` at 4. The column source starts again at the first
beat of a column. The first column taken after the reset is paired with the
first command accepted after ``READY`` rises. The bucket counters and the permutation need
no clearing: every count starts from cleared counters, and every batch from the
identity.

A reset of ``pclk`` alone clears the APB registers, including ``ERRORS`` and
any command still in the mailbox, and leaves the queue, the running column and
the output stream alone. The APB side enters reset at the third ``pclk`` edge
after ``presetn`` falls and stays in reset until the third edge after
``presetn`` rises. In that time it answers reads with zero, and every COMMAND
write with ``apb_pslverr`` and no ``ERRORS`` bit, including one that is
already in wait states. Afterwards ``READY`` stays low, and COMMAND writes are
refused, until the core has acknowledged the reset and a new copy of its state
has given ``FREE``. Core errors that have not reached ``ERRORS`` when
``presetn`` falls, or that occur before ``READY`` rises, are not recorded. A
command that was accepted from 12 ``pclk`` cycles before ``presetn`` fell until
the APB side entered reset may or may not have reached the core, so software
reads ``STATUS.QUEUED`` once ``READY`` is high.

Either reset also resets both ends of the command mailbox. The side that was
reset holds the other side's receiver in reset until it has acknowledged, so a
short pulse can neither replay an old command nor make one up.

Where requests meet
-------------------

============================================================== =================================================================
Case                                                           Outcome
============================================================== =================================================================
COMMAND write in the cycle the queue drains                    both happen; the APB side learns of the free entry only from the
                                                               next copy, so a write that finds ``FREE`` at zero is refused
COMMAND write to a full queue                                  refused with ``apb_pslverr``, ``QUEUE_FULL`` set, nothing queued
COMMAND write while the previous one crosses                   wait states until the mailbox is free, then accepted
W1C of ERRORS completing at the edge at which an event arrives the event wins: the bit stays set
``col_last`` on the wrong beat                                 see Commands and batches: the batch is aborted
command that changes ``n`` inside a batch                      refused, batch aborted, its column discarded
scatter write and lane read on one macro                       the write goes first; the read waits one cycle
two lanes at one bank arbiter                                  one is granted, in round-robin order; the other waits
two lanes reading one permutation macro                        priority alternates between the two lanes
============================================================== =================================================================

Sort slice ports
----------------

``rse_slice`` owns a quarter of the rows. Every input is captured by a register
at the slice edge, and every output is driven by a register there. All ports
are on ``clk``, and every port lies on the south edge. In the tables, a port's
cycle is the cycle in which its value is present at the slice edge.

Clock, reset, scan and control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== =====================================================================
Port                     Dir   Use
======================== ===== =====================================================================
``clk``                  in    core clock
``rst_n``                in    synchronous reset from a top register, active low
``scan_en``              in    scan shift enable
``scan_in[3:0]``         in    scan chain inputs
``scan_out[3:0]``        out   scan chain outputs
``ctl_phase[2:0]``       in    0 idle, 1 clear, 2 count, 3 prefix, 4 scatter, 5 output
``ctl_start``            in    one-cycle pulse that starts ``ctl_phase``
``ctl_digit[1:0]``       in    digit index ``k`` of the sweep
``ctl_digits[1:0]``      in    column's digit count minus one
``ctl_rows[12:0]``       in    row count ``n`` of the batch, 1 to 4,096
``ctl_rbuf``             in    permutation buffer that the sweep reads
``ctl_identity``         in    the sweep reads the identity instead of a buffer
``ctl_flags[1:0]``       in    the column's ``DESCENDING`` (bit 0) and ``SIGNED`` (bit 1) bits
``ctl_slice[1:0]``       in    the slice's place, tied at each instance
``ctl_done[1:0]``        out   lane ``j`` has finished the phase, or is idle
======================== ===== =====================================================================

The top holds every ``ctl_`` input steady from ``ctl_start`` to the end of the
phase, and ``ctl_flags`` and ``ctl_digits`` from the first clear phase of a
column to the end of its last scatter sweep. ``ctl_done[j]`` is low from the third cycle after ``ctl_start`` until
lane ``j`` has finished, and the sequencer ignores it for six cycles after
``ctl_start``. In the clear phase each lane writes zero to its 256 counters. In
the count and scatter phases lane ``j`` sweeps positions
``p = 1024 ctl_slice + 512 j + i`` for every ``i`` from 0 with ``p < n``. In
the prefix and output phases the lanes are idle and done.

In the count and scatter phases each lane takes digit ``ctl_digit`` of a key
as its bucket. With ``ctl_flags[0]`` set it inverts all eight bits of the
digit, and with ``ctl_flags[1]`` set it inverts bit 7 of the digit when
``ctl_digit`` equals ``ctl_digits``. The frozen slice reads neither bit.

Gather requests and returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== =====================================================================
Port                     Dir   Use
======================== ===== =====================================================================
``req_valid[1:0]``       out   lane ``j`` sends a gather request
``req_row[23:0]``        out   its row, bits ``12j+11:12j``
``req_credit[1:0]``      in    one pulse for each request that the hub has taken from lane ``j``'s queue
``ret_valid[1:0]``       in    a key returns to lane ``j``
``ret_key[63:0]``        in    the key, bits ``32j+31:32j``
======================== ===== =====================================================================

Each lane holds 8 request credits after reset and sends only with a credit.
Returns come in the order of the lane's requests, at most one a cycle.

Scatter writes
~~~~~~~~~~~~~~

======================== ===== =====================================================================
Port                     Dir   Use
======================== ===== =====================================================================
``sct_valid[1:0]``       out   lane ``j`` sends a scatter write
``sct_pos[23:0]``        out   its target position ``p``, bits ``12j+11:12j``
``sct_row[23:0]``        out   the row index to store there
``sct_credit[1:0]``      in    one pulse for each scatter write that the hub has taken
======================== ===== =====================================================================

Each lane holds 8 scatter credits after reset.

Key banks, counters and readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== =====================================================================
Port                     Dir   Use
======================== ===== =====================================================================
``kb_en[3:0]``           in    access to key bank ``b``
``kb_we[3:0]``           in    the access writes
``kb_addr[31:0]``        in    word of bank ``b``, bits ``8b+7:8b``
``kb_wdata[127:0]``      in    key for bank ``b`` in bits ``32b+31:32b``; in the prefix phase the
                               offsets of lane 0 (bits 63:0) and lane 1 (bits 127:64)
``kb_rdata[127:0]``      out   shared read data: bank ``b``'s key in bits ``32b+31:32b``; in the
                               prefix phase counters of lane 0 and lane 1; in the output phase the
                               indices of positions ``8k`` to ``8k+7`` in order, 12 bits each, in
                               bits 95:0
``cnt_ren``              in    read counter word ``cnt_raddr`` of both lanes
``cnt_raddr[5:0]``       in
``cnt_wen``              in    write both lanes' counter word ``cnt_waddr`` from ``kb_wdata``
``cnt_waddr[5:0]``       in
``out_en``               in    read word ``out_addr`` of all eight permutation macros
``out_addr[7:0]``        in    ``{buffer, p[9:3]}``
``pb_valid[7:0]``        in    scatter write to permutation macro ``m``
``pb_addr[63:0]``        in    its word ``{buffer, p[9:3]}``, bits ``8m+7:8m``
``pb_row[95:0]``         in    the row index, bits ``12m+11:12m``
======================== ===== =====================================================================

A read presented in cycle ``c`` on ``kb_``, ``cnt_`` or ``out_`` gives its data
on ``kb_rdata`` in cycle ``c+3``. A write presented in cycle ``c`` on ``kb_``,
``cnt_`` or ``pb_`` is stored at the end of cycle ``c+1``. A counter word holds
four 16-bit counters, bucket ``4w+i`` in bits ``16i+15:16i``. The top uses
``kb_`` for copy writes and gathers, ``cnt_`` only in the prefix phase and
``out_`` only in the output phase.
