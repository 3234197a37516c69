Descending and signed columns as a slice ECO
============================================

The change inverts every digit of a descending column and the top bit of a
signed column's most significant digit, at the digit extraction of every lane.
It was specified, modelled and reviewed before its RTL (review rows E1 to
E12), and is delivered as a patch of a copy of the frozen sources and a
scripted stage on the frozen, routed slice. The top is unchanged.

The layout change
-----------------

Synthesis had merged each lane's byte mux and the load mux of the digit
register ``r0_digit`` into one gate network, so no net carries the extracted
digit. The stage therefore puts an XOR2 in front of each of the eight D pins,
``D' = D ^ (mask & load)``, where ``load`` is the select of the register's
load mux. It finds that select by query, as the one source that all twenty
load muxes of ``r0_digit`` and ``r0_row`` share, and proves its polarity from
the mux cells' Liberty functions. A loaded digit is flipped and a held one
keeps its value, which makes the register's next state that of the patched
RTL. The masks come from the lane's spare gates: nine XOR2, two XNOR2, four
AND2 and two inverters of each lane's set.

Synthesis of the frozen RTL had dropped the edge registers of ``ctl_flags``
and ``ctl_digits``, which nothing read (review row E1). The stage adds them as
four ``DFFHQNx1`` with the names that synthesis of the patched RTL gives them,
on the clock leaf of ``ctl_digit_q``, each behind an input buffer and a hold
buffer, placed with every other cell locked. They lie outside the scan chains
and load their ports in every cycle. Three buffers drive lane 1's flipped bits
over the 38 um from its spares to its registers.

Trial E0 ran the stage on R2's slice (the same database as R4's) in a scratch
build:

=================================== ========================= =========================
Slice                               Frozen (S3)               After the ECO (E0)
=================================== ========================= =========================
Cells added, removed, moved         -                         15, 0, 0
Nets rerouted                       -                         82
Setup slack, SS                     +59.7 ps                  +61.5 ps
Hold slack, FF                      +8.9 ps                   +9.5 ps
Digit paths, setup at SS            347 to 447 ps             lane 0 at least 272.6 ps,
                                                              lane 1 at least 125.7 ps
New registers, setup SS / hold FF   -                         121 to 149 / 20.4 to 29.9 ps
=================================== ========================= =========================

The ECO'd netlist was proved equivalent to the synthesis of the patched RTL by
the equivalence checker, and the proof failed, as it should, against the
frozen RTL and with the frozen netlist against the patched RTL. The abstract
LEF of the ECO'd slice is byte for byte the frozen one, so the engine's layout
is reused as it stands and only its GDS is merged again.

The bench
---------

The bench patch makes the bench's reference apply the flags, so every frozen
run keeps running with the new expectation (review row E6), and adds two runs:
``test=flags`` (the interface's examples, every flag setting at every digit
count, mixed batches with a refused command and a core reset inside them) and
``test=workload_ds`` (the random 32-bit workload with both flags on every
column). ``test=identity`` gains a descending identifier column. On the frozen
RTL with only the bench patch, seven runs fail on wrong permutations and the
five that set no flag pass. Six hand-made mutants of the extraction (either
flag ignored, bits swapped, the top digit fixed at 3, bit 7 flipped in every
digit, seven bits inverted) each fail ``test=flags``, ``test=errors`` and
``test=core_reset``.

The check of review row E2, that ``ctl_flags`` and ``ctl_digits`` stay steady
for a whole column at every slice's ports, binds into the slice, which
sign-off's bench runs don't allow. ``make eco_port_check`` runs it with
``test=flags`` and ``test=workload_ds`` on the patched RTL. It passed there,
and failed on a scratch top that flips DESCENDING of ``u_slice2`` in the
prefix phase.

Release candidate R5
--------------------

R5 is one ``make -j 2 signoff SIGNOFF_ARGS=--record ENGINE_JOBS=8`` in a clean
clone of commit a69566f with an empty build folder: both frozen levels to
GDS, the ECO on the frozen slice, the four whole sign-offs, flat timing
before and after the ECO, and the own checks of both designs. It ran for
2 hours 46 minutes on a shared machine and exited 0. The frozen slice and
engine came out as in R4, and the ECO stage gave E0's result on them.

=================================== ============ ============ ============= ==============
Check                               rse_slice    rse_engine   rse_slice_eco rse_engine_eco
=================================== ============ ============ ============= ==============
Run                                 S9           S10          ES1           ES2
Verdict                             PASS, 28     PASS, 29     PASS, 29      PASS, 30
Setup slack, SS                     +59.7 ps     +35.6 ps     +61.5 ps      +35.6 ps
Hold slack, FF                      +8.9 ps      +13.8 ps     +9.5 ps       +13.8 ps
Static drop                         0.71%        1.01%        0.71%         1.01%
Power (estimate)                    79.36 mW     363.73 mW    79.38 mW      363.83 mW
Worst column cycles (goal 7,500)    6,421        6,421        6,447         6,447
Frozen: cells added, moved          -            -            15, 0         0, 0
=================================== ============ ============ ============= ==============

The worst column cycles are those of the descending signed workload
(``test=workload_ds``) in the ECO's runs, and of the ascending workload
otherwise. The descending identifier column took 3,185 cycles. The ECO'd
slice's frozen table passed on outline, pins, pin order, ports, placement and
clock tree (the four new registers on the clock tree listed as exceptions),
with 82 nets rerouted. The ECO'd engine's passed on its ports, netlist and
clock tree. Its layout is the frozen engine's DEF, used as it is, since the
ECO'd slice's abstract is byte for byte the frozen one. Its outline, pins and
placement are therefore unchanged by construction, and are not in its frozen
table: tried with the frozen engine's DEF as the start (trial FZ1, on R5's
build), sign-off refused the table ("frozen.start is the final layout
itself"), and the frozen database can't serve as the start, since its schema
is newer than the one sign-off's reader takes.

Flat timing of both levels with sign-off's parasitics, before the ECO (FT6)
and after it (FT7), with the slice budgets checked in all four placements:

=================================== ==================== ====================
Functional mode                     Before (FT6)         After (FT7)
=================================== ==================== ====================
Setup WNS, SS                       +35.6 ps             +35.6 ps
Hold WNS, FF                        +13.7 ps             +12.9 ps
Setup WNS, SS, shift mode           +711.0 ps            +711.0 ps
Worst budget margin                 25.1 ps (``req_``    25.0 ps (``req_``
                                    outputs)             outputs)
``ctl_`` inputs, worst outside      438.8 ps             438.8 ps (budget 470)
=================================== ==================== ====================

After the ECO the slices' ``ctl_flags`` and ``ctl_digits`` pins are timed for
the first time, since their registers exist only now. They stay within the
``ctl_`` budget.

The own checks of the ECO'd design passed: every scan chain flushed with the
ECO'd slice inside (the four new registers lie outside the chains), every
control output known after reset, and the port check of review row E2 on
``test=flags`` and ``test=workload_ds``.

Release runs
------------

``signoff run --release`` passed on the frozen slice (run RS1, 30 checks, the
three faults each failing their check) and on the ECO'd slice (RS2, 30
checks). The engine's release runs are listed in the table of runs with their
outcome. Release 1.0 is declared only when all four configurations have
passed a release run on the committed record; that was done in runs RS5 to
RS8, in the release record.

Hand-off
--------

``make handoff`` in R5's build (run HO1) wrote 54 files for the two designs:
each level's database, DEF, GDS, LEF, netlist, Liberty and SPEF at SS, TT and
FF, both modes' SDC and the slice budgets, with a manifest for each design.
The first lines of the manifest:

::

  # commit a69566f9d4a288cb3f463f00d4114419b7db366d
  a656797384b3...  frozen/rse_slice/rse_slice.odb
  201413a5d097...  frozen/rse_slice/rse_slice.v
  0d68645a7a3f...  frozen/rse_slice/rse_slice.def

The manifest also lists the uncommitted record rows that R5 wrote, which
were committed after the run.
