Caribou-RSE integration
=======================

``rse_engine`` is a hard macro of 457.488 by 225.990 um in ASAP7 that sorts a
batch of up to 4,096 rows by up to eight key columns at 1.0 GHz and returns
the row permutation. It holds four sort slices (``rse_slice``), 58 SRAM macros
and about 117,000 routed cells, and it is signed off on its own. A chip places
it as a block, joins its pins on the west, east and south edges, and feeds its
supply through M7 straps that run over its whole height. Eight engines are
independent of one another, and each needs its own column stream, permutation
stream and APB port.

What the ports and registers do is defined in the Caribou-RSE interface, and
how the engine is built in the Caribou-RSE specification. The figures below
are those of release candidate R15 (commit 7cffea8, release 1.2) unless
another run is named. Release 1.2 keeps the constraints, the pin edges and
the port budgets of release 1.1, re-lays out both levels with less hold
repair (the specification's Hold repair and clock latency section), sizes the
slice for 54% utilization at that smaller area, so that the engine is 4.32 um
lower than release 1.1's 457.488 by 230.310 um, and changes the engine top's
``STATUS.QUEUED`` count (the interface's STATUS table).
Every timing, power and drop figure rests on the kit's SRAM views, which are
typical only, and is therefore an estimate.

Abstract
--------

The abstract (``rse_engine.lef``) is written from the engine's final database
by ``flow/engine/abstract.tcl``. It blocks every layer from M1 to M7 over the
whole outline, because the engine routes signals on M2 to M7 (clocks on M4 to
M7) and its grid uses M1, M2 and M5 to M7. A chip can route over the engine on
M8 and M9 only. Pins lie on the die edge, 0.037 um (M3) to 0.084 um deep,
with none on the north edge. The kit has no antenna rules, so the LEF carries
no antenna figures.

====== ================================================ ===== ====== ====================
Edge   Ports                                            Pins  Layers Position (um)
====== ================================================ ===== ====== ====================
west   ``col_valid``, ``col_ready``, ``col_last``,      131   M4, M6 y 27.4 to 52.0
       ``col_data[127:0]``
east   ``perm_valid``, ``perm_ready``, ``perm_last``,   131   M4, M6 y 24.0 to 51.9
       ``perm_data[127:0]``
south  ``apb_*``, ``pclk``, ``presetn``,                85    M3, M5 x 2.0 to 49.3
       ``scan_in[20]``, ``scan_out[20]``
south  ``scan_en``, ``rst_n``                           2     M3, M5 x 218.7, 219.7
south  ``clk``                                          1     M5     x 228.7
south  ``scan_in[19:0]``, ``scan_out[19:0]``            40    M3, M5 see Scan chains
====== ================================================ ===== ====== ====================

VDD and VSS each have 58 pin shapes on M7, running north to south. Of each
net, 57 are straps 0.544 um wide over the full height (y 1.071 to 224.919),
and the last is a 0.16 um strap at the east edge from y 53.776. The straps
stand in VSS and VDD pairs every 8.64 um, the first VSS at x 0.824 and the
first VDD at x 1.912. Each slice has a pair astride its middle and one more
strap of each net beside the pair (VDD 1.632 um west of the middle, VSS
1.632 um east of it). That brought the top's drop at the slices from 2.49% to
about 1.0% (run G1). The engine's drop was analysed with ideal supplies on all
58 shapes of each net, so the chip's grid must join every strap.

Below M7 the engine has M1 and M2 rails, M5 straps (0.12 um on a 4.32 um
pitch) and M6 straps (0.288 um on 8.64 um) in the band, and the slices' own M6
straps, each joined to M7 through V6 arrays on a 0.34 by 0.08 um cut pitch to
keep the V6 spacing rule. Fill is plain filler cells, with no decap.

Clocks and resets
-----------------

=========== ===== ============= ==========================================
Port        Edge  Period        Use
=========== ===== ============= ==========================================
``clk``     south 1.0 ns        the datapath of both levels
``pclk``    south 10 ns         APB registers and the command mailbox,
                                asynchronous to ``clk``
``rst_n``   south               core reset, asynchronous, active low
``presetn`` south               APB reset, asynchronous, active low
=========== ===== ============= ==========================================

In scan shift both clocks run at 10 ns. Each reset enters a two-flop
synchronizer in its own domain, and its clock must run while it is asserted.
The constraints bound each reset port only by 1.0 ns to the synchronizer's
first stage, with no hold check, so all eight engines can share one reset
net of each kind. At power-up:

1. Start ``clk`` and ``pclk``, with ``rst_n`` and ``presetn`` low.
2. Hold ``presetn`` low for at least four ``pclk`` cycles and ``rst_n`` for at
   least four ``clk`` cycles. ``presetn`` must have been low for four ``pclk``
   cycles before ``rst_n`` rises, because until the APB side has been reset
   the core cannot tell its mailbox handshake from noise.
3. Release both, in either order. The core leaves reset at the third ``clk``
   edge after ``rst_n`` rises, and the APB side at the third ``pclk`` edge
   after ``presetn`` rises.
4. Software waits for ``STATUS.READY``, which rises with ``FREE`` at 4 once
   both sides have agreed on an empty queue. ``ERRORS.CORE_RESET`` reads 1,
   because the APB side saw the core's reset.

After power-up either reset may be asserted alone at any time, as the
interface's Resets section describes.

The engine's clock tree balances its band registers against each slice's mean
register latency. At SS the engine's registers are clocked 473.4 ps after the
``clk`` pin on average and the slices' 453.6 to 463.4 ps after it (run OC16).
The timing views give the insertion as clock tree paths, here for the rising
edge at the smallest input slew (release 1.2's frozen views of run HO6, taken
from the views' minimum and maximum clock tree path arcs):

====== ========================== ==========================
Corner ``clk``, min to max (ps)   ``pclk``, min to max (ps)
====== ========================== ==========================
SS     383.2 to 440.2             68.0 to 74.6
TT     279.7 to 319.4             49.8 to 55.1
FF     218.1 to 251.4             39.2 to 44.0
====== ========================== ==========================

The ECO'd views differ by at most 0.2 ps. The views must be timed with
propagated clocks, so that the insertion enters every arc. Read back, linked
and timed in OpenSTA with propagated clocks (run VR2), the frozen views give
660.1 ps (SS), 460.7 ps (TT) and 347.3 ps (FF) from ``clk`` to
``perm_valid``.

Port budgets
------------

A budget is the time the chip may take outside the engine, counted from the
engine's mean register clock arrival. Sign-off drives every input with
``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF.

============================================ ===== ======== ========== ===========
Ports                                        Edge  Clock    Input (ns) Output (ns)
============================================ ===== ======== ========== ===========
``col_*``                                    west  ``clk``  0.40       0.40
``perm_*``                                   east  ``clk``  0.45       0.45
``scan_in[19:0]``, ``scan_out[19:0]``        south ``clk``  0.40       0.40
``apb_*``, ``scan_in[20]``, ``scan_out[20]`` south ``pclk`` 4.0        4.0
every port, in shift mode                          both     4.0        4.0
============================================ ===== ======== ========== ===========

For example, if the chip clocks its register that drives ``col_data`` level
with the engine's registers, 473.4 ps after the engine's ``clk`` pin at SS,
that register's clock-to-output and the wires to the pin have 400 ps.

The project's constraints (``rse_engine.func.sdc`` and ``rse_engine.shift.sdc``)
call the sign-off tool's ``at_mean_arrival``, which sets each budget against
the register nearest the mean clock arrival (``-reference_pin``). The
hand-off's constraints name that register instead and need no helper: one
file for each mode and corner, since the register nearest the mean is not
the same at every corner (at SS and FF, the frozen engine's ``clk`` budgets
count from two different registers). Each written file was read in a fresh
session, and gave the same slack, to 0.001 ps, on every path from an input
and to an output as the project's constraints gave in the same layout at
the same corner; ``make handoff`` hands over no file that differs (runs HO2,
HO3, HO4, HO5 and HO6).
In a trial, naming another register moved those slacks by up to 3.8 ps,
and the comparison failed (run HS1).

Scan chains
-----------

The engine has 21 chains. In shift mode ``scan_en`` is high and both clocks
run at 10 ns, and every flop but the top's 20 synchronizer flops is on a
chain. ``checks/scan_kept_off.txt`` lists those with their reason, and the
scan check of each routed level fails on any other flop that is on no chain.
The kit's scan flop has only an inverted output, so each flop inverts, and a
chain of odd length ends on an inverter. A flush therefore leaves
``scan_out`` as it entered ``scan_in``. From release 1.1 each slice's chain 0
also holds the four registers of the descending and signed ECO (the column's
flags and digit count), which the scan ECO put on it. Every chain flushed at
both levels in runs OC16 and OC17.

========== ======== ============ ================== ======================
Chains     Clock    Through      Flops              Ports at x (um)
========== ======== ============ ================== ======================
0 to 3     ``clk``  ``u_slice0`` 1,468 (chain 0),   54.9 to 55.8
                                 1,465 (1 to 3)
4 to 7     ``clk``  ``u_slice1`` as chains 0 to 3   158.5 to 159.5
8 to 11    ``clk``  ``u_slice2`` as chains 0 to 3   344.9 to 345.8
12 to 15   ``clk``  ``u_slice3`` as chains 0 to 3   448.6 to 449.5
16 to 19   ``clk``  the top      2,690 (chain 16),  238.8 to 258.7
                                 2,691 (17 to 19)
20         ``pclk`` the top      117                44.0 to 47.7
========== ======== ============ ================== ======================

Release 1.0's slice has 1,464 flops on chain 0, and its four ECO registers
are on no chain.

The views are written in the functional mode, where ``scan_en`` is held low,
so they have no arc at ``scan_en``. Its timing is that of the engine's
shift-mode sign-off, 4.0 ns outside the engine.

Power and drop
--------------

The specification's static drop is 3% per rail for the engine, shared as
1.5% for the top, measured from the engine's M7 pins to the slices' supply
pins, and 1.5% inside the slice. The two levels' drops are added per rail by
the project's own check. The engine thus takes 3% of each rail from its M7
pins down, and uses 1.79%. Whatever the chip's grid, bumps and package drop
before the M7 pins comes on top and is the chip's share.

=================================== ========== ========== ======
Drop                                VDD        VSS        Run
=================================== ========== ========== ======
inside the slice                    0.74%      0.73%      S26
top, from M7 pins to slice pins     1.05%      1.05%      S27
both levels added                   1.79%      1.78%      OC16
=================================== ========== ========== ======

An engine draws 360.3 mW at TT on the testbench's workload (run S27). Of
that, 332.6 mW is in the four slices, each counted with the 78.73 mW of its own
run (S26), and the two staging macros. The SRAMs' power comes only from their
views and the sign-off's figure for each macro. That is about 0.51 A at 0.70 V
for each engine, and 2.88 W for eight (release 1.1: 363.7 mW an engine).

Timing views
------------

``flow/engine/timing_view.tcl`` writes one Liberty view a corner, each in a
session of its own, because with several corners loaded the fast view would
take the slow corner's clock-to-output and hide hold misses at the chip. The
views are timed with the functional constraints without ``set_driving_cell``,
which would otherwise count the port driver into every input arc, and without
derates, which the chip applies once to the whole path. Each slice inside is
timed by its own view of the same corner.

====== ================ ======================== ============
Corner Conditions       File                     Size (bytes)
====== ================ ======================== ============
SS     0.63 V, 100 C    ``rse_engine_ss.lib``    956,788
TT     0.70 V, 25 C     ``rse_engine_tt.lib``    954,093
FF     0.77 V, 0 C      ``rse_engine_ff.lib``    1,012,983
====== ================ ======================== ============

The sizes are those of release 1.2's frozen views (HO6). Every view has 390
pins (204 inputs, 186 outputs), and each of release 1.2's frozen views was
read back, linked and timed in OpenSTA (VR2), as R3's were. The LEF (65,799
bytes in HO6) has the same 390 pins and the two supply pins.

Every engine port is registered, and no port arc passes an SRAM (traced on
R3's netlist), so the arcs of the views do not rest on the SRAM views. The
figures of the engine's own sign-off do, and are estimates:

============================================== ==================== ======
Figure                                         Value                Run
============================================== ==================== ======
engine setup slack at SS                       +47.5 ps             S27
engine hold slack at FF                        +10.72 ps            S27
flat setup at SS and hold at FF, both levels   +47.5 ps, +10.7 ps   FT25
slice setup and hold slack                     +120.8 ps, +5.46 ps  S26
worst slice port margin to its budget          65.1 ps              FT25
============================================== ==================== ======

Note that a model leaves out path exceptions given with ``-through`` or
``-to``. Those of the engine are the 1.0 ns bounds and the removed hold checks
between ``clk`` and ``pclk``, which lie inside the engine and touch no port
arc.

Column cycles
-------------

The testbench measures column cycles at the ports, as the specification's
Cycle budget section defines them, on a batch of columns of 4,096 rows. The
target is at most 7,500 cycles a column.

======================================== ======== ============
Column                                   Cycles   Run
======================================== ======== ============
random 32-bit keys                       6,421    B1, S26, S27
identifier (key equal to row)            5,935    B1, S27
======================================== ======== ============

Hand-off files
--------------

``make handoff`` collects the frozen and the ECO'd design in
``build/handoff/``, and ``make handoff_frozen`` the frozen design alone. The
build folders are make variables (``SLICE_BUILD``, ``ENGINE_BUILD``,
``SLICE_SIGNOFF``, ``ENGINE_SIGNOFF``, ``SLICE_BUDGETS`` and
``HANDOFF_DIR``). A file is copied or written again only when the checksum of
its inputs changes. Each design has a folder for each level:

========================== =========================================================
File                       Contents
========================== =========================================================
``LEVEL.odb``              final database of the layout tool
``LEVEL.def``              the same layout as DEF, for other tools
``LEVEL.gds``              GDS, the engine's with the slices' own layout inside
``LEVEL.lef``              abstract
``LEVEL_ss.lib``           Liberty view of the corner (also ``_tt`` and ``_ff``)
``LEVEL.v``                final netlist, without taps, fill and supply pins
``LEVEL_ss.spef``          parasitics of the sign-off run (also ``_tt`` and ``_ff``)
``LEVEL.func_ss.sdc``      constraints of the functional mode at SS, each budget's
                           reference register named (also ``_tt`` and ``_ff``, and
                           ``.shift_ss.sdc`` and so on for scan shift)
``rse_slice.budgets.toml`` the slice's port budgets, read by its sign-off
========================== =========================================================

``frozen/MANIFEST.sha256`` (and ``eco/MANIFEST.sha256``) gives each file's
SHA-256, and its first lines the commit and any change in the working tree.
``build/handoff/MANIFEST.sha256`` joins both. ``work/`` holds the logs, the
checksums of the inputs, the view constraints, and the reports that each
written constraints file was compared on, and is not part of the hand-off.

Note that the kit's SRAMs have no layout, so their cells stay empty in the
GDS. Sign-off extracts with one set of RC rules for every corner, so the three
SPEF files of a level are the same. The slice's views are those that the
engine was built and signed off with.

Slice
-----

The slice is 94.000 by 163.620 um. Its 673 signal pins (672 and ``clk``) lie
on the south edge on M5, and its supply pins are 19 M6 straps of each net,
0.288 um wide, from x 1.08 to 92.88. It routes on M1 to M6 and blocks all six
layers over its outline, so the top routes over it on M7 alone. The slice's
registers sit about 218 ps behind its ``clk`` pin on average at SS inside the
engine (217.1 to 218.4 ps over the four copies, run OC16), which the engine's
tree balances.

The engine places the four copies by these rules:

- The slices stand in one row along the north edge with their pin edges
  facing the band below them, so R0 and MY are the only orientations.
  ``u_slice0`` and ``u_slice1`` are R0, and ``u_slice2`` and ``u_slice3`` MY,
  so that every slice turns its crossbar ports towards the hub.
- Their origins stand twelve M7 strap pitches (103.68 um) apart, at x 49.680,
  153.360, 257.048 and 360.728 um and y 61.290 um, the mirrored copies
  snapped to the tracks. That leaves channels of 9.68 to 9.69 um (run OC16)
  against at most 12 um.
- Each origin puts the slice's M5 pins on the top's M5 tracks (0.048 um
  pitch), for R0 on a step of 0.432 um (eight sites), and for MY shifted so
  that the mirrored pins land on the same tracks.
- The channels carry a soft placement blockage, so that global placement
  leaves them empty and repair can still put a buffer there. The band's grid
  stops 2 um short of each slice's pin edge.

Every slice port is registered at the slice edge. Its budgets, the time the
top takes outside the slice counted from the slice's mean clock arrival, are
set per interface in ``signoff/rse_slice.budgets.toml`` from the worst of the
four placements in flat timing (run FT4), with at least 25 ps kept in hand:

============ ============ ============ ============ ============
Interface    Input (ns)   Worst (ps)   Output (ns)  Worst (ps)
============ ============ ============ ============ ============
``req_*``    0.34         314.1        0.44         414.9
``ret_*``    0.45         420.6
``sct_*``    0.44         408.2        0.48         450.1
``kb_*``     0.60         574.7        0.53         496.8
``pb_*``     0.52         486.4
``out_*``    0.48         446.5
``cnt_*``    0.47         444.8
``ctl_*``    0.47         438.8        0.42         393.8
other ports  0.60                      0.60
shift mode   5.0                       5.0
============ ============ ============ ============ ============

The slice itself is built and signed off to 0.60 ns on every port in the
functional mode, which covers each budget above.

The ECO'd design
----------------

The descending and signed columns are an ECO on the routed slice, described
in the specification's Descending and signed columns section, and a second
ECO, the scan ECO, puts the four registers that the first one added on the
slice's chains. Both keep the slice's outline, pins and placement, so the
engine keeps its own layout.
``eco/`` holds the ECO'd design:

- every file of ``rse_slice``, from the scan ECO's build (``ECO_SLICE_BUILD``,
  default ``build/eco/rse_slice_scan``) and its sign-off run
  (``ECO_SLICE_SIGNOFF``, default ``build/signoff/rse_slice_eco``)
- the engine's GDS, with the ECO'd slice inside (``ECO_ENGINE_BUILD``,
  default ``build/eco/rse_engine``)
- the engine's three Liberty views, written with the ECO'd slice's views
  inside
- the engine's SPEF files, from its ECO sign-off run (``ECO_ENGINE_SIGNOFF``,
  default ``build/signoff/rse_engine_eco``)

The engine's database, netlist and LEF are the frozen engine's
(``ECO_ENGINE_LAYOUT``, by default ``ENGINE_BUILD``), its DEF is the ECO
build's copy of the frozen one, and the constraints and budgets are
unchanged.
``make handoff`` stops with the list of missing files until the ECO is built.

The ECO'd design of release 1.2 was signed off in release candidate R15 (runs
ES16 and ES17), release 1.1's in R6 (ES3 and ES4) and release 1.0's in R5 (ES1
and ES2). Their figures differ from the frozen design's only here:

=================================== ===================== ===================== =====================
Figure                              Frozen, 1.2 (S26,     ECO'd, 1.2 (ES16,     ECO'd, 1.1 (ES3,
                                    S27, FT25)            ES17, FT26)           ES4, FT9)
=================================== ===================== ===================== =====================
slice setup slack, SS               +120.8 ps             +119.3 ps             +61.2 ps
slice hold slack, FF                +5.46 ps              +6.52 ps              +9.5 ps
flat hold slack, FF                 +10.7 ps              +10.7 ps              +13.1 ps
slice power (estimate)              78.73 mW              78.76 mW              79.38 mW
worst column cycles                 6,421                 6,447 (descending     6,447 (descending
                                                          signed workload)      signed workload)
slice cells                         16,008                16,024                19,722
flops on no scan chain, per slice   0                     0                     0
=================================== ===================== ===================== =====================

Release 1.0's ECO'd slice left its four ECO registers on no chain. In release
1.2 the scan ECO added no cell: it swapped the four registers for scan flops
and moved three of them by at most 1.9 um, and its new hops in all four slice
copies have at least 22.2 ps of hold slack at FF in the shift mode (FT26;
release 1.1: 29.0 ps, FT9).
