Caribou-RSE specification
=========================

Caribou-RSE sorts a batch of up to 4,096 rows by up to eight key columns and
returns the row permutation. Each column is sorted, ascending or descending
and as unsigned or signed keys, by a stable least-significant-digit radix sort
with 8-bit digits, so a 32-bit column takes four digit passes, and the
permutation is the only state carried from one column to the next. Keys
arrive on a 128-bit stream from the west, the permutation leaves on a 128-bit
stream to the east, and software queues one command per column over APB from
the south. What is visible at the ports and registers is defined in the
Caribou-RSE interface document. This document describes how the engine is
built, and why.

The engine is a top level, ``rse_engine``, and one hardened partition,
``rse_slice``, placed four times (``u_slice0`` to ``u_slice3``, west to east).
Each slice owns a quarter of the rows and runs two lanes, so the engine has
eight lanes. The top holds the staging buffer for the next column, the request,
return and scatter crossbars, the prefix sum over the eight lanes, the
sequencer and the APB command queue. The engine targets 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C) in ASAP7, with 58 SRAM macros and about 112,000
cells.

Where rows and positions live
-----------------------------

A row index ``r`` and a permutation position ``p`` are 12 bits each. Keys are
interleaved by row so that 16 consecutive rows fall in 16 different key banks,
and the bank number is hashed with the row's upper bits so that a sorted or
identifier column does not send every lane to one bank. Positions belong to
lanes in blocks of 512, which the stable sort needs, and each slice spreads its
1,024 positions over its eight permutation macros so that eight consecutive
positions can be read in one cycle for the output stream.

The macro number of a position is hashed in the same spirit. In the digit-1
scatter of an identifier column the eight lanes run in lockstep, and lane
``l`` writes row ``32l + j + 256k`` to position ``256k + 32l + j``. Taken
from ``p[2:0]`` alone, all eight writes of a cycle would land in macro
``j[2:0]`` of one slice, and the hub would retire one write per cycle instead
of eight. XOR-ing in ``p[7:5]`` sends lane ``l`` to macro ``j[2:0] ^ l``
instead. The eight positions of an output beat share ``p[9:3]``, so they still
fall in eight different macros, and the slice restores their order before
``kb_rdata``.

========================== ====================================== ====================================== ============================
Item                       Slice                                  Macro                                  Word
========================== ====================================== ====================================== ============================
key of row ``r``           ``h[1:0]``, ``h = r[3:0] ^ r[11:8]``   key bank ``h[3:2]``                    ``r[11:4]``
position ``p``             ``p[11:10]``                           permutation macro ``p[2:0] ^ p[7:5]``  ``{buffer, p[9:3]}``
lane that owns ``p``       lane ``p[11:9]``
                           (slice ``p[11:10]``, lane ``p[9]``)
staging word of row ``r``  top                                    staging macro ``r[3]``,                ``r[11:4]``
                                                                  key slot ``r[2:0]``
counter of bucket ``d``    the lane's                             counter macro                          ``d[7:2]``, field ``d[1:0]``
========================== ====================================== ====================================== ============================

For example row 0x9A7 has ``h = 0x7 ^ 0x9 = 0xE``, so its key lies in slice 2,
bank 3, word 0x9A. Position 0x9A7 belongs to lane 4 (slice 2, lane 0). Its
``p[7:5]`` is 5, which puts it in permutation macro ``7 ^ 5 = 2`` of slice 2,
at word 0x34 of the buffer.

The permutation is double-buffered inside each permutation macro. The low 128
words hold buffer 0 and the high 128 words buffer 1. A digit pass reads one
buffer and writes the other, and a batch's first column starts from the
identity. Each macro word holds one 12-bit index, because the single-port
macros have no write mask. The four slices are identical, and each learns its
place from ``ctl_slice[1:0]``, which the top ties to a constant at each
instance.

Operation of one column
-----------------------

A column is sorted in the phases below. The sequencer in the top drives every
slice's ``ctl_`` ports and steps from phase to phase once every lane reports
done.

1. Copy. The copy reads one word from each staging macro per cycle (16 keys)
   and writes one key into each of the 16 key banks, routing key slot ``j`` of
   staging word ``w`` to bank ``j ^ w[7:4]``. The XOR keeps the 16 targets
   distinct in every cycle. A full batch takes 256 cycles, and the counters are
   cleared at the same time (64 cycles).
2. Count sweep, for digit ``k``. Every lane reads its positions in order,
   sends one gather request per row to the hub, and on each return extracts
   digit ``k`` (``key[8k+7:8k]``, inverted where the column's flags ask for
   it) and increments that bucket's counter. In both sweeps of
   digit 0 of a batch's first column a lane uses the identity (``p`` itself) as
   the row and reads no buffer.
3. Prefix. The top reads the eight lanes' counters four buckets at a time,
   computes ``offset[lane][d]`` as the number of rows with a smaller digit plus
   the rows of digit ``d`` in lower lanes, and writes the offsets back into the
   counters. This takes 64 cycles and a short pipeline.
4. Scatter sweep. Every lane reads its positions in order again and gathers
   each key again. It retires rows strictly in position order: it reads
   ``offset[d]``, sends the row to that position through the scatter crossbar,
   and increments ``offset[d]``. Because the lanes own consecutive blocks of
   positions and retire in order, equal digits keep their order, so the sort is
   stable.
5. Clear and swap. Once every scatter write has landed, the sequencer swaps
   the read and write buffers and clears the counters (64 cycles) before the
   next digit's count sweep. Every count sweep therefore starts from zero, the
   first after a reset included, and no counter ever needs a reset.

After the column with the end flag the top streams the final buffer east,
eight positions per beat, reading one word from each permutation macro of one
slice per cycle. The next column's copy waits until the last beat has been
taken. While a column is sorted, the next one is written into the staging
buffer, so the column stream and the sort overlap.

Clocks and resets
-----------------

============ ============ ============================== ====================================
Clock        Port         Period                         Domain
============ ============ ============================== ====================================
``clk``      ``clk``      1.0 ns                         the whole datapath, both levels
``pclk``     ``pclk``     10 ns, asynchronous to ``clk`` APB registers and the command mailbox
============ ============ ============================== ====================================

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high, and every
flop but the synchronizers is on a chain. The kit's scan flops have no
asynchronous reset, so every functional flop has a synchronous reset. Each
reset pin goes through a two-flop reset synchronizer in its own domain, which
needs the clock running. The core reset is then registered once more in the
top for each slice, and once more inside the slice, before it fans out.

The crossings between the two domains are:

=========================== ============== ==========================================================
Signal                      Direction      Scheme
=========================== ============== ==========================================================
mailbox request toggle      pclk to clk    two-flop synchronizer
mailbox word (22 bits)      pclk to clk    held while the toggle is in flight, so qualified by it
mailbox acknowledge toggle  clk to pclk    two-flop synchronizer
status request, acknowledge both           two-flop synchronizers, four-phase handshake
status word                 clk to pclk    held while the request is high, so qualified by it
core reset pending          clk to pclk    two-flop synchronizer, level held until acknowledged
APB saw core reset          pclk to clk    two-flop synchronizer
APB reset pending           pclk to clk    two-flop synchronizer, level held until acknowledged
core saw APB reset          clk to pclk    two-flop synchronizer
=========================== ============== ==========================================================

A command written over APB waits in a one-entry mailbox, crosses with the
toggle handshake and lands in the 4-entry command queue. The intake takes the
head command once the previous command's column has been received and holds it
until its own column is in, so the core holds up to five commands before their
columns arrive, and the copy's queued count includes the held one. The APB side never
sees the queue directly. It receives a copy of the core's state through the
four-phase status handshake about every 10 ``pclk`` cycles, and computes its
free count as the copy's free entries minus the commands it has sent since the
copy was sampled. The copy carries the core's count of received commands, so
the subtraction is exact and the free count can only err low.

Each reset is announced to the other domain by a level that is held until the
other side acknowledges it. A reset of ``clk`` sets ``core reset pending``,
which keeps the core's mailbox receiver at zero until the APB side has cleared
its own toggle, dropped the mailbox word and acknowledged. A reset of
``pclk`` does the same in the other direction. A short reset pulse can
therefore not leave one side's toggle set while the other side's is clear,
which would replay the last command or invent one. The APB side refuses
commands until both handshakes are complete and a fresh copy of the core's
state has arrived.

Lanes
-----

A lane has a position reader, a gather issue stage, an in-flight buffer, the
digit extraction, a counter unit and a scatter issue stage.

The position reader walks the lane's positions in order. It reads the
permutation macro that holds the next position through the slice's macro
arbitration, where scatter writes go first and the two lanes alternate, and
queues the returned rows in a four-entry buffer.

The gather issue sends one request per cycle when it has a row, a request
credit (8 per lane, one per entry of its queue in the hub) and a free in-flight
entry. The in-flight buffer has ``INFLIGHT`` entries used in a circle. Each
entry holds the row, and once its return has landed, the 32-bit key. Returns
reach a lane in the order of its requests, so they fill the entries in order
and the buffer needs no tags. The key registers of each entry are clock-gated
and load only when their return lands.

The head entry goes through the digit extraction to the counter unit. The
counter unit keeps 256 counters of 16 bits in the lane's 64x64 two-port macro,
four to a word, with both ports on ``clk``. It takes one update in every cycle,
repeats of one bucket included. The digit's word is read from the macro, the
field is incremented one cycle later, and the new word is written in the cycle
after that. A read of a word that is still being written would miss the write,
so the unit bypasses the two most recent writes. The design relies on no
read-during-write behaviour of the macro.

In the count sweep the head retires as soon as its key has arrived. In the
scatter sweep the counter's old value is the row's target position, and the
head retires only with a scatter credit (8 per lane).

The digit extraction is a small block of its own between the head and the
counter unit. It selects digit ``ctl_digit`` of the key and applies the
column's DESCENDING and SIGNED bits, which reach it as ``ctl_flags[1:0]``
with the digit count on ``ctl_digits`` (see Descending and signed columns).
The top holds ``ctl_flags`` and ``ctl_digits`` steady from a column's first
clear phase to the end of its last scatter sweep, and ``ctl_digit`` for one
digit's count and scatter sweeps. The frozen slice ignores
the two bits, and the change is made in place as an ECO, so spare gates are
placed beside the extraction and its path keeps at least 50 ps of setup
slack.

Crossbars and the gather round trip
-----------------------------------

The eight request queues and the 16 bank arbiters form one hub in the middle
of the band. A queue pops its head in the same cycle that it is granted, which
needs the grant loop to stay local, so the hub is never split along the band.
Each queue offers only its head, so a lane is granted at most once per cycle
and always in issue order. The bank latency is fixed, so returns reach a lane
in issue order and at most one per cycle. The hub keeps the lane number of each
grant in a delay line and hands it to the return steering beside the bank's
slice, so no tag crosses a slice.

A gather takes nine cycles without conflicts, from any lane to any bank and
back. Every slice port is registered inside the slice, and each band crossing
(at most 300 um) has a cycle of its own.

===== ========================================== ====================================
Cycle Stage                                      Place
===== ========================================== ====================================
1     lane issue register, ``req_`` port         slice of the lane
2     request queue, after a band crossing       hub
3     arbiter and grant register                 hub
4     bank address register, ``kb_`` port        slice of the bank, after a band crossing
5     SRAM read                                  slice of the bank
6     read data register, ``kb_rdata`` port      slice of the bank
7     return steering register                   top, beside the bank's slice
8     return register, after a band crossing     top, beside the lane's slice
9     return port register, ``ret_`` port        slice of the lane
===== ========================================== ====================================

The scatter crossbar works the same way. Each lane has an 8-entry scatter queue
in the hub, and each of the 32 permutation macros has an arbiter there. A slice
can take eight writes in a cycle, one per macro. A scatter write has priority
at its macro, and a lane's read of that macro waits one cycle.

Shared slice buses
------------------

Three kinds of reads leave a slice, and never at the same time: key bank reads
during the sweeps, counter reads during the prefix phase, and permutation reads
during the output stream. They share the 128-bit ``kb_rdata`` bus, selected by
the phase. The prefix sum's offsets likewise reuse ``kb_wdata``, which carries
the copy's keys at other times. This takes 224 pins off each slice edge, which
leaves 672 signal pins on its 94 um south edge.

Cycle budget
------------

The budget below is for a 32-bit column of 4,096 rows on a random permutation.
With in-order grants and random rows, eight lanes into 16 banks reach about
three quarters of the peak of eight rows per cycle. The middle column is the
project's throughput model (seed 1), and the last the testbench's measurement.

=============================================== ============== ==============
Phase                                           Model          Bench
=============================================== ============== ==============
copy, with the first counter clear              260
count sweep, 512 rows a lane, with the drain    673 to 683
prefix                                          74
scatter sweep, with the drain                   699 to 727
counter clear before each later digit           68
column total, four digits                       6,359          6,421
=============================================== ============== ==============

The figure ``FIGURE column_cycles`` is measured by the testbench's workload run
at the ports: a batch of four random 32-bit columns of 4,096 rows, with the
column source always offering data, gives the largest interval between the
first accepted beats of consecutive columns, leaving out the interval between
the first two (the first column is loaded while the engine is idle).

The target is 7,500 cycles at ``INFLIGHT`` 32, scaled by the measured column
time at the chosen depth over the time at 32. ``INFLIGHT`` hardly matters to
the rate, because each lane's 8 request credits hold it to about 18 gathers in
flight, and the bench measures 6,421 cycles at both 32 and 48. The target
therefore stays at 7,500. ``INFLIGHT`` is set to 48, the depth within 16 to 48
that brings the placed engine nearest 112,000 cells.

Sizes
-----

================================= =================== =====================
Figure                            Slice               Engine
================================= =================== =====================
cells at synthesis                12,658              40,280 at the top
cells placed (first placement)    14,547              113,835 in all
cells placed (release run R2)     14,939              108,359 in all
cells routed (release run R2)     19,706              131,411 in all
outline (release candidate R15)   94.0 x 163.62 um    457.49 x 225.99 um
signal pins                       672 on the south    390
                                  edge (M5)
================================= =================== =====================

The split differs from the plan's 24,000 cells a slice and 16,000 at the top.
The slice is smaller because its in-flight buffer needs no per-entry flags.
The top is larger because the hub's queues, arbiters and return steering take
about 24,000 cells, and placement adds about 8,000 buffers on the band's long
nets (15,000 before the delay cells were kept for hold repair alone). Cells
are counted as placed after placement and its repair, as the plan counts
them; the clock trees and hold repair add about 23,000 more by the routed
layout, most of them hold buffers on the SRAM inputs of the slices. The slice pins use 672 of the 963 M5 tracks that its south edge offers at
two pitches. The slice's height follows its synthesized area, with 40% added
for scan, hold buffers, repair, the clock tree and taps, and is fixed at RTL
freeze.

Memories
--------

========================= ======================= ========== ===========
Use                       Macro                   Per slice  Engine
========================= ======================= ========== ===========
key banks                 fakeram7_256x32         4          16
permutation, two buffers  fakeram7_256x32         8          32
bucket counters           fakeregfile_64x64       2          8
staging buffer            fakeram7_256x256                   2
total                                             14         58
========================= ======================= ========== ===========

Every macro sits behind a wrapper (``rse_sram_256x32``, ``rse_sram_256x256``,
``rse_rf_64x64``). The kit ships no usable simulation model of the register
file and its SRAM models OR a write into the old word, so the project has its
own models. The kit's SRAM timing views are typical only, so every timing
figure that rests on them is an estimate and is timed with a 10% derate.

Floorplan
---------

The top is about 457 by 226 um. The four slices stand in one row along the
north edge, west to east, 103.68 um apart (twelve pitches of the top's M7
straps), which leaves channels of 9.72 um. Below them a band of about
55 um holds the crossbars, the prefix sum, the sequencer and the command queue,
so every slice's ports face top logic directly and no slice port crosses a
channel. The hub sits in the middle of the band, where most of the band's wires
converge. The two staging macros are stacked at the west end with their pins
facing east, beside the column stream input, and the output stage sits at the
east end of the band beside the permutation pins. The farthest path, from
``u_slice0`` to ``u_slice3``, runs about 300 um along the band and has a full
cycle each way.

The slice is 94 by 163.62 um at 54% utilization, counted as cells, taps and
macros over the core of the final layout. Its macros fill the northern part
with their pin edges facing routing channels, the key banks and counter macros
nearest the lanes. The lanes and bank logic fill the southern part next to the
ports. The kit's SRAM inputs need about 50 ps of hold, so each macro pin edge
keeps room for several hold buffers an input. The floorplan sizes the height
from the cell area after synthesis, grown by this flow's factor from synthesis
to the final layout, which counts the scan flops, the hold buffers, repair,
the clock tree and the taps (1.336, measured on release candidate R13).
Release candidate R15's final slice holds 53.89% of its core (run OC16).

Each slice routes on M1 to M6. Its grid has M1 and M2 rails and M5 and M6
straps, and its supply pins are the M6 straps. The top routes to M7 and adds
M7 straps over the whole die, which join the slices' M6 straps and are the
engine's supply pins. The 3% static drop per rail is shared out as 1.5% to the
top, measured to the slice supply pins, and 1.5% inside the slice. The engine's
drop analysis must carry the slices' whole current, so each slice instance
draws the power of the slice's own sign-off run (its macros and its logic),
and the two levels' drops are added per rail by the project's own check.

The analysis draws a slice's current at the middle of each of its M6 straps,
and a 0.288 um M6 strap has about 1.3 ohm per um, so the distance from that
point to the nearest V6 array sets most of the top's drop. With M7 straps on
an 8.64 um pitch alone it was 2.49% of VDD (run S2). The M7 grid therefore
has a VSS and VDD pair every 8.64 um placed astride the middle of every slice
(the slices stand a whole number of pitches apart), and one more strap of each
net beside the pair; a grid-only analysis of that layout gave about 1.0% on
each rail.

``clk`` enters at the middle of the south edge. The top's tree runs along the
band to each slice's clock pin and balances the slices' mean register latency
behind the pin (about 228 ps at SS, from their timing views) against the band's
registers. SRAM clock pins are sinks of the register tree at both levels (see
Hold repair and clock latency).

Hold repair and clock latency
-----------------------------

Release 1.1 added 22,563 cells after placement repair to the engine with its
four slices (108,359 placed, 130,922 routed). Three choices of the flow caused
most of them (the closure record's cause table): a hold margin on the scan hops
that sign-off does not need, setup repair rebuilding the ``scan_en`` tree, and
SRAM clock pins clocked after the flops. Release 1.2 removes each at its cause,
with the RTL, constraints, outline, pins and port budgets unchanged.

*Hold margin.* The repairs after the tree ask for the constraints' 8 ps of hold
uncertainty and a margin of their own for what the estimate misses. The margin
is sized from release 1.1's layouts (build R6) by ``scripts/endpoint_slacks.tcl``
and ``scripts/hold_gap.py`` (run HG1), which list the FF hold slack of every
endpoint under 100 ps on the global-route estimate after repair and on the
final layout with sign-off's FF parasitics, and compare them pin by pin. The
endpoints that lay within 6 ps above the 15 ps margin then in force are the
ones a repair leaves at its margin, and their largest loss is what the margin
must cover:

================= ===================================== =====================================
Endpoints         Slice: pins in window, largest loss   Engine: pins in window, largest loss
================= ===================================== =====================================
scan hops (SI)    2,149, 3.98 ps                        1,015, 5.17 ps
register paths    1, none                               12, 0.14 ps
input-port paths  53, 7.08 ps                           17, 0.71 ps
================= ===================================== =====================================

Losses grow with the slack at global route: a port path with 30 ps there loses
up to 17.8 ps, but keeps over 10 ps at sign-off. The gap between a level alone
and the engine timed flat comes on top: flat timing of R6 at FF, listing every
endpoint (``FLAT_HOLD_LIST=1``), gives a slice endpoint with under 25 ps alone
at most 0.03 ps less inside the engine, and a top endpoint at most 0.98 ps less
than the engine's sign-off against the slices' views. The margin is the sum,
rounded up: 8 ps in the slice (7.08 + 0.03) and 7 ps in the engine
(5.17 + 0.98). It holds at the clock tree and global-route repairs of each
level, in the engine's repair on routed, extracted wires, and in both ECO
stages of the slice, which work on global routes as the slice's repair does.

*``scan_en``.* Release 1.1 lifted the case analysis on ``scan_en`` from the
clock tree stage on, before setup repair, so that hold repair would see the
shift hops; setup repair then timed the enable tree at the 1 ns clock and
rebuilt it (1,227 cells a slice). The kit's scan flop checks SI against its
clock whatever SE holds (its SI checks have no condition on SE), so the shift
hops are timed in the functional case analysis as well. Every repair now keeps
that case analysis (``scan_en`` low), at placement, clock tree, global route
and the engine's repair on routed wires, as sign-off's functional mode does,
and holds the enable tree's nets and buffers ``dont_touch``: setup repair never
sees the tree's paths, no repair removes, resizes or buffers it on its
constant nets (review row H2), and hold repair still pads the hops (Q or QN
to SI) at SS and FF with the margin above, which sign-off's shift mode then
times.

The enable tree is the stitch stage's, sized for the 100 MHz shift and the
320 ps slew limit. The stitch first takes placement's buffering of
``scan_en`` down to its sinks, through buffers and inverter pairs alike, and
stops unless every SE pin of a scan flop or clock gate, and every slice's
``scan_en`` pin at the engine, is a sink (review row H3: 837 SE pins had stayed
behind a leftover inverter chain). BUFx4 leaves then drive at most 24 sinks
near each other, and BUFx12f cells above them at most eight buffers, in groups
no wider or taller than 80 um unless they hold two buffers or fewer. The
case analysis of both modes holds the tree constant, so neither the flow's
electrical reports nor sign-off's give its slew: each final stage times it
once more with ``scan_en`` free into ``final/electrical_scan_en.rpt``, and the
project's target check fails on any slew, capacitance or fanout miss there
(review row H4). The same check traces the tree on each level's final
netlist (target ``enable_tree``): the port drives one root, each buffer of the
stitch drives only the level below within the fanouts above, the leaves only
SE and slice ``scan_en`` pins, every such pin hangs on a leaf, and no other pin
or buffer touches the tree; a repair that rebuilt or tapped it fails there.
Flat timing times the tree in shift mode, with the case
analysis lifted, from the ``scan_en`` port to every register and clock gate on
``clk`` of the engine and its four slices, at the 10 ns shift clock and the
port's 4 ns shift budget (Layout flow, Flat timing), and the 117 SE pins of
the ``pclk`` chain against ``pclk`` with the same budget (review row H7). The scan shift simulation
flushes every chain at both levels. The chains are stitched by location at
the stitch stage and balanced by flop count, as before, and once the clock tree
exists each chain is regrouped by clock leaf, keeping its flops and its ends:
in release candidate R7 761 of the slice's 763 padded hops ran between two
leaves of the tree, and regrouped the slice's chains cross between leaves 394
times instead of 4,128 and their hops take 54 hold cells instead of 896
(trial H9). The regrouping finds a chain by the buffer that the stitch stage
puts behind its ``scan_in`` port. Where placement repair has replaced that
buffer, the chain keeps its stitched order: chains 16 and 17 of release
candidate R15's engine, and chain 17 when R13's commit was built again (run
RP1).

*Port budgets at the engine.* The engine's repairs behind the tree read a
budget view of the slice. Up to release 1.1 it held every port to the 600 ps
``*`` entry, and the interfaces' own budgets (340 to 600 ps, the worst outside
delays of release 1.0's top plus 25 ps) held only because the top's layout
was that one. Re-laid out with the new margin and tree, the top drifted past
five interfaces' budgets by up to 33.6 ps in flat timing (review row H1). The
view now holds each port to its interface's budget, as sign-off of the slice
and flat timing take it (``flow/budget_view.py``), with 10 ps kept in hand on
each side, and the budgets file is unchanged. Held so at the repairs' normal
effort, global route ended 37 to 48 ps short on slice ports, and whether the
routed repair then closed swung with the layout (trials H5 to H10: -13.6 to
+26.0 ps after extraction). The engine's repairs at the clock tree, global
route and on routed wires therefore run at high effort, with no margin kept in
hand in the view beyond the budgets, and the routed repair aims 20 ps above
setup in five rounds: global route then ended +11.4 ps, the final layout
+32.6 ps at SS, and every interface at least 74.9 ps inside its budget in flat
timing on the flow's parasitics (trial H14b; sign-off's slack check alone:
+39.6 ps, run SL1). Release candidate R15's engine ended +41.4 ps at SS on
the flow's parasitics and +47.5 ps in sign-off (S27).

*SRAM clock latency.* Release 1.1 held the SRAM clock pins off the tree and
hung each on a copy of its nearest leaf buffer, placed at the pin. That copy
hung tens of microns from its parent net, with up to eight copies on one
parent, and clocked the SRAMs 35 to 60 ps after the flops' mean at FF (162 to
180 ps against a mean of 128 ps), so that most SRAM inputs needed a hold
buffer even without a margin. The SRAM clock pins now stay on the clock net
and the tree builder balances them with the flops as sinks of the same tree.
The target is the flops' mean arrival, as sign-off takes it (midway between
early and late, clock gates and macros left out), within 15 ps at SS and FF.
The clock tree stage writes the SRAM pins' offsets on the placement estimate
(``cts/sram_clock.rpt``) and the final stage on its extraction
(``final/sram_clock.rpt``), which the project's target check judges. In
trial H5 the slice's sixteen pins lay +0.9 to +7.6 ps from the mean at FF and
+1.2 to +6.1 ps at SS, the engine's two staging macros -8.4 to -6.9 ps at FF.
On release candidate R15's final layouts the slice's pins lie +0.7 to +8.0 ps
from the mean at FF and +0.4 to +7.8 ps at SS, the engine's -13.9 to +0.8 ps
at FF and -13.6 to -6.7 ps at SS (run OC16).

An SRAM clocked earlier captures its inputs earlier and launches its read data
earlier. With the hold buffers gone from its inputs as well, setup into the
slice's macros at SS rose from +70.1 ps in release 1.1 to +181.7 ps on the
first trial, setup out of them fell from +149.9 to +124.5 ps, hold into them
at FF from +24.7 to +15.4 ps and hold out of them from +228.4 to +195.6 ps
(review row H8, on the flow's extraction). Sign-off times both directions at
every macro, and the release record gives them on the release layouts.

Descending and signed columns
-----------------------------

Two bits of each command choose the order of its column, DESCENDING (bit 20)
and SIGNED (bit 21). The Caribou-RSE interface defines the order they give,
with examples, under Column order. Both act in the digit extraction of
every lane and nowhere else, so counting, the prefix sum and the scatter are
those of an ascending column. The bits reach each slice as ``ctl_flags[0]``
(DESCENDING) and ``ctl_flags[1]`` (SIGNED).

The extraction transforms digit ``k`` of a column of ``D`` digits as below,
where ``d`` is ``key[8k+7:8k]``. The top digit is digit ``D - 1``, the one for
which ``ctl_digit`` equals ``ctl_digits``. SIGNED therefore flips ``key[7]``
in an 8-bit column, ``key[15]`` in a 16-bit column and ``key[31]`` in a
32-bit column.

=================== ================== ================== =============================
Flags               Digits below top   Top digit          Field ``v = key[8D-1:0]``
=================== ================== ================== =============================
none                ``d``              ``d``              ``v``
DESCENDING          ``d ^ 0xFF``       ``d ^ 0xFF``       ``v ^ (2^8D - 1)``
SIGNED              ``d``              ``d ^ 0x80``       ``v ^ 2^(8D-1)``
both                ``d ^ 0xFF``       ``d ^ 0x7F``       ``v ^ (2^(8D-1) - 1)``
=================== ================== ================== =============================

Because each pass sorts stably by its transformed digit, the column comes out
in ascending order of the transformed field ``u``, the last column of the
table. Inverting all ``8D`` bits gives ``u = 2^8D - 1 - v``, which is exactly
the unsigned order reversed. Inverting the top bit alone gives
``u = s + 2^(8D-1)`` for the two's complement value ``s`` of the field, which
maps ``-2^(8D-1)`` to ``2^(8D-1) - 1`` onto ``0`` to ``2^8D - 1`` in order.
Both together give ``u = 2^(8D-1) - 1 - s``, descending signed order. Each
transform is one to one, so two rows tie after it exactly when their fields
tie before it, and tied rows keep their earlier order as in an ascending
column. A descending column is therefore stable as well, and it is not the
reverse of the ascending one when keys tie. Bits 31 to ``8D`` never reach
the extraction's output.

For the 32-bit keys of the interface's first example, with both bits set:

============== ================= ================ ============= ===============
Key            Signed value      ``u``            Digit 3       Digits 2 to 0
============== ================= ================ ============= ===============
0x7FFFFFFF     2,147,483,647     0x00000000       0x00          0x00
0x00000000     0                 0x7FFFFFFF       0x7F          0xFF
0xFFFFFFFF     -1                0x80000000       0x80          0x00
0x80000000     -2,147,483,648    0xFFFFFFFF       0xFF          0xFF
============== ================= ================ ============= ===============

Sorted ascending by ``u``, the largest signed key comes first and the
smallest last.

The masks depend on ``ctl_flags``, ``ctl_digit`` and ``ctl_digits`` alone,
which are steady for a whole digit pass, so they are formed off the key path and
the key path gains one XOR2 per digit bit. In the routed slice the byte mux and
the load mux of the digit register ``r0_digit`` are merged into one gate
network, so each bit's XOR2 sits in front of the register's D pin and flips
only a loaded digit: ``D' = D ^ (mask & load)``, where ``load`` is the select
of the register's load mux. Each lane then needs nine XOR2 (eight on the digit,
one for the top bit's mask), two XNOR2 and an AND2 to compare ``ctl_digit``
with ``ctl_digits``, an AND2 for SIGNED and two AND2 with ``load``, and two
inverters. The spare gates placed beside each lane's extraction are ten XOR2,
two XNOR2, four AND2, two NAND2, two NOR2 and two inverters, with a tie cell,
so the gates fit in them. Synthesis of the frozen RTL dropped the edge
registers of ``ctl_flags`` and ``ctl_digits``, which nothing read, so the ECO
adds them as four new flip-flops with their input and hold buffers (review
row E1). In release 1.0 they lay outside the scan chains. Release 1.1 makes
them scan flops of the same names on the slice's chain 0, in a second ECO on
the routed slice, so every flop of both levels but the top's synchronizers is
on a chain. The routed digit paths keep 105 ps of setup slack at SS after the
change in the flow's extraction (run R5), against the 50 ps kept for them.

The flags move a row to another bucket but change neither how many rows a
lane gathers nor the work for each row, so every phase has the same steps.
The scatter targets do move, and with them the order of the rows in the later
passes and the conflicts at the banks and permutation macros, so one set of
keys can take a few tens of cycles more or fewer than it does ascending. On
random keys the transform is one to one and the transformed keys are random
as well. The throughput model (seed 1, ``INFLIGHT`` 48) gives 6,360 cycles for
a descending signed random 32-bit column against 6,359 ascending, and over
seeds 1 to 6 both lie between 6,320 and 6,393 cycles. The 7,500-cycle target
is therefore expected to hold for every flag setting, and the testbench's
figure for the descending signed workload will be measured on the changed
slice.

The change is delivered as an ECO of the frozen, routed slice. The frozen
slice ignores both bits, so every column is sorted ascending and unsigned. The frozen design's test cases
expect the bits ignored, so the change has test cases of its own.
